=============
Design review
=============

The plan of Baelo-BSA was reviewed against the requirements before design
work, by working concrete cases through it and recomputing its budgets. Every
fault below was shown with a failing case and fixed in the plan. Rows DR1 to
DR13 come from the first review and rows R2-1 to R2-5 from a second review of
the corrected plan. Row HC1 comes from the Liberty check of the release 1.0
hand-off. Testbench runs are named by their plusargs (test=NAME).
The tile's write-window assertions are active in every run.

.. list-table::
   :header-rows: 1
   :widths: 7 29 9 30 25

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR1
     - At G = 32 the first block multiplies group 0 with a bank that nothing
       wrote. At G = 16 the last group fetches words 128 to 135 instead of
       0 to 7.
     - serious
     - Fetch words 8((g+1) mod G)+i. Preload group 0 at run start and hold
       the first store read until its word 7 is written.
     - test=cases (G = 16 and 32, first block after start and after each
       weight reload)
   * - DR2
     - A block whose only nonzero high slice is row 3 of group 5 never
       writes that slice, because the high store has no write mask and its
       word is never completed.
     - serious
     - Close each bitmap entry on a word boundary. Write the half-filled word
       and round the running count up to even.
     - test=cases (single and odd high-slice counts per entry, a lone high
       slice in the last block)
   * - DR3
     - At K = 200 or K = 8 the last bitmap entry of a block is only half
       covered and never written, so issue hangs or the next block lands in
       the wrong bits.
     - serious
     - Also write the entry at the end of the block's last group, with the
       missing group's bits zero. Each block starts at entry 0 of its slot.
     - test=cases (K = 8, 200 and 256, BLOCKS = 1 and 2)
   * - DR4
     - In a sparse group of eight cycles the fetch start cannot reach the
       north weight SRAMs in the cycle of the store read, and one more
       register makes word 7 land as the next group uses it.
     - serious
     - Send the fetch start ahead of the group through equal-latency
       pipelines. Word 0 lands at t0+4 and word 7 at t0+11, one cycle spare.
     - test=sparse, with the write-window assertions in every tile. Placed
       and clock-tree timing of the top (run records top_02_placement and
       top_03_clock_tree, WNS -12.1 ps and -0.2 ps over every path, the
       fetch start pipeline among them). Sign-off timing of the routed top
       in func and bist (run record top_06_signoff): the fetch start
       pipeline meets setup, and the only setup misses are the BIST hold
       select into the SRAMs' write data (-30.5 ps). After the top's
       rebuild with repair margins (run record top_07_rebuild) every setup
       path meets, worst +25.4 ps, and +2.9 ps on the activation input after
       the ECO that mended its hold and slew misses (run record
       closure_03_top_eco). In the release run (run record
       closure_07_release) every setup path of the top meets in func and
       bist, worst +2.01 ps on the activation input, and flat timing over
       both levels meets at +2.0 ps.
   * - DR5
     - With trst_n low at power-up and tck stopped, synchronously reset TAP
       flops keep their power-up state, so MODE can start in BIST or scan.
     - serious
     - Clear the TAP flops with trst_n directly (DFFASRHQNx1, not scanned).
       MODE resets to functional.
     - test=tap (trst_n with tck stopped, tms from the first edge).
       Four-state reset simulation make netsim-xcheck, on the RTL and on the
       placed netlists of both levels, and make netsim-xcheck-final on the
       final netlists of the release run (run record closure_07_release).
   * - DR6
     - rst_n falls just after an edge with act_valid and act_ready high.
       act_ready stays high to the next edge, the source counts the beat and
       the reset drops it. The weight port fails the same way.
     - serious
     - Gate the ready and valid outputs with the asynchronously asserted
       synchronized reset. The core reset does not clear the weight port's
       SRAM writes, so a beat taken at the edge before it is still written.
     - test=resets (each reset alone in mid-traffic, access in the first
       cycle after it, weight beats at the two edges before rst_n)
   * - DR7
     - Stitching by placement puts an unrelated flop after the first stage of
       the request synchronizer, and the crossing check fails in every mode.
     - serious
     - Keep the stages of each synchronizer consecutive in their chain.
     - Floorplan and scan check (scripts/check_floorplan.py, in CI on the
       tile, and make check-floorplan-top on the stitched top, which finds
       no first stage feeding more than its second), sign-off crossings on
       the tile
       (run record tile_08_rebuild) and at the top (run record
       top_06_signoff, 13 of 13 items after the crossing entries were
       corrected). Sign-off crossings pass at both levels in the release run
       (run record closure_07_release).
   * - DR8
     - Nine SRAMs at 5 mW in a 50 um band give 2.3 W/mm2 before logic, which
       scales to 1.9 to 3.9% drop against a top share of 2.0%. Abutted pairs
       reach 4 W/mm2.
     - serious
     - No abutted SRAMs, wider M8 and M9 over the SRAM rows, bumps as spread
       sources, and a split of 0.3% in the tile and 2.1% at the top.
     - Sign-off IR drop of the routed top with the bumps as sources. The
       first routed top (run record top_06_signoff) read 3.83% on VDD and
       3.54% on VSS at the bitmap SRAM against the top's 2.1% share; with a
       grid of its own over that SRAM (run record top_07_rebuild) the top
       reads 1.83% and 1.29%, within its share. The release run reads 1.83%
       and 1.28% at the top, and 2.55% and 1.85% over both levels at 1.25
       times the workload's power against 3% (sign-off and
       scripts/ir_target.py, run record closure_07_release).
   * - DR9
     - Of the activation port's 300 ps, flop setup, skew and derate leave
       about 220 ps, and a skid enable from act_valid to 130 flops needs
       about 190 ps of that.
     - serious
     - Register act_data directly, enabled only by the registered act_ready,
       with all logic behind that register.
     - Placed and clock-tree timing of the top in func (run records
       top_02_placement and top_03_clock_tree). Sign-off timing in func
       and bist (run record top_06_signoff): no activation-port path is
       among the misses. In the release run (run record closure_07_release)
       the activation input is the top's worst setup path: act_data[32]
       meets its 613 ps budget with +2.01 ps at the slow corner, through
       five hold buffers and one AO21 ahead of its register.
   * - DR10
     - The 924 SRAM inputs need 50 ps of hold at every corner, which costs 3
       to 14% of the top's cell area in hold buffers against a limit of 8%.
     - lesser, budget
     - Tap the SRAM clock pins about 50 ps ahead of the flops that drive
       them.
     - Hold-buffer area at the top, scripts/cell_mix.py after the clock
       tree: 5.2% of the cell area (run record top_03_clock_tree); 5.71% on
       the rebuilt top at global route, with a 15 ps hold margin (run record
       top_07_rebuild), and 5.92% on the handed-off top after its ECO (run
       record closure_03_top_eco). Taps weighted at 0.5 ps/um, which keep
       the SRAMs' lead, cut a trial tree's hold buffers from 3,434 to 2,858
       (run record top_08_clock_trials). The release run reads 5.12% at the
       top (run record closure_07_release).
   * - DR11
     - The broadcast stage from the spine to the farthest tile pin is about
       170 um, beyond the plan's own rule of 150 um.
     - lesser
     - Replace the rule by computed wire delay, about 0.55 ps/um repeated at
       SS, up to about 300 um per stage.
     - Placed and clock-tree timing of the top (run records
       top_02_placement and top_03_clock_tree). Sign-off of the release run,
       in which every setup path meets (run record closure_07_release).
   * - DR12
     - A TAP reset or MODE change during BIST returns the SRAMs while the
       sequencer keeps comparing. A 256-address sweep visits the 64x28 four
       times per element.
     - lesser
     - Leaving BIST stops the sequencer. The 64x28 collar runs its own
       64-word range.
     - test=bist (ABORT, MODE change and trst_n during a test), test=bist_fault
       (a fault in the bitmap)
   * - DR13
     - GROUPS or WGT_BASE is written while blocks are in flight, or GROUPS is
       set to 0 or above 32.
     - lesser
     - Range 1 to 32, writes while running ignored and flagged.
     - test=registers
   * - R2-1
     - The tile toggles its bank select on each group's first slice, and
       nothing resets that toggle at run start. After a CLEAR in mid-run the
       preload writes one bank while the tiles read the other.
     - serious
     - Send the bank on every slice (slc_bank) and every weight write, from a
       group parity in the issue unit that only the core reset clears.
     - test=runs (CLEAR in a block, then two runs, and runs back to back)
   * - R2-2
     - The source sends the next run's first block before CTRL.RUN, and the
       loader latches it with the old GROUPS.
     - serious
     - Take G and BLOCKS at run start. The loader accepts exactly BLOCKS
       blocks and holds act_ready low at all other times.
     - test=runs (activations offered before the run starts)
   * - R2-3
     - CTRL.CLEAR in mid-block leaves partial sums in the accumulators, and
       the next run adds to them.
     - serious
     - Mark the block's first group (slc_first_group) so that it loads the
       accumulators instead of adding.
     - test=runs (CLEAR in the second block, then two runs)
   * - R2-4
     - In BIST mode the activation and weight ports still accept beats and
       write SRAMs that the collars own.
     - serious
     - Hold the functional units in synchronous reset with ready and valid
       low during BIST, empty the slots, and require a weight reload after
       BIST.
     - test=bist (no transfers in BIST mode, run after reload), test=tap
       (weight beats offered in BIST mode)
   * - R2-5
     - The weight-port address sequence is undefined, so a second load
       continues where the first ended and the weights land at the wrong
       words.
     - serious
     - Count beats from a restart at a WGT_BASE write, CTRL.RUN and core
       reset. Beat n goes to tile pair n mod 4 at word WGT_BASE + n div 4.
     - test=cases (loads with and without a WGT_BASE write, address wrap)
   * - HC1
     - The hand-off Liberty view has one clock to output arc per port, but
       act_ready, wgt_ready and res_valid each had three launch registers:
       the unit's handshake register, the core reset synchronizer's last
       stage through the reset tree's net, and the BIST hold. The earliest
       clock to output of res_valid came 297.0 ps sooner than the view's arc
       at SS and 206.6 ps sooner at FF, so a receiver timed from the view
       sees up to that much more hold slack than it has (run record
       closure_07_release).
     - serious
     - One port register per output at the top (act_ready_port,
       wgt_ready_port, res_valid_port) takes its unit's next handshake value
       gated by the next BIST hold, and rst_n clears it asynchronously. Each
       port has one launch register, and its reset and BIST behaviour is
       unchanged.
     - test=resets (rst_n during a weight load and during a run), test=bist
       and test=tap (ports low in BIST mode), make netsim-xcheck and
       netsim-xcheck-synth, signoff equiv and rtl on the resynthesized top;
       make handoff-liberty-check on the next routed top. An independent
       review of the change against the specification found no fault in
       func, bist or scan with resets of four cycles or more, and two
       wording points, now in the specification (section Resets): the
       four-cycle minimum of rst_n holds in scan modes too, and the release
       argument holds in func and bist.
