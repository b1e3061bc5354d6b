Flow against sign-off on the routed databases
=============================================

The flow's final reports of ``tile_08_rebuild`` and ``top_07_rebuild`` passed what sign-off failed: the
tile's bank-select net read +6.0 ps of slew slack in the flow and 347.6 ps against 320 ps at FF in sign-off,
and the top's worst hold read -8.2 ps in the flow and -6.8 ps in sign-off. This run compares the two on the
same databases (``6_final.odb`` of both levels, byte-identical to sign-off's ``layout/final.odb``) with plain
OpenROAD sessions, one thread each, against the sign-off runs ``build/signoff_tile_v3`` and
``build/signoff_top_v5`` (func mode). No flow file was changed and no flow stage was run.

Extraction
----------

The flow's own extraction is sign-off's. ``6_final.spef`` and sign-off's ``parasitics/SS.spef`` differ only in
the date line, at both levels, and sign-off's SS, TT and FF files are one file: sign-off runs the same
extraction rules on the same database with the same cut resistances. Parasitics therefore explain none of the
final report's disagreement.

Final report
------------

The stock final report loads the slow and fast corners in one session and reads the SPEF once, without
``-corner``. The fast corner is then annotated differently from the slow one::

    read once          Net net3006 (slow)  Wire capacitance: 24.51-24.51
                       Net net3006 (fast)  Wire capacitance: 16.63-12.57
                       _29808_/A2  320.00  301.76   18.24 (MET)        (fast)
    read per corner    _29808_/A2  320.00  347.65  -27.65 (VIOLATED)   (fast)

Read once, the report's worst slew is the slow corner's 314.0 ps (+5.98 ps), which is sign-off's SS figure.
Read once per corner, the fast corner reads 347.65 ps, sign-off's FF figure, and the top's fast hold reads
-6.84 ps, sign-off's figure. FF is the worst corner on this net because the wire is the same at every corner
and the FF library's pins are heavier (AO21x1 A2: 0.569 fF at SS, 0.693 fF at FF), so the wire's RC into 66.8
instead of 54.8 fF of pins sets the far-pin slew. The top's spine net is the opposite case: one BUFx2 drives
42 fF over 178 um, and SS is worst.

The figures below are from the same databases: the flow's session as it runs, the same session with the SPEF
read per corner, and sign-off. Slew is the worst pin's, with the number of pins over 320 ps.

==========  =========================  ================  ================  ================
level, cnr  figure                     flow              flow, per corner  sign-off
==========  =========================  ================  ================  ================
tile, SS    setup                      +2.90 ps          +2.90 ps          +2.90 ps
tile, SS    hold                       +17.19 ps         +17.19 ps         +18.08 ps
tile, SS    slew (pins over)           314.0 ps (0)      314.0 ps (0)      314.0 ps (0)
tile, FF    setup                      +204.55 ps        +194.25 ps        +193.60 ps
tile, FF    hold                       +0.39 ps          +1.69 ps          +2.60 ps
tile, FF    slew (pins over)           301.8 ps (0)      347.6 ps (40)     347.6 ps (40)
top, SS     setup                      +31.96 ps         +31.96 ps         +25.37 ps
top, SS     hold                       +8.64 ps          +8.64 ps          +4.30 ps
top, SS     slew (pins over)           386.0 ps (3)      386.0 ps (3)      386.0 ps (3)
top, FF     setup                      +146.73 ps        +140.20 ps        +147.39 ps
top, FF     hold                       -8.15 ps          -6.84 ps          -6.84 ps
top, FF     slew (pins over)           286.4 ps (0)      287.3 ps (0)      287.3 ps (0)
==========  =========================  ================  ================  ================

What remains once the SPEF is read per corner are port budgets. The flow's SDC keeps the reference pins that
were picked after the tree, on the placement estimate, while sign-off picks them again on extracted
parasitics at each corner. On ``res_valid`` the flow's reference gives a required time of 950.9 ps and
sign-off's 944.3 ps, with the same arrival of 919.0 ps, so the top's setup at SS reads 6.6 ps better in the
flow.

Repair
------

Repair never sees the extraction. It works on the placement or global-route estimate, at both corners (repair
checks every loaded corner), with the limit scaled by the slew margin (272 ps on the tile, 256 ps at the top).
The estimate's capacitance is right on average (0.94 to 1.08 of the extracted, by fanout), but its resistance
leaves out the cuts, which hold 55 to 60% of a dense net's extracted resistance. A fit of each net's extracted
R and C to its routed length per layer gives resistances at or below the platform's per-layer figures (M2 30
to 32 ohm/um against 46.2, M4 18.1 to 18.6 against 20.3, M5 19.0 against 19.3, M6 12.0 to 12.3 against 11.9)
and capacitances within 8% above them at most (M5 at the top), so the per-layer settings are not at fault.

==============================  ======================  =========================  ==================
net                             estimate, C and R       extraction, C and R        slew, est. / ext.
==============================  ======================  =========================  ==================
``net3006`` (tile, 92 loads)    23.4 fF, 5,707 ohm      24.5 fF, 10,543 ohm        180 / 348 ps (FF)
``net5744`` (top, spine [14])   19.0 fF, 3,560 ohm      41.9 fF, 3,326 ohm         157 / 386 ps (SS)
``u_sram_weight4`` write data   0.5 to 0.6 fF           0.2 to 0.3 fF              under 100 ps
==============================  ======================  =========================  ==================

The bank-select net lost 6,440 ohm in its 375 cuts to the estimate. The spine net is a bus wire routed 1.6
times its Steiner length, with 78% of its capacitance in coupling. Raising the signal wire resistance of the
placement estimate from 32.3 to 60 ohm/um brings ``net3006`` to 315 ps (fast), so that a slew margin of 15%
would have repaired it. No setting of the estimate reaches the spine, which only a repair on the extracted
parasitics sees.

Fix
---

* The final report reads the SPEF once for each corner, through a hook of its own
  (``flow/common/final_spef.tcl`` as ``PRE_FINAL_REPORT_TCL``). Tried on the tile's database in the final
  report's order, it gave -27.65 ps of slew slack and 40 pins, as sign-off does.
* The repair on the extracted parasitics is the ECO stage, which reads the SPEF per corner. Since the flow's
  ``6_final.spef`` is sign-off's extraction, the stage now repairs against it (``ECO_PARASITICS`` defaults
  to the base's ``6_final.spef``), and the top's hand-off variant is its ECO (``make top-handoff``).
* The ECO stage reads the extraction before the SDC, so that the port budgets take their reference
  registers on it, and the SPEF again after it.
* The tile's bank-select net is split by a fanout bound in the tile's SDC rather than by a more resistive
  estimate, which would have made every net's estimate about 1.9 times as resistive and was not measured
  on a run. The signal wire resistance of the estimate stays the platform's.

After
-----

The rebuilt tile of ``closure_02_tile_rebuild`` was the first database whose final report read the SPEF per
corner. Its report and sign-off (``build/signoff_tile_v4``) agree:

==========  =================  ===================  ==================
corner      figure             flow final report    sign-off
==========  =================  ===================  ==================
SS          setup              -7.94 ps             -7.945 ps
SS          setup TNS          -90.88 ps            -90.88 ps
FF          hold               -0.24 ps             -0.244 ps
every       slew over 320 ps   0 pins               0 pins
==========  =================  ===================  ==================

With the flow's report equal to sign-off's on slew and hold, the margins that covered the difference are
no longer needed for it. They were left as they are in this rebuild, and the 8 ps of setup that the tile
lost between the tree and the route show that a setup margin is still due at the repair after the tree,
which works on the placement estimate.

Not checked
-----------

The global-route estimate was not reproduced (read back from the guides, it carried no wire), so its figures
rest on the flow's logs. Only func mode was compared. Re-reading the SDC in the final report to re-pick the
port references was not tried. The proposed edits were not run through the flow or sign-off.
