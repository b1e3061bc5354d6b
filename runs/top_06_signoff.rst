Top sign-off, first full run
============================

``signoff run signoff/baelo_bsa.toml -j 8 --record --out build/signoff_top_v1`` was run on the routed top of
``top_05_rebuild``, with the rebuilt tile's views and GDS (``tile_08_rebuild``). It took 69 minutes on
eight threads, most of it in the mutants and the DRC deck. The project's own scripts were then run on the
final databases.

Verdict
-------

::

    SIGNOFF FAIL baelo_bsa (not signed off): 20 passed; failed: equiv, rtl, structure, crossings, ir,
    slack, clocks, electrical, levels; not applicable: frozen, antenna, rebuilt, faults, record

DRC passed on the 244 windows that the deck drew of the die's 1,216, LVS and routing passed, and so did
the bench, gate simulation, coverage and mutants. The levels check failed because the tile's report of
that moment said FAIL, for its stale ir row (``tile_08_rebuild``).

Four checks failed on the configuration, not on the design, and were mended and run again with ``--only``:

* structure: ten ``reg_rdata`` bits that no register has (``ID`` reads 0 there) are constant outputs, now
  listed under ``[[allow]]``;
* crossings: ``u_tap.bist_mode`` matched no crossing, because case analysis holds it in every mode; it left
  the synchronizer entry, and crossings then passed 13 of 13 items;
* equiv: 32 tile ``scan_in`` pins differ from the synthesized netlist, where they are tied. The tiles read
  them only while ``scan_en`` is high, which the tile's own equivalence covers, so the comparison holds them
  at 0 with ``scan_en`` (6 of 6 items);
* rtl: synthesis merged registers that always hold equal values (the eight fetch units' start pipes, the
  paired store-write bits, the unload-shift copies and the read-data bits where ``ID`` reads 1), and the
  comparison paired survivors by the wrong names, so that 21 registers of ``u_weight_fetch1`` seemed to
  differ. Listed under ``[[retimed]]``, the comparison passes 7 of 7 items, with one point resting on random
  cycles (``u_loader.bitmap_write_data[16]``).

Design misses
-------------

Each stands in ``signoff/pending`` with its figure.

=====================  ==========================================  =================================
check                  figure                                      where
=====================  ==========================================  =================================
setup, func and bist   -30.5 ps, 76 endpoints, TNS -1.23 ns (SS)   ``u_mbist.bist_hold`` to the write
                                                                   data of weight SRAMs 4 and 5
output setup           -5.7 ps (SS)                                ``res_valid`` from the reset gate
hold, every mode       -9.1 ps (SS), -5.7 ps (FF)                  ``scan_in[8]`` to a SI pin; five
                                                                   tile-unload paths into ``u_merge``
slew                   50 pins, up to 442.8 ps (SS)                long nets with weak drivers
clock-pin slew         23 pins, up to 277.5 ps (TT)                lockups on distant taps
static drop            VDD 3.83%, VSS 3.54% (limit 2.1%)           at the bitmap SRAM
=====================  ==========================================  =================================

The setup misses are all on ``u_sram_weight4`` and ``u_sram_weight5`` (69 write-data and 7 address pins),
the two SRAMs farthest from ``u_mbist``. The lockup paths into the tiles' ``scan_in`` met with 63.8 ps or
more, and no activation-port or fetch-start path is among the misses.

The flow's own final report reads the same setup miss and the same 50 slew pins, so both follow from the
routed wires, which global routing underestimated. The clock-pin slew comes from the tap weighting of
``top_05_rebuild``: the lockups now hang on early taps up to 201 um away through one unbuffered branch.
The same check also finds the ``clk`` pins of ``u_tile3`` and ``u_tile7``, which the tree reaches over a
long unbuffered wire (about 270 ps of slew, 80 ps of wire delay).

Own scripts
-----------

Each script ran on the final databases (``make netsim-final``, ``make own-cell-mix``, ``make
own-port-skew``) and has been seen to fail on its bad input in ``tests/cases``.

=====================================  =========  ==============================================
script                                 result     figure
=====================================  =========  ==============================================
reset check, four-state (Icarus)       pass       no control output unknown after reset
                                                  (1,433 samples, both final netlists)
BIST through the TAP (Icarus)          pass       all 13 SRAMs report pass on the final top
scan shift, tile (Verilator)           pass       4 chains of 1,239 to 1,240 cells, 4,982 bits
scan shift, top (Verilator)            pass       16 chains of 2,750 to 2,753 cells, 44,155 bits
SLVT share, hold-buffer area           pass       19.2% and 5.05% over the top with eight tiles
port-register skew, 14 modes/corners   pass       worst 25.0 ps against 47.2 ps at the core ports,
                                                  110.3 ps against 500 ps at the register port
                                                  in scan
IR target, both levels at 1.25 times   fail       VDD 5.03%, VSS 4.71% against 3% (tile 0.196%
                                                  and 0.230%, top 3.83% and 3.54%)
=====================================  =========  ==============================================

Flat timing
-----------

``make own-flat-timing`` reads both final netlists and sign-off's SPEFs (the tile's for each of its eight
copies, joined at the boundary), one mode and corner a session. A first pass counted the port budgets
from a tile register, because the top SDC sources sign-off's helper again and restored its own latency
procedure; ``scripts/flat_timing.tcl`` now puts the top-only procedure back after every source, and the
figures below are from the second pass. Worst slack in ps, with failing endpoints in parentheses:

=========  ==================  ==================  ==================  ==================
mode       setup, slow         hold, slow          setup, fast         hold, fast
=========  ==================  ==================  ==================  ==================
func       -30.5 (146)         -9.1 (1)            +144.9              -16.2 (210)
bist       -30.5 (146)         -9.1 (1)            +144.9              -16.2 (210)
shift      +19.0               -7.1 (1)            +177.5              -16.2 (210)
capture    +19.0               -7.1 (1)            +177.5              -16.2 (210)
=========  ==================  ==================  ==================  ==================

The 210 fast hold misses in func are:

* 202 inside ``u_tile3`` and ``u_tile7``, most on SI pins, down to -6.8 ps. The top's tree drives the
  ``clk`` pins of these two tiles over a long unbuffered wire (about 80 ps of wire delay and 270 ps of
  slew), so the common clock path ends at the top buffer, and the derates act on that wire in both
  branches inside the tile. The same path has +6.3 ps in the tile alone.
* 5 tile-unload paths into ``u_merge`` (down to -16.2 ps). Top sign-off reads -5.7 ps through the tile's
  Liberty view, whose output arc has no separate early value; the flat figure is the nearer one.
* 2 top paths that sign-off reads alike (-4.8 and -1.6 ps), and ``scan_in[8]`` (-4.7 ps).

At the slow corner the single hold miss is ``scan_in[8]``, as in sign-off. Setup fails flat on the same
``bist_hold`` paths as in sign-off, and on one path into a tile that the Liberty view passes
(``u_merge.unload_shift[0]`` to ``u_tile4``, -19.3 ps): the merged unload-shift flop drives all eight
tiles.

Full run with the mended configuration
--------------------------------------

A second full run (``--out build/signoff_top_v2``) was stopped at the end of a session after 129 of 244 DRC
windows. A third, ``signoff run signoff/baelo_bsa.toml -j 8 --record --out build/signoff_top_v3``, ran to
the end on the same databases with the configuration of commit 44364cf, in 64 minutes beside other jobs:

::

    SIGNOFF OPEN baelo_bsa (not signed off): 24 passed; open: ir, slack, clocks, electrical, levels;
    not applicable: frozen, antenna, rebuilt, faults, record

DRC passed on the same 244 windows. The open items carry the figures above, unchanged: setup -30.5 ps
(76 endpoints, func and bist), res_valid -5.7 ps, hold -9.1 ps (SS) and -5.7 ps (FF), 50 slew pins up to
442.8 ps, 23 clock pins up to 277.5 ps, static drop 3.83% and 3.54%. levels reads the tile's OPEN verdict
(its slew row). Every open item is in ``signoff/pending``.

The ECO stage was not run on these databases, so every design miss above is open. It repairs slew,
capacitance and hold but not setup.
