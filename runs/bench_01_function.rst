Testbench, coverage and mutants on the RTL
==========================================

The top's testbench (``tb/bsa_tb.sv``) was run on the RTL through the sign-off command, first with
``--only lock,design,bench`` and then with ``--only coverage,mutants``. The tiles are tested where they
stand, so the tile's configuration runs the same bench, with only its workload run. You can repeat it with
``signoff run signoff/baelo_bsa.toml --only lock,design,bench,coverage,mutants``.

Bench
-----

Every run ends with BENCH PASS, and the twelve take about 8 to 11 s of simulation together. The two
throughput figures come from the dense workload and the sparse run::

    PASS  bench        17 of 17 items passed
    figures: bench_block_cycles=512 bench_sparse_block_cycles=256

=====================  ========  =====
figure                 measured  limit
=====================  ========  =====
block cycles, dense    512       512
block cycles, sparse   256       256
=====================  ========  =====

Both equal the model's prediction (8 cycles per row group plus one per set high slice), so the issue unit
loses no cycle between groups or blocks in steady state.

Resets
------

The interface guide's reset table asks for each reset alone, in mid-traffic and with an access in the first
cycle after it ends. The resets run (``+test=resets``) and the BIST run cover every port as follows. A reset
falls a third of a nanosecond after a clk edge at which the named traffic moves, except where a register
access sets the time.

=====================  ==========================================  ==================================================
reset                  traffic in the cycle that it falls           after release
=====================  ==========================================  ==================================================
rst_n                  weight beat offered with wgt_ready high,     weight beats offered, wgt_ready high by the fourth
                       GROUPS read started during the reset         edge, the whole load used by the next run
rst_n                  activation and result beats offered with     activation offered and not taken before CTRL.RUN,
                       ready high                                   GROUPS written and read back
rst_n                  register write waiting for reg_ack           write acknowledged after the reset, GROUPS reads
                                                                    the written 9 or the reset value 32
reg_rst_n              STATUS read in flight, a data beat offered   ID read, GROUPS kept, the run ends with its results
                       with ready high
reg_rst_n              weight beat offered with wgt_ready high      WGT_BASE read, beats taken during the reset, the
                                                                    next run correct
trst_n                 weight beat offered with wgt_ready high,     ID read back, beats taken during the reset, IDCODE
                       ID read in flight                            from the first tck edge, the next run correct
trst_n                 activation and result beats offered with     IDCODE from the first tck edge, the run ends with
                       ready high, TAP in Shift-DR                  its results
MODE = BIST            result beat held, activation and weight      ports low and no transfer, STATUS shows BIST and
                       beats waiting                                no DONE, BLOCKS_DONE reads 0
=====================  ==========================================  ==================================================

The port monitors run in every cycle of every run. act_ready, wgt_ready and res_valid must be low at the
sample point (0.85 of a period after each edge) whenever rst_n is low, so they must fall in the cycle that
rst_n falls and no transfer can happen at the next edge. reg_ack must be low in every reg_clk cycle that
begins with reg_rst_n low and must not rise while the core is in reset. A presented result beat must hold
until it is taken, except at a core reset and on entry to BIST mode. The checks use only the ports, so they
hold for any RTL that meets the reset table. The reg_ack monitor used to ask for reg_ack low already in the
reg_clk cycle in which reg_rst_n falls, which the table does not require.

Two variants of the top RTL, built only for this purpose and not committed, were run on the resets test.
With the weight port's valid and wgt_ready also gated by reg_rst_n and trst_n, the run fails with ``no
weight beat taken while reg_rst_n is asserted`` and ``no weight beat taken while trst_n is asserted``. With
wgt_ready held low for six edges after the core reset, it fails with ``wgt_ready still low after the
fourth clk edge after rst_n rose``.

Coverage and mutants
--------------------

::

    pass lines: 100 % (at least 90), 908 of 908 covered
    pass branches: 99.346 % (at least 90), 456 of 459 covered
    pass all: 96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent, 1 set aside)
    pass control: 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)
    note: survivor 15 (all): rtl/bsa_icg.v:10: u_tile0.u_accumulator.accumulator_row[0].u_icg.clk inverted at pin CLK of u_tile1.u_weights.bank_word[11].u_icg.u_cell
    note: survivor 98 (control): rtl/bsa_wgt_fetch.v:139: u_weight_fetch0.weight_write stuck at 1

The mutant run with the reset tests below gives the same counts and survivors as the run before them.

A first pass left a weight SRAM collar, a register-crossing and a march-address mutant alive. The bench
then gained a planted fault in every one of the 13 memories, a check that BIST is still running about
2.2 us after START, and a STATUS.IGNORED check after every run, which catch all three.

The three branches not reached are the reset synchronizer's scan bypass and two TAP branches that only
scan mode and an IR capture outside the bench's sequences take.

Survivors
---------

Three mutants survive the top's run on the RTL with the handshake port registers (``signoff run
signoff/baelo_bsa.toml --only lock,design,bench,mutants,coverage -j 4``, 777 s of mutants)::

    PASS  mutants      2 of 2 items passed, 777 s
            note: survivor 15 (all): rtl/bsa_icg.v:10: u_tile0.u_accumulator.accumulator_row[0].u_icg.clk inverted at pin CLK of u_tile1.u_weights.bank_word[11].u_icg.u_cell
            note: survivor 98 (control): rtl/bsa_wgt_fetch.v:139: u_weight_fetch0.weight_write stuck at 1
            note: survivor 106 (control): rtl/baelo_bsa.v:285: u_mbist.hold_next stuck at 0 in '~hold_next', in the logic of act_ready_port

The first two were drawn before the change too. None of the three changes an output of the block that the
specification fixes, but the command's proof did not decide them within its time, so they stay listed as
survivors rather than as proved equivalent.

``u_weight_fetch0.weight_write`` stuck at 1 (control)
    The fetch unit loads ``weight_bank``, ``weight_word`` and ``weight_data`` only in the cycle that it
    raises ``weight_write``, so a write in any other cycle stores a word that the bank already holds. The
    exceptions are the time between power-up and the first fetch, and a core reset or a stop that falls
    in the cycle that a fetched word reaches these registers, whose write is then dropped. The mutant
    writes those words. Every bank word that a slice reads is written in the same run before the slice
    uses it, by the run-start preload of group 0 or by the fetch of the next group (specification,
    "Weight banks and fetch"), so no result changes.

    The tile's weight_write pin does show the mutant, high outside the write window of t0+4 to t0+11.
    The bench cannot watch that pin. The sign-off's bench rules keep the bench outside dut, and the
    mutant runs simulate the top flattened into one module (``mutants/mutated.v`` holds the single
    module ``baelo_bsa``, in which the tile's pins are only net names), so a monitor on
    ``dut.u_tile0.weight_write`` would not build there. The tile's own assertions A1 and A2 watch the
    pin, but mutant runs leave assertions out.

``bsa_icg`` clock inverted on one weight word of ``u_tile1`` (bank 1, word 3)
    The word is then written at the falling edge half a cycle before its rising edge. Its data and
    enable are stable from the rising edge before. The product stage takes the bank at a rising edge,
    and the top never writes the bank of the slice in the tile's input register, so the product taken
    at the write edge uses the other bank and the earlier write is never seen. No pin of the tile
    changes either. A check that the word changes only at a rising edge would need the bank's flops
    inside the tile.

``u_mbist.hold_next`` stuck at 0 in the gate of ``act_ready_port``
    The port register then takes the loader's next ready value without the BIST hold, so on entry to
    BIST ``act_ready`` falls one clk edge after the hold rises, when the loader enters its reset, instead
    of at the same edge. MODE is written through the TAP, on tck, and reaches the clk domain through a
    two-flop synchronizer, so the edge at which the hold rises lies two or three clk edges after the
    Update-DR edge, and the specification fixes no edge for it ("act_ready is low while MODE is BIST",
    and a run is ended without DONE). A beat that a source moves in the extra cycle is lost as every beat
    of the ended run is, so no register or result differs. The bench's BIST-entry test checks that the
    ports fall and stay low and that the run ends without DONE, which the mutant also does. A test that
    fixes the cycle would need the hold itself, inside dut, or a specified latency that allows no
    resolution cycle for the synchronizer.

No port of the block and no pin of the tile that the bench can reach shows any of the three mutants. They
are listed here and in the README's open items.

Not checked here
----------------

The bench ran on the RTL only. Gate-level runs (``gatesim``) need the final netlists and are part of
the full sign-off runs.
