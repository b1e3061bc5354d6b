Tile rebuild for drop, slew and hold buffers
============================================

The tile was rebuilt from synthesis with ``make tile-views`` (eight threads) at commit 208ff91, to mend the
two misses of ``tile_06_signoff``. The RTL and the outline did not change. Sign-off was then run with
``signoff run signoff/bsa_tile.toml -j 8 --record``.

Changes
-------

* The M5 straps of ``flow/bsa_tile/pdn.tcl`` stand 2.16 um apart instead of 5.4 um, as the trial grid of
  ``tile_06_signoff`` suggested. The M6 straps, which are the tile's supply pins, are unchanged.
* The flow repairs slew with ``SLEW_MARGIN = 15``.
* Hold repair after the tree uses HB1xp67 alone. A first try with a hold margin of 15 ps (for flat timing)
  stopped with RSZ-0060 at 4,898 BUFx2 (8.7% of the area); with the delay cells freed, the repair chose
  HB4xp67 and reached 8.5%. Nearly every chain hop needs one buffer, so the smallest cell costs least. The
  margin stayed at 10 ps.
* The repair after global routing is skipped (``SKIP_INCREMENTAL_REPAIR = 1``). It found every hold
  endpoint at 8.6 ps or more, added 162 buffers for the last 1.4 ps of margin, and the incremental route
  then ended with congestion (GRT-0116).

::

    [INFO RSZ-0046] Found 3935 endpoints with hold violations.
        final |       0 |    3781 |            0 |    +5.3% |  10.013 |   0.000 | ...word_data[58]$_DFF_P_/SI
    [INFO RSZ-0032] Inserted 3781 hold buffers.

Results
-------

Timing is sign-off's, one mode and corner a session, on its own extraction. The previous build is
``tile_04_clock_tree_route`` with its sign-off ``tile_06_signoff``.

=================================  =====================  =====================
figure                             previous build         rebuild
=================================  =====================  =====================
setup slack, func, SS              +4.3 ps                +2.9 ps
hold slack, every mode, FF         +6.0 ps                +2.6 ps
static drop, VDD / VSS             0.41% / 0.49%          0.196% / 0.230%
slew over 320 ps                   22 pins, 346 ps (FF)   40 pins, 347.6 ps (FF)
global-route setup (flow)          -1.0 ps                -3.9 ps
detailed route                     75 min, 0 violations   116 min, 0 violations
hold buffers                       4,031 BUFx2 (6.69%)    3,781 HB1xp67 (5.11%)
cells, taps and fill aside         27,505                 27,255
cell area                          4,391 um2              4,318 um2
SLVT share                         19.5%                  19.7%
power, workload                    9.17 mW                9.13 mW
wire length                        120.6 mm               119.7 mm
=================================  =====================  =====================

The detailed route ran beside the top's, sixteen threads on fifteen cores, so its time is not comparable.
Its first pass left 8,538 violations against 7,638, which the denser M5 straps explain.

The sign-off verdict::

    SIGNOFF FAIL bsa_tile (not signed off): 24 passed; failed: ir; open: electrical

The ir check failed only because its pending row had become stale (``nothing fails under the pending row
bsa_tile:ir: remove the row``). The row was removed, and a second full run
(``--out build/signoff_tile_v3``) gave::

    SIGNOFF OPEN bsa_tile (not signed off): 25 passed; open: electrical; not applicable: frozen, macros,
    antenna, rebuilt, levels, goals, faults, record

Open
----

The slew miss is the same bank-select net as before (``net3006``, a BUFx24 with 92 loads), now 40 pins up to
347.6 ps at FF and 8 pins at 324.4 ps at TT. The flow's final report, from its own extraction, reads no slew
violation, so the slew margin had nothing to act on. The ECO stage (``make tile-eco``) splits such nets by
place, but it was not run on this database. The row stays in ``signoff/pending``.

Fast hold fell from +6.0 ps to +2.6 ps. That is less than the 4 to 6 ps that a block can lose in flat
timing at the top, so flat timing may show hold misses inside the tiles.
