Top ECO on the routed top
=========================

The ECO stage (``flow/common/eco.tcl``) was run on the routed top of ``top_07_rebuild`` to mend its hold and
slew rows, and its result (FLOW_VARIANT ``eco``) is the top that is handed off. The run took the tile's
views of ``tile_08_rebuild``, and the tile's abstract of ``closure_02_tile_rebuild`` is the same to the byte,
so the routing stands against the rebuilt tile. The GDS was merged again with the rebuilt tile's layout
(``make top-orfs-do-gds FLOW_VARIANT=eco TILE_GDS=...``).

First round
-----------

``make top-eco NUM_CORES=4 ECO_PARASITICS=build/signoff_top_v5/parasitics ECO_VARIANT=eco
ECO_HOLD_MARGIN=10`` (commit 1d50084's stage; the SDC was then read before the SPEF)::

    eco before: slow setup 9.7 ps, hold -8.2 ps, 3 slew and 0 capacitance violators
    eco before: fast setup 161.1 ps, hold -17.3 ps, 0 slew and 0 capacitance violators
    [INFO RSZ-0038] Inserted 13 buffers in 23 nets.
    [INFO RSZ-0046] Found 110 endpoints with hold violations.
    eco: 126 cells added, 1 resized, 25774 locked
    eco: wires of 126 changed nets removed

The stage read hold 10 ps worse than sign-off (-17.3 against -6.8 ps) on the input ports, because it read
the SDC before the extraction, so that the port budgets took reference registers from unannotated clock
nets; 110 endpoints lay under the 10 ps margin in its view, against six failing ones at sign-off. The stage
now reads the extraction first. Detailed routing took 112 minutes on four threads beside the tile's
rebuild, with 908 violations after the first pass and none at the end, and no DRT-1231.

Its own figures on its extraction, read per corner with the SDC after the SPEF::

    eco result: slow setup 1.7 ps, hold 34.4 ps, 1 slew and 0 capacitance violators
    eco result: fast setup 135.3 ps, hold -0.8 ps, 0 slew and 0 capacitance violators
    u_broadcast_spine.out_data[19]$_DFF_P_/D  320.00  333.96  -13.96 (VIOLATED)

repair_design mended ``out_data[14]`` (386.0 ps) but left ``out_data[19]`` at 334.0 ps. Such a spine net is
a bus wire with 78% of its capacitance in coupling (run record ``closure_01_correlation``), and the stage
estimates the nets that it changes, so it takes a repeater's half of the wire for half its real slew.

Sign-off of the first round
---------------------------

``signoff run signoff/baelo_bsa.toml -D variant=eco -D tile_variant=base --only slack,electrical``, with the
rebuilt tile's views::

    fail hold/func/FF: -0.004456 ns, u_tile3/unload_data[3] to u_merge.south_unload_q[75]$_DFF_P_/D;
         2 of 10637 endpoints miss, by 0.004972 ns in all
    fail slew/func/SS: 1 pins over; worst u_broadcast_spine.out_data[19]$_DFF_P_/D 0.334 ns
    setup/func/SS 0.002861 ns, act_valid to u_loader.input_valid$_DFFE_PP_/D

=============================  ======================  ======================
figure                         top_07_rebuild          first ECO round
=============================  ======================  ======================
hold, FF, every mode           -6.8 ps (6 endpoints)   -4.5 ps (2 endpoints)
slew over 320 ps, SS           3 pins, 386.0 ps        1 pin, 334.0 ps
setup, func, SS                +25.4 ps                +2.9 ps
=============================  ======================  ======================

The SRAM write-data and ``scan_in[8]`` misses are mended. The two that remain are tile-unload paths into the
merge unit, which the stage had repaired to 10 ps on the old tile views; the rebuilt tile's views read them
4.5 ps short. Setup lost 22.5 ps on the activation inputs into ``u_loader``, where the stage's hold buffers
on the input ports went into the 613 ps budget.

The full run (``signoff run signoff/baelo_bsa.toml -D variant=eco -D tile_variant=base -j 6 --record --out
build/signoff_top_v6``, 70 minutes beside other runs) read::

    SIGNOFF OPEN baelo_bsa (not signed off): 27 passed; open: slack, electrical, levels; not applicable:
    frozen, antenna, faults, record

``rebuilt`` passed with the committed tile views, and ``goals`` with the die at 118,458 um2. The own scripts
on this top and the base tile of ``closure_02_tile_rebuild`` (``make -k -j 3 own-flat-timing own-port-skew
own-ir-target`` and ``make -k netsim-final own-cell-mix``, ``TOP_HANDOFF=eco``): reset check, BIST of all 13
SRAMs, scan shift of all 16 top and 4 tile chains, cell mix (SLVT 14.3%, hold buffers 5.92%), port skew
(core ports 30.0 ps at most against 47.2 ps) and the IR target (2.54% and 1.86%) pass. Flat timing fails::

    setup  all                 -8.9       -497.0        192     (func and bist, slow)
    hold   all                -11.4        -66.8         32     (every mode, fast)
    hold   out of tiles       -11.4            -         16  u_tile3/u_unload.unload_row[0].value[3]$_DFF_P_/QN
                                                             -> u_merge.south_unload_q[75]$_DFF_P_/D

Second round
------------

A second round on the first (``make top-eco ECO_BASE=eco ECO_VARIANT=eco2
ECO_PARASITICS=build/flow/results/asap7/baelo_bsa/eco/6_final.spef ECO_HOLD_MARGIN=10
ECO_LONG_WIRE_REPEATERS=1``, six threads) put a BUFx4f halfway along the eight nets of few loads within 10%
of the slew limit, among them ``out_data[19]``'s, and 11 hold buffers. It routed clean, and its own
figures were slow setup +1.6 ps, fast hold +8.6 ps and no slew violator. Sign-off of slack and electrical
alone (``--out build/signoff_top_eco2_pre``) read::

    fail hold/func/FF: -0.000977 ns, u_tile5/unload_data[4] to u_merge.north_unload_q[28]$_DFF_P_/D;
         1 of 10637 endpoints miss
    fail pending/slew/*: nothing fails under the pending row baelo_bsa:electrical:slew/*: remove the row

The slew pin is mended, and one tile-unload endpoint stays 1.0 ps short, because the round repaired hold on
the views of ``tile_08_rebuild``. It was not fully signed off, and ``make top-handoff`` now runs the first
round with these repeaters.

Not checked
-----------

Where the merge registers' clock lies in a rebuilt tree, and the top's setup margin on the activation inputs
once hold buffers are placed there by the ECO, were not measured on a routed top.
