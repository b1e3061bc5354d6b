Release 1.3
===========

Release 1.2 (layout of commit 405f33f) broke six rules of the interface and the specification in
simulation of its RTL, at the ports. This record gives the cause and the repair of each, the tests that
show them, and the run that lays the repaired RTL out and signs it off at both levels.

RTL repairs
-----------

Each new test runs inside one of the bench's twelve runs (the bench holds no more), or, for the BIST
toggles, in a unit testbench of ``bsa_mbist`` (``make unit-mbist``, in ``make ci``). Each was run on the
RTL of 1.2 and failed, and passes on the repaired RTL.

==  ==================================  =========================================  =====================
#   fault at the ports                  cause and repair                           test (run)
==  ==================================  =========================================  =====================
1   weight beats taken at the two       the core reset cleared ``store_write``     beats at E-1 and E,
    edges before ``rst_n`` falls are    (``bsa_wgt_port``) and ``sram_enable`` /   ``rst_n`` between E
    never written                       ``sram_write`` (``bsa_wgt_fetch``) with    and E+1, then a
                                        the beats in that pipeline; those writes   G = 32 run without
                                        now complete, and the reset stops reads    reloading
                                        only                                       (``resets``)
2   five tck edges with tms high leave  ``bsa_tap`` loaded IDCODE and cleared      MODE = 01, then five
    MODE at BIST until a sixth edge     MODE, ``bist_mode`` and ``test_mode`` one  edges from six TAP
                                        edge after entering Test-Logic-Reset;      states, tck stopped
                                        both now act on the edge that enters it    (``tap``)
3   CLEAR beside the last result beat   the merge counted a beat taken after the   CLEAR swept over 16
    counts the block and leaves DONE    CLEAR, and the register file set DONE      cycles around the
    clear                               only while RUNNING still held; the count,  last beat of a G = 1,
                                        the run end and DONE now come at one edge  two-block run
                                        and only while RUNNING is set              (``runs``)
4   STATUS and CTRL read RUNNING with   RUNNING fell one edge after the BIST       STATUS and CTRL read
    BIST (0x11) for one cycle           hold rose; it now falls at the same edge   at 21 phases of BIST
                                        (``hold_next``)                            entry (``registers``)
5   the tiles' bank checks fire after   a stop dropped fetched words whose group   CLEAR at every group
    CLEAR and after BIST entry          had already issued a slice; the BIST hold  phase of 16 runs
                                        pointed the parity at the bank of a group  (``runs``); BIST
                                        that never reached the tiles. Fetched      entry at 24 cycles of
                                        words now reach the tiles, and the issue   G = 4 runs
                                        unit follows its slices to the tiles'      (``bist``)
                                        input registers (``taken_bank``)
6   a TAP reset after a finished BIST   ``trst_n`` clears the mode and the start   toggle 10 or 40 ps
    can clear DONE                      toggle together, and the toggle could      ahead of a clk edge,
                                        resolve one clk edge before the mode and   mode after it, nine
                                        start a test; a start is now taken one     cases
                                        edge after its toggle and only while the   (``make unit-mbist``)
                                        mode is still high
==  ==================================  =========================================  =====================

The failures on the RTL of 1.2, one line of each::

    ERROR [resets] ... run of G = 32: run 7 block 0 beat 0: res_data 0x001b76ff8792fdf464019d1b, expected 0x001dc2ff89f6fdf464019d1b
    ERROR [tap] ... five tms edges from Shift-DR with IDCODE: wgt_ready with tck stopped after the fifth edge is 0x0, expected 0x1
    ERROR [runs] ... CLEAR at the last result beat: res_ready raised 15 cycles into the CLEAR write: STATUS 0x00000002 with BLOCKS_DONE 2, expected 0x6 with 2 or 0x2 with 1
    ERROR [registers] ... reads at BIST entry: STATUS reads 0x00000011 with MODE = BIST written 9.20 ns after the read, expected 0x01 or 0x12
    %Error: bsa_tile.v:243: Assertion failed in bsa_tb.dut.u_tile0: slice uses bank 0 with words 01111111 written      (runs)
    %Error: bsa_tile.v:240: Assertion failed in bsa_tb.dut.u_tile0: weight word 0 written into bank 0 while the bank is in use   (bist)
    ERROR 2469.347 ns, toggle 10 ps before an edge, mode 10 ps after it: MBIST_STATUS 0x0000, expected 0x6000   (unit-mbist)

For item 5 each half of the repair was run alone: with the fetch repair only, ``bist`` fails, and with
the issue unit's only, ``runs`` fails. For item 1 the halves were not run alone. The tiles' RTL is
unchanged, and the bench passes with COLS at 6, 7 and 8 (6 and 7 in scratch copies of the RTL and the
model, not committed).

The register file's repair moves the run end one edge earlier, so ``wgt_ready`` rises one cycle sooner
after a run. A START of the memory BIST takes effect one clk cycle later than before. The BIST sequence
still reads 270 tck from step 2 to step 9.

Bench, coverage and mutants
---------------------------

On the repaired RTL (commit e10ba27, ``signoff run signoff/baelo_bsa.toml --only
lock,design,bench,coverage,mutants -j 6``)::

    PASS  bench        17 of 17 items passed, 58 s
    PASS  coverage     3 of 3 items passed, 64 s
    PASS  mutants      2 of 2 items passed, 451 s
            note: survivor 15 (all): rtl/bsa_icg.v:10: u_tile0.u_accumulator.accumulator_row[0].u_icg.clk inverted at pin CLK of u_tile1.u_weights.bank_word[11].u_icg.u_cell
            note: survivor 98 (control): rtl/bsa_wgt_fetch.v:139: u_weight_fetch0.weight_write stuck at 1
            note: survivor 103 (control): rtl/bsa_issue.v:535: u_issue.spine_valid stuck at 1
            note: survivor 108 (control): rtl/baelo_bsa.v:285: u_mbist.hold_next stuck at 0 in '~hold_next', in the logic of act_ready_port

Survivors 15, 98 and 108 are 1.2's three (``bench_01_function``, section Survivors). The stop no longer
drops a fetched word, so ``weight_write`` stuck at 1 now differs from the design only after power-up and
at a core reset. Survivor 103 is new: with ``spine_valid`` stuck at 1, ``taken_bank`` follows the spine
register's bank bit whether or not it holds a slice, so after a BIST hold that dropped slices the next
preload may go into the bank that the tiles used last. The tiles are idle then and take no slice of the
old run again, so the choice of bank shows at no port: no bench run failed on the mutant. The tiles' bank
check would fire, but mutant runs leave assertions out. It stays listed as a survivor.

Release run
-----------

The release run is one ``make -k signoff`` from a clean clone of commit c1859ca (the repaired RTL, with
the top's ECO setup margin at 10 ps) in ``/work/rel13`` with an empty build folder, started at 04:25.
The tile built byte for byte the committed views (LEF, three Liberty views and chain definitions), as it
had in a build of the repository's own folder beside it, and read SIGNOFF PASS (28 checks). Its
``signoff run --release`` also passed. The top's routed base was ready at 05:17, and the own check of
the clock-tree pins on it failed (next section). The run was stopped during the top's ECO.

Commit 942e5f1 changes only the ECO's script and the top's ECO settings. The tile's ECO swaps threshold
voltages only and leaves the script before the changed steps, so that commit builds the same tile and
top base. Its top ECO (clock pass and two repair passes) ran in a clone of 942e5f1
(``/work/trial13``) on a copy of the release run's tile and top base, and the three variants were copied
into the release run's build. The first repair pass ran there as variant ``eco`` and was renamed
``repair`` before the second. The release clone was then moved to 942e5f1, and the top was signed off
there. While a first trial shared the base's files by hard link, it rewrote the synthesis and floorplan
outputs in place. A third clone of c1859ca rebuilt the top through placement: its netlist,
``2_floorplan.odb``, chain definitions and ``3_place.odb`` are equal byte for byte to the release run's,
and only the order of two derate lines in ``1_synth.sdc``, which no later stage reads, differs.

ECO passes on the release run's base (``eco result`` lines of each pass, on its own extraction)::

    clock   slow setup 25.2 ps, hold -3.3 ps, 2 slew and 0 capacitance violators
            fast setup 146.8 ps, hold -9.4 ps, 0 slew and 0 capacitance violators
    repair  slow setup 26.9 ps, hold 17.1 ps, 1 slew and 0 capacitance violators
            fast setup 149.4 ps, hold 7.5 ps, 0 slew and 0 capacitance violators
    eco     slow setup 18.3 ps, hold 17.4 ps, 0 slew and 0 capacitance violators
            fast setup 147.2 ps, hold 10.0 ps, 0 slew and 0 capacitance violators

The first repair pass left ``place5916/A`` at 322.9 ps against the 320 ps slew limit. Its net
``_02371_`` had no pin changed and read 264.4 ps on the clock pass's extraction, so its new route came
from the router's repair of the area around the changed nets. The second pass gave it a repeater and
changed 11 nets.

Clock-tree transition
---------------------

The 1.3 top's routed base (release run, above) read 67.6 ps at the typical corner on the own check of
every clock-tree pin, against its 60 ps rule (1.2: 60.2 ps on one SRAM branch)::

    clock_slew: FAIL, 14 pins on 3 nets over 60 ps in the clock trees of baelo_bsa at the typical corner,
    worst 67.6 ps: clknet_5_8_0_clk_regs_twin, clknet_5_22_0_clk_regs, clknet_5_7_0_clk_regs_twin

Each of the three is a level-5 net of the register tree with five to nine leaf buffers (BUFx24) and a
BUFx24 driver that stands away from them. ``clkbuf_5_8_0_clk_regs_twin`` stands beside its twin at
(213.4, 27.8) um, and its six loads lie 25 um to the left and up to 25 um above. So the whole branch wire
hangs on the driver's output with six large inputs.

The ECO now moves such drivers to the centre of their loads (``ECO_CLOCK_PIN_SLEW``, 55 ps at the slow
corner, which reads at or above the typical one), or 1 um outside a macro that holds that centre. The
long wire then ends on the buffer's single input, and no stage is added. On the base it moved six
drivers, by 6.8 to 46.4 um.

A first trial made the moves in the same ECO as the repairs, which time the moved nets on their
placement estimate. It read +6.7 ps of setup in the session and -12.3 ps once routed, on a hold delay
cell in front of ``u_sram_weight5.u_macro/wd_in[58]`` that took 167 ps at the slow corner. So the moves
now run as a pass of their own (flow variant ``clock``, ``ECO_CLOCK_ONLY``), which is routed and
extracted, and the repair ECO reads that extraction:

=====================================  ==============  ==============  ==============
figure (extracted)                     routed base     clock pass      hand-off (eco)
=====================================  ==============  ==============  ==============
slow setup                             +20.4 ps        +25.2 ps        +18.3 ps
fast hold                              -9.5 ps         -9.4 ps         +10.0 ps
clock-tree pins at TT (own check)      67.6 ps         49.5 ps         49.5 ps
=====================================  ==============  ==============  ==============

The repair ECO without the clock pass, on the same base, read +22.4 ps of setup and +7.8 ps of hold on
its extraction.

Sign-off and own checks
-----------------------

The top was signed off with ``signoff run signoff/baelo_bsa.toml -D variant=eco -D tile_variant=eco -j 6
--record`` in the release clone at 942e5f1, which wrote ``runs/signoff.csv``; the tile's sign-off is the
release run's own. ``make -k own-checks`` and ``make -k netsim-final`` then ran there::

    SIGNOFF PASS bsa_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS baelo_bsa: 30 passed; not applicable: frozen, antenna, faults, record

==============================  ===================  ===================  ===================
figure                          1.2 release          1.3 release          source
==============================  ===================  ===================  ===================
tile setup, SS                  +10.5 ps             +10.5 ps             sign-off
tile hold, FF                   +5.0 ps              +5.0 ps              sign-off
top setup, SS                   +5.06 ps             +18.32 ps            sign-off
top hold, FF                    +5.20 ps             +10.02 ps            sign-off
flat func setup / hold          +5.1 / +5.0 ps       +12.8 / +0.8 ps      own-flat-timing
top cell area                   3668.0 um2           3651.1 um2           sign-off
top power, typical              194.6 mW             194.8 mW             sign-off
port skew, tile / top           13.1 / 28.7 ps       13.1 / 34.7 ps       own-port-skew
clock-tree pins at TT, top      60.2 ps (FAIL)       49.5 ps              own-clock-slew
port boundary, worst            5.8 um               5.9 um               own-boundary
IR over both levels x1.25       2.53 / 2.33%         2.52 / 1.77%         own-ir-target
SLVT share, top with tiles      17.9%                18.6%                own-cell-mix
hold-buffer area, top / all     4.19 / 5.03%         4.22 / 5.04%         own-cell-mix
mutants caught, all / control   96.7 / 95%           96.7 / 85%           sign-off
==============================  ===================  ===================  ===================

Every own check passed, and so did the final-netlist simulations: no control output unknown after
reset, BIST of all 13 SRAMs through the TAP (270 tck and 5,719 clk from step 2 to step 9), and all 4
tile and 16 top chains load and unload. Flat timing's hold at the fast corner is thin: +0.8 ps on
``u_tile0``'s unload into ``u_merge.south_unload_q[17]`` (1.2: +5.0 ps), against the top's own +10.0 ps
on the tile's nominal views.

``signoff run --release`` (own ``--out``) read SIGNOFF PASS at the tile (28 checks) and at the top (31
checks, the record compared with the committed ``runs/signoff.csv``). ``make release-checksums`` wrote
the 20 checksums of ``runs/release_checksums.txt``; the tile's nine equal 1.2's.

Hand-off
--------

On the release build, ``make handoff`` wrote the 50 files with their manifest (status "signed off",
commit 7f91618, a records-only commit on 942e5f1). ``make mode-sdc-check`` read each of the 21 mode files
alone and passed, and ``make mode-sdc-compare`` passed 21 of 21, every worst slack equal to its source's
(for example the top's func file at the slow corner, setup 18.324 ps and hold 16.649 ps). ``make
handoff-liberty-check`` passed at both levels and all three corners::

    liberty_check: bsa_tile slow, modes func,shift,capture: 146 ports, 143 checked, 3 listed without arcs, worst difference -0.13 ps (unload_data[12] out_max fall, mode func)
    liberty_check: baelo_bsa slow, modes func,bist,shift,capture: 411 ports, 394 checked, 17 listed without arcs, worst difference -0.03 ps (tdo out_max rise, mode func)
    liberty_check: baelo_bsa fast, modes func,bist,shift,capture: 411 ports, 394 checked, 17 listed without arcs, worst difference +0.03 ps (scan_out[10] out_max fall, mode func)

CI passed at 942e5f1 (1128 s) and again at e242069 (1310 s), on four cores from a clean clone with an
empty HOME, beside the release's checks. 1.3 was not rebuilt in a second clone, so ``make
release-compare`` has not been run against a rebuild of it.
