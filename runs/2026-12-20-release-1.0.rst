..
   ===========================================================================
   2026-12-20-release-1.0.rst : release 1.0, its sign-off and rebuild
   ===========================================================================

==================================
Run 2026-12-20T13:39 : Release 1.0
==================================

1. Release
==========

Release 1.0 is the layout of commit e5d46c8, built from a clean checkout by
``make signoff THREADS=8 SIGNOFF_JOBS=4 SIGNOFF_ARGS=--record`` (started
12:05, run 2026-12-20T12:52, SIGNOFF PASS) and handed off with the documents
of commit 3e3f259, whose sources equal e5d46c8's apart from documents,
records and the unit picture's script. On that build, ``signoff run
signoff/ild.toml --release -j 4`` (run 2026-12-20T13:39) applied the release bars
with nothing open: ``signoff/pending`` and ``tb/pending`` are absent.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 47 s
   PASS  lvs          7 of 7 items passed, 318 s
   PASS  slack        39 of 39 items passed, 1385 s
   PASS  corners      11 of 11 items passed, 1385 s
   PASS  ir           2 of 2 items passed, 1814 s
   PASS  drc          3 of 3 items passed, 2473 s
   PASS  mutants      2 of 2 items passed, 2674 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS ild: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check held every figure of the release run to
``runs/signoff.csv``, which run 2026-12-20T12:52 had renewed after the pin
plan moved setup, hold, wire length, cell area and power
(``runs/2026-12-20-closure.rst``).

2. Figures
==========

The release run's figures against the specification's targets are listed
below. Timing is in func mode unless shift is named. The insertion delay and
skew are the target figures of the specification, Section 13.1, from ``make
check-clock`` on the build of run 2026-12-20T12:52; the sign-off clock
latency and skew are the sign-off command's figures of the release run,
defined in the same section. An earlier version of this table set the
sign-off figures against the targets.

.. table:: Release figures

   ================================ ===================== =========================
   Figure                           Target                Release run
   ================================ ===================== =========================
   setup slack at SS (TT, FF)       0 ps at least         20.1 (219.3, 299.2) ps
   setup slack at SS, shift mode    0 ps at least         939.0 ps
   hold slack at FF (SS, TT)        0 ps at least         16.1 (41.1, 26.1) ps
   insertion delay, skew at SS      350 ps, 80 ps         274.8 ps, 37.0 ps
   sign-off clock latency, skew     .                     257.9 ps, 21.9 ps
   static IR drop (estimate)        3% per rail           0.63% (4.4 mV)
   power, workload (estimate)       .                     40.2 mW
   cells synthesized, placed        bar 75,000            52,599, 64,241
   die area                         26,600 um2 at most    26,598.9 um2
   wire length                      .                     537,052 um
   router violations, DRC, LVS      none                  0, 0, clean
   coverage, lines and branches     90%                   99.8%, 99.3%
   mutants caught, control          85%, 70%              90%, 95%
   throughput                       32 bytes, 4 instr.    32 bytes, 4 instructions
   ================================ ===================== =========================

3. Exit criterion B
===================

``make check-rules`` read the routed database of the release build and
reported the three rules held, with the counts below.

.. code-block:: text

   PASS clock trunks on M6-M7: routed; 53 trunk nets (clk 51, ring_clk 2) and 408 leaf nets;
        5932 wires and vias below M6 within 1.0 um of a pin taken as pin access, farthest
        0.154 um; trunks with wires elsewhere below M6 or above M7: none
   PASS reserved M7 tracks empty: routed; 102453 M7 shapes of wires, vias, supply straps and
        pins; reserved: every 4th track from 0.208 um at 0.064 um pitch; nets or pins on them:
        none
   PASS padding: 32402 cells with five or more signal pins, 1 site each side; fill, decap or
        tap cells in a padding site: 64804; logic cells in one: none

4. Hand-off views
=================

``make all`` built every view of the integration notes (Section 9) from the
routed database, and ``make check-views`` read them: the abstract's 1,182
pins equal the routed layout's in name, direction, layer and place, the
netlist's ports and every timing view's pins are the same list, each view
carries the clock tree arcs, the func and shift constraints set their
clocks and case analysis, and the chain list's 8,247 flops are the
netlist's scan flops. ``make check-abstract`` showed all 771 reserved M7
tracks open in the abstract. The shift-mode constraints, the chain list
among the views and the views check are new in this release.

5. Rebuild after the release
============================

``make signoff THREADS=8 SIGNOFF_JOBS=4`` on a clean clone of commit
3e3f259 (started 12:56, run 2026-12-20T13:44) rebuilt the released layout:
its ``final.def`` equals the release build's to the byte (SHA-256
7b34ffcf2bb3...), as do the netlist, the SPEF, the abstract, the timing
views, both constraint files and the chain list. The GDS differs only in the
date stamps of its BGNLIB and BGNSTR records. The run ended in SIGNOFF PASS (29 checks passed),
with the record check holding its figures to ``runs/signoff.csv``. The
README's test command, run by ``.ci/run`` on a clean clone of commit
015d6ba with an empty home folder, passed in 12.7 minutes.

6. Not run or not checked
=========================

- The release run read the build of run 2026-12-20T12:52 and did not
  rebuild it; the rebuild of section 5 is the separate check of that.
- The SRAM cells in the GDS are empty and their Liberty is typical only, so
  LVS sees no SRAM devices and timing, power and IR drop through the SRAMs
  are estimates.
- No level above read the views: the abstract, the timing views and the
  constraints were checked against the block's own layout and netlist only.
- Four mutants of the RTL survive (listed in the integration notes, Section
  10).
