..
   ===========================================================================
   interface.rst : Maladeta-ILD port and register behaviour
   ===========================================================================

=====================================
Maladeta-ILD Interface Specification
=====================================

1. Design
=========

Maladeta-ILD (top module ``ild``) is the instruction-length marker decoder of
the server core. It accepts one 32-byte fetch block per cycle from the
instruction cache's data array, reads the stored end-of-instruction marks of
that block and presents up to four aligned instructions per cycle to the
decoders. This document gives what is seen at the ports and at the ring
registers, fully enough to build a testbench from. The internal organization
is given in the specification (``doc/spec.rst``).

All figures here are in clock cycles of ``clk`` unless a unit is given. An
edge is a rising edge of the named clock. A port is *sampled* at an edge, and
a registered output *changes after* an edge.

2. Parameters
=============

The top module has the following parameters. The testbench and the
implementation use the defaults.

.. table:: Top-level parameters

   ============== ======== ==================================================
   Parameter      Default  Meaning
   ============== ======== ==================================================
   WINDOW_BYTES   64       byte window depth (48, 56 or 64)
   CREDITS        8        slot-group credits held after a core reset
   NODE_ID        4'h1     ring node number, compared with ring_in_addr[7:4]
   SCAN_CHAINS    8        scan chains (chain 7 holds the ring domain)
   ============== ======== ==================================================

3. Ports
========

The ports are listed below by edge of the block. Budgets are the external
delays that the constraints apply, counted from the mean clock arrival at the
block's registers.

.. table:: Port list

   ====== =================== === ===== ========= ===============================
   Side   Port                Dir Width Clock     External delay
   ====== =================== === ===== ========= ===============================
   west   fetch_valid         in  1     clk       565 ps input
   west   fetch_ready         out 1     clk       680 ps output
   west   fetch_redirect      in  1     clk       565 ps input
   west   fetch_flush         in  1     clk       565 ps input
   west   fetch_restart_reply in  1     clk       565 ps input
   west   fetch_exit_valid    in  1     clk       565 ps input
   west   fetch_exit_byte     in  5     clk       565 ps input
   west   fetch_addr          in  48    clk       565 ps input
   west   fetch_way_hit       in  4     clk       565 ps input
   west   fetch_bytes         in  256   clk       500 ps input
   west   fill_valid          in  1     clk       625 ps input
   west   fill_set            in  8     clk       625 ps input
   west   fill_way            in  2     clk       625 ps input
   west   restart_valid       out 1     clk       680 ps output
   west   restart_addr        out 48    clk       680 ps output
   east   slot_valid          out 4     clk       500 ps output
   east   slot_fault          out 4     clk       500 ps output
   east   slot_bytes          out 480   clk       500 ps output
   east   slot_length         out 16    clk       500 ps output
   east   slot_addr           out 192   clk       500 ps output
   east   credit_return       in  1     clk       500 ps input
   south  ring_in_valid       in  1     ring_clk  2.0 ns input
   south  ring_in_write       in  1     ring_clk  2.0 ns input
   south  ring_in_addr        in  8     ring_clk  2.0 ns input
   south  ring_in_data        in  32    ring_clk  2.0 ns input
   south  ring_out_valid      out 1     ring_clk  2.0 ns output
   south  ring_out_write      out 1     ring_clk  2.0 ns output
   south  ring_out_addr       out 8     ring_clk  2.0 ns output
   south  ring_out_data       out 32    ring_clk  2.0 ns output
   south  clk                 in  1     .         core clock
   south  rst_n               in  1     .         core reset, asynchronous
   south  ring_clk            in  1     .         ring clock
   south  ring_rst_n          in  1     .         ring reset, asynchronous
   south  scan_en             in  1     .         shift mode only
   south  test_mode           in  1     .         shift mode only
   south  scan_in             in  8     .         shift mode only
   south  scan_out            out 8     .         shift mode only
   ====== =================== === ===== ========= ===============================

Every output is driven from a register. fetch_ready is a register gated by
the core reset, as Section 5.1 describes.

Byte ``i`` of a fetch block is ``fetch_bytes[8*i +: 8]`` and lies at address
``{fetch_addr[47:5], i[4:0]}``. Slot ``k`` (0 to 3) uses the fields below.

.. table:: Slot fields

   ============= ============================ ==================================
   Field         Bits of slot k               Content
   ============= ============================ ==================================
   valid         slot_valid[k]                slot holds an instruction
   fault         slot_fault[k]                decoded length exceeds 15 bytes
   length        slot_length[4*k +: 4]        length in bytes, 1 to 15
   address       slot_addr[48*k +: 48]        address of the first byte
   byte j        slot_bytes[120*k + 8*j +: 8] byte j of the instruction
   ============= ============================ ==================================

4. Clocks, resets and modes
===========================

The block has two clocks, which are asynchronous to each other.

.. table:: Clocks

   ========= ============= ============== =========================================
   Clock     Period (func) Period (shift) Logic
   ========= ============= ============== =========================================
   clk       1.25 ns       5.0 ns         fetch, marks, queue, slots, counters
   ring_clk  5.0 ns        5.0 ns         ring node and configuration registers
   ========= ============= ============== =========================================

rst_n resets the core domain and ring_rst_n the ring domain. Each is
asserted asynchronously and released through a two-stage synchronizer in its
own domain. Section 10 gives what each reset does when asserted alone.

The two modes are set by the test inputs as follows.

.. table:: Modes

   ====== ======= ========= =================================================
   Mode   scan_en test_mode Behaviour
   ====== ======= ========= =================================================
   func   0       0         normal operation
   shift  1       1         every scan flop shifts, resets held inactive,
                            SRAM enables held off
   ====== ======= ========= =================================================

In shift mode each chain ``c`` shifts from scan_in[c] to scan_out[c] on each
edge of its clock. Chains 0 to 6 hold core-domain flops and chain 7 holds
ring-domain flops. The reset synchronizers are not scanned.

5. Fetch interface
==================

5.1 Handshake
-------------

A block is accepted at an edge of clk at which fetch_valid and fetch_ready
are both 1. The fetch unit may change or withdraw an offered block at any
time, because nothing is transferred without both signals high.

fetch_ready is a register output ANDed with the synchronized core reset, so it
falls as soon as rst_n falls, without waiting for an edge. It is 0 in the
following cases.

* while rst_n is low, during the release synchronizer and during the 256-cycle
  initialization sweep that follows;
* for one cycle before a write to a mark SRAM (a fill clear or a mark
  rewrite) that finds that SRAM busy with a fetch read, so that the write can
  use the read slot that the missing block leaves, and while two or more fill
  clears wait;
* while the block FIFO could not hold every block already in flight.

While a restart is pending, fetch_ready is 1 except in the first two cycles
of the restart and while two or more fill clears wait. Every block that does
not answer the restart is accepted and dropped (Section 7).

5.2 Streams
-----------

Accepted blocks form streams. A block with fetch_redirect set starts a new
stream, whose first instruction starts at the entry byte fetch_addr[4:0]. A
block without fetch_redirect continues the stream of the previous accepted
block and must have fetch_addr equal to that block's address plus 32, with
fetch_addr[4:0] equal to 0. The first block accepted after a core reset, and
the first after fetch_flush, must carry fetch_redirect.

fetch_exit_valid and fetch_exit_byte mark the last byte of a predicted-taken
branch. The instruction that ends at that byte is the last instruction issued
from the stream, and the rest of the block is discarded. An exit byte that a
predictor alias places inside an instruction cuts that instruction there. It
is presented with its bytes up to the exit byte as the last instruction of
the stream, and with the length check enabled a pass outside serial mode
first raises a wrong mark at it (Section 7.1), so every pass over such an
exit restarts. The next accepted block must carry fetch_redirect. A branch
that crosses two blocks is sent as both blocks, with the exit in the second.
The exit byte must lie at or after the entry byte when both are given in one
block.

When a redirected block follows a block without an exit, the instructions
of the old stream whose end marks are held are issued first, and a trailing
partial instruction of the old stream is dropped. A whole instruction of the
old stream whose end mark is missing, with fewer than 15 bytes present, is
either dropped with the rest of the old stream or raises a restart at its
address (Section 7.2). The order is free, because the outcome depends on how
soon the redirected block follows.

fetch_way_hit must be one-hot when fetch_valid is 1. A block accepted with
another value is decoded through the serial length path and counted as a
protocol error (Section 9).

5.3 Flush
---------

fetch_flush is sampled at every edge of clk, whatever fetch_valid and
fetch_ready are. At an edge e where it is 1, every instruction that has not
yet been presented at the slot outputs is discarded, a pending restart is
cancelled and any serial episode ends. Slots sampled by the decoders at edge e
are delivered. No instruction of a block accepted before e is presented after
e.

A block accepted at edge e itself is kept. It is the first block of the new
stream and must carry fetch_redirect. It is never dropped for a pending
restart and never answers one, whatever fetch_restart_reply and fetch_addr
are. The flush does not delay it: with valid and true stored marks and a
credit held, its first instruction is presented in the slot group sampled at
edge e+8. The fetch unit may equally present the new stream's first block at
any later edge.

6. Slot interface
=================

6.1 Slot groups
---------------

In each cycle, slot_valid is one of 0000, 0001, 0011, 0111 and 1111. The
instructions of a group are in program order, slot 0 first, and follow the
instructions of the previous group. Each instruction of a stream is presented
exactly once, in program order, from the entry byte of the stream to its exit
byte or to the redirect or flush that ends it. A slot's bytes past its length,
and every field of an invalid slot, are 0.

The instruction boundaries presented are those that the length decode of the
specification (``doc/spec.rst``, Section 7) gives, whatever marks are stored,
as long as the length check is enabled, except where an exit byte inside an
instruction cuts it (Section 5.2). With the length check disabled the
boundaries follow the stored marks. With valid marks written by the block
itself from the same bytes, both give the same boundaries. An instruction
whose decoded length exceeds 15 bytes is presented with length 15 and
slot_fault set, and the next instruction starts 15 bytes after it.

Release 1.1 changes that decode for a near branch (E8, E9, 0F 80 to 0F 8F)
with a 66 prefix and without an effective REX.W. Its displacement is 2 bytes,
as on AMD64 processors, so 66 E8 11 22 is presented as one instruction of 4
bytes and 66 0F 84 11 22 as one of 5. Release 1.0 took a 4-byte displacement
on every near branch, as Intel 64 processors do, and presented 66 E8 11 22
33 44 as one instruction of 6 bytes. A near branch with REX.W in effect (66
48 E8 11 22 33 44, 7 bytes) has the same length in both releases.

6.2 Credits
-----------

The block holds a credit counter. It is set to CREDITS by a core reset, each
slot group presented takes one credit, and each edge at which credit_return
is 1 gives one back. No group is presented while the block holds no credit.
Seen at the ports, the number of groups presented since the end of the core
reset minus the number of credit returns never exceeds CREDITS. A credit
return while the block holds all CREDITS credits is ignored and counted as a
protocol error. Credit returns are ignored from the assertion of rst_n until
the edge at which fetch_ready is first loaded high after it, which takes them.

6.3 Latency and throughput
--------------------------

The block has a fixed latency. A block accepted at edge n into an empty
block (no instruction bytes held, no block in flight, no restart pending, not
in serial mode), whose stored marks are valid and equal to its true
boundaries, with at least one credit held, presents its first instruction in
the slot group sampled at edge n+8.

The peak rate is four instructions and 32 bytes per cycle (25.6 GB/s at
800 MHz). With WINDOW_BYTES 64 the block sustains it on a stream of
valid-marked instructions of one length when credits are returned without
delay. Streams of mixed lengths, and smaller windows, can run below it.

7. Restart interface
====================

7.1 Restart
-----------

The block raises restart_valid when the instruction at the head of the stream
has a missing or wrong end mark. A mark is missing when the block's stored
word is invalid or fails parity (with the parity check enabled), when the
block was accepted with a fetch_way_hit that is not one-hot, when no end
mark lies within 15 bytes of the instruction's first byte with 15 bytes
present, or in the case of Section 7.2. A mark is wrong when the length check
(enabled) finds a decoded length that differs from the marked length.

In a block whose stored word is good, the exit byte counts as an end mark. An
instruction that ends on the exit byte is then issued, and its length is
checked like any other, even when the stored word holds no end mark for it.

restart_addr gives the address of the first byte of the faulty instruction.
The instructions before it are presented, and no instruction at or after it
is presented until the restart is answered.

7.2 Unmarked instruction at the end of the bytes
------------------------------------------------

With the length check enabled, a head instruction that waits for bytes is
length-decoded from the bytes present. The instruction waits when its block's
stored word is good, the stream is not in serial mode, and fewer than 15 bytes
from its first byte are present, none of them an end mark, an exit byte or a
byte of another stream. When the decoded length fits in the bytes present,
the end mark is missing, and a restart is raised at the instruction's address
without waiting for more bytes. So a stream that stops after an instruction
whose mark is missing (for example before an unmapped page) does not stall.

When no further block is accepted, restart_valid rises after edge
max(g+3, m+12) at the latest, where g is the edge at which the decoders
sample the last group presented before the instruction, of its own stream or
an older one, and m is the edge at which the last block was accepted. The
bound is max(g+4, m+13) when the instruction is the first of a stream whose
block follows bytes of an older stream in the window. If a later block
supplies an end mark after the decoded end first, that instruction is issued
and the length check raises a wrong mark at the same address instead. Which
of the two counters advances is then free, and the instructions presented
are the same. With the length check disabled, the head waits for an end mark
or 15 bytes.

7.3 Answer
----------

A restart is answered by a block accepted at an edge at which restart_valid,
fetch_restart_reply and fetch_redirect are 1, fetch_flush is 0 and fetch_addr
equals restart_addr. The fetch unit sets fetch_restart_reply only on the first
block of the stream that it starts at restart_addr in reply to the restart,
once for each restart, and holds it with that block until the block is
accepted. The earliest answer is accepted at the first edge after
restart_valid rises.

Every other block accepted while restart_valid is 1 is dropped. This includes
a redirected block at restart_addr without fetch_restart_reply, such as the
fetch unit's own branch back to that address on the next pass of a loop, and a
block with fetch_restart_reply at another address. While restart_valid is 0,
fetch_restart_reply is ignored. restart_valid falls after the edge at which
the answer is accepted, or after an edge at which fetch_flush is 1, whichever
comes first. A restart that would rise at an edge where fetch_flush is 1 does
not rise.

The answering block and the blocks after it are decoded by the serial length
path, one instruction at a time, until the head reaches a block whose stored
word is good. When a stream ends in serial mode and a redirected block whose
stored word is not good follows, the order is free: the block is either
decoded serially at once or raises a restart first. Both present the same
instructions. The serial path rewrites the stored marks of each block that it
decodes, so that the next pass over the same code runs at full rate and
raises no restart unless an exit byte lies inside one of its instructions.

8. Fill interface
=================

fill_valid is sampled at every edge of clk, with no handshake. A fill names a
64-byte line by its set (fill_set, address bits [13:6]) and way (fill_way).
It clears the stored marks of both 32-byte halves of that line, and the
cleared words read as missing. Fills are ignored from the assertion of rst_n
until the edge at which fetch_ready is first loaded high after it, which takes
them.

The fetch unit guarantees that a block of the filled line accepted before the
fill's edge carries the old bytes, and one accepted at or after it carries the
new bytes. Blocks accepted at or after the fill's edge decode through the
serial path. The block at the edge before the fill may use either the old
marks or the cleared ones. A mark rewrite of the line whose block was
accepted before the fill's edge is cancelled, so marks computed from old bytes
are never stored for the new line.

9. Ring interface and registers
===============================

9.1 Packets
-----------

The ring carries one packet per ring_clk cycle. A packet is sampled at an
edge of ring_clk when ring_in_valid is 1 and is presented on the ring_out
ports after that edge, for one cycle. A packet is forwarded unchanged, except
that a read addressed to this node (ring_in_write 0, ring_in_addr[7:4] equal
to NODE_ID) leaves with the register's value in ring_out_data. A write
addressed to this node updates the register and is forwarded unchanged. When
ring_in_valid is 0, ring_out_valid is 0 in the next cycle and the other
ring_out fields hold their last value.

9.2 Registers
-------------

The registers are addressed by ring_in_addr[3:0]. Counters are 16 bits wide,
read in ring_out_data[15:0] with the upper bits 0, saturate at 16'hFFFF and
are cleared by a write of any value. Unused addresses read 0 and ignore writes.

.. table:: Register map

   ======= ================ ====== ========== =====================================
   Address Name             Access Reset      Content
   ======= ================ ====== ========== =====================================
   4'h0    CONFIG           RW     32'h3      bit 0 parity check enable, bit 1
                                              length check enable, bit 2 force
                                              serial, other bits read 0
   4'h1    PARITY_ERRORS    RC     0          blocks whose stored word was valid
                                              with a parity error, parity check
                                              enabled
   4'h2    MISSING_MARKS    RC     0          restarts raised for a missing mark
   4'h3    WRONG_MARKS      RC     0          restarts raised for a wrong mark
   4'h4    SERIAL_EPISODES  RC     0          entries into serial mode: each
                                              restart answered, and each redirected
                                              block in forced serial mode (an
                                              answer in forced serial mode counts
                                              once)
   4'h5    PROTOCOL_ERRORS  RC     0          credit returns ignored as excess,
                                              and blocks accepted with a way hit
                                              that is not one-hot
   ======= ================ ====== ========== =====================================

Only blocks that are not dropped are counted. Events from the core reach the
ring registers through a continuous snapshot of the core counters, so a read
returns a count that is at most 64 ring_clk cycles old. A read after a clear
returns 0 or a count of events after the clear, never an older count. An
event within four clk cycles of the clear's edge, before or after it, may be
counted after the clear or lost. Protocol errors that meet in one cycle are
counted in turn, so for them this window reaches further before the clear's
edge.

A write to CONFIG takes effect in the core within 4 ring_clk cycles. It
takes effect no earlier than the third clk edge after the ring_clk edge that
follows the write's edge, so a redirected block accepted at the first or
second clk edge after that ring_clk edge still takes the previous force
serial value. Force serial takes effect at the next redirected block and then
keeps every block in serial mode until it is cleared and a redirected block
arrives.

Each check enable applies from the moment it takes effect. The parity check
applies to the words checked from then on, and the length check to the slot
groups checked and the heads probed from then on, so a block in flight can
meet either value. The testbench changes CONFIG only while no block is in
flight.

10. Resets
==========

10.1 Core reset alone
---------------------

While rst_n is low, fetch_ready is 0. From the first edge of clk with rst_n
low, slot_valid and restart_valid are 0. The pipeline, the byte queue, the
credit counter (to CREDITS) and the core's error counters are cleared. After
rst_n rises, the block writes every stored mark word to zero (256 cycles),
with fetch_ready still 0, and then raises fetch_ready. Fills and credit
returns are ignored from the assertion of rst_n until the edge at which
fetch_ready is first loaded high, which takes them. The ring domain keeps
CONFIG, and the core requests it again, so the core uses, when fetch_ready
rises, the CONFIG written four or more ring_clk cycles before, and a later
write takes effect as Section 9.2 gives. The ring registers then read counts
from zero within 64 ring_clk cycles.

10.2 Ring reset alone
---------------------

While ring_rst_n is low, ring_out_valid is 0 from the first edge of
ring_clk, and ring inputs are ignored until the synchronized reset is
released. CONFIG returns to 32'h3 and the counter shadows to 0. The core
takes the default configuration while the synchronized ring reset is asserted
and keeps it until the next CONFIG write. Core traffic continues, and the
core's counters are kept.

10.3 Both resets
----------------

When both resets are asserted, both descriptions above apply. The block is
ready when fetch_ready rises. The first ring packet taken after ring_rst_n
rises is the one sampled at the third rising edge of ring_clk.

11. Requests that meet
======================

The following table gives the outcome wherever two requests can meet on one
address or resource.

.. table:: Conflicts and their outcomes

   ======================================= ===============================================
   Requests                                Outcome
   ======================================= ===============================================
   fill and fetch of one line, same edge   the block decodes serially from cleared marks
   fill, then fetch of the line one edge   the block decodes serially from cleared marks
   later
   fetch of a line, then fill one edge     order is free: the block uses its old marks or
   later                                   the cleared ones, and its rewrite is cancelled
   fill against a pending rewrite of the   the rewrite is cancelled if its block was
   same line                               accepted before the fill's edge
   rewrite against fetch read of the same  the read goes first; the write takes the read
   SRAM                                    slot left by dropping fetch_ready for one
                                           cycle; no block is lost
   restart raised and fetch_flush at the   fetch_flush wins; restart_valid stays 0
   same edge
   redirected block of another address     the block is dropped and the restart stays
   while a restart is pending              pending
   redirected block at restart_addr        the block is dropped and the restart stays
   without fetch_restart_reply while a     pending
   restart is pending
   fetch_restart_reply on a block of       the block is dropped and the restart stays
   another address                         pending
   fetch_flush and a block accepted at     the block is kept as the first block of the
   the same edge                           new stream and answers no restart
   unmarked whole instruction waiting      order is free: a restart for a missing mark,
   for bytes, and a block that gives it    or the block's end mark issues it and the
   an end mark                             length check raises a wrong mark
   unmarked whole instruction waiting      order is free: the instruction is dropped
   for bytes, and a redirected block       with the old stream, or a restart at its
                                           address comes first
   fetch_flush while a restart is pending  the restart is cancelled after that edge
   rst_n falling in a cycle with           fetch_ready falls at once, so no block is
   fetch_ready high                        accepted at the next edge
   credit_return with no credit            ignored and counted as a protocol error
   outstanding
   no credit held                          no slot group is presented until a credit
                                           returns
   counter clear then read                 0 or a count of events after the clear
   two or more clears of one counter in    0 or a count of events after the last clear,
   quick succession, then read             whatever snapshot was in flight
   CONFIG write then core reset            the core requests CONFIG again and uses, when
                                           fetch_ready rises, the CONFIG written four or
                                           more ring_clk cycles before, and a later write
                                           takes effect as Section 9.2 gives
   CONFIG write then ring reset            CONFIG and the core's copy return to 32'h3
   ======================================= ===============================================

12. Hand-off views
==================

``make all`` writes the hand-off views from the routed database: the GDS,
the routed DEF and netlist, the SPEF, the abstract, a timing view for each of
SS, TT and FF, the constraints of both modes and the scan chain list. The
integration notes (Maladeta-ILD Integration Notes, Section 9) list each view
with its content and the check that reads it, and give the pin positions,
the insertion delay by corner and the boundary timing that the views carry.
The SRAM's Liberty is typical only and is used at every corner (derated in
the constraints), so timing through the memories in every view is an
estimate.
