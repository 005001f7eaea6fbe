..
   ===========================================================================
   2026-12-21-grade-attempts.rst : the grade's RTL at 1.111 ns, attempts
   ===========================================================================

=================================================================
Runs 2026-12-21T02:47 to T03:25 : The Grade's RTL at 1.111 ns
=================================================================

1. Attempts
===========

The trial (``runs/2026-12-21-grade-trial.rst``) placed every failing class but
the credit counter behind the head loop's selection by position. Each
attempt below changed the scan's selection (specification Section 18.2), the
serial path's rewrite words and the credit counter (Section 18.4) on top of
release 1.1's patched sources, and was judged at placement with ideal clocks
at 1.111 ns (``make grade-timing``, 4 threads), each in a build folder of its
own. The scan-sized cell area at the floorplan must lie between 7,830 and
8,068 um2 (Section 18.1).

.. table:: Attempts at placement, SS, 1.111 ns

   ========= ================================================ ======== ========== ========= ========= =================
   Attempt   Next head, bytes left                            Cells    Area (um2) Use       WNS (ps)  Worst endpoint
   ========= ================================================ ======== ========== ========= ========= =================
   trial     release 1.1: 64-way select after the issue       48,208   7,698.2    44.9%     -113.3    scan.head[5]
   1         all five candidates by one-hot tables            55,147   8,166.9    46.9%     -14.1     scan.head[3]
   2         encoded candidate, adder and subtractor          47,043   7,541.3    44.3%     -3.2      scan.count[6]
   3         bytes left by tables, head by adder              49,317   7,794.7    45.4%     -3.8      scan.head[5]
   4         head and bytes left by tables, refill by +32     49,617   7,813.1    45.4%     +17.5     scan.count[1]
   5         4, and the scan's own head register              50,084   7,852.3    45.6%     +18.8     .
   ========= ================================================ ======== ========== ========= ========= =================

Cells are synthesis's count, area is the floorplan's scan-sized cell area
and use its share of the core with the SRAMs. Attempt 1 broke the loop's
tail but spread every end bit over 22 table inputs and left the band above.
Attempts 2 and 3 saved that area and put an adder or a subtractor after the
encode instead, which became the worst path, and fell under the band.
Attempt 4 picks the head and the bytes left by one-hot again, and derives the
refill count from the selected count, which changes only its two top bits.
The head register drove the scan's four rotations and the serial path's
rotation of the whole window; attempt 5 gives the scan a copy of it, which
moved the synthesis estimate from missing the clock to meeting it by 3 ps
and put the area in the band. Attempt 5 is the grade's RTL
(``grade/ild_900.patch``, commit 09c37e5).

Synthesis options were tried on attempt 3 and left: a synthesis at 1,000 ps
gave the same area (attempt 2: 7,549.5 um2) and a worse placement (-8.9 ps),
four builds from other seeds and the highest effort each kept the first
build, a build for speed beyond the clock took the area to about 8,146 um2,
and a trade-off of 8 let the period go to 1,128 ps by its estimate.

2. Routed results
=================

Attempts 3 and 5 went through the whole flow (``make grade-all``, 6 threads)
with the base flow's repair margins. Attempt 3's layout was timed by the
sign-off command's slack group (run 2026-12-21T03:08): setup +23.3 ps at SS
(func), hold +16.6 ps at FF, 39 of 39 items passed. The same run failed the
electrical group on one port, credit_return, whose port buffer the timing
repair at placement had removed. The grade now keeps the nets between ports
and their buffers (ILD_KEEP_PORT_BUFFERS in ``flow/legalize.tcl``).

.. code-block:: text

   slack max setup  0.023318  byte_queue.g_segment[0].u_gate.gate/ENA  from byte_queue.g_segment[1].serial
   slack max setup  0.023444  byte_queue.g_segment[1].u_gate.gate/ENA  from byte_queue.g_segment[0].good
   slack max setup  0.024746  scan.head[5]/D                           from byte_queue.g_segment[1].serial
   slack max setup  0.038380  byte_queue.table_rewritable[2]/D         from byte_queue.g_segment[1].serial

.. table:: Flow figures of attempt 5 at SS, layout mode

   ==================================== ============ ===========
   Stage                                WNS (ps)     Hold (ps)
   ==================================== ============ ===========
   clock tree, after repair             0.0          12.0
   global route, after repair           0.0          12.1
   detailed route, extracted            0.0          12.8
   routed repair, before and after      23.1, 23.0   12.8, 17.0
   ==================================== ============ ===========

Global routing ended with no congestion in its final report, detailed
routing with no violation, and the finish with no wiring fault.
