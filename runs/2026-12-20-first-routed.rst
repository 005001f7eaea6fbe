..
   ===========================================================================
   2026-12-20-first-routed.rst : first routed pass and sign-off run
   ===========================================================================

==================================================
Run 2026-12-20T03:58 : First Routed Pass, Sign-off
==================================================

1. Layout
=========

The RTL of 2026-12-20T01:10 (commit 105dd42) was taken from the legalized
database through the new stages: clock trees, global and detailed routing,
the ECO stage, fillers and the GDS merge. The stage scripts are those of
commit d846968, run one by one at 8 threads before make's rules for them
were written. The ECO stage found nothing to repair. The whole flow from
synthesis takes about four minutes.

The clock tree of clk has 417 buffers in 7 levels over 8,016 sinks (the
eight SRAM clock pins among them), and ring_clk has 13 buffers over 243
sinks. Before the tree was repaired, the clock gates of the byte queue
stood 125 ps ahead of their registers, and setup missed by 484 ps at SS
over 2,290 endpoints. The post-tree repair (sizing, buffering and flavor
swaps, no logic rebuilt) closed it, and added 852 hold buffers for the FF
corner. 65 trunk nets (62 of clk, 3 of ring_clk) were held to M6 and M7
before global routing, which ended with no overflow at 17.5% usage.
Detailed routing ended with no violation after five iterations.

.. code-block:: text

   [INFO CTS-0901]  Latency 205.1 - 211.8 ps, skew 6.6 ps, largest slew at a register 39.8 ps
   Total          4636753        811586           17.50%             0 /  0 /  0
   [INFO DRT-0199]   Number of violations = 0.
   [INFO RCX-0910] Routed: setup slack 20.616, total 0.000, hold slack 11.110, pins at or over limits 0.

2. Sign-off
===========

``signoff run signoff/ild.toml -j 4`` took 42 minutes. Every check passed
except ``record``, which found no row in ``runs/signoff.csv`` because no run
had been recorded yet. The excerpt of the report is given below.

.. code-block:: text

   PASS  slack        39 of 39 items passed, 1244 s
   PASS  clocks       16 of 16 items passed, 1891 s
   PASS  drc          3 of 3 items passed, 2373 s
           note: the deck ran on 56 of the die's 280 windows; --seed draws others
           note: 41694 markers lie in 14 rules that stock blocks break too, and are not judged
   PASS  lvs          7 of 7 items passed, 365 s
   PASS  ir           2 of 2 items passed, 1624 s
   PASS  mutants      2 of 2 items passed, 2493 s
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL ild (not signed off): 28 passed; failed: record

The main figures of the run are listed below.

.. table:: Sign-off figures

   ============================== ========================== ==================
   Figure                         func                       shift
   ============================== ========================== ==================
   setup slack SS / TT / FF       31.5 / 243.5 / 324.0       1007 / 1072 / 1107
   hold slack SS / TT / FF        33.3 / 21.8 / 10.8         33.3 / 21.8 / 10.8
   clock latency, skew (SS)       196.1 ps, 13.3 ps          .
   port skew                      5.1 ps                     .
   clock slew at typical          29.0 ps                    .
   power, workload                39.9 mW (SRAMs 27.9 mW)    .
   static IR drop                 0.65% (4.5 mV)             .
   router violations, DRC         0, 0 (41,694 stock marks)  .
   placed cells, utilization      56,121, 49.3%              .
   wire length                    476,310 um                 .
   ============================== ========================== ==================

Slacks are in ps. The IR drop feeds each rail over its M9 straps, as the
grid above the block would, and rests on the SRAMs' estimated 1.2 mW each,
so it is an estimate. Timing through the SRAMs rests on their typical-only
Liberty view.

3. Project checks
=================

The routed-design checks ran on the same DEF and SPEF. The figures are
listed below.

.. table:: Project checks

   ============================== ================== ==============================
   Check                          Limit              Measured
   ============================== ================== ==============================
   clock trunks below M6          none               none (65 trunks, farthest
                                                     pin access 0.196 um)
   reserved M7 tracks             empty              empty (93,144 M7 shapes)
   padding of pin-dense cells     one site each side held (32,948 cells)
   SLVT share                     32% at most        14.1%
   clk skew, insertion at SS      80 ps, 350 ps      21.9 ps, 204.6 ps (no derates)
   final utilization              .                  48.9%
   scan flush, 8 chains           every bit          passed (placed netlist)
   control outputs after reset    known              passed
   ============================== ================== ==============================

The scan flush of this record ran on the legalized netlist, whose chains
are those of the routed one. The RTL then changed for the second review
cases, so this layout is not the one that is signed off.
