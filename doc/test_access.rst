=====================
Baelo-BSA test access
=====================

Baelo-BSA is tested through 16 full-scan chains at its boundary and an
IEEE 1149.1 TAP. The TAP selects the mode (functional, BIST or scan), starts
the march C- BIST of all 13 SRAMs and returns its result. The block has no
boundary-scan register, because its ports are not chip pins: you connect the
TAP and the scan ports to the chip's own test access.

Two machine-readable files carry these definitions to the chip's test
program:

* ``doc/tap.json`` holds the TAP: instruction register, opcodes, data
  registers with their fields, the memory index table and the BIST sequence.
  It is written from the TAP's RTL, and ``scripts/bist_sim`` refuses to run
  when an opcode, a register length, the IDCODE value or a MODE value differs
  from the RTL. The BIST simulation then runs exactly its sequence.
* ``build/handoff/definitions/baelo_bsa.scan.json`` and ``bsa_tile.scan.json``
  hold the chains of each level. ``make scan-definitions`` traces them from
  the final databases and also copies the TAP file there as
  ``baelo_bsa.tap.json``.

Both are JSON rather than STIL. A STIL scan description belongs to the chip's
pins, with the chip's timing and its own way into test mode, and it is written
by the chip team. These files give the block's part of it (chain order,
polarity, lockup latches, clock and the mode sequence) in a form that any
script reads without a STIL parser.


TAP
===

The TAP runs on tck at up to 50 MHz. tms and tdi are sampled at the rising
edge of tck, and tdo changes at the falling edge. tdo is driven low outside
Shift-IR and Shift-DR, because the block has no tristate outputs. Registers
shift least significant bit first.

The instruction register has 4 bits. Capture-IR loads 0001, and
Test-Logic-Reset selects IDCODE.

.. list-table:: Instructions
   :header-rows: 1
   :widths: 12 18 18 10 42

   * - Opcode
     - Instruction
     - Data register
     - Bits
     - Capture-DR loads
   * - 0001
     - IDCODE
     - IDCODE
     - 32
     - 0x1B5A0001
   * - 0010
     - MODE
     - MODE
     - 2
     - The current MODE
   * - 0011
     - MBIST_CTRL
     - MBIST_CTRL
     - 2
     - 00
   * - 0100
     - MBIST_STATUS
     - MBIST_STATUS
     - 16
     - The BIST status
   * - 1111 and every other code
     - BYPASS
     - BYPASS
     - 1
     - 0

IDCODE reads 0x1B5A0001: version 1 (bits 31:28), part number 0xB5A0
(bits 27:12), manufacturer field 0 (bits 11:1) and the mandatory 1 in bit 0.

.. list-table:: MODE
   :header-rows: 1
   :widths: 12 20 68

   * - Value
     - Mode
     - Effect
   * - 00
     - Functional
     - Normal operation. This is the value after reset.
   * - 01
     - BIST
     - The functional units are held in reset and the collars own the SRAMs.
   * - 10
     - Scan
     - test_mode is high: clk also clocks the reg_clk domain, every clock
       gate is enabled and the reset synchronizers pass their pins through.
   * - 11
     - Functional
     - Reads back as 11.

.. list-table:: MBIST_CTRL (Update-DR acts on the bits that are set)
   :header-rows: 1
   :widths: 10 14 76

   * - Bit
     - Field
     - Effect
   * - 0
     - START
     - Starts the test of all 13 SRAMs, or starts it again from the beginning.
       Ignored unless MODE is BIST.
   * - 1
     - ABORT
     - Stops the test and keeps MODE. It wins over START in the same update.

.. list-table:: MBIST_STATUS
   :header-rows: 1
   :widths: 10 18 72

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

A passing test therefore reads 0x6000. The fields read 0 until DONE is set and
hold while it is set. If several memories fail in the same cycle, the lowest
index is reported.

.. list-table:: Memory index
   :header-rows: 1
   :widths: 12 20 24 44

   * - Index
     - Memory
     - Instance
     - Words
   * - 0, 1
     - low0, low1
     - u_sram_low0, u_sram_low1
     - 256 x 64
   * - 2, 3
     - high0, high1
     - u_sram_high0, u_sram_high1
     - 256 x 64
   * - 4
     - bitmap
     - u_sram_bitmap
     - 64 x 28
   * - 5 to 12
     - weight0 to weight7
     - u_sram_weight0 to u_sram_weight7
     - 256 x 64

Reset
-----

trst_n is asynchronous and active low. It puts the controller into
Test-Logic-Reset without tck, selects IDCODE and sets MODE to functional, and
the controller follows tms from the first rising edge of tck after trst_n
rises. Hold tms high while trst_n rises. In Test-Logic-Reset with tms high
every TAP flop keeps its reset value, so a tck edge close to the release does
no harm. Five rising edges of tck with tms high reach Test-Logic-Reset from
any state and have the same effect. Leaving BIST mode this way stops a running
test and returns the SRAMs to the functional units. Leaving scan mode this
way ends scan, and you must then reset the core with rst_n. The TAP does not
use rst_n or reg_rst_n, and a core reset clears the BIST status but not MODE.


Memory BIST
===========

The sequence below is the ``bist_sequence`` of ``doc/tap.json``. Each scan
starts and ends in Run-Test/Idle, and the tck column counts the edges as the
BIST simulation applies them (an instruction scan takes 10, a data scan five
more than its length).

.. list-table:: BIST of all 13 SRAMs
   :header-rows: 1
   :widths: 6 58 14 22

   * - Step
     - Action
     - tck
     - Expect
   * - 1
     - Hold rst_n, reg_rst_n and trst_n low for at least 60 ns with clk,
       reg_clk and tck running. Release trst_n and reg_rst_n, and rst_n
       10 ns later. Hold tms high while trst_n rises.
     -
     -
   * - 2
     - tms low for one edge, to Run-Test/Idle.
     - 1
     -
   * - 3
     - Data scan of 32 bits (IDCODE is selected after reset).
     - 37
     - 0x1B5A0001
   * - 4
     - Instruction MODE (0010), data scan of 2 bits with 01.
     - 17
     -
   * - 5
     - Instruction MBIST_CTRL (0011), data scan of 2 bits with 01 (START).
     - 17
     -
   * - 6
     - Instruction MBIST_STATUS (0100).
     - 10
     -
   * - 7
     - Wait in Run-Test/Idle.
     - 150
     -
   * - 8
     - Data scan of 16 bits.
     - 21
     - 0x6000
   * - 9
     - Instruction MODE, data scan of 2 bits with 00.
     - 17
     -

Any other value in step 8 is a failure. With DONE set it names the first
failing memory and address, and with DONE clear the test has not finished.
Load the weights again afterwards, because the march test overwrites every
SRAM.

The test itself takes 2,562 to 2,564 clk cycles from RUNNING to DONE. START
is taken at the Update-DR edge of step 5, and the status is captured 163 tck
later (3.26 us, about 3,455 clk cycles at 1.06 GHz), so the 150 tck of step 7
leave about 500 clk cycles of margin. If you run clk slower, lengthen step 7
so that the time from START to the capture still covers 2,600 clk cycles and
four tck.

.. list-table:: Measured duration
   :header-rows: 1
   :widths: 52 16 16 16

   * - Quantity
     - tck
     - clk
     - Runs
   * - Whole sequence, step 2 to step 9
     - 270
     - 5,719
     - RTL, final
   * - START to DONE in the sequencer
     -
     - 2,562 to 2,564
     - RTL
   * - START to the first status capture with DONE set, polling
     - 139
     - 2,922
     - RTL, final
   * - START to the last status capture with RUNNING set, polling
     - 118
     - 2,477
     - RTL, final

The figures come from ``scripts/bist_sim``: ``make netsim-bist`` on the RTL
(RTL) and ``make netsim-bist-final`` on the final netlist of the top from the
release run ``closure_13_port_skew`` (final), with clk at 1.06 GHz and tck at 50
MHz. Only the RTL run can see the sequencer's own state, so the cycle count
from RUNNING to DONE comes from it alone. The simulation first runs the
sequence above, then measures the instruction register and every data register
through tdo (length and captured value) with clk stopped, and then times a
second test by polling MBIST_STATUS as fast as the TAP allows. The polling
resolution is one data scan (21 tck).


Scan
====

Every flop of both levels is on a chain except those of the TAP and of the
reset synchronizers. The scan cells are ASAP7 SDFH flops, which have only a QN
output, so every cell inverts the chain. scan_en is active high at every scan
cell, as the definitions derive from the netlist, and all cells shift on the
rising edge of clk.

Mode sequence
-------------

Scan is a static mode. Enter it as follows, with clk running at the scan
period of 10 ns:

#. Hold trst_n high, rst_n and reg_rst_n low and scan_en low. A trst_n pulse
   before this step resets the TAP.
#. Scan the instruction MODE (0010) and then the data 10. test_mode rises at
   Update-DR.
#. Release rst_n and reg_rst_n. In scan the reset synchronizers pass the pins
   straight through, so both must stay high while you shift and capture. The
   shift and capture constraints hold them at 1 by case analysis.
#. Hold scan_en high to shift, one bit per rising edge of clk. Set scan_in
   before the edge and sample scan_out before the next one. The port budgets
   are in the Baelo-BSA interface document.
#. Drive scan_en low for the capture edges, then high again to unload.

Keep trst_n high throughout, because a TAP reset ends scan mode. To leave
scan, assert rst_n and reg_rst_n, write MODE = 00 and then release the core
reset with the clocks running.

Chain structure
---------------

Boundary chain c runs from scan_in[c] through a segment of top flops and a
lockup latch into chains 2(c mod 2) and 2(c mod 2)+1 of tile c/2 (rounded
down), and then to scan_out[c]. A lockup latch (DLLx1 family, named
``chainC_lockupN``) stands wherever the chain passes from one clock tree to
another. It is clocked from the tree that launches the data and is open while
clk is low, so it passes the bit half a cycle later and adds no shift cycle.
The chains also pass hold buffers that the flow placed on the scan paths,
which neither invert nor add a cycle.

A bit applied at scan_in[c] appears at scan_out[c] after as many rising edges
as the chain has cells, complemented when the chain is ``inverted``. For each
cell the definitions give ``inverted``: the cell holds the complement of the
bit that was shifted in for it. To load value v into a cell, apply
v xor ``inverted`` at its bit time. A value s that a cell captures arrives at
scan_out as s xor the cell's ``inverted`` xor the chain's ``inverted``.

Definition file
---------------

.. list-table:: Fields of a chain definition file
   :header-rows: 1
   :widths: 26 74

   * - Field
     - Content
   * - ``source``
     - Database the chains were traced from, its SHA-256 and the flow's chain
       report that they were checked against.
   * - ``scan_enable``
     - Port, active level and its values in shift and capture.
   * - ``test_setup``, ``shift``, ``capture``
     - Pin values and TAP scans of the mode sequence above, clock, edge and
       period.
   * - ``chains[].scan_in``, ``scan_out``, ``length``
     - Ports and number of scan cells.
   * - ``chains[].clock``, ``output_inverted``
     - Clock port and edge, and whether scan_out is the complement of scan_in.
   * - ``chains[].lockups``
     - Instance, cell, position (``after_cell``: the number of cells between
       scan_in and the latch), clock, launching tree and open phase.
   * - ``chains[].segments``
     - Runs of cells on one clock tree (clk, the register domain's tree, or a
       tile), with the tile and its chain.
   * - ``chains[].cells``
     - Every cell from scan_in to scan_out: position, instance (a tile's cells
       as ``u_tileN/name``), cell type and ``inverted``.
   * - ``chains[].buffers``, ``inverters``
     - Buffers and inverters on the chain's scan paths, those inside the tiles
       included.

``scripts/scan_chains.py`` (``make scan-definitions``, with ``TILE_RESULTS``
and ``TOP_RESULTS`` naming the result folders) reads a final database and
follows each scan_out back to its scan_in, one driver at a time: from an SI
pin to the QN that drives it, through buffers, inverters, lockup latches and,
at the top, through each tile's scan pins. It knows cells only by their
Liberty function, and it stops on any other cell, an open or doubly driven
chain, a scan flop or latch on no chain, a change of clock tree without a
lockup latch, a scan enable that does not come from scan_en, and any
difference from the flow's ``scan_chains.json``. ``scripts/scan_shift_sim``
(``make netsim-scan-tile`` and ``netsim-scan-top``, which write the
definitions first) takes lengths, ports, polarities and the mode sequence
from these files, requires every scan flop of the netlist to be on exactly
one defined chain, and checks every cell and every scan_out bit while it
shifts. ``make scan-definitions-negative`` and ``tap-definitions-negative``
show that the tracer, the shift simulation and the BIST simulation refuse
broken inputs from ``tests/cases``.

Chains
------

The tables below are written from the definition files by ``make
scan-definitions-table``, here from the final databases of release 1.4
(release run ``closure_13_port_skew``), and they are the chains of its
hand-off set. The 16 boundary
chains hold 2,750 to 2,753 cells (0.11% apart) and pass 18 lockup latches,
each listed with its position and the tree that clocks it. A tile chain holds
1,239 or 1,240 cells and no lockup latch. The shift simulations of both levels
(``make netsim-scan-tile`` and ``netsim-scan-top``) load and unload every
chain of these databases from the same files.

.. chain table start

.. Written by make scan-definitions-table from build/flow/results/asap7/baelo_bsa/eco/6_final.odb and build/flow/results/asap7/bsa_tile/eco/6_final.odb.

.. list-table:: Boundary chains of baelo_bsa
   :header-rows: 1
   :widths: 6 16 9 22 10 28 9

   * - Chain
     - Ports
     - Length
     - Cells
     - Clock
     - Lockup latches
     - Inverted
   * - 0
     - scan_in[0], scan_out[0]
     - 2,753
     - 273 top, then u_tile0 chain 0, u_tile0 chain 1
     - clk, rising
     - chain0_lockup0 after cell 273 (clk tree)
     - yes
   * - 1
     - scan_in[1], scan_out[1]
     - 2,750
     - 272 top, then u_tile0 chain 2, u_tile0 chain 3
     - clk, rising
     - chain1_lockup0 after cell 272 (clk tree)
     - no
   * - 2
     - scan_in[2], scan_out[2]
     - 2,753
     - 273 top, then u_tile1 chain 0, u_tile1 chain 1
     - clk, rising
     - chain2_lockup0 after cell 273 (clk tree)
     - yes
   * - 3
     - scan_in[3], scan_out[3]
     - 2,751
     - 273 top, then u_tile1 chain 2, u_tile1 chain 3
     - clk, rising
     - chain3_lockup0 after cell 273 (clk tree)
     - yes
   * - 4
     - scan_in[4], scan_out[4]
     - 2,753
     - 273 top, then u_tile2 chain 0, u_tile2 chain 1
     - clk, rising
     - chain4_lockup0 after cell 273 (clk tree)
     - yes
   * - 5
     - scan_in[5], scan_out[5]
     - 2,751
     - 273 top, then u_tile2 chain 2, u_tile2 chain 3
     - clk, rising
     - chain5_lockup0 after cell 273 (clk tree)
     - yes
   * - 6
     - scan_in[6], scan_out[6]
     - 2,752
     - 272 top, then u_tile3 chain 0, u_tile3 chain 1
     - clk, rising
     - chain6_lockup0 after cell 272 (clk tree)
     - no
   * - 7
     - scan_in[7], scan_out[7]
     - 2,751
     - 273 top, then u_tile3 chain 2, u_tile3 chain 3
     - clk, rising
     - chain7_lockup0 after cell 273 (clk tree)
     - yes
   * - 8
     - scan_in[8], scan_out[8]
     - 2,752
     - 272 top, then u_tile4 chain 0, u_tile4 chain 1
     - clk, rising
     - chain8_lockup0 after cell 272 (clk tree)
     - no
   * - 9
     - scan_in[9], scan_out[9]
     - 2,751
     - 273 top, then u_tile4 chain 2, u_tile4 chain 3
     - clk, rising
     - chain9_lockup0 after cell 273 (clk tree)
     - yes
   * - 10
     - scan_in[10], scan_out[10]
     - 2,752
     - 272 top, then u_tile5 chain 0, u_tile5 chain 1
     - clk, rising
     - chain10_lockup0 after cell 272 (clk tree)
     - no
   * - 11
     - scan_in[11], scan_out[11]
     - 2,751
     - 273 top, then u_tile5 chain 2, u_tile5 chain 3
     - clk, rising
     - chain11_lockup0 after cell 273 (clk tree)
     - yes
   * - 12
     - scan_in[12], scan_out[12]
     - 2,753
     - 273 top, then u_tile6 chain 0, u_tile6 chain 1
     - clk, rising
     - chain12_lockup0 after cell 273 (clk tree)
     - yes
   * - 13
     - scan_in[13], scan_out[13]
     - 2,750
     - 272 top, then u_tile6 chain 2, u_tile6 chain 3
     - clk, rising
     - chain13_lockup0 after cell 272 (clk tree)
     - no
   * - 14
     - scan_in[14], scan_out[14]
     - 2,753
     - 273 top, then u_tile7 chain 0, u_tile7 chain 1
     - clk, rising
     - chain14_lockup0 after cell 84 (clk tree), chain14_lockup1 after cell 147 (register tree), chain14_lockup2 after cell 273 (clk tree)
     - yes
   * - 15
     - scan_in[15], scan_out[15]
     - 2,750
     - 272 top, then u_tile7 chain 2, u_tile7 chain 3
     - clk, rising
     - chain15_lockup0 after cell 272 (clk tree)
     - no

.. list-table:: Chains of each bsa_tile
   :header-rows: 1
   :widths: 8 22 12 14 30 14

   * - Chain
     - Ports
     - Length
     - Clock
     - Lockup latches
     - Inverted
   * - 0
     - scan_in[0], scan_out[0]
     - 1,240
     - clk, rising
     - none
     - no
   * - 1
     - scan_in[1], scan_out[1]
     - 1,240
     - clk, rising
     - none
     - no
   * - 2
     - scan_in[2], scan_out[2]
     - 1,239
     - clk, rising
     - none
     - yes
   * - 3
     - scan_in[3], scan_out[3]
     - 1,239
     - clk, rising
     - none
     - yes

.. chain table end
