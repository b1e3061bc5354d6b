Tile rebuild with a fanout bound, and its ECO
=============================================

The tile was rebuilt from synthesis (``make tile-views``, eight threads, beside the top's ECO) with three
changes of the closure flow (commit a8a6946), to mend the slew row of ``tile_08_rebuild`` at its cause:

* the tile's SDC bounds fanout at 32, and sign-off holds the bound (``timing.max_fanout``);
* global routing reserves more of M2 and M3 (0.50 and 0.40, and 0.20 on M4 to M6, in place of 0.25);
* the final report reads the SPEF once per corner.

RTL, outline and placement settings did not change. Sign-off was run with
``signoff run signoff/bsa_tile.toml -D variant=base -j 6 --record --out build/signoff_tile_v4``.

Fanout and routing
------------------

Timing-driven placement found the bound broken on 50 nets and buffered them::

    [INFO RSZ-0035] Found 50 fanout violations.
    [INFO RSZ-0038] Inserted 486 buffers in 54 nets.

No net has more than 32 loads afterwards, where 26 nets had more than 64 before. With M2 and M3 reserved,
global routing moved about a fifth of their demand up:

=====================  ==================  ==================
global-route usage     tile_08_rebuild     this rebuild
=====================  ==================  ==================
M2                     47.9%               57.2% (of less)
M3                     47.7%               54.1% (of less)
M4                     15.8%               23.6%
M5                     11.1%               19.5%
=====================  ==================  ==================

Detailed routing took 77 minutes against 116 (eight threads each, both beside other runs), and its passes
left 7,334, 968, 656, 14, 1, 1 and 0 violations against 8,538, 1,256, 841, 43, 11, 11 and 0. The routed
wire moved from M2 and M3 (30.4 and 58.1 mm before, 26.8 and 51.1 mm now) to M4 and M5 (22.7 and 8.2 mm
before, 25.7 and 15.1 mm now).

Setup at global route read -37.5 ps (TNS -2,101.8 ps) against -3.9 ps in ``tile_08_rebuild``; the tile
skips the repair after global routing, and routing brought it to -7.9 ps.

Sign-off
--------

The flow's final report, read per corner, gave what sign-off then gave::

    flow final report    worst slack max -7.94, tns max -90.88; hold -0.24 (fast); max slew violation count 0
    signoff              fail setup/func/SS: -0.007945 ns, row_select[7]$_SDFF_PP0_/QN to
                         u_unload.unload_row[2].value[71]$_DFF_P_/D; 30 of 9949 endpoints miss
                         fail hold/func/FF: -0.000244 ns; 2 of 9949 endpoints miss
                         fail pending/slew/*: nothing fails under the pending row: remove the row

=================================  =====================  =====================
figure                             tile_08_rebuild        this rebuild
=================================  =====================  =====================
setup slack, func, SS              +2.9 ps                -7.9 ps (30 endpoints)
hold slack, every mode, FF         +2.6 ps                -0.24 ps (2 endpoints)
slew over 320 ps                   40 pins, 347.6 ps      none
static drop, VSS                   0.230%                 0.204%
cells, taps and fill aside         27,255                 27,512
cell area                          4,318 um2              4,328 um2
clock insertion, SS                226.2 ps               226.0 ps
power, workload                    9.13 mW                9.07 mW
=================================  =====================  =====================

The slew row is mended, and the bound made a new setup miss: the row-select registers now drive their
loads through buffer trees of four levels, some of them BUFx2 and BUFx3, and the worst path spends 325 ps
in them before its logic. The repair after the tree works to a setup margin of 0 on the placement estimate,
so the 8 ps that routing added stayed. The abstract (LEF) is the same as before to the byte, apart from
its header line, so the top's routing against the old one stands.

ECO
---

The ECO stage now repairs setup too, with ``ECO_SETUP_MARGIN`` (``make tile-handoff``, margin 5 ps, hold
margin 0), against the tile's own extraction::

    eco before: slow setup -7.9 ps, hold 18.5 ps, 0 slew and 0 capacitance violators
    eco before: fast setup 200.6 ps, hold -0.2 ps, 0 slew and 0 capacitance violators
    [INFO RSZ-0051] Resized 5 instances: 0 up, 0 up match, 0 down, 5 VT    (setup +7.4 ps)
    [INFO RSZ-0032] Inserted 2 hold buffers.
    eco: wires of 30 nets ending on a pin at a cell edge removed

The new step that removes wires ending on a pin at a global-route cell edge took away the DRT-1231 of
``tile_09_eco``: no pass stopped on a pin. The route did not come clean, though. Its passes left 614, 314
and 308 violations, nearly all metal spacing on M1 (110) and M2 (193), and the run was stopped in its fourth
pass. Where those violations lie was not read.

Result
------

The base of this rebuild is handed to the top (``TILE_HANDOFF`` stays base), and its views are committed in
``views/bsa_tile``. Its setup and hold misses stand in ``signoff/pending``. A setup margin in the repair
after the tree (the top's 25 ps served it at global route), or a bound of 48 that leaves fewer buffer
levels on the row selects, is the next step; the ECO's spacing violations need reading first.
