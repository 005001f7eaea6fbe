..
   ===========================================================================
   2026-12-20-mutant-survivors.rst : the four survivors of the mutant check
   ===========================================================================

===========================================
Run 2026-12-20T16:38 : Mutant Survivors
===========================================

1. Survivors
============

The sign-off command's mutant check left four survivors on the released
design. Each was read against the RTL, and each is listed below with what
was done.

.. table:: Survivors and outcomes

   === ===================================== ========================================= ======================
   No. Place and change                      Effect                                    Outcome
   === ===================================== ========================================= ======================
   1   ild_mark_array.sv:159, index 2 of     the last clear queue entry loads an       open, equal at the
       ``clear_set[entry]`` read as 3        unknown set as it empties                 ports by reading,
                                                                                       proof undecided
   2   ild_config_sync.sv:72, toggle_seen    the core reloads CONFIG from the held     caught by the ring run
       stuck at 0 in the load compare        word in every cycle while the
                                             synchronized toggle is 1
   3   ild_clock_gate.sv:12, test enable of  the window copy of segment 1 is taken     open, equal at the
       the segment 1 copy gate inverted      in every cycle in func mode               ports by reading,
                                                                                       proof undecided
   4   ild_serial_path.sv:237, hold value    the serial decode never counts a dead     open, equal at the
       of decode_killed stuck at 0           byte among the bytes present              ports by reading,
                                                                                       no proof run
   === ===================================== ========================================= ======================

The RTL was not changed. The mutated copies were made in the build folder
from the released RTL for the runs and proofs below.

2. CONFIG load (survivor 2)
===========================

With toggle_seen at 0, the load term is the synchronized toggle itself. On a
write that takes the held toggle from 1 to 0, the core keeps loading the held
word while its synchronizer still shows 1, so the new value is in the core
at the first clk edge after the ring_clk edge that loads the held word. The
design loads it at the third edge, after the toggle has passed both
synchronizer stages. Both lie within the 4 ring_clk cycles that the
interface allowed, so no run could tell them apart.

The interface specification (Section 9.2, Registers) now states the earliest
edge, which the specification (Section 10.2, CONFIG crossing) already gives
as 2 to 4 clk cycles after the ring's edge. A block accepted at the first or
second clk edge after the ring_clk edge that follows the write uses the
previous value. The new case ``+test=config_timing`` writes force serial on
and off in turn, eight times, and has the first block of a stream of stored
marks accepted at the first clk edge (four writes) or the second (four
writes) after that ring_clk edge. A stream taken in forced serial mode too
early comes out in full groups, and one taken out of it too early misses its
fixed latency. The sign-off command takes at most 12 runs, and design.json
already lists 12, so the case runs inside the ring run after both resets,
and alone under its own name. design.json is unchanged.

The mutated copy failed the ring run in Verilator. The first lines are
below.

.. code-block:: text

   ERROR 90510.575 ns edge 72409: serially decoded instruction 000088812004 presented in a group of 3
   ERROR 90510.575 ns edge 72409: serially decoded instruction 000088812011 presented in a group of 3
   ERROR 90510.575 ns edge 72409: serially decoded instruction 000088812014 presented in a group of 3
   BENCH FAIL: 22 errors

The case alone (``+test=config_timing +seed=13``) failed the same way on the
mutated copy. In both, the writes that cleared force serial took the held
toggle from 1 to 0, and the bench stopped after 22 errors. On the design, the ring run and the case
alone passed in Verilator and in the four-state simulator, as below.

.. code-block:: text

   slots 508, restarts 8, answers 8, drops 0, flushes 0 (0 with a block), fills 0
   latency checks 5, serial groups 178, optional skipped 0, faults 0
   counter reads 481 (163 with a lower bound), excess credits 66051, upsets 0
   BENCH PASS

3. Survivors left open
======================

Survivor 1 writes an unknown set into the last clear queue entry only when
the head pops and no fill is pushed into that entry, and the entry's need
bits are cleared at the same edge. A set whose need bits are 0 reaches no
SRAM address, no write request and no read hit, and the next push writes a
new set. Survivor 3 loads the window copy of segment 1 in every cycle
instead of only when the scan issues a group or a marker. The crossbar reads
the copy only in X4, one edge after such an issue, when both designs have
loaded it at the same edge, and every other slot field is forced to zero
without a valid slot. In the RTL the shift mode behaves the same way,
because the RTL has no scan path, so asserting scan_en and test_mode shows
nothing at the ports either. Survivor 4 drops the dead-byte term of the
serial decode's completion. That term decides only when fewer than 15 bytes
are present and the decoded end lies beyond them. The window is written in
whole blocks, so such a count lies inside the last block, where a dead byte
can follow only an exit, and the exit already cuts the decoded end inside
the bytes present.

No run can catch these three, so proofs were tried for 1 and 3. The
equivalence checker refused the synthesis reference of the RTL as its
candidate, because it holds word-level cells, so the design's RTL was lowered
to generic gates with Yosys (processes, flattening, memories, techmap, unknown
constants set to 0). The mutated RTL was the golden with its unknown values
free, so that every value of the unknown set in survivor 1 had to give the
design's outputs. Both clocks were listed, the resets were named for a
comparison after reset, the test inputs were held at 0, and each job had
1,500 s and two threads. Neither gave an answer, as the next table gives.

.. table:: Proofs tried

   ======== ===================== ============================================
   Survivor Result                Reason given
   ======== ===================== ============================================
   1        no answer, 1,211 s    no relation found between the registers,
                                  3,154 golden registers left unknown
   3        no answer, 1,078 s    no run reaches a difference, but no
                                  relation found, 2,855 registers unknown
   ======== ===================== ============================================

No answer is not a pass, so no proof is recorded in the project and the
three stay listed as survivors. Survivor 4 would need the same invariants
over the window as the other two and more, so its proof was not run. The
equality of all three rests on the reading above.

4. Sign-off
===========

The sign-off command ran lock, design, bench and mutants on this branch, in
its own output folder. Its lines are below.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 5 s
   PASS  bench        16 of 16 items passed, 92 s
   PASS  mutants      2 of 2 items passed, 369 s
           note: survivor 1 (all): rtl/ild_mark_array.sv:159: bit 0 of a constant inverted in 'clear_set[entry]', ...
           note: survivor 16 (all): rtl/ild_clock_gate.sv:12: byte_queue.g_segment[0].u_copy_gate.test_enable inverted at pin SE of ...
           note: survivor 94 (control): rtl/ild_serial_path.sv:237: serial_path.decode_killed stuck at 0 in 'if (start_decode || start_probe) begin', ...
   figures: bench_bytes_per_cycle=32 bench_instructions_per_cycle=4

Mutant 10 (survivor 2) is now caught by ``test=ring,seed=7``. The draw is
the same as on the released design, because the RTL did not change. The
counts before and after are given below.

.. table:: Mutants caught

   ============================= ==================== ==================
   Draw                          Released design      This branch
   ============================= ==================== ==================
   all modules (26 of 30 needed) 27                   28
   control (14 of 20 needed)     19                   19
   ============================= ==================== ==================

5. Not checked
==============

No proof was completed for survivors 1, 3 and 4. The shift mode was not
simulated, because in the RTL it has no scan path. ``make sim`` ran all
twelve runs of design.json on the design in Verilator and in the four-state
simulator, and every one passed. Coverage and the runs on the netlists were
not repeated, because only the testbench changed.
