Release runs
============

Each start below is one ``make -k signoff`` from a clean clone of the named commit, with ``build/`` an
empty folder: the tile and the top from synthesis, side by side, the tile's swap-only ECO and views, the
top's ECO, the sign-off command at both levels and then the project's own scripts. None of them ended
with SIGNOFF PASS at both levels, so none is the release run; each led to the commit of the next.

The clock-pin slew miss of ``closure_05_clean_signoff``
-------------------------------------------------------

The top's only open item in ``closure_05_clean_signoff`` was one clock pin at the typical corner::

    FAIL  clocks       34 of 38 items passed
            fail slew/func/TT: 103.34 ps (at most 60), u_reg_reset_sync.u_stage1/CLK; 1 of 4448 pins over

The tree builder had hung the register domain's reset synchronizer on a net whose driver stood about
94 um away, with no repeater. The post-CTS hook built buffered branches only for the pins that it joins to
the tree itself (SRAMs, lockups, tile clk pins, the test clock). The fix, in ``flow/baelo_bsa/post_cts.tcl``
(section "Buffer the tree builder's long leaf wires"), gives every sink of a tree net that lies more than
60 um from the net's driver repeaters along the straight line to it, at most 60 um apart.

First start (commit 725e588)
----------------------------

The first form of the rule counted every load of a tree net, the tree's own buffers too, and put a buffer
at the driver as well as the repeaters. The top's clock-tree log showed 22 loads, 18 of them clock
buffers of the register tree's inner levels 60 to 102 um from their drivers::

    [INFO FLW-0960] post-CTS: clkbuf_leaf_119_clk_regs/A on clknet_5_16_0_clk_regs, 101.9 um from its driver, buffered with 1 repeaters
    [INFO FLW-0960] post-CTS: u_reg_reset_sync.u_stage1/CLK on clknet_3_0__leaf_reg_clock, 86.2 um from its driver, buffered with 1 repeaters
    [INFO FLW-0961] post-CTS: 22 long tree loads buffered

Two buffers ahead of a leaf buffer delay every register behind it by about two buffer delays, which moves
the tree's skew, and those inner nets had passed sign-off's clock slew (wide wires, strong drivers). The run
was stopped at the clock tree. Commit 926799b limits the rule to sinks (loads that are not buffers or
inverters) and places only the repeaters, with no buffer at the driver, so that the repeater's delay about
cancels the wire delay that it saves and the sink keeps its arrival.

Second start (commit 926799b)
-----------------------------

Four sinks of the register domain's tree got one repeater each (the reset synchronizer's first stage 86.2 um
from its driver). The tile read SIGNOFF PASS, 28 passed, in 58 minutes. The top was routed, repaired by its
ECO stage (setup +11.9 ps, hold +5.0 ps in the stage's own report) and signed off::

    FAIL  rebuilt      2 of 5 items passed, 0 s
            fail views/bsa_tile/bsa_tile_fast.lib: 139 entries differ from build/flow/results/asap7/bsa_tile/eco/bsa_tile_fast.lib: bsa_tile/slc_first_group/timing/rise_constraint/values (74.74786 against 73.77091), ...
    PASS  clocks       38 of 38 items passed, 553 s
    SIGNOFF FAIL baelo_bsa (not signed off): 30 passed; failed: rebuilt; not applicable: frozen, antenna, faults

Every other check passed, the clock-pin slew among them (worst 56.3 ps, ``u_reg_cdc.request_out``; the
reset synchronizer's first stage 21.9 ps). The failure is the committed tile views: they came from the
tile built on the machine of ``closure_05_clean_signoff``, and the tile built on this machine differs by
up to 1.2 ps on the input constraint arcs, over sign-off's tolerance of 1% or 0.5 ps. On this machine the
tile's ECO read setup -7.9 ps before and +7.4 ps after, as in ``closure_04_tile_vt_swap``; on the machine of
``closure_05_clean_signoff`` it read -8.9 ps and +10.1 ps. Each machine repeats its own build with the
pinned thread counts. Commit 81fee91 commits the views of this build. Since they feed the top's flow, the
run was made again from a clean checkout.

On this start's databases the seven per-mode SDCs were written (``make mode-sdc``) and read alone
(``make mode-sdc-check``): all 14 reads passed, the top's shift and capture files included.

Third start (commit 81fee91)
----------------------------

``make -k signoff`` from a clean clone of 81fee91, started at 22:23 on this 15-core machine with the
thread counts of the Makefile (tile 8, top 10, sign-off 6).

Tile. Its views equal the committed ones byte for byte (LEF, three Liberty views and the chain report), so
this machine repeats its own tile build. The ECO made the same six setup and twelve hold swaps as in the
second start::

    eco before: slow setup -7.9 ps, hold 18.5 ps, 0 slew and 0 capacitance violators
    eco after (swaps only, wires unchanged): slow setup 7.4 ps, hold 19.5 ps
    eco after (swaps only, wires unchanged): fast setup 200.6 ps, hold 3.0 ps
    SIGNOFF PASS bsa_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

``signoff run signoff/bsa_tile.toml -D variant=eco --release -j 4`` on the same databases read SIGNOFF
PASS too (``--out build/signoff_tile_release``). Tile figures: setup +7.43 ps (func, SS), hold +3.03 ps
(FF), setup in shift and capture +6.61 ns, clock-pin slew 29.6 ps, port-register skew 13.1 ps, static drop
0.204%, 27,512 placed cells, 4,328.3 um2, 9.07 mW, 0 router violations.

Top. The post-CTS hook gave nine sinks repeaters (the reset synchronizer's first stage, 98.0 um from its
driver, and seven more of the register domain, and one ``u_merge`` register). Detailed routing started at
7,796 violations and ended at 0. The ECO stage::

    eco before: slow setup 9.7 ps, hold 11.2 ps, 7 slew and 0 capacitance violators
    eco before: fast setup 149.8 ps, hold -13.8 ps, 0 slew and 0 capacitance violators
    eco: 27 long nets given a repeater
    eco: 48 cells added, 0 resized, 25143 locked
    eco: detailed route left 0 violations
    eco result: slow setup 5.0 ps, hold 21.4 ps, 4 slew and 0 capacitance violators
    eco result: fast setup 149.5 ps, hold 1.6 ps, 0 slew and 0 capacitance violators

Top sign-off (``make signoff-top``, six threads, 37 minutes)::

    PASS  rebuilt      5 of 5 items passed, 0 s
    FAIL  electrical   21 of 25 items passed, 274 s
            fail slew/func/SS: 4 pins over; worst _32179_/A 0.3272 ns (at most 0.32), _32606_/A 0.3269 ns (at most 0.32)
    PASS  slack        84 of 84 items passed, 276 s
    FAIL  ir           1 of 2 items passed, 659 s
            fail drop/VSS: 2.2254 % (at most 2.1), 15.6 mV at clkbuf_5_2_0_clk_regs (214.218, 55.62)
    PASS  clocks       38 of 38 items passed, 574 s
    SIGNOFF FAIL baelo_bsa (not signed off): 29 passed; failed: ir, electrical; not applicable: frozen, antenna, faults

Setup +5.04 ps and hold +1.61 ps pass, the clock-pin slew passes (48.7 ps), VDD drops 1.83%, and every
other check passes. The make run stopped there, so the project's own scripts did not run on this pair.

Data slew. The four pins are the loads of one ECO repeater, ``eco_repeater9873`` (BUFx4f), on ``net6323``
from ``place6345`` (BUFx3 at 229.4, 155.1 um). The net has one load beside its driver (a scan input of
``u_broadcast_spine``) and four 97 um away at y 252 to 254 um. The ECO puts the repeater halfway between the
driver and the loads' centre, which lies over ``u_tile6``; the legalizer moved it to 229.2, 162.7 um,
7.6 um from the driver, and it then drives the whole wire alone. On the routed database with its own SPEF,
the four pins read at the slow corner with the repeater's cell swapped in place:

================  ==========
repeater          worst slew
================  ==========
BUFx4f            327.2 ps
BUFx6f            307.6 ps
BUFx8             298.7 ps
BUFx12f           288.9 ps
================  ==========

Commit 1004bc4 makes the repeater a BUFx12f (``ECO_REPEATER_BUFFER``), the cell that the ECO's fanout split
already uses.

Static drop. The VSS hot spot is one row segment at the west end of the channel between ``u_sram_weight2``
and ``u_sram_high0``, under ``u_tile2``: only six points of the VSS map lie above 14.7 mV (2.1%), all at
y 55.62 um between x 213.35 and 214.65 um. Three BUFx24 clock buffers stand there in three adjacent rows at
the same x (``clkbuf_5_2_0_clk_regs``, ``clkbuf_5_3_0_clk_regs`` and the tree builder's balancing load
``clkload1``), with eight more BUFx24 leaf buffers of the register tree within 10 um. The grid there is the
regular one (VSS M5 straps at 213.0 and 218.4 um, M7 at 209.8 and 220.6 um). In the second start, whose
tree differed, the worst VSS point was 8.9 mV at a similar place beside ``u_sram_low1``. The drop therefore
follows where the tree builder stacks its largest buffers, and no other cells draw enough to matter. No fix
was made in this run; the row stays open (see below).

Changes after the third start
-----------------------------

Both are in the scripts that ``make signoff`` runs, and the fourth start below is the first clean run with
them.

* Commit 1004bc4: the ECO's long-wire repeater is a BUFx12f (table above).
* Commit 47b9590: after the tree is built, the post-CTS hook moves every BUFx16 or BUFx24 clock buffer that
  stands within 2 um of another along its row by a multiple of the 5.4 um M5 strap pitch, alternating east
  and west, and legalizes (``flow/baelo_bsa/spread_clock_buffers.tcl``). ``make top-cluster-drop``, an own
  probe, solves the VSS grid of a routed top with the timer's power at its default activity and the M9
  straps as the source, then spreads the buffers and solves again. On the third start's top::

    cluster_drop: before 14.30 mV at place5746 (213.6780, 55.6200)
    cluster_drop: 73 of 385 large clock buffers moved
    cluster_drop: after 10.36 mV at place5746 (213.6780, 55.6200)

  The probe's figure is not sign-off's (15.6 mV there, with the bumps as sources and the workload's
  activity), but both place the worst point on the same row end, and the spreading takes 28% off it. On a
  fresh clock tree the hook moved 73 of 390 buffers.

A start from 1004bc4 was stopped during its top's detailed route once 47b9590 was committed: its base
top would have been the third start's, with the same VSS hot spot.

A trial of the BUFx12f repeater through the ECO stage on the third start's base top, run beside the next
build, was stopped by the kernel's out-of-memory killer during its detailed route (two top routes of about
18 GB each and a tile route at once on this 47 GB machine); it gave no figure.

Fourth start (commit 47b9590)
-----------------------------

Started at 00:25 beside a CI run for part of the time. The tile was the same as in the third start (views
equal to the committed ones byte for byte), SIGNOFF PASS with 28 passed, and ``signoff run --release`` on
it read SIGNOFF PASS as well. Detailed routing took 36.5 minutes for the tile and 31.0 for the top (7,874
violations after the first pass, 0 at the end).

The top's post-CTS hook spread 73 of 390 large clock buffers and gave eight sinks of the register domain
repeaters. The ECO stage::

    eco before: slow setup 16.9 ps, hold 18.0 ps, 5 slew and 0 capacitance violators
    eco before: fast setup 149.0 ps, hold -12.0 ps, 0 slew and 0 capacitance violators
    eco: 34 long nets given a repeater
    eco: 64 cells added, 0 resized, 25290 locked
    eco: detailed route left 0 violations
    eco after (changed nets estimated): fast setup 149.0 ps, hold 10.1 ps, 0 slew and 0 capacitance violators
    eco result: slow setup 16.0 ps, hold 19.8 ps, 0 slew and 0 capacitance violators
    eco result: fast setup 148.1 ps, hold -11.1 ps, 0 slew and 0 capacitance violators

No slew violator is left. Hold at the fast corner misses on one endpoint, the scan input of
``u_merge.south_unload_q[87]`` from ``u_merge.south_unload_q[67]``, through one HB1xp67 hold buffer. The
launching register's clock arrives at 279.0 ps and the capturing one's at 394.7 ps. On the capture side
the level-5 buffer ``clkbuf_5_25_0_clk_regs`` drives 52.9 fF, and its wire to the leaf buffer
``clkbuf_leaf_116_clk_regs`` takes 70.1 ps at the fast corner: a long inner wire of the register tree,
of the kind that the first form of the long-wire rule (first start) buffered and its second form leaves
alone. After its hold repair the ECO's estimate read +10.1 ps at the fast corner over every endpoint, and
the extraction of its routed result reads -11.1 ps here; why the two differ on this path was not traced.

Top sign-off (``make signoff-top``, six threads)::

    FAIL  slack        80 of 84 items passed, 198 s
            fail hold/func/FF: -0.011084 ns (at least 0), u_merge.south_unload_q[67]$_DFF_P_/QN to u_merge.south_unload_q[87]$_DFF_P_/SI; 1 of 10637 endpoints miss, by 0.01108 ns in all
    FAIL  clocks       34 of 38 items passed, 413 s
            fail slew/func/TT: 62.532 ps (at most 60), chain3_lockup2/CLK; 1 of 4448 pins over
    SIGNOFF FAIL baelo_bsa (not signed off): 29 passed; failed: slack, clocks; not applicable: frozen, antenna, faults

Both misses of the third start are closed: no data-slew pin is over its limit, and the static drop on VSS
is 1.2856% (9.0 mV at the same row end as before, against 15.6 mV), VDD 1.8334%. Setup is +15.8 ps, DRC,
LVS, equivalence, the bench, gate simulation, mutants, the recorded figures and every other check pass.
The hold miss is the one above (every mode at FF, one endpoint). The clock-pin slew miss is a lockup latch
beside ``u_tile1``'s ``scan_in[2]`` pin, hung on a tap 100.7 um away over a branch with one repeater; its
cause was not traced further. Both stand in ``signoff/pending``. The make run stopped at the top's
sign-off, so the project's own scripts did not run on this pair.

``runs/baelo_bsa_routed.png`` is the fourth start's top after its ECO, drawn by
``flow/baelo_bsa/image.tcl`` from the variant's ``6_final.odb``.
