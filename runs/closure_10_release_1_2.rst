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
