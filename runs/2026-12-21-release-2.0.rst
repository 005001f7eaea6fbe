..
   ===========================================================================
   2026-12-21-release-2.0.rst : release 2.0, the 900 MHz grade
   ===========================================================================

=================================================
Release 2.0 : The 900 MHz Grade, Signed Off
=================================================

1. Design
=========

Release 2.0 runs clk at 1.111 ns at SS with release 1.1's function. The
trial of release 1.1's RTL at that period (``runs/2026-12-21-grade-trial.rst``)
missed it by 113 ps at placement, and every failing class but the credit
counter ended behind the head loop's selection by position. The grade's RTL
(``grade/ild_900.patch`` on release 1.1's patched sources, specification
Section 18) selects the next head, the bytes left, the room bit and the
emptied bit among the five candidates that the issue decision can choose,
builds the serial path's rewrite words from registers, selects the credit
count by its two late terms last, and gives the scan its own copy of the
head register. Five attempts at placement led there
(``runs/2026-12-21-grade-attempts.rst``). The layout is the base flow's with
the grade's settings (specification Section 18.5): clk at 1,111 ps, release
1.2's die, port buffers kept, the constraints read again after each
estimate and extraction, hold repaired at each corner alone, and hold
margins of 6, 6, 2 and 2 ps (``runs/2026-12-21-grade-timing-settings.rst``).

2. Build and checks
===================

``make signoff SIGNOFF_ARGS=--record THREADS=8`` ran from a clean clone of
commit 0f5ae38 with ``build`` linked to an empty folder (started 04:42). It
rebuilt releases 1.0, 1.1 and 1.2 to the byte and the grade from its own
synthesis:

.. code-block:: text

   7b34ffcf2bb3ef7a0d98147bd60af63027bf1b8ded2d477a3faf23e4854cae6d  build/ild/final.def
   556f5b020403cacfc01e253e565e44b9dfb1d7a87e2d9be270a6f63a04ee1a72  build/eco/final.def
   32116087e5c07562fbdc806c089e5ce0ef4788dde58e868eedb60699095acbf2  build/rec/final.def
   d79c5ac189e08ed8...                                                build/g900/final.def

Every project check of the four layouts passed but one, which did not run
to its end in the recipe: the grade's own power report, whose simulator
build a mistaken process kill in another work tree stopped at 05:40. The
recipe then stopped before its sign-off step. The power report was made in
the same build with ``make grade-power`` (Section 5), and the four sign-off
runs were started by hand with the recipe's commands, two side by side
(the grade with release 1.0, then releases 1.1 and 1.2), followed by
``make grade-compare``. Release 2.0's ``make signoff`` therefore did not
run end to end; release 2.1's record gives one that did. The grade's checks
read:

.. code-block:: text

   PASS starting utilization: 50084 synthesized cells and SRAMs, 10852.7 um2 over 23803.8 um2 of core, 45.6% (46)
   PASS SLVT share: 6860 of 58983 logic cells SLVT, 11.6% (32 at most); LVT 6044, RVT 46079, other 0
   PASS clk skew: 34.8 ps (80 at most) ... PASS clk insertion delay: 265.6 ps (350 at most)
   PASS clock trunks on M6-M7: routed; 55 trunk nets (clk 53, ring_clk 2) and 371 leaf nets
   PASS reserved M7 tracks empty: routed; 99108 M7 shapes ...; nets or pins on them: none
   PASS padding: 34180 cells with five or more signal pins, 1 site each side; ... logic cells in one: none
   PASS abstract pins: 1184 pins in the release, 1184 in the candidate; differing in direction, use, layer or shape: 0 []
   PASS constraints func: clocks {'clk': 1111.0, 'ring_clk': 5000.0}
   PASS scan chains: 8 chains, 8253 flops in them, 8253 scan flops in the netlist
   Verdict: EQUIVALENT (exit 0)                      (final netlist against the grade's RTL)
   PASS scan-flush, PASS reset-x-netlist
   delay buffers: 1780

The abstract compare is against release 1.2's LEF (``make
grade-check-routed``), the exit criterion B report (trunks, reserved
tracks, padding) runs on the grade's routed database, and the rules come
from the same script as the releases'.

3. Sign-off
===========

The grade's run (``signoff run signoff/ild_900.toml -j 4 --out
build/signoff/ild-900 --record``, started 05:45 beside release 1.0's) ended
in SIGNOFF PASS at 1.111 ns:

.. code-block:: text

   PASS  slack        39 of 39 items passed, 1468 s
   PASS  electrical   13 of 13 items passed, 1462 s
   PASS  clocks       16 of 16 items passed, 2643 s
   PASS  ir           2 of 2 items passed, 2387 s
   PASS  drc          3 of 3 items passed, 2795 s
   PASS  lvs          7 of 7 items passed, 271 s
   PASS  mutants      2 of 2 items passed, 2908 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ild-900: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its worst setup endpoints at SS (func) and hold endpoints at FF:

.. code-block:: text

   setup  0.029617 ns  byte_queue.g_segment[0].u_gate.gate/ENA  from byte_queue.g_segment[1].serial
   setup  0.031188 ns  byte_queue.g_segment[1].u_gate.gate/ENA  from serial_path.serial_end[15]
   setup  0.042913 ns  byte_queue.table_rewritable[2]/D         from byte_queue.g_segment[1].serial
   setup  0.042990 ns  scan.credits[3]/D                        from fetch_flush
   hold   0.007368 ns  byte_queue.fifo[2][74]/SI                from restart_addr[4]
   hold   0.008122 ns  ring_node.ring_out_data[16]/D            from ring_in_data[16]

The goal period_ns max 1.111 passed. The release run is in Section 7.

4. Release 2.0 against release 1.2
==================================

Release 1.2's figures are its run of 04:45 on the clean rebuild of main's
head (``runs/2026-12-21-clean-rebuild.rst``); release 2.0's are run ild-900
above. TNS is 0 wherever WNS is positive, which holds in every scenario of
both.

.. table:: Release 2.0 against release 1.2, sign-off

   ========================================== ============== ==============
   Figure                                     Release 1.2    Release 2.0   
   ========================================== ============== ==============
   clk period at SS                           1.250 ns       1.111 ns      
   setup WNS, func SS (TNS 0 where WNS >= 0)  17.3 ps        29.6 ps       
   setup WNS, func TT (TNS 0 where WNS >= 0)  213.9 ps       174.3 ps      
   setup WNS, func FF (TNS 0 where WNS >= 0)  300.1 ps       217.7 ps      
   setup WNS, shift SS (TNS 0 where WNS >= 0) 939.0 ps       945.8 ps      
   setup WNS, shift TT (TNS 0 where WNS >= 0) 1030.3 ps      1033.9 ps     
   setup WNS, shift FF (TNS 0 where WNS >= 0) 1081.2 ps      1083.1 ps     
   hold, func SS                              10.3 ps        21.1 ps       
   hold, func TT                              6.5 ps         13.7 ps       
   hold, func FF                              2.0 ps         7.4 ps        
   hold, shift SS                             10.3 ps        21.1 ps       
   hold, shift TT                             6.5 ps         13.7 ps       
   hold, shift FF                             2.0 ps         7.4 ps        
   clock latency, skew (sign-off)             258.4, 22.0 ps 250.9, 18.9 ps
   synthesized cells, placed cells            48183, 62045   50076, 58983  
   cell area                                  8638.94 um2    8660.24 um2   
   power at TT, workload                      40.08 mW       44.02 mW      
   leakage at TT (sign-off)                   1.099 mW       1.135 mW      
   wire length                                536727 um      506463 um     
   router violations, DRC                     0, 0           0, 0          
   static IR drop                             0.63% (4.4 mV) 0.71% (5.0 mV)
   lines, branches covered                    99.8%, 99.3%   100.0%, 99.6% 
   mutants caught, all and control            93.3%, 95.0%   93.3%, 95.0%  
   ========================================== ============== ==============

The project's own checks give the rest:

.. table:: Release 2.0 against release 1.2, own checks

   ============================================= ==================== ====================
   Figure                                        Release 1.2          Release 2.0
   ============================================= ==================== ====================
   skew, insertion delay at SS (check-clock)     36.4, 274.7 ps       34.8, 265.6 ps
   SLVT share                                    6.5%                 11.6%
   delay buffers by the structural count         586                  1,780
   leakage at SS of the cells (own report)       0.477 mW             0.727 mW
   leakage at SS with the SRAMs (own report)     1.508 mW             1.759 mW
   global route overflow, final report           0                    0
   starting utilization                          45.9%                45.6%
   ============================================= ==================== ====================

The SLVT share, the leakage and the delay buffers rose, because the grade
repairs setup at a shorter period and is a new implementation, whose hold
repair placed its own buffers; every figure is within the specification's
bounds, and none of them is bounded beyond it for the grade.

5. The grade's own timing against sign-off
==========================================

``make grade-measure`` extracted the grade's final DEF and timed it one
corner and mode a session as sign-off does. ``make grade-compare`` held the
worst 100 setup and hold endpoints of run ild-900 in each of the six
scenarios to these measures: the largest difference was 0.001 ps. Its
first version read the last of an endpoint's path groups instead of the
worst, which put a crossing endpoint in shift mode 3,574 ps apart; with the
worst kept every scenario passed, and ``make grade-compare-fails`` shows it
failing on a moved slack.

.. code-block:: text

   PASS func_SS setup: 100 worst endpoints, largest difference 0.001 ps at f0_drop/D (sign-off 62.84, own 62.84)
   PASS func_FF hold: 100 worst endpoints, largest difference 0.001 ps at slot_check.slot_addr[48]/SI (sign-off 13.54, own 13.54)
   PASS shift_SS setup: 100 worst endpoints, largest difference 0.001 ps at ... (sign-off 1078.16, own 1078.16)
   PASS compare_timing

The grade's routed repair, as the base flow's, is the layout tool's routed
repair (``tools/layout/eco.tcl``) on its own extraction with a 2 ps hold margin,
followed by a hold repair in a session of each corner alone; the judgement
of its result by a timer set up as sign-off's is this measure, which found
nothing to repair. The own power report at SS under the workload's activity
at 1.111 ns gave the leakage above (``make grade-power``).

6. Clock gates in the tree
==========================

``make grade-gates`` reads the segment gates' paths at SS in the same
sessions. Each gate hangs on the first leaf buffer after the root, as in the
trial; its clock pin sees the edge at 96 ps (launch) and 87 ps (capture),
the gate adds 25 ps and its gated branch of three buffers 157 ps, so the
segment registers are clocked at 278 ps, within 5 ps of the other
registers' leaves (274 ps). In the trial the segment registers came 29 ps
after the head register. The enables gained 91 ps (from -61 to +30 ps) and
the loop paths from the segment registers 126 ps (from -62 to +64 ps), all
of it from the shorter loop end; no gate was moved
(specification Section 18.3).

.. code-block:: text

   byte_queue.g_segment[0].u_gate.gate: enable slack 29.6 ps, loop slack 75.2 ps (g_segment[0].serial to scan.head[2])
   byte_queue.g_segment[1].u_gate.gate: enable slack 31.2 ps, loop slack 63.9 ps (g_segment[1].serial to scan.head[2])

7. Release
==========

After the recorded run, ``signoff run signoff/ild_900.toml --release``
(started 06:34, ``--out build/signoff/ild-900-release``) on the same build
gave:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 2950 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS ild-900: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Nothing was open: ``tb/pending`` and ``signoff/pending`` are absent. The
other three configurations were signed off on the same build: release 1.0
(run 05:47, SIGNOFF PASS, 28 passed), release 1.1 (run 06:23, SIGNOFF PASS,
29 passed) and release 1.2 (run 06:34, SIGNOFF PASS, 29 passed, goals 10 of 10). The signed-off sources are
commit 0f5ae38; later commits change documents, records, pictures and the
timing comparison's script and its failing case only.

CI: ``.ci/run`` on a clean clone of commit 27ade09 with an empty HOME
passed in 12.3 minutes, with two sign-off runs going on beside it.

8. What failed or went unchecked
================================

- The recipe's check step stopped on the grade's power report, whose
  simulator build was killed by mistake from another work tree; the report
  was made in the same build afterwards, and the four sign-off runs and the
  comparison were started by hand with the recipe's commands, not by make.
- The proof of the grade's placed netlist against release 1.1's RTL ended
  without an answer (exit 2) in mode replace and in mode reset; the grade's
  function rests on release 1.1's bench, which passes on the grade's RTL
  with 100% of lines covered, and on the proof of each netlist against the
  grade's own RTL.
- The same three mutants survive as on release 1.1 (the mark array's clear
  queue index, a copy gate's test enable, the serial decoder's kill flag);
  no new survivor came from the grade's RTL, so no test was added.
- The timing views were not compared arc by arc with release 1.2's; the
  level above should time its port paths again with them.
- Hold at FF is 7.4 ps, the least margin of the four releases; the margins
  of 6, 6, 2 and 2 ps were chosen for that.
