..
   ===========================================================================
   2026-12-21-release-2.1.rst : release 2.1, the grade with spare cells
   ===========================================================================

=====================================================
Release 2.1 : The 900 MHz Grade with Spare Cells
=====================================================

1. Design
=========

Release 2.1 is release 2.0 (the 900 MHz grade) with 53 clusters of 25
spare cells each, 1,325 cells and 158.41 um2, spread over the logic on a
staggered grid of radius 15 um, so that a fix after tape-out can be made in
the metal and via layers alone. Its RTL, bench, constraints, timing
settings, margins, outline and pins are release 2.0's. The spare stage
(``flow/spares.tcl``) runs on release 2.0's stitched database, between the
scan stitch and legalization, and the rest of the grade's flow follows with
``ILD_SPARES=1`` in ``build/g21``. The spares' design, count, mix, grid and
check are in the specification's Section 19 and in
``runs/2026-12-21-spare-design.rst``; this record gives the clean rebuild,
the sign-off runs and the release. The picture (``make spare-picture``)
shows the routed cells by unit with the spares in mint; it was drawn from
the development build's final DEF, which is this build's to the byte
(Section 2):

.. image:: ../doc/images/ild_spare_units.png
   :alt: Release 2.1's routed cells by unit, spares marked

2. Clean rebuild
================

``make signoff SIGNOFF_ARGS=--record`` ran from a clean clone of commit
f0c2b16, with ``build`` linked to an empty folder, on a quiet machine:
nothing else ran beside it, and a sampler read ``free -m`` every 30 s. It
started at 12:44:54 and built the five layouts one after the other, each
final DEF equal to the byte to its release's, and release 2.1's to the
development build's:

.. code-block:: text

   7b34ffcf2bb3ef7a0d98147bd60af63027bf1b8ded2d477a3faf23e4854cae6d  build/ild/final.def
   556f5b020403cacfc01e253e565e44b9dfb1d7a87e2d9be270a6f63a04ee1a72  build/eco/final.def
   32116087e5c07562fbdc806c089e5ce0ef4788dde58e868eedb60699095acbf2  build/rec/final.def
   d79c5ac189e08ed84c4e9847ba29b22584a4ece3260bad14d11fd92cdea2b545  build/g900/final.def
   eab5ad963110140f24fc1583e46d89aa7eafede39c100431c7ce4ce50ae96c9d  build/g21/final.def

The check step passed (every FAIL line in the log is a bad case's, which
its target expects), with the stamps of SP-8's fix. Release 2.1's checks
read as on the development build:

.. code-block:: text

   PASS clock trunks on M6-M7: routed; 61 trunk nets (clk 59, ring_clk 2) and 410 leaf nets; ...
   PASS reserved M7 tracks empty: routed; 98080 M7 shapes of wires, vias, supply straps and pins; ...; nets or pins on them: none
   PASS padding: 34657 cells with five or more signal pins, 1 site each side; ...; logic cells in one: none
   PASS SLVT share: 6923 of 60133 logic cells SLVT, 11.5% (32 at most); LVT 6154, RVT 47056, other 0
   PASS starting utilization: 50084 synthesized cells and SRAMs, 10852.7 um2 over 23803.8 um2 of core, 45.6% (46)
   PASS final utilization: 60133 logic cells 8783.0 um2 and 8 SRAMs 3000.5 um2 over the core, 49.5% (46 to 56), +3.9 points on the start; ...
   PASS clk skew: 29.7 ps (80 at most) ... PASS clk insertion delay: 265.6 ps (350 at most)
   PASS abstract pins: 1184 pins in the release, 1184 in the candidate; differing in direction, use, layer or shape: 0 []
   PASS scan chains: 8 chains, 8253 flops in them, 8253 scan flops in the netlist and 106 spare flops apart
   PASS spare count: 1325 spare cells in 53 clusters (53), numbered in order; 158.41 um2 (86.60 to 173.20); not of the mix:
   PASS spare ties: 212 tie nets of at most 16 spare inputs each; 0 inputs untied: ; over the fanout or shared:
   PASS spare outputs: 0 spare outputs connected:
   PASS spare flops: 106 flops, scan input tied, output open, clock on clk's ungated tree; faults:
   PASS spare places: 0 not fixed: ; 0 in an SRAM halo or blockage:
   PASS spare dont_touch: gates and ties dont_touch, flops free; 0 otherwise:
   PASS spare distance: largest distance from 58720 cells to the nearest spare of a kind 18.93 um (20.0 at most; ...)
   PASS spare distance in channels: largest distance from 84 cells to the nearest spare of a kind 55.03 um (64.0 at most; ...)
   Verdict: EQUIVALENT (exit 0)          (release 2.1's final netlist against the grade's RTL)

Its own power report at SS under the workload at 1.111 ns (``make
spare-power``) gave 0.714 mW of leakage for the logic and clock cells
(1.745 mW with the SRAMs' estimate), by flavour RVT 0.091, LVT 0.075 and
SLVT 0.548 mW.

The first round of sign-off runs (releases 2.1, 2.0 and 1.0 side by side)
started at 14:47. At 15:30:02 the sampler read 47,155 MB used of 48,330 and
1,174 MB available, and the kernel stopped run ild-2.1's main process for
want of memory (``Out of memory: Killed process ... (python3)``, 10.4 GB
resident), 2,602 s into the run, after its coverage item; its log ends
there, with 14 checks passed and none failed. Runs ild-900 and ild went on
and ended in SIGNOFF PASS (Section 6); the round then failed for ild-2.1,
and make stopped at 16:09 (exit 2) before its second round and the timing
comparison. Nothing of the work tree ran beside it. This is finding SP-9:
SP-4's bound of three runs side by side counted a run's 12 GB without the
sessions that each run starts. ``make signoff`` now runs rounds of two
(releases 2.1 and 2.0, then 1.0 and 1.1, then 1.2). The uninterrupted
rebuild by make alone therefore stays open; what follows was run by hand on
the same build, with the recipe's commands.

3. Sign-off
===========

Release 2.1's recorded run was started by hand on the same build at
16:04:00 with the recipe's command (``signoff run signoff/ild_spare.toml -j 4
--out build/signoff/ild-2.1 --record``), beside run ild-1.1 (Section 6);
the two held at most 29.4 GB. It ended at 17:22 in SIGNOFF PASS at
1.111 ns (notes left out):

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 481 s
   PASS  lvs          7 of 7 items passed, 638 s
   PASS  equiv        6 of 6 items passed, 778 s
   PASS  rtl          6 of 6 items passed, 1384 s
   PASS  electrical   13 of 13 items passed, 2280 s
   PASS  slack        39 of 39 items passed, 2283 s
   PASS  corners      11 of 11 items passed, 2283 s
   PASS  coverage     3 of 3 items passed, 2598 s
   PASS  bench        16 of 16 items passed, 2600 s
   PASS  power        4 of 4 items passed, 3135 s
   PASS  ir           2 of 2 items passed, 3502 s
   PASS  clocks       16 of 16 items passed, 3981 s
   PASS  constrained  19 of 19 items passed, 3981 s
   PASS  gatesim      24 of 24 items passed, 4239 s
   PASS  drc          3 of 3 items passed, 4522 s
   PASS  mutants      2 of 2 items passed, 4654 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ild-2.1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check compared the layout with release 2.0's final DEF and kept
its ports, pins, pin order and outline. The worst setup endpoints at SS
(func) and hold endpoints at FF, from the run's ``timing/*/*/sta.tsv``:

.. code-block:: text

   setup  0.032843 ns  byte_queue.g_segment[0].u_gate.gate/ENA  from scan.head_loop[5]
   setup  0.033075 ns  byte_queue.g_segment[1].u_gate.gate/ENA  from scan.head_loop[5]
   setup  0.044672 ns  scan.credits[2]/D                        from fetch_flush
   setup  0.051560 ns  mark_array.clear_way[2][0]/D             from fill_valid
   hold   0.007525 ns  slot_check.slot_addr[14]/SI              from scan_in[6]
   hold   0.007614 ns  ring_node.ring_out_addr[5]/D             from ring_in_addr[5]
   hold   0.008197 ns  ring_node.ring_out_data[22]/D            from ring_in_data[22]

These are release 2.0's classes: the byte queue's segment clock gate
enables (specification Section 18.3), the credit count from fetch_flush,
and the port budgets. No path passes through a spare cell, since no spare
output is connected. The figures equal the development run's of 08:47 on
the same DEF.

4. Release 2.1 against release 2.0
==================================

Both columns come from this build's runs: ild-900 (Section 6) and ild-2.1
(Section 3); ``scripts/compare_releases.py build/signoff/ild-900
build/signoff/ild-2.1 "Release 2.0" "Release 2.1"`` printed the first
table from their reports. TNS is 0 in every scenario of both, since every
WNS is positive.

.. table:: Release 2.1 against release 2.0, sign-off

   ======================== =========== ===========
   Figure                   Release 2.0 Release 2.1
   ======================== =========== ===========
   clk period at SS         1.111 ns    1.111 ns
   setup slack, func SS     29.6 ps     32.8 ps
   setup slack, func TT     174.3 ps    172.6 ps
   setup slack, func FF     217.7 ps    224.6 ps
   setup slack, shift SS    945.8 ps    943.9 ps
   setup slack, shift TT    1033.9 ps   1033.0 ps
   setup slack, shift FF    1083.1 ps   1081.8 ps
   hold slack, func SS      21.1 ps     25.6 ps
   hold slack, func TT      13.7 ps     13.8 ps
   hold slack, func FF      7.4 ps      7.5 ps
   hold slack, shift SS     21.1 ps     25.6 ps
   hold slack, shift TT     13.7 ps     13.8 ps
   hold slack, shift FF     7.4 ps      7.5 ps
   clock latency (sign-off) 250.9 ps    254.0 ps
   clock skew (sign-off)    18.9 ps     17.7 ps
   placed cells             58,983      60,133
   cell area                8660.24 um2 8783.04 um2
   utilization, routed      49.4%       49.9%
   wire length              506,463 um  501,485 um
   power at TT, workload    44.02 mW    43.91 mW
   leakage at TT (sign-off) 1.135 mW    1.133 mW
   router violations        0           0
   DRC violations           0           0
   static IR drop           0.71%       0.71%
   lines covered            100.0%      100.0%
   branches covered         99.6%       99.6%
   mutants caught           93.3%       93.3%
   control mutants caught   95.0%       95.0%
   ======================== =========== ===========

The project's own checks give the rest:

.. table:: Release 2.1 against release 2.0, own checks

   =========================================== ============== =====================
   Figure                                      Release 2.0    Release 2.1
   =========================================== ============== =====================
   placed cells without the spares             58,983         58,808
   spare cells, clusters                       none           1,325, 53
   cell area without the spares                8,660.24 um2   8,624.63 um2
   spare area (share of release 2.0's area)    none           158.41 um2 (1.83%)
   largest distance to a spare of each kind    none           18.93 um (20 at most)
   skew, insertion delay at SS (check-clock)   34.8, 265.6 ps 29.7, 265.6 ps
   SLVT share (spares counted)                 11.6%          11.5%
   leakage at SS of the cells (own report)     0.727 mW       0.714 mW
   leakage at SS with the SRAMs (own report)   1.759 mW       1.745 mW
   starting utilization                        45.6%          45.6%
   trunk nets on M6/M7, pin-dense cells padded 55, 34,180     61, 34,657
   =========================================== ============== =====================

Release 2.0's own figures are from its record. The synthesized and
stitched netlist is the same, and the spares' outputs are open, so they
switch nothing; the other differences come from the new implementation:
the spares move the logic in legalization, and the tree, the repairs and
the router then find another result. The layout has 1,150 placed cells
more, 1,325 of them spares, so the tree and the repairs placed 175 cells
fewer, and the clock tree has six trunk nets more. Setup at SS rose by
3.2 ps and hold at FF by 0.2 ps; every target of release 2.0 holds.

5. Release
==========

After the recorded run, ``signoff run signoff/ild_spare.toml --release -j 8
--out build/signoff/ild-2.1-release`` on the same build (started 17:22:18,
alone but for the end of run ild-1.1; ended 18:16:53) gave (notes left
out):

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 446 s
   PASS  mutants      2 of 2 items passed, 2719 s
   PASS  constrained  19 of 19 items passed, 3244 s
   PASS  sdc          23 of 23 items passed, 3247 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS ild-2.1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Nothing was open: ``tb/pending`` and ``signoff/pending`` are absent.
Release 2.1 is signed off at 1.111 ns; the signed-off sources are commit
f0c2b16 (later commits: the recipe's rounds, documents and records).

6. The other releases on the same build
=======================================

The first round's other runs (``--record``, started 14:47 by the recipe)
ended in SIGNOFF PASS with the figures of their releases; their rows in
``runs/signoff.csv`` came out unchanged:

.. code-block:: text

   SIGNOFF PASS ild-900: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ild: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

(ild-900: setup 29.6 ps at SS, hold 7.4 ps at FF, power 44.02 mW; ild:
setup 20.1 ps, hold 16.1 ps, power 40.23 mW.) The recipe's last step, run
by hand at 16:10 (``make grade-compare grade-compare-fails
GRADE_SIGNOFF_RUN=build/signoff/ild-900``), held the worst 100 setup and
hold endpoints of run ild-900 in all six scenarios to the project's own
timing within 0.001 ps, and its bad case (a slack moved by 5 ps) failed.

Release 1.1's recorded run was started by hand at 16:09 with the recipe's
command, beside ild-2.1's, and ended in SIGNOFF PASS (29 passed; setup
19.3 ps, hold 15.6 ps, power 40.23 mW; its rows unchanged). Release 1.2's
run was not started on this build: it would have ended after the day's
last landing time. Its final DEF is its release's to the byte (Section 2),
and it was signed off on two earlier clean builds of the same DEF
(``runs/2026-12-21-clean-rebuild.rst``, ``runs/2026-12-21-release-2.0.rst``).

7. What failed or went unchecked
================================

- ``make signoff`` did not run end to end by make alone: its first round of
  three runs ran out of memory and the kernel stopped run ild-2.1
  (Section 2, SP-9). Release 2.1's recorded run, release 1.1's run and the
  release run were started by hand on the same build with the recipe's
  commands; release 1.2's run was not made on this build, and the recipe's
  timing comparison was run by hand. The recipe now runs two at a time; its
  uninterrupted run is still to be seen.
- The recipe's summary printed the first lines of the hand-started run's
  log, which took the stopped run's log file; the stopped run's log was
  kept outside the build before that.
- The release run used 8 cores where the recorded run used 4, so that it
  would end before the day's last landing time; its 17 recorded figures
  matched.
- No fix has been tried on the spares; the metal-only fix of the
  specification's Section 19.9 is described, not exercised.
- The 84 cells that legalization puts into the SRAM channels are up to
  55.03 um from a spare of each kind (bound 64 um), since no spare stands
  in a channel.
- The NAND4 and NOR4 spares are xp75 cells, a class that the flow bars from
  synthesis and repair.
- Release 2.1's delay buffers were not counted, and its own timing was not
  compared endpoint by endpoint with sign-off's (release 2.0's was, in
  Section 6).
- Release 2.0's open items stand for release 2.1: the proof of the grade
  against release 1.1's RTL ended without an answer, the three mutant
  survivors, and the SRAMs' estimated power, drop and timing.
