===================
Baelo-BSA interface
===================

Baelo-BSA is reached through three valid/ready data ports on clk (activations
in, weights in, results out), a four-phase register port on reg_clk and an
IEEE 1149.1 TAP on tck. The data ports carry whole blocks in a fixed order,
the register port sets up and starts a run, and the TAP selects the test mode
and runs the memory BIST.


Top-level ports
===============

Budgets are the delays outside the block, counted from the mean clock arrival
at the port registers. They apply in modes func and bist, and the TAP's in
every mode. The minimum delay outside the block is 0. Every input, clocks
included, is driven by a BUFx4_ASAP7_75t_L, and every output drives 10 fF. The
resets are asynchronous and have no budget.

Activation port (south edge)
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 8 10 48

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Meaning
   * - act_valid
     - in
     - 1
     - clk
     - 613 ps
     - act_data holds a beat.
   * - act_ready
     - out
     - 1
     - clk
     - 613 ps
     - The engine takes the beat at this edge.
   * - act_data
     - in
     - 64
     - clk
     - 613 ps
     - One row group. Byte i is input channel 8g+i of the beat's row.

Weight port (south edge)
------------------------

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 8 10 48

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Meaning
   * - wgt_valid
     - in
     - 1
     - clk
     - 425 ps
     - wgt_data holds a beat.
   * - wgt_ready
     - out
     - 1
     - clk
     - 425 ps
     - The engine takes the beat at this edge.
   * - wgt_data
     - in
     - 128
     - clk
     - 425 ps
     - One weight word for each SRAM of a tile pair.

Result port (north edge)
------------------------

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 8 10 48

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Meaning
   * - res_valid
     - out
     - 1
     - clk
     - 470 ps
     - res_data holds a result beat.
   * - res_ready
     - in
     - 1
     - clk
     - 470 ps
     - The receiver takes the beat at this edge.
   * - res_data
     - out
     - 96
     - clk
     - 470 ps
     - Four 24-bit results in two's complement.

Register port (west edge)
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 8 10 48

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Meaning
   * - reg_req
     - in
     - 1
     - reg_clk
     - 2.0 ns
     - Access request.
   * - reg_write
     - in
     - 1
     - reg_clk
     - 2.0 ns
     - 1 for a write, 0 for a read.
   * - reg_addr
     - in
     - 8
     - reg_clk
     - 2.0 ns
     - Byte address of the register.
   * - reg_wdata
     - in
     - 32
     - reg_clk
     - 2.0 ns
     - Write data.
   * - reg_ack
     - out
     - 1
     - reg_clk
     - 2.0 ns
     - Access done.
   * - reg_rdata
     - out
     - 32
     - reg_clk
     - 2.0 ns
     - Read data, valid while reg_ack is high after a read.

TAP (west edge)
---------------

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 8 10 48

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Meaning
   * - tck
     - in
     - 1
     - 
     - 
     - Test clock, 50 MHz.
   * - trst_n
     - in
     - 1
     - 
     - async
     - TAP reset, active low.
   * - tms
     - in
     - 1
     - tck
     - 8 ns
     - Test mode select, sampled at the rising edge.
   * - tdi
     - in
     - 1
     - tck
     - 8 ns
     - Test data in, sampled at the rising edge.
   * - tdo
     - out
     - 1
     - tck
     - 8 ns
     - Test data out, changes at the falling edge.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 16 50

   * - Port
     - Dir
     - Width
     - Edge
     - Meaning
   * - clk
     - in
     - 1
     - south, centre
     - Core clock, 1.06 GHz (100 MHz in shift and capture).
   * - rst_n
     - in
     - 1
     - south, centre
     - Core reset, active low, asserted asynchronously.
   * - reg_clk
     - in
     - 1
     - west
     - Register port clock, 250 MHz, asynchronous to clk.
   * - reg_rst_n
     - in
     - 1
     - west
     - Register port reset, active low, asserted asynchronously.

Scan (east edge)
----------------

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 8 10 48

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Meaning
   * - scan_en
     - in
     - 1
     - clk
     - 3.0 ns
     - 1 to shift, 0 to capture.
   * - scan_in
     - in
     - 16
     - clk
     - 3.0 ns
     - Scan input of chain c on bit c.
   * - scan_out
     - out
     - 16
     - clk
     - 3.0 ns
     - Scan output of chain c on bit c.

The scan budgets apply in modes shift and capture, on the 10 ns scan clock. In
the RTL scan_out is tied low, and the chains are stitched by the flow.


Valid/ready transfers
=====================

The activation, weight and result ports follow one rule. A beat is transferred
at a rising edge of clk at which valid and ready are both high. Nothing else
moves a beat.

* act_ready and wgt_ready are register outputs and do not depend on act_valid
  or wgt_valid in the same cycle. They can fall without a transfer.
* The engine takes data only at a transfer, so a source may also drop its
  valid without one.
* Once res_valid is high, res_valid and res_data hold until the beat is taken,
  except at a core reset and on entry to BIST mode.
* res_ready is ignored while res_valid is low.

Activation port
---------------

A run takes exactly BLOCKS blocks of 8G beats, with G and BLOCKS as the
registers held them at CTRL.RUN. The blocks follow each other without a
marker. Beat n of a block (n = 0 to 8G-1) is row r = n mod 8 of group
g = n div 8, and act_data[8i+7:8i] is the activation of row r at input channel
8g+i, unsigned.

act_ready is low while any of these holds:

* no run is active (after reset, before CTRL.RUN, after the run ends, after
  CLEAR),
* all blocks of the run have been accepted,
* no block slot is free,
* the core is in reset,
* MODE is BIST.

It can also fall for a cycle while the loader waits to write a store SRAM
that the issue unit is reading. No beat is lost or reordered.

Weight port
-----------

The weight port writes the weight store of all eight tiles, one 64-bit word
into each SRAM of a tile pair per beat. Count the beats n from 0 after the last
restart. Beat n goes to tile pair p = n mod 4 at word address
(WGT_BASE + n div 4) mod 256:

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Bits of wgt_data
     - Weight SRAM
     - Word address
   * - 63:0
     - tile 2p
     - (WGT_BASE + n div 4) mod 256
   * - 127:64
     - tile 2p+1
     - (WGT_BASE + n div 4) mod 256

Word k of tile t holds the weights of input channel k. Byte c of the word is
the weight of output column t x COLS + c, as an INT8. With COLS below 8 the
upper bytes are stored and not used. A full set for G groups is 32G beats from
WGT_BASE = 0.

The count restarts at a write of WGT_BASE, at an accepted CTRL.RUN and at a
core reset, and it stays at 0 in BIST mode. It does not restart at the end of
a run or at CLEAR, and a CTRL write with RUN and CLEAR, which starts no run,
leaves it too. A second load without a new WGT_BASE write therefore rewrites
the same words from WGT_BASE.

wgt_ready is high only while the engine is idle (no run active), MODE is not
BIST and the core is out of reset. Every beat that the port accepts, including
one accepted while wgt_ready is still high after CTRL.RUN, counts before the
restart and is in the weight store before the run reads it.

Result port
-----------

A block gives 16 x COLS beats. Beat m of a block (m = 0 to 16 x COLS - 1)
carries row r = m div (2 x COLS), column c = (m div 2) mod COLS of the tiles
in row h = m mod 2 (south tiles 0 to 3 for h = 0, north tiles 4 to 7 for
h = 1). Lane j (res_data[24j+23:24j], j = 0 to 3) is the result of tile 4h+j,
which is output column (4h+j) x COLS + c.

.. list-table::
   :header-rows: 1
   :widths: 12 12 19 19 19 19

   * - Beat m
     - Row
     - Lane 0
     - Lane 1
     - Lane 2
     - Lane 3
   * - 0
     - 0
     - column 0
     - column COLS
     - column 2 COLS
     - column 3 COLS
   * - 1
     - 0
     - column 4 COLS
     - column 5 COLS
     - column 6 COLS
     - column 7 COLS
   * - 2
     - 0
     - column 1
     - column COLS+1
     - column 2 COLS+1
     - column 3 COLS+1
   * - 2 COLS
     - 1
     - column 0
     - column COLS
     - column 2 COLS
     - column 3 COLS

Blocks are returned in the order their activations arrived, and the beats of
one block are contiguous.


Register port
=============

Protocol
--------

The register port uses a four-phase handshake on reg_clk. All signals are
sampled at the rising edge of reg_clk.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Phase
     - What happens
   * - 1
     - You drive reg_write, reg_addr and reg_wdata and raise reg_req, and hold
       all four until reg_ack is high.
   * - 2
     - The engine registers the request, passes it to the clk domain through a
       two-flop synchronizer, performs the access in one clk cycle, and
       returns the acknowledge through a second synchronizer. reg_ack then
       rises. After a read, reg_rdata is valid from the same edge and holds
       while reg_ack is high.
   * - 3
     - You drop reg_req at any edge after you see reg_ack.
   * - 4
     - reg_ack falls once the engine has seen reg_req low and the clk side has
       closed the access. You raise reg_req again only after reg_ack is low.

A typical access, counted in reg_clk edges from edge n, at which reg_req is
first sampled high, and edge m, at which it is first sampled low:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Edge
     - Event
   * - n
     - reg_req is registered.
   * - n+1
     - The request enters the synchronizer toward clk.
   * - n+2 to n+3
     - The clk domain performs the access (about four clk cycles after n+1)
       and raises its acknowledge.
   * - n+5 to n+6
     - reg_ack rises, and reg_rdata is valid after a read.
   * - m+1
     - The request toward clk falls.
   * - m+4 to m+5
     - reg_ack falls.

The edges depend on the phase of the two clocks, so do not rely on a fixed
count. The access is complete in the clk domain before reg_ack rises, so a
following access sees its effect. reg_rdata is not defined outside a read's
acknowledge.

A request raised while the core or the register port is in reset waits, and
is served when both are out of reset.

Registers
---------

reg_addr is a byte address. Only the word addresses below are mapped. Every
other value, including one with bit 1 or 0 set, reads 0, and a write to it is
ignored and flagged.

.. list-table::
   :header-rows: 1
   :widths: 8 14 16 13 49

   * - Addr
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ID
     - RO
     - 0x42534101
     - Constant.
   * - 0x04
     - CTRL
     - W, bit 0 readable
     - 0
     - Bit 0 RUN: start a run. Bit 1 CLEAR: end the run at once. Reads
       RUNNING in bit 0.
   * - 0x08
     - STATUS
     - RO, W1C on bits 2 and 3
     - 0x2 (0x12 while MODE is BIST)
     - Bit 0 RUNNING, bit 1 IDLE, bit 2 DONE, bit 3 IGNORED, bit 4 BIST.
   * - 0x0C
     - GROUPS
     - RW
     - 32
     - Bits 5:0 G, 1 to 32. Depth K = 8G.
   * - 0x10
     - BLOCKS
     - RW
     - 1
     - Bits 15:0, blocks per run, 1 to 65535.
   * - 0x14
     - WGT_BASE
     - RW
     - 0
     - Bits 7:0, first weight-store word of the next load.
   * - 0x18
     - BLOCKS_DONE
     - RO
     - 0
     - Bits 15:0, blocks of the current or last run whose results have all
       been taken.

Unused bits read 0.

RUNNING is set by an accepted CTRL.RUN and cleared when the last result beat
of the run's last block is taken, by CLEAR, by a core reset and in BIST mode.
IDLE is its inverse. DONE is set only when a run ends with its last result
beat. BIST is set while MODE is BIST and the functional units are held.
Writing 1 to DONE or IGNORED clears it, unless the event that sets it happens
in the same cycle, in which case the flag stays set. DONE and IGNORED stay set
until you write 1 to them or reset the core. CTRL.RUN and BIST mode leave
them.

BLOCKS_DONE is cleared when a run starts, at a core reset and in BIST mode,
and it keeps its value at CLEAR.

Ignored writes
--------------

A write that the engine does not carry out leaves the registers as they were and
sets STATUS.IGNORED.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Write
     - Ignored when
   * - CTRL.RUN
     - RUNNING is set, or MODE is BIST.
   * - GROUPS
     - RUNNING is set, or the 32-bit value is 0 or above 32.
   * - BLOCKS
     - RUNNING is set, or the 32-bit value is 0 or above 65535.
   * - WGT_BASE
     - RUNNING is set.
   * - ID, BLOCKS_DONE, any unmapped address
     - Always.

A write to STATUS and a CLEAR are carried out at any time and never flagged,
and CLEAR has no effect while idle. The same holds for a CTRL write with RUN
and CLEAR both set, in which CLEAR wins and no run starts, and for a CTRL
write with neither RUN nor CLEAR set, which has no effect. Reads are served at
any time.


TAP
===

The TAP follows IEEE 1149.1. The instruction register has 4 bits and
Capture-IR loads 0001. Data and instructions shift in at tdi and out at tdo,
least significant bit first. tdo changes at the falling edge of tck and is
driven low outside Shift-IR and Shift-DR, because the block has no tristate
outputs.

.. list-table::
   :header-rows: 1
   :widths: 10 18 10 22 40

   * - Code
     - Instruction
     - DR bits
     - Capture-DR loads
     - Update-DR does
   * - 0001
     - IDCODE
     - 32
     - 0x1B5A0001
     - Nothing.
   * - 0010
     - MODE
     - 2
     - Current MODE
     - Sets MODE.
   * - 0011
     - MBIST_CTRL
     - 2
     - 00
     - Bit 0 START, bit 1 ABORT.
   * - 0100
     - MBIST_STATUS
     - 16
     - BIST status
     - Nothing.
   * - 1111, others
     - BYPASS
     - 1
     - 0
     - Nothing.

MODE is 00 for functional, 01 for BIST and 10 for scan. The value 11 acts as
functional. Test-Logic-Reset, entered by trst_n or by five rising edges of
tck with tms high, loads IDCODE into the instruction register and sets MODE to
functional.

Memory BIST
-----------

To test the memories, write MODE = 01, then MBIST_CTRL with START, wait about
2,600 clk cycles, and read MBIST_STATUS until DONE is set. Write MODE = 00
afterwards and load the weights again.

START is ignored unless MODE is BIST. A START during a test starts it again
from the beginning. ABORT stops the test and keeps the mode, and it wins over
a START in the same update. Leaving BIST mode has the same effect as ABORT.

.. list-table::
   :header-rows: 1
   :widths: 16 18 66

   * - Bits
     - Field
     - Meaning
   * - 15
     - RUNNING
     - A test is in progress.
   * - 14
     - DONE
     - The last test ran to its end.
   * - 13
     - PASS
     - Every memory passed. Valid with DONE.
   * - 12
     - 0
     - 
   * - 11:8
     - FAIL_MEMORY
     - Index of the first failing memory. Valid with DONE and PASS = 0.
   * - 7:0
     - FAIL_ADDRESS
     - Word address of that failure (0 to 63 for the bitmap).

PASS, FAIL_MEMORY and FAIL_ADDRESS read 0 until DONE is set, and they hold
while DONE is set, also after MODE returns to functional. A stopped test
leaves RUNNING and DONE at 0. If several memories fail in the same cycle, the
lowest index is reported. A core reset clears the status.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Index
     - Memory
   * - 0, 1
     - Low store SRAMs 0 and 1
   * - 2, 3
     - High store SRAMs 0 and 1
   * - 4
     - Bitmap
   * - 5 to 12
     - Weight store of tiles 0 to 7

Scan
----

Write MODE = 10 to enter scan mode. Hold scan_en high to shift and low for a
capture cycle, on clk at 100 MHz. Chain c runs from scan_in[c] to scan_out[c].
The chain definitions delivered with the netlist give each chain's length and
polarity. Hold rst_n, reg_rst_n and trst_n high while shifting.


Requests that meet
==================

Where two requests can meet on one address or resource, the outcome is as
follows.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Loader write and issue read on one store SRAM in the same cycle
     - The issue read wins. The loader holds the write and retries it in a
       later cycle. Results are not affected, and act_ready can be low for a
       cycle.
   * - Weight port and fetch units on a weight SRAM
     - They do not meet. wgt_ready is high only while the engine is idle, and
       the run's first fetch starts after all accepted beats are written.
   * - WGT_BASE write while weight beats arrive
     - A beat accepted after reg_ack of the write has risen is placed from the
       new base. The address of a beat accepted while the write is in progress
       is not defined, so write WGT_BASE while wgt_valid is low.
   * - GROUPS, BLOCKS, WGT_BASE or CTRL.RUN written during a run
     - Ignored and flagged in STATUS.IGNORED. The run goes on unchanged.
   * - CTRL.CLEAR during a run
     - The run ends at once. act_ready falls, and beats accepted up to the
       write are discarded. Unloads and result beats not yet presented are
       dropped. A beat already presented stays on res_data until it is taken,
       and it does not count in BLOCKS_DONE. DONE is not set. The next run
       starts from empty slots, and its first group loads the accumulators.
   * - CTRL.CLEAR and a result beat at one clk edge
     - The CLEAR takes effect at one edge, at which RUNNING and act_ready
       fall. A result beat taken at that edge is taken within the run: it
       counts in BLOCKS_DONE, and if it is the run's last, the run ends with
       DONE set. The next beat presented, if any, is the one held at CLEAR,
       and no beat follows it.
   * - CTRL with RUN and CLEAR together
     - CLEAR wins and no run starts.
   * - A flag event and its W1C clear in the same cycle
     - The event wins and the flag stays set.
   * - res_ready held low
     - The beat holds on res_data, and the merge unit's buffer fills. The
       merge unit then stops shifting the tiles, so the unload of that block
       does not finish, and the issue unit stops before the last group of the
       next block. The loader goes on filling free slots, and act_ready falls
       once none is free. With res_ready low from the start of a run, the
       loader takes five blocks in all, the block whose unload waits and one
       in each slot, and act_ready then stays low. No beat is lost, and the
       flow resumes when res_ready rises.
   * - Unload of one block and capture of the next in a tile
     - They do not meet. The issue unit holds the next block's last group until
       the unload is done.
   * - MODE changed from BIST, or a TAP reset, during a test
     - The test stops, RUNNING and DONE read 0, and the SRAMs return to the
       functional units. The units leave their hold with empty slots. The
       weights must be loaded again.
   * - MODE set to BIST during a run
     - The run ends without DONE. act_ready and wgt_ready fall, a presented
       result beat is withdrawn, and the slots are emptied. BLOCKS_DONE reads
       0.
   * - MODE set to BIST and a result beat at one clk edge
     - The hold takes effect at one edge, at which RUNNING, act_ready and
       res_valid fall. A result beat taken at that edge is taken within the
       run, so if it is the run's last, the run ends with DONE set, and DONE
       stays in BIST mode. A beat not taken by then is withdrawn.
   * - CTRL.RUN in BIST mode
     - Ignored and flagged.
   * - START outside BIST mode
     - Ignored.
   * - Register access during a core reset
     - The access completes on the port, and reg_ack rises once the core is
       out of reset. Its write can take effect before the reset, after it or
       both, so write the registers again after a core reset.


Reset of one domain
===================

Each reset acts on its own domain. No port accepts a transfer while the logic
behind it is in reset. Keep each clock running while its reset is low, for at
least four cycles of rst_n and reg_rst_n.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Reset
     - Its own ports
     - Other domains
   * - rst_n
     - act_ready, wgt_ready and res_valid fall in the cycle that rst_n falls,
       and no transfer happens at the next edge. Result beats not yet taken
       are lost. The registers return to their reset values and the BIST
       status is cleared. After release, act_ready stays low until CTRL.RUN,
       res_valid stays low, and wgt_ready rises by the fourth rising edge of
       clk after rst_n rises.
     - reg_ack does not rise until the core is out of reset. It falls once
       reg_req is low, also while the core is in reset. The TAP and MODE are
       not affected.
   * - reg_rst_n
     - reg_ack is low from the first reg_clk edge after reg_rst_n falls. An
       access in flight is abandoned, and whether its write took effect is
       not defined. A request raised in the first reg_clk cycle after release
       is served once the core has closed the abandoned access.
     - The run, the registers and the data ports are not affected.
   * - trst_n
     - The TAP enters Test-Logic-Reset at once, without tck, with IDCODE in
       the instruction register and MODE functional. tdo is low. The
       controller follows tms from the first rising edge of tck after trst_n
       rises.
     - In functional mode nothing else changes. A BIST stops as above. Scan
       mode ends, and the core must be reset.

The weight store and the tiles' weight banks keep their contents through all
resets, so weights loaded before a core reset are used by the next run.

After reset, act_ready, wgt_ready, res_valid, reg_ack and tdo are never
unknown. res_data and reg_rdata are defined only with res_valid and with a
read's reg_ack.


Tile
====

The tile (bsa_tile) is hardened and placed eight times (u_tile0 to u_tile7).
Its function and timing are given in the Baelo-BSA specification. Its pins
are:

.. list-table::
   :header-rows: 1
   :widths: 18 7 12 10 53

   * - Pin
     - Dir
     - Width
     - Edge
     - Meaning
   * - clk
     - in
     - 1
     - inner
     - Core clock.
   * - rst_n
     - in
     - 1
     - inner
     - Synchronized core reset, used synchronously.
   * - slc_valid
     - in
     - 1
     - inner
     - A slice is on slc_*.
   * - slc_data
     - in
     - 32
     - inner
     - Slice. Nibble i (bits 4i+3:4i) is channel 8g+i of row slc_row.
   * - slc_row
     - in
     - 3
     - inner
     - Row r of the slice.
   * - slc_high
     - in
     - 1
     - inner
     - 1 for a high slice, whose column sum is shifted left by 4.
   * - slc_bank
     - in
     - 1
     - inner
     - Weight bank that the slice multiplies with.
   * - slc_first_group
     - in
     - 1
     - inner
     - The slice belongs to the block's first group. Load, do not add.
   * - slc_last_group
     - in
     - 1
     - inner
     - The slice belongs to the block's last group. Also capture the result.
   * - weight_write
     - in
     - 1
     - outer
     - Write a weight word at this edge.
   * - weight_bank
     - in
     - 1
     - outer
     - Bank written.
   * - weight_word
     - in
     - 3
     - outer
     - Word i, for input channel 8g+i of the group.
   * - weight_data
     - in
     - 8 COLS
     - outer
     - Byte c is the INT8 weight of column c.
   * - unload_shift
     - in
     - 1
     - outer
     - Advance the unload register by one entry at this edge.
   * - unload_data
     - out
     - 24
     - outer
     - Head entry of the unload register, registered.
   * - scan_en
     - in
     - 1
     - inner
     - Scan enable.
   * - test_mode
     - in
     - 1
     - inner
     - Test enable of the clock gates.
   * - scan_in
     - in
     - 4
     - inner
     - Scan inputs of the four chains.
   * - scan_out
     - out
     - 4
     - inner
     - Scan outputs, tied low in the RTL.

With t0 the store read of a slice, the slice is on the slc_* pins in the cycle
before edge t0+4. A weight word is written into bank weight_bank at the edge
at which weight_write is high. The unload register holds entry r x COLS + c
for acc[r][c], unload_data is entry 0, and each unload_shift moves entry k+1
into entry k. The top does not shift the unload register while the tile
captures into it, and does not write the bank of the slice in the tile's input
register.
