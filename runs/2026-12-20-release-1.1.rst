.. ===========================================================================
   2026-12-20-release-1.1.rst : release 1.1, the near-branch functional ECO
   ===========================================================================

=========================================================
Run 2026-12-20T19:01 : Release 1.1 (Functional ECO)
=========================================================

1. Release
==========

Release 1.1 is the layout that ``make signoff THREADS=8 SIGNOFF_JOBS=6
SIGNOFF_ARGS=--record`` built from a clean checkout of commit f649dd9
(started 17:03, build folder empty): release 1.0's layout first, then the
ECO on it. Both configurations ended in SIGNOFF PASS (runs 2026-12-20T17:44 for
``signoff/ild.toml`` and 2026-12-20T18:28 for ``signoff/ild_eco.toml``), and every
project check passed on both layouts. On that build, ``signoff run
signoff/ild_eco.toml --release -j 8`` (run 2026-12-20T19:01) applied the release
bars with nothing open. The release 1.0 layout of that build has the final
DEF of release 1.0 to the byte (SHA-256 7b34ffcf2bb3ef7a...).

.. code-block:: text

   signoff run signoff/ild_eco.toml -j 6 --out build/signoff/ild-1.1 --record   (run 2026-12-20T18:28)
   PASS  lock         1 of 1 items passed, 0 s
   PASS  size         2 of 2 items passed, 60 s
   PASS  frozen       6 of 6 items passed, 293 s
   PASS  lvs          7 of 7 items passed, 374 s
   PASS  equiv        6 of 6 items passed, 519 s
   PASS  slack        39 of 39 items passed, 924 s
   PASS  bench        16 of 16 items passed, 1263 s
   PASS  coverage     3 of 3 items passed, 1452 s
   PASS  ir           2 of 2 items passed, 1683 s
   PASS  rtl          7 of 7 items passed, 1742 s
   PASS  gatesim      24 of 24 items passed, 1973 s
   PASS  drc          3 of 3 items passed, 2009 s
   PASS  mutants      2 of 2 items passed, 2157 s
   PASS  goals        7 of 7 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ild-1.1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The release run (``--release``, 2026-12-20T19:01) on the same build, with
``signoff/pending`` and ``tb/pending`` absent:

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  frozen       6 of 6 items passed, 262 s
   PASS  slack        39 of 39 items passed, 349 s
   PASS  lvs          7 of 7 items passed, 465 s
   PASS  bench        16 of 16 items passed, 850 s
   PASS  drc          3 of 3 items passed, 1541 s
   PASS  mutants      2 of 2 items passed, 1656 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS ild-1.1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The ECO's final DEF (SHA-256 556f5b020403cacf...) was the same in this
build and in an earlier clean build of the same sources. ``.ci/run`` on a
clean clone of commit 679a56e with an empty home passed in 18.1 minutes,
with the patched bench's run added to CI.

2. The change
=============

A near branch (E8, E9, 0F 80 to 0F 8F) with a 66 prefix and no effective
REX.W takes a 2-byte displacement, as on AMD64 processors (specification,
Section 7.10, choice 1; interface specification, Section 6.1). In the length
decode's second half, the near-branch class moves from the immediate size
class of 4 bytes to code z, whose size follows the operand size. The
change's review found three faults in the specification's text, entered as
ECO-1 to ECO-3 in the design review.

``eco/ild_1.1.patch`` changes a copy of the sources: the length decode, the
reference model, the instruction templates and the bench. The decode run
holds every string of the change and sends each through the block, back to
back and across a block boundary; the workload and random runs put
66-prefixed near branches into the stream (in the workload 216 of E8, 156 of
E9 and 300 of 0F 8x, 304 of them with REX.W and 196 across a block) and fail
unless each form was presented.

3. How the ECO was made
=======================

The patched RTL was synthesized with release 1.0's script and settings
(48,183 cells, against 52,599 for release 1.0's RTL, since synthesis
rebuilds the whole netlist). That netlist is the reference for equivalence
only. The layout's patch was found in release 1.0's routed netlist by
``eco/rectify.py``: it simulates the netlist with 32,768 patterns, in which
each length decoder's stage registers of opcode, map, vector, VEX, 66, REX.W
and 67 run through every value, and matches the nets against the decode's
equations. In each of the five decoders it found the nets of immediate size
bits 1 and 2 and, where synthesis had kept them, of the near-branch class
and the 16-bit operand size. The edit adds ``r = near_branch AND size16``
to bit 1 and takes it from bit 2, which lowers the decoded length by 2 on
exactly those branches. Where no net carried the near-branch class (slot
checkers 1 to 3) or the operand size (slot checker 3), the gates build it
from the stage registers' outputs. The script then checks the edited
netlist against the patched equations by the same simulation.

Before the first run the estimate was 39 gates, none removed, and 84 nets
with new or changed pins (49 of them new). The ECO's goals in
``signoff/ild_eco.toml`` were set from it: at most 45 cells added, 0
removed, 6 resized and 100 nets rerouted.

The steps run on the released database, one script each, with a database
saved after each:

.. table:: ECO steps

   ================= ======================= ==========================================
   Step              Script                  Result
   ================= ======================= ==========================================
   find              ``eco/rectify.py``      39 gate edits for 5 decoders
   patch             ``eco/patch.tcl``       fillers out, standing cells locked, 39
                                             gates placed beside their pins and
                                             legalized, 0 standing cells moved, 84
                                             nets routed globally (incremental)
   route             ``eco/route.tcl``       detailed routing of the touched nets, 0
                                             violations
   repair            ``eco/repair.tcl``      setup through the new gates 10.1 ps,
                                             hold 116.9 ps, no limit violation; 0
                                             gates resized
   outputs           base flow's stages      fill, GDS, netlist, SPEF, views
   ================= ======================= ==========================================

The new gates and their places are listed below by decoder, with the box
of their lower-left corners in um.

.. table:: New gates

   =========================== ===== ===================================== =======================
   Decoder                     Gates Cells                                 Box (x, y)
   =========================== ===== ===================================== =======================
   serial path                 4     AND2 x2, NAND2, OR2                   75.7-76.5, 47.5-49.1
   slot checker 0              3     AND2, OR2 x2                          180.4-183.0, 30.5-30.8
   slot checker 1              10    NOR3, AND4, AND3 x2, OR2 x2, INV,     144.6-149.7, 21.1-22.4
                                     AND2 x2, NAND2
   slot checker 2              10    as slot checker 1                     182.3-185.6, 98.6-102.3
   slot checker 3              12    NOR3, AND4, AND3 x2, OR2, INV x2,     173.0-178.3, 115.6-121.0
                                     AND2 x4, NAND2
   =========================== ===== ===================================== =======================

The picture below, from ``make eco-picture`` on the layout of run
2026-12-20T18:28, shows the routed cells by unit with the new gates drawn
1.2 um larger than they are, in light green.

.. image:: ../doc/images/ild_eco_units.png

The repair step was tried once on a copy with a setup margin of 15 ps asked
(``ECO_SETUP_MARGIN=15``): it sized the OR2 of slot checker 1's bit 1 to
OR2x4, which lost 14.6 ps, so it took the gate back to OR2x2 and left it.
It sizes only the new gates; buffering is not scripted.

4. Tests
========

The patched bench passes every run of design.json in Verilator and in the
four-state simulator on the patched RTL. Each bench fails on the other
release's RTL, in the 66-prefixed cases. Release 1.1's bench on release
1.0's RTL failed all twelve runs, for example:

.. code-block:: text

   aligned,seed=2  (65 66 E8 a6 d9)
   ERROR 453.075 ns edge 363: slot 0: got 00007fe00090 len 7 fault 0 bytes 0000000000000000642ed9a6e86665,
     expected 00007fe00090 len 5 fault 0 bytes 00000000000000000000d9a6e86665
   decode,seed=11  (40 40 4c 64 40 4c 3e 48 66 0F 86 31 66, REX.W before the 66, so without effect)
   ERROR 2158.075 ns edge 1727: slot 0: got 0000777008ba len 15 fault 0 ..., expected ... len 13
   BENCH FAIL: 21 errors

Release 1.0's bench on release 1.1's RTL failed all twelve runs, for
example:

.. code-block:: text

   workload,seed=1  (66 E8 69 d3, release 1.0's 16-bit call template)
   ERROR 1378.075 ns edge 1103: slot 0: got 00007fe0065e len 4 fault 0 bytes 0000000000000000000000d369e866,
     expected 00007fe0065e len 6 fault 0 bytes 000000000000000000c5a8d369e866
   BENCH FAIL: 21 errors

The sign-off command's mutant check ran on the patched design as on the
base: it caught 28 of 30 and 19 of 20 in the control draw, and the survivors
are release 1.0's three (Section 7).

5. Sign-off and checks
======================

The equivalence tool proved the ECO's netlist equal to the patched RTL
(``make eco-equivalence``, exit 0), and the sign-off command's equiv and rtl
checks compared it with the patched synthesis and RTL. ``[frozen]`` held
ports, pins, pin order, outline, clock tree and placement to release 1.0's
final DEF.

.. code-block:: text

   frozen: ports 0 changes, pins 0 changes, pin_order 0 changes, outline 0 changes,
           clock_tree 0 changes, placement 0 changes
   goals:  cells_added 39 (at most 45), cells_removed 0 (at most 0),
           cells_resized 0 (at most 6), nets_rerouted 83 (at most 100);
           figure cells_moved 0

The rules report of exit criterion B on the ECO's routed database (``make
eco-check-routed``) is below; the three pin-dense cells more than in
release 1.0 are new gates, each padded.

.. code-block:: text

   PASS clock trunks on M6-M7: routed; 53 trunk nets (clk 51, ring_clk 2) and 408 leaf nets; ...
   PASS reserved M7 tracks empty: routed; 102453 M7 shapes of wires, vias, supply straps and pins; ... nets or pins on them: none
   PASS padding: 32405 cells with five or more signal pins, 1 site each side; ... logic cells in one: none

The abstract of the ECO equals release 1.0's, and the comparison of pins
and outline passed; the same comparison fails on a copy with the clk pin
moved by one track (``tests/cases/abstract_pin_moved.sed``).

.. code-block:: text

   PASS abstract outline: SIZE 197.424 BY 134.73 ORIGIN 0 0 against 197.424 BY 134.73, 0 0
   PASS abstract pins: 1184 pins in the release, 1184 in the candidate; differing in direction, use, layer or shape: 0 []

6. Before and after
===================

The sign-off figures of both releases are compared below, release 1.0 from
run 2026-12-20T17:44 of the same build.

.. table:: Release 1.0 and release 1.1

   ================================ ======================= =======================
   Figure                           Release 1.0             Release 1.1
   ================================ ======================= =======================
   setup slack at SS (TT, FF)       20.1 (219.3, 299.2) ps  19.3 (218.9, 298.7) ps
   setup slack at SS, shift mode    939.0 ps                938.2 ps
   TNS, every mode and corner       0                       0
   hold slack at SS, TT, FF         41.1, 26.1, 16.1 ps     41.1, 26.1, 15.6 ps
   wire length                      537,052 um              537,180 um
   vias                             795,824                 796,144
   placed cells, cell area          64,241, 8,865.5 um2     64,280, 8,869.0 um2
   cells added, removed, resized    .                       39, 0, 0
   nets routed again                .                       83
   power, workload (estimate)       40.23 mW                40.23 mW
   static IR drop (estimate)        0.63% (4.4 mV)          0.63% (4.4 mV)
   router violations, DRC           0, 0                    0, 0
   LVS                              clean (7 of 7)          clean (7 of 7)
   mutants caught, control          28 of 30, 19 of 20      28 of 30, 19 of 20
   ================================ ======================= =======================

Release 1.0's mutant count includes the CONFIG timing case added after its
release (``runs/2026-12-20-mutant-survivors.rst``); its release run caught 27.

The worst setup path at SS in the flow's own timing now runs from slot
checker 1's opcode register through its new near-branch gates and the
length sum to the credit counter (10.1 ps; release 1.0's worst, 11.3 ps,
is unchanged). Endpoints with less than 200 ps of setup slack rose from
1,013 to 1,251 (``make eco-paths``).

7. Failed or unchecked
======================

- A whole sign-off run of the ECO configuration before the bench's patch
  was ready (RTL change only) failed bench, coverage, gatesim, mutants,
  power and ir, because release 1.0's bench fails on the new RTL; every
  layout check of that run passed, with the figures of Section 6.
- The first sign-off of the ECO configuration failed: the netlist named
  each gate like its output net, which the sign-off command's netlist reader
  refuses. The nets now take the suffix ``_y``.
- The simulation that finds the nets runs every value of the decoders'
  enumerated fields, but the other registers take random values; the
  patch's correctness rests on the equivalence proof, not on the search.
- In the sign-off command's rtl check of the ECO's netlist, one compare
  point of 25,907 (``byte_queue.fifo[0][61]``, away from the change) rested
  on 20,000 random cycles instead of a proof; the same check of release
  1.0's netlist proved every point. The equivalence tool's own proof of the
  ECO's netlist against the patched RTL (``make eco-equivalence``) covers
  every point and ended with exit 0.
- Three mutant survivors of release 1.0 remain (``runs/2026-12-20-mutant-survivors.rst``).
- The GDS of the SRAMs is empty, and their timing and power are estimates,
  as in release 1.0.
