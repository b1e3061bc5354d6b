Tile first placement
====================

The first netlist of ``bsa_tile`` was taken through synthesis, floorplan and placement at the real clock
(943.4 ps) with scan flops, RTL clock gates, 5% OCV and 30 ps of setup uncertainty in, and timed at the
slow corner with placement parasitics and ideal clocks. You can repeat it with ``make tile-place``.

Outline
-------

The outline follows from the synthesized area and is not typed in. ``flow/bsa_tile/outline.tcl`` runs
before the floorplan, sums the cell area of the synthesized netlist, takes the square root of that area over
the planned utilization and rounds the side up to 2.16 um (eight rows, 40 sites, 45 M5 tracks). The die adds
1.08 um on every side. Its report is ``2_outline.txt`` in the level's reports folder.

==========================  ============
synthesized cells           23,031
synthesized area            3,502.3 um2
planned utilization         58%
core side                   77.76 um
die side                    79.92 um
utilization at the outline  57.92%
==========================  ============

The scan swap then replaces 4,958 DFFHQNx1 with SDFHx1 (1.35 um against 1.08 um wide), and taps and
endcaps are added, so the placed design stands at 64% of the core (3,880 um2).

Threshold voltages
------------------

Two runs differ only in ``ASAP7_USE_VT``. With LVT first, flops and clock buffers are LVT in both.

======================  ============  ==============
figure                  LVT RVT SLVT  LVT RVT
======================  ============  ==============
cells (taps aside)      22,589        23,518
SLVT share              23.2%         0%
placed area             3,880 um2     3,953 um2
WNS, slow               +68.4 ps      -25.5 ps
TNS, slow               0             -1,741.7 ps
hold WNS, fast (ideal)  +0.8 ps       +3.1 ps
======================  ============  ==============

LVT RVT SLVT is kept. It closes the placed tile with 68 ps to spare, and its SLVT share stays under the
28% limit. Without SLVT the same worst paths miss by 25 ps before any timing repair.

Worst paths
-----------

Lines from the placed report (slow corner, ideal clocks)::

    u_unload.unload_row[0].value[19]$_DFF_P_/D          873.4  805.0   68.4 (MET)
    column_unit[6].u_column.product_row[3][7]$_DFF_P_/D  890.6  817.2   73.4 (MET)
    column_unit[6].u_column.product_row[2][7]$_DFF_P_/D  890.7  814.9   75.8 (MET)

Two kinds of path bind:

- The accumulate. ``row_select`` (an SDFHx4 with 23 loads) selects the old row value, the 24-bit adder
  adds the update, and ``result`` fans out to eight accumulator rows and eight unload rows. The unload
  endpoints are 70 ps worse than the accumulator's own (+140.6 ps), because their capture mux sits after
  that fan-out.
- The product stage. ``slice_bank`` drives the bank mux of 512 weight bytes. Its buffer tree takes 321 ps
  of the 817 ps before the partial products and three levels of 4:2 compressors are reached.

The column sum (+163.6 ps) and the pre-add (+230.9 ps) stages have time to spare. Ports meet their
budgets: ``unload_shift`` to the unload rows +106.6 ps, the unload outputs +157.7 ps, and the clock gate
enables +213.1 ps.

Constraints check
-----------------

``signoff run signoff/bsa_tile.toml --early`` on ``3_place.odb`` passed lock, placement (taps), sdc,
constrained and exceptions in func, shift and capture (SIGNOFF PARTIAL, as an early run always is). It
found nothing to fix in the constraints.

Not checked
-----------

The clock tree, hold after the tree, routing, extraction and every check of a whole sign-off run were not
run here. Hold figures are with ideal clocks. The scan chains are not stitched yet, so each SDFH takes SI
from its own QN.
