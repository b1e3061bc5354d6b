Release 1.4
===========

Release 1.3 (layout of commit 942e5f1) broke the rule that the block count and DONE follow the result
port when a CLEAR or BIST entry meets a run's last result beats, and its BIST start rested on a bound of
an untimed path. This record gives the cause and the repair of each, the tests that show them, and the
run that lays the repaired RTL out and signs it off at both levels.

RTL repairs
-----------

The RTL of 1.4 is that of commit d5b0eb1; the tile's RTL is unchanged. Each new bench step runs inside
one of the bench's twelve runs. Each step was run on the RTL of 1.3 and failed, and passes on the
repaired RTL (``signoff run signoff/baelo_bsa.toml --only design,bench``, in scratch copies of the
repository for the old RTL).

==  ==================================  =========================================  =====================
#   fault at the ports                  cause and repair                           test (run)
==  ==================================  =========================================  =====================
1a  a block whose last result beat is   ``bsa_merge`` judged a beat by the run     CLEAR swept over 20
    taken at the edge E of a CLEAR is   state after its take (``last_taken &       cycles across block
    not counted, though the next beat   running`` one edge later), and RUNNING     0's last beat of a
    is loaded at E and taken at E+1     fell at E; the take now registers the run  G = 1, three-block
                                        state at the edge itself                   run, block 1's beats
                                                                                   waiting (``runs``)
1b  a run's last result beat taken at   the same cause, with RUNNING falling at    MODE = BIST swept
    the edge at which the BIST hold     the hold's edge (``hold_next``)            over 8 cycles across
    rises leaves DONE clear (STATUS                                                a G = 1 run's last
    0x12)                                                                          beat (``bist``)
1c  act_ready stays high one edge       ``act_ready_port`` followed the loader,    res_ready raised
    after a CLEAR and takes an          which sees the registered clear one edge   across the CLEAR at
    activation beat there               later; it now falls at the edge at which   12 delays, with
                                        the register file performs the CLEAR       activations offered
                                        (``clear_request``), as it does at the     at 30% (``runs``)
                                        hold
2   a TAP reset after a finished BIST   ``trst_n`` cleared the mode and the start  mode two and five
    can start a test if the mode's      toggle together, and the start was taken   edges and 40 clk
    change reaches clk two edges after  only while the mode still read high one    periods behind the
    the toggle's                        edge after the toggle, a bound on the      request (``make
                                        untimed ``bist_mode`` path; each START     unit-mbist``)
                                        now raises one of two request lines in
                                        turn, reset only lowers them, and
                                        ``bsa_mbist`` starts on a rising line
==  ==================================  =========================================  =====================

The failures on the RTL of 1.3, one line of each::

    ERROR [runs] ... res_ready raised 16 cycles into the CLEAR write: BLOCKS_DONE 0, but a beat was taken 1 cycles after block 0's last
    ERROR [bist] ... res_ready raised 2 cycles after the MODE update: last beat taken, but STATUS 0x00000012, expected 0x16
    ERROR [runs] ... res_ready raised 10 cycles into the CLEAR write: an activation beat taken 0 cycles after the take of the beat held at CLEAR
    ERROR 9837.267 ns, toggle 10 ps before an edge, mode two edges behind it: MBIST_STATUS 0x0000, expected 0x6000   (unit-mbist)

Item 1's halves were also run alone: with the merge change and without the gate of ``act_ready_port``,
the activation step (1c) still fails at two of its 12 delays, and 1a and 1b pass. The unit-test line
comes from 1.3's unit bench with the two-edge case added, on 1.3's ``bsa_mbist``; the committed unit
bench drives the request lines. With the repaired sequencer's rising-edge detect turned back into a
change detect, three of its cases fail (two and five edges, 40 periods).

On the RTL of 1.4 the count, the run end and DONE follow the take by one edge as before, and a START
takes effect at the same clk edge as in 1.3, so the BIST sequence keeps its tck and clk counts.

Bench, coverage and mutants
---------------------------

The three bench steps add about 37 us of simulated time to ``runs`` and ``bist``; the twelve runs take
19.2 s of wall time together (``signoff run signoff/baelo_bsa.toml --only design,bench``, commit
1a85acb).

The step of ``bist`` that enters BIST during a run now updates MODE in a cycle in which both an
activation and a result beat are taken, and checks that no activation beat is taken after the edge that
withdraws the held result beat. With the BIST gate of ``act_ready_port`` removed, which is 1.3's
survivor 108 (``hold_next`` stuck at 0 in the logic of ``act_ready_port``), it fails::

    ERROR [bist] ... BIST entry during a run: an activation beat taken 1 cycles after the edge that withdrew the result beat

That mutant was inserted by hand in a scratch copy; 1.4's own mutant draw no longer holds it, because the
line that it sat on changed.

CI at commit d5b0eb1 ran ``signoff run --only lock,design,bench,mutants,coverage`` at both levels::

    PASS  bench        17 of 17 items passed, 108 s
    PASS  coverage     3 of 3 items passed, 122 s
    PASS  mutants      2 of 2 items passed, 651 s
            note: survivor 15 (all): rtl/bsa_icg.v:10: u_tile0.u_accumulator.accumulator_row[0].u_icg.clk inverted at pin CLK of u_tile1.u_weights.bank_word[11].u_icg.u_cell
            note: survivor 98 (control): rtl/bsa_wgt_fetch.v:139: u_weight_fetch0.weight_write stuck at 1
            note: survivor 103 (control): rtl/bsa_issue.v:535: u_issue.spine_valid stuck at 1

Survivors 15, 98 and 103 are 1.3's (``bench_01_function``, section Survivors, and
``closure_11_release_1_3``).

The draw caught 29 of 30 mutants over all modules (96.7%) and 18 of 20 in control logic (90%; 1.3: 85%).

Release run
-----------

The release run is one ``make -k signoff`` from a clean clone of commit d5b0eb1 in ``/work/rel14`` with an
empty build folder, started at 11:07. CI ran beside it from another clean clone. The clone was moved to
1a85acb (the bench step above) before any sign-off ran; that commit changes no flow input. The tile built
byte for byte the committed views (LEF, three Liberty views and chain definitions) and read SIGNOFF PASS
(28 checks). The top's routed base was ready at 12:15::

    eco before: slow setup 17.0 ps, hold -5.8 ps, 1 slew and 0 capacitance violators
    eco before: fast setup 142.0 ps, hold -10.3 ps, 0 slew and 0 capacitance violators

Its clock pass moved nine drivers of clock nets whose loads read over 55 ps at the slow corner, by 27 to
103 um. Two of them were repair buffers on branches from post-CTS tap buffers (``wire6579`` and
``wire6580``), each the only load of its input net. On the clock pass's extraction the own check of
every clock-tree pin read::

    clock_slew: FAIL, 1 pins on 1 nets over 60 ps in the clock trees of baelo_bsa at the typical corner, worst 78.1 ps: clknet_tap_wire6579_A_1

The move had put ``wire6579`` at the end of its 96 um input wire (one load), and ``wire6580``'s 134 um
input read 59.3 ps. The base itself had read 80.7 ps on ``wire6579``'s own branch (``net6557``, 90 um,
six leaf buffers) and 71.8 ps on ``wire6580``'s (``net6558``, 111 um, four), so a move alone cannot
hold both wires of such a branch. The run was stopped in the first repair pass.

Commit 7518bb5 (with ed2f3af, which rounds the step positions to whole database units) changes only the
clock pass: where the line from a moved buffer's input driver to its new place is longer than
``ECO_CLOCK_REACH`` (60 um, the post-CTS stage's tree reach), buffers of the moved buffer's cell go in at
even steps along it. ``make top-handoff`` then ran again in the release clone at ed2f3af, from the same
routed base::

    eco: 2 repeaters on the 134.8 um input wire of wire6580
    eco: 1 repeaters on the 99.4 um input wire of wire6579
    eco: 8 clock repeaters added

On the clock pass's extraction (``eco result`` lines) and the own check of every clock-tree pin run on
that database and extraction (``scripts/clock_slew.tcl``, typical corner)::

    eco result: slow setup 19.6 ps, hold -7.2 ps, 1 slew and 0 capacitance violators
    eco result: fast setup 145.0 ps, hold -12.8 ps, 0 slew and 0 capacitance violators
    clock_slew: PASS, every clock tree pin of baelo_bsa at most 60 ps at the typical corner, worst 52.1 ps (clkbuf_tap_clkbuf_leaf_66_clk_regs_A_1/A) (24 s)

The two repair passes followed in the same ``make top-handoff``, each on the extraction of the pass
before.

ECO passes on the release run's base (``eco result`` lines of each pass, on its own extraction)::

    clock   slow setup 19.6 ps, hold -7.2 ps, 1 slew and 0 capacitance violators
            fast setup 145.0 ps, hold -12.8 ps, 0 slew and 0 capacitance violators
    repair  slow setup 19.6 ps, hold 11.4 ps, 0 slew and 0 capacitance violators
            fast setup 145.0 ps, hold 7.4 ps, 0 slew and 0 capacitance violators
    eco     slow setup 19.7 ps, hold 11.5 ps, 0 slew and 0 capacitance violators
            fast setup 145.2 ps, hold 7.4 ps, 0 slew and 0 capacitance violators

The first repair pass gave ten long nets a repeater and 101 cells in all. The second found no endpoint
under its 5 ps hold floor and changed nothing.

Sign-off and own checks
-----------------------

The top was signed off with ``signoff run signoff/baelo_bsa.toml -D variant=eco -D tile_variant=eco -j 6
--record`` in the release clone at ed2f3af, which wrote ``runs/signoff.csv``. The tile's sign-off is the
release run's own, and ``signoff run signoff/bsa_tile.toml -D variant=eco --release`` (own ``--out``)
passed there too. ``make -k netsim-final`` and ``make -k -j 3 own-checks`` then ran in the clone::

    SIGNOFF PASS bsa_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF FAIL baelo_bsa (not signed off): 29 passed; failed: clocks; not applicable: frozen, antenna, faults, record
    FAIL  clocks       36 of 38 items passed, 514 s
            fail port_skew/func/SS/clk: 0.053702 ns (at most 0.04717), u_wgt_port.beat_data[94]$_DFF_P_/CLK at 0.5227, mean 0.469; 36 of 409 port registers over
            fail port_skew/bist/SS/clk: 0.053702 ns (at most 0.04717), u_wgt_port.beat_data[94]$_DFF_P_/CLK at 0.5227, mean 0.469; 36 of 409 port registers over

==============================  ===================  ===================  ===================
figure                          1.3 release          1.4 release          source
==============================  ===================  ===================  ===================
tile setup, SS                  +10.5 ps             +10.5 ps             sign-off
tile hold, FF                   +5.0 ps              +5.0 ps              sign-off
top setup, SS                   +18.32 ps            +18.76 ps            sign-off
top hold, FF                    +10.02 ps            +7.41 ps             sign-off
top port skew, SS               34.7 ps              53.7 ps (FAIL)       sign-off, own-port-skew
flat func setup / hold          +12.8 / +0.8 ps      +11.7 / +4.8 ps      own-flat-timing
top cell area                   3651.1 um2           3755.3 um2           sign-off
top power, typical              194.8 mW             195.3 mW             sign-off
clock-tree pins at TT, top      49.5 ps              52.1 ps              own-clock-slew
output port transition, top     71.6 ps              73.2 ps              own-port-slew
port boundary, worst            5.9 um               6.0 um               own-boundary
IR over both levels x1.25       2.52 / 1.77%         2.52 / 1.87%         own-ir-target
SLVT share, top with tiles      18.6%                17.7%                own-cell-mix
hold-buffer area, top / all     4.22 / 5.04%         5.50 / 5.16%         own-cell-mix
mutants caught, all / control   96.7 / 85%           96.7 / 90%           sign-off
==============================  ===================  ===================  ===================

Every other own check passed. One port-skew session of the parallel run (``bist`` at the fast corner) read
a Liberty file that another session was still writing into the shared scratch folder and stopped with a
syntax error; run again alone it passed. The own checks share that folder, so run them without ``-j``. A
second ``make -k own-checks`` without ``-j`` then read the same verdicts: every check passes but the top's
port skew in func and bist at the slow corner.
The final-netlist simulations passed: no control output unknown after reset, BIST of all 13 SRAMs through
the TAP (270 tck and 5,719 clk from the first TAP step to the last, as in 1.3), and all 4 tile and 16 top
chains load and unload.

Port skew
---------

The weight port's 130 registers read up to 53.7 ps after the mean clock arrival of the block's registers
at the slow corner, over the 47.17 ps limit (5% of the period); the activation and result ports stay at
40.6 and 40.2 ps. The project's port-skew script read the same interface on every variant of the run
(func, slow corner, each variant's own extraction)::

    base    weight  late 56.5 ps   FAIL
    eco     weight  late 53.7 ps   FAIL

So the miss comes with the routed base, before the ECO, whose clock moves and repeaters lie on other
branches. ``u_wgt_port.beat_data[94]`` is clocked from ``clknet_2_1_1_clk_regs`` through the post-CTS tap
buffer ``clkbuf_tap_wire6581_A_1``, the repair buffer ``wire6581`` (``net6559``, 96 um),
``clkbuf_3_2_0_clk_regs``, a second tap buffer, ``clkbuf_4_5_0_clk_regs``, ``clkbuf_5_11_0_clk_regs`` and
``clkbuf_leaf_165_clk_regs``. A copy of the port-skew script that groups the registers more than 40 ps
late by their leaf net (scratch, not committed) found 36 of them on ten leaves under
``clknet_4_5_0_clk_regs`` (159 to 161, 163 to 165, 167 to 169 and 194), at 45.2 to 53.7 ps. The post-CTS stage had moved 11 of the 76
input-port leaves up a level on its own estimate (``FLW-0965``), among them weight leaves 194, 166 and
162, onto ``clknet_4_5_0_clk_regs``, which then held its limit of three moves. Leaf 194, moved, still reads
45.2 ps late, so the whole branch below ``clkbuf_3_2_0_clk_regs`` comes late, and moving more single leaves
up would not close it. No repair was tried in this session. The miss stands in ``signoff/pending``, so release 1.4 is not signed off; 1.3
remains the last release signed off at both levels.

Not run for 1.4
---------------

Because the top is not signed off, ``signoff run --release`` at the top, ``make handoff``, ``make
release-checksums``, ``make mode-sdc-check``, ``make mode-sdc-compare`` and ``make handoff-liberty-check``
were not run, and the integration guide keeps the figures of release 1.3. No second clone rebuilt 1.4.

The repair passes and the commits before them leave no ECO script or patch unused: the top's ECO stage of
1.4 is 1.3's with the clock pass's input repeaters added.
