..
   ===========================================================================
   2026-12-21-grade-timing-settings.rst : hold closure settings of the grade
   ===========================================================================

===========================================================
Run 2026-12-21T03:00 : Timing Settings of the 900 MHz Grade
===========================================================

1. Cause
========

The grade's build to GDS from release 1.1's sources at 1,111 ps, with the
grade's RTL patch still empty (``make grade-grt`` and ``make grade-all``,
THREADS=4, finished 02:50), left hold at FF at 4.5 ps against the routed
ECO repair's margin of 16 ps. The repair's round was undone, because it
lost setup slack in total at SS, where this RTL misses setup by about 70 ps
in the flow's timing:

.. code-block:: text

   before: setup -68.4 ps, hold 4.5 ps, limit violations 0
   [INFO RCX-0912] Round 1 undone: what it won weighs less than what it lost in total slack, hold or limits:
     setup slack -68.900, total -24089.902, hold slack 4.511, ...
   after: setup -68.4 ps, hold 4.5 ps, limit violations 0

The worst hold endpoint was a scan input (byte_queue.g_segment[1].stop[20],
pin SI), whose own path has ample setup slack. The stages also timed hold
with both corners in one session and with the port budgets counting from a
register chosen before any parasitics, which the record of release 1.2
(Section 2) found to read the port paths into the F0 registers 3.6 ps better
than sign-off.

2. Fix
======

Three settings of the stages from the tree on were added. Each is off, or at
the releases' values, when unset, and the grade sets all three.

.. table:: Timing settings

   ================== ============= ============================================================
   Setting            Grade         Effect
   ================== ============= ============================================================
   ILD_REREAD_SDC     1             constraints read again after every placement estimate,
                                    global route estimate and extraction from the tree on
   ILD_HOLD_BY_CORNER 1             after cts, grt, drt and eco, hold repaired once more in a
                                    session of the SS views alone, then of the FF views alone
   ILD_HOLD_MARGINS   6 6 2 2       hold margins of cts, grt, drt and eco in ps (default
                                    12 12 8 16)
   ================== ============= ============================================================

The FF session repairs hold where setup has over 170 ps of slack, so its
rounds are not weighed against the setup misses at SS. In a trial on the
first build's detailed-routing database with a margin of 8 ps, the FF session
took hold at FF from 4.5 to 12.9 ps, and setup at SS, timed alone, stayed at
-68.42 ps (TNS -23,897 against -23,898 ps).

3. Results
==========

The flow's own figures of the two builds are compared below, from the same
synthesized netlist. Setup and the stage hold are the stages' two-corner
reports in layout mode. The FF figure after the eco stage is a session of
the FF views alone in func mode, with the constraints read after extraction.

.. table:: Grade before and after the settings

   ============================== =============================== ===============================
   Figure                         Before (02:50)                  After (03:00)
   ============================== =============================== ===============================
   cts: WNS, TNS, hold            -73.1 ps, -24,704 ps, 4.3 ps    -69.0 ps, -23,753 ps, 3.6 ps
   cts FF session: hold           .                               3.6 to 6.3 ps
   grt: WNS, TNS, hold            -74.7 ps, -28,170 ps, 4.2 ps    -78.7 ps, -31,670 ps, 8.2 ps
   drt: WNS, TNS, hold            -68.4 ps, -23,901 ps, 4.5 ps    -74.1 ps, -28,888 ps, 8.9 ps
   eco: WNS, TNS, hold            -68.4 ps, -23,901 ps, 4.5 ps    -71.3 ps, -27,697 ps, 8.9 ps
   hold at FF after eco, FF alone 4.5 ps                          9.1 ps
   hold at SS after eco, SS alone 15.8 ps                         28.9 ps
   hold cells, logic cells        1,408, 57,243                   1,014, 56,947
   cell area, SLVT share          8,474.7 um2, 15.7%              8,452.7 um2, 16.7%
   overflow, router violations    0, 0                            0, 0
   ============================== =============================== ===============================

The sign-off command's slack check (``--only slack``) on the new layout read
hold 9.05 ps at FF and setup -62.6 ps at SS, func mode:

.. code-block:: text

   fail setup/func/SS: -0.062629 ns (at least 0), byte_queue.g_segment[1].serial$_DFF_P_/QN to
     serial_path.queue[3][32]$_DFFE_PP_/D; 617 of 16853 endpoints miss, by 21.85 ns in all
   figures: period_ns=1.111 setup_slack_ns=-0.062629 hold_slack_ns=0.009046

Over sign-off's 100 worst hold endpoints at FF, the flow's FF session reads
from 1.56 ps worse to 1.65 ps better (0.69 ps better on average), which is
the extraction's part of the difference.

Setup at the flow's own SS moved from -68.4 to -71.3 ps. Two builds with
one setting each ended detailed routing at -71.6 ps (margins alone, TNS
-25,104 ps) and -70.0 ps (constraints read again alone, TNS -24,161 ps), so
part of the change is the repair's course rather than the settings. It was
not analysed further, because this RTL misses setup by about 60 ps
at sign-off.

4. Margins
==========

The margins rest on two measurements. The routed margin covers the
extraction, whose difference from sign-off is given above and in the record
of release 1.2 (Section 2, 0 to 1.9 ps). The margins before routing add the
error of the wire estimates, measured on one routed layout at FF alone by
timing the same database on the placement estimate, the global route
estimate and the extraction, with the constraints read after each. The
table gives how much better each estimate read an endpoint than the
extraction did, and counts, for the two estimates in turn, the endpoints
that read over 4 ps better.

.. table:: Estimated against extracted hold at FF, 100 worst endpoints

   ============================ ================= ================= ===============================
   Layout                       Placement (ps)    Global route (ps) Endpoints over 4 ps better
   ============================ ================= ================= ===============================
   grade, first build           6.5 most, 0.6     5.0 most, 0.4     4 and 1, all but one at F0 or
                                mean              mean              M1 registers
   release 1.0                  18.6 most, 1.4    15.4 most, 2.9    12 and 32, 35 of them at F0 or
                                mean              mean              M1 registers
   ============================ ================= ================= ===============================

5. Base flow
============

Unset, the settings leave every stage's commands as they were. ``make all
eco rec THREADS=8`` from an empty build folder (03:21 to 04:06), on these
changes before they were moved onto commit 11bc786, gave the final DEFs of
releases 1.0, 1.1 and 1.2 to the byte:

.. code-block:: text

   7b34ffcf2bb3ef7a0d98147bd60af63027bf1b8ded2d477a3faf23e4854cae6d  build/ild/final.def
   556f5b020403cacfc01e253e565e44b9dfb1d7a87e2d9be270a6f63a04ee1a72  build/eco/final.def
   32116087e5c07562fbdc806c089e5ce0ef4788dde58e868eedb60699095acbf2  build/rec/final.def

6. With the grade's RTL patch
=============================

The settings were also built on the sources of commit 11bc786, whose grade
RTL meets setup, against that commit's flow without them (``make
grade-all``, THREADS=4, in separate build folders). The sign-off-like
figures are those of ``make grade-measure``: OpenROAD's extraction of the
final DEF and one session a scenario, which the record of release 1.2
(Section 3) found equal to sign-off.

.. table:: Grade RTL with and without the settings

   ========================================= ========================= =========================
   Figure                                    Without                   With
   ========================================= ========================= =========================
   eco: setup, hold (flow, two corners)      23.0 ps, 17.0 ps          22.3 ps, 7.7 ps
   hold at FF after eco, FF alone (flow)     17.0 ps                   7.8 ps
   setup at SS, hold at FF (grade-measure)   28.8 ps, 16.5 ps          29.6 ps, 7.4 ps
   hold at SS (grade-measure)                38.2 ps                   21.1 ps
   hold cells, logic cells                   3,199, 60,288             1,784, 58,983
   cell area, SLVT share                     8,773.7 um2, 10.0%        8,660.2 um2, 11.6%
   ========================================= ========================= =========================

No sign-off run was made on these two layouts.

7. What failed or went unchecked
================================

- Only the slack check of the sign-off command ran on the grade's layout,
  and none ran on the layout before the settings, whose FF figure is the
  flow's own.
- The SS sessions repaired nothing: hold at SS alone was 15 ps or more
  after every stage.
- The release 1.1 ECO and release 1.2 recovery scripts, which also open the
  routed session, do not read the constraints again. They are the scripts
  of signed-off releases and run with the settings off.
- The corner sessions read the constraints after the parasitics whether or
  not ILD_REREAD_SDC is set.
