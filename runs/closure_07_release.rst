Release run
===========

Each start below is one ``make -k signoff`` from a clean clone of the named commit, with ``build/`` an
empty folder: the tile and the top from synthesis, side by side, the tile's swap-only ECO and views, the
top's ECO, the sign-off command at both levels and then the project's own scripts. The first two sections
are the misses of the fourth start of ``closure_06_release_runs`` (commit 47b9590) and the fixes that
commit 0167a90 made for them, each judged on that start's databases. The first start here (commit
5b04089) closed both and showed a setup miss at the top's routed base. The second (commit 0bf51ee) was
meant as the release run; its top ECO mis-estimated that path, and it read SIGNOFF FAIL at the top on
setup alone. Commit dc55f26 holds the fix, judged on the second start's routed base, and the third start,
from that commit, reads SIGNOFF PASS at both levels.

Clock-pin slew at ``chain3_lockup2``
------------------------------------

The fourth start's top failed one clock pin at the typical corner::

    FAIL  clocks       34 of 38 items passed, 413 s
            fail slew/func/TT: 62.532 ps (at most 60), chain3_lockup2/CLK; 1 of 4448 pins over

The post-CTS hook moves each lockup latch to its tile's ``scan_in`` pin and hangs its clock on the
register tree over a buffered branch, with repeaters at even steps along the straight line from the tap to
the pin. The line of ``chain3_lockup2`` (100.7 um) crossed a tile, and the one repeater on it was moved to
the tile's nearest edge, 23 um off the line. A probe of the routed base (buffer places read from the
database) gave the branch's segments as built::

    chain3_lockup2_CLK     100.0 um  built 1  segs 74 72
    chain13_lockup0_CLK    107.9 um  built 1  segs 80 74
    chain14_lockup0_CLK    183.5 um  built 3  segs 27 92 21 44

Fifteen of the 16 lockup branches had a segment over 60 um (up to 92 um); the SRAM and tile branches had
none over 61 um. The other lockups passed with last segments of up to 74 um, so the slew is not set by the
length alone (the route decides too), but 60 um is the rule that the branches are built to.

Fix (commit 0167a90, ``flow/baelo_bsa/post_cts.tcl``, section "Place a branch's buffers"): after the
repeaters are placed and moved out of the macros, the longest segment of the moved path is split at its
middle, itself moved out of any macro, until no segment is longer than 60 um (at most four added
repeaters). The tap's score counts the added repeaters into the arrival at the pin, so a tap whose path
needs more repeaters is chosen only if its arrival still meets the target.

Judged by running the top's clock-tree stage again on the fourth start's placement: every built segment is
60 um or shorter; the lockups took 1 to 5 repeaters (1 to 3 before), and ``u_tile5/clk`` took a nearer tap
with no repeater in place of one 94 um away with one. At global route the worst setup read +20.3 ps and
the worst hold -0.2 ps, against +22.7 ps and +3.3 ps on the fourth start (flow reports
``5_global_route.rpt``).

Hold at ``u_merge.south_unload_q[87]``
--------------------------------------

The fourth start's top failed hold at the fast corner in every mode on one endpoint::

    FAIL  slack        80 of 84 items passed, 198 s
            fail hold/func/FF: -0.011084 ns (at least 0), u_merge.south_unload_q[67]$_DFF_P_/QN to u_merge.south_unload_q[87]$_DFF_P_/SI; 1 of 10637 endpoints miss, by 0.01108 ns in all

Its capture clock comes through ``clkbuf_5_25_0_clk_regs``, whose net runs about 200 um (a 38 um detour
on M4, 90 um down M5, back on M4) to three leaf buffers 91 um below the driver. Both extractions agree on
it (33.3 fF of wire, 4.2 kOhm), and the wire takes 70.1 ps at the fast corner, so the register is clocked
115.7 ps after the one that launches into it.

The top's ECO read this endpoint at -12.0 ps before its repair and the whole design at +10.1 ps after it
(log ``6_eco.log`` of the fourth start), yet it added nothing on the path. A probe that ran the ECO's steps
one by one on the same base read the endpoint after each::

    probe src_placement: endpoint hold slack -12.03
    probe repair_design: endpoint hold slack -12.03
    probe repair_hold:   endpoint hold slack 14.10

with the launching flop's output net unchanged in its pins but read at 17.1 fF of wire after
``repair_timing -hold``, against 8.5 fF in the SPEF. ``repair_timing`` estimates each net on which it
tries a change and keeps that estimate when it takes the change back; the placement estimate reads this
100 um net at twice its extracted capacitance, which slows the launch by 13 ps and hides the miss.

Fix (commit 0167a90, ``flow/common/eco.tcl``, sections "Read the extraction again on the nets that kept
their pins" and "Put delay cells in front of the endpoints that the repair left short"): after the repair
every net whose pins did not change reads its extraction again from a copy of the SPEF that holds only
those nets, and each endpoint still below half the hold margin (5 ps) gets an HB4xp67 in front of its pin
where its setup slack exceeds 120 ps, in up to three passes. The first form used an HB1xp67: driving only
the pin it gave 12 ps, and its slow edge raised the flop's hold time from 2.1 to 8.4 ps, so the design
read -27.8 ps after it.

Judged on the fourth start's routed base up to the route (the ECO's own log lines)::

    eco after repair (changed nets estimated): fast setup 149.0 ps, hold -18.1 ps
    eco: pass 1, 11 endpoints below 5.0 ps of hold, 11 given a delay cell
    eco after delay cells, pass 1 (changed nets estimated): fast setup 149.0 ps, hold 1.1 ps
    eco: pass 2, 1 endpoints below 5.0 ps of hold, 1 given a delay cell
    eco after delay cells, pass 2 (changed nets estimated): fast setup 149.0 ps, hold 5.2 ps

Read on the extraction, the repair had left seven endpoints below -11 ps (six of them spine data inputs
behind the ECO's long-wire repeaters), not one. The long, late inner wire of the register tree stays as the
tree builder and router left it; the ECO covers its skew.

First start (commit 5b04089)
----------------------------

The top's clock tree came out as judged (the same lockup and tile branches, setup -21.1 ps and hold
+11.4 ps at the clock-tree stage's placement estimate), and detailed routing took 29 minutes to 0
violations. The routed base read setup -19.3 ps at the slow corner, against +16.9 ps on the fourth start
of ``closure_06_release_runs``, on 24 BIST write-data inputs of ``u_sram_weight4`` (flow report
``6_finish.rpt`` and a probe on the base's extraction)::

    u_sram_weight4.u_macro/wd_in[61] (fakeram_256x64) 1290.8 1310.1  -19.3 (VIOLATED)
    u_sram_weight4.u_macro/wd_in[52] (fakeram_256x64) 1290.8 1308.9  -18.2 (VIOLATED)
    ...
    u_sram_weight4.u_macro/wd_in[32] (fakeram_256x64) 1290.8 1293.9   -3.1 (VIOLATED)

All of them share ``u_mbist.bist_hold`` and two long nets of the BIST write-data fan-out, which took
86.7 ps and 72.1 ps of wire at 265 and 237 ps of slew. At global route the same design read +20.3 ps, so
the route cost the path about 40 ps; the top's ECO had no setup repair (``ECO_SETUP_MARGIN`` unset) and
the flow's own repair had stopped at its 25 ps margin on the estimate.

The ECO stage of that start, the new hold steps' first use in a make run, read::

    eco after repair (changed nets estimated): fast setup 145.0 ps, hold -22.2 ps
    eco: pass 1, 5 endpoints below 5.0 ps of hold, 5 given a delay cell
    eco after delay cells, pass 1 (changed nets estimated): fast setup 145.0 ps, hold 5.5 ps

Fix (commit e25b920): ``make top-handoff`` runs the ECO with ``ECO_SETUP_MARGIN=5``. Judged on that
start's routed base up to the ECO's route: ``repair_timing -setup`` found 51 endpoints and resized four
cells (one up, three to a faster threshold voltage), and the extraction then read setup +5.9 ps and, after
the delay cells, hold +5.5 ps. The start was left to run on, so that its sign-off shows every other
check on the same layout.

The start's sign-off read (the top's from 05:11 to 05:50 UTC, 39 minutes, most of it the DRC deck)::

    SIGNOFF PASS bsa_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    PASS  clocks       38 of 38 items passed, 575 s
    FAIL  slack        82 of 84 items passed, 321 s
            fail setup/func/SS: -0.019514 ns (at least 0), u_mbist.bist_hold$_SDFF_PN0_/QN to u_sram_weight4.u_macro/wd_in[61]; 26 of 10647 endpoints miss, by 0.2754 ns in all
    FAIL  record       20 of 21 items passed, 0 s
            fail setup_slack_ns: -0.019514, recorded as 0.022965 (within 0.0189)
    SIGNOFF FAIL baelo_bsa (not signed off): 29 passed; failed: slack, record; not applicable: frozen, antenna, faults

So both misses of the fourth start are closed on this layout: no clock pin is over 60 ps, and hold meets
at every corner in every mode (+4.35 ps, figure ``hold_slack_ns``). The tile's views equal the committed
ones (``rebuilt``, 5 of 5), and DRC, LVS, IR drop, the electrical checks and the rest pass.

Second start (commit 0bf51ee)
-----------------------------

The tile and the top's routed base came out as in the first start (the same figures at every flow stage,
with the thread counts pinned). The top's ECO, now with setup repair to 5 ps, read::

    eco before: slow setup -19.3 ps, hold 15.1 ps, 4 slew and 0 capacitance violators
    eco after repair (changed nets estimated): slow setup 5.9 ps, hold 15.1 ps, 0 slew and 0 capacitance violators
    eco after delay cells, pass 1 (changed nets estimated): fast setup 145.0 ps, hold 5.5 ps, 0 slew and 0 capacitance violators
    eco result: slow setup -23.0 ps, hold 15.1 ps, 0 slew and 0 capacitance violators
    eco result: fast setup 143.2 ps, hold 5.5 ps, 0 slew and 0 capacitance violators

``repair_timing -setup`` had resized four cells, among them the buffer between the two long wires
(``place5315``, BUFx3 to BUFx4 in SLVT). Its nets then carried placement estimates, and routed they read as
before: the path arrived 3 ps later than on the base. Sign-off::

    SIGNOFF PASS bsa_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    FAIL  slack        82 of 84 items passed, 224 s
            fail setup/func/SS: -0.022996 ns (at least 0), u_mbist.bist_hold$_SDFF_PN0_/QN to u_sram_weight4.u_macro/wd_in[52]; 28 of 10647 endpoints miss, by 0.3367 ns in all
    FAIL  record       20 of 21 items passed, 0 s
            fail setup_slack_ns: -0.022996, recorded as 0.022965 (within 0.0189)
    SIGNOFF FAIL baelo_bsa (not signed off): 29 passed; failed: slack, record; not applicable: frozen, antenna, faults

Every other check of the top passed, among them clocks (worst clock-pin slew 41.9 ps at the typical
corner), electrical, IR (1.83%), DRC and LVS; hold met at +4.35 ps. The tile read setup +7.4 ps, hold
+3.0 ps and a clock-pin slew of 29.6 ps, as in ``closure_06_release_runs``.

The make run stopped at the top's sign-off, so the project's own scripts were started by hand on the same
databases (``make -k own-checks netsim-final`` in the start's clone, beside the top's DRC):

===========================================  ==============================================================
script                                       result
===========================================  ==============================================================
flat timing, func and bist, slow corner      FAIL: setup -23.0 ps on the same 28 endpoints; into the
                                             tiles +52.3 ps, out of them +232.2 ps
flat timing, every mode at the fast corner,  PASS: hold +2.6 ps (fast), +14.2 ps (slow); into the tiles
shift and capture at the slow corner         +35.8 ps, out of them +14.3 ps at the fast corner
cell mix                                     PASS: SLVT 19.5% (tile), 15.7% (top), 19.1% (both);
                                             hold-buffer area 5.12% at each level
port skew, 14 runs                           PASS: tile 13.1 ps, top 34.3 ps (core ports, limit 47.2 ps)
IR target over both levels                   PASS: VDD 0.204% + 1.834% = 2.037%, 2.547% at 1.25 times
                                             the workload's power; VSS 1.483%, 1.853%
reset X-check on the final netlist           PASS
BIST of all 13 SRAMs through the TAP         PASS
scan shift, 4 tile and 16 top chains         PASS: 1,239 to 1,240 and 2,750 to 2,753 cells, 18 lockups
scan definitions                             PASS
===========================================  ==============================================================

Wall time of the start, on this machine's 15 cores (the first start's sign-off and own runs shared them
until 05:50 UTC; minutes from the flow's logs and the files' times):

=======================================================  ==========
stage                                                    minutes
=======================================================  ==========
tile, synthesis to the end of global route               12.1
tile, detailed route                                     46.4
tile, final report, swap-only ECO and views              7.5
tile sign-off                                            12.3
top, synthesis to the end of global route                21.7
top, detailed route                                      37.8
top, final report of the base                            6.2
top ECO, to its route and fill                           25.6
top ECO, final report, GDS and its own figures           5.6
top sign-off                                             38.6
``make -k signoff``, start to the top's verdict          142.4
own scripts (by hand, beside the top's DRC)              41
=======================================================  ==========

Setup wires of the ECO
----------------------

Resizing cannot mend a path whose delay is in its wires, and the ECO cannot see that, since it estimates
every net that it changes. Commit dc55f26 adds a rule to the ECO's long-wire step (``flow/common/eco.tcl``,
``ECO_SETUP_WIRE_DELAY``, 40 ps in ``make top-handoff``): every net of a path short of the setup margin
whose extracted wire takes longer than 40 ps to a load gets the halfway BUFx12f repeater that the slew rule
gives. Run on the second start's routed base as variant ``ecotrial`` (``make top-eco`` with the hand-off
settings and the rule), it found three such nets and gave a repeater to the two with few loads::

    eco: 3 nets of paths short of 5 ps of setup with a wire over 40 ps
    eco: repeater on _08333_ (3 loads, a 86.7 ps wire on a path short of setup)
    eco: repeater on net5294 (1 loads, a 72.1 ps wire on a path short of setup)
    eco result: slow setup 0.8 ps, hold 14.3 ps, 0 slew and 0 capacitance violators
    eco result: fast setup 142.8 ps, hold 5.5 ps, 0 slew and 0 capacitance violators

Sign-off on that variant (``signoff run --only slack,clocks,electrical``)::

    PASS  slack        84 of 84 items passed, 85 s
    PASS  electrical   25 of 25 items passed, 85 s

with setup +1.1 ps at the slow corner in func and bist and hold +4.3 ps at the fast corner in shift and
capture (its timing reports). ``signoff run --only slack --record`` on the same variant wrote those two
figures into ``runs/signoff.csv``, whose setup figure (22.965 ps) came from commit 47b9590's layout. The margin is thin; a repair to 10 ps or a second setup pass on the
extraction is the next step if the clean run reads it short.

Third start (commit dc55f26)
----------------------------

The third start, from a clean clone of commit dc55f26, began at 07:45 UTC. The top's ECO came out as the
trial had (the same three nets, the same repeaters)::

    eco result: slow setup 0.8 ps, hold 14.3 ps, 0 slew and 0 capacitance violators
    eco result: fast setup 142.8 ps, hold 5.5 ps, 0 slew and 0 capacitance violators

Sign-off, finished at 08:41 (tile) and 09:39 UTC (top)::

    SIGNOFF PASS bsa_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    PASS  slack        84 of 84 items passed, 264 s
    PASS  clocks       38 of 38 items passed, 554 s
    PASS  drc          3 of 3 items passed, 2164 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS baelo_bsa: 31 passed; not applicable: frozen, antenna, faults

Both levels are signed off from this clean run. The top reads setup +1.08 ps at the slow corner, hold
+4.34 ps at the fast corner, a worst clock-pin slew of 41.9 ps, 0 data-slew pins over, IR drop 1.83%,
194.0 mW, 25,408 placed cells and 0 route violations; the tile reads as in the second start.

The worst paths, from the items of the top's ``report.json``::

    setup/func/SS          +1.08 ps   act_data[32] to u_loader.input_data[32]$_DFFE_PP_/D
    output_setup/func/SS  +11.76 ps   u_reset_sync.u_stage2/QN to res_valid
    hold/shift/FF          +4.34 ps   u_reg_cdc.addr_in[2]$_DFFE_PN_/QN to u_regs.read_data[7]$_SDFFCE_PN0P_/D
    hold/func/FF           +5.54 ps   u_collar_low0.fail$_DFF_P_/QN to u_mbist.bist_fail_memory[0]$_SDFFE_PP0P_/D

So the thin setup margin is on the activation input, whose 613 ps budget the path meets through five
hold buffers on the input, and not on the SRAM write data, as the records of this run first said. The
BIST write data of ``u_sram_weight4`` reads +12.1 ps at the slow corner in a probe with the hand-off
func mode file on the same netlist and extraction (``report_checks`` to the SRAM's pins; that mode file
reads the worst setup within 0.5 ps of sign-off, section "Mode files against their sources").
``signoff run --release`` on the tile's databases of this start reads SIGNOFF PASS, 28 passed.

``signoff run --release`` on the top's databases of this start reads SIGNOFF PASS, 31 passed. The make run
then ran the project's own scripts on these databases, and every one passed:

===========================================  ==============================================================
script                                       result
===========================================  ==============================================================
flat timing, 4 modes x 2 corners             PASS: setup +1.1 ps (func and bist, slow), hold +2.6 ps (fast)
cell mix                                     PASS: SLVT 19.5% (tile), 15.7% (top), 19.1% (both);
                                             hold-buffer area 5.12% at each level
port skew, 14 runs                           PASS: tile 13.1 ps, top 34.0 ps (core ports, limit 47.2 ps)
IR target over both levels                   PASS: VDD 2.037%, 2.547% at 1.25 times the workload's power;
                                             VSS 1.479%, 1.849%
reset X-check on the final netlist           PASS
BIST of all 13 SRAMs through the TAP         PASS
scan shift, 4 tile and 16 top chains         PASS: 1,239 to 1,240 and 2,750 to 2,753 cells
scan definitions                             PASS
===========================================  ==============================================================

Hand-off of the third start
---------------------------

The hand-off targets ran on the third start's databases in its clone, with nothing rebuilt, on
2026-12-23 from 12:54 UTC:

===========================================  ==============================================================
target                                       result
===========================================  ==============================================================
``make handoff``                             PASS in about 5 minutes: both verdicts SIGNOFF PASS, every
                                             database, GDS and tile view the file that sign-off judged;
                                             30 files in ``build/handoff``, manifest ``"status": "signed
                                             off"``, commit dc55f26, ``work_tree_dirty`` false
``make mode-sdc-check``                      PASS: all 7 mode files read alone at the slow and the fast
                                             corner, 14 reads
``make mode-sdc-compare``                    FAIL: 12 of 14 within 0.5 ps of the source; the tile's shift
                                             and capture files read setup 3.39 ps worse at the slow corner
                                             (section below)
``make handoff-liberty-check``               FAIL at each corner, as expected of views without derates or
                                             an early arc: 56 figures over 5 ps (section below)
``make netsim-bist-final``                   PASS: the TAP definitions' sequence, 269 tck and 5,717 clk
                                             cycles, MBIST_STATUS 0x6000
``make netsim-scan-tile netsim-scan-top``    PASS: 4 and 16 chains loaded and unloaded from the
                                             definition files
===========================================  ==============================================================

The shift simulations write the definitions again before they read them; the three files came out
byte for byte as ``make handoff`` wrote them (``sha256sum -c`` against the hashes taken before), so the
hand-off definitions are the ones simulated. The manifest's 30 checksums match the files.

Mode files against their sources
--------------------------------

The worst setup path of the tile in shift and capture at the slow corner is ``scan_in[3]`` into
``u_unload.unload_row[2].value[169]``, whose budget counts from the ``-reference_pin`` register. The two
sessions name different registers::

    mode file  247.21  clock network delay (propagated)   slack 6607.01 ps
    source     243.82  clock network delay (propagated)   slack 6610.40 ps

The mode file's register is written in a session with both corners loaded, as the one nearest the mean at
both; the source, read with the slow corner alone, takes the one nearest the slow mean. A probe of the
write session gave the mode file's register, ``u_unload.unload_row[5].value[85]``, 0.06 ps from the mean
at the slow corner and 0.01 ps at the fast one, by the latency midway between its early and late
arrivals. Its late arrival, which launches the port's data, is 3.39 ps later than that of the source's
register. The mode files are therefore within 0.06 ps of the mean by that measure, but a port
path can differ from sign-off by the two registers' spread of early and late arrival, which the 0.5 ps
tolerance of ``mode-sdc-compare`` does not allow for. On this path the mode file is the more pessimistic.
The other twelve comparisons, the top's eight among them, are within 0.5 ps.

Liberty views against the routed top
------------------------------------

View minus layout, in ps, over the worst bit of each port group (``make handoff-liberty-check``):

=========================================  ====================  ====================  ====================
figure                                     SS                    TT                    FF
=========================================  ====================  ====================  ====================
setup and hold at the inputs, 5% derate    -39.4 to -20.6        -29.5 to -14.8        -24.0 to -11.4
setup and hold at the inputs, no derate    0.0                   0.0                   0.0
latest clock to output, 5% derate          -44.9 to -23.9        -43.8 to -19.8        -43.1 to -17.9
latest clock to output, no derate          -25.9 to -0.7         -28.8 to -0.7         -30.5 to -0.7
earliest clock to output, 5% derate        +36.5 to +297.0       +24.5 to +239.7       +16.7 to +206.6
=========================================  ====================  ====================  ====================

The largest figures are at ``wgt_data`` (inputs), ``reg_rdata`` (latest clock to output) and
``res_valid`` (earliest clock to output). Ten bits of ``reg_rdata`` are
constant and have no arc on either side.

Output port transitions
-----------------------

No Liberty limit holds a top-level port, so neither the ECO's ``repair_design`` nor sign-off's electrical
check measures the transition that an output port drives into its 10 fF load. A probe of the third start's
top at the slow corner (the hand-off func mode file on sign-off's netlist and SS extraction) read seven
``reg_rdata`` ports over the kit's 320 ps limit of cell pins::

    reg_rdata[2]   431.3 ps   output404 (BUFx2), 142 um from its pin on the west edge
    reg_rdata[11]  378.0 ps   output393, 135 um
    reg_rdata[3]   363.9 ps   output406, 141 um
    reg_rdata[7]   353.7 ps   output410, 141 um
    reg_rdata[4]   347.3 ps   output407, 144 um
    reg_rdata[0]   340.0 ps   output391, 134 um
    reg_rdata[1]   326.7 ps   output400, 145 um

Placement had left these output buffers beside the register file's read-data registers, about 135 um from
the pins, and the register port's 2.0 ns budget gave the timer no reason to move them: ``reg_rdata[2]``
met its budget with 1.66 ns to spare through 26.8 fF of wire and 132 ps of wire delay.

Fix (commit 7db4eb4, ``flow/common/eco.tcl``, section "Put a repeater on output ports whose transition
breaks the slew limit"; ``ECO_PORT_SLEW=320`` in ``make top-handoff``): each output port whose transition
exceeds 320 ps less the ECO's 10% slew margin gets a BUFx12f halfway between its driver and its pin. Commit
5643e97 adds the project's own check of the output ports at the slow corner (``scripts/port_slew.tcl``,
``make own-port-slew``), which fails on the routed top before its ECO (``make own-port-slew-negative``)
and on the third start's top (seven ports, as above).

Judged on the third start's routed base as variant ``porttrial`` (``make top-eco`` with the hand-off
settings and ``ECO_PORT_SLEW=320``): the ECO put repeaters on 13 ports (the seven above, five more
``reg_rdata`` bits from 289.8 to 314.1 ps and ``scan_out[4]`` at 292.5 ps), and every other step chose as
in the third start (59 cells added there, 72 here). The route ended with 0 violations, and::

    eco result: slow setup 0.8 ps, hold 14.3 ps, 0 slew and 0 capacitance violators
    eco result: fast setup 142.8 ps, hold 5.4 ps, 0 slew and 0 capacitance violators

``signoff run --only slack,clocks,electrical,lvs`` on the variant passed all four (setup +2.01 ps at the
slow corner on ``act_data[32]``, hold +4.25 ps at the fast corner, clock-pin slew 41.5 ps), and the new
check read every output port at 286.2 ps or less (``reg_rdata[13]``, which the 288 ps threshold left
alone).

Fourth start (commit 7db4eb4): the release run
----------------------------------------------

The fourth start, from a clean clone of commit 7db4eb4, began at 13:19 UTC, beside the trial above. The
tile and the top's routed base came out as in the third start (the top's final report of the base equal
field for field), and the top's ECO as in the trial. Sign-off finished at 14:17 (tile) and 15:11 UTC
(top)::

    SIGNOFF PASS bsa_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    PASS  drc          3 of 3 items passed, 1870 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS baelo_bsa: 31 passed; not applicable: frozen, antenna, faults

``signoff run --release`` reads SIGNOFF PASS at both levels on the same databases (28 and 31 passed).
The top reads setup +2.01 ps at the slow corner (``act_data[32]`` into ``u_loader.input_data[32]``), hold
+4.25 ps at the fast corner (``u_reg_cdc.addr_in[2]`` into ``u_regs.read_data[7]`` in shift and capture),
output setup +10.8 ps (``res_valid``), a worst clock-pin slew of 41.5 ps, 0 data-slew pins over, IR drop
1.83% (VDD) and 1.28% (VSS), 194.0 mW, 25,421 placed cells and 0 route violations. The tile reads as in
the third start: setup +7.4 ps, hold +3.0 ps, clock-pin slew 29.6 ps, IR drop 0.204%.

The make run's own scripts, and the output-port check run from commit 5643e97 on the same databases:

===========================================  ==============================================================
script                                       result
===========================================  ==============================================================
flat timing, 4 modes x 2 corners             PASS: setup +2.0 ps (func and bist, slow), hold +2.6 ps
                                             (fast); out of the tiles +14.4 ps, into them +35.8 ps (fast)
cell mix                                     PASS: SLVT 19.5% (tile), 15.7% (top), 19.1% (both);
                                             hold-buffer area 5.12% at each level
port skew, 14 runs                           PASS: tile 13.1 ps, top 34.0 ps (core ports, limit 47.2 ps)
output port transition, slow corner          PASS: top 286.2 ps (``reg_rdata[13]``), tile 73.3 ps
IR target over both levels                   PASS: VDD 2.037%, 2.547% at 1.25 times the workload's power;
                                             VSS 1.479%, 1.849%
reset X-check on the final netlist           PASS
BIST of all 13 SRAMs through the TAP         PASS
scan shift, 4 tile and 16 top chains         PASS: 1,239 to 1,240 and 2,750 to 2,753 cells, 18 lockups
scan definitions                             PASS
===========================================  ==============================================================

Wall time: 58 minutes to the tile's verdict, 112 minutes to the top's, and 38 minutes of own scripts
after it, on the 15 cores that the trial shared until 14:40 UTC.

Hand-off of the release run
---------------------------

===========================================  ==============================================================
target                                       result
===========================================  ==============================================================
``make handoff``                             PASS in about 8 minutes: 30 files, manifest ``"status":
                                             "signed off"``, commit 7db4eb4, ``work_tree_dirty`` false;
                                             the 30 checksums match the files
``make mode-sdc-check``                      PASS: 7 mode files at both corners, 14 reads
``make mode-sdc-compare``                    FAIL: 9 of 14 within 0.5 ps; five at the slow corner are
                                             farther apart, each with the mode file the more pessimistic
                                             (below)
``make handoff-liberty-check``               FAIL at each corner: 56 figures over 5 ps, the views having
                                             no derate and no early arc (below)
``make netsim-bist-final``                   PASS: 269 tck and 5,717 clk cycles, MBIST_STATUS 0x6000
``make netsim-scan-tile netsim-scan-top``    PASS, and the definitions that they wrote again equal the
                                             hand-off set's byte for byte
===========================================  ==============================================================

The comparisons of ``make mode-sdc-compare`` that miss (mode file against source, ps)::

    bsa_tile shift and capture, slow    setup 6607.008 against 6610.400
    baelo_bsa func and bist, slow       setup 0.761 against 2.012, hold 14.260 against 15.114
    baelo_bsa shift and capture, slow   hold 14.260 against 14.848

Their cause is the one found on the third start's tile (section "Mode files against their sources"): a
mode file names one reference register for both corners, and sign-off names, for each corner alone,
another one with the same mid-point but a different spread of early and late arrival. On the third
start the top's files were within 0.5 ps. The worst setup path of the top is a port path
(``act_data[32]``), so the top's func file reads it 1.25 ps short of sign-off.

Liberty views against the routed top (view minus layout, ps, worst bit of each port group):

=========================================  ====================  ====================  ====================
figure                                     SS                    TT                    FF
=========================================  ====================  ====================  ====================
setup and hold at the inputs, 5% derate    -39.4 to -20.6        -29.5 to -14.8        -24.0 to -11.4
setup and hold at the inputs, no derate    0.0                   0.0                   0.0
latest clock to output, 5% derate          -43.3 to -23.9        -33.9 to -19.8        -28.9 to -17.9
latest clock to output, no derate          -15.5 to -0.7         -16.3 to -0.7         -16.7 to -0.7
earliest clock to output, 5% derate        +36.5 to +297.0       +24.5 to +239.7       +16.7 to +206.6
=========================================  ====================  ====================  ====================

With the port repeaters, ``reg_rdata`` differs least from its view: without derates its latest clock to
output is up to 17 ps short, against 31 ps on the third start.

A probe with the hand-off func mode file on the same netlist and extraction reads the BIST write data of
``u_sram_weight4`` at +10.7 ps of setup at the slow corner (and ``act_data[32]`` at +0.76 ps, which
sign-off reads at +2.01 ps).
