Release 1.4: port skew at the weight port
=========================================

The layout of release 1.4's RTL (commit ed2f3af, record ``closure_12_release_1_4``) failed the top's
sign-off on port skew: the weight port's registers stood up to 53.7 ps after the mean clock arrival at the
slow corner, against 47.17 ps (5% of the period). This record gives the cause, the change to the clock
tree's post-CTS stage that mends it, and the release run that lays out and signs off the RTL of 1.4 with
that change. The RTL is that of commit d5b0eb1, unchanged.

Cause
-----

A copy of the port-skew script that lists each port register's leaf net and the arrival at every buffer
input above it (scratch, not committed) was run on the 1.4 release run's top after the post-CTS stage
(``4_cts.odb``, placement estimate) and on its routed base (``6_final.spef``), in func at the slow corner.
Arrivals are given from the mean of the top's registers::

    leaf      regs  4_cts est.  routed   path from the leaf up
    leaf_165    1    +57.1      +56.5    leaf_165 < 5_11_0 < 4_5_0 < tap_4_5_0_A_1 < 3_2_0 < wire6581 < tap_wire6581_A_1 < 2_1_1
    leaf_147    7    +40.6      +37.3    leaf_147 < 5_8_0  < 4_4_0 < 3_2_0 < wire6581 < tap_wire6581_A_1 < 2_1_1
    leaf_194    1    +48.9      +48.0    leaf_194 < tap_leaf_194_A_1 < 4_5_0 < tap_4_5_0_A_1 < 3_2_0 < ...
    leaf_264    1    -37.2      -40.9    leaf_264 < 5_0_0_twin < 4_0_0 < 3_0_0 < 2_0_1 < ...

The estimate at the end of the post-CTS stage already read the miss, within 4 ps of the routed base at the
latest and earliest port registers. The whole half of the tree below ``clkbuf_2_1_1_clk_regs`` reaches
level 3 two stages later than the other half: the tree builder's long-wire repair put ``wire6581`` on it
after balancing, and the post-CTS stage gave ``wire6581``'s input a repeater (90.6 um of route). Below it,
``clkbuf_4_5_0_clk_regs`` got another repeater (61.8 um), so its branch, which holds most of the weight
port, came out 55 to 57 ps late. The post-CTS stage's leaf pass had moved leaves 162, 166 and 194 up onto
``clknet_4_5_0_clk_regs``, but it ran before the long-load step, which then gave each moved leaf a repeater
(60 to 65 um) and took the move back: leaf 194 went from -19.8 ps after its move to +48.9 ps at the end of
the stage.

Sign-off's own port-skew check on that routed base (``signoff run signoff/baelo_bsa.toml -D variant=base
--only clocks``, in a clone of commit 6851c83 on the 1.4 release run's build folder)::

    FAIL  clocks       36 of 38 items passed, 272 s
            fail port_skew/func/SS/clk: 0.05646 ns (at most 0.04717), u_wgt_port.beat_data[94]$_DFF_P_/CLK at 0.5233, mean 0.4669; 37 of 409 port registers over
            fail port_skew/bist/SS/clk: 0.05646 ns (at most 0.04717), u_wgt_port.beat_data[94]$_DFF_P_/CLK at 0.5233, mean 0.4669; 37 of 409 port registers over

The final database of the 1.4 release run read 53.7 ps in the same check (``closure_12_release_1_4``).

Mend
----

Commit 7398c1a adds a pass to the top's post-CTS stage (``flow/baelo_bsa/balance_port_clocks.tcl``,
called from ``post_cts.tcl``). It runs after every other change to the tree (taps, long-load repeaters,
split nets and the test clock's move) and before the repairs. It finds the registers on the paths of every
signal port but the clock inputs by query, as sign-off does (the pass found 409, sign-off counts 409), and
balances those on the register tree of clk:

* a late register's leaf buffer, or one of the two tree buffers above it, takes its input from the net
  that feeds its driver;
* an early register's leaf buffer takes its input from a sibling buffer's output;
* a move is tried only where the moved input lies within the tree's 60 um reach of the new driver, and
  taken back if the new net's slowest load reads over 55 ps (the split rule's bar);
* each round keeps the move that most lowers the summed excess over 32 ps, and where no move helps, the
  worst leaf is hung on a new branch from the tap that meets it (``hang_on_tree``, 0.5 ps/um).

The tap collection and the removal of buffers that drive nothing became procedures, since the pass uses
both again.

The pass was tried first on the 1.4 release run's post-CTS database in a scratch harness that loads the
procedures of ``post_cts.tcl`` (slow corner only): 15 moves in 6 minutes took the port registers from
-41.4 / +60.6 ps to -31.9 / +30.9 ps of the mean. With the moves held to 60 um and no new branches, it
stopped at +57.5 ps, on leaf 194, whose moves all lay beyond the reach.

Release run
-----------

The release run is one ``make -k signoff`` from a clean clone of commit 7398c1a in ``/work/rel15`` with
an empty build folder, started at 17:20.

Post-CTS stage of the top (``FLW-0981`` to ``FLW-0984``)::

    409 port registers, -40.5 to +59.5 ps from the mean 532.3 ps, 1436.3 ps over 32.0 ps
    ...
    port registers balanced by 19 moves, -31.4 to +29.7 ps from the mean 527.3 ps, 0.0 ps over 32.0 ps

Up to the pass the stage matched the 1.4 release run line for line. The 19 moves are 13 moves between
levels and 6 leaves hung on new branches; ``clkbuf_4_5_0_clk_regs``, whose loads had all moved up, was
removed. The first new branch also removed 26 buffers that drove nothing: ``clkbuf_1_0_0_clk``, a
repeater, ``wire6577``, ``delaybuf_3_clk`` to ``delaybuf_24_clk`` and ``wire6576``, the chain that the
tree builder had made for the register domain's test clock. The test clock's move leaves that chain, and
the stage's earlier removal of idle buffers runs before that move, so the 1.4 layout kept it, clocked and
unloaded.

The project's port-skew script on the top's global-route database (``SKEW_ESTIMATE=1``, func, slow)::

    activation  clk             66     -29.2       2.4      29.2      47.2  PASS
    weight      clk            130     -28.7      29.4      29.4      47.2  PASS
    result      clk            198     -27.9      25.2      27.9      47.2  PASS

The tile built byte for byte the committed views (LEF, three Liberty views and chain definitions) and
read SIGNOFF PASS (28 checks). The top's routed base read, at its ECO's first look::

    eco before: slow setup 6.6 ps, hold 3.4 ps, 2 slew and 0 capacitance violators
    eco before: fast setup 120.9 ps, hold 1.8 ps, 0 slew and 0 capacitance violators

Sign-off's port-skew check on that routed base (``signoff run signoff/baelo_bsa.toml -D variant=base
--only clocks``, own ``--out``, in the release clone) passed every port-skew item; the one failure is the
pending row, which the check then no longer needed::

    FAIL  clocks       38 of 39 items passed, 267 s
            fail pending/port_skew/*: nothing fails under the pending row baelo_bsa:clocks:port_skew/*: remove the row
    port_skew/func/SS/clk: 0.032273 ns (at most 0.04717), u_loader.input_data[0]$_DFFE_PP_/CLK at 0.429, mean 0.4613; 0 of 409 port registers over

ECO passes on the release run's base (``eco result`` lines of each pass, on its own extraction)::

    clock   slow setup 11.2 ps, hold 1.7 ps, 2 slew and 0 capacitance violators
            fast setup 126.7 ps, hold -5.8 ps, 0 slew and 0 capacitance violators
    repair  slow setup 12.9 ps, hold 9.9 ps, 0 slew and 0 capacitance violators
            fast setup 136.8 ps, hold 9.2 ps, 0 slew and 0 capacitance violators
    eco     slow setup 12.9 ps, hold 23.6 ps, 0 slew and 0 capacitance violators
            fast setup 134.4 ps, hold 9.2 ps, 0 slew and 0 capacitance violators

The clock pass moved nine drivers of clock nets whose loads read over 55 ps at the slow corner and put
eight repeaters on seven of their input wires (70.6 to 134.8 um). The first repair pass gave 17 long nets
a repeater and added 147 cells, and the second gave two more nets a repeater (4 cells). Every pass of the
top's ECO stage changed the layout, so no ECO script or patch of release 1.4 became unused.

Sign-off
--------

``make -k signoff`` signed off the tile in the release clone (SIGNOFF PASS, 28 checks). Before the top's
sign-off, its port-skew check ran alone on the final database (own ``--out``)::

    FAIL  clocks       38 of 39 items passed, 267 s
            fail pending/port_skew/*: nothing fails under the pending row baelo_bsa:clocks:port_skew/*: remove the row
    port_skew/func/SS/clk: 0.029304 ns (at most 0.04717), u_issue.command_group[3]$_SDFFCE_PP0P_/CLK at 0.4381, mean 0.4674; 0 of 409 port registers over

The make run's own sign-off of the top was stopped at its start, ``signoff/pending`` was emptied in the
clone, and the top was signed off with ``signoff run signoff/baelo_bsa.toml -D variant=eco -D
tile_variant=eco -j 6 --record``, which wrote ``runs/signoff.csv`` (commit 3a6b102)::

    SIGNOFF PASS bsa_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS baelo_bsa: 30 passed; not applicable: frozen, antenna, faults, record
    PASS  clocks       38 of 38 items passed, 508 s

The make run's ``own-checks`` and ``netsim-final`` did not start, since its sign-off step had been
stopped. ``make -k netsim-final`` ran by hand in the clone beside the top's sign-off, and the own checks
after it, each alone (``make -k`` without ``-j``): the tile's and the cell mix and port boundary beside
the sign-off, the top's once the sign-off had written its layout and extraction.

==============================  ===================  ===================  ===================
figure                          1.4 first layout     1.4 release          source
==============================  ===================  ===================  ===================
tile setup, SS                  +10.5 ps             +10.5 ps             sign-off
tile hold, FF                   +5.0 ps              +5.0 ps              sign-off
top setup, SS                   +18.76 ps            +12.12 ps            sign-off
top hold, FF                    +7.41 ps             +9.18 ps             sign-off
top port skew, SS               53.7 ps (FAIL)       29.3 ps              sign-off
top port skew, own, func SS     53.7 ps (FAIL)       25.9 ps              own-port-skew
flat func setup / hold          +11.7 / +4.8 ps      +11.6 / +4.7 ps      own-flat-timing
top cell area                   3755.3 um2           3743.2 um2           sign-off
top power, typical              195.3 mW             194.9 mW             sign-off
clock-tree pins at TT, top      52.1 ps              51.9 ps              own-clock-slew
output port transition, top     73.2 ps              72.4 ps              own-port-slew
port boundary, worst            6.0 um               6.0 um               own-boundary
IR over both levels x1.25       2.52 / 1.87%         2.52 / 2.03%         own-ir-target
top VSS drop, share 2.1%        1.30%                1.43%                sign-off
SLVT share, top with tiles      17.7%                17.7%                own-cell-mix
hold-buffer area, top / all     5.50 / 5.16%         5.43 / 5.15%         own-cell-mix
mutants caught, all / control   96.7 / 90%           96.7 / 90%           sign-off
==============================  ===================  ===================  ===================

The top's VSS drop peaks at ``clkbuf_3_2_0_clk_regs`` in both layouts, now at 10.0 mV (first layout
9.11 mV): its net took four level-5 buffers and two new branches in the balancing pass. The final-netlist simulations passed: no control
output unknown after reset, BIST of all 13 SRAMs through the TAP (270 tck and 5,719 clk from the first
TAP step to the last, as in 1.3 and 1.4's first layout), and all 4 tile and 16 top chains load and
unload. The chains are those of 1.4's first layout, cell for cell, since the chains are stitched at
placement, which the balancing pass follows: ``make scan-definitions-table`` wrote the test access
guide's tables unchanged.

Release bars and hand-off
-------------------------

``signoff run --release`` (own ``--out``) ran at both levels in a clone of commit 3a6b102, which commits the
record and the empty ``signoff/pending``, on the release run's build folder::

    SIGNOFF PASS baelo_bsa: 31 passed; not applicable: frozen, antenna, faults
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS bsa_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

``make handoff`` ran in the release clone twice. The first run, beside the top's release run, wrote 50
files with a manifest that named commit 7398c1a with a dirty work tree, since the record and the empty
``signoff/pending`` were not yet committed there. The clone then moved to 3a6b102 and ``make handoff`` ran
again: its 49 files other than ``MANIFEST.json`` equal the first run's byte for byte. ``make
release-checksums`` then wrote the 20 checksums of ``runs/release_checksums.txt`` (twice, with the same
result; commit 0c8c2aa), whose nine tile checksums equal 1.3's. Since that file had changed the clone's
work tree again, the clone moved to 0c8c2aa and ``make handoff-manifest``, the last step of ``make
handoff``, wrote the manifest once more::

    handoff: the 50 files are the set
    handoff: wrote build/handoff/MANIFEST.json, 50 files, signed off, commit 0c8c2aa

The views record no clocked output with another arc to move (``views: 556 clocked tables measured, 0
tables of other arcs moved`` at each corner of the top, 112 of the tile). The hand-off LEF gives 62 M9
and 34 M8 straps per supply net.

Hand-off checks
---------------

On the set that ``make handoff`` wrote, in the release clone::

    mode-sdc-check: PASS                  (21 files, each read alone)
    mode-sdc-compare: PASS                (21 of 21, every figure equal to its source's)
    handoff-liberty-check: PASS, bsa_tile baelo_bsa at the slow typical fast corners
    liberty_check: baelo_bsa slow, modes func,bist,shift,capture: 411 ports, 394 checked, 17 listed without arcs, worst difference -0.17 ps (tms setup rise, mode bist)
    liberty_check: baelo_bsa typical, modes func,bist,shift,capture: 411 ports, 394 checked, 17 listed without arcs, worst difference -0.40 ps (tms setup rise, mode bist)
    liberty_check: baelo_bsa fast, modes func,bist,shift,capture: 411 ports, 394 checked, 17 listed without arcs, worst difference +0.03 ps (scan_out[11] out_max fall, mode func)

The tile's figures are 1.3's (-0.13, -0.11 and -0.08 ps on ``unload_data``).

Second clone
------------

A second clean clone of 7398c1a in ``/work/second_clone_of_release_1_4``, with its own empty build
folder, ran the steps of ``make release-layout`` one after another, so that its detailed routes would not
meet the release run's on the machine's memory: ``make signoff-clean`` and ``make build/stamps/tile-views``
at 18:38, then, once the release run's last ECO pass had started, ``make build/stamps/top-route``, ``make
top-handoff`` and ``make handoff-top-views``. Its tile views and tile netlist equal the release run's byte
for byte, its post-CTS stage read the same 19 moves and ``-31.4 to +29.7 ps``, and ``make release-compare``
against the release's checksums passed::

    release_checksums: PASS, 20 outputs equal to /work/main/runs/release_checksums.txt

Checks
------

CI (``.ci/run`` from a clean clone of 0c8c2aa with an empty HOME, ``NUM_CORES=4``) passed in 1,108 s.

What stays open
---------------

* The balancing pass works on placement's estimate with a 32 ps target. On this layout sign-off read
  29.3 ps, the project's port-skew script 25.9 ps, and the base 32.3 ps at the earliest register; a tree
  whose estimate and extraction part by more than 15 ps at a port register would need a lower target.
* The pass removed the dead chain of the test clock as a side effect of its first new branch. The
  stage's first removal of idle buffers still runs before the test clock's move, so a flow without the
  pass would keep such a chain.
* The tile's hand-off views, scan chains and checksums are 1.2's and 1.3's; the tile's RTL and flow have
  not changed.
