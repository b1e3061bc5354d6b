Top rebuild to GDS on the routed tile's views
=============================================

The top was rebuilt from synthesis at commit 208ff91 against the routed tile's views of
``tile_04_clock_tree_route`` (LEF, slow and fast Liberty), so that its database carries the tile's real
abstract instead of the clock-tree estimate. Placement, the clock tree and global routing ran on four
threads, detailed routing on eight. The final report and the GDS were then written against the views of
the rebuilt tile (``tile_08_rebuild``), whose LEF is the same: the bloated obstructions and the pins do not
depend on the grid or the repairs. Commands::

    make top-orfs-grt NUM_CORES=4 TILE_VIEWS=<views of tile_04>
    make top-orfs-do-5_2_route top-orfs-do-5_3_fillcell top-orfs-do-5_route top-orfs-do-5_route.sdc NUM_CORES=8 ...
    make top-orfs-do-finish top-orfs-do-gds NUM_CORES=8 TILE_VIEWS=build/flow/results/asap7/bsa_tile/base

Changes since ``top_04_route``
------------------------------

* Clock taps: ``post_cts.tcl`` weighs a tap's distance at 0.5 ps/um for the lockups and 1 ps/um for the
  SRAMs, instead of 3 ps/um. At 3 ps/um the lockups took late leaves beside the tiles (510 to 615 ps,
  against a target of 409 ps) and missed setup into the tiles' ``scan_in`` by 54 ps at global route. They
  now hang on taps at 358 to 361 ps, 87 to 201 um away, and their paths met after the tree and at global
  route.
* Hold repair uses HB1xp67 alone in func, shift, capture and bist, as at the tile.
* The post-CTS session reads the SDC for every mode in turn. Since commit 60b474b the register port counts
  from ``clk`` in shift and capture, and OpenSTA cannot move an input delay that has a reference pin to
  another clock (the first run stopped at ``reg_req already has an input delay with a reference pin``).
  In that session (``BSA_FLOW_SESSION``) the register inputs take the clock's mean arrival as a number.

Results
-------

The flow's figures are at the slow corner for setup and the fast corner for hold, with the flow's own
estimate or extraction. Sign-off's are in ``top_06_signoff``.

=============================  ==============  ==============  ==============
figure                         clock tree      global route    routed (final)
=============================  ==============  ==============  ==============
WNS setup                      0.0 ps          +0.02 ps        -30.5 ps
TNS setup                      0               0               -1,238 ps
WNS hold, 10 ps margin in      +8.6 ps         +9.7 ps         -
overflow or router violations  -               0               0
hold buffers inserted          2,102           +567            -
design area, macros included   63,379 um2      63,623 um2      63,623 um2
=============================  ==============  ==============  ==============

The mean ``clk`` arrival at the 4,294 core registers is 481 ps (slow) after the tree. Detailed routing
took 95 minutes on eight threads beside the tile's rebuild, from 6,886 violations after its first pass to
none in its fourth.

The final report, with the routed wires, reads two faults that global routing did not show:

* Setup misses by 30.5 ps on 76 paths from ``u_mbist.bist_hold`` to the SRAMs' write data. That one
  flop drives the write-data selects of all 13 SRAM collars through five levels of small buffers, with
  slews up to 304 ps on the long branches.
* 50 pins exceed the 320 ps slew limit, up to 443 ps at the slow corner. They are loads of long nets with
  weak drivers: seven HB1xp67 hold buffers, seven BUFx5 and four BUFx2 repeaters, and a few logic cells
  and flops.

Both call for the ECO stage on the routed database (repair_design, and repair_timing for setup), which was
not run.

Final counts, from ``make own-cell-mix``:

==============================  ==========  ==========  =========================
figure                          tile        top         top with 8 tiles
==============================  ==========  ==========  =========================
cells, taps and fill aside      27,255      24,701      242,741
SLVT share                      19.7%       15.0%       19.2%
hold buffers                    3,781       2,669       32,917
hold-buffer area                5.11%       4.55%       5.05%
cell area                       4,318 um2   3,606 um2   38,146 um2
==============================  ==========  ==========  =========================
