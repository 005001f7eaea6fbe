..
   ===========================================================================
   2026-12-21-grade-trial.rst : release 1.1's RTL placed at 1.111 ns
   ===========================================================================

==============================================================
Trial 2026-12-21T02:40 : Release 1.1's RTL at 1.111 ns
==============================================================

1. Run
======

Release 1.1's patched RTL, unchanged, went through the grade's flow with clk
at 1,111 ps (``make grade-timing grade-grt THREADS=6`` at commit a4435de,
empty grade patch): synthesis at 1,111 ps, the floorplan with release 1.2's
die, scan swap and stitch, placement, the clock tree and global routing with
the base flow's repairs. Scan flops, the clock gates, 5% OCV and 38 ps of
setup uncertainty were in. The failing endpoints were listed by
``scripts/failing_paths.tcl`` at placement (ideal clocks, placement
estimate) and at global routing (propagated clocks, global-route
parasitics, func mode), and sorted by ``scripts/path_classes.py``, one class
for each pair of start and end register names without their indices.

.. code-block:: text

   synthesis    48,208 cells, the clock of 1111 ps missed by 160 ps by the synthesis estimate
   floorplan    cells 7698.2 um2, macros 3000.5 um2, core 188.78 x 126.09 um, utilization 44.9%
   placement    wns -113.31 ps, tns -33,626 ps, 617 endpoints failing, 54,306 cells, SLVT 11.3%
   tree         wns -73.12 ps, tns -24,704 ps (layout mode, after the tree's repair)
   global route wns -74.69 ps, tns -28,170 ps (layout mode); 618 endpoints failing in func mode
   global route overflow 1 track on 1 gcell edge after repair

The trial fails in two ways beside setup. Its scan-sized cell area at the
floorplan, 7,698.2 um2, lies under the band of 7,830 to 8,068 um2 that the
fixed outline leaves for 46 +/- 0.5% utilization, and global routing ends
with one gcell edge short of a track, where release 1.0 had none.

2. Failing endpoints by class
=============================

Each endpoint is listed once, under its worst path. At placement the head
register and the serial path's queue lead, as below (slack in ps, depth in
cells between the registers, distance in um between start and end cells).

.. code-block:: text

   617 endpoints in 35 classes (placement)
      worst   ends       tns   depth    distance  start -> end
     -113.3      2    -192.9  37-37      0-24     scan.head[*] -> scan.head[*]
     -105.3      4    -364.4  36-39     14-27     byte_queue.g_segment[*].serial -> scan.head[*]
     -104.6    143  -11540.2  36-41     23-55     scan.head[*] -> serial_path.queue[*][*]
      -98.8      4    -379.5  36-39     29-32     byte_queue.g_segment[*].serial -> scan.count[*]
      -89.5     64   -3901.4  40-42      6-15     scan.head[*] -> serial_path.serial_end[*]
      -66.7      4    -235.3  33-34     58-71     slot_check.g_check[*].u_check.u_decode.opcode_q[*] -> scan.credits[*]
      -59.0      3    -138.2  40-41     46-49     byte_queue.g_segment[*].serial -> byte_queue.fifo_count[*]
      -53.2    120   -5256.7  37-38     36-72     scan.head[*] -> serial_path.decode_bytes[*]
      -48.0    128   -5021.4  38-42     12-41     byte_queue.g_segment[*].serial -> byte_queue.table_marks[*]

At global routing the segment registers behind the byte queue's clock gates
start the worst path of almost every failing endpoint, because the gated
branch reaches them 29 ps after the head register (183.5 against 154.4 ps).
The classes below were timed one by one there, each as the worst path
between its registers or ports.

.. table:: Classes at global routing, SS, func mode

   ======================================== ======= ========================================== ================
   Class                                    Slack   Worst path                                 Depth, distance
   ======================================== ======= ========================================== ================
   head loop, head to head                  -47.6   scan.head[5] to scan.head[1]               37, 0-24 um
   head loop, segment to head               -62.2   g_segment[1].serial to scan.head[5]        39-42, 2-29 um
   serial path's queue                      -74.6   g_segment[1].serial to queue[0][37]        35-43, 22-54 um
   serial path's decode registers           -47.9   g_segment[1].serial to serial_end[60]      37-40, 5-74 um
   byte queue's table and FIFO count        -61.3   g_segment[1].serial to table_good[2]       37-44, 13-50 um
   segment clock gate enables               -60.6   g_segment[1].serial to g_segment[0] gate   34, 49-50 um
   credit counter from slot 1               -25.2   slot 1 opcode_q[4] to scan.credits[2]      33-34, 58-71 um
   credit counter from fetch_flush          -37.2   fetch_flush to scan.credits[2]             18-20, 120 um
   restart_addr outputs                     4.4     restart_addr[7] to its port                3-5, 184-212 um
   fetch_addr to restart_valid              41.0    fetch_addr[21] to restart_valid            9, 78 um
   credit_return to protocol_backlog        35.0    credit_return to protocol_backlog[2]       9-11, 174 um
   ======================================== ======= ========================================== ================

The copy gate's enable (issue or marker) had 64.2 ps of slack. The restart
outputs, the restart_valid compare and the credit backlog did not fail at
global routing, against the -29, -22.9 and -24.9 ps that release 1.0's flow
report foretold at 1.111 ns; they are watched at the routed stages.

3. Cause
========

The head loop at placement (head[5] to head[5], 37 cells) splits into the
steps of the specification's loop budget as below.

.. code-block:: text

   clock to output of head[5]                         57 ps    at    57
   head decode, rotation and masking                 330 ps    at   387
   prefix count to four                              378 ps    at   765
   usable test and issue decision                    152 ps    at   917
   selection of the next head (64-way AND-OR)        238 ps    at 1,155
   setup 31.5 ps, uncertainty 38 ps                   70 ps      1,225 against 1,111

The tail after the prefix count is the selection by position: the issue
count is spread over 64 bits of each end vector, ORed with the skip target,
and then selects the next head, the bytes left and the room bit by a 64-way
AND-OR. The same consumed one-hot and its OR, consume, feed the refill
accept, which drives the segments' clock gates, the byte queue's pop and
table writes, and the serial path's queue and decode starts. That is why
every failing class but the credit counter ends behind the loop's tail.

The gate enables lose twice. The tree placed each segment's gate on the
first leaf buffer, so its clock pin sees the edge at 54.3 ps, 100 ps before
the head register, and the enable starts at a segment register that the
gated branch reaches only at 183.5 ps.

The credit counter adds four terms, two of them late: the unused credit of
slot 1's checker, after its near-branch decode, and the first issue.

4. Planned fixes
================

.. table:: Fix planned for each class

   ======================================== ============================================================
   Class                                    Fix
   ======================================== ============================================================
   head loop, both starts                   select the next head among five candidates by the issue count
                                            and skip; the candidates by one-hot beside the usable test
   gate enables, table, FIFO count          accept from the candidates' room bits, ready with the issue
   serial path's queue and decode starts    both queue entries from registers, late select; consume as
                                            the OR of the first issue and the skip
   credit counter                           counts for each value of the two late terms, selected last
   restart outputs, compare, backlog        none in the RTL; watched after the tree and routing
   cell area under the band                 recorded; the RTL fixes and the grade's synthesis decide it
   ======================================== ============================================================

The loop's design and budget at 1.111 ns, with the enables and the segment
registers' paths in one table, are in the specification, Sections 18.2 and
18.3. No RTL was changed for this trial.
