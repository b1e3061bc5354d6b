Hand-off views and mode files
=============================

Release 1.0 was handed off with Liberty views of the top that failed ``make handoff-liberty-check`` at every
corner and with mode files of which five missed ``make mode-sdc-compare`` at the slow corner
(``closure_07_release``). Both were reworked on a rebuild of the 1.0 commit (7db4eb4), whose sign-off read
SIGNOFF PASS at both levels (tile 28 passed, top 31 passed). Its flow results and sign-off runs were copied
into this clone's build folder, and nothing was rebuilt. The tile's rebuilt Liberty views equal the
committed ``views/bsa_tile`` byte for byte.

What ``write_timing_model`` writes
----------------------------------

The installed OpenSTA is 3.1.0 (OpenROAD 26Q2)::

    write_timing_model [-scene scene] [-library_name lib_name]
       [-cell_name cell_name] filename

It models one scene per call and has no early or late option. Its source (``MakeTimingModel::saveSdc``)
moves the session's derates, port delays and port loads aside while it times, and it makes each output's
clock-to-output table from the latest arrival only, with the driver's delay over load added to the arrival
at the port without load and the pin's capacitance set to that of its own wire. Setup arcs come from the
latest data paths and hold arcs from the earliest. A trial on a small netlist of ASAP7 cells (two
registers into an AND gate, SS) confirmed this on the installed tool:

- The view written with ``set_timing_derate -early 0.95`` and ``-late 1.05`` in the session equals the one
  written without them, apart from the library name.
- The output has one ``rising_edge`` arc, 231.65 ps at 10 fF (the latest path); the earliest, 120.84 ps,
  is not in the view.
- A timer adds the output pin's capacitance to the load: with it set to 20 fF, the same arc reads
  285.63 ps.
- Read as ``read_liberty -max`` and ``-min``, a late and an early view of one cell give OpenSTA's max and
  min analysis their own arcs, and ``set_timing_derate -cell_delay`` scales the delay arcs (243.23 ps late
  at 1.05) but leaves setup and hold arcs as they are.

Cause and fix of the Liberty check misses
-----------------------------------------

The check's misses had three causes. The views had no derate, and a derate on the chip can scale a
clock-to-output arc but not a check arc, which is a late path less an early one. The one clock-to-output
arc was the latest, so the earliest arrival was lost (297 ps at ``res_valid``, which two registers drive).
And the tables left out the resistance of the port wire to the load, so the long register-port outputs read
up to 17 ps short without derates.

``flow/common/views.tcl`` (section "Hand-off views", top only, with ``VIEW_HANDOFF=1`` from
``make handoff-top-views``) now completes each view in its own session. Every setup and hold value gets the
difference that the constraints' derates make to it, timed from the same pin with and without them. The
clocked outputs' tables are the arrival and transition measured at the port at each load of the table's
axis, the latest in the late view and the earliest in a new early view per corner
(``baelo_bsa_CORNER_early.lib``), and their pins get a capacitance of 0. ``scripts/liberty_check.tcl`` reads
the late and the early view as maximum and minimum library and applies the constraints' derates on every
cell and net to them, which is how the integration guide tells you to read the views. The layout side keeps
sign-off's 5%. The tolerance stays at 5 ps. The tile's views, written by the same script without
``VIEW_HANDOFF``, came out byte-identical to the committed ones at all three corners (three sessions on the
tile's hand-off database, compared with ``cmp``).

The session log at SS::

    views: 1025 check values derated, the largest by +39.38 ps (wgt_data[96] hold_rising rise_constraint); 0 without a timed path kept
    views: timed 139 clocked outputs at 10 loads
    views: 556 clocked tables measured, 0 tables of other arcs moved, the widest early to late spread 268.42 ps (res_valid fall at 46.08000 fF)

View minus layout, in ps, worst bit of each port group (``make handoff-liberty-check``):

=========================================  ====================  ====================  ====================
figure                                     SS                    TT                    FF
=========================================  ====================  ====================  ====================
before: setup and hold at the inputs       -39.4 to -20.6        -29.5 to -14.8        -24.0 to -11.4
before: latest clock to output             -43.3 to -23.9        -33.9 to -19.8        -28.9 to -17.9
before: earliest clock to output           +36.5 to +297.0       +24.5 to +239.7       +16.7 to +206.6
after: setup and hold at the inputs        -0.01 to +0.01        -0.01 to +0.01        -0.01 to +0.01
after: latest clock to output              -0.39 to +0.43        -0.29 to +0.14        -0.22 to +0.19
after: earliest clock to output            -0.37 to +0.38        -0.26 to +0.03        -0.21 to +0.17
=========================================  ====================  ====================  ====================

The "before" rows are the release run's (``closure_07_release``), the "after" rows this rebuild's. Every
corner reads ``liberty_check: PASS``, and no figure is left over 5 ps, so none waits for the change that
drives each output from one register. That change will narrow the early view's spread but needs no change
of the views or the check.

Two faults of the new step showed in its first runs. OpenSTA times a load set after the parasitics as the
load before it, so the first tables were flat up to 11.52 fF and ``reg_ack`` read 30 ps short at SS; the
step now reads the extraction again after each load. The capacitance attribute of a bus group was then taken
for that of the pin before it, so ``reg_rdata[0]`` kept its 10.6 fF and read 13.2 ps long; a bus line now
ends the pin.

Mode files per corner
---------------------

A mode file was written with both corners loaded, and the sign-off helper then names, with
``-reference_pin``, the register nearest the mean clock arrival at both. Sign-off reads each corner alone and
names the register nearest that corner's mean, whose spread of early and late arrival differs. Each mode now
has one file per corner (``LEVEL_MODE_CORNER.sdc``), written with that corner alone, with a header line
``# Corner:`` that ``mode-sdc-check`` holds to the corner it reads (new negative
``tests/cases/bsa_tile_mode_fast.sdc``). The hand-off takes the 14 files, and its manifest must list exactly
the 40 files of the set (new negative in ``make handoff-negative``).

Worst slacks of the mode files against their source (``make mode-sdc-compare``), at the slow corner:

========================  ===========================================  ==================================
files                     1.0 file against source                      new file and source, both
========================  ===========================================  ==================================
bsa_tile shift, capture   setup 6,607.008 against 6,610.400            setup 6,610.400, hold 19.537
baelo_bsa func, bist      setup 0.761 against 2.012, hold 14.260       setup 2.012, hold 15.114
                          against 15.114
baelo_bsa shift, capture  hold 14.260 against 14.848                   setup 684.471, hold 14.848
========================  ===========================================  ==================================

The 1.0 figures are the release run's. At the fast corner the 1.0 files were within 0.5 ps, and the new
ones equal the source as well.

Runs on the rebuild
-------------------

===========================================  ==============================================================
target                                       result
===========================================  ==============================================================
``make handoff``                             PASS in 12 minutes: both verdicts SIGNOFF PASS, 40 files, manifest
                                             ``"status": "signed off"``, commit ce793ee, ``work_tree_dirty``
                                             false; the 40 checksums match the files
``make handoff-liberty-check``               PASS at SS, TT and FF, every figure within 0.43 ps
``make handoff-liberty-check-negative``      PASS: the slow views at the fast corner fail, 55 figures
                                             over 5 ps
``make mode-sdc``                            PASS: 14 files, each read back equal to its source (452 lines
                                             in the tile's)
``make mode-sdc-check``                      PASS: 14 files, each alone at its corner
``make mode-sdc-compare``                    PASS: 14 of 14 equal to the source to 0.001 ps (the 1.0 files:
                                             9 of 14 within 0.5 ps)
``make mode-sdc-check-negative``             PASS: the two earlier bad files and the fast file at the slow
                                             corner fail as expected
``make handoff-negative``                    PASS, with the set that lacks 39 of its 40 files
===========================================  ==============================================================

Not covered: there is no mode file for the typical corner, because the check reads the kit's views only at
SS and FF. The tile's committed views have the same limits as the top's views had (nominal check arcs, one
clock-to-output arc, tables without the port wire's resistance), and the top's sign-off times the tile
through them; they were left unchanged.
