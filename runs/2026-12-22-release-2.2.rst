..
   ===========================================================================
   2026-12-22-release-2.2.rst : release 2.2, the grade's RTL mended
   ===========================================================================

=============================================
Release 2.2 : The Grade's RTL Mended
=============================================

1. Design
=========

Release 2.2 is release 2.1 with three defects of the RTL mended, which
releases 1.0 to 2.1 carry in the same lines. Its constraints, timing
settings, die and pins are release 2.1's. The mends and three bench runs
stand in ``grade/ild_2.2.patch``, which ``make fix-all`` applies to the
grade's patched sources before it synthesizes them and runs the grade's
flow with the spare stage in ``build/g22`` (specification, Section 20). The
picture (``make fix-picture``) shows the routed cells by unit with the 54
spare clusters in mint, drawn from the development build's final DEF, which
the clean build of Section 5 reproduced to the byte:

.. image:: ../doc/images/ild_fix_units.png
   :alt: Release 2.2's routed cells by unit, spares marked

2. The defects
==============

**A serial pass over a block in which no instruction ends left its word
cleared.** The serial path queued a block's word on a skip only when a
serial instruction had issued in the block (``skip_leaves = consume & skip
& accumulate_valid``). A pass that entered a line at the first bytes of an
instruction cut off at the stream's end, with the line filled at the
block's accept edge, decoded the head, skipped it and queued nothing, so
every later pass raised a missing-mark restart at the same address. A skip
of a decoded serial head (state DONE) now queues the word also with nothing
accumulated, with the head's bytes in the block settled: a decoded head is
skipped only when its end lies past the stream's bytes in the window, so
none of them ends an instruction. The skip entry is still built from
registers, the accumulated block or the decode's, and the late skip only
chooses it.

**PARITY_ERRORS counted blocks that read no word.** The count was loaded
with ``m1_valid & m2_parity_error``. m1_valid includes squashed blocks,
whose read is not issued (the mark array's read enable is f0_live), so the
way select checked the macro's output of a cycle without an access. It is
now loaded from m1_live. The way-error count keeps m1_valid, since it reads
only the way hit.

**A ring reset alone could clear a core error counter.** The core's copy of
the ring reset is asserted asynchronously to clk and resets clear_sync and
sequence_applied synchronously. Taken at different edges, the two differ
for a cycle, and ``clear_core = sequence_core ^ sequence_applied`` cleared
the count, which a ring reset must keep. No clear starts now while the copy
is asserted. The copy resets two other pairs whose difference starts an
action: the CONFIG toggle's load, which writes the core's CONFIG copy that
the same reset holds at its default, and the snapshot handshake, which
loads the held snapshot that the ring side, in reset, does not capture.
Both were left as they are.

Each defect has a bench case, written from the specification and the
defect's input sequence. The first version of the cases ran as three runs
of their own and read and forced internal signals; the sign-off run of the
first clean ``make signoff`` (Section 10) failed its design check on both (15 runs, where
the command takes 12, and 16 places where the bench reaches inside the
design), and the bench then did not build against the netlists. The cases
now reach the design through the ports only and are appended to existing
runs, each after both resets: skip_rewrite to restarts, parity_idle to
fills and ring_reset_counts to ring. parity_idle measures, in a first round,
the edge at which a cleared word's block loads restart_valid, and offers
the squashed block for that edge in three more rounds. The conditions that
ports cannot give come from a wrapper, ``tb/ild_inside_tb.sv``, at two
hooks of the bench: the power-up word 255 of the SRAM of way 1, half 0,
valid with odd parity, and a ring reset that reaches sequence_applied or
clear_sync's output stage one clk edge after the other flop.

.. table:: Bench cases of the mends

   ================= ========= ========================================== ==========================================
   Case              Run       What it drives                             On release 2.1's RTL
   ================= ========= ========================================== ==========================================
   skip_rewrite      restarts  12 lines entered at a 9-byte instruction   second pass: 12 restarts, the first at
                               cut at the stream's end, filled at the     0000109031dc; MISSING_MARKS read 26, 14
                               accept edge, another stream at the next    due
                               edge, and 2 lines entered one instruction
                               earlier, over three passes
   parity_idle       fills     four rounds of a cleared word in way 0;    inside the wrapper: PARITY_ERRORS read
                               in the last three a block of way 1, half   3, expected 0
                               0 accepted at the edge that loads
                               restart_valid
   ring_reset_counts ring      WRONG_MARKS cleared, 7 wrong marks, a      inside the wrapper: WRONG_MARKS read 0
                               ring reset alone, three times (no skew,    after each skewed reset, where 7 is kept
                               then each flop one edge late)
   ================= ========= ========================================== ==========================================

On release 2.2's RTL the twelve runs pass in the compiled simulator, inside
the wrapper too, where the fills run met the stale word with 3 squashed
blocks and the ring run made both skewed resets; the restarts, fills and
ring runs also pass in the four-state simulator. On release 2.1's RTL the
restarts run fails in both simulators, and the fills and ring runs fail
inside the wrapper (``make fix-inside-fails``):

.. code-block:: text

   ERROR 10573.051 ns edge 9518: pass 2 over rewritten blocks: 12 restarts, the first at 0000109031dc
   ERROR 10505.843 ns edge 9457: parity errors after squashed blocks: register 1 read 3, expected 0
   ERROR 85510.103 ns edge 76968: wrong marks after a ring reset with skew 1: register 3 read 0, expected 7
   ERROR 86635.103 ns edge 77980: wrong marks after a ring reset with skew 2: register 3 read 0, expected 7

The reference model waited for more bytes where a fast head on a word that
is not good ran past the bytes present; the block raises a missing mark
there at once (specification, Section 5.1), which the first pass of
skip_rewrite needs, and the model now does too.

The cases' weaknesses: skip_rewrite checks the rewritten word through the
restarts and the counters, not by reading the SRAM, and uses one
instruction form; parity_idle and ring_reset_counts fail on release 2.1's
RTL only inside the wrapper, which relies on the project's SRAM model
holding its output while idle (the kit's model drives X then) and forces a
skew that zero-delay RTL never produces, on one counter at one reset phase;
the CONFIG load and the snapshot handshake, which the same reset can open
for a cycle, are covered by the analysis above only.

3. The outline
==============

The floorplan and cell checks judged the core (188.78 x 126.09 um, 1.497:1)
against 1.5:1 within 0.02, while the outline that the core receives is the
die, 197.424 x 134.730 um, 1.465:1. Both checks now judge the die and fail
on it. The die is kept, so that release 2.2 takes release 2.1's place in
the core, and the miss stands in ``tb/pending`` as a row for each check,
whose reason opens with the verdict's figure:

.. code-block:: text

   FAIL outline: die 197.424 x 134.730 um, width over height 1.465 (1.5, long axis east-west) (listed in tb/pending)
   check_floorplan: 0 failed, 1 listed in tb/pending

Three bad cases show the checks failing: the placed layout checked without
the list (``check_floorplan: 1 failed``, the outline alone), the routed
layout checked without it (the cell check, the outline alone), and a list
that names a verdict that is met (``FAIL constraints: check_setup clean;
met, but listed in tb/pending``).

4. Implementation
=================

Release 2.2 is a new implementation from its RTL rather than a fix in metal
alone on release 2.1's layout (specification, Section 19.9): the whole
netlist is then proved against the mended RTL, and the die, pins, settings
and spare stage stay release 2.1's. The development build ran in
``build/g22`` at 8 threads.

The first synthesis of the mended RTL, one build at high effort as for
release 2.0, kept its medium-effort netlist (the high-effort one rated
0.7% worse), of 54,019 cells and 10,446.9 um2 with the SRAMs, whose
estimate missed the clock by 65 ps. At the floorplan its scan-sized cells
(8,124.6 um2) filled the die to 46.7%, outside 46 +/- 0.5%. A first version
of the serial mend, which queued the decode's block through the issue
entry with the late skip in its enable, had given 54,053 cells and 46.7%
the same way. Two trials kept the best of several builds by the
synthesizer's estimate:

.. table:: Synthesis of the mended RTL

   ============= ======= ================ =========== ============= ========
   Builds        Cells   Area with SRAMs  Estimate    Start         Clusters
   ============= ======= ================ =========== ============= ========
   1             54,019  10,446.9 um2     -65 ps      46.7%         .
   2             49,707  10,139.1 um2     -61 ps      .             53
   4             49,654  10,152.5 um2     -55 ps      45.5%         54
   ============= ======= ================ =========== ============= ========

Both trials were laid out at 5 threads. The two-build netlist's layout left
one scan flop of clk's domain, ``ring_node.error_counters.snapshot_count[37]``,
on scan_en's port net, which the flow holds dont_touch between the port and
its buffer: the layout mode's hold check of scan_en into its SE pin missed
by 21.5 ps at FF at every routed stage, since the repair may not buffer that
net. Sign-off never times that path (scan_en is constant in both modes),
and in release 2.1's layout the flop on that net is a ring-domain one. The
four-build netlist's layout had a ring-domain flop there and met hold.
Release 2.2 keeps the best of four builds (``FIX_SYNTH_TRIES``), chosen by
the estimate; the port net's loads are a weakness of the flow that this
release does not mend (Section 10).

The spare stage plans its clusters from the placement (specification,
Section 19.4): 54 for this netlist, one more than release 2.1's 53, so the
spare check now takes the count from ``SPARE_CLUSTERS`` (54 for release
2.2). The development build at 8 threads gave the same synthesized netlist
as the four-build trial, and at the routed stages 21.2 ps of setup at SS and
7.1 ps of hold at FF by the flow's own timing, with 0 router violations.

5. Clean build and checks
=========================

``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=8`` ran by make alone from
a clean clone of commit 701031c, with ``build`` linked to an empty
folder, started at 04:30:39. The two wrapper benches were built and run in
the development tree beside it until 05:05, before its sign-off run began.
It built release 2.1's layout (final DEF eab5ad96..., release 2.1's to the
byte), release 2.2's layout (final DEF 427bf219366bdf1b..., the development
build's to the byte), ran ``make fix-checks`` and then the sign-off run; it
ended at 05:40:58 (exit 0, 4,219 s). A sampler read ``free -m`` every 30 s:
at most 28,175 MB were used. The checks' verdicts on release 2.2 (every
FAIL line in the log is a bad case's, which its target expects, or the
listed outline):

.. code-block:: text

   PASS starting utilization: 49654 synthesized cells and SRAMs, 10830.8 um2 over 23803.8 um2 of core, 45.5% (46)
   PASS final utilization: 60268 logic cells 8804.7 um2 and 8 SRAMs 3000.5 um2 over the core, 49.6% (46 to 56), ...
   PASS SLVT share: 7079 of 60268 logic cells SLVT, 11.7% (32 at most); LVT 5107, RVT 48082, other 0
   FAIL outline: die 197.424 x 134.730 um, width over height 1.465 (1.5, long axis east-west) (listed in tb/pending)
   PASS clk skew: 36.0 ps (80 at most) ... PASS clk insertion delay: 267.7 ps (350 at most)
   PASS clock trunks on M6-M7: routed; 45 trunk nets (clk 43, ring_clk 2) and 380 leaf nets; ...
   PASS reserved M7 tracks empty: routed; 98486 M7 shapes of wires, vias, supply straps and pins; ...; nets or pins on them: none
   PASS padding: 34823 cells with five or more signal pins, 1 site each side; ...; logic cells in one: none
   PASS abstract pins: 1184 pins in the release, 1184 in the candidate; differing in direction, use, layer or shape: 0 []
   PASS scan chains: 8 chains, 8253 flops in them, 8253 scan flops in the netlist and 108 spare flops apart
   PASS spare count: 1350 spare cells in 54 clusters (54), numbered in order; 161.40 um2 (86.60 to 173.20); not of the mix:
   PASS spare distance: largest distance from 58838 cells to the nearest spare of a kind 18.04 um (20.0 at most; ...)
   PASS spare distance in channels: largest distance from 76 cells to the nearest spare of a kind 54.76 um (64.0 at most; ...)
   Verdict: EQUIVALENT (exit 0)          (release 2.2's final netlist against its RTL)

Its own power report at SS under the workload at 1.111 ns (``make
fix-power``) gave 0.730 mW of leakage for the logic and clock cells (1.761
mW with the SRAMs' estimate), by flavour RVT 0.093, LVT 0.067 and SLVT
0.570 mW.

6. Sign-off
===========

The recorded run, ``signoff run signoff/ild_fix.toml -j 8 --out
build/signoff/ild-2.2 --record``, was the last step of ``make signoff``
(Section 5), started at 05:13:05, and ended in SIGNOFF PASS at 1.111 ns
(notes left out):

.. code-block:: text

   PASS  design       14 of 14 items passed, 211 s
   PASS  frozen       4 of 4 items passed, 357 s
   PASS  equiv        6 of 6 items passed, 367 s
   PASS  slack        39 of 39 items passed, 384 s
   PASS  corners      11 of 11 items passed, 385 s
   PASS  lvs          7 of 7 items passed, 522 s
   PASS  coverage     3 of 3 items passed, 560 s
   PASS  bench        16 of 16 items passed, 1046 s
   PASS  rtl          7 of 7 items passed, 1465 s
   PASS  gatesim      24 of 24 items passed, 1538 s
   PASS  drc          3 of 3 items passed, 1588 s
   PASS  power        4 of 4 items passed, 1604 s
   PASS  mutants      2 of 2 items passed, 1678 s
   PASS  ir           2 of 2 items passed, 1738 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ild-2.2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check compared the layout with release 2.1's final DEF and kept
its ports, pins, pin order and outline. The worst setup endpoints at SS
(func) and hold endpoints at FF, from the run's ``timing/*/*/sta.tsv``:

.. code-block:: text

   setup  0.028825 ns  byte_queue.g_segment[0].u_gate.gate/ENA  from byte_queue.g_segment[1].serial
   setup  0.029821 ns  byte_queue.g_segment[1].u_gate.gate/ENA  from byte_queue.g_segment[1].serial
   setup  0.034587 ns  byte_queue.fifo_count[2]/D              from byte_queue.g_segment[1].serial
   setup  0.035367 ns  byte_queue.table_set[25]/D              from byte_queue.g_segment[1].serial
   hold   0.007124 ns  ring_node.ring_out_addr[5]/D            from ring_in_addr[5]
   hold   0.007160 ns  ring_node.ring_out_addr[4]/D            from ring_in_addr[4]
   hold   0.007777 ns  ring_node.ring_out_addr[6]/D            from ring_in_addr[6]

These are release 2.0's classes: the byte queue's segment clock gate
enables and the byte queue's writes that follow the accept (specification
Sections 18.3 and 18.4), and the ring's port budgets. The serial path's
rewrite queue, which the first change touches, is not among them.

7. Release 2.2 against release 2.1
==================================

Release 2.1's column is the table of its record
(``runs/2026-12-21-release-2.1.rst``, Section 4, run 2026-12-21T16:04), and
release 2.2's comes from the report of the recorded run, formatted as
``scripts/compare_releases.py`` formats it. TNS is 0 in every scenario of
both.

.. table:: Release 2.2 against release 2.1, sign-off

   ======================== =========== ===========
   Figure                   Release 2.1 Release 2.2
   ======================== =========== ===========
   clk period at SS         1.111 ns    1.111 ns
   setup slack, func SS     32.8 ps     28.8 ps
   setup slack, func TT     172.6 ps    177.7 ps
   setup slack, func FF     224.6 ps    229.2 ps
   setup slack, shift SS    943.9 ps    948.8 ps
   setup slack, shift TT    1033.0 ps   1037.4 ps
   setup slack, shift FF    1081.8 ps   1088.5 ps
   hold slack, func SS      25.6 ps     26.0 ps
   hold slack, func TT      13.8 ps     13.5 ps
   hold slack, func FF      7.5 ps      7.1 ps
   hold slack, shift SS     25.6 ps     26.0 ps
   hold slack, shift TT     13.8 ps     13.5 ps
   hold slack, shift FF     7.5 ps      7.1 ps
   clock latency (sign-off) 254.0 ps    249.5 ps
   clock skew (sign-off)    17.7 ps     20.8 ps
   placed cells             60,133      60,268
   cell area                8783.04 um2 8804.66 um2
   utilization, routed      49.9%       50.0%
   wire length              501,485 um  505,773 um
   power at TT, workload    43.91 mW    44.04 mW
   leakage at TT (sign-off) 1.133 mW    1.137 mW
   router violations        0           0
   DRC violations           0           0
   static IR drop           0.71%       0.71%
   lines covered            100.0%      100.0%
   branches covered         99.6%       99.6%
   mutants caught           93.3%       93.3%
   control mutants caught   95.0%       95.0%
   ======================== =========== ===========

.. table:: Release 2.2 against release 2.1, own checks

   =========================================== ============== ==============
   Figure                                      Release 2.1    Release 2.2
   =========================================== ============== ==============
   synthesized cells (synthesis report)        50,084         49,654
   starting utilization                        45.6%          45.5%
   spare cells, clusters                       1,325, 53      1,350, 54
   spare area                                  158.41 um2     161.40 um2
   largest distance to a spare of each kind    18.93 um       18.04 um
   skew, insertion delay at SS (check-clock)   29.7, 265.6 ps 36.0, 267.7 ps
   SLVT share (spares counted)                 11.5%          11.7%
   leakage at SS of the cells (own report)     0.714 mW       0.730 mW
   leakage at SS with the SRAMs (own report)   1.745 mW       1.761 mW
   trunk nets on M6/M7, pin-dense cells padded 61, 34,657     45, 34,823
   =========================================== ============== ==============

The mends add a few gates (the skip entry's block select and the counters'
gates), and the four-build synthesis gave 430 cells fewer than release 2.0's
single build. The new implementation moves every figure a little: setup at
SS fell by 4.0 ps and hold at FF by 0.4 ps, and every target holds.
8. Release
==========

After the recorded run, ``runs/signoff.csv`` with its rows was committed
(commit 44019c9), the clean clone was brought to that commit, and
``signoff run signoff/ild_fix.toml --release -j 8 --out
build/signoff/ild-2.2-release`` on the same build (started 05:41:37, alone;
ended 06:11) gave (notes left out):

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 267 s
   PASS  lvs          7 of 7 items passed, 466 s
   PASS  slack        39 of 39 items passed, 577 s
   PASS  bench        16 of 16 items passed, 990 s
   PASS  drc          3 of 3 items passed, 1460 s
   PASS  mutants      2 of 2 items passed, 1601 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS ild-2.2: 30 passed; not applicable: antenna, rebuilt, levels, faults

``signoff/pending`` is absent, and ``tb/pending`` holds only the project's
own two rows for the die's outline, which the command does not judge.
The run's sources are commit 701031c (commit 44019c9 adds the recorded
figures).

Release 2.2 is not signed off, because its die misses the required 1.5:1
(Section 3). The requirements call a design signed off when a clean ``make
signoff`` gives SIGNOFF PASS and the project's own scripts pass, and a
target that stays missed keeps the release from it. The floorplan and cell
checks passed here only through their two rows in ``tb/pending``. This
record, the README, the specification and the integration notes first gave
the release as signed off on the command's verdict alone, and were
corrected after the landing. Releases 1.0 to 2.1 share the die, so they are
not signed off either, although each release run gave SIGNOFF PASS and the
outline check of the time, which judged the core (1.497:1), passed.

9. Build and CI
===============

``make signoff`` now builds release 2.1's layout, which release 2.2's
frozen check and abstract compare read, release 2.2's layout, its checks
(``make fix-checks``) and one sign-off run. Releases 1.0 to 2.1 were last
built and run through the sign-off command together by ``make signoff``
at commit ccfff0e; the
scripts of release 1.1's ECO and release 1.2's recovery, which release
2.2's layout does not need, stay in the tree outside ``make signoff`` and
CI. CI's two grade jobs became release 2.2's: its bench, coverage and
mutants on ``signoff/ild_fix.toml``, and its flow through legalization with
the spare stage and the floorplan, scan, spare, equivalence and early
checks. The wrapper's runs on both RTLs came later (``make fix-inside`` in
a job of its own, ``fix-inside-fails`` in the eco job). ``.ci/run`` on a
clean clone of commit 9cced79, before the bench cases and the wrapper, with
an empty HOME passed in 509 s:

.. code-block:: text

   ci job eco: exit 0 after 165 s on 1 threads
   ci job bench: exit 0 after 373 s on 3 threads
   ci job flow: exit 0 after 458 s on 4 threads
   ci job fix-flow: exit 0 after 491 s on 3 threads
   ci job fix-bench: exit 0 after 506 s on 3 threads

The same on a clean clone of commit b2d1315, with the bench cases, the
wrapper's jobs and the documents, passed in 2,648 s, the wrapper's two
compiles on one thread each being the longest part:

.. code-block:: text

   ci job bench: exit 0 after 513 s on 3 threads
   ci job flow: exit 0 after 662 s on 4 threads
   ci job fix-flow: exit 0 after 717 s on 3 threads
   ci job fix-bench: exit 0 after 781 s on 3 threads
   ci job fix-inside: exit 0 after 2363 s on 1 threads
   ci job eco: exit 0 after 2644 s on 1 threads

10. Failed or unchecked
=======================

* The first clean ``make signoff`` (clone of commit 4a7ea6f, started 03:02)
  ended in SIGNOFF FAIL on its design check, since the bench then held 15
  runs and reached inside the design; the bench did not build for the
  gatesim, power, IR and mutants checks. Its layout was this build's to the
  byte, and every other check passed (Section 2 gives the change).
* The two-build trial's layout missed hold in the flow's layout mode on
  scan_en's port net (Section 4). The flow does not keep flops off that net,
  and the release's layout is clear of it only because its flop there is of
  ring_clk's domain.
* No fix in metal alone was tried on release 2.1's layout; release 2.2 is a
  new implementation, and its spare list replaces release 2.1's.
* The wrapper's cases run in the compiled simulator only; the four-state
  simulator ran the restarts, fills and ring runs of the bench alone. The
  bench runs and the wrapper use one seed each.
* The CONFIG load and the snapshot handshake under a skewed ring reset were
  analysed, not simulated.
* Releases 1.0 to 2.1 were not rebuilt or signed off from release 2.2's
  sources; release 2.1's layout was rebuilt to the byte as release 2.2's
  reference.
* The die misses 1.5:1 (1.465:1), listed in ``tb/pending``.
* The sign-off run's RTL check notes that 1 of 25,925 compare points
  (``mark_array.rewrite_parity``) rests on 20,000 random cycles rather than
  a proof.
* The rule that makes the grade's and release 2.2's source copies repeats
  its pattern in the Makefile (two rules of the same shape), left as two.
