.. ===========================================================================
   2026-12-21-release-1.2.rst : release 1.2, power and area recovery
   ===========================================================================

============================================================
Run 2026-12-21T00:58 : Release 1.2 (Power and Area Recovery)
============================================================

1. Release
==========

Release 1.2 is release 1.1's routed layout with 2,235 delay buffers
removed and 9,836 cells swapped in place to a higher threshold voltage or a
smaller drive, with the function, pins, outline and clock tree unchanged.
Its layout was built from a clean checkout:

- ``make signoff THREADS=8 SIGNOFF_JOBS=4 SIGNOFF_ARGS=--record`` on a
  clean checkout of commit cf0d254, build folder empty (started 23:10),
  built release 1.0's layout, release 1.1's ECO on it and the recovery on
  release 1.1's layout. Releases 1.0 and 1.1 came out to the byte (final DEF
  SHA-256 7b34ffcf2bb3ef7a... and 556f5b020403cacf...). Its sign-off runs
  of ``signoff/ild.toml`` and ``signoff/ild_eco.toml`` (both run
  2026-12-20T23:50) ended as below. In that build the recipe's wait loop
  found no job list in the shell that make uses and returned at once, while
  the runs that it had started went on; the recipe now waits on each
  process by its number (commit 5aed8bf).
- Its run of ``signoff/ild_rec.toml`` was stopped, because a first run of
  that configuration on a dev build had missed two goals (Section 6). The
  fix (commits 7ac6d73 and 752ad16: ``recovery/resize.tcl`` and the
  nets_rerouted bound) was pulled into the same checkout, and ``make rec``
  redid the recovery in the same build from its resize step, since no
  input of an earlier stage had changed.
- On that build the project's checks ran on all three layouts (``make -j4``
  of the recipe's check list), with the two runs above still going, and
  all passed. Two runs of ``signoff/ild_rec.toml`` started beside them
  (00:04, ``--record``, and 00:16, ``--release``) were killed for memory at
  00:29 with four sign-off runs, the checks and a simulator build sharing
  the machine's 47 GB (each run holds up to 11 GB); ``make signoff`` now
  runs the checks first (commit 05bc488).
- ``signoff run signoff/ild_rec.toml --record`` (run 2026-12-21T00:47) and, from
  eleven minutes later, ``signoff run signoff/ild_rec.toml --release`` (run
  2026-12-21T00:58) ran on that build, with no ``tb/pending`` and no
  ``signoff/pending``.

Release 1.2's final DEF has SHA-256 32116087e5c07562.... The signed-off
sources of release 1.2 are those of commit 752ad16.

.. code-block:: text

   signoff run signoff/ild_rec.toml -j 4 --out build/signoff/ild-1.2 --record   (run 2026-12-21T00:47)
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 73 s
   PASS  placement    4 of 4 items passed, 75 s
   PASS  structure    6 of 6 items passed, 96 s
   PASS  design       14 of 14 items passed, 189 s
   PASS  grid         7 of 7 items passed, 268 s
   PASS  frozen       6 of 6 items passed, 321 s
   PASS  lvs          7 of 7 items passed, 599 s
   PASS  equiv        6 of 6 items passed, 1160 s
   PASS  macros       7 of 7 items passed, 1278 s
   PASS  crossings    8 of 8 items passed, 1417 s
   PASS  electrical   13 of 13 items passed, 1655 s
   PASS  parasitics   3 of 3 items passed, 1659 s
   PASS  slack        39 of 39 items passed, 1662 s
   PASS  corners      11 of 11 items passed, 1662 s
   PASS  rtl          7 of 7 items passed, 1841 s
   PASS  power        4 of 4 items passed, 1872 s
   PASS  coverage     3 of 3 items passed, 1945 s
   PASS  bench        16 of 16 items passed, 2102 s
   PASS  routing      6 of 6 items passed, 2410 s
   PASS  ir           2 of 2 items passed, 2551 s
   PASS  exceptions   3 of 3 items passed, 3232 s
   PASS  clocks       16 of 16 items passed, 3232 s
   PASS  constrained  19 of 19 items passed, 3232 s
   PASS  sdc          23 of 23 items passed, 3234 s
   PASS  gatesim      24 of 24 items passed, 3260 s
   PASS  drc          3 of 3 items passed, 3335 s
   PASS  mutants      2 of 2 items passed, 3482 s
   PASS  goals        10 of 10 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ild-1.2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The release run:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    4 of 4 items passed, 82 s
   PASS  size         2 of 2 items passed, 93 s
   PASS  structure    6 of 6 items passed, 109 s
   PASS  grid         7 of 7 items passed, 118 s
   PASS  design       14 of 14 items passed, 193 s
   PASS  macros       7 of 7 items passed, 308 s
   PASS  frozen       6 of 6 items passed, 316 s
   PASS  lvs          7 of 7 items passed, 453 s
   PASS  crossings    8 of 8 items passed, 1504 s
   PASS  equiv        6 of 6 items passed, 1783 s
   PASS  rtl          7 of 7 items passed, 1824 s
   PASS  coverage     3 of 3 items passed, 2008 s
   PASS  routing      6 of 6 items passed, 2136 s
   PASS  power        4 of 4 items passed, 2207 s
   PASS  bench        16 of 16 items passed, 2213 s
   PASS  electrical   13 of 13 items passed, 2238 s
   PASS  parasitics   3 of 3 items passed, 2240 s
   PASS  slack        39 of 39 items passed, 2243 s
   PASS  corners      11 of 11 items passed, 2243 s
   PASS  ir           2 of 2 items passed, 2880 s
   PASS  gatesim      24 of 24 items passed, 2958 s
   PASS  drc          3 of 3 items passed, 3371 s
   PASS  mutants      2 of 2 items passed, 3666 s
   PASS  exceptions   3 of 3 items passed, 3890 s
   PASS  clocks       16 of 16 items passed, 3891 s
   PASS  constrained  19 of 19 items passed, 3891 s
   PASS  sdc          23 of 23 items passed, 3892 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS ild-1.2: 30 passed; not applicable: antenna, rebuilt, levels, faults

Releases 1.0 and 1.1 in the same build:

.. code-block:: text

   signoff run signoff/ild.toml --record       (run 2026-12-20T23:50)
   SIGNOFF PASS ild: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff run signoff/ild_eco.toml --record   (run 2026-12-20T23:50)
   SIGNOFF PASS ild-1.1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

2. The hold difference
======================

Release 1.1's closure record left a difference of about 4.6 ps between the
routed repair's hold figure and sign-off's on the port paths into the F0
registers. The same path was reported three ways on release 1.1's routed
layout at FF, func mode: by the routed session as the base flow opens it
(``flow/routed_session.tcl``, then the ECO stage's extraction), by that
session with sign-off's own parasitics read over its extraction, and by
sign-off (``timing/func/FF/hold.rpt`` of run 2026-12-20T18:28).

.. code-block:: text

   fetch_bytes[9] to f0_bytes[9], FF, func     routed session   same, sign-off SPEF   sign-off
   input delay reference register              byte_queue.fifo[0][143]  (both)        ring_node.error_counters.count[4][4]
   reference clock arrival, early (ps)         132.78           134.78                131.24
   input external delay (ps)                   0                0                     0
   port, port buffer, two hold buffers (ps)    59.51            58.82                 58.9
   data arrival (ps)                           192.29           193.61                190.1
   capture clock at f0_bytes[9]/CLK (ps)       157.31           159.83                159.9
   clock uncertainty, hold (ps)                8.0              8.0                   8.0
   reconvergence pessimism removal (ps)        0.0              0.0                   0.0
   library hold time (ps)                      6.75             6.55                  6.6
   slack (ps)                                  20.23            19.22                 15.6

Derates (0.95 early, 1.05 late, 0.90 and 1.10 on the SRAMs) come from the
same constraints file in all three. No clock path is shared between an input
port's reference register and its capture register in the sense of
reconvergence removal, so that term is zero everywhere.

Two causes make up the 4.6 ps.

- The reference register. The port budgets count from the register whose
  clock arrival lies nearest the mean (``at_mean_arrival`` of the sign-off
  command's SDC helper), chosen when the constraints are read. The routed
  session reads them right after the database, before any parasitics and
  with both corners loaded, so it chose byte_queue.fifo[0][143]; sign-off
  reads the SPEF first and one corner a session, and chose
  ring_node.error_counters.count[4][4], whose early arrival at FF is 3.5 ps
  earlier. An input that starts earlier has less hold slack: 3.6 ps of the
  difference.
- The extraction. The layout tool's extraction lumps coupling capacitance
  to ground, where sign-off's OpenROAD extraction keeps it (97.6 MB against
  146.8 MB of SPEF for the same layout). The clock wires come out faster
  in the layout tool's version, the capture a little more than the launch,
  which reads this path 1.0 ps better; over the 100 worst hold endpoints at
  FF it reads them 0 to 1.9 ps better (mean 0.7 ps).

Neither cause lies in the sign-off command. The port paths read worse at
sign-off because the flow read them against a later reference register and
on lighter clock parasitics.

A third difference showed only once shift mode was compared: the kit's
clock-gate views carry a condition on their clock arcs (``when : (ENA) +
(!ENA * SE)``) with which OpenSTA passes no clock edge through a gate whose
test enable is held at 1, so in shift mode the registers behind the byte
queue's copy gates were untimed. Sign-off times them with the condition
removed; the recovery's sessions read run-time copies of the register views
without it, made by ``make`` in ``build/rec/lib``.

3. The recovery's timing
========================

The recovery times its layout as sign-off does, in its own scripts
(``recovery/extract.tcl``, ``session.tcl``, ``measure.tcl``); nothing of the
base flow changes, so releases 1.0 and 1.1 rebuild to the byte.

- Parasitics come from OpenROAD's extraction of the step's DEF with the
  kit's via resistances and extraction rules, one SPEF for every corner.
  For release 1.1's layout it equals sign-off's SPEF to the byte, apart
  from the date line.
- Each session loads one corner's views and one mode, reads the SPEF
  before the constraints, and so chooses the reference register of the
  port budgets on extracted arrivals at that corner alone.
- The register views are run-time copies without the clock gates' arc
  condition, so that shift mode times the gated registers.

Six sessions (func and shift at SS, TT and FF) run side by side for each
measured step. On release 1.1's layout every figure equals sign-off's run
2026-12-20T18:28, and the worst 100 hold endpoints of each scenario agree
with sign-off's endpoint slacks (``sta.tsv`` of the same run) to 0.0005 ps,
the rounding of sign-off's six digits in ns:

.. code-block:: text

   scenario   setup (ps)   hold (ps)   worst 100 hold endpoints, largest difference
   func SS       19.34       41.08      0.0005 ps
   func TT      218.86       26.08      0.0005 ps
   func FF      298.66       15.63      0.0005 ps
   shift SS     938.25       41.08      0.0005 ps
   shift TT    1029.96       26.08      0.0005 ps
   shift FF    1081.87       15.63      0.0005 ps

The residual of Section 2 is therefore below 0.001 ps, and the recovery's
hold margin needs to cover only what its own steps do to the paths. Its
edits and routes are made by the layout tool; the swap step judges setup
with the layout tool's incremental timing, one corner and one mode, on the
same SPEF, because OpenROAD's incremental update was too slow for it (one
batch of 100 swaps took about 7 s, against a few tenths of a second).

4. What a full implementation would change
==========================================

The base flow stays as released. A future full implementation would:

- read the constraints again after each extraction in the routed stages
  (``flow/routed_session.tcl``, ``eco.tcl``), so that the port budgets'
  reference register is chosen on extracted clock arrivals;
- time hold one corner a session, or with the SPEF read for each corner,
  and with sign-off's extraction, which keeps coupling capacitance;
- then lower the hold margins, which today cover this difference and the
  estimate before routing: 12 ps after the tree and after global routing
  could become about 6 ps (the gap from estimated to extracted wires),
  8 ps after detailed routing and 16 ps in the routed ECO repair could both
  become 1 to 2 ps. Run 2026-12-20T12:52 added 1,018 buffers for the last
  8 ps of the ECO repair's margin alone.

5. Selection rules
==================

The recovery runs on release 1.1's final database in ``build/rec``, one
script a step and a database after each (``make rec``):

.. table:: Recovery steps

   ================= ============================ ===================================================
   Step              Script                       Result
   ================= ============================ ===================================================
   start             (copy)                       start.odb, start.def of release 1.1
   start_spef,       recovery/extract.tcl,        start.spef, six scenario measures
   start_measure     measure.tcl
   select            recovery/select_buffers.py   removals.txt, removals.rpt
   remove            recovery/remove.tcl          remove.odb, buffers removed, global route
   removed           recovery/route.tcl           removed.odb, .def, detailed route
   removed_spef,     extract.tcl, measure.tcl     removed.spef, six scenario measures
   removed_measure
   swap              recovery/swap.tcl            vt_swaps.txt, resizes.txt
   resize            recovery/resize.tcl          resize.odb, swaps made, global route
   routed            recovery/route.tcl           routed.odb, .def, detailed route
   routed_spef,      extract.tcl, measure.tcl     routed.spef, six scenario measures
   routed_measure
   repair            recovery/repair.tcl          eco.odb, once every scenario keeps its margins
   finish ... views  the base flow's scripts      final.*, GDS, netlist, views
   ================= ============================ ===================================================

Delay buffers are found by structure (``recovery/buffers.tcl``): a cell
whose Liberty function is a buffer, on a data net, driving exactly one cell
input no more than 10 um away, with no port on its input or output net and
no clock. The distance rule leaves out wire repeaters: a first selection
without it removed rebuffer5441, whose 94 um wire its driver, a register,
could not take over (slew 339 ps against 320 ps). The port rule keeps every
port buffer and every buffer between a port and its port buffer.

A delay buffer is removed when, in all six scenarios, its worst hold slack
less its early delay from its driver's output to its load's input, and less
that of every removed buffer on a shared path, stays at or above 2 ps, and
when its own and its driver's setup slack at SS in both modes are 50 ps or
more, which leaves room for the driver's larger load. Shared paths are found by walking each buffer's fan-out to the next
registers; a buffer whose walk passes 3,000 cells is kept. The 2 ps are
the recovery's hold margin of 1 ps plus 1 ps for what the later steps do to
paths that they do not touch (a lighter load on a shared driver, coupling
to a rerouted neighbour), which moved two endpoints by 1.5 ps in a trial
before the driver rule below.

Threshold swaps are chosen on the routed removal at SS, func mode, with
the shift mode's setup at SS from the removal's measures. A cell changes
only while the worst path through it keeps 22 ps of setup in the swap
step's timing (release 1.1's worst path has 19.3 ps at sign-off, so its
cells stay), while each of its drivers keeps its slack or 22 ps, and while
the slew at its loads stays under 288 ps (90% of the kit's 320 ps at SS) or
where it was. Registers, clock gates, clock-tree cells, port buffers and
SRAMs keep their cells. SLVT cells go first, to RVT where the path allows it
and else to LVT, then LVT cells to RVT, in batches of 100, then 4, then one
at a time, so that cells which fail together on one path get a second try.
A cell's drivers must have 10 ps of hold in every scenario, since a swap
changes the load that they drive a little.

A smaller drive of the same function and flavor is tried where it is no
wider than the cell and needs no padding that the cell lacked, never on a
delay buffer, and only where the cell's own hold slack and that of its
drivers is 40 ps or more in every scenario: a smaller drive can be faster
into a light load (BUFx3 is about 5 ps faster than BUFx4 at FF), and its
lighter input speeds up its drivers. Its nets are routed again, which moves
their neighbours' coupling, so an LVT or RVT cell needs 60 ps of setup; an
SLVT cell needs only the 22 ps of the threshold swaps, since its leakage
halves with its drive.

6. Attempts
===========

The selection took six runs of the recovery's steps, each to the routed
measures of ``make rec``; the first five were dev builds. Figures are the
recovery's own sign-off-like timing of the routed result and the own power
report at SS.

.. table:: Recovery attempts

   === ======================================== ============== ============ ========================
   No. Change from the one before               setup SS (ps)  hold FF (ps) Result
   === ======================================== ============== ============ ========================
   1   first selection: removal, swaps and      16.48          -4.55        hold and slew missed
       drives in one routed step, drives on                                 (f0_address[7], one
       delay buffers, LVT cells first                                       slew at 339 ps)
   2   removal routed and measured alone, with  13.90          -0.76        17 slew misses on the
       the 10 um rule; SLVT cells first, setup                              scan-enable tree, setup
       floor 20 ps                                                          lost to the swap step's
                                                                            optimistic arcs
   3   setup floor 25 ps, load slew at most     17.37          1.89         logic leakage at SS
       90% of the limit, drives only with 40 ps                             -37.2%
       of hold at the cell and its drivers and
       60 ps of setup, batches of 100 and 4
   4   batches of 1 after those                 16.94          1.72         -38.5%
   5   setup floor 22 ps, SLVT drives at that   17.22          1.99         -40.4%, but 460
       floor                                                                mirrored cells moved
   6   mirrored cells set back to their corner  17.33          2.01         -40.4%, released
       after the swap
   === ======================================== ============== ============ ========================

The swap step also ran once in OpenROAD on the DEF, to judge setup with
sign-off's own timer; it was stopped after 9 minutes in its first pass, at
about 7 s a batch of 100 against a few tenths of a second in the layout
tool. A check of the first selection found clock-tree buffers among the
smaller drives, because the test of the clock network read the Liberty
clock-pin property instead of the timer's clock network; the test now asks
the timer (``sta::is_clock``) and no clock cell changes.

The flow's own finish report, which times the layout mode with scan enable
as a 500 ps input at the functional period, reads setup -61.6 ps on the
scan-enable pins of release 1.2's layout (0 for release 1.1's): the swaps
slowed the scan-enable tree, which is constant in func mode and runs at
5 ns in shift mode, the two modes that sign-off times.

A first sign-off run of release 1.2's configuration (dev run
2026-12-20T22:13, on attempt 3's layout, not recorded) passed every check
but the goals and the record: 460 cells moved, and 10,291 nets rerouted
against a bound of 8,500. A cell of mirrored orientation keeps its right
edge when its master is swapped, so each narrower mirrored cell moved its
lower left corner inside its old footprint; ``recovery/resize.tcl`` now sets
the corner back (attempt 6, in the build of the release). Sign-off counts
the removed buffers' 2,235 output nets as rerouted, which the estimate from
the wiring alone (8,056 for that layout) had left out; the bound became
10,600 against the corrected estimate of 10,264, before the release's run.

7. Results
==========

The removal took out 2,235 delay buffers (170.99 um2): 2,217 named by the
hold repairs and 18 by the setup repair, 1,951 BUFx2 and 269 BUFx4 in RVT,
10 BUFx3 in RVT and 5 in SLVT. By the unit of their load they lay in the
byte queue (1,273), the top level (404), the crossbar (207), the length
checkers (204), the serial path (97), the ring node (29), the mark array
(15) and the scan (6). The project's count (``make rec-count``) reads
2,821 delay buffers in release 1.1 and 586 in release 1.2 by the
structural rule, so 2,235 removed against its bound of 1,000, and
``make rec-count-fails`` shows the count failing on release 1.1 against
itself.

The swaps changed 9,836 cells in place: 6,986 to a higher threshold voltage
(2,716 LVT to RVT, 2,453 SLVT to RVT, 1,817 SLVT to LVT) and 3,492 to a
smaller drive (most often INVx2 to INVx1 1,024, BUFx3 to BUFx2 540, INVx3 to
INVx2 524, INVx4 to INVx3 391, BUFx4 to BUFx3 199). By cell name the
threshold swaps lie in the top level's logic (2,724), the flow's repair
buffers (2,358), the serial path (704), the length checkers (525), the
crossbar (275), the scan (211), the byte queue (152), the ring node (22) and
the mark array (15); the smaller drives are mostly repair buffers (2,996)
and crossbar cells (397). The picture ``doc/images/ild_rec_units.png``
(``make rec-picture``) marks them over the units: the threshold swaps
gather in the serial path and the byte queue's west half, where the slow
corner left the most slack, the smaller drives in the crossbar.

The removal touched 2,134 nets and the drives 5,065, 7,195 nets in all;
8,029 nets have new wiring once routed, the router's neighbours included,
and sign-off counts 10,269 rerouted. Both detailed routes ended with 0
violations.

The next table compares release 1.1 (run 2026-12-20T18:28) with release 1.2
(run 2026-12-21T00:47). Timing, power_mw, area, wire length, DRC and LVS are the
sign-off command's; leakage at SS and the TT totals are the project's own
report (``make eco-power``, ``make rec-power``), with the workload's steady
window as activity.

.. table:: Release 1.1 against release 1.2

   ============================================= ========================= =========================
   Figure                                        Release 1.1               Release 1.2              
   ============================================= ========================= =========================
   setup WNS, func SS (TT, FF)                   19.3 (218.9, 298.7) ps    17.3 (213.9, 300.1) ps   
   setup WNS, shift SS (TT, FF)                  938.2 (1030.0, 1081.9) ps 939.0 (1030.3, 1081.2) ps
   setup TNS                                     0                         0                        
   hold, func SS, TT, FF                         41.1, 26.1, 15.6 ps       10.3, 6.5, 2.0 ps        
   hold, shift SS, TT, FF                        41.1, 26.1, 15.6 ps       10.3, 6.5, 2.0 ps        
   power_mw at TT (SRAMs, logic)                 40.23 (27.85, 12.37) mW   40.08 (27.85, 12.22) mW  
   leakage at TT, sign-off                       1.149 mW                  1.099 mW                 
   leakage at SS, cells (with SRAMs), own report 0.800 (1.831) mW          0.477 (1.508) mW         
   total at TT, own report (steady window)       48.02 mW                  47.44 mW                 
   cells RVT / LVT / SLVT                        51,451 / 4,518 / 8,311    54,390 / 3,619 / 4,036   
   delay buffers (make rec-count)                2,821                     586                      
   cell area                                     8868.98 um2               8638.94 um2              
   placed cells                                  64,280                    62,045                   
   wire length                                   537,180 um                536,727 um               
   DRC, LVS                                      0, clean                  0, clean                 
   ============================================= ========================= =========================

Sign-off's power_mw includes 9.6 mW of estimated SRAM power (1.2 mW each,
from the limits) on top of the SRAMs' Liberty power.

8. What failed or went unchecked
================================

- The leakage target is read on the standard cells, which the recovery can
  change: the own report at SS reads 0.4769 mW against
  release 1.1's 0.8000 mW, 40.4% lower. On the whole design, whose leakage at SS includes the
  eight SRAMs' fixed and estimated 1.031 mW, it fell by 17.6% (1.5081 against 1.8312 mW); 40% of
  the total would need 91% of the cells' leakage removed.
- Setup at SS fell from 19.3 ps to 17.3 ps. The swap step's timer (the
  layout tool's) reads some arcs faster than sign-off's, so cells on paths
  that it read at 22 ps or more were swapped where sign-off reads less.
  The restart_addr outputs lost the most: their worst slack at SS went from
  109.5 ps to about 32 ps in the flow's path report, inside their 680 ps
  budget, and their clock-to-output arcs in the timing views grew by up to
  about 120 ps at SS.
- The flow's finish report, which times the layout mode, reads setup
  -61.6 ps on scan-enable pins (Section 6). Sign-off's func and shift modes
  do not time that path at the functional period.
- The repair step only checks the routed recovery against its margins and
  stops with the endpoints listed on a miss. No miss occurred, so no
  repair by sizing is scripted or was run.
- The power figures rest on the SRAMs' estimated model; the own report's
  activity is the workload's steady window, which toggles the registers
  4.3 times as often as the whole run that sign-off's power uses, so the
  two TT totals differ (Section 7).
- The recovery's scripts repeat a few procedures of each other (the cell
  pin helpers of ``measure.tcl`` and ``swap.tcl``, the locked incremental
  route of ``remove.tcl`` and ``resize.tcl``). They were left as they are,
  because they are inputs of the signed-off build.
- The three mutant survivors of release 1.1 (1, 16 and 94) stand; the bench
  is release 1.1's and is locked.
