=====================
Baelo-BSA integration
=====================

Baelo-BSA is delivered as one hard block, ``baelo_bsa``, which you place 16
times in the inference accelerator. Each copy holds eight hardened tiles
(``bsa_tile``), 13 SRAMs, its own clock trees and power grid, a memory BIST and
an IEEE 1149.1 TAP. The block routes its signals on M1 to M7 and carries its
power grid on M8 and M9, which cover the whole die. Its supply pins are M9
straps, on which the chip's VDD/VSS bump array lands.

The function, registers and port protocols are specified in the Baelo-BSA
specification and the Baelo-BSA interface document. Test access (TAP
instructions, chain definitions and the BIST sequence) is described in the
Baelo-BSA test access guide. This guide gives what you need to place, power,
clock, constrain, reset and test the block.

Every figure below names the run that made it. The figures are those of
release 1.4, the layout of commit 7398c1a, and come from its release run,
which is recorded in ``closure_13_port_skew``. That run built both levels
from a clean clone, gave the top its ECO (a clock pass and two repair
passes), signed off both levels and wrote the hand-off set. A figure from an
earlier run says so where it is given. The misses that are open in release
1.4 are listed under `Open misses`_.


Outline and orientation
=======================

The die is 376.92 x 314.28 um (118,458 um2) with a core of 372.60 x 309.96 um
inside a 2.16 um margin. The outline follows from the tile's outline and the
12 um channel rule, and it is frozen with the RTL at commit a4dfa9b. Sign-off
holds the die area to 118,450 to 118,470 um2, so a rebuild that changed it
would fail.

Place every copy in R0. The specification puts each interface on a named edge
of the block and provides for no mirrored or rotated copy, and the pin layers
and the M9 supply straps rule out the other orientations as well:

.. list-table:: Orientation of the block in the chip
   :header-rows: 1
   :widths: 20 10 70

   * - Orientation
     - Allowed
     - Reason
   * - R0
     - yes
     - The orientation that was built, analysed and signed off.
   * - MX
     - no
     - The activation and weight ports would face north and the result port
       south. The M9 straps run the full height of the die and would stay
       where they are, but each bump would meet the block 25 um further
       north or south than in the drop analysis.
   * - MY, R180
     - no
     - The register port and the TAP would move to the east edge and the scan
       ports to the west. The M9 straps are not symmetric about the vertical
       centre line. The VSS straps start at x = 2.16 um and the VDD straps at
       5.16 um, at a 6 um pitch per net, so a mirrored copy puts its VDD
       straps at 3.76 um plus multiples of 6 um, overlapping the VSS straps
       of an unmirrored copy. One bump pattern cannot serve both.
   * - R90, R270, MXR90, MYR90
     - no
     - The pins on the north and south edges are on M5 and those on the west
       and east edges on M4, each leaving the die along its layer's
       direction, and the M9 straps run north to south as M9 does. Turned by
       90 degrees, every pin and strap would run across its layer's
       direction.

Inside the block the tiles are placed R0 in the north row and MX in the south
row, so that both rows face the central channel, and the SRAMs are placed R0
or MY. These orientations are part of the block and need nothing from you.


Pins
====

The pins are grouped by interface, each interface on one edge. The flow places
``clk`` and ``rst_n`` within 3 um of the middle of the south edge, the
activation port west of them and the weight port east of them. The spans below
are where the pin placer put the pins in the routed database, and they can
move in a rebuild.

.. pin table start

.. Written by openroad -python -no_init scripts/integration_tables.py from build/flow/results/asap7/baelo_bsa/eco/6_final.odb, build/signoff/baelo_bsa/report.json and build/signoff/bsa_tile/report.json.

.. list-table:: Pin groups (routed database of closure_13_port_skew)
   :header-rows: 1
   :widths: 16 34 9 7 34

   * - Interface
     - Ports
     - Side
     - Layer
     - Span along the edge (um)
   * - Activation
     - act_valid, act_ready, act_data[63:0]
     - south
     - M5
     - x = 64.32 to 154.01
   * - Weight
     - wgt_valid, wgt_ready, wgt_data[127:0]
     - south
     - M5
     - x = 192.48 to 221.40
   * - Result
     - res_valid, res_ready, res_data[95:0]
     - north
     - M5
     - x = 144.96 to 290.33
   * - Core clock and reset
     - clk, rst_n
     - south
     - M5
     - x = 185.47 to 185.59
   * - Register port
     - reg_req, reg_write, reg_addr[7:0], reg_wdata[31:0], reg_ack, reg_rdata[31:0]
     - west
     - M4
     - y = 14.40 to 22.10
   * - Register clock and reset
     - reg_clk, reg_rst_n
     - west
     - M4
     - y = 17.86 to 19.99
   * - TAP
     - tck, trst_n, tms, tdi, tdo
     - west
     - M4
     - y = 14.30 to 16.25
   * - Scan
     - scan_en, scan_in[15:0], scan_out[15:0]
     - east
     - M4
     - y = 19.97 to 287.35
   * - Supply
     - VDD, VSS
     - over the die
     - M9
     - 62 VDD and 62 VSS straps, 2.00 um wide at a 6.00 um pitch per net, the first (VSS) at x = 2.16

.. pin table end

Every port that switches has a buffer at its pin, and every constant output
a tie cell. Every top port net is held to one cell within 20 um of its pin
(specification, section Top), and ``make own-boundary`` checks that rule on
the final database. On the release run of ``closure_13_port_skew`` it reads
0 of 411 ports over, worst 6.0 um (on ``reg_rdata``). In release 1.0 the
register port, the TAP and the scan ports had their cells up to 153 um from
their pins (``scan_in[9]`` at 153.2 um on the 1.0 rebuild). The top's ECO
puts a repeater halfway along each output whose transition exceeds 288 ps,
and every output port drives at most 72.4 ps into 10 fF at the slow corner
(``reg_rdata[16]``, ``make own-port-slew`` on the release run). If you load an
output with more than 10 fF, check its transition with your own load and
wire. The block has no boundary-scan register and none of its ports is meant
to be a chip pin.

The tile has no such rule. On the tile's final database of the release run
(``closure_13_port_skew``), 10 of its 146 port nets reach a cell more than
20 um from the pin, measured as Manhattan distance from the pin shape to the
cell pin (the floorplan check with ``--only boundary``, which only reports
at the tile):

.. list-table:: Tile pins farthest from their first cell (final database of closure_13_port_skew)
   :header-rows: 1
   :widths: 40 20

   * - Pin
     - Farthest cell (um)
   * - scan_out[3]
     - 51.6
   * - scan_out[2]
     - 48.1
   * - clk
     - 46.6
   * - weight_word[2]
     - 36.3
   * - weight_write, weight_bank
     - 35.2
   * - unload_data[7]
     - 20.4


Power
=====

The chip's bump array carries VDD and VSS at a 50 um pitch per rail over the
whole block, and the bumps land on the block's M9 straps. Below them the block
has M8 straps at a 12 um pitch, widened and at a 6 um pitch over the two SRAM
rows, M7 straps at 10.8 um that cross the tiles' M6 supply pins, and its own
M5 and M6 straps and M1 and M2 rails. The bitmap SRAM has a finer grid of its
own on M5 to M7.

Sign-off's drop analysis takes the bumps as ideal sources. It assumes 42 VDD
and 42 VSS bumps of 16 um, with their centres (relative to the block's lower
left corner) at x = 25.96 + 50i and y = 44.64 + 50j um for VDD and at
x = 50.96 + 50i and y = 19.64 + 50j um for VSS, keeping only bumps whose
footprint lies wholly on the die. Each bump feeds the M9 straps of its own net
under its footprint. If your bump array lands elsewhere on the block, the drop
figures below do not cover it, and the analysis must be repeated with your
bump positions.

Static IR drop
--------------

The limit is 3% per rail at 1.25 times the power of the dense workload (every
high slice set, all tiles busy, each SRAM at 5 mW), which is 2.4% at the
workload's own power. The specification shares those 2.4% between the two
levels of the block, 0.3% in each tile and 2.1% at the top, because their
drops add. The whole 3% is therefore taken up inside the block, from the bumps
inwards, and none of it is left to the chip. The drop in the bumps, the package
and anything outside the M9 straps is not in these figures and must be
budgeted by the chip on its own.

.. drop table start

.. Written by openroad -python -no_init scripts/integration_tables.py from build/flow/results/asap7/baelo_bsa/eco/6_final.odb, build/signoff/baelo_bsa/report.json and build/signoff/bsa_tile/report.json.

The workload draws 194.9 mW in the block (mode func, typical corner), each tile counted at the 9.07 mW of its own run (sign-off runs of closure_13_port_skew).

.. list-table:: Static drop at the workload's power (sign-off runs of closure_13_port_skew)
   :header-rows: 1
   :widths: 18 7 16 8 29 22

   * - Level
     - Rail
     - Drop
     - Limit
     - Worst at
     - Run
   * - bsa_tile
     - VDD
     - 0.204% (1.43 mV)
     - 0.3%
     - clkbuf_2_0_0_clk_regs
     - closure_13_port_skew
   * - bsa_tile
     - VSS
     - 0.198% (1.38 mV)
     - 0.3%
     - clkbuf_3_5__f_u_weights.bank_word[6].u_icg.gated_clk
     - closure_13_port_skew
   * - baelo_bsa
     - VDD
     - 1.81% (12.70 mV)
     - 2.1%
     - u_sram_bitmap.u_macro
     - closure_13_port_skew
   * - baelo_bsa
     - VSS
     - 1.43% (10.00 mV)
     - 2.1%
     - clkbuf_3_2_0_clk_regs
     - closure_13_port_skew
   * - both levels at 1.25 times the power
     - VDD
     - 2.52%
     - 3%
     - 0.48% of the limit unused
     - closure_13_port_skew
   * - both levels at 1.25 times the power
     - VSS
     - 2.03%
     - 3%
     - 0.97% of the limit unused
     - closure_13_port_skew

.. drop table end

The unused part of the 3% is a margin of these runs, not a share given to the
chip.


Clocks
======

The block has three clocks, asynchronous to each other. Each input, the
clocks included, is timed as driven by a BUFx4_ASAP7_75t_L, and each output as
loaded with 10 fF.

.. list-table:: Clocks
   :header-rows: 1
   :widths: 10 14 26 26 24

   * - Clock
     - Pin
     - Period
     - Setup / hold uncertainty
     - Domain
   * - clk
     - south, centre
     - 943.4 ps (func, bist), 10 ns (shift, capture)
     - 30 ps / 8 ps, 200 ps / 8 ps in shift and capture
     - Tiles, SRAMs, datapath, register file, BIST
   * - reg_clk
     - west
     - 4 ns
     - 80 ps / 8 ps
     - Register port side of the handshake
   * - tck
     - west
     - 20 ns
     - 400 ps / 8 ps
     - TAP

Timing uses a 5% on-chip variation derate on cells and wires and 10% on the
SRAMs, which have only a typical view. In shift and capture, clk runs at
100 MHz on the same pin and also clocks the register domain through the clock
mux.

Insertion delay
---------------

Port budgets count from the mean arrival of the clock at the block's own port
registers, not from its clock pin. Drive each clock pin early by the insertion
delay below, so that the registers on your side of an interface see the edge
when the block's registers do. The skew column gives the spread of the block's
port registers about that mean, which the block's own timing already
includes.

.. clock table start

.. Written by openroad -python -no_init scripts/integration_tables.py from build/flow/results/asap7/baelo_bsa/eco/6_final.odb, build/signoff/baelo_bsa/report.json and build/signoff/bsa_tile/report.json.

.. list-table:: Insertion delay in ps (sign-off runs of closure_13_port_skew)
   :header-rows: 1
   :widths: 11 9 20 9 9 9 23

   * - Level
     - Clock
     - Modes
     - SS
     - TT
     - FF
     - Port-register skew, worst
   * - baelo_bsa
     - clk
     - func, bist
     - 467.4
     - 371.7
     - 317.2
     - 29.3 (at most 47.2)
   * - baelo_bsa
     - clk
     - shift, capture
     - 468.0
     - 372.1
     - 317.4
     - 42.0 (at most 500.0)
   * - baelo_bsa
     - reg_clk
     - func, bist
     - 132.1
     - 97.0
     - 77.3
     - 4.9 (at most 200.0)
   * - baelo_bsa
     - tck
     - func, bist, shift, capture
     - 89.6
     - 70.3
     - 59.5
     - 27.4 (at most 1000.0)
   * - bsa_tile
     - clk
     - func, shift, capture
     - 226.0
     - 168.5
     - 137.0
     - 13.1 (at most 47.2)

.. clock table end

The tile's figures are inside the block. They are listed because each tile's
``clk`` pin is driven early by the tile's insertion delay.

Clock structure
---------------

clk enters at the middle of the south edge. One tree runs a trunk north up
the central channel to the channel between the tile rows, where an H-tree on
M6 and M7 under a non-default rule reaches the tiles.
Each tile's ``clk`` pin is driven early by the tile's own insertion delay, so
that the tile's registers are clocked with the top's. reg_clk and tck have
small trees of their own.

The 13 SRAM clock pins are not sinks of the tree. They are taken off the net
before the tree is built and then joined to the register tree about 100 ps
(slow corner) ahead of the mean arrival at the registers that drive their
inputs, which is about 50 ps at the fast corner. The SRAM inputs need about
50 ps of hold at every corner, which would otherwise cost several hold buffers
each, and the read paths gain the same time. Each SRAM clock, each lockup
latch beside a tile's ``scan_in`` pin and the register domain's test clock
hangs on its tap over a buffered branch with repeaters no more than 60 um
apart. In the release run of ``closure_13_port_skew`` every SRAM clock took
a tap 68.3 to 254.3 ps ahead of the mean arrival at the registers that drive
its inputs, before the delay of its own branch (flow log after the clock tree,
slow corner). ``u_sram_weight4`` has the longest branch, to a tap 212.6 um
away with five repeaters, and the longest lead. ``u_sram_weight6`` has the
shortest lead.

The worst clock-pin slew is 30.9 ps in the top (``u_merge.sample_last``) and
29.6 ps in the tile at the typical corner, against 60 ps (sign-off runs of
``closure_13_port_skew``).


Port budgets
============

Each budget is the delay outside the block, counted from the mean clock
arrival at the block's registers. An input budget is the latest time after
that arrival at which the input may change at the pin, and an output budget is
the time that your side needs from the pin to its capturing register. The
minimum delay outside the block is 0 on every port, so the block meets hold
with no delay outside it. The values are those of the top's constraints and
sign-off configuration.

.. list-table:: Port budgets (maximum delay outside the block)
   :header-rows: 1
   :widths: 13 31 14 21 21

   * - Interface
     - Ports
     - Counted from
     - func, bist
     - shift, capture
   * - Activation
     - act_valid, act_data in, act_ready out
     - clk
     - 613 ps in, 613 ps out
     - 613 ps in, 613 ps out
   * - Weight
     - wgt_valid, wgt_data in, wgt_ready out
     - clk
     - 425 ps in, 425 ps out
     - 425 ps in, 425 ps out
   * - Result
     - res_ready in, res_valid, res_data out
     - clk
     - 470 ps in, 470 ps out
     - 470 ps in, 470 ps out
   * - Register port
     - reg_req, reg_write, reg_addr, reg_wdata in, reg_ack, reg_rdata out
     - reg_clk (func, bist), clk (shift, capture)
     - 2.0 ns in, 2.0 ns out
     - 2.0 ns in, 2.0 ns out
   * - TAP
     - tms, tdi in, tdo out
     - tck
     - 8 ns in, 8 ns out
     - 8 ns in, 8 ns out
   * - Scan
     - scan_en, scan_in in, scan_out out
     - clk
     - 283 ps in, 283 ps out
     - 3.0 ns in, 3.0 ns out
   * - Resets
     - rst_n, reg_rst_n, trst_n
     - none
     - asynchronous, no budget
     - rst_n and reg_rst_n held high, trst_n asynchronous

The activation budget is the tightest, because the scratchpad's distribution
network lands at the pins unregistered. act_data and act_valid go straight
into a register, and act_ready is a register output. In shift and capture the
data ports keep their at-speed budgets while clk runs at 10 ns. tdo changes on
the falling edge of tck, so its budget leaves 10 - 8 - 0.4 = 1.6 ns inside the
block.

Inside the block each reset pin's paths are bounded to one core period
(943.4 ps) and have no hold check, because the resets are asserted
asynchronously and released through synchronizers. The register port and TAP
crossings into the clk domain are bounded the same way.

In the top's sign-off run of ``closure_13_port_skew`` the output budgets
are met with +159.9 ps at the slow corner (``scan_out[8]`` in func and bist)
and the input budgets with +12.1 ps (``act_data[55]`` into the loader), which
is the worst setup path of the block. Output hold is met with +49.0 ps at the
fast corner (``act_ready``) and input hold with +11.0 ps (``act_data[2]`` in
func and bist). The worst hold path of the block, +9.2 ps at the fast corner,
is a scan hop inside the merge unit (``u_merge.res_data[0]`` to
``u_merge.fifo_data[1][96]``), and the worst into an SRAM input is +10.4 ps
(section `Estimates`_).


Resets and bring-up
===================

Each clock domain has its own active-low reset. rst_n and reg_rst_n are
asserted asynchronously and released through a synchronizer in their own
domain, two edges after the pin rises. The scan flops have no reset pin, so
every other register is reset synchronously and its clock must run while the
reset is low.

.. list-table:: Resets
   :header-rows: 1
   :widths: 12 12 38 38

   * - Reset
     - Domain
     - Assertion
     - Release
   * - rst_n
     - clk
     - Asynchronous. Hold low for at least four clk cycles with clk
       running.
     - Two clk edges after the pin rises. wgt_ready rises by the fourth
       rising edge of clk after rst_n rises.
   * - reg_rst_n
     - reg_clk
     - Asynchronous. Hold low for at least four reg_clk cycles with reg_clk
       running.
     - Two reg_clk edges after the pin rises.
   * - trst_n
     - tck
     - Clears the TAP at once, without tck. MODE becomes functional.
     - The TAP follows tms from the first rising edge of tck after trst_n
       rises.

Bring each copy up as follows:

#. Hold rst_n, reg_rst_n and trst_n low from power-up, with clk and reg_clk
   running for at least four cycles each. trst_n must be asserted (or the TAP
   taken to Test-Logic-Reset with five tck edges at tms high) before the block
   is used, because a core reset does not change MODE.
#. Release the three resets. The specification sets no order between them,
   because each acts on its own domain, and a register request raised while the core
   or the register port is still in reset waits until both are out of it.
   Hold tms high while trst_n rises, so that the TAP stays in
   Test-Logic-Reset even if a tck edge comes close to the release.
#. If you test the memories, run the BIST through the TAP now, before any
   weights are loaded, because the march test overwrites every SRAM.
#. Write WGT_BASE and load the weights on the weight port while the engine is
   idle. The weights stay in the weight store through every later reset.
#. Write GROUPS and BLOCKS, write CTRL.RUN, and stream the activations.

A reset of one domain alone, in mid-traffic, is specified in the section
"Reset of one domain" of the Baelo-BSA interface document. No port accepts a
transfer while the logic behind it is in reset.


Test hookup
===========

Each copy has 16 full-scan chains on the east edge (``scan_in[15:0]``,
``scan_out[15:0]`` and ``scan_en``), shifted by clk at 100 MHz with scan_en
high. A chain holds 2,750 to 2,753 cells, so loading or unloading all chains
of a copy takes 2,753 shift cycles, 27.5 us at 100 MHz, and the 16 copies
bring 256 chains to the chip's test access. Scan mode is selected through the
TAP (MODE = 10), which drives the block's internal test_mode. There is no
test_mode port.

Each copy has its own TAP on the west edge, with the same IDCODE (0x1B5A0001)
in all 16. Through it you select the mode and run the memory BIST, which tests
all 13 SRAMs of the copy in parallel at speed in about 2,600 clk cycles and
reads back 0x6000 when every memory passes.

The mode sequences, the TAP instructions and registers, the BIST sequence and
the chain definition files (length, polarity and lockup latches of every
chain) are given in the Baelo-BSA test access guide. The scan port budgets are
in `Port budgets`_.


Hand-off set
============

The hand-off set holds what you need to integrate ``baelo_bsa``. It contains
the layout, abstract, timing views, netlists, parasitics and per-mode
constraints of the top and of the tile, together with the chain and TAP
definitions. ``make handoff`` writes the set into ``build/handoff/``. The
top and the tile come from the routed databases of their hand-off variants
(``TOP_HANDOFF`` and ``TILE_HANDOFF``, ``eco`` unless set otherwise) and from
the sign-off run of each level (``build/signoff/baelo_bsa`` and
``build/signoff/bsa_tile``). None of the files is committed. You integrate the
top. The tile's set is needed only where your flow opens the block, for
example in a flat LVS or in flat timing.

.. list-table:: Files of the hand-off set, under ``build/handoff``
   :header-rows: 1
   :widths: 42 58

   * - File
     - Contents
   * - ``baelo_bsa/gds/baelo_bsa.gds``
     - Layout of the top, with the tile's layout merged in
   * - ``baelo_bsa/lef/baelo_bsa.lef``
     - Abstract. It has the signal pins on M4 (west and east edges) and M5
       (north and south edges), blockages over the whole die on M1 to M7,
       and the VDD and VSS pins on the M8 and M9 straps of the power grid
   * - ``baelo_bsa/lib/baelo_bsa_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - Late timing model at the slow (SS), typical (TT) and fast (FF) corner
   * - ``baelo_bsa/lib/baelo_bsa_slow_early.lib``, ``_typical_early.lib``,
       ``_fast_early.lib``
     - Early timing model at the same corners
   * - ``baelo_bsa/netlist/baelo_bsa.v``
     - Final netlist, the one that sign-off timed and extracted
   * - ``baelo_bsa/netlist/baelo_bsa.pg.v``
     - The same netlist with supply pins, for LVS. Every instance is included,
       and so are the fill, tap and decap cells
   * - ``baelo_bsa/spef/baelo_bsa_slow.spef``, ``_typical.spef``, ``_fast.spef``
     - Parasitics of the sign-off run at SS, TT and FF
   * - ``baelo_bsa/sdc/baelo_bsa_MODE_CORNER.sdc``
     - Constraints of each mode (``func``, ``bist``, ``shift`` and
       ``capture``) at the slow, typical and fast corner, for example
       ``baelo_bsa_func_slow.sdc``
   * - ``bsa_tile/...``
     - The same files for the tile, whose modes are ``func``, ``shift`` and
       ``capture``, with a late and an early Liberty view per corner
   * - ``definitions/baelo_bsa.scan.json``, ``bsa_tile.scan.json``
     - Chain definitions of both levels, traced from the final databases
   * - ``definitions/baelo_bsa.tap.json``
     - TAP instructions and registers
   * - ``MANIFEST.json``
     - Size, SHA-256, sign-off run and verdict of every file, and the commit
       that wrote the set

The set of ``closure_13_port_skew`` holds 50 files, which ``MANIFEST.json``
lists. The three SPEF files
contain the same extraction, because the kit has one set of extraction rules.

Liberty views
-------------

Each corner of both levels has a late and an early Liberty view. Read the
late view as the maximum library and the early view as the minimum library of
the same corner, and derate the block as your chip derates its cells and nets.
Sign-off derates by 5% early and late, and in OpenSTA that reads:

.. code-block:: tcl

   read_liberty -max baelo_bsa_slow.lib
   read_liberty -min baelo_bsa_slow_early.lib
   set_timing_derate -early -cell_delay 0.95
   set_timing_derate -late -cell_delay 1.05

Do not put a check derate (``-cell_check``) on the block, because its setup
and hold arcs already hold the block's own 5%.

Each view of the top is written in a session that has only one corner
loaded, together with the tile's view of the same corner, the top's functional
constraints without ``set_driving_cell`` and the extraction. The tile's views
are written in the same way from the routed tile, its extraction and its
constraints as the flow reads them, in which ``scan_en`` and ``test_mode``
are not held, so that the views have arcs on both. The arcs count from the clock
pin and contain the block's clock tree. The clock pins carry the tree's
insertion delay as ``min_clock_tree_path`` and ``max_clock_tree_path``. You
must time the block with propagated clocks, because OpenSTA with an ideal
clock subtracts these insertion delays from the arcs.

The views start from what ``write_timing_model`` of the installed OpenSTA
(3.1.0, in OpenROAD 26Q2) writes. It models one corner per call and has no
choice of early or late. While it times the block, it sets the session's
derates, port delays and port loads aside. It gives each output one
clock-to-output arc for each clock edge, from the latest arrival, so the
earliest arrival is lost. It gives each input a setup arc from the latest data
path and a hold arc from the earliest, both without derates. An output's
table is the driver's delay over its load, offset to the arrival at the port
without load, and the pin's capacitance is that of its own wire, which a
timer adds to your load.

The hand-off completes each view in the same session
(``flow/common/views.tcl``, section "Hand-off views"):

* Every setup and hold arc gets the difference that the 5% derates make to
  it, timed from that pin. Your derate cannot make that difference, because
  a check arc is a late path less an early one.
* Every clocked output's tables are the arrival and the transition measured
  at the port with each load of the table's axis, without derates. The late
  view takes the latest and the early view the earliest. These outputs get a
  pin capacitance of 0, so that the tables include the port wire's
  resistance. Another arc of such an output would be moved along the load
  axis by the capacitance that the pin gave up, but neither level has one
  (hand-off views of ``closure_13_port_skew``).

Tile views inside the block
---------------------------

The top's own flow and sign-off do not read the tile's hand-off views. They
read the tile's nominal views (``views/bsa_tile``, written by ``make
tile-views`` without the hand-off steps), which sign-off's ``[[rebuilt]]``
check holds equal to the views of the rebuilt tile, and sign-off puts its own
5% derates on them. Because that check compares every ``bsa_tile*`` file of
the tile's results folder with the committed views, ``make
handoff-tile-views`` writes the hand-off views into a folder of their own
(``build/handoff_work/tile_views``).

This choice is kept for two reasons. The paths across the tile boundary are
checked by flat timing (``make own-flat-timing``), which reads the netlists
and extractions of both levels with the 5% derates on every cell and net, in
all four modes at the slow and the fast corner. No abstract of the tile is
more exact than that. In the release run of ``closure_13_port_skew`` it
passes in func with +11.6 ps of setup at the slow corner and +4.7 ps of hold
at the fast corner, while the top's own sign-off, through the nominal views,
reads +12.1 ps and +9.2 ps. Reading the hand-off views in the top would also
change the top's inputs from synthesis on, so the 1.4 top would no longer be
the design that was signed off.

The nominal views leave out the derates' share of the setup and hold arcs and
the earliest clock to output, and the top's sign-off figures on the boundary
paths are estimates for that reason (section `Estimates`_). Read in place of
the hand-off views in the check below (its view side alone, mode func, on
release 1.1's build), the nominal views miss the routed tile at 516 of its 572
figures by more than 5 ps at the slow corner. The largest miss is 26.0 ps at
the slow corner and 12.8 ps at the fast corner, both on the earliest clock to
output of ``scan_out[0]``, which the nominal view gives as later than the
layout. The hand-off views of the same build stay within 0.13 ps.

Power pins
----------

``write_abstract_lef`` gives the VDD and VSS pins on M9 only, and it blocks M8
and M9 over the whole die, covering those pins. The hand-off therefore
rewrites the abstract with ``scripts/handoff_lef.py``, which says so in a
header line. The script makes every M8 and M9 strap of each supply net a pin
shape of that net (62 M9 and 34 M8 straps per net on the final database of
``closure_13_port_skew``) and leaves M8 and M9 out of the blockages. No
signal is routed on M8 or M9, and the script stops if one is. It also checks
that every source point of the bump array that sign-off uses
(``signoff/baelo_bsa.bumps.toml``) lies on an M9 pin of its own net.

Writing the set
---------------

Run::

    make handoff

Before anything is written, the target checks every input. The hand-off
stops with a message if any of the following holds:

* an input file is missing;
* a sign-off run's verdict is not SIGNOFF PASS;
* a database, GDS or tile view differs from the file that the sign-off run
  judged (by the SHA-256 in its ``report.json``);
* the final netlist differs from the one that sign-off exported and
  extracted.

Until the block is signed off, you can write the set from an OPEN run with
``HANDOFF_ALLOW_OPEN=1``. The manifest then reads ``"status": "not signed
off"``. The manifest also records the commit and whether the work tree had
changes (``work_tree_dirty``). You can check a received set against it with
``sha256sum``.

The per-mode constraints come from ``make mode-sdc`` and the definitions from
``make scan-definitions``. ``make handoff`` runs both.

Liberty check
-------------

``make handoff-liberty-check`` holds the Liberty views of both levels to the
routed level at the slow, typical and fast corner, in every sign-off mode of
the level (func, shift and capture at the tile, func, bist, shift and capture
at the top). Each level is timed from its sign-off run's netlist and
parasitics and its own constraints in that mode, without driving cells and
with sign-off's 5% derates. The top is timed with the tile's nominal view of
the corner, as sign-off times it. The views are read as section `Liberty
views`_ tells you to read them: the late view as the maximum and the early
view as the minimum library, with the constraints' derates on every cell and
net.

The ports are taken from the netlist and the views, not from a list. The
pins of each view must be exactly the ports of the sign-off netlist, apart
from the supply pins that only the netlist with supplies has. The clock,
case value or bound of each port comes from the constraints that the timer
holds in the mode. A port with a port delay is compared against the clock of
that delay, provided that the port's arcs in the view are on the same clock.
With the delay at 0 and no clock uncertainty, the check compares bit by bit:

* the earliest and the latest clock to output at every output;
* setup and hold at every input.

A figure that differs by more than ``LIBERTY_CHECK_TOLERANCE`` (5 ps), or that
has a path on one side only, fails the check. A port that has no figure in
any mode must have a reason in every mode, which the check prints: a clock, a
case value (a static test control), no port delay but a ``set_max_delay``
bound (an asynchronous reset), or a tie cell as its driver (a constant
output). Any other port without a figure fails the check.

In shift and capture the top's register port is timed from clk, because the
clock mux clocks the register domain from clk there. The views model the
functional clocks, with the register port's arcs on reg_clk, so the register
port is compared in func and bist only. In OpenSTA the kit's clock gate passes
no clock edge while its test enable is held at 1 (section `Writing and
checking the files`_), so the routed level is timed with sequential views
from which that condition is removed, as in the mode-file check.

.. list-table:: Targets of the Liberty check
   :header-rows: 1
   :widths: 46 54

   * - Target
     - Runs
   * - ``handoff-liberty-check``
     - both levels at the three corners
   * - ``handoff-liberty-check-LEVEL-CORNER``
     - every port of one level and corner, over the level's modes
   * - ``handoff-liberty-view-LEVEL-MODE-CORNER``
     - the two views of one corner against the routed level in one mode
   * - ``handoff-liberty-layout-LEVEL-MODE-CORNER``
     - the routed level in one mode, written under
       ``build/handoff_work/liberty_check``
   * - ``handoff-liberty-check-negative``
     - two bad views, which must fail: the slow views at the fast corner, and
       the fast views with the arcs of ``wgt_ready`` removed at run time

Each session uses one thread, so ``make -j2 handoff-liberty-check`` runs two
side by side. The figures below come from that command on release 1.4's
build (``closure_13_port_skew``, commit 7398c1a), with the tile's hand-off
views written by ``make handoff`` on the same build. The difference is the
view minus the routed level, at the worst figure of all ports and modes.

.. list-table:: Liberty views against the routed levels (release run of closure_13_port_skew)
   :header-rows: 1
   :widths: 14 10 12 12 14 38

   * - Level
     - Corner
     - Ports
     - Compared
     - Listed without arcs
     - Worst difference
   * - bsa_tile
     - SS
     - 146
     - 143
     - 3
     - -0.13 ps, ``unload_data[12]`` latest clock to output, func
   * - bsa_tile
     - TT
     - 146
     - 143
     - 3
     - -0.11 ps, ``unload_data[2]`` latest clock to output, func
   * - bsa_tile
     - FF
     - 146
     - 143
     - 3
     - -0.08 ps, ``unload_data[12]`` latest clock to output, func
   * - baelo_bsa
     - SS
     - 411
     - 394
     - 17
     - -0.17 ps, ``tms`` setup, bist
   * - baelo_bsa
     - TT
     - 411
     - 394
     - 17
     - -0.40 ps, ``tms`` setup, bist
   * - baelo_bsa
     - FF
     - 411
     - 394
     - 17
     - +0.03 ps, ``scan_out[11]`` latest clock to output, func

Every compared port is compared in every mode of its level, except the top's
75 register-port ports, which are compared in func and bist only.

.. list-table:: Ports listed without arcs
   :header-rows: 1
   :widths: 14 30 56

   * - Level
     - Ports
     - Reason
   * - bsa_tile
     - clk
     - clock
   * - bsa_tile
     - scan_en, test_mode
     - static test controls, held by case analysis in every mode (scan_en
       at 1 in shift only, test_mode at 1 in shift and capture)
   * - baelo_bsa
     - clk, reg_clk, tck
     - clocks
   * - baelo_bsa
     - scan_en
     - static test control, held at 1 in shift and at 0 in the other modes
   * - baelo_bsa
     - rst_n, reg_rst_n
     - asynchronous resets, with no port delay and a ``set_max_delay`` bound
       in func and bist, held at 1 in shift and capture
   * - baelo_bsa
     - trst_n
     - asynchronous reset, with no port delay and a ``set_max_delay`` bound
       in every mode
   * - baelo_bsa
     - reg_rdata (10 bits)
     - constant outputs, each driven by a TIELOx1_ASAP7_75t_L

The tile's views hold setup and hold arcs on ``scan_en`` and ``test_mode``,
because the flow leaves both free. No sign-off mode times them, so the check
has no figure to hold those arcs to. On release 1.1's build the derates are
worth up to 47.4 ps of a figure at the top (``scan_out[8]``) and 20.8 ps at the
tile (``unload_data[6]``), measured as the routed level with and without
them, so a view without them would fail the check.

Constraints per mode
====================

Each level is handed off with one SDC file for each of its modes and for each
of the slow, typical and fast corners, nine for the tile and twelve for the
top. Read each file only at its own corner, which its name and its header line
``# Corner:`` give. The files are written from the committed constraints
(``constraints/bsa_tile.sdc`` and ``constraints/baelo_bsa.sdc``), which stay
the source for the flow and for sign-off. Those pick their mode from the
environment and count the port budgets with a procedure of the sign-off
command, so they cannot be read by another timer. A mode file holds only SDC
commands with plain arguments. It uses no variable, procedure or file of its
own and reads on its own in any SDC timer. Every file begins with a header that
names the script, the source and the netlist it was written on. Do not edit a
mode file; change the source and write the files again.

The files are placed in ``build/handoff/<level>/sdc/<level>_<mode>_<corner>.sdc``,
for example ``bsa_tile_shift_slow.sdc``. The three files of a mode differ only
in their header and in the reference pins of their port budgets (section
`Port budgets and the netlist`_). The table gives each mode.

.. list-table::
   :header-rows: 1
   :widths: 26 24 28 22

   * - Files
     - Clocks (period, setup uncertainty)
     - Held by case analysis
     - Scan port budget
   * - ``bsa_tile_func_*.sdc``
     - clk 943.4 ps, 30 ps
     - scan_en 0, test_mode 0
     - 283 ps
   * - ``bsa_tile_shift_*.sdc``
     - clk 10 ns, 200 ps
     - scan_en 1, test_mode 1
     - 3 ns
   * - ``bsa_tile_capture_*.sdc``
     - clk 10 ns, 200 ps
     - scan_en 0, test_mode 1
     - 3 ns
   * - ``baelo_bsa_func_*.sdc``
     - clk 943.4 ps, 30 ps; reg_clk 4 ns, 80 ps; tck 20 ns, 400 ps
     - test_mode 0, bist_mode 0, scan_en 0
     - 283 ps
   * - ``baelo_bsa_bist_*.sdc``
     - as func
     - test_mode 0, bist_mode 1, scan_en 0
     - 283 ps
   * - ``baelo_bsa_shift_*.sdc``
     - clk 10 ns, 200 ps; reg_clk and tck as func
     - test_mode 1, bist_mode 0, scan_en 1
     - 3 ns
   * - ``baelo_bsa_capture_*.sdc``
     - clk 10 ns, 200 ps; reg_clk and tck as func
     - test_mode 1, bist_mode 0, scan_en 0
     - 3 ns

Every file also holds the following, in the order of its source and under the
source's comments:

- the units (ps and fF), as ``set_units``, which a timer checks against its
  libraries
- propagated clocks and a hold uncertainty of 8 ps on every clock
- derates of 0.95 and 1.05 on cells and nets, and of 0.90 and 1.10 on the
  SRAMs, which have only a typical view
- a BUFx4_ASAP7_75t_L driving every input, and a load of 5 fF (tile) or
  10 fF (top) on every output
- the port budgets of the interface description, with a minimum delay of 0
- at the tile, a fanout bound of 32
- at the top, the exceptions: the resets and the crossings between clk and
  reg_clk and between clk and tck are bounded by one core period with
  ``set_max_delay -ignore_clock_latency``, and their hold checks are cut, each
  with its reason as a comment

The TAP's MODE register drives test_mode and bist_mode from flops that have
only QN, so the top's case values stand on those pins, inverted (QN at 1 for
a mode that is off). In shift and capture the register port counts from clk,
because the clock mux clocks the register domain from clk there.

Port budgets and the netlist
----------------------------

Port budgets count from the mean clock arrival at the level's own registers
(the SRAMs and the tiles are left out). A mode file names, with
``-reference_pin``, the register clock pin whose arrival is nearest that mean
at its corner of the handed-off netlist, the one that sign-off names at that
corner, and the timer takes that pin's arrival. The option is part of the SDC
``set_input_delay`` and ``set_output_delay`` commands, and OpenSTA reads and
writes it. The reference pins and the case-analysis pins name instances of one
netlist, so the mode files fit only the netlist in their header (the sign-off
run's ``layout/final.v``). Write them again whenever that netlist changes.

A file read at another corner would count from a register that is near the
mean only at its own corner, so ``mode-sdc-check`` refuses it. The three
corners name three different reference registers at the tile and on the top's
clk, so no file can stand in for another.

Writing and checking the files
------------------------------

The files are written and checked by make, on the sign-off runs of both levels
and the tile's views:

.. code-block:: shell

   make mode-sdc                 # write all 21 files
   make mode-sdc-check           # read each one alone at its corner
   make mode-sdc-compare         # worst slacks against the sources, within 0.5 ps
   make mode-sdc-check-negative  # four bad mode files, which must fail

``TOP_SIGNOFF`` and ``TILE_SIGNOFF`` name the sign-off run folders (by default
``build/signoff/baelo_bsa`` and ``build/signoff/bsa_tile``), whose
``layout/final.v`` and ``parasitics/SS.spef``, ``TT.spef`` and ``FF.spef``
are read.
``TILE_RESULTS`` names the folder with the tile's Liberty views, which the top
reads for its eight tiles. Each session uses one thread, so ``make -j3`` runs
three at a time.

``mode-sdc`` reads each source as sign-off reads it, after the clock tree and
the parasitics, with only the file's corner loaded, and records every
constraint command with its line.
It then writes the commands with their objects named, each group under the
comments above it in the source. A comment block that speaks of the source's
own Tcl (an environment variable) keeps only its title. The file is then read
back in a fresh session, and the constraints that the timer holds must equal
those that the source left, line for line as ``write_sdc`` writes them.

``mode-sdc-check`` reads each file alone, one command at a time, with the
netlist and the SPEF of its corner, and fails on:

- a header that names no corner or another corner than the one read
- a line that is not one whole SDC command, or that holds a variable, a
  second command or a query other than ``get_*``, ``all_*`` and
  ``current_design``
- any warning or error of the timer, while the file, the netlist or the SPEF
  are read or while the design is timed
- any finding of ``check_setup`` (unconstrained endpoints, unclocked
  registers, loops, generated clocks)
- a driver with load but without parasitics

One warning is allowed. OpenSTA finds no common period for clk (943.4 ps) and
reg_clk or tck, and warns for each pair. That is accepted only where the file
bounds the paths between the two clocks both ways by ``set_max_delay``.

The check reads the kit's NLDM views (SS for slow, TT for typical, FF for fast)
as the project's timing scripts do, with the SRAMs' only view at every corner
and, for the top, the tile's view of the same corner. In shift and capture
test_mode holds the clock gates' test enable at 1, and OpenSTA then passes no
clock edge through the kit's clock gate, because the condition on its
falling-edge arc disables its default arc. The sequential views are therefore
read from copies without that condition. A timer that reads that condition the
same way needs the same change to see the gated registers clocked in the scan
modes.


Checks on the release run
-------------------------

In scan the core reset synchronizers are bypassed, so only the ``rst_n`` and
``reg_rst_n`` ports reach the reset pins behind them, the tiles' ``rst_n``
pins among them. The test procedure holds both ports high while it shifts and
captures (section Mode sequence of the test access guide), and the top's
shift and capture files hold them at 1 by case analysis. Without those case
values, ``check_setup`` reports the eight tiles' ``rst_n`` pins as
unconstrained endpoints in the top's shift and capture files.

The files of release 1.0 named one reference register for both corners, and
``mode-sdc-compare`` found five of its 14 pairs of worst slacks farther than
0.5 ps from their source at the slow corner, up to 3.39 ps (the tile's
``scan_in[3]``) and 1.25 ps in the top's setup on ``act_data[32]``. Since
release 1.2 the set has one file per mode and corner. On release 1.4's build
(``closure_13_port_skew``) all 21 files pass ``mode-sdc-check``, and
``mode-sdc-compare`` finds every pair equal to its source at all three
corners (``make mode-sdc-check mode-sdc-compare`` on the files that ``make
handoff`` wrote):

.. list-table:: Mode files against their source at the slow corner, closure_13_port_skew (ps)
   :header-rows: 1
   :widths: 34 33 33

   * - Files
     - Worst setup slack
     - Worst hold slack
   * - bsa_tile func
     - 10.520
     - 19.537
   * - bsa_tile shift, capture
     - 6,610.400
     - 19.537
   * - baelo_bsa func, bist
     - 12.124
     - 23.576
   * - baelo_bsa shift, capture
     - 643.584
     - 23.576

In those files the slow corner's func file gives the top's worst setup slack
as +12.12 ps, as the release's sign-off does.

At the typical corner the source is read as sign-off reads it there
(``TT.spef``, the kit's TT views, the SRAMs' view and the tile's typical
view):

.. list-table:: Mode files against their source at the typical corner, closure_13_port_skew (ps)
   :header-rows: 1
   :widths: 34 33 33

   * - Files
     - Worst setup slack
     - Worst hold slack
   * - bsa_tile func
     - 150.829
     - 13.725
   * - bsa_tile shift, capture
     - 6,670.348
     - 13.725
   * - baelo_bsa func, bist
     - 95.841
     - 13.811
   * - baelo_bsa shift, capture
     - 734.500
     - 13.811


Estimates
=========

Some figures rest on models that are not final, and they are estimates:

* The SRAMs have only a typical Liberty view, which every corner uses with a
  10% derate. Every timing figure on a path into or out of an SRAM is an
  estimate. This includes the BIST address into ``u_sram_weight7``
  (``addr_in[1]`` from ``u_mbist.bist_hold``), the worst SRAM path at
  +59.4 ps of setup at the slow corner in func and bist, the write data into
  ``u_sram_weight5`` (``wd_in[57]``), the worst SRAM path at +10.4 ps of hold
  at the fast corner (top's sign-off run of ``closure_13_port_skew``), and
  the SRAM clock leads.
* The SRAMs' power is only what their Liberty and the 5 mW per macro of the
  specification state. The block's power (194.9 mW) and the static drop at the
  top and over both levels are therefore estimates.
* The top's sign-off times each tile through its Liberty view, whose output
  arcs have no separate early value, and counts each tile's power from the
  tile's own run. Timing on paths across the tile boundary (broadcast, weight
  writes, unload, scan into the tiles) is an estimate at the top. Flat timing
  over both levels, which reads both netlists and their extractions, passes
  on the release run of ``closure_13_port_skew``. In func at the fast corner
  the worst hold is +4.7 ps over all paths, +7.7 ps on the paths out of the
  tiles and +10.1 ps on those into them. At the slow corner the worst setup
  is +11.6 ps.
* The hand-off Liberty views of the top model the block at the 10 fF or
  other load that you give each output, and the 5% derate as sign-off
  applies it. Their check arcs hold the block's derate from the extraction
  of the hand-off run (sections `Liberty views`_ and `Liberty check`_).


Open misses
===========

Both levels read SIGNOFF PASS in the release run of
``closure_13_port_skew`` (commit 7398c1a): the tile with 28 checks passed
and the top with 30. The tile reads +10.5 ps of setup at the slow
corner and +5.0 ps of hold at the fast corner, and the top +12.1 ps and
+9.2 ps. The project's own checks on the same run pass. Among them are flat
timing in four modes at both corners (func: setup +11.6 ps, hold +4.7 ps),
the transition at the output ports (at most 72.4 ps into 10 fF at the
slow corner) and the transition at every clock-tree pin, which is at most
51.9 ps in the top and 50.7 ps in the tile at the typical corner,
against 60 ps.

What is open in release 1.4, and what you must allow for:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - State in release 1.4
   * - Mutant survivors
     - Three mutants survive the top's mutant run: an inverted clock at a
       tile's clock gate (``rtl/bsa_icg.v``), ``u_weight_fetch0.weight_write``
       stuck at 1 and ``u_issue.spine_valid`` stuck at 1. None of them
       changes an output of the block that the specification fixes, but none
       was proved equivalent either (run records ``bench_01_function``,
       section Survivors, ``closure_11_release_1_3`` and
       ``closure_12_release_1_4``).
   * - SRAM views
     - The SRAMs have only a typical Liberty view, which every corner reads
       with a 10% derate. Timing on every path into or out of an SRAM, the
       block's power and the static drop rest on that view (section
       `Estimates`_).
   * - Tile views in the top
     - The top's flow and sign-off read the tile's nominal views, which
       leave out the derates' share of the check arcs and the earliest clock
       to output. Paths across the tile boundary rest on flat timing over
       both levels (section `Tile views inside the block`_).
   * - Build environment
     - Every flow stage runs in a private mount and process namespace
       (``unshare``), in which the clone and its build folder appear at
       fixed paths. A rebuild therefore needs root or unprivileged user
       namespaces. Without the fixed paths the tile's layout can depend on
       the clone folder.
   * - GDS dates
     - The GDS files carry their time of writing in the BGNLIB and BGNSTR
       records, and the SPEF files in their ``*DATE`` line. Two builds of
       one commit give files that differ in those records only, so compare
       them by content and not by checksum.
