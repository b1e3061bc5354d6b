Release 1.1
===========

Release 1.0 (layout of commit 7db4eb4) signed off, and its hand-off records listed what chip integration
would still meet: port nets up to 153 um long, one clock-to-output arc per output where the layout has
outputs 297 ps apart, a register clock net with 211 ps of transition at a buffer input, mode files up to
3.39 ps away from sign-off, and an input port whose hold buffers left 2.0 ps of setup. This record covers
the changes for 1.1 at the block's boundary, its clock trees, its handshake outputs and its margins, each
with the tool's lines, the cause, the fix and the figures before and after, and the run that builds 1.1.
The hand-off views and mode files are in ``closure_08_handoff_views``.

Release 1.0 was rebuilt first from a clean clone of commit 2801d4a, as the reference for the figures
below: the tile read SIGNOFF PASS (28 passed) again.

Port cells at the pins
----------------------

On the placed 1.0 top, 99 of the 413 port nets reached a cell more than 20 um from the pin (a probe of
``3_place.odb``, Manhattan distance from the pin to the cell's centre)::

    154.2 tck          u_tap.data_shift[9]  (DFFASRHQNx1)
    153.2 scan_in[9]   input256             (BUFx2)
    146.0 reg_rdata[9] output412            (BUFx2)
    ...
     70.7 wgt_data[46] input328             (BUFx2)
     54.5 res_data[24] output429            (BUFx2)

Two causes: the global placer puts a port buffer anywhere along the line from its pin to its logic, and
the register port and TAP logic was spread along the south tile row, up to 145 um east of the west pins,
because it connects to the register file in the middle as well as to its pins.

Fix (``flow/baelo_bsa/port_cells.tcl``, ``macro_place.tcl``, ``pins.tcl``): the register port's crossing
and read-data registers, its reset synchronizers and clock mux, and the TAP are fenced (an exclusive
region found by instance name) in the south band's west end, 38.88 x 20.5 um, and the west pins are
constrained beside it. After global placement, before detailed placement, after the clock tree (for the
clock pins) and before global routing, every port's lone buffer or tie cell is moved to its pin, and a
port net that reaches several cells or a logic cell gets a buffer at the pin in front of them. On the
first build, the placed top had 5 port nets over 20 um before the tree (clk, tck, reg_clk and the two
supplies), and the fenced cells lay within 41 x 10 um of the west pins.

The fence at first made global placement loop: with the routability mode on, the placer went back to its
snapshot every 300 iterations, and after 2,590 iterations the main region's overflow was still 0.63 and
the fence's 0.37 (release 1.0 converged at 0.099 in 1,096). The top takes about 6% of its free area, and
routability mode had inflated its cells by 0.13% on 1.0, so the top is now placed for timing and wire
length alone (``GPL_ROUTABILITY_DRIVEN = 0``). It then converged in 387 iterations.

Clock branches around the macros
--------------------------------

``clknet_5_25_0_clk_regs`` of 1.0 joins a BUFx24 above the north tile row, at (234.9, 245.6), to three
leaf buffers in the spine channel below it, at y = 155, across ``u_tile6``. The line is 95 um and the
routed wire about 200 um, and the leaves read 211 ps of transition at FF. The post-CTS rule that buffers
long tree wires measured straight lines and left the tree's own buffers out.

Fix (``flow/baelo_bsa/post_cts.tcl``): every length that the post-CTS steps use is measured along a route
around the macros. Where both L-shaped routes between two points cross a tile or an SRAM, the route goes
over one corner, or two corners of one side, of a macro that they cross, 1 um outside it. Repeaters are
spread along that route. Loads that are tree buffers now get repeaters beyond 100 um of route, sinks
beyond 60 um as before.

Input port registers ahead of the mean arrival
----------------------------------------------

The top's worst setup path on 1.0 was ``act_data[32]`` to ``u_loader.input_data[32]`` at +2.0 ps, through
four HB1xp67 hold buffers and the port buffer. A probe of the 1.0 top after the tree (fast libraries,
placement parasitics) shows why they are there::

    clkbuf_leaf_178_clk_regs/Y  295.5  u_weight_fetch2.sram_wdata[48]/CLK   (reference register)
    clkbuf_leaf_244_clk_regs/Y  353.8  u_loader.input_data[32]/CLK
    hold9384 hold7037 input156 hold7038 _21465_ hold7039 -> D    slack 7.3 (MET)

The port budgets count from the registers' mean arrival, and an input's hold budget is 0, so an input
register clocked 58 ps after the mean needs about 70 ps of data delay at FF, the derate, the 8 ps of
uncertainty and the flow's 15 ps hold margin included. The hold cell is 2.6 times slower at SS than at FF
(HB1xp67, 12 against 31 ps), while a BUFx24 of the tree is about 1.6 times slower, so every ps by which
such a register is clocked earlier at FF gains about one ps of setup at SS.

Three rules were tried, each on a start of the 1.1 run and judged after the tree (slow corner, placement
parasitics):

=========================================  ==================================================================
rule                                       result
=========================================  ==================================================================
new branch from an earlier tap             every leaf later than before (``clknet_leaf_238_clk_regs`` from
                                           +41.9 to +46.6 ps after the mean): the near taps stand at the
                                           leaf's own level, and the branch adds a buffer
leaf buffer moved up one level where that  moved leaves' input registers -13 to +34 ps of setup, kept leaves'
brings it nearer the mean                  -31 to -69 ps (``u_loader.input_valid`` -68.8 ps)
every late leaf moved up one level         worst setup after the post-CTS repair -29.7 ps (1.0: -21.1 ps),
                                           TNS -393 ps (1.0: -409 ps); but 12 leaves on one net
                                           (``clknet_4_6_0_clk_regs``) read 200 to 218 ps of clock
                                           transition at TT at global route
=========================================  ==================================================================

The rule kept moves a leaf buffer that clocks an input port's first registers later than the mean up one
level of the tree, its input joined to the net that feeds its parent buffer, with at most three leaves
moved onto one net.

The second start also showed hold repair putting its buffers between an input pin and its port buffer
(``act_valid``, three HB1xp67 ahead of ``input198``), so that 43 pins took a second buffer before global
routing. The port nets are marked do-not-touch before the post-CTS repairs, and the repairs and the ECO
then put their buffers behind the port buffer.

Clock routing
-------------

The own clock-slew check (``scripts/clock_slew.tcl``) on the 1.0 top at the typical corner::

    clock_slew: FAIL, 79 pins on 21 nets over 60 ps in the clock trees of baelo_bsa at the typical corner,
    worst 190.9 ps: clknet_5_25_0_clk_regs, clknet_5_2_0_clk_regs, clknet_5_16_0_clk_regs, ...

    kind                  pins    over  worst ps  worst pin
    tree cell input        753      71     190.9  clkbuf_leaf_118_clk_regs/A
    SRAM clock              13       8      97.1  u_sram_weight4.u_macro/clk

Besides the detour above, level-5 nets of 51 to 125 um with 9 to 18 BUFx24 loads read 88 to 130 ps. Their
wires run on M4 and M5 (``clknet_5_2_0_clk_regs``: 37.7 um of M4, 46.3 um of M5), at 0.02 kOhm/um, and
their loads are 2.45 fF each. An SRAM's clock pin takes 25 fF.

A trial at global route on the third start's tree (``estimate_parasitics -global_routing``, typical
libraries, every input pin of every clock net) compared the routing of the clock nets:

=========================================  ==============  =====================================
clock routing                              pins over 60    worst pins
=========================================  ==============  =====================================
default width, M2 to M7                    230 of 5,224    267.8 ps (172 um route, one repeater),
                                                           218 ps on ``clknet_4_6_0_clk_regs``
double width and spacing, M5 to M7         36 of 5,224     135.7 ps at ``u_sram_weight0``'s clock
                                                           pin, 86 ps on ``clknet_4_6_0_clk_regs``
=========================================  ==============  =====================================

The fourth start therefore routes every clock net at double width and spacing on M5 to M7
(``pre_grt.tcl``), drives each macro clock pin with a BUFx24 over at most 30 um, and moves at most three
leaves onto one net. The same trial on the fourth start's tree, with the flow's rule, read::

    over 60: 10 of 5258
       69.9 clknet_tap_u_sram_weight5_u_macro_clk u_sram_weight5.u_macro/clk
       68.9 clknet_5_29_0_clk_regs             clkbuf_leaf_116_clk_regs/A
       67.5 clknet_tap_u_sram_weight0_u_macro_clk_3 u_sram_weight0.u_macro/clk
       61.1 clknet_5_1_0_clk_regs              clkbuf_leaf_170_clk_regs/A

``clknet_5_29_0_clk_regs`` is this build's counterpart of the 1.0 detour net; its loads are tree buffers,
so they get one repeater only at 100 um of route.

The fourth start's detailed routing did not converge. The wide wires on M4 and M5 break the kit's Rect
Only rule where they jog or meet a pin::

    Number of violations = 13601.      (first pass; release 1.0: 7854)
    Number of violations = 6130.       (second pass; release 1.0: 639)
    Rect Only     M4 1676   M5 3403   M6 71

It was stopped in its third pass. The fifth start (commit 2aee916) routes the clock nets at the default
width on M5 to M7, so it keeps the upper layers' lower resistance without the wide shapes. Whether that
meets 60 ps at every tree pin is not known yet; a rule that gives the tree's own buffers the 60 um reach
of the sinks, and wide clock wires on M6 and M7 only, are the next two to judge at global route.

Handshake outputs from one register
-----------------------------------

The RTL change is in the design review (row HC1) and the specification (section Resets). On the
synthesized top each of ``act_ready``, ``wgt_ready`` and ``res_valid`` now has one launch register, a
DFFASRHQNx1 cleared by ``rst_n`` whose QN drives one inverter to the port; 1.0's synthesis had five for
each (the unit's register, ``u_mbist.bist_hold``, ``u_reset_sync.u_stage2``, ``u_tap.test_mode`` through the
scan bypass, and ``rst_n``). Runs on the change:

===================================================  ===========================================
run                                                  result
===================================================  ===========================================
``signoff ... --only equiv,rtl`` on the synthesized  PASS equiv 6 of 6, PASS rtl 7 of 7
top
``signoff ... --only crossings`` on it               PASS 15 of 15, with a crossing entry for
                                                     ``rst_n`` at the three port registers
``--only lock,design,bench,mutants,coverage``        PASS; three survivors, one on the new gate
                                                     (``bench_01_function``)
``make netsim-xcheck``, ``netsim-xcheck-synth``      PASS
independent review against the specification         no fault; two wording points taken into the
                                                     specification
===================================================  ===========================================

The equivalence run had no routed database, so its layout-side check was made on the synthesized
netlist; the RTL-to-netlist proof (``rtl``) is the real one. The change's clock to output has not been
timed on a layout yet.

Rebuild of release 1.0
----------------------

A clean ``make -k signoff-levels`` of commit 2801d4a read SIGNOFF PASS at the tile (28 passed) and at the
top (31 passed). The new own checks on it, which must fail there::

    make check-floorplan-top (3_place.odb)   FAIL: 96 of 411 ports over 20 um
    make own-boundary (6_final.odb)          FAIL: 81 of 411, scan_in[9] 153.2 um, tck 142.9 um
    make own-clock-slew (typical corner)     tile PASS 50.7 ps; top FAIL 190.9 ps, 79 pins on 21 nets

The hand-off views and mode files written by the current scripts on that rebuild pass
``make handoff-liberty-check`` and ``make mode-sdc-compare`` (``closure_08_handoff_views``).

Starts of the 1.1 run
---------------------

=====  =======  =============================================  ========================================
start  commit   stopped at                                     why
=====  =======  =============================================  ========================================
1      af26cde  clock tree                                     branch rule made input leaves later
2      7e992b0  clock tree                                     kept leaves -31 to -69 ps; hold buffers
                                                               ahead of port buffers
3      f23cd90  global route, after a trial on its tree        230 clock pins over 60 ps at TT
4      9f2ebbf  detailed routing, third pass                   Rect Only violations from wide clock
                                                               wires
5      2aee916  top sign-off                                   port skew 49.8 ps; the rebuilt tile's
                                                               views; the recorded figures
6      517d03d  top sign-off                                   setup -9.6 ps at one SRAM input behind
                                                               an ECO delay cell
7      46384ae  release 1.1                                    SIGNOFF PASS at both levels
=====  =======  =============================================  ========================================

Fifth start
-----------

The fifth start (commit 2aee916, clock nets at default width on M5 to M7) routed clean: 6,904 violations
after the first pass (1.0: 7,854), 564 after the second, none after the fifth, in 29 minutes. Figures of
its routed base, before the top's ECO:

==========================================  ================  ==================
figure                                      release 1.0 base  fifth start base
==========================================  ================  ==================
worst setup after global route (flow)       +20.3 ps          +21.3 ps
global-route overflow                       0                 0
worst setup, flow's final report (slow)     -19.30 ps         +24.29 ps
setup TNS, flow's final report              -269.1 ps         0
worst hold, flow's final report (slow)      -7.25 ps          -17.45 ps (scan_in[14])
port boundary (``--only boundary``)         81 of 411 over    PASS, worst 10.2 um (tck)
clock-tree pins over 60 ps at TT            79 on 21 nets     34 on 6 nets
worst clock-tree pin at TT                  190.9 ps          98.0 ps
SRAM clock pins at TT                       97.1 ps           52.8 ps
==========================================  ================  ==================

The 1.0 column's boundary and clock figures are from its final database and sign-off extraction, the fifth
start's from the routed base and the flow's own extraction (``6_final.spef``). The clock-tree misses left
are level-5 nets of 50 to 101 um with 6 to 18 BUFx24 loads (``clknet_5_16_0_clk_regs`` 98.0 ps,
``clknet_5_29_0_clk_regs`` 88.3 ps, ``clknet_5_1_0_clk_regs`` 88.0 ps); their loads are tree buffers, which
get repeaters only beyond 100 um of route.

The top's ECO on the fifth start closed setup and slew but left three SRAM inputs short of hold at the
fast corner (changed nets estimated)::

    eco: u_sram_weight4.u_macro/wd_in[36] left at -22.5 ps of hold, its setup slack 76.52523 ps
    eco: u_sram_weight4.u_macro/wd_in[35] left at -21.8 ps of hold, its setup slack 81.553764 ps
    eco: u_sram_weight4.u_macro/wd_in[37] left at -17.9 ps of hold, its setup slack 82.707283 ps
    eco after (changed nets estimated): fast setup 145.1 ps, hold -22.5 ps

The cause is the macro-pin rule of the fourth start. The SRAM's clock branch is now built with a 30 um
reach, but the tap is still chosen by the repeaters that a 60 um reach would give. ``u_sram_weight4``
took the same tap as on 1.0 (``clknet_2_3_0_clk_regs``, 165.6 um away) with five repeaters instead of two::

    1.0:          u_sram_weight4.u_macro clock on clknet_2_3_0_clk_regs at 331.8 ps, 166.7 um away, 2 repeaters
    fifth start:  u_sram_weight4.u_macro clock on clknet_2_3_0_clk_regs at 339.8 ps, 165.6 um away, 5 repeaters

The three added buffers take most of the 100 ps lead that the SRAM's 50 ps input hold relies on. The fix
is to score the taps of a macro pin with the reach that its branch is built with. It has not been run.

Own checks on the fifth start's sign-off layout and extraction (run by hand while its sign-off ran)::

    make own-boundary                      PASS: 0 of 411 ports over 20 um, worst 10.2 um
    make own-clock-slew (baelo_bsa, TT)    FAIL: 35 pins on 7 nets over 60 ps, worst 98.0 ps
                        (baelo_bsa, SS)    REPORT: worst 97.1 ps; (FF) worst 102.8 ps
                        (bsa_tile, TT)     PASS: worst 53.2 ps
    make own-slew-baelo_bsa                PASS: every output port at most 72.3 ps at SS (1.0: 286.2 ps)

The ECO's port-repeater rule, kept as a guard, found nothing ("eco: 0 output ports given a repeater").

Sign-off of the fifth start's top fails at least its clock check, on the skew at the port registers::

    FAIL  clocks       36 of 38 items passed, 885 s
            fail port_skew/func/SS/clk: 0.049783 ns (at most 0.04717), u_loader.input_data[12]$_DFFE_PP_/CLK at 0.4241, mean 0.4738; 18 of 407 port registers over

Moving an input port's leaf up a level takes a whole buffer's delay (36 to 50 ps at SS) off its registers,
and some of them then stand more than 5% of the period ahead of the mean. The move must be limited by the
port-skew bar as well, for example to leaves whose registers would stay within about 35 ps of the mean.

The top's sign-off of the fifth start ended::

    PASS  slack        84 of 84 items passed, 351 s
    FAIL  rebuilt      2 of 5 items passed, 0 s
            fail views/bsa_tile/bsa_tile_fast.lib: 139 entries differ from build/flow/results/asap7/bsa_tile/eco/bsa_tile_fast.lib: bsa_tile/slc_first_group/timing/rise_constraint/values (73.77091 against 74.74786), ...
    FAIL  record       19 of 21 items passed, 0 s
            fail cell_area_um2: 3717.3, recorded as 3640.3 (within 72.8)
            fail excepted_endpoints: 996, recorded as 980 (within 0.02)
    SIGNOFF FAIL baelo_bsa (not signed off): 28 passed; failed: clocks, rebuilt, record

Its timing passes in every mode and corner: setup +15.6 ps at SS (1.0: +2.01 ps) and hold +6.5 ps at FF
(1.0: +4.25 ps), so the aim of +10 ps and +5 ps is met at the top on this layout; the three
``u_sram_weight4`` inputs that the ECO left short on its estimate pass on sign-off's extraction. The record
check compares with ``signoff/`` figures of release 1.0 and will be brought to the layout that is released.

The ``rebuilt`` failure is the tile. Its inputs are those of 1.0, and the rebuild of 1.0 in ``/work/base10``
gave views equal to the committed ones, but this start's tile, built in another clone folder, came out
different (setup +10.1 ps against +7.4 ps, the same cell area), and its views differ from the committed ones
by about 1 ps on the slice inputs' checks. The synthesized tile netlists of the two builds differ in the
source attributes that carry the clone's path. That the path changes the tile's layout is not proven; it
is the only difference found in the inputs.

The own checks, the hand-off and the netlist simulations of ``make -k signoff`` did not run on this start
before the work had to stop.

The tile is the same in every start, and it read SIGNOFF PASS (28 passed) in the fourth.
Trials on the fifth start's tree
--------------------------------

Each trial below ran this stage's tree edits on the fifth start's built tree (``4_cts_tree.odb``, the
database that the post-CTS step writes before its edits), without the timing repairs, and was judged by
the port-skew script on placement parasitics (slow corner) and by a global route of the result
(transition at every clock-tree input pin, typical corner, global-route parasitics). Each took about 5
minutes, and the global route 4.

Why the port registers stood early. A probe that measured the moved leaves against the mean after each
step of the fifth start's post-CTS script showed that the mean itself had moved: the 24 leaf moves loaded
the level-4 nets, and the mean arrival at the 4,294 clk registers rose from 505.2 to 536.8 ps. The
leaves had been judged late against a mean taken before the SRAM, lockup and tile branches were tapped,
which load the tree too, so they were less late than they looked::

    DIAG after_moves clknet_leaf_244_clk_regs mean -48.7 min -49.5 (reg mean 536.8)
    DIAG after_moves clknet_leaf_73_clk_regs  mean -58.4 min -58.9 (reg mean 536.8)

The script's own log had given these leaves -23.3 and -30.9 ps, against the mean before the moves.

==========================================  ===================  ============================  ==============
trial                                       port registers       clock-tree pins over 60 ps    worst tree pin
                                            (slow, estimate)     (typical, global route)       at global route
==========================================  ===================  ============================  ==============
fifth start's script, repairs left out      -54.8 to +29.9 ps    not routed                    not routed
moves first, bounded at 38 ps; taps after   -13.6 to +19.5 ps    63 pins on 12 nets            106.6 ps
as above, tree-buffer loads repeated        -26.7 to +30.2 ps    25 pins on 5 nets             89.0 ps
beyond 60 um (100 um before)
as above, nets over 55 ps (slow,            -24.1 to +18.4 ps    2 pins on 2 nets              74.9 ps
placement estimate) split between twins                                                        (SRAM pin)
as above, split at 50 ps                    -27.2 to +18.0 ps    2 pins on 2 nets              74.9 ps
==========================================  ===================  ============================  ==============

With the moves first, each of the 21 candidate moves overshot the bar (a register 48 to 58 ps ahead of the
new mean) and was taken back, so no leaf moves on this tree. The fourth row's rule (split at 55 ps) is the one
committed: at 50 ps it split 20 nets in place of 11 and changed no figure above. Its two pins left over
are ``u_sram_weight0.u_macro/clk`` (74.9 ps at the end of a 118 um branch with three repeaters, 57.2 ps
on the placement estimate) and ``clkbuf_0_clk/A`` behind the clk pin buffer (65.7 ps); the worst tree
net left reads 59.1 ps (``clknet_5_26_0_clk_regs``, 11 loads, under the split threshold on the placement
estimate). The sixth start takes this rule.

With the macro taps scored at the 30 um reach, ``u_sram_weight4`` takes a near tap, 46.5 um away with one
repeater, at 475.3 ps, where the fifth start took a far one at 339.8 ps that its five repeaters brought to
about the same arrival. No tap of the register tree near that SRAM is earlier, so its 100 ps lead is not
met, and its input hold is left to the repairs.

The tile's build folder
-----------------------

The tiles of the fifth start and of the 1.0 rebuild had the same synthesized netlist (the source
attributes aside), the same placement and the same tree; the first difference is in the tile's post-CTS
hold repair. Two of its 7,514 hold buffers, ``hold7513`` and ``hold7514``, have the same names, places and
nets in both, but stand in the other order in the database, and detailed routing, which takes the
database's order, then routed differently. The order follows the build folder and repeats in it: two
builds in one folder gave the same order, builds in two other folders each gave one of the two orders,
and two builds with the source attributes removed (``SYNTH_REPEATABLE_BUILD = 1``), in two more folders,
gave one order each, so the attributes are not the cause. The hold repair
ranks endpoints of equal slack in an order that the installed OpenROAD does not fix, and which the heap's
layout, and so the folder's path, decides.

The committed tile views are those of the first order. The clone folder of the release run was checked
first to give that order (its tile's ``4_cts.odb`` equals the 1.0 rebuild's, instance for instance). A
rebuild of the tile in another folder can give the second order, whose views differ from the committed
ones by up to 1.3% on 139 entries, and then the top's ``rebuilt`` check fails; this is listed under the
open items.

Sixth start
-----------

The sixth start (commit 517d03d) took the rules of the trials above, in a clean clone whose folder was
checked first to give the committed tile (see "The tile's build folder"). Wall times: tile and top
started at 06:11; the tile's views were equal to the committed ones byte for byte, and its sign-off read
SIGNOFF PASS (28 passed) at 07:32; the top's detailed route ran 28.6 minutes and left no violation, and
its sign-off ended at 08:07, 1 h 56 min after the start.

The post-CTS step on this start's own tree::

    post-CTS: 73 leaf nets clock the input port registers, 0 moved up a level, 27 kept, mean 504.0 ps
    post-CTS: 51 long tree loads given repeaters
    post-CTS: 10 tree nets split
    post-CTS: u_sram_weight4.u_macro clock on clknet_5_16_0_clk_regs at 472.4 ps, 46.1 um away, 1 repeaters, its drivers at 493.7 ps

Its global route had no overflow, and the transition of every clock-tree pin at the typical corner read
one pin over 60 ps (``u_sram_weight0.u_macro/clk``, 80.2 ps on the global-route estimate). The port
registers stood -24.4 to +13.3 ps from the mean after the tree (slow corner, estimate).

The top's sign-off::

    PASS  clocks ...
    FAIL  slack        82 of 84 items passed, 226 s
            fail setup/func/SS: -0.00959 ns (at least 0), u_mbist.bist_hold$_DFF_P_/QN to u_sram_weight4.u_macro/wd_in[38]; 1 of 10651 endpoints miss, by 0.00959 ns in all
            fail setup/bist/SS: -0.00959 ns (at least 0), u_mbist.bist_hold$_DFF_P_/QN to u_sram_weight4.u_macro/wd_in[38]; 1 of 10651 endpoints miss, by 0.00959 ns in all
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF FAIL baelo_bsa (not signed off): 30 passed; failed: slack; not applicable: frozen, antenna, faults

Every other check passed: hold +6.9 ps at FF, port skew 28.4 ps (against 47.2 ps), clock-pin slew
38.5 ps, cell area 3,680.5 um2, 194.6 mW. The own checks run by hand on its sign-off layout and
extraction::

    make own-clock-slew-baelo_bsa-typical   PASS: worst 53.7 ps (clkbuf_leaf_50_clk_regs/A); SRAM clock
                                            pins at most 53.4 ps, tile clock pins 32.0 ps
    make own-boundary                       PASS: 0 of 411 ports over 20 um, worst 5.8 um

The failing path ends in a delay cell that the top's ECO put in front of the SRAM pin::

    u_mbist.bist_hold$_DFF_P_/CLK                 0.5235
    ... six buffers of bist_hold's tree, AOI21 ...
    eco_hold9682/Y (HB4xp67_ASAP7_75t_R)   0.1601 1.4192   into 5.3 fF
    u_sram_weight4.u_macro/wd_in[38]              1.4199
    u_sram_weight4.u_macro/clk                    1.4601   (a 46 um branch from clknet_5_16_0_clk_regs)
    slack (VIOLATED)                             -0.0096

    eco: u_sram_weight4.u_macro/wd_in[38] at 3.3 ps of hold, setup 122.3 ps, given a delay cell
    eco after delay cells, pass 1 (changed nets estimated): slow setup -3.2 ps, hold 10.5 ps

Two causes, one behind the other. With every segment of a macro's branch held to 30 um, no early tap
was worth its repeaters for ``u_sram_weight4``, so the SRAM was clocked about 25 ps after its drivers
instead of 100 ps before them (slow corner), and its inputs needed hold cells. The ECO then gave
``wd_in[38]`` an HB4xp67, admitted because the endpoint had more than the 120 ps of setup that the cell
takes into a flop's pin; into the SRAM's pin and its wire it took 160 ps.

Fixes (commit 46384ae):

* A macro's branch holds only its last segment to 30 um and the segments before it to 60 um, as for any
  other branch, since only the macro's pin is the heavy load. On the fifth start's tree
  ``u_sram_weight4`` then takes ``clknet_1_1_0_clk_regs`` at 266.3 ps, 241.5 um away with five repeaters,
  about 78 ps ahead of its drivers (trial, slow corner, estimate).
* The ECO takes back a delay cell whose endpoint misses setup on the estimate after the pass, and leaves
  that endpoint as it was.

The sixth start's own checks, hand-off and netlist simulations were not run by ``make -k signoff``, which
stops after a level fails.

Seventh start: release 1.1
--------------------------

The seventh start is one ``make -k signoff`` of commit 46384ae from a clean clone with ``build/`` empty,
in the folder that gives the committed tile. Wall times: started at 08:18; the tile's views equal the
committed ones byte for byte; the top's sign-off ended at about 10:40, 2 h 22 min after the start, with
the own checks, the release runs and the hand-off following.

The post-CTS step on this start's tree::

    post-CTS: 68 leaf nets clock the input port registers, 3 moved up a level, 23 kept, mean 503.4 ps
    post-CTS: u_sram_weight4.u_macro clock on clknet_1_1_0_clk_regs at 264.0 ps, 241.5 um away, 5 repeaters, its drivers at 491.7 ps
    post-CTS: 12 tree nets split

The top's ECO gave 15 endpoints a delay cell, took none back, and left one short on its estimate::

    eco: u_sram_weight7.u_macro/wd_in[52] left at -1.1 ps of hold, its setup slack 91.434639 ps
    eco after (changed nets estimated): slow setup 18.5 ps, hold 19.2 ps, 0 slew and 0 capacitance violators
    eco after (changed nets estimated): fast setup 145.2 ps, hold -1.1 ps, 0 slew and 0 capacitance violators

Sign-off's extraction passes that input. The verdicts::

    SIGNOFF PASS bsa_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS baelo_bsa: 31 passed; not applicable: frozen, antenna, faults

==========================================  ==================  ==================  ==================
figure (sign-off)                           release 1.0         sixth start         release 1.1
==========================================  ==================  ==================  ==================
top setup, slow corner                      +2.01 ps            -9.59 ps            +17.22 ps
top hold, fast corner                       +4.25 ps            +6.93 ps            +9.67 ps
top port skew                               34.0 ps             28.4 ps             28.2 ps
top clock-pin slew (sinks, typical)         41.5 ps             38.5 ps             33.4 ps
top cell area                               3,640.3 um2         3,680.5 um2         3,682.1 um2
top power, typical                          193.9 mW            194.6 mW            194.7 mW
tile setup / hold                           +7.4 / +3.0 ps      +7.4 / +3.0 ps      +7.4 / +3.0 ps
==========================================  ==================  ==================  ==================

The top's worst setup paths are input ports into their first registers, ``act_data[49]`` to
``u_loader.input_data[49]`` at +17.2 ps and ``act_data[23]`` at +18.2 ps; the worst hold paths
``wgt_data[42]`` to ``u_wgt_port.beat_data[42]`` at +10.0 ps and ``act_data[55]`` at +10.2 ps. The aim of
+10 ps of setup and +5 ps of hold is met at the top; the tile's +7.4 ps of setup is 1.0's tile, which
1.1 does not change, and stays short of the +10 ps aim.

After the two sign-offs, the same run's own checks and netlist simulations (``make -k signoff``), then
the release runs and the hand-off on its databases, read::

    own-flat-timing       PASS in func, bist, shift and capture at both corners; func setup +9.6 ps
                          (slow), hold +3.0 ps (fast)
    own-cell-mix          PASS: SLVT tile 19.5%, top with its tiles 17.9%; hold-buffer area tile 5.12%,
                          top 4.48%, top with its tiles 5.06%
    own-port-skew         PASS at both levels in every mode and corner
    own-port-slew         PASS: tile 73.3 ps, top 71.7 ps at SS
    own-ir-target         PASS: VDD 2.017% (x1.25: 2.522%), VSS 1.723% (2.154%)
    own-boundary          PASS: 0 of 411 ports over 20 um, worst 5.6 um
    own-clock-slew        PASS at TT: tile 50.7 ps, top 54.8 ps (u_sram_weight0.u_macro/clk)
    netsim-final          PASS: reset X-check, BIST of all 13 SRAMs, shift of 16 top and 4 tile chains
    signoff run --release SIGNOFF PASS bsa_tile (28 passed), SIGNOFF PASS baelo_bsa (31 passed)
    make handoff          PASS: 40 files, signed off, commit 46384ae
    make mode-sdc-check   PASS;  make mode-sdc-compare  PASS, 14 of 14
    make handoff-liberty-check  PASS at the slow, typical and fast views, within 5 ps

The ``make -k signoff`` run took 3 h 23 min of wall time, with the release runs, the hand-off and a CI
run beside its own checks on the same machine.
