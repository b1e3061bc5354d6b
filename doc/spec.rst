=======================
Baelo-BSA specification
=======================

Baelo-BSA multiplies a block of eight rows of unsigned 8-bit activations by a
matrix of INT8 weights and returns eight rows of 24-bit results. It works on
4-bit activation slices and skips the high slices that are zero. The block
holds eight identical tiles (bsa_tile) in two rows of four, with the slice
stores, the weight SRAMs and the control at the top level (baelo_bsa). Each
tile computes COLS output columns, so the engine produces 8 x COLS columns
(64 with the planned COLS of 8). It runs at 1.06 GHz in ASAP7.


Function
========

Take a block of eight rows of activations a[r][k] (r = 0..7) at depth K, where
K is a multiple of 8 from 8 to 256, and weights w[k][n] for output column n.
The engine computes

.. code-block:: text

   C[r][n] = sum over k of a[r][k] * w[k][n]

with a[r][k] unsigned (0..255, post-ReLU), w[k][n] two's complement
(-128..127) and C[r][n] a 24-bit two's complement result.

Each activation is split into a low and a high nibble, a = 16 a_hi + a_lo, so
C is the sum of a low pass and a high pass shifted left by 4. Eight
consecutive input channels of one row form a row group, and its eight low
nibbles form a 32-bit low slice, its eight high nibbles a high slice. Small
activations are common after ReLU, so many high slices are entirely zero. The
engine stores only the nonzero high slices and skips the zero ones.

Two ideas are taken from "Bit-Column-Serial: Concepts & Techniques". The shift
that gives a slice its significance is applied once to each column sum rather
than to each product (section "Algebraic and dataflow foundations"), and only
the nonzero columns are stored, compacted, behind a small index that tells the
datapath which ones are present (section "Structured sparsity, compression,
and dynamic precision"). There both are applied to weight bit-columns in
sign-magnitude form. Baelo-BSA applies them to 4-bit activation slices, which
are unsigned after ReLU, so no change of number format is needed.


Data organization
=================

A block has G = K/8 groups (1 to 32) and 8 x G row groups. Row group (r, g)
holds input channels 8g to 8g+7 of row r. The activation port delivers a
block in issue order, group by group and within a group row by row, one row
group per beat. In a slice, nibble i (bits 4i+3 to 4i) is channel 8g+i.

The loader writes each block into one of four block slots. A slot holds up to
256 row groups, so a block of any depth takes one slot, and each block starts
at the first word of its slot. The stores are organized as follows.

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - Store
     - Macros
     - Organization
   * - Low store
     - 2 x fakeram_256x64
     - Word W = 128 slot + 4g + j holds the low slices of rows 2j (bits 31:0)
       and 2j+1 (bits 63:32) of group g. W[0] selects the SRAM and W[8:1] is
       its address, so consecutive row pairs alternate between the two SRAMs.
   * - High store
     - 2 x fakeram_256x64
     - A ring of 1,024 slices that holds only the nonzero high slices, in issue
       order. Slice h is in word H = h >> 1 (even h in bits 31:0, odd h in bits
       63:32). H[0] selects the SRAM and H[8:1] is its address.
   * - Bitmap
     - 1 x fakeram7_64x28
     - Entry e of a slot (address 16 slot + e) covers groups 2e and 2e+1. Bit
       8hh + r (bits 15:0) is set when row r of group 2e+hh has a nonzero high
       slice. Bits 27:16 are the running count of high-store slices written
       before the entry, and its low 10 bits are the slice index h of the
       entry's first high slice.
   * - Weight store
     - 8 x fakeram_256x64
     - One SRAM per tile. Word 8g+i holds the weights of input channel 8g+i
       for the tile's columns, byte c for column c.

The high store SRAMs have no write mask, so the loader always writes whole
words. At the end of each bitmap entry it writes a half-filled word and rounds
the running count up to an even number. An entry covers 16 row groups, so it
holds at most 16 high slices and a slot needs at most 256 of the ring.

The loader writes a bitmap entry after its 16th row group, or at the end of the
block's last group if that comes first. The bits of a missing group are zero.
A block with an odd G, and a block of K = 8, therefore closes its last entry,
and each block starts at entry 0 of its slot.


Operation
=========

A run processes a fixed number of blocks with one set of weights. You set it
up over the register port and then stream activations and take results. The
ports and registers are specified in the Baelo-BSA interface document.

#. Write WGT_BASE, then send the weights on the weight port while the engine
   is idle. A full set is 8G words per tile, sent in 32G beats.
#. Write GROUPS (G) and BLOCKS, then write CTRL.RUN.
#. Send BLOCKS blocks of 8G beats on the activation port.
#. Take 16 x COLS result beats per block from the result port. The run ends
   when the last beat of the last block is taken, and STATUS.DONE is set.

G and BLOCKS are taken from the registers when the run starts and hold for the
whole run. The loader accepts exactly BLOCKS blocks and holds act_ready low at
every other time, including after reset and before CTRL.RUN. Writes to
GROUPS, BLOCKS and WGT_BASE while a run is active are ignored and flagged in
STATUS, so a run cannot see a change of its own parameters.

The weight port addresses its beats by a count that restarts at a write of
WGT_BASE, at an accepted CTRL.RUN and at a core reset. Each beat writes one
word into the weight SRAMs of a tile pair, and four consecutive beats write
the same word address, WGT_BASE plus the count divided by four, in all eight.
A second load without a new WGT_BASE therefore rewrites the same words. The
port is ready only while the engine is idle, out of reset and not in BIST, so
it does not meet the fetch units on a weight SRAM.

A group issues one low slice per row and one high slice for each row whose
high slice is nonzero, so it takes 8 to 16 cycles. In steady state, with
act_valid and res_ready held high, a block takes 8G + H cycles, where H is the
number of nonzero high slices in the block (256 to 512 cycles at K = 256), or
16 x COLS + 15 + L cycles if that is longer, where L (8 to 16) is the number
of slices in its last group. The second figure sets the pace at small G. The
unload of a block takes 16 x COLS cycles and overlaps the next block, but the
issue unit holds the next block's last group until that unload is done. At
COLS 8 such a block takes 151 to 159 cycles.

CTRL.CLEAR ends a run at once. The loader drops its slots, filled or still
filling, the issue unit and the fetch units stop, and the merge unit drops
pending unloads and the result beats that it has not yet presented. A beat
already presented on the result port stays there until it is taken, and it
counts toward no run. Register values stay and DONE is not set. The CLEAR
takes effect at one clk edge, at which RUNNING and act_ready fall. A result
beat taken at that edge is taken within the run: it counts in BLOCKS_DONE one
edge later and, if it is the run's last, sets DONE. The beat that the port
presents after that edge is the one held at CLEAR. The tiles are
not cleared, because the next run's first group loads the accumulators instead
of adding to them, so no partial sum of the cleared run can reach a result.


Units and pipeline
==================

Top-level units
---------------

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Module
     - Function
   * - bsa_loader
     - Takes the activation port, splits each row group into slices, writes
       the low store every second row group, packs nonzero high slices two to
       a word and writes the bitmap entries. It owns the slot fill state.
   * - bsa_issue
     - Reads the bitmap ahead, reads one slice per cycle from the stores and
       sends it down the broadcast. It starts the weight fetches and keeps the
       group parity that selects the weight bank.
   * - bsa_wgt_fetch (8)
     - One beside each weight SRAM. Loads the next group's eight weight words
       into the idle bank of its tile.
   * - bsa_wgt_port
     - Writes weight-port beats into the weight SRAMs, one word into each SRAM
       of a tile pair per beat.
   * - bsa_merge
     - Shifts the accumulators out of the tiles and drives the result port.
   * - bsa_regs, bsa_reg_cdc
     - The register file in the clk domain, reached from the reg_clk domain
       through a four-phase handshake.
   * - bsa_tap, bsa_mbist, bsa_mbist_collar (13)
     - IEEE 1149.1 TAP on tck, march C- sequencer on clk, and one collar per
       SRAM.
   * - Wrappers
     - bsa_sram_256x64, bsa_sram_64x28, bsa_icg, bsa_sync, bsa_reset_sync,
       bsa_clk_mux and bsa_lockup hold the macros, clock gates,
       synchronizers and test cells.

The input register of the loader is enabled only by the registered value of
act_ready, and the slicing, zero detect and skid buffer sit behind it. This
keeps the path from the act_data pins to the first flop free of logic.

Slice issue
-----------

For each group the issue unit sends, for r = 0 to 7, the low slice of row r and
then, if its bitmap bit is set, the high slice of row r. The high slice always
follows its low slice in the next cycle, without a gap. Gaps are only
allowed between rows. The bitmap is read ahead, so the issue unit knows each
group's slices several cycles before their store reads.

The issue unit has priority on the store SRAMs. A loader write that meets an
issue read is held and written in a later cycle. Each store SRAM is idle in at
least two of every four cycles, because the rows of a pair share a word, and
it sees a loader write at most every fourth beat, so a held write is written
within a cycle or two. At worst the loader stalls for a cycle, which its skid
buffer absorbs or which holds act_ready low for a cycle.

Broadcast timing
----------------

Let t0 be the rising edge of clk at which a slice is read from its store SRAM.
Every slice has the same latency:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Edge
     - Event
   * - t0
     - Store SRAM read
   * - t0+1
     - Issue output register (south centre)
   * - t0+2
     - Broadcast root register
   * - t0+3
     - Spine register in the middle channel
   * - t0+4
     - Tile input register, in all eight tiles
   * - t0+5
     - Tile product stage, using the weight bank contents before this edge
   * - t0+10
     - Accumulator and unload register written, at the latest, for a row
       whose last slice was read at t0
   * - t_last+11
     - Earliest start of the unload of a block whose last slice was read at
       t_last

A slice thus reaches the product stage of all tiles five cycles after its
store read, one cycle inside the limit of six. The broadcast carries
slc_valid, slc_data[31:0], slc_row[2:0], slc_high, slc_bank, slc_first_group
and slc_last_group.

Weight banks and fetch
----------------------

Each tile holds two banks of 8 words x COLS bytes in flops. The bank that a
slice multiplies with is given explicitly by slc_bank. The issue unit keeps a
group parity that toggles with each group it issues and sets slc_bank for all
slices of the group. The parity carries over from run to run, and only the
core reset returns it to 0, so the tile keeps no bank state of its own. CLEAR
and BIST entry point the parity away from the bank of the last slice that
reached the tiles, so the next preload never writes the bank in use and no
run can start on the wrong bank. At a CLEAR the slices and weight words
already read from the SRAMs still reach the tiles. BIST entry drops both at
the same edge.

While group g is in use, the fetch units load group g+1 into the other bank.
They read words 8((g+1) mod G)+i for i = 0 to 7, so the last group of a block
fetches group 0 for the next block. With t0 the store read of group g's first
slice, word i is written at edge t0+4+i. Word 0 is written at t0+4, after the
last product of group g-1 has been taken, and word 7 at t0+11. The earliest
first slice of group g+1 is read at t0+8 and multiplied at t0+13, so word 7
has one cycle to spare. The fetch start reaches the eight fetch units through
register pipelines of equal latency, so the writes land on the same edge in
every tile, including the north row about 430 um from the issue unit.

At run start the fetch units first load group 0 into the bank that the run's
first group will use, and the first store read waits until word 7 of that
preload is written.

The bank swap is counted, not handshaken, so both latencies are fixed in the
RTL. In simulation each tile checks both ends of the write window: no weight
write goes into the bank of the slice in its input register, and all eight
words of a bank have been written before a new group starts using it.

Tile datapath
-------------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Stage
     - Function
   * - Input register
     - Captures the broadcast at t0+4.
   * - Product stage
     - Forms 8 x COLS products of a 4-bit nibble and an 8-bit weight and
       starts their compression.
   * - Column reduction
     - Completes each column sum S_c (15 bits, two's complement).
   * - Shift
     - Shifts the column sum left by 4 for a high slice (one shifter per
       column).
   * - Pre-add
     - Adds the low sum of row r to the high sum of the same row that arrives
       in the next cycle, giving one update U per row and group.
   * - Accumulate
     - acc[r][c] is loaded with U in the block's first group
       (slc_first_group) and gets U added in each later group. In the
       block's last group (slc_last_group) the result is also written into
       the unload register.

The accumulate is the only loop. After the pre-add, two updates of one row
are at least eight cycles apart. The unload register holds 8 x COLS entries
of 24 bits, entry r x COLS + c for acc[r][c]. The top shifts it out one entry
per shift while the next block accumulates. The issue unit holds the last
group of block b+1 until the unload of block b is done, so the capture of one
block and the shifting of another do not overlap.


Memories
========

All memories are ASAP7 fakeram macros behind the project's wrappers. The
kit's 256x64 simulation model ORs writes and the 64x28 has none, so the
project provides its own models, in which read data changes only at an enabled
read and a write overwrites the word.

.. list-table::
   :header-rows: 1
   :widths: 16 18 8 16 20 22

   * - Memory
     - Macro
     - Count
     - Size (um)
     - Written by
     - Read by
   * - Low store
     - fakeram_256x64
     - 2
     - 16.72 x 42.00
     - loader
     - issue unit
   * - High store
     - fakeram_256x64
     - 2
     - 16.72 x 42.00
     - loader
     - issue unit
   * - Bitmap
     - fakeram7_64x28
     - 1
     - 14.63 x 6.00
     - loader
     - issue unit
   * - Weight store
     - fakeram_256x64
     - 8
     - 16.72 x 42.00
     - weight port
     - fetch unit of its tile

In BIST mode all 13 memories belong to the BIST collars.

The stores are sized for four slots at the largest depth:

* Low store: 4 slots x 256 row groups x 32 bits = 32,768 bits, which is
  2 x 256 x 64 bits.
* High store: a dense block has 256 high slices, so the same 32,768 bits hold
  four dense blocks. Rounding an entry's count up to even never takes it
  past 16, so a slot still needs at most 256 slices.
* Bitmap: 4 slots x 16 entries = 64 entries. An entry needs 16 bits of flags
  and a count that covers the 1,024-slice ring, given 12 bits to fill the 28.
* Weight store: 256 input channels x 8 columns x 8 bits = 256 x 64 bits per
  tile.

Four slots fill the low store exactly, and they let the loader fill up to
three blocks ahead of the one being issued.


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 12 26 20 42

   * - Clock
     - Period
     - Setup / hold uncertainty
     - Domain
   * - clk
     - 0.9434 ns (func, bist), 10 ns (shift, capture)
     - 30 ps / 8 ps, 200 ps / 8 ps in shift and capture
     - Tiles, stores, loader, issue, fetch, weight port, merge, register
       file, BIST
   * - reg_clk
     - 4 ns
     - 80 ps / 8 ps
     - Register port side of bsa_reg_cdc
   * - tck
     - 20 ns
     - 400 ps / 8 ps
     - TAP

The three clocks are asynchronous to each other, and each may run at any
frequency up to its nominal one, in any ratio to the others. The TAP's
updates of MODE and MBIST_CTRL must then reach clk at least three clk cycles
apart, because each crosses as a level and a level that changes twice within
that time is not seen. Each crossing carries a
level that is held by a handshake or a mode bit that changes rarely, through a
two-flop synchronizer (bsa_sync). The register address, write data and read
data are held stable by the handshake while they cross.

In scan mode bsa_clk_mux clocks the reg_clk domain from clk, so that one scan
clock reaches every scanned flop.


Resets
======

Each clock domain has its own active-low reset: rst_n for clk, reg_rst_n for
reg_clk and trst_n for tck. rst_n and reg_rst_n are asserted asynchronously
and released through bsa_reset_sync in their own domain, two edges after the
pin rises. Every other register, except the TAP's and the three port
registers below, has a synchronous reset or none, because the ASAP7 scan
flops have no reset pin, so the clock must run while its reset is asserted. Hold rst_n and reg_rst_n low for at least four cycles of their
clocks, in every mode, scan modes included. The tiles take the synchronized core reset on their rst_n pin.

The TAP is reset by trst_n directly, without tck, as IEEE 1149.1 requires. Its
flops (DFFASRHQNx1, not scanned) are cleared asynchronously, and the
controller follows TMS from the first tck edge after trst_n rises.

No port accepts a transfer while the logic behind it is in reset. act_ready,
wgt_ready and res_valid are each driven by a port register of its own at the
top, which drives nothing but its port:

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Register
     - Copies
     - Next value
   * - act_ready_port
     - u_loader.act_ready
     - act_ready_next and not hold_next
   * - wgt_ready_port
     - u_wgt_port.wgt_ready
     - wgt_ready_next and not hold_next
   * - res_valid_port
     - u_merge.res_valid
     - res_valid_next and not hold_next

Each unit gives the next value of its own handshake register, its reset
included, and the BIST sequencer gives hold_next, the next value of the BIST
hold. A port register therefore holds its unit's handshake register ANDed with
the BIST hold, and it falls at the edge at which the hold rises, one edge
before the unit enters reset. rst_n clears the port registers asynchronously
(DFFASRHQNx1, not scanned), so the ports drop within the cycle in which rst_n
is asserted, and no transfer happens at the next edge. Their release needs no
synchronizer, because in func and bist the units are in reset at the first
two edges after rst_n rises and every next value is 0 there. In scan modes the
synchronizers pass rst_n through, and a pulse shorter than a cycle would clear
a port register while its unit kept its handshake register, which the
four-cycle minimum rules out. reg_ack never rises while the
core is in reset.

Each of these outputs is launched by one register, so the single clock to
output arc of the hand-off Liberty view describes it. In release 1.0 the
ports were the handshake registers ANDed with the synchronized core reset and
the BIST hold, so each output had three launch registers, and the latest path
ran from the reset synchronizer's last stage through the net of the core reset
tree. The Liberty check of that release (make handoff-liberty-check, run record
closure_07_release) read the earliest clock to output of res_valid, with the
5% derate, 297.0 ps sooner than the view's arc at the slow corner and
206.6 ps sooner at the fast corner.

rst_n alone
-----------

A core reset in the middle of a run ends it. The loader's slots, the issue
unit, the fetch units and the merge unit return to their reset state. Result
beats not yet taken are lost, including a beat already presented on the
result port. The registers return to their reset values (GROUPS 32, BLOCKS 1,
WGT_BASE 0, BLOCKS_DONE 0, STATUS idle), the group parity returns to 0 and the
weight-port beat count restarts. A running BIST stops and its status is
cleared.

The SRAMs and the tiles' weight banks are not cleared. Weights that you
loaded before the reset are still in the weight store and are used by the
next run. The TAP and its MODE are not affected, so a block that was in BIST
mode stays held after the core reset ends.

A register access that overlaps a core reset still completes on the port, and
reg_ack rises once the core has left reset, if not before. Whether its write
takes effect before the reset, after it, or both is not defined. Write the
registers again after a core reset, and do not let a CTRL write overlap one.

reg_rst_n alone
---------------

A reset of the register port clears only the reg_clk side of the handshake.
The run, the registers and the other ports are not affected. An access in
flight is abandoned, and whether its write took effect is not defined. reg_ack
is low from the first reg_clk edge after reg_rst_n is asserted. After the
release, a new request is served once the core has closed the abandoned
access.

trst_n alone
------------

A TAP reset puts the controller in Test-Logic-Reset with IDCODE in the
instruction register and MODE functional. In functional mode nothing else
changes, and a run continues undisturbed. In BIST mode it stops the BIST and
returns the SRAMs and the functional units, as any exit from BIST does. In
scan mode it ends scan mode, and you must then reset the core.

Entering Test-Logic-Reset through TMS (five tck edges with TMS high) has the
same effect.


Modes
=====

The TAP's MODE register selects the mode. scan_en is a top port.

.. list-table::
   :header-rows: 1
   :widths: 12 12 12 14 50

   * - Mode
     - MODE
     - test_mode
     - scan_en
     - Clocks and use
   * - func
     - 00
     - 0
     - 0
     - clk at 1.06 GHz. Normal operation.
   * - bist
     - 01
     - 0
     - 0
     - clk at 1.06 GHz. The functional units are held in synchronous reset
       and the collars own the SRAMs.
   * - shift
     - 10
     - 1
     - 1
     - clk at 100 MHz, also clocking the reg_clk domain. Reset synchronizers
       bypassed.
   * - capture
     - 10
     - 1
     - 0
     - As shift.

The MODE value 11 is treated as functional. test_mode drives the test enable
of the clock gates, so all gated clocks run in scan. The tiles have the modes
func, shift and capture. In bist they sit idle in their functional state.

While MODE is BIST the loader, issue unit, fetch units, weight port, merge unit
and run state are held in synchronous reset with act_ready, wgt_ready and
res_valid low, and STATUS.BIST reads 1. A run in progress ends without DONE,
its slots are emptied and a presented result beat is withdrawn. The hold
takes effect at one clk edge, at which RUNNING, act_ready, wgt_ready and
res_valid fall. A result beat taken at that edge is taken within the run, so
a run whose last beat it is ends with DONE set. CTRL.RUN is
ignored and flagged. The march test overwrites all SRAMs, so you must load
the weights again after BIST.

Treat scan as a static mode. Enter and leave it with rst_n and reg_rst_n
asserted, hold trst_n high throughout (a TAP reset ends scan mode), and reset
the core after leaving it. In scan the reset synchronizers pass the reset pins
straight through, so hold rst_n and reg_rst_n high while shifting.


Test
====

Scan
----

Every flop except those of the TAP, of the reset synchronizers and the three
handshake port registers is scanned.
Each tile has four chains (scan_in[3:0] to scan_out[3:0]). The block boundary
has 16 chains, and chain c (0 to 15) runs from scan_in[c] through a top
segment and a lockup latch into chains 2(c mod 2) and 2(c mod 2)+1 of tile
c/2 (rounded down), then to scan_out[c]. The top segments are sized so that
all 16 chains are within 2% of each other.

Chains are stitched by placement after global placement. A lockup latch
(bsa_lockup, DLLx1) is placed wherever a chain passes between clock trees,
from the top tree into a tile's tree and from the reg_clk domain's tree into
the clk tree. The two stages of a synchronizer stay consecutive in their
chain, so a first stage drives nothing but its second stage.

The scan flops (SDFH) have only a QN output, so each flop inverts the chain.
A chain with an odd number of flops returns scan_in inverted at scan_out. The
chain definitions give each chain's length and polarity.

Memory BIST
-----------

A TAP instruction starts all 13 collars in parallel on clk at speed. Each
collar runs march C- over the address range of its memory (256 words, or 64
for the bitmap), with local expected data, comparison and first-fail
capture. March
C- makes ten accesses per address, so a test takes about 2,600 clk cycles.
The status gives done, pass, and the failing memory and address, read through
the TAP.

Leaving BIST mode, by a MODE change or a TAP reset, stops the sequencer and
returns the SRAMs to the functional units. An abort through MBIST_CTRL stops
the sequencer and keeps the mode.

TAP
---

The TAP follows IEEE 1149.1 with a 4-bit instruction register and the
instructions BYPASS, IDCODE, MODE, MBIST_CTRL and MBIST_STATUS. The block has
no boundary-scan register because its ports are not chip pins.


Floorplan and clocking
======================

.. code-block:: text

                        north edge: res_*
   +-----------------------------------------------------------------+
   | merge, output FIFO        [W4]     [W5]     [W6]     [W7]       |  SRAM row
   |                                                                 |
   |  +--------+   +--------+   +--------+   +--------+              |
   |  |   T4   |   |   T5   |   |   T6   |   |   T7   |   north row  |
   |  +--------+   +--------+   +--------+   +--------+   (R0)       |
 W |  ==== middle channel 12 um: broadcast spine, clock trunk ====   | E
 e |  +--------+   +--------+   +--------+   +--------+   south row  | a
 s |  |   T0   |   |   T1   |   |   T2   |   |   T3   |   (MX)       | s
 t |  +--------+   +--------+   +--------+   +--------+              | t
   |                                                                 |
   | [W0]  [L0] [L1]  [W1]  [B]  [W2]  [H0] [H1]  [W3]               |  SRAM row
   | loader, issue, broadcast root, weight port, BIST                |
   +-----------------------------------------------------------------+
                 south edge: act_*, wgt_*, clk, rst_n

   reg_*, TAP on the west edge          scan ports on the east edge
   T tile, W weight SRAM, L low store, H high store, B bitmap

Tiles
-----

A tile has about 26,000 cells, of which about 4,700 are scan flops. Its flops
are mostly the weight banks (2 x 8 x COLS x 8 bits), the accumulators and the
unload register (8 x COLS x 24 bits each), 4,096 bits at COLS = 8, plus the
pipeline registers. The plan's estimate of about 4,000 um2 of cells at 58%
utilization gave a square of about 84 x 84 um.

The outline is computed from the synthesized area by the floorplan hook, not
typed in. The first synthesis gave 23,031 cells and 3,502.3 um2 (run record
tile_01_placement). At 58% this needs 6,038 um2 of core, a square of side
77.7 um, which is rounded up to whole steps of 2.16 um (eight rows, so that a
mirrored copy keeps its rails on the same tracks). The core is therefore
77.76 x 77.76 um and the die, with 1.08 um on every side, 79.92 x 79.92 um.
Synthesized cells fill 57.9% of that core. The outline is frozen with the
RTL at commit a4dfa9b: the tile's die is 79.92 x 79.92 um (6,387.2 um2) with
a core of 77.76 x 77.76 um.

The broadcast, clk, rst_n and scan pins are on the tile's inner edge, which
faces the spine. The weight inputs and the unload port are on the outer edge,
beside the tile's weight SRAM. The tiles are placed R0 in the north row and MX
in the south row, so both rows face the spine.

Top
---

The array is 4 x 79.92 + 3 x 11.88 = 355.3 um wide. Channels between tiles
are 11.88 um (eleven site rows of 1.08 um), just under the 12 um that the
requirements allow. The two tile rows and the middle channel are
2 x 79.92 + 11.88 = 171.7 um high. Each SRAM row is a band of 42 um macros
with 6.48 um of clearance toward the tiles, a 21.6 um logic band lies at the
south edge and a 19.44 um band at the north edge, and 8.64 um at the west and
east edges holds the register port, the TAP and the scan ports. With a
2.16 um margin all round and the sides rounded up to whole sites and rows,
the die is 376.92 x 314.28 um (run record top_01_placement), slightly under
the plan's 390 x 320 um because the tile came out smaller than estimated.
This die, 118,458 um2, is frozen with the RTL at commit a4dfa9b, since it
follows from the tile's outline at 58% utilization.
The top's own cells fit in the logic bands, the channels and the space
between the macros, at about 6% of the free area.

Each weight SRAM sits beside the outer edge of its tile. The low and high
store SRAMs and the bitmap are in the south row, next to the loader and issue
unit. No two SRAMs abut. The SRAMs are placed R0 or MY so that their M4 pins,
which are on one vertical edge, face the logic that drives them. They are
never rotated by 90 degrees. The south row's unload buses cross the north row
on M7, with a register in the spine channel.

Every port net, the clocks and resets included, reaches exactly one cell, and
that cell stands within 20 um of the pin: the port buffer of an input or an
output, a tie cell for a constant output, or a buffer added at the pin in front
of the logic wherever the logic lies farther. You therefore see at each pin the
capacitance and drive of one cell. The figure follows from the kit's estimate
for signal wire (0.173 fF/um and 0.032 kOhm/um): 20 um adds at most 3.5 fF to
the 0.52 fF of a BUFx2 or BUFx4 input and about 1 ps of wire delay, so that an
input pin stays under half of the 10 fF that an output is given, and the port
budgets are spent inside the block. The supply ports are the only exception.

The register port's crossing and read-data registers, its reset synchronizers
and clock mux, and the TAP are fenced in the south band's west end, a region of
38.88 x 20.5 um beside the west pins, so that the register port's 2.0 ns paths
and the TAP's 8 ns paths run between neighbouring cells. The fence finds its
cells by their instance names. It is exclusive, so the logic around its
members stands at its edge. The tiles have no such rule, and their pin
distances are given in the integration notes.

Clock tree
----------

One tree is built from clk at the south centre. A trunk runs north through
the centre channel, between the second and third tile columns, to the middle
channel, where an H-tree on M6 and M7 under a non-default rule reaches the
tiles. Each tile's clk pin is driven early by the tile's insertion delay, so
that the tile's flops are clocked at the same time as the top's. The tree
builder sees the clk pin as a sink without that delay, so the pins are hung on
the register tree once it is built, at the tap whose arrival plus the tile's
insertion delay at the slow corner (226 ps in the tile's sign-off) meets the
mean arrival at the top's registers.

The SRAM clock pins are on the register tree, tapped about 50 ps ahead of the
flops that drive them. The 924 SRAM inputs need about 50 ps of hold at every
corner, which would otherwise cost several hold buffers each. The read paths
gain the same 50 ps, and the short paths into the SRAMs pay it. The lead is
set at the slow corner (100 ps), where it is about twice what it is at the
fast corner. A tap is chosen by how far its arrival lies from the target, plus
0.5 ps for each um to the pin, so that an early tap 100 to 200 um away wins
over a near one that misses the lead. The register domain's test clock is
hung in the same way, so that in scan the domain is clocked with the core
registers.

Every clock pin that is joined to a tree after it is built (the SRAMs, the
lockup latches beside the tiles' ``scan_in`` pins, the register domain's test
clock) and every tile clk pin further than 60 um from its driver is reached
over a buffered branch: a buffer at the tap and repeaters no more than 60 um
apart, so that no clock pin hangs on a long unbuffered wire. A repeater whose
place on the line lies over a tile or an SRAM is moved 1 um outside the
macro's nearest edge, which lengthens the segments on both sides: one lockup
branch of 100.7 um took its single repeater 23 um off the line, drove
segments of 72 and 74 um and read 62.5 ps at the typical corner (run record
closure_06_release_runs, fourth start). The longest segment of the moved path
is therefore split at its middle until none is longer than 60 um, and the
tap's score counts the added repeaters into the arrival at the pin. The same rule
holds for the nets that the tree builder makes: any sink of a tree net further
than 60 um from the net's driver gets repeaters along the line to it, no more
than 60 um apart, with no buffer at the driver, so that the repeater's delay
about cancels the wire's it saves. Without it, the register domain's reset
synchronizer hung on a 94 um leaf wire and read 103 ps of clock slew. A load
that is one of the tree's own buffers gets repeaters beyond 60 um of route as
well: at 100 um, a global route of the top's tree left 63 of its pins over
60 ps at the typical corner, and at 60 um 25 (run record
closure_09_release_1_1). A macro's clock pin (an SRAM or a tile) is driven by
a BUFx24 with repeaters no more than 30 um apart, and its tap is scored with
the repeaters of that reach.

A tree net whose slowest load reads more than 55 ps at the slow corner on the
placement estimate gets a twin of its driver beside the driver, fed from the
same net, and the twin takes the loads on one side of the median of their
longer spread. The level-5 nets of the register tree drive up to 18 BUFx24
leaf buffers, whose inputs take most of the net's capacitance; one with twelve
loads read 89 ps at global route before the split. Both halves keep the
driver's stage count, so the arrivals move by a few ps only.

Every such length is measured along a route around the macros, since the top's
wires cross a tile only on M7. Where both L-shaped routes from the driver to the
load cross a tile or an SRAM, the route goes over one or two corners of that
macro, 1 um outside it, and the repeaters are spread along that route. On
release 1.0 a tree buffer above the north tile row drove three leaf buffers in
the spine channel below it over about 200 um of routed wire, for a line of
95 um, and they read 211 ps of transition at the fast corner.

Every pin of every clock tree (sinks, the tree's own buffer and inverter inputs,
clock gates, the SRAMs' and the tiles' clock pins) must stay at or below 60 ps
of transition at the typical corner. The slow and fast figures are recorded too.

The input ports' first registers (``act_*``, ``wgt_*``, ``res_ready``) have a
hold budget of 0 from the mean arrival of the registers. On release 1.0 these
leaves arrived up to 58 ps after the mean at the fast corner, so each
activation input took four or five hold buffers, whose delay at the slow
corner left ``act_data[32]`` with 2.0 ps of setup. A leaf net that clocks such
registers later than the mean is moved up one level of the tree, its input
joining the net above its parent buffer, as long as no moved leaf's earliest
register then stands more than 38 ps ahead of the mean, measured again after
each move. Sign-off allows the port registers 5% of the period (47.2 ps) each
side of the mean. The moves come before the SRAM, lockup and tile branches are
tapped, since those branches load the tree and move the mean. On the 1.1
build's tree no move stayed within the bar, and the port registers stood
within about 25 ps of the mean without them (run record
closure_09_release_1_1).

The tree builder puts sibling buffers and its balancing loads on one branch
point, and legalization then stacks them in adjacent rows, which share their
supply rails. Three BUFx24 stacked so at the end of an SRAM channel drew the
top's local drop on VSS to 15.6 mV, over the top's 2.1% share. After the tree
is built, every BUFx16 or BUFx24 clock buffer within 2 um of another is moved
along its row by a multiple of the 5.4 um M5 strap pitch before the taps are
joined. On that layout an own probe of the local drop (``make
top-cluster-drop``, timer power with default activity, M9 as the source) read
14.3 mV before the move and 10.4 mV after, at the same point, and sign-off of
the next clean build read 1.29% on VSS (run record closure_06_release_runs).

Power
-----

The tiles have M1 and M2 rails and M5 and M6 straps, with their power pins on
M6. The top joins them with M7 straps and carries power on M8 and M9 from a
VDD/VSS bump array at a 50 um pitch over the whole block. Sign-off takes the
bumps as source points spread over each pad's footprint on the M9 straps.

The south SRAM row holds nine macros at 5 mW in a band of about 390 x 50 um,
which is 2.3 W/mm2 from the macros alone. M8 and M9 are therefore widened over
both SRAM rows, and IR drop is checked from the first floorplan on.

Each SRAM takes its supply on M4 stripes across the macro, crossed by M5
straps at a 2.7 um pitch. The bitmap SRAM (64 x 28) draws about as much as
a weight SRAM through a seventh of the area, so it has a grid of its own:
M5 straps at 0.9 um, M6 at 0.768 um and M7 at 2.16 um, joined to the M8
straps above it. ``make top-sram-drop`` compares the drop at each SRAM with
only the SRAMs drawing.

Routing
-------

Tiles route signals to M6 and the top to M7. M8 and M9 carry only power.


Sizes and margins
=================

Port budgets
------------

Budgets count from the mean clock arrival at the port registers. They apply in
modes func and bist, and the TAP's in every mode.

.. list-table::
   :header-rows: 1
   :widths: 22 16 62

   * - Path
     - Budget
     - Time left inside the block
   * - act_data, act_valid in
     - 613 ps
     - 943.4 - 613 - 30 = 300 ps. Flop setup (36 to 44 ps), clock skew and
       the 5% derate leave about 220 ps from pin to first flop.
   * - act_ready out
     - 613 ps
     - 300 ps less derate and skew, about 255 ps from clock to pin.
   * - wgt_* in and out
     - 425 ps
     - 943.4 - 425 - 30 = 488 ps, about 410 ps after setup and derate.
   * - res_* in and out
     - 470 ps
     - 943.4 - 470 - 30 = 443 ps.
   * - reg_* in and out
     - 2.0 ns
     - 4,000 - 2,000 - 80 = 1,920 ps.
   * - tms, tdi in
     - 8 ns
     - 20 - 8 - 0.4 = 11.6 ns.
   * - tdo out
     - 8 ns
     - tdo changes on the falling edge of tck, which leaves
       10 - 8 - 0.4 = 1.6 ns from that edge to the pin.

The activation budget is the tightest because the scratchpad's distribution
network lands at the pins unregistered. That is why act_data and act_valid go
straight into a register and act_ready is a register output.

Tile margins
------------

The tile aims at +10 ps of setup at the slow corner and +5 ps of hold at the
fast corner, above sign-off's limits of 0 ps, because flat timing at the top
reads hold inside a tile 4 to 6 ps worse than the tile alone. The routed tile
is brought there by an ECO that only swaps threshold-voltage flavours, so that
its wires stay as routed: faster flavours on the paths short of 10 ps of
setup, slower ones at the endpoints short of 5 ps of hold. The ECO reads the
tile's own extraction, which equals sign-off's, so its last figures are
sign-off's. Release 1.1's ECO stopped at 5 and 3 ps.

Tile boundary hold
------------------

A tile's unload outputs are captured by the merge unit's registers at the top.
Hold there is met when the data's delay from the tile register's clock to the
merge register's D covers the clock skew S between the two registers plus the
hold time, the 8 ps of hold uncertainty and the error E of the tile's Liberty
view against flat timing, less the common clock path's credit.

On the worst such path of ``top_07_rebuild`` at the fast corner, the tile's
register was clocked at 250.8 ps and the merge register at 385.0 ps, so S was
134.2 ps. The data took 133.2 ps, 64.5 ps inside the tile to its pin and
68.7 ps in the top's wire and repeater, against 142.1 ps required, which is
the flat-timing miss of 8.8 ps (run record top_08_clock_trials). E is about
5 ps there (the top's sign-off read -3.9 ps on the same path).

The tile's unload outputs keep an output delay of -min 0, so the tile only
guarantees that they change after its own mean clock arrival plus the 8 ps
uncertainty, and it gives 52 ps or more at the fast corner (output hold
+44 ps in the sign-off runs of tile_08_rebuild and closure_02_tile_rebuild).
The boundary's budget is carried by the top, which must keep S under the
data's delay less about 15 ps, about 115 ps on that path. The tree builder
left 134 ps, because it hung the tile's clk
pin 62 ps early and the merge register behind a 95 um leaf wire 72 ps late.
The tiles' clk pins are therefore hung where the tiles' registers meet the
top's mean, which leaves S at the merge registers' own lateness, and the top's
ECO repairs the rest with a 10 ps hold margin on the view's reading. A larger
tile budget would cost hold buffers on every unload output of every tile for a
skew that the top's tree sets. In the release run (``closure_07_release``)
flat timing reads the worst hold out of the tiles at +14.4 ps at the fast
corner, on the unload of ``u_tile7`` into ``u_merge.north_unload_q[88]``.

The ECO repairs against the extraction of the routed database, but
``repair_timing`` estimates each net on which it tries a change and keeps that
estimate when it takes the change back. On the fourth clean start's top, a
merge register's scan input read +14.1 ps of hold in the ECO session on such
an estimate (17.1 fF against 8.5 fF extracted), got no buffer and read
-11.1 ps at sign-off. After its repair the ECO therefore reads the extraction
again for every net whose pins did not change, and each endpoint still below
half the hold margin gets an HB4xp67 in front of its pin, up to three, where
its setup slack exceeds 120 ps.

The top's ECO also repairs setup to 5 ps. A resize reads its changed nets on
the placement estimate, which hides a path whose delay lies in its wires: on
the routed base of commit 5b04089 the BIST write data of ``u_sram_weight4``
read -19.3 ps, with two wires of 87 and 72 ps, and a resized buffer read
+5.9 ps in the ECO and -23.0 ps once routed (run record closure_07_release).
So every net of a path short of the setup margin whose extracted wire takes
more than 40 ps to a load gets a BUFx12f halfway along it first; on the same
base sign-off then read setup +1.1 ps and hold +4.3 ps. In the release run the
write data read +10.7 ps (with the hand-off func mode file), and the worst
setup path (+2.01 ps) was the activation input ``act_data[32]`` into the
loader.

No Liberty limit holds a top-level port, so neither repair nor sign-off
measures the transition that an output drives into its 10 fF load. The
register port's output buffers sit beside their registers, about 135 um from
the west edge, and seven ``reg_rdata`` pins read up to 431 ps at the slow
corner in the third start of closure_07_release. The top's ECO therefore puts
a BUFx12f halfway between the driver and the pin of every output port whose
transition exceeds 320 ps less the 10% slew margin, and the project's own
check (``make own-port-slew``) holds every output port to 320 ps.

Core paths
----------

The period is 943.4 ps with 30 ps of uncertainty and a 5% OCV derate. The
SRAMs have only a typical view, so they take a 10% derate, and their 218 ps
clock to data and 50 ps setup are estimates. About 12 to 14 gate levels fit
between flops. The product and column reduction are split over two stages,
and the accumulate (a 24-bit add with an 8:1 row select) fits in one.

A repeated M4 wire costs about 0.55 ps/um at SS, so one broadcast stage can
span about 300 um. The longest stage, from the spine register to the farthest
tile pin, is about 170 um.

IR drop
-------

The limit is 3% per rail at 1.25 times the power of the dense workload (every
high slice set, all tiles busy, each SRAM at 5 mW). Static drop scales with
current, so the limit is 3% / 1.25 = 2.4% at the workload's power. The
drops of the tile grid and the top grid add, so the limit is shared as 0.3% in
the tile and 2.1% at the top.

Arithmetic widths
-----------------

A column sum of eight products of a 4-bit nibble and an 8-bit weight is at
most 8 x 15 x 128 = 15,360 < 2^14 in magnitude, so it fits 15 bits. The
update of one row and group is at most 8 x 255 x 128 = 261,120 < 2^18, so it
fits 19 bits. The accumulator holds at most 256 x 255 x 128 = 8,355,840 < 2^23
in magnitude, so 24 bits hold any result without overflow.


Sizing
======

COLS, the number of output columns per tile, sets the size of the block. It
is 8 in the plan, and any value from 6 to 8 is accepted. COLS is chosen from
the first synthesis as the value whose cell counts come nearest to 26,000 per
tile and 16,000 at the top, and it is set in rtl/bsa_config.vh. The outline is
then derived from it and frozen at RTL freeze (commit a4dfa9b). Tile cells scale almost
linearly with COLS, since the products, weight banks, accumulators and unload
register all grow with it.

Each synthesis that decides COLS adds a row to the table below with its
measured counts. The reports behind the figures are in the runs records.

.. list-table::
   :header-rows: 1
   :widths: 22 10 22 22 24

   * - Source
     - COLS
     - Cells per tile
     - Top cells
     - Placed cells in total
   * - Plan
     - 8
     - about 26,000
     - about 16,000
     - about 224,000
   * - First synthesis and placement (tile_01_placement, top_02_placement)
     - 8
     - 23,031 synthesized, 22,589 placed
     - 20,483 synthesized, 21,088 placed
     - 201,800 (8 x 22,589 + 21,088)
   * - Release run, routed (closure_07_release)
     - 8
     - 23,031 synthesized, 27,512 placed
     - 20,462 synthesized, 25,421 placed
     - 245,517 (8 x 27,512 + 25,421)

COLS stays at 8. The tile came out 11% under its 26,000 cells at the largest
accepted COLS, and 7 or 6 columns would take it further away (about 20,200
and 17,300 cells, scaling the column logic). The top came out 28% over its
16,000 cells. Most of the excess is in the eight weight fetch units (about
650 cells each), the loader (about 3,300) and the merge (about 2,100), and no
function was cut or added to move either count. Taps and end caps are not
counted. The routed counts of the release run hold the clock tree, the repair and
hold buffers and the ECO's cells as well (sign-off figure ``placed_cells``).
