Release 1.2
===========

Release 1.1 (layout of commit 46384ae) signed off, but only from a clone folder that gave the committed
tile: in other folders the tile's post-CTS hold repair stored two buffers in the other order, detailed
routing followed that order, and the rebuilt tile's views then differed from the committed ones by up to
1.3%, so the top's ``rebuilt`` check failed. This record covers the cause and the fix of that, the tile's
margins, the hand-off checks added for 1.2, and the runs that build 1.2.

Where the folder enters
-----------------------

The builds of commit 46384ae in ``/work/base10`` (the 1.1 release) and ``/work/rel11`` were compared
stage by stage. Their databases differ from synthesis on, but up to the floorplan only in the six RTL
file names that the synthesized netlist's ``src`` attributes give and that OpenROAD stores with the
block (``src_file_0`` to ``src_file_5``): with those six strings rewritten from one folder's name to the
other's, ``1_synth.odb``, ``2_1_floorplan.odb`` and ``2_floorplan.odb`` of the two builds are equal
byte for byte. The first stage whose result differs beyond those strings is the global placement
without I/O (``3_1_place_gp_skip_io``, with the scan stitch hook): 42 bytes differ, while the two
databases write the same DEF and give every instance and net the same id, name, place and connection.

Which objects the 42 bytes hold was found by creating eight new instances and eight new nets in each
database (a probe script, not part of the flow)::

    /work/base10  3_1_place_gp_skip_io.odb  new instance ids 23035 23033 23034 23032 24046 ...
    /work/rel11   3_1_place_gp_skip_io.odb  new instance ids 23034 23032 23035 23033 24046 ...

The timing-driven global placement buffers nets on trial and removes the buffers again, and the four
instance slots and four net slots that it frees are kept in an order that differs between the builds.
Every later stage that creates an object takes those slots first. In the post-CTS hold repair, two of
the 7,514 hold buffers, ``hold7513`` and ``hold7514``, took them, so the two tiles list those buffers in
the other order; detailed routing takes nets in the database's order, and from ``5_2_route`` on the two
layouts differ.

The smallest repeatable case is that global placement stage alone (20 s), run with
``make tile-orfs-do-3_1_place_gp_skip_io`` from one and the same ``2_floorplan.odb`` (that of the 1.1
release) in clones of one commit:

=====================================================  ==========================================
Folder and environment                                 ``3_1_place_gp_skip_io.odb`` (SHA-1)
=====================================================  ==========================================
``/work/base10`` (release 1.1's own build)             ``bffe5327``
``/work/fa``                                           ``bffe5327``
``/work/folder_with_a_much_longer_path_name_...``      ``bffe5327``
``/work/rel11``                                        ``8d4d41ce``
``/work/tile11bb``                                     ``8d4d41ce``
=====================================================  ==========================================

Each result repeats in its folder. The folder's length alone does not decide it (8, 12 and 60
characters give one result, 11 and 14 the other), and neither does the path stored in the database:
the post-CTS stage from the release's ``3_place.odb``, with its six source paths rewritten to
``/work/rel11`` or to the 60-character folder, kept the release's order of the hold buffers. The environment does: from ``/work/rel11``'s own
``2_floorplan.odb``, the stage run in ``/work/fa`` gave ``bd49fccd``, and with one more environment
variable of 1, 3 or 6 characters (``PAD=x``) it gave ``aede0ebc`` each time. OpenROAD takes the order of
the freed slots from the heap, whose layout follows every string that the process reads, the
environment and the paths in its arguments among them. The clone's path reaches the environment through
every variable that make exports to ORFS (``WORK_HOME``, ``RESULTS_DIR``, ``DESIGN_CONFIG`` and dozens
more), and so does anything else in the caller's environment (``HOME``, ``MAKEFLAGS``, a variable of the
user's own).

Fix: fixed paths and a fixed environment
----------------------------------------

Every ORFS stage now runs through ``scripts/flow_env`` (``FLOW_ENV`` in the Makefile). It opens a
private mount and process namespace (``unshare``) in which the clone is ``/mnt/baelo/project``, its
build folder ``/mnt/baelo/build`` and the home folder ``/mnt/baelo/home``, names every path of the clone
and its build folder in the stage's arguments by those fixed names, and starts the stage with only
``PATH``, ``HOME``, ``TMPDIR``, ``LANG`` and ``FLOW_HOME`` set, each to a fixed value. Process IDs then
start from 1 in every run, and the source paths that synthesis stores are the same in every clone. A
setting for a stage must therefore be a make argument, never an environment variable; the two that were
(``VIEW`` and ``VIEW_HANDOFF``) became arguments.

Through the launcher, the global placement stage from the 1.1 release's ``2_floorplan.odb`` gave
``bffe5327`` in ``/work/fa``, in ``/work/rel11`` and in ``/work/tile11bb`` with ``PAD=xyz`` set.

The tile in three folders
-------------------------

The tile was then built from clean clones of commit cc4830c (the launcher) in three folders of 8, 36
and 68 characters (``/work/ta``, ``/work/tile_folder_b_of_middle_length`` and
``/work/a_third_clone_folder_whose_path_is_the_longest_of_the_three_c``), each with an empty build
folder of its own, by ``make tile-views``, all three side by side. After the route, each clone was
brought to commit 7621a9a, which changes only the tile's ECO margins (next section) and hand-off
scripts, and ``make tile-views`` was run again for the ECO and the views.

Every file of the base flow variant is equal byte for byte in the three folders: the synthesized
netlist, every stage's database from ``1_synth.odb`` to ``6_final.odb``, the SDC files, the route
guides, the scan chain report, the final DEF, netlist and GDS. The SPEF files differ only in their
``*DATE`` line. Of the ECO variant, the database, DEF, netlist, LEF, the slow, typical and fast
Liberty views and the chain report are equal byte for byte, the SPEF differs only in ``*DATE``, and
the GDS only in the dates of its BGNLIB and BGNSTR records (16:10:18 to 16:10:21; the base GDS files
were written in the same second and are equal as files). Every OpenROAD stage logged
``[INFO ORD-0030] Using 8 thread(s)`` (``TILE_CORES``); synthesis and the GDS merge are single
threaded. Wall time: 64 minutes to the routed base with the three side by side (the detailed route
took 50 minutes, against 31 alone in the 1.1 release run), and 4 minutes for the ECO and views.

The base layout is release 1.1's: its ``6_final.def``, ``6_final.v`` and SPEF (without ``*DATE``)
equal those of the 1.1 release run, so the fixed paths happened to give the order of the committed
tile. Its databases differ from 1.1's only in the stored source paths.

Tile margins
------------

The 1.1 tile's worst setup path at SS (sign-off, func, +7.4 ps) starts at ``row_select[0]``, whose
select net reaches the unload rows through four buffer levels (230 ps from the flop's output to the
last buffer), and ends at ``u_unload.unload_row[1].value[119]``, whose gated row clock arrives 41.7 ps
before the launch clock (insertion 204.7 ps against 246.4 ps). Its worst hold paths at FF
(+3.0 ps) run from one accumulator row to the next. Neither figure was set by the layout: the tile's
hand-off ECO, which only swaps threshold-voltage flavours, stops at its own margins, and those were
5 ps of setup and 3 ps of hold::

    eco before: slow setup -7.9 ps, hold 18.5 ps, 0 slew and 0 capacitance violators
    eco before: fast setup 200.6 ps, hold -0.2 ps, 0 slew and 0 capacitance violators
    eco after (swaps only, wires unchanged): slow setup 7.4 ps, hold 19.5 ps, ...
    eco after (swaps only, wires unchanged): fast setup 200.6 ps, hold 3.0 ps, ...

Fix (commit 99ebb4a): the ECO swaps to the aims, 10 ps of setup and 5 ps of hold. On the same routed
base it took 8 setup swaps (two rounds, 93 and then 29 endpoints under 10 ps) and 41 hold swaps::

    eco after (swaps only, wires unchanged): slow setup 10.5 ps, hold 19.5 ps, 0 slew and 0 capacitance violators
    eco after (swaps only, wires unchanged): fast setup 200.6 ps, hold 5.0 ps, 0 slew and 0 capacitance violators

The ECO reads the tile's own extraction, which is sign-off's, so sign-off is expected to read the
same; the release run below gives its figures.

Liberty check at every port
---------------------------

Until 1.1, ``make handoff-liberty-check`` held only the top's views, at a typed list of ports that left
out ``wgt_ready``, ``tdo``, ``scan_out`` and the TAP and scan inputs. The check
(``scripts/liberty_check.tcl``) now takes its ports from the sign-off netlist and the view, whose pins
must be exactly the netlist's ports (supply pins aside), and times every port in every sign-off mode of
its level against the clock, case value or bound that the constraints give it there. A port without a
figure in any mode passes only with a reason in every mode (a clock, a case value, an asynchronous
bound without a port delay, a tie-cell driver); any other port fails. The tile's hand-off views are
now written as the top's are (sign-off's derates, an early view per corner, clocked outputs measured
at the port), one corner a session, into ``build/handoff_work/tile_views``, because the tile's results
folder keeps the nominal views that the top's flow reads and that sign-off's ``rebuilt`` check
compares with the committed ones. The top's flow and sign-off keep reading the nominal views, and flat
timing stays the check of the paths through the tile boundary (the integration guide, "Tile views
inside the block").

On release 1.1's build (commit 46384ae), the nominal tile views read by hand against the routed tile
in func missed it at 516 of 572 figures at SS, worst 26.0 ps (12.8 ps at FF), both on the earliest
clock to output of ``scan_out[0]``. The hand-off views of the same build passed:

=========  ======  =====  =======  ===============  ==================================================
level      corner  ports  checked  without arcs     worst difference
=========  ======  =====  =======  ===============  ==================================================
bsa_tile   SS      146    143      3                -0.13 ps, ``unload_data[12]`` latest output, func
bsa_tile   TT      146    143      3                -0.11 ps, ``unload_data[2]``, func
bsa_tile   FF      146    143      3                -0.08 ps, ``unload_data[12]``, func
baelo_bsa  SS      411    394      17               -0.03 ps, ``reg_rdata[9]``, func
baelo_bsa  TT      411    394      17               +0.04 ps, ``scan_out[9]``, func
baelo_bsa  FF      411    394      17               +0.04 ps, ``scan_out[9]``, func
=========  ======  =====  =======  ===============  ==================================================

The ports without arcs are the clocks (``clk`` at the tile; ``clk``, ``reg_clk`` and ``tck`` at the
top), ``scan_en`` and ``test_mode`` at the tile and ``scan_en`` at the top (held by case analysis in
every mode), ``rst_n`` and ``reg_rst_n`` (no port delay, bounded by ``set_max_delay`` in func and bist,
held at 1 in shift and capture), ``trst_n`` (bounded in every mode) and ten ``reg_rdata`` bits that
are constant, driven by tie cells. The register port's 75 ports are compared in func and bist only,
because in shift and capture they are timed from ``clk`` through the clock mux while their view arcs
are on ``reg_clk``.

``make handoff-liberty-check-negative`` removes the arcs of ``wgt_ready`` from a copy of the top's
fast view (``scripts/liberty_drop_arcs.py``) and the check fails::

    handoff-liberty-check-negative: PASS ('wgt_ready out_max rise from clk has no path on the view side', as expected)

The first full run of the new check failed once on the tile's SS shift session, because two sessions
side by side wrote the same edited copy of a sequential library; the copies are now named per level,
mode and corner. The figures above come from that run and from a rerun of the tile's SS corner; the
release run below repeats them all in one run.

Mode files at the typical corner
--------------------------------

``make mode-sdc`` now writes one file per level, mode and corner at the slow, typical and fast corners
(21 files); at the typical corner the source is read as sign-off's TT session reads it (sign-off's
``TT.spef``, the kit's typical cells, the SRAMs' single view and the tile's typical view). On release
1.1's build every file read alone passed ``make mode-sdc-check``, and ``make mode-sdc-compare`` read
every mode file equal to its source (0.000 ps apart) at all three corners, for example the tile's func
mode at TT, setup 150.878 ps and hold 10.086 ps. The 14 slow and fast files came out byte-identical to
1.1's hand-off set. A typical file read at the slow corner is refused
(``mode-sdc-check-negative``, "is written for the typical corner and is read at slow").

Release run
-----------

The release run is one ``make -k signoff`` from a clean clone of commit 405f33f in ``/work/rel12``
(11 characters) with an empty build folder, started at 16:12. The second clone (next section) ran
beside it from 16:50. Wall times, with both clones sharing the machine:

===========================================  =======================================================
step                                         end (time of day) and duration
===========================================  =======================================================
tile detailed route (8 threads)              17:16, 53.6 min
top detailed route (10 threads)              17:27, 52.8 min
tile ECO and views                           17:25
tile sign-off                                17:51, SIGNOFF PASS, 28 checks
top ECO                                      18:16
top sign-off                                 18:56, SIGNOFF PASS, 31 checks
own checks and final-netlist simulations     19:30
``signoff run --release``, tile and top      19:17 and 20:20, SIGNOFF PASS at both levels (own ``--out``)
===========================================  =======================================================

The tile's databases of every stage are those of the three folders above, byte for byte. The top's
flow, built in the fixed environment, gave another layout than 1.1's (1.1's top was built in the
caller's environment), and the ECO's first reading shows it::

    eco before: slow setup -40.1 ps, hold 5.6 ps, 6 slew and 0 capacitance violators      (1.2)
    eco before: slow setup 28.7 ps, hold -5.3 ps, 7 slew and 0 capacitance violators      (1.1)
    eco: repeater on net5225 (1 loads, a 81.0 ps wire on a path short of setup)
    eco: repeater on net5224 (4 loads, a 85.1 ps wire on a path short of setup)
    eco after delay cells, pass 1 (changed nets estimated): slow setup 7.3 ps, hold 17.2 ps, ...

The ECO repairs setup to 5 ps, and sign-off read +5.06 ps (``act_valid`` into
``u_loader.input_valid``), under the top's +10 ps aim; 1.1's top read +17.22 ps.

==============================  ===================  ===================  ===================
figure                          1.1 release          1.2 release          source
==============================  ===================  ===================  ===================
tile setup, SS                  +7.4 ps              +10.5 ps             sign-off
tile hold, FF                   +3.0 ps              +5.0 ps              sign-off
top setup, SS                   +17.22 ps            +5.06 ps             sign-off
top hold, FF                    +9.67 ps             +5.20 ps             sign-off
flat func setup / hold          +9.6 / +3.0 ps       +5.1 / +5.0 ps       own-flat-timing
top cell area                   3682.1 um2           3668.0 um2           sign-off
top power, typical              194.7 mW             194.6 mW             sign-off
port skew, tile / top           13.1 / 28.2 ps       13.1 / 28.7 ps       sign-off
clock-tree pins at TT, top      54.8 ps              60.2 ps (FAIL)       own-clock-slew
port boundary, worst            5.6 um               5.8 um               own-boundary
IR over both levels x1.25       2.52 / 2.15%         2.53 / 2.33%         own-ir-target
SLVT share, top with tiles      17.9%                17.9%                own-cell-mix
hold-buffer area, top / all     4.48 / 5.06%         4.19 / 5.03%         own-cell-mix
==============================  ===================  ===================  ===================

Every own check passed but one::

    clock_slew: FAIL, 1 pins on 1 nets over 60 ps in the clock trees of baelo_bsa at the typical
    corner, worst 60.2 ps: clknet_tap_u_sram_weight5_u_macro_clk_1
    clock_slew: REPORT, baelo_bsa at the slow corner: worst 63.6 ps (u_sram_weight5.u_macro/clk), ...

The net is the post-CTS tap branch of ``u_sram_weight5``'s clock pin. No repair was tried: a
resize of its driver changes the top's routed database, and with it the sign-off, the hand-off and
the second clone's comparison, which did not fit in this release. The miss stands in
``signoff/pending``. The final-netlist simulations passed: no control output unknown after reset,
BIST passes for all 13 SRAMs through the TAP, and all 4 tile and 16 top chains load and unload.

Hand-off of the release run
---------------------------

On the release run's build, ``make handoff`` wrote the 50 files with their manifest (status "signed
off", commit 405f33f), ``make mode-sdc-check`` read each of the 21 mode files alone and passed, and
``make mode-sdc-compare`` passed 21 of 21 within 0.5 ps. ``make handoff-liberty-check`` passed at
both levels and all three corners, every sign-off mode:

=========  =======  =====  =======  ============  ==================================================
level      corner   ports  checked  without arcs  worst difference
=========  =======  =====  =======  ============  ==================================================
bsa_tile   slow     146    143      3             -0.13 ps, ``unload_data[12]`` latest output, func
bsa_tile   typical  146    143      3             -0.11 ps, ``unload_data[2]``, func
bsa_tile   fast     146    143      3             -0.08 ps, ``unload_data[12]``, func
baelo_bsa  slow     411    394      17            -0.03 ps, ``reg_rdata[14]``, func
baelo_bsa  typical  411    394      17            +0.03 ps, ``res_valid``, func
baelo_bsa  fast     411    394      17            -0.03 ps, ``reg_rdata[4]``, func
=========  =======  =====  =======  ============  ==================================================

``make release-checksums`` then wrote ``runs/release_checksums.txt`` from this build, ``make
release-compare`` passed on it (20 outputs), and ``make release-compare-negative`` failed as it must
("FAIL bsa_tile/6_final.v differs").

Second clone
------------

A second clean clone of commit 405f33f in ``/work/second_clone_of_release_1_2_built_apart`` (42
characters, against the release run's 11), with an empty build folder of its own, ran ``make
release-layout`` from 16:50 to 19:52, beside the release run. Its top's clock tree step was held
stopped (SIGSTOP) from 17:05 to 18:18, so that its detailed route would not run beside the release
run's top route and ECO (19 to 21 GB each on the 47 GB machine); a stopped process resumes where it
was. Then, against the list that the release run wrote::

    make release-compare RELEASE_CHECKSUMS=.../runs/release_checksums.txt
    release_checksums: PASS, 20 outputs equal to .../runs/release_checksums.txt

Beyond the list, all 21 of the top's databases (every stage of the base variant and the ECO's
``6_final.odb``) are equal byte for byte between the two clones, as are the tile's. The GDS files
differ only in the dates of their BGNLIB and BGNSTR records (18:20:44 and 19:45:47 for the top).
Every OpenROAD stage of the top logged ``Using 10 thread(s)`` (``TOP_CORES``) in both, and the tile's
``Using 8 thread(s)``. The views' sessions log no thread count; they run at ``NUM_CORES`` of their
make call (8 for the tile's nominal views, ``HANDOFF_THREADS`` = 2 for the hand-off views).

CI
--

``.ci/run`` from a clean clone of commit 60d4fac with an empty HOME and four cores, beside the
release builds, passed in 1110 s; its flow stages ran through the launcher.

What stays open
---------------

* The top's clock-tree transition at TT, 60.2 ps on one SRAM tap net against the rule's 60 ps
  (``signoff/pending``). No repair was tried.
* The top's setup margin, +5.06 ps against the +10 ps aim, at its ECO's 5 ps setup margin.
* The launcher needs a private mount namespace; ``FLOW_ENV=`` gives a folder-dependent layout.
* GDS headers carry their write date; the checksums set them to zero.
* ``mode-sdc-check`` and ``mode-sdc-compare`` do not depend on ``mode-sdc`` in make, so under ``-j``
  they can read a file that is being written; ``make handoff`` writes the files first.
* The figures of the derates' share in the integration guide and of the nominal tile views against
  the routed tile were measured on 1.1's build and say so.
