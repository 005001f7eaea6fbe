.. ===========================================================================
   2026-12-20-layout-tool-commands.rst : tool-specific commands out of the flow
   ===========================================================================

=========================================================
Run 2026-12-20T15:45 : Layout Tool Commands Out of flow/
=========================================================

1. Finding
==========

Four stage scripts of release 1.0 held commands and options that OpenROAD
lacks and the layout tool has as its own: ``repair_routed_timing`` and
``set_extraction_rules_file`` in ``flow/drt.tcl`` and ``flow/eco.tcl``,
``set_net_routing`` in ``flow/routed_session.tcl``, and the option
``-clone_clock_gates`` of ``clock_tree_synthesis`` in ``flow/cts.tcl``. The
tools README said that everything outside ``tools/`` was in OpenROAD's
commands.

2. Search
=========

Every command that the scripts of ``flow/``, ``scripts/`` and
``constraints/`` run, every option given to it and every database class
that they call were compared with the command list, the help text and the
Tcl classes of OpenROAD 26Q2 and of the layout tool on the build machine.
Beyond the four above, the search found ``-max_skew`` of
``clock_tree_synthesis``, ``-keep_to_tracks`` of ``global_route`` (grt stage
and path report), ``-for_timing`` of ``extract_parasitics``, ``check_wiring``
and ``detailed_route -check_only`` (finish stage), ``-corner`` of
``find_timing_paths`` (path report) and the wire shape iterator
``odb::dbWireShapeItr`` (floorplan, rules and abstract checks).

3. Change
=========

Each tool-specific line now stands in a file of ``tools/layout/`` that the
stage script sources at the same place, so the commands run in the same
order as before (``tools/README.rst``, Section 3). The path report names
its corner with ``-scenes``, which both tools take. The layout checks loop
over wire shapes through one procedure of ``tools/layout/shapes.tcl``. The
stages list the new files among their inputs, so their stamps changed and
every stage from the tree on ran again.

4. Rebuild
==========

``make all THREADS=8`` on a clean clone of commit 493e305, with the build
folder empty, ran from synthesis to the views. The final DEF equals release
1.0's to the byte.

.. code-block:: text

   7b34ffcf2bb3ef7a0d98147bd60af63027bf1b8ded2d477a3faf23e4854cae6d  build/ild/final.def (rebuild)
   7b34ffcf2bb3ef7a0d98147bd60af63027bf1b8ded2d477a3faf23e4854cae6d  build/ild/final.def (release 1.0)
   wiring faults: 0
   tns max 0.00
   wns max 0.00
   worst slack min 17.20

The floorplan, rules, cells, clock tree and abstract checks were run on that
build with the scripts before and after the shape loop moved; each printed
the same PASS, FAIL and INFO lines, and ``make check-fails`` and ``make
check-routed-fails`` still rejected every bad case.

``make paths`` on the rebuild, with the path report naming its corner by
``-scenes``, wrote the same report as release 1.0's build.

5. Not checked
==============

The search compared names and options with the two tools' own lists and
help; it cannot show that a command of the same name behaves alike in both.
