Top rebuild from the power grid
===============================

The top was rebuilt at commit 54a4b8c from its power grid onwards, on the synthesized netlist and
floorplan of ``top_05_rebuild`` and against the views of the rebuilt tile (``tile_08_rebuild``), to mend
three of the faults that ``top_06_signoff`` found: the static drop at the bitmap SRAM, the clock-pin slew of
the lockups, SRAMs and two tiles, and the misses that the global-route estimate did not see. Placement,
the clock tree and global routing ran on eight threads, detailed routing on eight beside the tile's ECO.
Commands::

    make top-orfs-do-2_4_floorplan_pdn top-orfs-do-2_floorplan top-orfs-do-2_floorplan.sdc NUM_CORES=8 TILE_VIEWS=...
    make top-orfs-do-place top-orfs-do-cts top-orfs-do-5_1_grt NUM_CORES=8 TILE_VIEWS=...
    make top-orfs-do-5_2_route top-orfs-do-5_3_fillcell top-orfs-do-5_route top-orfs-do-5_route.sdc NUM_CORES=8 ...
    make top-orfs-do-finish top-orfs-do-gds NUM_CORES=8 TILE_VIEWS=build/flow/results/asap7/bsa_tile/base

Changes since ``top_05_rebuild``
--------------------------------

* Bitmap SRAM grid (``flow/baelo_bsa/pdn.tcl``). The bitmap SRAM (64 x 28) draws as much as a weight SRAM
  through a seventh of its area, and on the shared SRAM grid only one M6 and one M7 strap of each net
  crossed it. It now has a macro grid of its own with M5 straps at 0.9 um, M6 at 0.768 um and M7 at
  2.16 um, joined to M8. ``scripts/sram_drop.tcl`` (``make top-sram-drop``) rebuilt both grids on the
  routed database of ``top_05_rebuild`` and solved the drop with only the SRAMs drawing, 8 mW each, the
  M9 straps as sources and the platform's sheet resistances (the same as sign-off's):

  ========================  ===============  ===============
  grid                      bitmap SRAM      other 12 SRAMs
  ========================  ===============  ===============
  shared SRAM grid          20.36 mV         4.06 to 4.52 mV
  bitmap grid of its own    5.40 mV          4.06 to 4.52 mV
  ========================  ===============  ===============

  Sign-off read 26.8 mV (3.83%) at the bitmap SRAM with the whole design drawing, so the grid was expected
  to bring it to about 12 mV (1.7%), under the top's 2.1% share.
* Buffered clock branches (``flow/baelo_bsa/post_cts.tcl``). The post-CTS hook drove each SRAM clock,
  lockup and the register domain's test clock from a buffer at its tap over one unbuffered wire of up to
  201 um, and the tree builder drove ``u_tile3/clk`` and ``u_tile7/clk`` over 141 and 153 um of wire; the
  clock-pin slew reached 277.5 ps against 60 ps. Each such branch now has repeaters no more than 60 um
  apart (moved out of any macro they land on), and a tap's score counts 25 ps for each buffer of its
  branch. 16 lockups took one to three repeaters, the weight7 SRAM one, and tiles 0, 3, 4 and 7 one or two.
* Repair margins (``flow/baelo_bsa/config.mk``): SLEW_MARGIN 20, SETUP_SLACK_MARGIN 25 and
  HOLD_SLACK_MARGIN 15, after the first routed top missed setup by 30.5 ps, hold by 9.1 ps and the slew
  limit on 50 pins against sign-off's extraction, each met by the flow's own estimate.

Results
-------

Setup at the slow corner and hold at the fast corner, from the flow's logs and reports; sign-off's figures
follow below.

=============================  ==============  ==============  ==============
figure                         clock tree      global route    routed (final)
=============================  ==============  ==============  ==============
WNS setup                      -4.6 ps         +25.6 ps        +32.0 ps
TNS setup                      -4.6 ps         0               0
WNS hold, 15 ps margin in      +9.0 ps         +5.5 ps         -8.2 ps
slew violators                 -               0               3 (worst -66.0 ps)
overflow or router violations  -               0               0
hold buffers inserted          3,091           +343 (logged)   -
design area, macros included   63,378 um2      63,687 um2      63,687 um2
=============================  ==============  ==============  ==============

The mean ``clk`` arrival at the 4,294 core registers is 504.7 ps (slow) after the tree. The hold repair in
shift mode needed 290 buffers on the register domain's inputs (-176.8 ps before repair). Global routing
found no overflow (M2 10.4% used, the busiest layer). Detailed routing took 69 minutes on eight threads
beside the tile's ECO, from 6,970 violations after its first pass to none in its fifth.

The final report's hold miss is ``u_weight_fetch4.sram_wdata[38]`` to ``u_sram_weight4``'s write data
(-8.2 ps, fast corner), whose SRAM clock tap is 40.3 um away. Its three slew violators are
``u_broadcast_spine.out_data[14]`` and ``[19]`` (386.0 and 334.4 ps) and ``place6254/A`` (329.4 ps).

From ``make own-estimate-mix TOP_STAGE=5_1_grt``: 25,775 cells, SLVT 14.4%, 3,479 hold buffers, 5.71% of
the cell area (limit 8%).

Sign-off
--------

``signoff run signoff/baelo_bsa.toml -D tile_variant=base -j 8 --record --out build/signoff_top_v4`` (commit
54b0460, pending list of ``top_06_signoff``), 58 minutes beside the tile's ECO and CI:

::

    SIGNOFF FAIL baelo_bsa (not signed off): 24 passed; failed: ir, slack, clocks; open: electrical,
    levels; not applicable: frozen, antenna, rebuilt, faults, record

ir, slack and clocks failed only on pending rows under which nothing fails any more; the rows were removed
and the other two rewritten with the new figures. DRC (244 sampled windows), LVS, routing, equivalence, the
bench, gate simulation, coverage and mutants pass.

==============================  ==========  =====================  ==================
figure                          limit       top_06_signoff         this rebuild
==============================  ==========  =====================  ==================
setup, func and bist, SS        0           -30.5 ps (76)          +25.4 ps
output budgets, SS              0           -5.7 ps (res_valid)    +25.4 ps
hold, SS                        0           -9.1 ps (1)            +4.3 ps
hold, FF                        0           -5.7 ps (5)            -6.8 ps (6)
data slew, SS                   320 ps      442.8 ps (50 pins)     386.0 ps (3 pins)
data slew, TT and FF            320 ps      423.4 ps (16, 14)      318.0 ps (none)
clock-pin slew, TT              60 ps       277.5 ps (23 pins)     52.0 ps
static drop, VDD and VSS        2.1%        3.83%, 3.54%           1.83%, 1.29%
==============================  ==========  =====================  ==================

The worst VDD drop is still at the bitmap SRAM (12.8 mV), now under the top's share; the worst VSS drop
moved to a clock load in the logic south of the tiles. The six hold misses at the fast corner are three
write-data pins of ``u_sram_weight4`` (-6.8, -2.3 and -2.0 ps), ``scan_in[8]`` to
``u_issue.descriptors[2][2]`` (-4.8 ps), a tile-unload path from ``u_tile3`` (-3.9 ps) and one more, 21.2 ps
in all. The three slew pins are ``u_broadcast_spine.out_data[14]`` and ``[19]`` and one other load of the
spine, at the slow corner only. Both call for the ECO stage on this database, which was not run.

Full run with the new pending list: ``signoff run signoff/baelo_bsa.toml -D tile_variant=base -j 8 --record
--out build/signoff_top_v5`` on the same databases (commit 50156ff), 50 minutes:

::

    SIGNOFF OPEN baelo_bsa (not signed off): 26 passed; open: slack, electrical, levels;
    not applicable: frozen, antenna, rebuilt, faults, record

slack holds the six hold misses at the fast corner, electrical the three slew pins at the slow corner, and
levels the tile's open verdict (its slew row); each is in ``signoff/pending``. DRC passed on the same 244
sampled windows.

Own scripts
-----------

``make -k -j 3 own-checks netsim-final TILE_HANDOFF=base OWN_THREADS=2`` on the rebuilt top (sign-off's layout
and parasitics of ``build/signoff_top_v4``) and the base tile (``build/signoff_tile_v3``):

==============================  =========================================================  =======
script                          result                                                     verdict
==============================  =========================================================  =======
flat timing, slow, 4 modes      setup +2.0 ps (func, bist; inside a tile), hold +4.3 ps    PASS
flat timing, fast, 4 modes      hold -8.8 ps on 16 endpoints (TNS -63.2 ps), 11 of them    FAIL
                                tile-unload paths into ``u_merge``; setup +147.4 ps
port-register skew, 14 runs     core ports 29.7 ps at most (limit 47.2 ps), tile 15.9 ps   PASS
cell mix                        SLVT 14.4%, hold buffers 5.71% of the cell area            PASS
IR target over both levels      VDD 2.53%, VSS 1.90% at 1.25 times the power (limit 3%)    PASS
reset x-check, final netlists   no control output unknown after reset                      PASS
BIST through the TAP            all 13 SRAMs pass                                          PASS
scan shift, tile                4 chains of 1,239 to 1,240 cells load and unload           PASS
scan shift, top                 16 chains of 2,750 to 2,753 cells load and unload          PASS
==============================  =========================================================  =======

Flat timing reads the hold misses inside the tiles of ``top_06_signoff`` (202 endpoints in ``u_tile3`` and
``u_tile7``, from the slow clock edge at their pins) no more. The tile-unload path from ``u_tile3`` to
``u_merge.south_unload_q[75]`` reads -8.8 ps flat and -3.9 ps at sign-off, which times the tile by its
Liberty view.
