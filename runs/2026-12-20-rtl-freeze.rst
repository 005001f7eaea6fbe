..
   ===========================================================================
   2026-12-20-rtl-freeze.rst : routed pass and sign-off of the frozen RTL
   ===========================================================================

================================================
Run 2026-12-20T07:18 : Frozen RTL, Full Sign-off
================================================

1. Changes since the first routed pass
======================================

The RTL gained the fixes of the second review (DR-12, DR-13) and the new
input fetch_restart_reply, which the constraints time with the budget of the
other fetch controls. With that input timed, synthesis kept its build of
lower effort, with 52,607 cells against 47,902 before.

A clean build in CI then showed two faults of the flow. The layout mode of
the constraints, which the routed stages export, had also reached synthesis
and placement whenever make built them on the way to the clock tree stage, so
such a build synthesized another netlist (52,744 cells) than one that placed
first (52,607). Each stage now gets its mode on its own command line. And
with the functional-mode netlist, the routed setup missed by 17.7 ps at the
enables of the byte queue's clock gates. The worst path is given below.

.. code-block:: text

   Startpoint: serial_path.serial_end[51]   (clock latency 279.8 ps)
   Endpoint:   byte_queue.g_segment[0].u_gate.gate/ENA (ICGx1_ASAP7_75t_R)
       98.2  clock network delay at the gate
      -62.1  library setup time
     1269.4  data arrival time
       -8.5  slack (second placement of the same netlist)

The gate's clock arrives 180 ps before that of the registers that start the
path, because the registers behind it are reached through the gate and two
further tree levels. The clock tree stage now swaps the four gates to the
SLVT flavor, whose enable setup is 34 ps against 57 ps, and allows the tree
builder to copy them. A tree with 100 ps of useful skew was tried as well and
changed nothing. The flow's own figures before and after are listed below,
for the netlist that a clean build gives.

.. table:: Routed timing in the flow's extraction, SS

   ========================== ================ ================
   Figure                     RVT gates        SLVT gates
   ========================== ================ ================
   setup slack                -17.7 ps         6.0 ps
   hold slack                 11.8 ps          7.1 ps
   clock buffers (clk)        453              476
   clk latency (tree builder) 285 to 295 ps    295 to 305 ps
   ========================== ================ ================

The netlist stage had also still read the legalized database, so the
equivalence check and the scan flush had seen the netlist without the clock
tree. It now reads the routed one.

2. Layout
=========

The whole flow from synthesis to the GDS and the views takes about four
minutes at 8 threads. Global routing ended with no overflow at 18.6% usage,
and detailed routing with no violation. The clock tree of clk has 476
buffers over 8,018 sinks (the eight SRAM clock pins among them), and ring_clk
14 over 243. 82 trunk nets (80 of clk, 2 of ring_clk) were held to M6 and M7.
The post-tree and post-route repairs added 2,198 hold buffers for the FF
corner.

3. Project checks
=================

The project's checks ran on the routed database and netlist of this run,
with the results below.

.. table:: Project checks

   ============================== ================== ==============================
   Check                          Limit              Measured
   ============================== ================== ==============================
   clock trunks below M6          none               none (82 trunks, farthest
                                                     pin access 0.153 um)
   reserved M7 tracks             empty              empty (100,478 M7 shapes)
   padding of pin-dense cells     one site each side held (32,402 cells)
   SLVT share                     32% at most        14.2%
   clk skew, insertion at SS      80 ps, 350 ps      37.4 ps, 300.9 ps (no derates)
   ring_clk skew, insertion       .                  11.9 ps, 114.1 ps
   final utilization              .                  50.0% (45.9% at the start)
   scan flush, 8 chains           every bit          passed on the routed netlist
   control outputs after reset    known              passed, RTL and netlist
   equivalence with the RTL       proved             proved (routed netlist)
   each check's bad case          rejected           rejected
   ============================== ================== ==============================

4. Sign-off
===========

``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=5`` rebuilt nothing (every
stage was current), ran the project's checks and then a whole sign-off run in
38 minutes. Every check passed, and the figures were written to
``runs/signoff.csv``. The equivalence check and the scan flush of that make
run still read the legalized netlist, before the netlist stage was mended;
both were run again on the routed netlist and passed. An excerpt of the report
is given below.

.. code-block:: text

   PASS  slack        39 of 39 items passed, 1092 s
   PASS  clocks       16 of 16 items passed, 2149 s
   PASS  routing      6 of 6 items passed, 1493 s
   PASS  ir           2 of 2 items passed, 1748 s
   PASS  drc          3 of 3 items passed
           note: 43189 markers lie in rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 2227 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ild: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The main figures of the run are listed below. Slacks are in ps.

.. table:: Sign-off figures

   ============================== ========================== ==================
   Figure                         func                       shift
   ============================== ========================== ==================
   setup slack SS / TT / FF       15.4 / 230.5 / 305.2       912 / 1012 / 1069
   hold slack SS / TT / FF        24.4 / 16.9 / 11.0         24.4 / 16.9 / 11.0
   clock latency, skew (SS)       282.7 ps, 23.6 ps          .
   port skew                      12.0 ps                    .
   clock slew at typical          26.5 ps                    .
   power, workload                40.3 mW (SRAMs 27.9 mW)    .
   static IR drop                 0.63% (4.4 mV)             .
   router violations, DRC         0, 0 (43,189 stock marks)  .
   placed cells, utilization      64,484, 50.4%              .
   wire length                    517,862 um                 .
   coverage, lines and branches   99.8%, 99.3%               .
   mutants caught                 90% of 30, 95% of 20       .
   ============================== ========================== ==================

The IR drop feeds each rail over its M9 straps, as the grid above the block
would, and rests on the SRAMs' estimated 1.2 mW each, so it is an estimate.
Timing through the SRAMs rests on their typical-only Liberty view.

Setup at SS has 15.4 ps of margin and rests on the SLVT clock gates; the
enables of the byte queue's gates remain the design's latest paths. The
insertion delay measured by the project's script (300.9 ps) is 49 ps under
its limit.

5. Rebuild from a clean checkout
================================

``make signoff SIGNOFF_JOBS=5`` in a fresh clone of commit 9012413, with
``build`` linked to an empty folder, rebuilt every result from synthesis to
the GDS and the views, ran the project's checks (all passed, each bad case
rejected) and a whole sign-off run, in 46 minutes. The routed DEF equals that
of the run above to the byte, and CI's flow on the same commit gives it too.
The excerpt of the report is given below.

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS ild: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
