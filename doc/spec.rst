..
   ===========================================================================
   spec.rst : Maladeta-ILD specification, floorplan and clocking
   ===========================================================================

==========================
Maladeta-ILD Specification
==========================

1. Design
=========

Maladeta-ILD (top module ``ild``) is the instruction-length marker decoder of
the server core. In each cycle it takes a 32-byte fetch block from the
instruction cache's data array, reads the stored end-of-instruction marks of
that block and delivers up to four aligned instructions to the decoders. The
peak rate is four instructions and 32 bytes per cycle (25.6 GB/s at 800 MHz).
Each delivered instruction is length-decoded and compared with its marks. A
missing or wrong mark sends the stream through a serial length path, which
decodes one instruction at a time, rewrites the stored marks and restarts the
stream at the faulty instruction.

The marks are one bit per byte, set on the last byte of each instruction, and
are kept in eight SRAMs beside the cache. Keeping boundary information per
instruction byte next to the instruction cache follows the predecode cache
described in K7 Challenges Intel, section Long Pipeline, But Simple Branch
Predictor. Here the marks are not computed at fill time. A fill clears them,
and the first pass over new code writes them through the serial path.

The block is placed flat on ASAP7. Its main figures are given below.

.. table:: Design summary

   ======================= ==================================================
   Item                    Value
   ======================= ==================================================
   Process and corner      ASAP7, setup at SS 0.63 V 100 C, hold also at FF
   Core clock              clk, 800 MHz (1.25 ns)
   Ring clock              ring_clk, 200 MHz (5 ns), asynchronous to clk
   Standard cells          about 50,000 instances (plan)
   Macros                  8 fakeram7_256x34 (256 words of 34 bits)
   Latency                 8 cycles, fixed (limit 10)
   Peak throughput         4 instructions and 32 bytes per cycle
   Window depth            64 bytes (WINDOW_BYTES)
   Slot-group credits      8 (CREDITS)
   Outline                 rectangle of 1.5:1, long axis east-west, 46%
                           utilization, about 180 x 120 um (first estimate)
   ======================= ==================================================

The ports, parameters, protocols and register map are given in the interface
specification (``doc/interface.rst``). Its tables are referred to here by
section and are not repeated. The units and the modules that implement them
are listed in the next table.

.. table:: Units

   ==================== ======================================= =========
   Unit                 Modules                                 Section
   ==================== ======================================= =========
   Mark array           ild_mark_array, ild_mark_sram           3
   Way select           ild_way_select                          3.6
   Byte queue           ild_byte_queue                          4
   Scan                 ild_scan                                5
   Crossbar             ild_crossbar                            6
   Length checkers      ild_slot_check, ild_length_check,       7
                        ild_length_decode
   Serial length path   ild_serial_path                         8
   Credits, fetch flow  ild (top), ild_scan                     9
   Ring node            ild_ring_node, ild_config_sync,         10
                        ild_error_counters
   Wrappers             ild_clock_gate, ild_sync,               11
                        ild_reset_sync
   ==================== ======================================= =========

2. Pipeline
===========

A block accepted at edge n of clk passes through the stages below, one cycle
each. The table gives the edge at which each stage's registers are loaded.

.. table:: Pipeline stages

   ====== ====== ============================================================
   Stage  Edge   Work
   ====== ====== ============================================================
   F0     n      port registers take the block, address, way hit, redirect,
                 exit and flush
   M1     n+1    the hit way's SRAM of the addressed half takes the read
                 address (set fetch_addr[13:6], half fetch_addr[5])
   M2     n+2    8:1 way and half select, parity and valid check, bytes and
                 marks written into the window or the block FIFO
   S3     n+3    head loop (mask, prefix count to four, encode), next head,
                 credits, slot group registered, window refill decision,
                 window copy taken
   X4     n+4    crossbar, first stage
   X5     n+5    crossbar, second stage
   C6     n+6    length decode, first half, slot group copied beside it
   C7     n+7    length decode, second half, compare, squash, output
                 registers loaded
   O8     n+8    slot group sampled by the decoders at the east port
   ====== ====== ============================================================

A block that meets the conditions of interface Section 6.3 (empty block, valid
and true marks, a credit held) is presented in the slot group sampled at edge
n+8. The requirement allows 10 cycles, and the two spare cycles are kept for
timing fixes. The decoders are scheduled on this latency, so no stage is
bypassed when the queue is empty.

Only S3 contains a single-cycle loop. The crossbar and the checkers are fed
forward from the starts and lengths that S3 registers, so either can take a
further stage from the spare cycles without changing the loop.

3. Mark array
=============

3.1 Organization
----------------

The instruction cache holds 64 KB in four ways of 64-byte lines, so it has 256
sets. The marks of one way and one 32-byte half line are kept in one SRAM of
256 words, and SRAM ``s = 2 x way + half`` holds way ``way`` and half
``half``. A block at address A reads word A[13:6] of the SRAM of its hit way
and half A[5]. Each SRAM is a fakeram7_256x34 behind the wrapper
ild_mark_sram, whose enable is held off while scan_en is set.

3.2 Mark word
-------------

Each word holds the marks of one 32-byte block in the format below.

.. table:: Mark word

   ====== ======== ==========================================================
   Bits   Field    Content
   ====== ======== ==========================================================
   33     parity   even parity over bits 32 to 0
   32     valid    1 when the marks were written from the block's bytes
   31:0   marks    bit i set when byte i is the last byte of an instruction
   ====== ======== ==========================================================

Because parity is even over the other 33 bits, an all-zero word is a
correctly coded cleared word. The sweep and the fills write zeros, and a
cleared word reads as missing without being counted as a parity error.

One bit per byte is enough here because the block only needs instruction ends.
The predecode cache of K7 Challenges Intel, section Long Pipeline, But Simple
Branch Predictor, keeps three bits per byte because it also serves branch
prediction, which lies outside this block.

3.3 Port arbitration
--------------------

Each SRAM has one port, which serves one read or one write per cycle. A block
accepted at edge n presents its read from the F0 registers in the following
cycle, and the SRAM takes the address at edge n+1. The requesters are served
in the priority order of the next table.

.. table:: SRAM port requesters

   ========= ==================== ================================================
   Priority  Requester            Access
   ========= ==================== ================================================
   1         initialization sweep all eight SRAMs, one address per cycle, zero
   2         fetch read           one word of the hit way's SRAM of the
                                  addressed half
   3         fill clear           the oldest queued clear, word fill_set of SRAMs
                                  2W and 2W+1 of the filled way W, zero
   4         serial rewrite       one word of one SRAM, valid set and parity
                                  added, only while no clear is queued
   ========= ==================== ================================================

A fetch read is always served in the cycle in which it is presented. A write
goes in the same cycle to any SRAM that the read of that cycle does not use.
When a read refuses a waiting write, the array raises fetch_hold for one
cycle. The core then loads fetch_ready low at the next edge, so no block is
accepted at the edge after, and the cycle with no read that follows takes
the writes still waiting. fetch_hold is also raised while two or more clears
are queued. A write that finds its SRAM free therefore costs no fetch cycle,
and one that finds it busy costs one.

A rewrite waits while any clear is queued. This keeps a rewrite behind the
clear of its own line and lets the eight SRAMs share one write data bus. Note
that a steady stream of fills can hold a rewrite back for as long as it
lasts.

A way hit that is not one-hot reads nothing. Read enables are off in cycles
without an access.

3.4 Initialization sweep
------------------------

The sweep starts at the first edge with the synchronized core reset asserted.
In the k-th cycle after that reset is released, word k of all eight SRAMs is
written with zero, for k from 0 to 255. fetch_ready rises at the edge after
the last sweep write lands, 257 edges after the first cycle out of reset.
Rewrites are refused while the sweep runs. Fills are ignored, because the
sweep leaves all lines cleared anyway, until the edge at which fetch_ready is
first loaded high, which takes them.
Queued clears and a held rewrite are discarded by the reset. A write that is
already under way when the reset asserts may still land, and the sweep
overwrites it.

3.5 Fills
---------

A fill names a line by set and way and clears the words of both halves. It
is registered at the edge f at which fill_valid is sampled, and its clear is
queued at the same edge. The two halves lie in different SRAMs and are
normally written together in cycle f. The next table gives when each half
lands when fetch reads of the same way are in the way.

.. table:: Landing of a fill clear registered at edge f

   ================================================== ============
   Reads of the filled way's SRAMs                    Lands at
   ================================================== ============
   none in cycle f                                    edge f+1
   one half read in cycle f, not in cycle f+1         edge f+2
   one half read in cycles f and f+1                  edge f+3
   ================================================== ============

While the core honours fetch_hold, each clear is written within two cycles
of being queued. At most three clears (those of edges f, f-1 and f-2) are
then queued at once, and the clear queue holds three entries.

A fill arriving while blocks of the same line are in flight gives two
hazards, which are handled as follows.

* A block accepted at or after edge f carries the new line's bytes. When its
  read reaches a half whose clear has not yet been written, the array flags
  the word as cleared at M2, so it counts as missing and the block decodes
  through the serial path. When the clear has landed, the block reads the
  zero word, with the same result.
* A block accepted before edge f carries the old bytes and reads the old
  marks, which fit them. A rewrite of the line from such a block would store
  marks of the old bytes for the new line, so it is cancelled. The array
  drops a rewrite that is held, or offered, while the registered fill names
  its set and way, and the core cancels any that it offers later.

A block accepted at or after the fill's edge reads cleared marks, and its
rewrite is correct for the new line. The outcomes seen at the ports are
listed in interface Sections 8 and 11.

3.6 Way select
--------------

In M2, ild_way_select picks the word of the hit way and half from the eight
read words and classifies it. The word is good when the way hit is one-hot,
the word is not cleared by a fill in flight, its valid bit is set and its
parity is even (or the parity check is disabled). Any other word is a missing
mark. A valid word with bad parity and the check enabled advances the parity
error counter, and a way hit that is not one-hot advances the protocol error
counter (interface Section 9.2).

4. Byte queue
=============

4.1 Block FIFO
--------------

Each block that leaves M2 and is not dropped, squashed or killed is written
into a FIFO of four blocks. The window takes the oldest block, which is the
FIFO's head or, with the FIFO empty, the incoming block, on the refill
accept, and the accept also pops it. The FIFO's write enables therefore do
not wait for the late accept. fetch_ready is loaded high only when the FIFO
can hold all blocks that could still arrive (Section 15.2).

4.2 Window
----------

From the FIFO, blocks move into a circular window of WINDOW_BYTES bytes. A
block is always written at the tail, and the tail advances by 32. The window
is built of segments of gcd(WINDOW_BYTES, 32) bytes, each behind its own clock
gate (ild_clock_gate) whose enable is the refill accept for that segment. At
64 bytes there are two segments of 32 bytes, at 48 three of 16 and at 56
seven of 8. The window holds the fields below.

.. table:: Window contents

   ========= ======== ===========================================================
   Field     Kept per Content
   ========= ======== ===========================================================
   byte      byte     instruction byte
   mark      byte     stored end mark
   live      byte     the byte belongs to the stream (not before the entry of a
                      redirected block, not after an exit byte)
   start     byte     entry byte of a redirected block
   stop      byte     exit byte
   address   segment  block address, bits 47 to 5
   part      segment  which part of its block the segment holds
   good      segment  the block's word passed the way select
   serial    segment  the block is decoded by the serial path
   tag       segment  2-bit index into the block table
   ========= ======== ===========================================================

The block table has four entries, one for each of the last four blocks
written. It keeps each block's stored marks, good and serial flags, set, half
and way, and whether the block may be rewritten. The serial path uses it
after a segment of the block may already have been overwritten.

The head position and the count of bytes from the head to the tail are kept
in the scan. The window accepts a block when the bytes left after this
cycle's issue are at most WINDOW_BYTES - 32. The parameter takes 48, 56 or
64, and 64 is used. The rule and the 46-byte minimum that it implies are
derived in Section 15.1.

The crossbar reads a copy of the window, which is loaded through a separate
clock gate whenever the scan issues a group or a marker, because the refill
at the same edge can overwrite the bytes just issued.

5. Scan
=======

5.1 Ends and blocking points
----------------------------

The scan works on per-byte vectors rotated to the head and masked to the
bytes present. For a head in fast mode, a live byte is an end when it is an
exit byte or carries a stored mark of a good block that is not serial. For a
head in serial mode, the only end is the one that the serial path has written
(Section 8.4).

The scan stops at the first blocking point. A blocking point is any of the
following:

* A byte that is not live, or that is the entry byte of a redirected block,
  at position 1 or later. These are dead bytes.
* A live byte of a block whose word is not good, for a head in fast mode.
* Any position from 15 on with no end among the 15 bytes before it.

The k-th end can issue only when it lies before the first blocking point.

5.2 Issue
---------

The prefix count to four runs on the raw ends, as a log-depth thermometer of
"at least k ends", in parallel with the prefix OR of the blocking points. It
gives ends 1 to 4 as one-hot vectors. The number of instructions issued is
limited as the next table gives.

.. table:: Issue limit

   ====== ====================================================================
   Limit  Condition
   ====== ====================================================================
   0      no credit held
   0      a marker sent and the kill not yet taken
   0      serial head before the serial path has written its end, or with
          fewer than two free entries in the rewrite queue
   1      serial head otherwise
   4      fast head
   ====== ====================================================================

The issued instructions form one slot group, and the scan registers each
start and end and the next head.

When no end can issue, the first blocking point within the first 15 bytes
decides. A dead byte is skipped. The head jumps to the next entry byte among
the present bytes, or past all present bytes, which costs one cycle. A byte
of a bad block, or 15 present bytes with no end and no dead byte, is a
missing mark (fast head only). Otherwise the scan waits for more bytes, and
the head is probed as Section 5.5 describes.

A missing mark is detected only for the head instruction. Later instructions
in the same cycle stop at the blocking point and are checked when they reach
the head. For a missing mark the scan sends a marker group down the slot
pipeline (slot 0 with the head's address, no credit) and halts. The marker is
acted on at C7 exactly like a mismatch in slot 0 (Section 8.2), so the older
instructions still in flight are checked first and one mechanism serves both
kinds of fault.

Bytes before the entry of a redirected block and after an exit stay in the
window as dead bytes. After an exit the head sits on a dead byte for one
cycle. A redirected block arriving into a window that still holds dead bytes
costs one more cycle for its bytes before the entry, and a trailing partial
instruction of the old stream meets those dead bytes before its end and is
skipped with them. So is a whole instruction without its end mark, unless the
probe of Section 5.5 has found it first. When a redirected block is accepted into a window that is
empty, or emptied in this cycle, the head moves straight to its entry byte
and the count to 32 less the entry, so a block accepted into an empty window
keeps the latency of 8 cycles.

5.3 Refill decision
-------------------

The refill decision is kept off the end of the head loop. The bytes consumed
in the cycle are given by one one-hot vector, the last issued end or the skip
target less one. The next head, the bytes left with and without a refill,
and the room for a refill are tables built from the registers at the start of
the cycle and selected by that one-hot, so the late signal drives only AND-OR
selects. A block is accepted when no kill is pending, a block is available,
and either the count is already at most WINDOW_BYTES - 32 or the selected
room bit is set. The accept drives only the enables of the segments' clock
gates and not the data inputs of the window's flops. Taken at the loop's end,
the decision and its fan-out to all flops of the window would put the loop
far past the period.

5.4 Head loop budget
--------------------

The loop from the head register through the mask, the prefix count and the
next-head encode back to the head register is the one path that sets the
clock. Its budget at SS is given below.

.. table:: Head loop budget at SS

   ============================================= ==========
   Step                                          Delay (ps)
   ============================================= ==========
   head register, clock to output                94
   head decode and masking                       150
   prefix count to four                          450
   selection of the last issued end              120
   next-head encode                              120
   setup, derate and uncertainty                 165
   total                                         1,099
   ============================================= ==========

The budget leaves about 150 ps of the 1,250 ps period. The loop's roughly
3,000 cells are SLVT, about 6% of the block against the 32% cap. The
measured slack is entered in Section 17.

5.5 Waiting head probe
----------------------

The stored word of a block can be valid and still lack the end marks of some
of its instructions. A serial pass that ends at an exit stores no marks after
the exit, and a pass that enters at a redirect stores none before the entry.
When such a block is the last that the fetch unit can send, for example
before an unmapped page, the head would wait for a fifteenth byte that never
comes, and the older instructions would hold back the fetch fault. A fast
head that waits is therefore decoded by the serial path's decoder, which is
idle in fast mode.

The serial path starts the probe from its idle state in any cycle in which
the head is in fast mode, 1 to 14 bytes are present, the head does not move
and the length check is enabled. The start uses only the head, the count and
the consume signal, which the serial path reads already, so no load is added
to the head loop. The probe also runs while the head waits for a credit, and
may then find an instruction that has its end. That is harmless, because the
scan acts on the result only through the missing-mark term, whose other
inputs require that no end, dead byte or bad byte lies in the first 15 bytes
of the head. The steps are listed below, with i the edge that loads the
head and n the edge at which the probe takes the bytes.

.. table:: Probe of a waiting head

   ====== =====================================================================
   Edge   Action
   ====== =====================================================================
   n      15 bytes at the head and the count taken into the decode registers
          (n = i+1 when the decoder is idle)
   n+2    found register loaded when the decoded length is at most the count
          taken
   n+3    marker registered in S3 if found and the head still has no end, dead
          byte or bad byte in its first 15, as for any missing mark
   n+7    restart_valid and restart_addr loaded at C7, missing mark counted
   ====== =====================================================================

The probe only adds an OR input to the missing-mark term, which lies off the
head loop, and the found register is cleared when the head moves. A head
that moves during the decode drops the probe, and a probe that needs more
bytes than present is repeated when the count changes. Because the decode
reads only bytes of its own instruction (Section 7.12), a length that fits in
the bytes present is exact, whatever the stale bytes past the count hold.
With correct marks a whole instruction always has its end, so the probe
raises nothing in normal operation.

When the bytes present end just after the group before the instruction
leaves, i is that group's S3 edge, and restart_valid rises after the edge at
which the decoders sample that group plus 3. That group is the last one
presented before the instruction, of its own stream or an older one. When the
last bytes arrive later, a block accepted at edge m is in the window at m+2,
n is m+3 and restart_valid rises after m+10, or after m+12 when a probe with
the old count was still running. When the instruction is the first of a
stream whose block follows bytes of an older stream in the window, the dead
bytes before the block's entry cost one more cycle (Section 5.2), and each
bound grows by one. The interface states the later of the two bounds in each
case. If more bytes arrive first and bring an end after the decoded end, the
scan issues that instruction and the checker raises a wrong mark at the same
address, so which counter advances depends on the arrival. With the length
check disabled the marks are trusted and no probe runs.

6. Crossbar
===========

In X4 the crossbar computes each slot's start (one past the previous slot's
end, or the head for slot 0), its length and its address, formed from the
segment's block address, part and offset. It also forms a one-hot AND-OR
select over each half of the window copy. Slot k byte j takes copy byte
(start_k + j) mod WINDOW_BYTES, and the select of byte j is the start one-hot
rotated by j. In X5 the two halves are ORed and the bytes past the length are
forced to zero. An invalid slot has length 0 and address 0, except that a
marker keeps its address.

Each window byte fans out to all 60 byte positions (four slots of 15 bytes),
so the wiring concentrates in the middle of the block, where the crossbar is
placed (Section 12). A full bytewise crossbar over an instruction queue, with
its selects in two align stages, is the aligner described in K7 Challenges
Intel, section Decoders Deliver High Instruction Bandwidth. Here the queue is
the 64-byte window and the crossbar feeds four slots.

7. Length decode
================

The length checkers and the serial length path share one decode function,
``ild_length_decode``. It takes the first 15 bytes of an instruction in 64-bit
mode and gives the instruction's length in bytes. The decode reads the prefix
bytes, finds the opcode and its map, and adds the bytes of each field that the
opcode and the ModRM byte call for. It does not check whether the instruction
is defined, and it gives a length for every byte string.

The rules below follow the instruction format and opcode maps of the
Intel 64 and IA-32 Architectures Software Developer's Manual, sections
Instruction Format and Opcode Map. Where the manual leaves a length undefined,
Section 7.10 gives the choice made here. Decode choice 1 departs from the
manual. From release 1.1 the core takes the operand-size prefix on a near
branch as the AMD64 architecture does, so the decode gives such a branch a
2-byte displacement where the manual gives 4. Release 1.0 followed the manual
in this case. Instructions of up to 15 bytes, and
streams of long instructions with REX prefixes, displacements and immediates,
are the cases that the 32-byte block and the 15-byte slots are sized for
(AMD's Next Generation Microarchitecture, section Instruction Fetching, and
K7 Challenges Intel, section Symmetric Decoders Key to Throughput).

7.1 Length
----------

The decoded length is the sum of the following fields, in this order.

.. table:: Fields of an instruction

   ============== ========= ==========================================
   Field          Bytes     Condition
   ============== ========= ==========================================
   prefixes       0 to 14   legacy prefixes and REX (Section 7.3)
   form bytes     0 to 4    escape, VEX or EVEX bytes (Section 7.4)
   opcode         1         always
   ModRM          0 or 1    by map and opcode (Sections 7.5 to 7.7)
   SIB            0 or 1    by ModRM (Section 7.8)
   displacement   0, 1, 4   by ModRM and SIB (Section 7.8)
   immediate      0 to 8    by map, opcode and prefixes (Section 7.9)
   ============== ========= ==========================================

Section 7.11 gives the result when the sum exceeds 15.

7.2 Modules and timing
----------------------

``ild_length_decode`` has one internal register stage, without reset or
enable, between the prefix scan and the table lookups. Bytes presented in
cycle D0 give their result in cycle D1, one rising edge of ``clk`` later. The
outputs come from logic after that register, so the user registers them. The
ports are listed below.

.. table:: ild_length_decode ports

   ========= === ===== ===== ==================================================
   Port      Dir Width Cycle Content
   ========= === ===== ===== ==================================================
   clk       in  1           core clock
   bytes     in  120   D0    byte j of the instruction in ``bytes[8*j +: 8]``
   length    out 4     D1    decoded length, 1 to 15, 15 when overlong
   overlong  out 1     D1    the instruction exceeds 15 bytes
   ========= === ===== ===== ==================================================

Bytes past the end of the instruction may hold any value and do not change
the result.

The first half classifies every byte, finds the end of the prefix run and
selects the fields that the second half needs. The stage register holds the
fields listed below (28 bits), not the bytes.

.. table:: ild_length_decode stage register

   ============ ===== =======================================================
   Register     Width Content
   ============ ===== =======================================================
   opcode_end_q 5     bytes up to and including the opcode, 1 to 19
   opcode_q     8     opcode byte
   mode_q       2     ModRM mod, from the byte after the opcode
   reg_high_q   2     ModRM reg bits 5 and 4
   rm_q         3     ModRM rm
   sib_base5_q  1     SIB base is 101, from the second byte after the opcode
   map_q        2     map code, 0 for the one-byte map or an unknown map
   vector_q     1     VEX or EVEX form
   vex_q        1     VEX form
   operand16_q  1     operand16
   address32_q  1     address32
   rex_w_q      1     rex_w
   ============ ===== =======================================================

The second half looks up the opcode tables, decodes ModRM and adds the field
sizes to opcode_end_q.

``ild_length_check`` wraps one decode for a slot. It registers the marked
length beside the decode's internal stage and compares it with the decoded
length in C7. The ports are listed below.

.. table:: ild_length_check ports

   ============== === ===== ===== ============================================
   Port           Dir Width Cycle Content
   ============== === ===== ===== ============================================
   clk            in  1           core clock
   bytes          in  120   C6    slot bytes, zero past the marked length
   marked_length  in  4     C6    length given by the stored end marks
   decoded_length out 4     C7    decoded length, 1 to 15
   overlong       out 1     C7    decoded length exceeds 15 bytes
   mismatch       out 1     C7    decoded_length differs from marked_length
   ============== === ===== ===== ============================================

An overlong instruction decodes to 15, so a marked length of 15 gives no
mismatch for it. The checker and the serial path then agree on the length,
and an overlong instruction cannot loop through the serial path. slot_fault
is the checker's overlong output.

There is one checker per slot, and ild_slot_check holds the four with the
copies of the slot group beside their internal stage. A mismatch in slot k
with the length check enabled, in a group that is not serial, stops slots k
to 3, squashes all younger work and restarts the stream at slot k's address
(Section 8.2).

7.3 Prefixes
------------

The prefix bytes are the leading bytes of the string that are in the
following set. The first byte outside the set starts the opcode.

.. table:: Prefix bytes

   ===================================== ==============================
   Bytes                                 Kind
   ===================================== ==============================
   66                                    operand size
   67                                    address size
   F0, F2, F3                            lock and repeat
   26, 2E, 36, 3E, 64, 65                segment
   40 to 4F                              REX
   ===================================== ==============================

Every prefix byte counts one byte of length, repeated or not and in any
order. Three prefix properties affect the length, as follows.

.. table:: Effective prefixes

   ================ ====================================================
   Property         Set when
   ================ ====================================================
   operand16        any prefix byte is 66
   address32        any prefix byte is 67
   rex_w            the last prefix byte is a REX byte with bit 3 set
   ================ ====================================================

A REX byte that is followed by another prefix byte has no effect beyond its
own byte of length. The segment, lock and repeat prefixes and the VEX and
EVEX payload bits never change the length.

7.4 Opcode forms
----------------

The first byte after the prefixes, and for 0F the byte after it, select the
form of the instruction. The form gives the number of bytes between the
prefixes and the opcode, and the map in which the opcode is looked up.

.. table:: Opcode forms

   ================== ========== ========== ==================================
   First bytes        Form bytes Map        Opcode position after prefixes
   ================== ========== ========== ==================================
   other              0          one-byte   first byte
   0F, then not 38/3A 1          0F         second byte
   0F 38              2          0F38       third byte
   0F 3A              2          0F3A       third byte
   C5                 2          VEX 1      third byte
   C4                 3          VEX m      fourth byte
   62                 4          EVEX m     fifth byte
   ================== ========== ========== ==================================

For C4, m is bits 4 to 0 of the byte after C4 (mmmmm). For 62, m is bits 2 to
0 of the byte after 62 (mmm of EVEX P0). Map values 1, 2 and 3 stand for the
0F, 0F38 and 0F3A maps. Every other value is an unknown map. C4, C5 and 62
always start VEX and EVEX in 64-bit mode, whatever the following bytes.

7.5 One-byte map
----------------

The one-byte map is given below, with the high nibble of the opcode in rows
and the low nibble in columns. Section 7.9 gives the codes.

.. table:: One-byte map (hi, lo: opcode nibbles)

   == == == == == == == == == == == == == == == == ==
   hi x0 x1 x2 x3 x4 x5 x6 x7 x8 x9 xA xB xC xD xE xF
   == == == == == == == == == == == == == == == == ==
   0x M  M  M  M  b  z  .  .  M  M  M  M  b  z  .  E
   1x M  M  M  M  b  z  .  .  M  M  M  M  b  z  .  .
   2x M  M  M  M  b  z  P  .  M  M  M  M  b  z  P  .
   3x M  M  M  M  b  z  P  .  M  M  M  M  b  z  P  .
   4x R  R  R  R  R  R  R  R  R  R  R  R  R  R  R  R
   5x .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .
   6x .  .  EV M  P  P  P  P  z  Mz b  Mb .  .  .  .
   7x b  b  b  b  b  b  b  b  b  b  b  b  b  b  b  b
   8x Mb Mz .  Mb M  M  M  M  M  M  M  M  M  M  M  M
   9x .  .  .  .  .  .  .  .  .  .  .  .  .  .  .  .
   Ax o  o  o  o  .  .  .  .  b  z  .  .  .  .  .  .
   Bx b  b  b  b  b  b  b  b  v  v  v  v  v  v  v  v
   Cx Mb Mb w  .  V3 V2 Mb Mz wb .  w  .  .  b  .  .
   Dx M  M  M  M  .  .  .  .  M  M  M  M  M  M  M  M
   Ex b  b  b  b  b  b  b  b  z  z  .  b  .  .  .  .
   Fx P  .  P  P  .  .  Gb Gz .  .  .  .  .  .  M  M
   == == == == == == == == == == == == == == == == ==

Codes P and R never appear as an opcode, because the prefix scan takes those
bytes. E, V2, V3 and EV are the form bytes of Section 7.4. E8 and E9 have
code z from release 1.1. In release 1.0 they had code d (Section 7.9).

7.6 Map 0F
----------

The 0F map is given below in the same layout.

.. table:: Map 0F (hi, lo: opcode nibbles after 0F)

   == == == == == == == == == == == == == == == == ==
   hi x0 x1 x2 x3 x4 x5 x6 x7 x8 x9 xA xB xC xD xE xF
   == == == == == == == == == == == == == == == == ==
   0x M  M  M  M  .  .  .  .  .  .  .  .  .  M  .  Mb
   1x M  M  M  M  M  M  M  M  M  M  M  M  M  M  M  M
   2x Mr Mr Mr Mr .  .  .  .  M  M  M  M  M  M  M  M
   3x .  .  .  .  .  .  .  .  E  .  E  .  .  .  .  .
   4x M  M  M  M  M  M  M  M  M  M  M  M  M  M  M  M
   5x M  M  M  M  M  M  M  M  M  M  M  M  M  M  M  M
   6x M  M  M  M  M  M  M  M  M  M  M  M  M  M  M  M
   7x Mb Mb Mb Mb M  M  M  .  M  M  .  .  M  M  M  M
   8x z  z  z  z  z  z  z  z  z  z  z  z  z  z  z  z
   9x M  M  M  M  M  M  M  M  M  M  M  M  M  M  M  M
   Ax .  .  .  M  Mb M  M  M  .  .  .  M  Mb M  M  M
   Bx M  M  M  M  M  M  M  M  M  M  Mb M  M  M  M  M
   Cx M  M  Mb M  Mb Mb Mb M  .  .  .  .  .  .  .  .
   Dx M  M  M  M  M  M  M  M  M  M  M  M  M  M  M  M
   Ex M  M  M  M  M  M  M  M  M  M  M  M  M  M  M  M
   Fx M  M  M  M  M  M  M  M  M  M  M  M  M  M  M  M
   == == == == == == == == == == == == == == == == ==

0F 0F is the 3DNow form. Its trailing imm8 is the operation byte, so it
decodes as ModRM and imm8. 0F 80 to 0F 8F have code z from release 1.1. In
release 1.0 they had code d.

7.7 Maps 0F38 and 0F3A, VEX and EVEX
------------------------------------

The other maps are decoded by the rules below, for every opcode.

.. table:: Other maps

   ======================= ================================================
   Form and map            Code
   ======================= ================================================
   0F38                    M
   0F3A                    Mb
   VEX or EVEX, map 1      Mb for opcodes 70 to 73, C2, C4, C5 and C6,
                           otherwise M
   VEX, map 1, opcode 77   .  (VZEROUPPER and VZEROALL have no ModRM)
   VEX or EVEX, map 2      M
   VEX or EVEX, map 3      Mb
   VEX or EVEX, other map  M
   ======================= ================================================

7.8 ModRM, SIB and displacement
-------------------------------

When the code has a ModRM byte, it follows the opcode. Its fields are mod
(bits 7 and 6), reg (bits 5 to 3) and rm (bits 2 to 0). The SIB byte and the
displacement follow it as the table below gives. The 67 prefix selects 32-bit
addressing, which has the same ModRM, SIB and displacement sizes as 64-bit
addressing.

.. table:: SIB and displacement

   ===== ========== =========== ====== ============
   mod   rm         SIB base    SIB    Displacement
   ===== ========== =========== ====== ============
   00    100        101         1      4
   00    100        other       1      0
   00    101        any         0      4
   00    other      any         0      0
   01    100        any         1      1
   01    other      any         0      1
   10    100        any         1      4
   10    other      any         0      4
   11    any        any         0      0
   ===== ========== =========== ====== ============

SIB base is bits 2 to 0 of the SIB byte. Code Mr (0F 20 to 0F 23, moves to
and from control and debug registers) has a ModRM byte whose mod is taken as
11 whatever its value, so it never has a SIB or a displacement.

7.9 Immediates
--------------

The codes of Sections 7.5 to 7.7 give the ModRM byte and the immediate as
follows. The sizes depend on the effective prefixes of Section 7.3.

.. table:: Codes

   ==== ====== ===========================================================
   Code ModRM  Immediate bytes
   ==== ====== ===========================================================
   .    no     0
   M    yes    0
   Mr   yes    0, mod taken as 11
   Mb   yes    1
   Mz   yes    z
   Gb   yes    1 when reg is 0 or 1, otherwise 0
   Gz   yes    z when reg is 0 or 1, otherwise 0
   b    no     1
   w    no     2
   wb   no     3
   z    no     z
   o    no     8, or 4 when address32
   v    no     8 when rex_w, otherwise z
   ==== ====== ===========================================================

The size z is 2 when operand16 is set and rex_w is not, and 4 otherwise. On
the near branches (E8, E9 and 0F 80 to 0F 8F) these bytes are the
displacement. Release 1.0 had one more code, d, with no ModRM and 4 immediate
bytes, which those opcodes alone used. No opcode has code d from release 1.1.

7.10 Decisions
--------------

The manual leaves some lengths undefined or mode dependent, and the core
departs from it in one case (choice 1). The decode takes the following
choices.

.. table:: Decode choices

   === ======================================================================
   No. Choice
   === ======================================================================
   1   A 66 prefix on a near branch (E8, E9, 0F 80 to 0F 8F) gives a 2-byte
       displacement unless rex_w is set, as on AMD64 processors. Intel 64
       processors ignore the prefix there. Release 1.0 did the same and took
       a 4-byte displacement in every case.
   2   An opcode that is invalid in 64-bit mode decodes as the opcode alone,
       without ModRM or immediate. In the one-byte map these are 06, 07, 0E,
       16, 17, 1E, 1F, 27, 2F, 37, 3F, 60, 61, 82, 9A, CE, D4, D5, D6 and
       EA. In map 0F they are 04, 0A, 0C, 24 to 27, 36, 39, 3B to 3F, 7A
       and 7B.
   3   An unknown VEX or EVEX map decodes as ModRM without an immediate.
   4   The EVEX map is taken from three bits of P0 (mmm), so that maps 5 and
       6 are unknown maps and are not taken for maps 1 and 2.
   5   A REX byte that immediately precedes the opcode or its 0F escape
       byte takes effect (Section 7.3), so 66 48 0F 84 has a 4-byte
       displacement. A REX byte followed by another prefix, and a prefix
       before C4, C5 or 62 that makes the instruction undefined, still count
       one byte each. No code of map 0F depended on rex_w in release 1.0, so
       there this choice decided no length.
   6   8F is always POP with ModRM. AMD XOP encodings are not decoded.
   7   0F 78 and 0F 79 have ModRM and no immediate. The AMD forms of 0F 78
       with two immediate bytes are not decoded.
   8   The APX prefix REX2 (D5) is not recognized, so D5 decodes by choice
       2. EVEX map 4 and VEX map 7 are unknown maps by choice 3, including
       their forms with an immediate.
   9   0F B8 has ModRM with or without F3, and 0F FF (UD0) and 0F B9 (UD1)
       have ModRM.
   10  0F A6 and 0F A7 have ModRM, as the VIA PadLock instructions in that
       place use it. Intel 64 processors fault on them.
   11  An instruction with more than 14 prefix bytes, or with a sum above 15,
       is overlong. It decodes as length 15 with overlong set.
   === ======================================================================

7.11 Overlong instructions
--------------------------

Choice 11 limits the result to 15 bytes. The 15 bytes are enough to decide
every length up to 15. When a field would start at byte 15 or later, the sum
already exceeds 15, so the decode reports overlong without reading it. A
string of 15 prefix bytes is overlong. Fourteen prefix bytes followed by an
opcode without further fields (for example fourteen 2E bytes and 90) give
length 15.

7.12 Bytes past the marked length
---------------------------------

The decode reads a byte only when the fields before it call for it, so the
decoded length of a string depends on its first L bytes alone, where L is the
decoded length (15 for an overlong instruction). The slot bytes reach the
checker with every byte at or after the marked length M set to zero. The
decoded length of the zeroed bytes therefore differs from M whenever the
length of the true bytes differs from M, as follows.

* When the true length T is less than M, bytes 0 to T-1 are unchanged and
  the decode gives T.
* When T is greater than M, or the true instruction is overlong and M is
  less than 15, bytes 0 to M-1 are unchanged and show that the instruction
  continues past byte M-1. The decode gives a length above M.

With T equal to M the decode gives M.

7.13 Examples
-------------

The byte strings below, in hexadecimal with byte 0 first, are decoded as
given. Immediates and displacements are written as 11, 22 and so on.

.. table:: Decode examples

   ================================================= ====== ========
   Bytes                                             Length Overlong
   ================================================= ====== ========
   90                                                1      0
   48 89 E5                                          3      0
   48 8B 44 24 08                                    5      0
   8B 05 11 22 33 44                                 6      0
   8B 04 25 11 22 33 44                              7      0
   8B 44 25 11                                       4      0
   48 B8 11 22 33 44 55 66 77 88                     10     0
   66 B8 11 22                                       4      0
   66 48 81 C0 11 22 33 44                           8      0
   66 81 C0 11 22                                    5      0
   48 66 81 C0 11 22                                 6      0
   A1 11 22 33 44 55 66 77 88                        9      0
   67 A1 11 22 33 44                                 6      0
   F6 C0 11                                          3      0
   F6 D0                                             2      0
   F7 40 08 11 22 33 44                              7      0
   66 F7 C8 11 22                                    5      0
   C8 11 22 33                                       4      0
   E8 11 22 33 44                                    5      0
   66 E8 11 22                                       4      0
   66 E9 11 22                                       4      0
   66 0F 84 11 22                                    5      0
   0F 84 11 22 33 44                                 6      0
   66 48 E8 11 22 33 44                              7      0
   48 66 E8 11 22                                    5      0
   66 66 E9 11 22                                    5      0
   F2 66 E8 11 22                                    5      0
   66 48 0F 84 11 22 33 44                           8      0
   66 EB 11                                          3      0
   0F 20 40                                          3      0
   0F 0F C1 B4                                       4      0
   F3 0F 1E FA                                       4      0
   66 0F 3A 0F C1 08                                 6      0
   C5 F8 77                                          3      0
   C5 F9 70 C1 1B                                    5      0
   C4 E3 71 0F C2 08                                 6      0
   C4 E2 79 18 44 24 08                              7      0
   62 F1 7C 48 58 C1                                 6      0
   62 F1 7C 48 58 84 24 11 22 33 44                  11     0
   62 F3 7D 48 03 C1 05                              7      0
   62 F5 7C 48 58 C1                                 6      0
   26 (fourteen times) 90                            15     0
   26 (fifteen times)                                15     1
   26 (eleven times) 66 E8 11 22                     15     0
   26 (twelve times) 66 E8 11 22                     15     1
   F0 F2 F3 2E 3E 26 64 65 66 67 48 81 84 24 11 (*)  15     1
   ================================================= ====== ========

(*) The last string continues past byte 14 with a 4-byte displacement and a
4-byte immediate, for a sum of 22.

Release 1.0 took a 4-byte displacement on every near branch (Section 7.10,
choice 1), so the strings below decoded differently there. Its lengths count
the two bytes that follow each string in a stream, which is why the examples
of release 1.0 held 66 E8 11 22 33 44 with length 6. Every other string of
the examples decodes alike in both releases.

.. table:: Examples that differ in release 1.0

   ================================= ============= ============= ==============
   Bytes                             Length (1.1)  Length (1.0)  Overlong (1.0)
   ================================= ============= ============= ==============
   66 E8 11 22                       4             6             0
   66 E9 11 22                       4             6             0
   66 0F 84 11 22                    5             7             0
   48 66 E8 11 22                    5             7             0
   66 66 E9 11 22                    5             7             0
   F2 66 E8 11 22                    5             7             0
   26 (eleven times) 66 E8 11 22     15            15            1
   ================================= ============= ============= ==============

8. Serial length path
=====================

8.1 Triggers
------------

The serial path starts on any of the following:

* A missing mark, which the scan reports with a marker (Section 5.2). The
  word is invalid or cleared, fails parity with the check enabled, or was
  read with a way hit that is not one-hot, or no end mark lies within 15 bytes
  of the head instruction's first byte with 15 bytes present, or the probe of
  a waiting head has found a whole instruction without its end mark
  (Section 5.5).
* A wrong mark, which is a checker mismatch in a group that is not serial,
  with the length check enabled.
* Forced serial mode (CONFIG bit 2), from the next redirected block on.

8.2 Squash and restart
----------------------

At C7, slot k is faulty when it is valid and its checker reports a mismatch
with the length check enabled in a group that is not serial, or when k is 0
and the group is a marker. The slots from the first faulty one on are not
presented, and every field of a slot that is not presented is 0. At that
edge the faulty slot loads restart_valid and restart_addr with its address,
unless fetch_flush is 1, and sets the kill register.

Kill clears, at the next edge, everything younger: the window (count 0, head
at the tail), the FIFO, the write from M2 into the window, the S3, X4, X5 and
C6 groups, the serial path and the scan's halt. F0 is not cleared by kill. A
block accepted at the edge that raises the restart is marked squashed as it
enters F0.

fetch_flush sampled at edge e loads the slot outputs empty and restart_valid
low at e and sets kill, which clears the younger stages at e+1. A block
accepted at e is in F0 after e, where neither the drop nor the squash flag is
set when fetch_flush is 1, and it has left F0 for M1 when the kill clears
the stages at e+1. It is therefore kept as the first block of the new stream.
It reaches the window at e+2, after the kill, and is written into an empty
window with the head on its entry byte, so the latency of Section 2 holds
for it. A flush that discarded this block would leave the fetch unit, which
saw a completed handshake, continuing a stream with no start.

A restart is answered when a block is accepted with fetch_restart_reply,
fetch_redirect and fetch_addr equal to restart_addr, while restart_valid is 1
and fetch_flush is 0. The comparison is made on the ports, and restart_valid
falls after that edge. Any other block accepted while restart_valid is 1 is
dropped. The address alone cannot identify the answer, because the fetch
unit, which sees the restart one cycle after it rises, may still present a
redirected block of its own at the same address, such as the next pass of a
loop whose entry is the faulty instruction. Taken as the answer, that block
and the real answer after it would deliver the loop body twice.

8.3 Serial mode
---------------

Serial mode belongs to window segments. When a block is written into the
window it is serial if it answers a restart, if force serial was set at the
redirected block of its stream, or if its word is not good, the previous
block written was serial and it is not redirected. An episode therefore runs
through consecutive bad blocks of one stream, and ends at the first good
block (Section 8.5), at a redirect, at a flush or at a kill. Serial mode does
not carry across a redirect unless the block answers a restart or force
serial is set. Forced serial mode takes effect at the next redirected block
and keeps all blocks of that stream serial.

8.4 Serial decode
-----------------

The serial path runs through the states below, and a serial instruction
takes about four cycles.

.. table:: Serial path states

   ============== =============================================================
   State          Action
   ============== =============================================================
   IDLE           with a serial, live head, bytes present, the head not moving
                  and two free rewrite-queue entries, the 15 bytes at the head
                  and the exit flags of the present ones are registered
   DECODE_FIRST   ild_length_decode takes the bytes
   DECODE_SECOND  the end is the decoded length less one, cut at the first exit
                  inside it, and is written as the serial end when it lies
                  inside the bytes present at extraction (or a dead byte was
                  among them), otherwise the decode repeats when the count
                  changes
   DONE           the scan issues that one instruction, or skips it as a dead
                  partial, and the serial end is cleared when the head moves
   ============== =============================================================

One datapath therefore delivers the slots in both modes. A decode from
fewer than 15 bytes is used when its end lies inside them, so an open stream
that stops sending still delivers its last complete instruction. A checker
mismatch in a serial group is ignored. The only difference there can come
from an exit that cuts the instruction short, and an exit that disagrees
with the decode must not loop.

With a fast head the same states serve the probe of Section 5.5. IDLE takes
the bytes of a fast head that stays with fewer than 15 bytes, DECODE_FIRST
returns to IDLE when the head moves, and DECODE_SECOND loads the found
register and returns to IDLE without a serial end. A probe never queues a
rewrite.

8.5 Rewrite
-----------

For the current block the serial path keeps the serial ends and the bytes
whose marks the decode has settled, from the first serial head in the block
on. When an instruction ends at the block's byte 31 or crosses it, or when
the head skips, the block's word is queued with these marks:

   (stored marks AND good AND NOT settled) OR serial ends

Bytes before the entry and after the exit therefore keep their stored marks
when the stored word was good, and are zero otherwise.

A decoded serial head is skipped only when its end lies past the stream's
bytes in the window (Section 5.2), so none of its bytes in the block ends an
instruction. These bytes count as settled, and the skip queues the block's
word even when no serial instruction of the block has issued. A pass that
enters a block at a trailing part of an instruction, whose next block is
never sent, thus leaves the word valid with no mark in that part, and the
next pass skips it as dead bytes without a restart.

When an instruction crosses into the next block and ends at its offset o,
there are two cases:

* If the next block is serial, its serial ends start with bit o and its bits
  0 to o count as settled.
* If it is not, its merged word, (stored marks AND NOT bits 0 to o) OR bit o,
  is queued at once, and the next block continues in fast mode from o+1.

Without the merge, the next pass would read the next block's word with the
crossing end missing and would restart on each pass over that code.

No rewrite is queued for a block whose way hit was not one-hot, or whose
line was filled after the block was accepted. This is checked from F0 to the
block table through the registered fill, and again on the queue entries in
each cycle. A fill at the block's accept edge leaves its rewrite
allowed, because that block carries the new bytes and reads cleared marks.
The rewrite queue holds four words and feeds the mark array's write port. A
decode starts only with two free entries, because one instruction can queue
two words, one for its block and one for a merged next block.

Note that blocks already in the window or the FIFO are not read again after
a rewrite of their line. A second restart on the same line can therefore
follow a serial pass when the fetch unit runs ahead, which costs time but
not correctness.

9. Credits, fetch flow control and events
=========================================

The credit counter is kept in the scan and is set to CREDITS by a core
reset. It gives one credit for each group issued (a marker takes none). It
takes one back for each credit_return while it holds fewer than CREDITS, and
one for each group that is never presented: each credit-holding group in
S3, X4 or X5 at a kill edge, and the C6 group when none of its slots is
presented. The count saturates at CREDITS. A credit_return while it holds
CREDITS is ignored and counted as a protocol error, and credit returns are
ignored during the initialization sweep. No group is issued without a credit.
The value of 8 is derived in Section 15.3.

fetch_ready is a register ANDed with the synchronized core reset, so it falls
as soon as rst_n falls (interface Section 5.1). The register is loaded high
when the initialization sweep is over, fetch_hold is low (Section 3.3), and
the FIFO has room for all blocks that could still arrive (Section 15.2).
Dropped and squashed blocks are counted, so during a pending restart the FIFO
stays empty. fetch_ready is then high except in the first two cycles of the
restart, when it is still loaded from the FIFO's count before the kill
empties the FIFO, and while two or more fill clears wait.

The counter events are pulsed from registers. A parity error is counted at
M2 for each block that read its word, one that is neither dropped nor
squashed, because a squashed block makes no read and the macro's output in a
cycle without an access is not a stored word. A way hit that is not one-hot
is counted for each block that is not dropped, squashed ones included. A missing or wrong mark is counted at the edge that
raises the restart, unless fetch_flush is 1. A serial episode is counted at
F0 for each restart answer and for each redirected block while force serial
is set (an answer in forced serial mode counts once). Two protocol errors in
one cycle are pulsed in turn from a small backlog.

10. Configuration ring and registers
====================================

10.1 Ring node
--------------

The ring node (ild_ring_node) runs on ring_clk. It registers each packet and
passes it on in the next ring_clk cycle, and all ring outputs are registers.
A read addressed to the node (ring_in_addr[7:4] equal to NODE_ID) leaves with
the register's value. The packet rules and the register map are given in
interface Section 9. CONFIG lives in the ring domain. The five error
counters count in the core domain (ild_error_counters) and are read from
shadows in the ring domain, so a ring read returns at once.

10.2 CONFIG crossing
--------------------

CONFIG reaches the core through a held word and a toggle (ild_config_sync).
When the held word differs from CONFIG, or while the core requests the word,
the ring loads the held word and inverts the toggle. The held word then stays
unchanged for at least two ring_clk cycles. The core synchronizes the toggle
in two stages and loads its copy when the toggle has changed, 2 to 4 clk
cycles after the ring's edge. The core's copy is updated as the next table
gives.

.. table:: Update of the core's copy of CONFIG

   ==================================== =======================================
   Case                                 Core's copy updated
   ==================================== =======================================
   one CONFIG write                     within 2 ring_clk cycles of the write's
                                        edge
   writes in consecutive packets        within 3 ring_clk cycles of the last
                                        write's edge
   core reset alone                     default during the reset, CONFIG again
                                        within 32 clk cycles of its end
   ring reset alone                     default from the first clk edge after
                                        ring_rst_n falls, until the next write
   ==================================== =======================================

The interface allows 4 ring_clk cycles. A write that changes CONFIG and a
second that restores it within one transfer can show the intermediate value
in the core for a few clk cycles.

The held word needs no acknowledge while the clk period stays below 2 ns. It
is held for 10 ns, and the core takes up to 5 ns to load it, plus the
crossing's bound of 1.25 ns. In shift mode the crossing carries no data.

10.3 Counter crossing
---------------------

The ring raises a request, the core loads all five counts and their clear
sequence bits into a held snapshot and raises its acknowledge, the ring
captures the snapshot and drops the request, and the core drops the
acknowledge. A round takes 6 to 8 ring_clk cycles and repeats without a
pause, and a captured snapshot reaches the shadows one ring_clk cycle later.

A ring write to a counter clears its shadow at the write's edge, so a read in
the next packet returns 0. The write also inverts that counter's clear
sequence bit, which is synchronized to the core, where the counter is
cleared when the bit changes. A snapshot updates a shadow only when its
sequence bit equals the ring's, and its update confirms the last clear. Two
clears of one counter before a snapshot has confirmed the first would bring
the bit back to its old value, for example when both fall in the two
ring_clk cycles in which the acknowledge of a snapshot taken before them is
synchronized. The second clear therefore marks the snapshot in flight as
stale, and a snapshot captured at the edge of a clear is discarded too. The
stale flag is cleared when the next request is launched. That request
reaches the core at least one ring_clk period after the clear's toggle, which
crosses through a synchronizer of the same depth, so its snapshot holds the
cleared count. Any number of clears in any spacing thus leaves a read at 0 or
at a count of later events. The core clears the counter two to four clk
cycles after the clear's edge, and counts an event two to four clk cycles
after the edge that causes it (the block's accept, the credit return or the
restart's rise), later while protocol errors that met in one cycle are pulsed
in turn (Section 9). An event within four clk cycles of the clear's edge,
before or after it, can therefore be counted after the clear or lost, as the
interface allows.

The age of the count that a read returns is given below.

.. table:: Age of a counter read

   ============================================ ===========================
   Figure                                       ring_clk cycles
   ============================================ ===========================
   bound by design, with a late synchronizer    about 14
   bound in the interface (Section 9.2)         64
   ============================================ ===========================

10.4 Clock-domain crossings
---------------------------

Each single-bit crossing goes through ild_sync (stages sync_stage1 and
sync_stage2), and multi-bit values cross only as held words qualified by a
synchronized toggle or acknowledge. The crossings are listed below with the
scheme that the crossing check is given. Instance paths are those of the top.

.. list-table:: Clock-domain crossings
   :header-rows: 1
   :widths: 14 36 36 14

   * - Scheme
     - From
     - Into
     - Direction
   * - reset
     - rst_n (port)
     - core_reset_sync
     - to clk
   * - reset
     - ring_rst_n (port)
     - ring_reset_sync
     - to ring_clk
   * - reset
     - ring_reset_sync.release_stage2
     - core_ring_reset_sync
     - ring_clk to clk
   * - synchronizer
     - ring_node.config_sync.held_toggle
     - ring_node.config_sync.toggle_sync
     - ring_clk to clk
   * - synchronizer
     - ring_node.config_sync.core_request
     - ring_node.config_sync.request_sync
     - clk to ring_clk
   * - qualified
     - ring_node.config_sync.held_config
     - ring_node.config_sync.core_config, enabled from toggle_sync
     - ring_clk to clk
   * - synchronizer
     - ring_node.error_counters.snapshot_request
     - ring_node.error_counters.request_sync
     - ring_clk to clk
   * - synchronizer
     - ring_node.error_counters.acknowledge
     - ring_node.error_counters.acknowledge_sync
     - clk to ring_clk
   * - synchronizer
     - ring_node.error_counters.clear_sequence (5 bits)
     - ring_node.error_counters.clear_sync
     - ring_clk to clk
   * - qualified
     - ring_node.error_counters.snapshot_count, snapshot_sequence
     - ring_node.error_counters.captured_count, captured_sequence, enabled
       from acknowledge_sync
     - clk to ring_clk

The five clear sequence bits are independent toggles, one per counter, so a
five-bit synchronizer is correct for them. All crossing paths are bounded by
a maximum delay of 1.25 ns, which the held words need, because the core loads
CONFIG at least 2.5 ns after the toggle. test_mode is static and reaches only
the reset synchronizers.

11. Clocks, resets, modes and scan
==================================

11.1 Clocks
-----------

The clocks and their periods are listed in interface Section 4. clk runs all
core logic and the SRAMs, and ring_clk runs the ring node, the configuration
registers and the counter shadows. They are asynchronous, and paths between
them are bounded by a maximum delay of 1.25 ns without clock latency and have
no hold check. Uncertainty is 38 ps for setup and 8 ps for hold in both modes.
The derates are 5% early and late on cells and nets, and 10% on the SRAMs,
whose Liberty is typical only. Setup is timed at SS, and hold at SS and FF, in
both modes.

11.2 Resets
-----------

Each reset is asserted asynchronously and released through a two-stage
synchronizer (ild_reset_sync, stages release_stage1 and release_stage2) in its
own domain. All other registers use a synchronous reset, because no ASAP7
scan flop has an asynchronous reset. test_mode holds the synchronized resets
inactive.

There are three reset synchronizers. core_reset_sync and ring_reset_sync
take rst_n and ring_rst_n. core_ring_reset_sync gives the core domain a
copy of the ring reset and is fed from the ring's synchronized reset, not from
the ring_rst_n pin, so it is released only after all ring registers have been
reset. Fed from the pin, a ring reset shorter than a ring_clk cycle would
release the core side first, which would then read the old clear sequence
bits and clear counters that a ring reset must keep.

The core's copy is asserted asynchronously to clk and released on a clk edge.
The registers that it resets synchronously can therefore take its assertion
at different clk edges, and for a cycle two of them can differ where a
difference starts an action. In the counters, clear_sync and
sequence_applied would then start a clear, so no clear starts while the copy
is asserted. The other such pairs start only actions that the reset undoes or
that the ring side ignores: the CONFIG toggle's load writes the core's CONFIG
copy, which the same reset holds at its default, and the snapshot
handshake loads the held snapshot, which the ring side, in reset, does not
capture.

A core reset alone clears the pipeline's valid bits, the FIFO, the window's
control bits, the head and count, the serial path and its queue, kill and the
core's error counters, sets the credit counter to CREDITS, drops slot_valid
and restart_valid from the first clk edge with rst_n low and holds
fetch_ready low. Data registers have no reset. The initialization sweep follows
(Section 3.4). Fills and credit returns during the reset and the sweep are
ignored. The ring domain keeps CONFIG, and the core requests it again. The
counter handshakes keep running, so the shadows show zero counts within one
round after the reset. An event in the first clk cycle after the reset ends
is counted.

A ring reset alone returns CONFIG to 32'h3 and the counter shadows to zero.
From the first ring_clk edge of the reset, ring_out_valid and the other
ring_out fields are 0 and ring inputs are ignored. The first packet taken is
the one sampled at the third rising edge of ring_clk after ring_rst_n rises.
The core's copy of CONFIG takes the defaults while the core's copy of the ring
reset is asserted. Core traffic continues and the core's counters are
kept.

What is seen at the ports in each case is given in interface Section 10.

11.3 Modes and scan
-------------------

The modes are func and shift, set by scan_en and test_mode (interface Section
4). In shift mode both clocks run at 5 ns.

All flops are scan flops except the reset synchronizers. The chains are kept
per clock domain, so no lockup latches are needed. Chains 0 to 6 hold the core
domain and are balanced, and chain 7 holds the ring domain. They are stitched
by location after global placement. The clock gates are ICGs behind
ild_clock_gate with their test enable on scan_en, and the SRAM enables are
held off while scan_en is set.

12. Floorplan
=============

12.1 Outline
------------

The outline is required to be a rectangle of 1.5:1 with its long axis
east-west. The floorplan sizes the core to that ratio and adds a margin of
4.32 um on each side, two steps of 2.16 um, the least common step of the
rows and of the M4 tracks that the SRAM pins sit on. The die is therefore
slightly less elongated than the core. The core area is the standard-cell
area of the scan-inserted netlist plus the macro area, divided by the
starting utilization of 46%. Padding is not counted. The core is then
sqrt(1.5 x area) wide and two thirds of that high.

One fakeram7_256x34 is 8.93 um by 42.0 um in the kit's LEF, so the eight
macros take 3,000 um2. With the first estimate of 6,900 um2 of cells, the core
area is 21,500 um2 and the core is about 180 um by 120 um. The outline is
recomputed from the first full synthesis and frozen at RTL freeze, and the
frozen figures are entered in Section 17.

12.2 Macros
-----------

Data flows from west to east. The SRAMs sit at the west end in two groups of
four, one at the top of the core (half 0, ways 0 to 3) and one flush with
the south edge (half 1). The macros stand on a 2.16 um grid, the least common
step of the rows and of the M4 tracks that their pins sit on, so the north
group ends 2.01 um below the core's north edge. The rows in that strip are
cut, because they could be reached only over the macros. The signal and supply pins of fakeram7_256x34 are on
M4, and its signal pins lie on its west edge in R0. The macros are therefore
placed in R0 or MY only. In each group, ways 0 to 3 run from the west, and
the macros are paired, the west one of a pair in MY and the east one in R0, so
that the pins of both face one channel. Each channel is at least 5 um wide and
holds the hold buffers of its SRAM pins. The pair pitch is a whole number of
M7 track periods (four tracks), so that the channel straps of the power grid
repeat with it (Section 14.1). Soft placement blockages keep other logic out
of the channels.

The two groups take 84 um of the core's height of about 120 um. The band
between them is kept open for the fetch bytes, which run from the west pins to
the F0 registers and the byte queue.

12.3 Placement regions
----------------------

The flow sets no region, fence or guide for the units. The placer puts each
unit where its connections take it, between the pin plan's groups (Section
12.4), and the result follows the data flow from west to east. The next
table gives, for the routed layout of run 2026-12-20T12:52, each unit's cells and the
box that holds 90% of them (``make picture``, which also draws the cells
coloured by unit in ``doc/images/ild_units.png``).

.. table:: Units in the routed layout

   ===================== ====== ================ ================
   Unit                  Cells  x (um)           y (um)
   ===================== ====== ================ ================
   mark array            614    14.0 to 37.7     48.5 to 125.1
   byte queue            7,169  16.4 to 143.9    17.1 to 96.5
   scan                  1,407  78.7 to 100.4    42.8 to 102.5
   serial path           4,818  26.2 to 100.0    38.7 to 87.6
   crossbar              19,490 110.7 to 174.6   20.9 to 117.9
   length checkers       6,093  139.3 to 191.0   15.0 to 123.0
   ring node             1,603  76.1 to 102.5    5.3 to 22.8
   reset synchronizers   14     96.3 to 99.3     4.5 to 6.6
   top level             10,623 23.5 to 191.2    22.3 to 121.4
   tree and repair       11,392 5.1 to 192.9     14.7 to 117.9
   ===================== ====== ================ ================

The byte queue takes the west half, from the band between the SRAM groups,
where the F0 registers and the block FIFO meet the fetch bytes, to 144 um,
where the window's copy registers feed the crossbar. The scan sits just west
of the core's middle (98.7 um), beside the queue head. The crossbar fills
the middle of the east half, and the length checkers lie east of it, with
their output registers along the east edge behind the slot pins. The serial
path lies in the west half next to the queue head and the mark array, whose
words it rewrites. The mark array's address and write registers sit in the
SRAM channels and at the band's west end, and the ring node and the reset
synchronizers lie at the south edge beside the ring pins and the clock entry.
No unit lies against the data flow, so no region is set. The top level's
cells (the F0 and M1 registers, the way select, the restart registers) and
the flow's tree, repair and hold buffers are spread along the whole path.

12.4 Pins
---------

The pins are placed by the floorplan stage in groups, each group in bit
order along its edge and each pin on a track of its layer. Bit 0 of every
bus lies at the south end of a west or east group and at the west end of a
south group. The groups follow the data flow as the next table gives.

.. table:: Pin groups

   ====== ========================================= ===== ============ =====================================
   Edge   Group, in order from south or west        Layer Pitch        Placed
   ====== ========================================= ===== ============ =====================================
   west   fill_valid, fill_set, fill_way            M6    4 tracks     ending at the band's south edge,
                                                          (0.256 um)   beside the south group's address pins
   west   fetch_way_hit, fetch_addr                 M6    0.256 um     from the band's south edge, set bits
                                                                       5 to 13 near the south group's
                                                                       channel mouths
   west   fetch_valid, fetch_ready, fetch_redirect, M6    0.256 um     north of fetch_addr
          fetch_flush, fetch_restart_reply,
          fetch_exit_valid, fetch_exit_byte
   west   restart_valid, restart_addr               M6    0.256 um     north of the fetch controls, beside
                                                                       the comparator of the two addresses
   west   fetch_bytes, byte 0 bit 0 first           M4    3 tracks     centred on the band between the SRAM
                                                          (0.144 um)   groups, in front of the F0 registers
   east   slot s: slot_valid[s], slot_fault[s],     M4    0.144 um     one span per slot, slot 0 in the
          slot_length, slot_addr, slot_bytes                           south, centred on quarters of the
          bits of slot s                                               core's height
   east   credit_return                             M4    .            middle of the edge, between slots 1
                                                                       and 2
   south  ring_in_valid, ring_in_write,             M5    4 tracks     ending 2 um west of ring_clk, beside
          ring_in_addr, ring_in_data, ring_out_*          (0.192 um)   the ring node
          in the same order
   south  ring_clk, ring_rst_n, clk, rst_n          M7,   .            clk on the unreserved M7 track
                                                    M5                 nearest the edge's middle, ring_clk
                                                                       two track periods west of it, each
                                                                       reset on M5 one period east of its
                                                                       clock
   south  scan_en, test_mode, scan_in, scan_out     M5    0.192 um     east of rst_n
   ====== ========================================= ===== ============ =====================================

The band between the SRAM groups takes the fetch bytes on M4 and the
narrower west buses on M6, so that both reach the F0 registers without
crossing a macro. Only the fill inputs lie in front of the south group, on
M6, which passes over the macros. The east edge carries 697 pins in four
spans of 25.1 um with gaps of about 6.5 um. No pin lies within 4.32 um of a
corner, and no south pin lies in front of the SRAM groups and their
channels, whose ends stay free for the hold buffers and the channel straps.
The spans of every group are listed in the integration notes
(Maladeta-ILD Integration Notes, Section 2), and the floorplan check holds
each bus to its edge, layer and order.

The fakeram7_256x34 pins lie on the macro's channel side on M4: rd_out
from 0 to 17.5 um above the macro's south edge, wd_in from 18 to 35.5 um, and
addr_in, we_in, ce_in and clk from 36 to 41.4 um. In the south group the
address and control pins therefore lie within 6 um of the band, and in the
north group 36 um into the channel, next to the north edge.

13. Clock tree and manufacturability rules
==========================================

13.1 Clock tree
---------------

The clk pin is placed at the center of the south edge on an unreserved M7
track. The tree is built from there with its trunks on M6 and M7, and its
leaf nets to the flops and SRAM clock pins on the lower layers. A trunk is
any net of either clock, gated branches included, that drives a tree
buffer, an inverter or a clock gate. The targets at SS on clk are a skew of
at most 80 ps and an insertion delay of at most 350 ps. The plan's estimate of
the insertion delay with LVT buffers is about 270 ps. ring_clk enters at the
south edge two M7 track periods west of clk, beside the ring pins and the
ring node, and its small tree is held to the same layers.

The two target figures are defined as follows, and every document quotes
them so. They are measured by ``make check-clock``
(``scripts/check_clock_tree.tcl``) on the routed design with its extracted
parasitics, the SS Liberty alone, propagated clocks and the constraints'
derates removed. The sinks are the rising-edge clock pins of every register
and every SRAM on clk (8,018 register pins and 8 SRAM pins in release 1.0).

.. table:: Clock tree figures

   ======================== ======================================================
   Figure                   Definition
   ======================== ======================================================
   insertion delay (target) latest late arrival at a sink, from the clk pin
   skew (target)            latest late arrival minus earliest early arrival over
                            the sinks
   sign-off clock latency   the sign-off command's ``clock_latency_ns``: the mean
                            arrival at the registers' clock pins, with its 5%
                            derates, largest over modes, corners and clocks
                            (clk at SS)
   sign-off clock skew      the sign-off command's ``clock_skew_ns``: the spread
                            of those arrivals, largest over modes, corners and
                            clocks
   ======================== ======================================================

The sign-off figures leave the SRAM pins out and take the mean rather than
the latest arrival, so they read lower than the target figures. They are
quoted only under their own names.

13.2 Manufacturability rules
----------------------------

The three rules are derived by script from the installed kit's LEF at build
time, and a report from the routed database shows each held. The rules and
their implementation are listed below.

.. list-table:: Manufacturability rules
   :header-rows: 1
   :widths: 35 40 25

   * - Rule
     - Implementation
     - Reason
   * - Clock trunks of clk and ring_clk, root to the last buffer level, on
       M6 and M7 only (pin-access vias aside)
     - layer range set on the trunk nets before routing, tree built from
       the clk pin on an unreserved M7 track
     - spread of via resistance
   * - One site of padding on each side of every cell with five or more
       non-supply pins (USE SIGNAL or CLOCK)
     - placement padding on the derived master list before every
       legalization
     - pin-access yield
   * - Every fourth M7 track empty (index mod 4 equal to 3, counted from the
       M7 track origin)
     - M7 routing tracks defined without them, power via stacks placed off
       them; the abstract obstructs M7 only between them
     - the core's own routing over the block

The padding falls mostly on the crossbar's select cells, where the cells are
densest, and the reserved tracks take a quarter of M7, the layer that carries
the vertical clock trunks.

The block's abstract (``views/ild.lef``) closes every other routing layer up
to M9 over the whole outline, but on M7 it obstructs only the strips between
the reserved tracks. Each of the 771 reserved tracks (the first centred
0.208 um from the west edge, then one every 0.256 um) stays open over the
whole height, clear by half a wire's width and the M7 spacing (0.048 um) on
either side of its centre, so that the level above can route its own M7 wires
over the block without touching the block's wires.

14. Power grid
==============

14.1 Grid
---------

The straps are on M8 (horizontal) and M9 (vertical), and signals use M1 to
M7. The rails on M1 and M2 are joined to the M9 straps by single-column via
stacks. Each stack crosses M7 on the middle one of the three free tracks
between two reserved ones, so the M9 straps are centred on those tracks.

The M9 straps come in VDD and VSS pairs, six for each SRAM pair pitch of
23.04 um (two macros of 8.93 um and a channel of 5.18 um), evenly spaced
3.84 um apart and repeated at that pitch across the core. The straps are
0.64 um wide, and the two straps of a pair stand six M7 track periods
(1.536 um) apart, so that both lie on free tracks. The pairs over an SRAM
are joined to the macro's M4 supply pins by stacks. One pair is centred in
the channel between the two macros of a pair, because after the 1 um row
halo the channel's rows are only about 3.2 um long and a regular strap pitch
could leave them unpowered (DR-11). The M8 straps are 0.08 um wide and run
along the middle of a row, in pairs every 88 rows, clear of the rails and of
their stacks, because M8 runs the same way as the rails and a wide strap
would cut them off from M9.

The first grid had three pairs of 1.4 um straps for each pitch. Its drop
estimate came close to the limit along the rails between stacks, and the
denser pairs halved it (run record 2026-12-20-grid-drop).

14.2 IR-drop budget
-------------------

The static drop must stay within 3% of the supply on each rail, 21 mV at the
typical corner's 0.7 V. Each SRAM is counted at its Liberty view's power
under the workload's activity plus an estimated 1.2 mW, which the locked
limits add for each instance; in run 2026-12-20T07:18 that was 2.28 mW from
Liberty and 3.48 mW in all for each SRAM, 27.9 mW for eight. The logic's
power comes from the activity of the workload run (Section 16.1). The plan's
estimate is about 9 mV of drop at an M9 strap pitch of 40 um. The drop entered
in Section 17 rests on the SRAM figures and is marked as an estimate. So is any timing through the SRAMs, whose Liberty is
typical only.

15. Sizes and margins
=====================

15.1 Window depth
-----------------

The window takes the next block when the bytes left after issue are at most
WINDOW_BYTES - 32. An instruction that cannot issue because its end lies in a
block not yet written leaves at most 14 bytes, because an instruction is at
most 15 bytes long. To take the next block in that state the window needs
14 <= WINDOW_BYTES - 32, so WINDOW_BYTES must be at least 46. The accepted
range of 40 to 64 is therefore cut to 48, 56 and 64. At 40 the threshold is
8, and a partial instruction of 9 to 14 bytes would keep the window from
taking the block that completes it, which stops the stream.

Of the three safe depths, 64 is used. The window then takes a block while up
to 32 bytes remain, so a group of long instructions can take more than 32
bytes after groups of short ones have taken fewer, and fetch stalls less on
streams of mixed lengths. Window depth moves the area most, because the
crossbar's selects are WINDOW_BYTES wide. Trial synthesis of the whole block
gave 42,094 cells at 48 bytes and 47,973 at 64 (crossbar 13,982 and 17,653),
so 64 stays within the planned size of about 50,000 cells. The cost in the
head loop, which scans the larger window, is measured in Section 17.

15.2 FIFO depth
---------------

fetch_ready is loaded at an edge from the state before it, so the new value
can still admit one more block. Without a pop, the blocks that can reach the
FIFO after the edge are the two in the F0 and M1 registers, the block accepted
at that edge and the one that the new fetch_ready admits. fetch_ready is
loaded high only when the FIFO's count plus these blocks is at most 4. With
the FIFO empty the four fit, so fetch_ready stays high while the window takes
a block in each cycle, and a window that stops taking blocks loses none. A
FIFO of four is the least that allows this.

15.3 Credits
------------

A group issued at edge n+3 is sampled by the decoders at edge n+8. A credit
returned at once is sampled at edge n+9 and goes straight into the counter,
so the scan can use it for the group loaded at edge n+10. The credit loop is
therefore 7 cycles, and 7 credits sustain one group per cycle. CREDITS is 8,
which keeps full rate when the return is sampled one edge later. Each further
edge of delay lengthens the loop past 8 cycles, and a return sampled at edge
n+11 gives 8 groups in 9 cycles, about 28 bytes per cycle at peak.

15.4 Port budgets
-----------------

Each input goes straight to a port register and each output comes from one,
so a port path holds only wire and buffers (and the reset gate of
fetch_ready). The external delays of the
interface specification (Section 3) leave the time below inside the block,
after the 38 ps of setup uncertainty and before the register's setup or
clock-to-output delay.

.. table:: Time left inside the block at the ports

   ============================= ============== ============
   Ports                         External delay Inside (ps)
   ============================= ============== ============
   fetch_bytes                   500 ps in      712
   other fetch inputs            565 ps in      647
   fill_valid, fill_set,         625 ps in      587
   fill_way
   fetch_ready, restart_valid,   680 ps out     532
   restart_addr
   slot outputs                  500 ps out     712
   credit_return                 500 ps in      712
   ring inputs and outputs       2.0 ns of 5 ns 2,962
   ============================= ============== ============

fetch_ready and credit_return have no budget in the requirements.
fetch_ready goes to the same fetch unit as restart and takes its 680 ps, and
credit_return comes from the decoders beside the east edge and takes the slot
budget. The budgets count from the mean clock arrival at the block's
registers.

15.5 Summary
------------

The main sizes and margins and the sections that derive them are listed
below.

.. table:: Sizes and margins

   ============================ ===================== ==========
   Item                         Value                 Section
   ============================ ===================== ==========
   window depth                 64 bytes (min. 46)    15.1
   block FIFO                   4 blocks              15.2
   credits                      8 (loop of 7 cycles)  15.3
   latency                      8 cycles (limit 10)   2
   head loop                    1,099 of 1,250 ps     5.4
   SLVT share                   about 6% (cap 32%)    5.4
   port paths                   532 ps or more        15.4
   outline                      about 180 x 120 um    12.1
   clock insertion delay        about 270 ps (350)    13.1
   static IR drop               about 9 mV (21 mV)    14.2
   ============================ ===================== ==========

16. Verification
================

16.1 Testbench
--------------

The self-checking top-level testbench (tb/, top ``ild_tb``) is written from
the interface specification, with the reference model in model/, by an author
other than the RTL's. It checks each slot against the model (address,
length, bytes, zero bytes past the length, fault), the fixed latency of
Section 2 on each block that qualifies, restarts, fetch_ready and the
counters. Its workload run is a sustained stream of valid-marked instructions
of varied encodings whose lengths pair to 16 bytes. The stream enters at
byte 4, so every block ends in a partial instruction, and credits are returned
at once. A second run starts the same stream block-aligned. The workload run
prints the figures below over its steady window and gives the activity for
the power and IR-drop analysis.

.. table:: Throughput figures

   ============================== ====== ===========================
   Figure                         Goal   Run
   ============================== ====== ===========================
   bench_bytes_per_cycle          32     workload
   bench_instructions_per_cycle   4      workload
   ============================== ====== ===========================

Of the instructions of 4 to 12 bytes, 20% in the workload stream and 15% in
the random runs' code are near branches with a 66 prefix (E8, E9 and 0F 80
to 0F 8F, with and without REX.W). Each run prints how many of them were
presented, with REX.W and across a block boundary. The workload, random and
decode runs fail unless E8, E9, 0F 8x and REX.W forms were all presented, and
all but the block-aligned run also need one that crosses a block boundary.

The bench runs are listed below by their plusargs. The sign-off command
takes at most 12 runs, so the five directed cases of the second review share
one run, with both resets between them. Each case also runs alone under its
own name (``+test=exits``, ``replies``, ``stream_ends``, ``flushes``,
``clears``). The CONFIG case shares the ring run in the same way and runs
alone as ``+test=config_timing``. The findings of the
design review that each run covers are listed in ``doc/design_review.rst``.

.. table:: Bench runs

   =========================== ===============================================
   Run                         Content
   =========================== ===============================================
   +test=workload +seed=1      sustained stream entered at byte 4, throughput
   +test=aligned +seed=2       the same stream entered block-aligned
   +test=branches +seed=3      taken-branch exits at every byte, crossing
                               branches, streams cut by a redirect
   +test=fills +seed=4         fresh lines, code crossing every block
                               boundary, fills against fetches and rewrites
   +test=restarts +seed=5      wrong marks, flushes around a mismatch,
                               restart answers, parity errors, way hits that
                               are not one-hot, overlong instructions
   +test=resets +seed=6        each reset alone in mid-traffic, accesses at
                               its ends, configuration in effect afterwards
   +test=ring +seed=7          forwarding, registers, counter clears and
                               reads while errors are injected, then after
                               both resets the earliest edge of a CONFIG
                               write (force serial set and cleared in turn,
                               a stream accepted one or two clk edges after
                               the ring_clk edge that follows the write)
   +test=credits +seed=8       credits held back and returned, excess
                               returns, forced serial mode
   +test=random +seed=9        random traffic with fills and code changes
   +test=random +seed=10       the same with another seed
   +test=decode +seed=11       instructions built from random bytes over every
                               opcode of every map, lengths from the model,
                               and every example of Section 7.13, back to
                               back and each across a block boundary
   +test=review +seed=12       the cases of the second review in turn, each
                               after both resets: unmarked instructions up to
                               a later exit, a two-block loop whose next pass
                               is offered while a restart at its entry is
                               pending, streams that stop after an unmarked
                               whole instruction, blocks accepted at the edge
                               of fetch_flush and one edge later, and two or
                               three counter clears within one snapshot round
   =========================== ===============================================

16.2 Sign-off
-------------

The sign-off configuration is ``signoff/ild.toml``, which includes the locked
limits ``signoff/ild.limits.toml``. It runs the testbench on the RTL and the
netlists with coverage and mutants, equivalence, clock-domain crossings,
timing in both modes at SS, TT and FF with extracted parasitics and 5% OCV,
port budgets, electrical rules, placement, routing, antennas, the power grid
and static IR drop, and DRC and LVS. The IR drop feeds each rail over its M9
straps, as the grid of the level above does.

The project's own scripts cover the rest. Each is run by make and fails once
on a bad input kept in ``tests/cases/`` (the ``-fails`` targets). A known
miss of a layout check stands in ``tb/pending`` as a row CHECK:VERDICT whose
reason opens with the verdict's figure. The check then prints the verdict as
listed and passes, but fails when the figure moves and while a listed
verdict is met. The checks are listed below.

.. table:: Project checks

   ======================== ==================================================
   Target                   Check
   ======================== ==================================================
   check, check-fails       placed design against the floorplan and scan
                            targets (utilization, keep-outs, pin sides, macro
                            orientation, chains, routing layers)
   check-rules              routed database: no clock trunk of clk or ring_clk
                            below M6, nothing on a reserved M7 track, every
                            pin-dense cell padded (exit criterion B)
   check-cells              SLVT share, the die's outline, starting and
                            final utilization
   check-clock              skew and insertion delay at SS on clk from the
                            extracted parasitics
   check-abstract           the abstract against the routed database: other
                            layers closed, every reserved M7 track open, every
                            M7 shape inside an obstruction or pin
   check-routed-fails       the four checks above on their bad cases
   scan-flush, -fails       a pattern shifted through every chain of the final
                            netlist and compared at the scan outputs
   reset-x, -netlist,       four-state run of the RTL and the netlist in which
   -fails                   no control output is unknown after reset
   equivalence              the final netlist proved equal to the RTL
   ======================== ==================================================

The block is flat, with no hardened partition, so flat timing across a
hierarchy does not apply.

17. Implementation figures
==========================

17.1 RTL freeze
---------------

The RTL is frozen at the commit that records run 2026-12-20T07:18
(``runs/2026-12-20-rtl-freeze.rst``). It contains the fixes of the second
review (DR-12, DR-13), after which the routed timing, the sign-off report and
coverage called for no further RTL change. A later RTL change needs a reason
from a report, a review or a failing test, and its commit gives it. The
frozen outline is listed below. It is derived by the floorplan stage from the
synthesized area at 46% utilization with the core at 1.5:1, so it is given
here as measured. The die's ratio is 1.465:1, which misses the required
1.5:1. Every later release keeps this die, so that each takes the earlier
one's place in the core, and the floorplan and cell checks list the miss in
``tb/pending``. The locked sign-off limits hold the die to 26,600 um2 at
most.

.. table:: Frozen outline

   ========= ============ ============= =============
   Outline   Width (um)   Height (um)   Area (um2)
   ========= ============ ============= =============
   die       197.424      134.730       26,599
   core      188.78       126.09        23,804
   ========= ============ ============= =============

17.2 Synthesis
--------------

The synthesized cells of the frozen RTL are compared with the plan below.
Synthesis optimizes across module borders, so the top level holds logic of
the units next to it, among them the way select and the F0 and M1
registers. Synthesis builds the design at two efforts and keeps the one that
rates better by its layout estimate. Once the new fetch input had its port
budget, it kept the build of lower effort, and the count rose from 48,278
cells (the same RTL with that input untimed) to 52,607. The sign-off command
counts 52,599 of them against its size bar of 75,000 instances, 1.5
times the plan.

.. table:: Synthesized cells by unit

   ==================== =========================================== ======= ===========
   Unit                 Modules                                     Planned Synthesized
   ==================== =========================================== ======= ===========
   Mark array           ild_mark_array, ild_mark_sram               1,000   623
   Way select           ild_way_select (in the top level)           600     .
   Byte queue           ild_byte_queue                              5,500   7,222
   Scan                 ild_scan                                    2,000   1,470
   Crossbar             ild_crossbar                                19,000  19,557
   Length checkers      ild_slot_check, ild_length_check,           14,000  6,106
                        ild_length_decode (four)
   Serial path          ild_serial_path (with its decoder)          6,000   4,905
   Ring node            ild_ring_node, ild_error_counters,          1,500   1,605
                        ild_config_sync
   Reset synchronizers  ild_reset_sync                              200     11
   Top level            ild                                         .       11,108
   Total                                                            49,800  52,607
   ==================== =========================================== ======= ===========

17.3 Results
------------

The results of the frozen design with the pin plan of Section 12.4 are
listed below against their targets.
Timing is the sign-off command's, on the routed layout with extracted
parasitics, 5% OCV and 38 ps of setup uncertainty, in both modes. Figures
that rest on the SRAMs' estimated power or their typical-only Liberty view are
estimates.

.. table:: Implementation results

   ============================== ================ ======================== ==================
   Figure                         Target or plan   Measured                 Run
   ============================== ================ ======================== ==================
   cells and SRAMs in the core    46% at the start 45.9%                    2026-12-20T12:52
   utilization, routed            .                49.8% (cells and SRAMs)  2026-12-20T12:52
   logic cells, routed            .                64,241                   2026-12-20T12:52
   setup slack, func, SS          0 ps             20.1 ps                  2026-12-20T12:52
   hold slack, worst corner       0 ps             16.1 ps (FF)             2026-12-20T12:52
   clock skew at SS on clk        80 ps at most    37.0 ps                  2026-12-20T12:52
   insertion delay at SS on clk   350 ps at most   274.8 ps                 2026-12-20T12:52
   SLVT share                     32% at most      12.9%                    2026-12-20T12:52
   global route overflow          0                0                        2026-12-20T12:52
   router violations, DRC         0                0, 0                     2026-12-20T12:52
   static IR drop (estimate)      3% per rail      0.63% (4.4 mV)           2026-12-20T12:52
   power, workload (estimate)     .                40.2 mW                  2026-12-20T12:52
   bench_bytes_per_cycle          32               32                       2026-12-20T12:52
   bench_instructions_per_cycle   4                4                        2026-12-20T12:52
   ============================== ================ ======================== ==================

The skew and insertion delay are the target figures of Section 13.1
(``make check-clock``). The sign-off command's clock latency and clock skew
of the same run, 257.9 ps and 21.9 ps, are defined there too.

The layout stages after the tree load SS and FF together. There the FF
Liberty's RVT XOR2 and XNOR2 cells carry a third arc group from each input,
non-unate, that the SS Liberty lacks, and the timer passes it by with a
warning, so the flow's own FF hold figures time those cells by their
positive- and negative-unate arcs only. The sign-off command and the FF
timing view load the FF Liberty alone, so their figures include every group.

18. Speed grade 2.0
===================

18.1 Targets
------------

Release 2.0 is a second speed grade of the block, with clk at 900 MHz: a
period of 1.111 ns at SS (0.63 V, 100 C) in func mode. It is a new
implementation from RTL with release 1.1's function, in release 1.2's outline
and with its pins, so that it takes release 1.2's place in the core. Every
other target of this specification holds in the same absolute figures: 38 ps
of setup and 8 ps of hold uncertainty, 5% OCV, the port budgets of Section
15.4, ring_clk and scan shift at 200 MHz, the clock tree's skew and insertion
delay of Section 13.1, at most 32% SLVT cells, the IR-drop budget of Section
14.2 and the manufacturability rules of Section 13.2. The port budgets are
absolute, so they leave less of the shorter period inside the block. The
latency stays 8 cycles, the head update one cycle and the throughput 32 bytes
and 4 instructions a cycle (28.8 GB/s at 900 MHz).

The outline is release 1.2's (Section 17.1), taken by the floorplan as fixed
figures. The starting utilization stays within 46 +/- 0.5% of the 23,803.8
um2 core, so the grade's scan-sized cell area at the floorplan must lie
between 7,830 and 8,068 um2 beside the SRAMs' 3,000.5 um2.

18.2 Head loop at 1.111 ns
--------------------------

The trial of release 1.1's RTL at 1.111 ns (``runs/2026-12-21-grade-trial.rst``)
measured the head loop at placement, with ideal clocks, as the table below
gives. Its end is the one-hot select of Section 5.3: once the issue count is
known, it is spread over the 64 positions of each of the four end vectors,
ORed with the skip target into the consumed one-hot, and only then does the
64-way AND-OR pick the next head, the bytes left and the room bit. The
largest step, the head decode, rotation and masking, is 180 ps over Section
5.4's line, and the selection after the issue decision took 390 ps.

The grade selects among the candidates that the issue decision can choose,
instead of among positions. The candidates are listed below. Candidates 1 to
4 and the skip are found from the end vectors, the present mask and the
start bytes while the issue is still being decided. Only the selection
waits for it.

.. table:: Candidates of the next head

   ============ ============================ ==================================== ======================
   Candidate    Chosen when                  Last byte consumed (one-hot p)       Room and emptied bits
   ============ ============================ ==================================== ======================
   group of k   exactly k instructions issue k-th end                             by p, Section 5.3
   (1 to 4)
   skip         the scan skips               skip target less one, or the last    by p, Section 5.3
                                             byte present
   none         nothing is consumed          .                                    count at most 32,
                                                                                  count equal to 0
   ============ ============================ ==================================== ======================

For a consuming candidate, the next head, the bytes left and the room and
emptied bits are picked by its one-hot p from Section 5.3's tables of the
registers. An encoded p with an adder and a subtractor took less area but
made the head and the bytes left the longest paths (Section 18.6). The bytes
left with a refill are the selected bytes left plus 32, which changes only
their two top bits after the select. Without a candidate the head and count
are kept.

The head register fans out to the scan's four rotations and to the serial
path's rotation of the whole window. The scan therefore keeps its own copy of
the head, loaded with the same value at every edge, for its rotations, its
head segment and its tables, so that the head loop starts without the
serial path's load.

The accept then follows Section 5.3 unchanged: no kill pending, a block
available, and the count already at most WINDOW_BYTES - 32 or the selected
room bit set, and a redirected block accepted into an emptied window still
loads the head at its entry byte and the count at 32 less the entry
(Section 5.2). consume is the OR of the first issue and the skip. The
marker never selects a group, because it is raised only when no end can
issue. No cycle of behaviour changes and the only added register is the
head's copy; release 1.1's bench passes on the grade's RTL (Section 18.6).

.. table:: Worst head-loop path at SS at placement, 1.111 ns, ideal clocks

   ================================================ =========== ===========
   Step                                             Trial (ps)  Grade (ps)
   ================================================ =========== ===========
   register, clock to output                        57          83
   rotation, masking, prefix count or skip target   708         546
   usable test and issue, or candidate selects      152         237
   selection of the next head                       238         154
   setup and uncertainty                            70          72
   total                                            1,225       1,092
   slack                                            -113        +19
   ================================================ =========== ===========

The trial's path runs from head[5] to head[5]. The grade's worst path
(attempt 5 of ``runs/2026-12-21-grade-attempts.rst``) runs from a segment's
start byte through the skip target's one-hot select to head[0]. Section
5.4's budget of 1,099 ps was 126 ps under the trial's 1,225 ps; its decode
and masking line (150 ps against 330 ps measured) was the largest miss.

18.3 Refill accept and the segments' clock gates
------------------------------------------------

The refill accept enables the two segments' clock gates through each
segment's own write condition (Section 4.2). A gate samples its enable at
its own clock pin, while the enable's worst paths start at the segment
registers behind that gate. For such a path the gate's position cancels: the
launch is the gate's clock arrival plus the gate and the gated branch, and
the capture is the gate's clock arrival. Its slack at SS is

   1,111 - 38 - setup of the gate + reconvergence - gate delay - branch latency - clock to output - logic,

so only the branch latency (gate clock pin to the segment registers) and the
logic count. A loop path from the segment registers to the head register
pays the segment registers' lateness against the head register instead. The
table below gives both classes, for the trial and for the grade, with each
line.

.. table:: Enable and segment-register paths at SS, 1.111 ns

   ============================================ ========= ========= ========= =========
   Line                                         Enable,   Loop,     Enable,   Loop,
                                                trial     trial     grade     grade
   ============================================ ========= ========= ========= =========
   gate clock pin arrival, launch               54        54        96        96
   gate clock pin to gated clock                28        28        25        25
   gated branch latency                         101       101       157       157
   segment register clock to output             59        59        64        64
   logic to the gate enable or head register    914       1,034     758       .
   capture clock arrival                        54        154       87        .
   setup time                                   40        21        45        .
   slack                                        -61       -62       +30       +64
   ============================================ ========= ========= ========= =========

The trial's columns are global routing's; the grade's are the routed
release layout timed as sign-off times it (``make grade-gates``, record
``runs/2026-12-21-release-2.0.rst``), where the loop column gives the worst
slack from a segment's registers to the head and count registers. In the
grade's tree each gate hangs on the first leaf buffer after the root, as in
the trial, and its gated branch of three buffers brings the segment
registers to 278 ps, within 5 ps of the other registers' leaves, where the
trial's segment registers came 29 ps after the head register. The enables
gained 91 ps and the loop paths from the segments 126 ps against the trial,
all of it from the shorter loop end.

A gate moved later in the tree with its branch unchanged leaves its enable
as it was and costs the loop paths from its registers the same time, so the
gates stay where the tree builder puts them unless the branch latency itself
is shortened.

18.4 Other paths at 1.111 ns
----------------------------

The rewrite queue of the serial path (Section 8.5) writes in one cycle the
word of the block left on a skip (with the accumulated marks, or after a
decode with nothing accumulated, the decode's block), or the word of the
block in which an issued serial instruction ends at or past byte 31, and in the second case
also the merged word of the next block when the instruction crosses into a
block that is not serial. The grade builds the first word for both cases and
the second word from registers (the block table's set, half, way, marks,
good and rewritable flags, and the accumulated or decoded marks), and the
late skip and issue only choose the first word and enable the writes. The
fill check of Section 8.5 is unchanged.

The credit counter (Section 9) adds the refunds of the killed groups, the
accepted credit_return, the unused credit of the slot checkers and the first
issue. The unused credit is late: it follows slot 1's decode, and fetch_flush
clears the slots that would have used it. The grade forms the count for each
value of the unused credit and the first issue from the early terms, with
the saturation at CREDITS of Section 9, and selects with those two last. The
refunds of killed groups come from registers.

The byte queue's table writes, FIFO pop and count, and the serial path's
decode starts all follow the accept or consume, so they gain with the loop
end. The restart_addr outputs had 4.4 ps of slack at global routing in the
trial, the restart_valid compare 41.0 ps and the credit backlog 35.0 ps; they
are checked at every routed stage of the grade.

18.5 Flow settings of the grade
-------------------------------

The grade is built by the base flow's stages with the settings below. Each
is unset for releases 1.0 to 1.2, which rebuild to the byte.

.. table:: Settings of the grade

   ======================= ================= ==============================================
   Setting                 Grade             Purpose
   ======================= ================= ==============================================
   ILD_CLK_PERIOD          1111              clk's functional period in ps
   ILD_DIE_SIZE            197.424 134.730   release 1.2's die, the core 4.32 um inside
   ILD_KEEP_PORT_BUFFERS   1                 no repair removes a port's buffer
   ILD_REREAD_SDC          1                 constraints read again after each estimate
                                             and extraction from the tree on
   ILD_HOLD_BY_CORNER      1                 hold repaired once more with the SS views
                                             alone, then the FF views alone, after cts,
                                             grt, drt and eco
   ILD_HOLD_MARGINS        6 6 2 2           hold margins in ps after the tree, global
                                             routing, detailed routing and in the routed
                                             repair (12 12 8 16 for the releases)
   ======================= ================= ==============================================

The margins were derived from two measurements
(``runs/2026-12-21-grade-timing-settings.rst``). The routed margins, 2 ps,
cover the layout tool's extraction, which read hold up to 1.9 ps better
than sign-off on release 1.1's port paths (the record of release 1.2,
Section 2) and within 1.65 ps of it over the grade's worst 100 hold
endpoints at FF. The margins before routing, 6 ps, add the error of the
wire estimates: on the grade's first routed layout, timed at FF alone on
the placement estimate, the global-route estimate and the extraction with
the constraints read after each, the estimates read hold at most 6.5 and
5.0 ps better than the extraction. Release 1.0's estimates erred by up to
18.6 ps, because its constraints chose the port budgets' reference
register before the tree, which the releases' 12 ps margins covered.

18.6 Results of the grade
-------------------------

The attempts at placement are recorded in
``runs/2026-12-21-grade-attempts.rst`` and the release in
``runs/2026-12-21-release-2.0.rst``. The results of the grade's release
layout, by sign-off run ild-900 of the clean build of commit 0f5ae38, are
listed below against their targets.

.. table:: Results of the grade

   ============================== ================ ========================
   Figure                         Target           Measured
   ============================== ================ ========================
   clk period                     1.111 ns         1.111 ns
   setup slack, func, SS          0 ps             29.6 ps
   hold slack, worst corner       0 ps             7.4 ps (FF)
   clock skew at SS on clk        80 ps at most    34.8 ps
   insertion delay at SS on clk   350 ps at most   265.6 ps
   SLVT share                     32% at most      11.6%
   cells and SRAMs at the start   46 +/- 0.5%      45.6% (7,852.3 um2)
   static IR drop (estimate)      3% per rail      0.71% (5.0 mV)
   router violations, DRC         0                0, 0
   bench_bytes_per_cycle          32               32
   bench_instructions_per_cycle   4                4
   power, workload (estimate)     .                44.0 mW at TT
   ============================== ================ ========================

The skew and insertion delay are the target figures of Section 13.1
(``make check-clock``). The release 1.1 bench passes on the grade's RTL with
100% of its lines and 99.6% of its branches covered, and catches 28 of 30
mutants (19 of 20 in control), the three survivors being release 1.1's.

19. Spare cells (release 2.1)
=============================

19.1 Purpose
------------

Release 2.1 is the grade's tape-out base. It has release 2.0's function,
RTL, bench, constraints, pins, outline and targets (Section 18), and is
implemented again with clusters of spare cells spread over the logic, so
that a fix found after tape-out can be made in the metal and via layers
alone: a spare's tie is cut and its pins are joined to the logic by new
wires, while every cell, tap and fill cell keeps its master and its place.
Section 19.9 gives the steps of such a fix and the sign-off configuration it
gets. Releases 1.0 to 2.0 hold no spare cells.

19.2 Count
----------

The spare cells take between 1% and 2% of release 2.0's cell area of
8,660.24 um2, so 87 to 173 um2. Within that band their count is set by the
distance of Section 19.4, and it is checked against the block's own changes
in the table below. The grade's changes are counted as the difference of
synthesized cells between release 1.1's RTL and the grade's, by unit.

.. table:: The block's changes and the spares that they would take

   ================================ ============================================ ===================================
   Change                           Gates                                        Spares that would serve it
   ================================ ============================================ ===================================
   release 1.1, all                 39 gates in five decoders, none removed      2% of the 954 spare gates
   release 1.1, slot checker 3      12 gates in one place: NOR3, AND4, two       the nearest two clusters: four
                                    AND3, OR2, two INV, four AND2, NAND2         four-input ANDs (an AND3 is an
                                                                                 AND4 with an input on the tie-high),
                                                                                 four AND2, four INV, two OR2, two
                                                                                 NAND2, two NOR4 (a NOR3 leaves an
                                                                                 input on its tie-low)
   release 2.0, credit count        21 cells more in the top level               36 gates in the nearest two
   select (Section 18.4)                                                         clusters
   release 2.0, head copy           6 flops in the scan unit                     the flops of three clusters
   (Section 18.2)
   release 2.0, head-loop selects   1,914 cells more in the scan unit            none: a change of this size needs
   (Section 18.2)                                                                new masks
   ================================ ============================================ ===================================

The 53 clusters of Section 19.4 hold 954 gates and 106 flops, about 24
times release 1.1's change by count, so the count follows from the reach and
not from the number of gates that one fix takes. Each cluster holds what the
largest single-place change of the block's history took, release 1.1's
slot checker 3 edit, in the nearest two clusters.

19.3 Mix
--------

Every cluster holds the same cells, all of the kit's RVT flavor (Section
19.7). The kinds come from the functions of the grade's netlist and from
release 1.1's change; the counts follow from the table.

.. table:: Cells of one cluster

   ============ ============= ===== ==========================================================
   Kind         Cell          Count Reason
   ============ ============= ===== ==========================================================
   inverter     INVx2         2     the netlist's most common gate after the flops (6,794);
                                    a fix's input or output polarity; release 1.1 used 4
   buffer       BUFx2         1     drives a fix's net over the reach of Section 19.4, or
                                    delays a hold fix
   AND2         AND2x2        2     release 1.1's most used gate (11 of 39)
   AND4         AND4x1        2     an AND3 (6 of 39 in release 1.1) or AND4 (3 of 39)
   OR2          OR2x2         2     release 1.1's second most used gate (8 of 39)
   OR4          OR4x1         1     an OR3 or OR4; the netlist holds 1,949 OR4 and 395 OR3
   NAND2        NAND2x1       1     4 of 39 in release 1.1
   NAND4        NAND4xp75     1     a three- or four-input NAND
   NOR2         NOR2x1        1     1,773 in the netlist
   NOR4         NOR4xp75      1     a NOR3 (3 of 39 in release 1.1) or NOR4
   AOI22        AOI22x1       1     with an inverter, the AND-OR functions that make up most
                                    of the netlist (AO332, AO32, AO222, AO221: 16,348 cells),
                                    and with an input on a tie, an AOI21 or NAND2
   OAI22        OAI22x1       1     the OR-AND functions in the same way (1,415 OAI22 in the
                                    netlist)
   XOR2         XOR2x2        1     compares and parity (132 XOR2 in the netlist)
   XNOR2        XNOR2x2       1     the same (97 XNOR2)
   scan flop    SDFHx1        2     the design's own scan flop (its 8,253 flops are SDFHx1
                                    after the scan swap); a register fix such as the
                                    grade's six-bit head copy takes three clusters' flops
   tie-high     TIEHIx1       1     a spare tie: a fix puts an unused AND or NAND input on it
   tie-low      TIELOx1       4     the ties of the cluster's 53 inputs, 16 each at most
   ============ ============= ===== ==========================================================

A cluster holds 25 cells of 2.99 um2: gates 2.04 um2, flops 0.73 um2, ties
0.22 um2. The kit's only four-input NAND and NOR cells, NAND4xp75 and
NOR4xp75, belong to the class that the flow bars from synthesis and repair to ease
routing (``flow/libraries.tcl``). A spare is placed by the spare stage, not
chosen by a tool, and its pins are routed and checked like any other
cell's.

19.4 Placement
--------------

**Reach.** A fix that takes a spare adds a wire from the logic to the spare
and one back. For a spare at a Manhattan distance of L um, each leg is an RC
line of L um driven by an x2 output, so the added delay at SS is

   delta(L) = (R_logic + R_spare) * c * L + r * c * L * L

with R_logic = R_spare = 3.3 kohm (the x2 RVT cells' delay slope at SS,
3.2 to 3.3 ps/fF in the kit's tables), c = 0.173 fF/um and r = 0.0323
kohm/um (the kit's signal wire estimate), so delta(L) = 1.14 L + 0.0056 L2
ps. The block's budget for that wire is 25 ps at SS, 2.3% of the 1.111 ns
period, which a fix on a path with that much slack beside its own gates'
delay keeps; the grade's worst setup slack at SS was 29.6 ps. delta(20) is
25.1 ps, so the specification bounds the distance from any standard cell of
the logic to the nearest spare of each kind at 20 um.

**Grid.** The clusters stand on a staggered grid: lattice points 15 um apart
in y and 30 um in x, every other row shifted by 15 um, so that each point
serves a diamond of Manhattan radius 15 um around it and the diamonds tile
the core. The lattice reaches one point beyond the core on each side. The
5 um between the radius and the bound leave room for the spread of a
cluster (up to 2.5 um from its anchor to its farthest cell), for the
anchor's distance from its point and for legalization. On the grade's
stitched placement a radius of 14 um gave 61 clusters and 182.3 um2, over
the 2% bar; 16 um gave 49 clusters and a largest distance of 19.25 um after
legalization, 0.75 um under the bound; 15 um gave 53 clusters, 158.41 um2
(1.83%), and 18.7 um (``runs/2026-12-21-spare-design.rst``).

**Density.** Each logic cell of the stitched database belongs to the
diamond of its nearest point; each port but the clocks counts as one
BUFx2, since legalization gives it a buffer beside its pin. A point whose
diamond holds 100 cells or more gets a cluster; a point with fewer gets one
only if one of its cells lies more than 16 um from every cluster so far, the
fullest such points first. The clusters therefore lie where the logic lies
and none over the SRAMs. The placer spreads the logic at one density, so the
clusters follow its area: 19 of the 53 lie in the 90% boxes of the crossbar
and the length checkers, which hold 40% of the logic cells.

**Anchor and keep-outs.** A cluster's anchor is the logic cell nearest to
its point that stands at least 3 um from every keep-out: the SRAMs with
their 1 um halos, and the channels between them with their soft blockages
(Section 12.2), each channel reaching the core's edge, since the rows between
the SRAMs' outer edges and the core's edge are reached only through it. The
cluster's cells are set in three rows around the anchor, widest first, and
legalized with the design.

**Cells in the channels.** Legalization may put port and repair buffers
into the channels (Section 12.2), where no spare may stand. Those cells are
bounded instead by 20 um plus the channel's depth of 44 um, so 64 um.

**Stage.** The spare stage stands between the scan stitch and legalization.
The stitch takes every scan flop it finds, so spares made before it would
join the chains; made after it, they are legalized with the design, and the
clock tree and hold stages see them. Release 2.1 starts from release 2.0's
stitched database, whose inputs are the same.

19.5 Ties, clock and holds
--------------------------

* Every spare data, scan-in and scan-enable input is tied to a tie-low cell
  of its own cluster, at most 16 inputs on one tie. The kit's Liberty gives
  the tie cells no fanout, capacitance or transition limit (their output has
  no timing arc); 16 inputs of about 0.55 fF and the cluster's short wires
  hold about 10 fF, under the smallest max_capacitance of the kit's x1
  outputs, 92 fF.
* No spare output is connected, the tie-high's included.
* A spare flop's clock pin is on clk, as a sink of the ungated tree: it is
  joined to the clk port's net before the tree is built. A register clock
  pin without a clock would make check_setup report an unclocked pin, which
  fails the floorplan check's constraints verdict, the early run and
  sign-off's constrained check. The spare flops are in no scan chain.
* Spare gates, ties and tie nets are dont_touch, so that no repair sizes,
  buffers or removes them. Spare flops are left free of it, since the clock
  tree builder stops on a dont_touch register (the sign-off command's notes
  on ECOs).
* dont_touch does not hold a cell's place, and the tree and hold stages run
  detailed placement again, so legalization fixes the spares in place
  (FIRM) once it has placed them, and the spare list is written from the
  final database.

19.6 Names and the spare list
-----------------------------

Spare cells are named ``spare_cNN_KIND_I`` (cluster NN from 00, kind as in
Section 19.3, index I), and their tie nets ``spare_cNN_tielo_I_net``, so
that scripts and a sign-off [frozen] except find them by name. The flow
writes the spare list (instance, kind, cluster, cell, place, orientation,
status) from the final database into ``spares.txt`` of the build, and the
spare stage writes its plan (each lattice point, its logic cells, its
anchor) into ``spare_plan.txt``. The integration notes give the kinds and
counts in a table.

19.7 Threshold voltage and drive
--------------------------------

The spares are RVT, as 78% of the grade's logic cells are (46,079 of
58,983 in release 2.0). The 53 clusters leak
2.1 uW at SS by the kit's tables, 0.3% of the grade's cell leakage at SS of
0.727 mW; as LVT they would leak 14.6 uW and as SLVT 93 uW. An RVT gate is
about 7 ps slower at SS than its LVT twin, which a fix on a tight path
budgets with the wire of Section 19.4. The gates have the drives of the
netlist's common cells (x1 and x2); a fix that needs more drive uses the
spare buffer. The SLVT share falls slightly with the spares counted, and
stays within 32%.

19.8 Manufacturability and checks
---------------------------------

The spares keep the three rules of Section 13.2: AND4x1, OR4x1, NAND4xp75,
NOR4xp75, AOI22x1, OAI22x1 and SDFHx1 have five or more signal pins and are
padded like every such cell, and the tie nets run inside their clusters on
the lower layers, so nothing lies on a reserved M7 track; exit criterion B
judges them with the design.

``make spare-check`` reads the routed database and judges, by the figures
of this section:

* count and area: the release's clusters (53 in release 2.1, 54 in release
  2.2) numbered from 00 without gaps, each spare of the mix by name and
  cell, 87 to 173 um2 in all;
* the mix of each cluster;
* ties: every spare input but a flop's clock pin on a tie-low of its own
  cluster, 16 inputs at most on a tie, no other cell on a tie net;
* outputs: no spare output connected;
* flops: clock pin on clk's ungated tree (traced to the clk port through
  buffers and inverters, no clock gate), scan input tied, output open, so in
  no chain;
* places: every spare fixed, none in an SRAM halo or a channel;
* dont_touch on gates and ties, none on flops;
* distance: the largest Manhattan distance between cell centres from a logic
  cell outside the channels to the nearest spare of each kind, at most 20
  um, and from a cell in a channel, at most 64 um.

The check fails on three bad databases: a spare input untied, a spare
flop's clock pin open and a cluster removed. In CI it runs on the legalized
database. Both scan chain counts take the spare flops apart: the floorplan
check's scan chains verdict (no spare flop in a chain, every other scan
flop in one) and the views check's chain total against the netlist's scan
flops, each with a bad case that renames a spare flop into a scan flop.

19.9 A fix in metal alone
-------------------------

A later fix keeps every cell and its place, fill and taps included, and
changes only wires and vias: M1 routing to M7 and the vias between them, the
grid on M8 and M9 unchanged. Its steps, on release 2.1's final database:

1. The changed function is found as release 1.1's was (Section 17 and
   ``eco/``): the new RTL is synthesized and the changed nets and gates are
   found in the released netlist.
2. Each new gate is mapped to a spare of its kind in the nearest cluster
   (the spare list); an AND3 is an AND4 with one input moved to the
   cluster's tie-high, a NOR3 a NOR4 with one input left on its tie-low.
3. In the database: the used spares' inputs are disconnected from their tie
   nets (dont_touch of those nets and cells is cleared first) and connected
   to the fix's nets, the outputs are connected to the loads, and the logic
   pins that the fix drives anew are disconnected from their old nets. A
   spare flop's clock pin is already on the tree, so a register fix joins
   only its data pin (and keeps its scan-enable and scan-in on the tie).
4. Incremental global routing, the wires of every touched net destroyed,
   incremental detailed routing, then extraction and timing at every
   corner. No cell may be resized or added; a timing miss is mended by
   another spare (the buffer) or by rerouting.
5. Sign-off in a configuration of its own, with [frozen] start on release
   2.1's final DEF and keep = ["base_layers", "ports", "pins", "pin_order",
   "outline"] (the sign-off command's notes on logic, frozen): base_layers
   holds the same cells in the same places, fill too, so only metal and
   vias differ.

19.10 Results
-------------

The spare design, its trials and the development build are recorded in
``runs/2026-12-21-spare-design.rst``, its clean rebuild and sign-off in
``runs/2026-12-21-release-2.1.rst``. The results of release 2.1's layout,
by its recorded sign-off run of 2026-12-21T16:04 on the clean ``make
signoff`` build of commit f0c2b16 and the project's checks on it, are
listed below against their targets; they equal those of the development
build. Release 2.1 is not signed off, because its die misses the required
1.5:1 (1.465:1), although the release run of
2026-12-21T17:22 gave SIGNOFF PASS.

.. table:: Results of release 2.1

   ================================ ================================ ========================
   Figure                           Target                           Measured
   ================================ ================================ ========================
   clk period                       1.111 ns                         1.111 ns
   setup slack, func, SS            0 ps                             32.8 ps
   hold slack, worst corner         0 ps                             7.5 ps (FF)
   clock skew at SS on clk          80 ps at most                    29.7 ps
   insertion delay at SS on clk     350 ps at most                   265.6 ps
   SLVT share                       32% at most                      11.5%
   cells and SRAMs at the start     46 +/- 0.5%                      45.6% (as release 2.0)
   static IR drop (estimate)        3% per rail                      0.71% (5.0 mV)
   router violations, DRC           0                                0, 0
   spare clusters, cells            .                                53, 1,325
   spare area                       87 to 173 um2                    158.41 um2 (1.83%)
   distance to each kind            20 um at most; 64 um in the      18.93 um; 55.03 um
                                    channels
   abstract                         release 2.0's                    equal (byte for byte)
   bench_bytes_per_cycle            32                               32
   bench_instructions_per_cycle     4                                4
   power, workload (estimate)       .                                43.91 mW at TT
   ================================ ================================ ========================

The skew and insertion delay are the target figures of Section 13.1
(``make check-clock``), and the spare figures the spare check's (``make
spare-check``) on the routed database. Release 2.0's bench passes on the
grade's RTL with 100% of its lines and 99.6% of its branches covered, and
catches 28 of 30 mutants (19 of 20 in control), as in release 2.0.

20. Release 2.2
===============

20.1 Purpose
------------

Release 2.2 has release 2.1's function, constraints, settings, die and pins,
with three changes of the RTL, which ``grade/ild_2.2.patch`` makes on the
grade's patched sources together with a bench run for each.

.. table:: Changes of release 2.2

   ================================================================ ============ =================
   Change                                                           Section      Bench run
   ================================================================ ============ =================
   a skip of a decoded serial head queues the block's word, with    8.5, 18.4    skip_rewrite
   the head's bytes settled, also when no serial instruction of
   the block has issued
   PARITY_ERRORS counts only blocks that read their word (M1's live 9            parity_idle
   flag)
   no counter clear starts while the core's copy of the ring reset  11.2         ring_reset_counts
   is asserted
   ================================================================ ============ =================

The bench reaches the design through its ports only, and takes at most 12
runs, so each new case is appended to a run of Section 16.1 after both
resets: skip_rewrite to the restarts run, parity_idle to the fills run and
ring_reset_counts to the ring run. Each also runs alone under its name.
parity_idle needs a power-up word of the SRAM of way 1, half 0 that is valid
with odd parity, and ring_reset_counts a ring reset that reaches
sequence_applied, or the output stage of clear_sync, one clk edge after the
other flop. Ports cannot give either, and the bench runs without them pass on
any RTL. ``tb/ild_inside_tb.sv`` therefore wraps the bench and gives both at
the bench's hooks, and counts the squashed blocks that meet the stale word.
``make fix-inside`` runs the fills and ring runs in it on release 2.2's RTL,
which must pass with three or more such blocks and two skewed resets, and
``make fix-inside-fails`` on release 2.1's RTL, which must fail with
PARITY_ERRORS above 0 and WRONG_MARKS at 0 after each skewed reset.

20.2 Implementation
-------------------

Release 2.2 is implemented anew from its RTL, with the grade's settings of
Section 18.5, release 2.1's die and pins and the spare stage of Section 19
on its own stitched database, rather than as the metal fix of Section 19.9,
so that one equivalence check proves the whole netlist against its RTL.
Synthesis keeps the best of four builds by the synthesizer's estimate
(ILD_SYNTH_TRIES = 4), 49,654 cells at 45.5% at the start, because one build
kept a netlist of 54,019 cells that filled the die to 46.7%, outside 46 +/-
0.5%. The spare stage plans 54 clusters over this placement, one more than
release 2.1's, since the count follows the placement (Section 19.4), and the
spare check expects 54.

20.3 Results
------------

The build, the trials and the sign-off of release 2.2 are recorded in
``runs/2026-12-22-release-2.2.rst``. The results of its layout, by the
recorded sign-off run of 2026-12-22T05:13 on the clean ``make signoff`` build of
commit 701031c and the project's checks on it, are listed below against
their targets. Release 2.2 is not signed off, because its die misses the
required 1.5:1 (1.465:1), although the release run of 2026-12-22T05:41 gave
SIGNOFF PASS.

.. table:: Results of release 2.2

   ================================ ================================ ========================
   Figure                           Target                           Measured
   ================================ ================================ ========================
   clk period                       1.111 ns                         1.111 ns
   setup slack, func, SS            0 ps                             28.8 ps
   hold slack, worst corner         0 ps                             7.1 ps (FF)
   clock skew at SS on clk          80 ps at most                    36.0 ps
   insertion delay at SS on clk     350 ps at most                   267.7 ps
   SLVT share                       32% at most                      11.7%
   cells and SRAMs at the start     46 +/- 0.5%                      45.5%
   die's width over height          1.5                              1.465 (missed)
   static IR drop (estimate)        3% per rail                      0.71% (5.0 mV)
   router violations, DRC           0                                0, 0
   synthesized cells (sign-off)     about 50,000                     49,646
   spare clusters, cells            .                                54, 1,350
   spare area                       87 to 173 um2                    161.40 um2
   distance to each kind            20 um at most; 64 um in the      18.04 um; 54.76 um
                                    channels
   abstract                         release 2.1's                    equal pins and outline
   bench_bytes_per_cycle            32                               32
   bench_instructions_per_cycle     4                                4
   power, workload (estimate)       .                                44.04 mW at TT
   ================================ ================================ ========================

The skew and insertion delay are the target figures of Section 13.1
(``make check-clock``), and the spare figures the spare check's on the
routed database. The bench passes on release 2.2's RTL with its twelve
runs, with 100.0% of its lines and 99.6% of its branches covered,
and catches 28 of 30 mutants (19 of 20 in control), as in release 2.1.

21. References
==============

The following documents are cited by title and section.

* K7 Challenges Intel, section Symmetric Decoders Key to Throughput
* K7 Challenges Intel, section Long Pipeline, But Simple Branch Predictor
* K7 Challenges Intel, section Decoders Deliver High Instruction Bandwidth
* AMD's Next Generation Microarchitecture, section Instruction Fetching
