..
   ===========================================================================
   2026-12-21-spare-design.rst : release 2.1's spare cells, design and check
   ===========================================================================

====================================================================
Runs 2026-12-21T08:28 to T10:16 : Spare Cells of Release 2.1
====================================================================

1. Design
=========

The specification's Section 19 gives the spares' purpose, count, mix,
placement, ties, names and threshold voltage. In short: 53 clusters of the
same 25 cells (18 gates, 2 SDFHx1 flops, a spare tie-high and 4 tie-lows),
2.99 um2 a cluster, 158.41 um2 in all, 1.83% of release 2.0's cell area of
8,660.24 um2 (band 87 to 173 um2). The clusters stand on a staggered grid of
Manhattan radius 15 um (points 15 um apart in y and 30 um in x, every other
row shifted by 15 um), and the specification bounds the distance from any
logic cell outside the SRAM channels to the nearest spare of each kind at
20 um, where the added wire of a connection and its way back costs 25.1 ps
at SS:

   delta(L) = (3.3 + 3.3) kohm * 0.173 fF/um * L + 0.0323 kohm/um * 0.173 fF/um * L2 = 1.14 L + 0.0056 L2 ps

with the x2 RVT cells' delay slope at SS from the kit's tables (INVx2 3.20,
BUFx2 3.28, AND2x2 3.34 ps/fF at a 20 ps input slew) and the kit's signal
wire estimate. The spare stage (``flow/spares.tcl``) runs between the scan
stitch and legalization, from release 2.0's stitched database
(``build/g900/scan_stitch.odb``), and writes its plan to
``build/g21/spare_plan.txt``; ``make spare-all`` builds release 2.1 in
``build/g21`` with the grade's settings and ``ILD_SPARES=1``.

The count was checked against the block's changes by the synthesized cells
of release 1.1's RTL (``build/eco/synth.v``) and of the grade's
(``build/g900/synth.v``), by the first part of each cell's name:

.. table:: Synthesized cells by unit, release 1.1's RTL and the grade's

   ================= ============= ======== ============
   Unit              Release 1.1   Grade    Difference
   ================= ============= ======== ============
   scan              1,274         3,188    +1,914
   serial path       4,685         4,475    -210
   top level         9,816         9,837    +21
   length checkers   5,679         5,804    +125
   crossbar          17,619        17,664   +45
   byte queue        6,950         6,935    -15
   ================= ============= ======== ============

The top level's +21 is the credit count's selection (Section 18.4); the scan
unit's +1,914 is the head loop's selects and the head copy (six flops,
Section 18.2). The length checkers' and crossbar's differences come from
synthesis of the same RTL in another context, not from a change.

2. Grid trials
==============

Each variant below ran the spare stage by hand on the grade's stitched
database, then legalization (``flow/legalize.tcl``, 4 threads) and the
spare check on the legalized database, each in a scratch folder. The
distance is the check's: the largest Manhattan distance between cell
centres from a logic cell to the nearest spare of any kind.

.. table:: Spare grids on the grade's stitched database

   =========================================== ====== ======== ============ ==============================================
   Variant                                     Radius Clusters Area (um2)   Largest distance
   =========================================== ====== ======== ============ ==============================================
   points inside the core only, 40 cells a     16 um  39       116.57       58.2 um before legalization: the cells at
   point at least, anchor at the diamond's                                  the north channel tops and along the east
   centroid                                                                 edge had no point within reach
   one point beyond each side, 1 cell a        14 um  62       185.31       over the 2% bar
   point, centroid anchor                      15 um  57       170.37       27.7 um after legalization: the fetch
                                                                            bytes' port buffers, which legalization
                                                                            adds at the west edge; 8 spares
                                                                            legalized into a channel
                                               16 um  51       152.43       27.8 um, the same cells
   ports counted as buffers, 3 um from every   15 um  52       155.42       22.3 um (fetch port buffers); the cells
   keep-out, 100 cells or a cell beyond                                     in the channels counted apart (55.8 um)
   16 um, centroid anchor                      16 um  49       146.46       21.0 um (byte queue, east edge)
   the same, anchor at the cell nearest the    14 um  61       182.32       16.25 um; over the 2% bar
   lattice point                               15 um  53       158.41       18.74 um
                                               16 um  49       146.46       19.25 um, 0.75 um under the bound
   =========================================== ====== ======== ============ ==============================================

Three causes were found and mended in turn: the lattice must reach beyond
the core, or the edge cells have no point within reach; the port buffers
come after the spare stage, so each port counts as a buffer beside its pin;
and a diamond's centroid pulls the anchor away from the point, which
lengthens the reach inside the core. A cluster anchored within 3 um of a
channel was pushed into it by legalization; 3 um of margin kept every
spare out (spare places PASS in the last five rows). The cells that
legalization puts into the channels and the rows above the north channels,
84 in the release layout, can't have a spare near them, and Section 19.4
bounds them at 64 um. Radius 15 um was chosen: 16 um left 0.75 um to the
bound, 14 um passed the area bar.

Of the 53 clusters, 48 come from points with 100 cells or more and 5 from
sparse points with a cell beyond 16 um of the others
(``build/g21/spare_plan.txt``). 19 clusters lie in the 90% boxes of the
crossbar and the length checkers (``make spare-picture``), which hold 40%
of the logic cells: the clusters follow the logic's area, which the placer
spreads at one density.

3. First build: the flops' clocks
=================================

The first ``make spare-all`` (08:33 to 08:36) built release 2.1 to the GDS.
The floorplan check on its legalized database then failed:

.. code-block:: text

   FAIL constraints: check_setup Warning: There are 106 unclocked register/latch pins.

The 106 pins were the spare flops' clock pins, left open: the spare stage
connected only pins of type SIGNAL, and a clock pin's type is CLOCK. The
spare check skipped the same pins and passed the layout (finding SP-7 of
the design review). Both scripts now take pins of type SIGNAL and CLOCK,
and the check reads each flop's clock pin by name. On the first build's
legalized database, kept for it, the mended check fails:

.. code-block:: text

   FAIL spare flops: 106 flops, scan input tied, output open, clock on clk's ungated tree; faults: {spare_c00_flop_0/CLK not on clk's ungated tree} ...

A fourth bad case, ``tests/cases/spare_clock_open.tcl``, opens one spare
flop's clock pin in the legalized database, and ``make check-spares-fails``
requires the check to fail on it.

4. Second build and checks
==========================

``make spare-all`` (08:40 to 08:47, 8 threads) rebuilt release 2.1 from the
spare stage: 53 clusters, 1,325 spare cells, legalization with no setup
miss at placement, the tree, routing with no wiring fault, and at the
finish a worst setup and hold slack of 0.00 and 7.53 ps in the flow's own
report. ``make spare-checks`` (4 threads) then ran every project check of
release 2.1. The spare check on the routed database:

.. code-block:: text

   PASS spare count: 1325 spare cells in 53 clusters (53), numbered in order; 158.41 um2 (86.60 to 173.20); not of the mix:
   PASS cluster mix: 53 clusters, 0 kinds off the mix:
   PASS spare ties: 212 tie nets of at most 16 spare inputs each; 0 inputs untied: ; over the fanout or shared:
   PASS spare outputs: 0 spare outputs connected:
   PASS spare flops: 106 flops, scan input tied, output open, clock on clk's ungated tree; faults:
   PASS spare places: 0 not fixed: ; 0 in an SRAM halo or blockage:
   PASS spare dont_touch: gates and ties dont_touch, flops free; 0 otherwise:
   PASS spare distance: largest distance from 58720 cells to the nearest spare of a kind 18.93 um (20.0 at most; 1221 cells measured to every spare); ...
   PASS spare distance in channels: largest distance from 84 cells to the nearest spare of a kind 55.03 um (64.0 at most; ...)

By kind, the largest distances were 17.2 (AND2, OAI22) to 18.9 um (BUF).
The floorplan check (scan chains: 8,253 scan flops in the chains, 106 spare
flops apart, none in a chain; constraints: check_setup clean), the routed
design checks (trunks, reserved M7 tracks, padding of 34,657 pin-dense
cells, SLVT 11.5%, starting utilization 45.6%, final 49.5%, skew 29.7 ps,
insertion delay 265.6 ps) and the views check (8,253 flops in the chains
against 8,253 scan flops in the netlist, 106 spare flops apart) passed, and
the abstract is byte-equal to release 2.0's (``cmp``;
``compare_abstract.py`` PASS).

Each bad case failed as required:

.. code-block:: text

   FAIL spare ties: 212 tie nets of at most 16 spare inputs each; 1 inputs untied: spare_c00_nand2_0/A; ...
   FAIL spare flops: 106 flops, ...; faults: {spare_c00_flop_0/CLK not on clk's ungated tree}
   FAIL spare count: 1300 spare cells in 52 clusters (53), numbered with gaps; 155.42 um2 (86.60 to 173.20); ...
   FAIL scan chains: lengths 1144 1145 1144 1145 1144 1145 1145 241, 8254 scan flops, 1 outside the chains, spread 1; 105 spare flops apart, 0 in a chain
   FAIL scan chains: 8 chains, 8253 flops in them, 8254 scan flops in the netlist and 105 spare flops apart

(the untied input, the open clock and the removed cluster on the legalized
database; the spare flop renamed into a scan flop in the placed DEF for the
floorplan check and in the final netlist for the views check).

5. Picture
==========

``make spare-picture`` draws the routed cells by unit, with the spares in
mint (#aaffc3, at least 80 apart in RGB from every unit's colour, which the
script checks) and the tree and repair cells in brown (#9a6324), which shows
on black where the releases' dark grey did not:

.. image:: ../doc/images/ild_spare_units.png
   :alt: Release 2.1's routed cells by unit, spares marked

6. Development sign-off runs
============================

On the second build, ``signoff run signoff/ild_spare.toml -j 4 --out
build/signoff/dev-2.1`` (08:47 to 10:16, beside the checks, a CI rehearsal
and the clean rebuild's first stages) passed every check but the record,
which fails by design until the configuration has a row in
``runs/signoff.csv`` from a run with --record:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 547 s
   PASS  equiv        6 of 6 items passed, 860 s
   PASS  electrical   13 of 13 items passed, 2099 s
   PASS  slack        39 of 39 items passed, 2106 s
   PASS  rtl          6 of 6 items passed, 2275 s
   PASS  constrained  19 of 19 items passed, 4063 s
   PASS  gatesim      24 of 24 items passed, 4509 s
   PASS  drc          3 of 3 items passed, 5062 s
   PASS  goals        4 of 4 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for ild-2.1: run once with --record, and commit it
   SIGNOFF FAIL ild-2.1 (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

Its figures: setup 32.8 ps at SS (func), hold 7.5 ps at FF, power 43.91 mW
at TT under the workload, cell area 8,783.0 um2, 60,133 placed cells, wire
length 501,485 um. The worst setup endpoints at SS are the byte queue's
segment clock gate enables from the scan's head copy (32.8 and 33.1 ps),
then scan.credits[2] from fetch_flush (44.7 ps): release 2.0's classes.
The early run on the placed DEF (``signoff run signoff/ild_spare.toml
--early build/g21/legalize.def``) gave SIGNOFF PARTIAL with lock,
placement, exceptions, constrained and sdc passed, so no spare flop's clock
pin is unclocked (SP-1).

7. Clean rebuild: open
======================

The release wants one uninterrupted ``make signoff SIGNOFF_ARGS=--record``
from a clean checkout, with ild-2.1 in its first round, and then the
release run. Three were started on 2026-12-21; none ran to its end:

* Commit 57d7612, from 09:17:12, in a clean clone with ``build`` linked to
  an empty folder, beside the development sign-off run and two CI
  rehearsals. It built all five layouts; their final DEFs were release
  1.0's, 1.1's, 1.2's and 2.0's to the byte (7b34ffcf..., 556f5b02...,
  32116087..., d79c5ac1...) and release 2.1's equal to the development
  build's (eab5ad96...). Its check step then failed on a stamp race
  between the checks' sub-makes (``mv: cannot stat
  'build/ild/grt.stamp.new'``; finding SP-8), and the run was stopped by
  its process group's id at 10:57. Commit bb73a78 mends the race.
* Commit bb73a78, from 11:02:19, on a quiet machine. It had built releases
  1.0 and 1.1 (both byte-equal again) and stood in release 1.2's
  recovery, at the threshold swaps, at 11:40, when it was stopped by its
  process group's id: the rest (the recovery's last steps, releases 2.0 and
  2.1, the checks, two rounds of runs and the release run, about three
  hours) would have ended after the day's last landing time, 14:18.

* Commit f0c2b16, from 12:44:54, on a quiet machine. It built and
  checked the five layouts (every DEF equal as above) and started the first
  round of three runs at 14:47; at 15:30 the kernel stopped run ild-2.1
  for want of memory (finding SP-9), and make stopped after the round. The
  release record (``runs/2026-12-21-release-2.1.rst``) gives it and the
  runs made by hand on that build.

``make signoff`` now runs rounds of two runs at most (SP-9). The
uninterrupted rebuild stays open.

8. CI
=====

CI's grade-flow job builds release 2.1's spare stage and legalization from
the grade's stitched database after the grade's own steps, with the
floorplan and scan check, the spare check on the legalized database and
the spare bad cases of both (``make ci-grade-flow``). ``.ci/run`` on clean
clones with an empty HOME:

.. table:: CI rehearsals

   ========== ============================================ ======== ==========================================
   Commit     Load                                         Time     Longest jobs
   ========== ============================================ ======== ==========================================
   16df72a    beside a sign-off run and a simulator build  22.0 min grade flow 21.9, flow 20.5 min
   bb73a78    quiet                                        21.5 min grade flow 21.4, flow 18.7, grade
                                                                    bench 18.2 min
   f06e6d2    quiet; grade flow 3 threads, eco 1           18.1 min flow 18.0, grade bench 17.0, grade
                                                                    flow 16.9 min
   ========== ============================================ ======== ==========================================

Each passed. A rehearsal of commit 621b5f2, started at 10:09 beside the
first clean rebuild, was stopped by its process group's id at 10:27 to
leave that rebuild the machine. Commit f06e6d2 gives the grade's flow job the thread of the
eco job, which ends first (6.5 minutes on one thread), and leaves release
2.1's copies of the floorplan check's general bad cases (a turned SRAM,
swapped pins), which the same job runs on the grade, to ``make
spare-checks``. The 14 threads of the five jobs stay within the machine's
15 cores. Release 2.1's equivalence check and early run were not needed in
CI in place of the grade's, since the time stayed under 20 minutes.

9. Not done here
================

The release's sign-off and its rebuild from a clean checkout are open
(Section 7). The grids were judged by the distance and area alone; no fix
was tried on the spares.
