=====================
Pawpaw-FDM interface
=====================

Pawpaw-FDM takes 256-byte flits from the link layer of one CXL x8 port and
sends their contents to four places: CXL.io flits north to the transaction
layer, H2D cache messages north to the coherency agent on one stream per
class, and M2S memory requests east to two memory controllers, each on its own
clock. Registers and counters sit behind a 32-bit AHB-Lite slave on the south
edge. This document defines what is seen at the ports and registers, and is
the reference for the testbench and the reference model.

Every stream is a valid/ready interface. A transfer happens on a rising edge
of the stream's clock when valid and ready are both high. Once valid is high
it stays high, with the other outputs of the stream unchanged, until the
transfer happens. The block holds every output valid low while the domain
that drives it is in reset. The other outputs of a stream, ``first`` and
``last`` included, carry meaning only while its valid is high, and may be
unknown after reset until the first transfer.

Ports
=====

Clocks and resets
-----------------

================  ===  ===========================================================
port              dir  description
================  ===  ===========================================================
``lclk``          in   link clock, 900 ps (1.11 GHz)
``mclk0``         in   memory controller 0 clock, 800 MHz, asynchronous
``mclk1``         in   memory controller 1 clock, 800 MHz, asynchronous
``fclk``          in   fabric clock, 400 MHz, asynchronous, for AHB-Lite
``lclk_rst_n``    in   reset of the lclk domain, active low
``mclk0_rst_n``   in   reset of the mclk0 domain, active low
``mclk1_rst_n``   in   reset of the mclk1 domain, active low
``fclk_rst_n``    in   reset of the fclk domain, active low
================  ===  ===========================================================

Each reset may be asserted and released asynchronously. It enters its domain
through a two-flop synchronizer, and the logic behind it is reset
synchronously. A reset must be held for at least 16 cycles of its clock,
with the clock running, because the queue flush handshake is proved only for
resets that outlast a round trip through the synchronizers. The effect of
each reset alone is given under Resets.

The four resets are independent, and they may be released in any order and
at any distance from each other, at power-up as later. Each domain runs
normally from its own release. What it needs from a domain still in reset
waits or is refused: a message for a channel whose mclk is in reset waits
for the flush, and an access to an lclk register while lclk is in reset gets
ERROR.

Because the reset takes two edges to pass the synchronizer, the logic is in
reset from the third rising edge of its clock after the reset pin falls. At
power-up the flops hold arbitrary values, so until that edge the domain's
outputs are undefined (a valid may be high) and nothing offered to it may
be assumed taken. In mid-traffic the two edges before that still behave as
in normal operation.

West edge, lclk
---------------

=======================  ===  =====================================================
port                     dir  description
=======================  ===  =====================================================
``link_rx_valid``        in   a beat is offered
``link_rx_first``        in   the beat is beat 0 of a flit
``link_rx_data[511:0]``  in   the beat
``link_rx_ready``        out  the block takes the beat on this edge if valid
``link_crd_h2d_req``     out  H2D Req credits returned in this cycle (0 to 7)
``link_crd_h2d_rsp``     out  H2D Rsp credits returned in this cycle
``link_crd_h2d_data``    out  H2D Data credits returned in this cycle
``link_crd_m2s_req``     out  M2S Req credits returned in this cycle
``link_crd_m2s_rwd``     out  M2S RwD credits returned in this cycle
=======================  ===  =====================================================

The credit fields are three bits wide and come from registers. A value of N
in a cycle returns N credits of that class. They are 0 during an lclk reset.

North edge, lclk
----------------

=========================  ===  ==================================================
port                       dir  description
=========================  ===  ==================================================
``io_valid``               out  a CXL.io beat is offered
``io_first``               out  beat 0 of a flit
``io_last``                out  beat 3 of a flit
``io_data[511:0]``         out  the beat, as it arrived
``io_ready``               in   the transaction layer takes the beat
``cache_req_valid``        out  an H2D Req header is offered
``cache_req_hdr[127:0]``   out  the header slot
``cache_req_ready``        in   the coherency agent takes it
``cache_rsp_valid``        out  an H2D Rsp header is offered
``cache_rsp_hdr[127:0]``   out  the header slot
``cache_rsp_ready``        in   the coherency agent takes it
``cache_data_valid``       out  half of an H2D Data line is offered
``cache_data_first``       out  the lower half, bytes 0 to 31
``cache_data_last``        out  the upper half, bytes 32 to 63
``cache_data_hdr[127:0]``  out  the H2D Data header slot, on both halves
``cache_data[255:0]``      out  the half-line
``cache_data_ready``       in   the coherency agent takes it
=========================  ===  ==================================================

The three cache streams are independent: a low ready on one of them never
holds back another, and never holds back the flit input, as long as the link
partner keeps to its credits. The CXL.io stream has no credits, so a low
``io_ready`` can fill the egress buffer and then hold ``link_rx_ready`` low.

East edge, mclk0 and mclk1
--------------------------

Channel 0 uses the ``mc0_`` ports on ``mclk0`` and channel 1 the ``mc1_``
ports on ``mclk1``. Both are alike.

=====================  ===  ======================================================
port                   dir  description
=====================  ===  ======================================================
``mcN_valid``          out  a transfer is offered
``mcN_first``          out  the transfer carries the header (M2S Req, or RwD beat 0)
``mcN_last``           out  the last transfer of the message
``mcN_hdr[127:0]``     out  the header slot, on every transfer of the message
``mcN_data[255:0]``    out  RwD: beat 0 bytes 0 to 31, beat 1 bytes 32 to 63; Req: 0
``mcN_ready``          in   the memory controller takes the transfer
=====================  ===  ======================================================

An M2S Req is one transfer with ``mcN_first`` and ``mcN_last`` both high. An
M2S RwD is two transfers, the first with ``mcN_first`` and the second with
``mcN_last``. No other message is sent between them.

South edge, fclk
----------------

====================  ===  ========================================================
port                  dir  description
====================  ===  ========================================================
``ahb_hsel``          in   slave select
``ahb_haddr[11:0]``   in   byte address
``ahb_htrans[1:0]``   in   transfer type; NONSEQ and SEQ start a transfer
``ahb_hwrite``        in   write
``ahb_hsize[2:0]``    in   size; only 2 (32 bits) is legal
``ahb_hwdata[31:0]``  in   write data, in the data phase
``ahb_hready``        in   the bus is ready; an address phase is taken with it high
``ahb_hrdata[31:0]``  out  read data
``ahb_hreadyout``     out  this slave ends its data phase
``ahb_hresp``         out  0 OKAY, 1 ERROR
====================  ===  ========================================================

Test
----

==================  ===  ========================================================
port                dir  description
==================  ===  ========================================================
``scan_en``         in   scan shift enable; 0 in functional mode
``scan_in[15:0]``   in   scan chain inputs
``scan_out[15:0]``  out  scan chain outputs; 0 until the chains are stitched
==================  ===  ========================================================

Flits
=====

A flit is four beats of 512 bits, beat 0 first, and each transfer on the flit
input carries one beat. ``link_rx_first`` is high on beat 0 and low on beats 1
to 3. The link layer keeps to this framing. A flit holds sixteen 16-byte slots,
and beat k carries slots 4k to 4k+3, slot s in bits ``128*(s mod 4)`` and up.

Slot 0 is the flit header. Its bits [1:0] give the flit type. Slot 15 is the
CRC and FEC trailer, already checked by the link layer, and is ignored.

======  ===========  ============================================================
type    name         handling
======  ===========  ============================================================
0       idle         dropped, counted
1       CXL.io       all four beats go north on the ``io_`` stream, unchanged
2       cache-mem    slots 1 to 14 are decoded as messages
3       reserved     dropped like an idle flit, counted as a bad flit
======  ===========  ============================================================

Messages
--------

In a cache-mem flit, each of slots 1 to 14 either starts a message, carries
data of an earlier message, or is empty. A slot that starts a message holds
the message header, and the header's bits [3:0] are the format field.

======  ============  ===========  ========================================
format  class         data slots   destination
======  ============  ===========  ========================================
0       empty slot    0            none; the slot is ignored
1       H2D Req       0            ``cache_req_`` stream
2       H2D Rsp       0            ``cache_rsp_`` stream
3       H2D Data      4            ``cache_data_`` stream
4       M2S Req       0            channel queue by interleave
5       M2S RwD       4            channel queue by interleave
6-15    reserved      0            dropped, counted as malformed
======  ============  ===========  ========================================

An H2D Data or M2S RwD header is followed by four data slots that carry the
64-byte line, bytes 0 to 15 first. Byte k of a slot is in its bits 8k+7 to
8k, and a half-line on ``cache_data`` or ``mcN_data`` carries its earlier
slot in bits 127 to 0. Data slots have no format field. They are
the next four message slots in order, skipping slots 15 and 0, so a line can
continue into the next cache-mem flit. Idle and CXL.io flits between the two
parts of a line don't take part. For example, an RwD header in slot 12 has
its data in slots 13 and 14 of that flit and in slots 1 and 2 of the next
cache-mem flit, and slot 3 of that flit is read as a header.

The header slot is passed out whole, 128 bits. For M2S messages its bits
[127:64] are the byte address, and the block reads only that field and the
format field. All other header bits are opaque.

Interleave
----------

Each M2S message goes to channel ``addr[b]``, where ``b`` is the interleave
bit (6, 8 or 12) and ``addr`` is the header's address field. The bit is set by
the ``INTERLEAVE`` register and is 6 after an lclk reset. A change is only
applied when no memory message is inside the block, so one address always maps
to one channel while any message to it is in flight.

Order
-----

Each output stream carries its messages in the order in which their headers
arrived on the flit input (flit order, then slot order within a flit). This
holds for two messages to one address in one beat, which arrive on one channel
in slot order. Between different streams the order is free: for example an
M2S Req on channel 0 and a later one on channel 1 can reach their controllers
in either order, and an H2D Rsp can pass an earlier H2D Req.

CXL.io flits leave in arrival order, four beats each, with ``io_first`` on
beat 0 and ``io_last`` on beat 3.

Credits
-------

The link partner may send a message only while it holds a credit of the
message's class, and each message costs one credit, charged at its header. The
block returns a credit when the message leaves it:

==========  =============  ======================================================
class       initial grant  returned when
==========  =============  ======================================================
H2D Req     8              its transfer on ``cache_req_`` happens
H2D Rsp     8              its transfer on ``cache_rsp_`` happens
H2D Data    6              the transfer with ``cache_data_last`` happens
M2S Req     40             its memory controller takes it
M2S RwD     24             its memory controller takes the ``mcN_last`` beat
==========  =============  ======================================================

A credit is also returned for each message that a queue flush drops (see
Resets). The grant of each class is what the block can hold of that class
whatever the other classes do, so a blocked stream never makes the block lose
or refuse a message. After an lclk reset both sides start again from the
initial grants, so the link partner must be reset with the lclk domain.

While lclk runs, an H2D credit is returned within 3 lclk cycles of its
transfer, and an M2S credit within 8 lclk cycles of the controller's take or
of the 32nd lclk cycle after lclk restarts, whichever is later. With all
traffic drained and the ports idle for 40 lclk cycles, the link partner again
holds exactly the initial grant of every class.

Throughput and latency
======================

With all ready inputs high, credits available and no idle flits, the block
takes one beat in every lclk cycle, so one flit every four cycles (71.1 GB/s
at 900 ps), for any steady mix of classes in which no output path carries
more than 80% of its rate. The path rates per lclk cycle are one header and 256 bits of
data for each channel queue, one header for each of ``cache_req_`` and
``cache_rsp_``, 256 bits for ``cache_data_`` and 512 bits for ``io_``.
Random traffic has bursts above that and may stall the input a few cycles in
ten thousand (Pawpaw-FDM plan, Line buffer count).

An M2S message is written into its channel queue by the ninth lclk edge after
the edge that takes the beat holding its last slot, without contention: that
is, while ``link_rx_ready`` stays high from that edge on, no earlier message
of the same channel is still waiting to be written, and no flush is in
progress. With the queue empty and ``mcN_ready`` high, its
first transfer is offered on ``mcN_valid`` no later than 9 lclk periods plus
6 mclk periods after that edge.

Registers
=========

The registers are 32 bits wide at word addresses. Only word accesses
(``ahb_hsize`` 2) at an address that is a multiple of four are legal. An
illegal size, a misaligned address or an address not in the table gets an
ERROR response and changes nothing. A write to a read-only register is ignored
and answered OKAY. Unused bits read 0. A write to ``INTERLEAVE`` uses bits
[1:0] and ignores the rest. Read data is valid in the cycle that completes with OKAY,
and is 0 with ERROR. ERROR is the usual two-cycle response.

==========  =================  ======  ======  ===================================
address     name               access  domain  description
==========  =================  ======  ======  ===================================
0x000       ``ID``             RO      fclk    0x5046_444D
0x004       ``SCRATCH``        RW      fclk    free for software; 0 after reset
0x008       ``RESET_STATUS``   RO      fclk    bit 0: lclk in reset; bit 1: mclk0
                                               in reset; bit 2: mclk1 in reset
0x010       ``INTERLEAVE``     RW      lclk    bits [1:0]: 0 bit 6, 1 bit 8,
                                               2 bit 12; 3 is refused
0x014       ``QUEUE_STATUS``   RO      lclk    bit 0: queue 0 empty; bit 1:
                                               queue 1 empty; bit 2: memory
                                               path idle, as an ``INTERLEAVE``
                                               write needs it; bit 3: queue 0
                                               flush in progress; bit 4: queue
                                               1 flush in progress
0x020       ``FLITS``          RO      lclk    flits taken, every type
0x024       ``IDLE_FLITS``     RO      lclk    idle flits
0x028       ``IO_FLITS``       RO      lclk    CXL.io flits
0x02C       ``CM_FLITS``       RO      lclk    cache-mem flits
0x030       ``H2D_REQ``        RO      lclk    H2D Req messages taken
0x034       ``H2D_RSP``        RO      lclk    H2D Rsp messages taken
0x038       ``H2D_DATA``       RO      lclk    H2D Data messages taken
0x03C       ``M2S_REQ``        RO      lclk    M2S Req messages taken
0x040       ``M2S_RWD``        RO      lclk    M2S RwD messages taken
0x044       ``MALFORMED``      RO      lclk    message slots with a reserved
                                               format code
0x048       ``BAD_FLITS``      RO      lclk    flits of the reserved type
0x04C       ``FLUSH_DROPPED``  RO      lclk    queue entries dropped by flushes
                                               after an mclk reset
0x050       ``STALL_CYCLES``   RO      lclk    cycles with ``link_rx_ready`` low
                                               outside reset
==========  =================  ======  ======  ===================================

The counters count up by one for each event and wrap at 2^32. An lclk reset
clears them. A message is counted when its header is decoded, so a message
that a flush drops later stays counted. A flit is counted from its beat 0, as
a message is from its header.

The fclk registers answer with no wait state. An access to an lclk register is
passed to lclk by a request and acknowledge handshake and completes with wait
states, within 12 fclk cycles while lclk runs outside reset. Reads return the value when lclk takes
the request, so a counter is read as one consistent 32-bit value.

Interleave change
-----------------

A write of 0, 1 or 2 to ``INTERLEAVE`` is checked and applied by lclk in one
cycle. It is applied, and answered OKAY, only if both queues are empty and no
memory message has been steered to a channel without being written into its
queue in that cycle. A message that is still ahead of the slot decode is
steered by the new value, so the change can't split the messages to one
address between the channels. Otherwise it is refused: the select keeps its value and the write is
answered ERROR. A write of 3 is always refused. Reads return the live value.
Bit 2 of ``QUEUE_STATUS`` is high exactly when a write made in that cycle
would be applied: both queues empty and no memory message steered but
unwritten.
For verification: with a memory message still in a queue (for example with
``mc0_ready`` held low) a write must be refused, and so must a write made
while a memory message has passed the slot decode but is not yet written into
its queue. After 40 lclk cycles with no memory traffic and both controllers
ready it must be applied. Between those, either outcome is correct.

Flush in progress
-----------------

Bits 3 and 4 of ``QUEUE_STATUS`` show a flush of queue 0 and queue 1 as the
lclk side of the queue sees it. Bit N is high in every lclk cycle in which the
lclk side of queue N's flush handshake is not in its running state, or sees
the mclk side's flush request. Like bits 0 to 2, a read returns the value in
the cycle in which lclk takes the request, and a write to the register is
ignored. Releases 1.0 to 1.2 read both bits as 0.

Software that resets a memory controller waits for bit N to fall before it
reads ``FLUSH_DROPPED`` as final, because the count of a flush is complete
only once the flush has ended on the lclk side. ``RESET_STATUS`` is no help
here, since its flag falls when the reset ends and the flush ends a few
cycles of both clocks later.

The bits follow the resets as below. Between the bounds of the table a read
may show either value, because each bound adds the synchronizers and the
handshake steps of the two clocks.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - case
     - value of bit N
   * - no reset
     - 0, for a read whose address phase starts 32 cycles of both lclk and
       mclkN or more after ``lclk_rst_n`` and ``mcN_rst_n`` were last
       released, and 32 cycles of both lclk and mclkN after a transfer that
       was offered on ``mcN_`` when lclk was last reset has been taken
       (lclk reset)
   * - ``mcN_rst_n`` low
     - 1, for a read whose address phase starts 10 mclkN cycles and 4 lclk
       cycles or more after ``mcN_rst_n`` fell, and that completes while
       ``mcN_rst_n`` is still low
   * - after ``mcN_rst_n`` rises
     - 1 until the flush has ended on the lclk side, then 0 (no-reset row)
   * - ``lclk_rst_n`` low
     - both bits are 1 inside lclk, but the access is answered ERROR with
       read data 0 (Accesses while lclk is unavailable)
   * - after ``lclk_rst_n`` rises
     - both bits are 1 until the lclk side's own flush of each queue has
       ended, so the first access after an lclk reset may see them set,
       then 0 (no-reset row)

Accesses while lclk is unavailable
----------------------------------

An access to an lclk register while lclk is in reset, as the synchronized
flag in ``RESET_STATUS`` shows, is answered ERROR at once. If lclk does not
acknowledge within 64 fclk cycles (a stopped clock), the access ends with
ERROR. The request is then left up until lclk acknowledges it, so a
timed-out write can still take effect later, and software must read the
register back. That late acknowledge is discarded, and until it arrives every
further access to an lclk register is answered ERROR at once.

Resets
======

lclk reset
----------

From the edge at which the reset reaches the logic until its synchronizer
releases the domain, ``link_rx_ready``, ``io_valid`` and the three
``cache_*_valid`` are low and the credit fields are 0. Every message inside the lclk pipeline is dropped,
the counters clear, and ``INTERLEAVE`` returns to bit 6. Both queues are
flushed. A memory controller that has taken beat 0 of an RwD still gets its
beat 1. Until the read side sees the flush, no later than 5 lclk and 5 mclkN
cycles after ``lclk_rst_n`` falls, it may also offer further entries written
before the reset, in order. They return no credit. The port then goes idle
until the flush ends. The entries that the
flush drops are not counted in ``FLUSH_DROPPED``, which the reset clears. The
link partner must be reset too, and both start from the initial grants.

The first beat may be offered in the first cycle after ``lclk_rst_n`` rises.
``link_rx_ready`` rises within four lclk cycles, and from then on the block
runs as after power-up.

mclk reset
----------

From the edge at which the reset reaches the logic until its synchronizer
releases the domain, ``mcN_valid`` is low. Queue N is flushed as a
unit: every entry that has been written into it and not read is dropped, its
credit is returned, and ``FLUSH_DROPPED`` counts it. Messages for channel N
that are still on their way through the lclk pipeline wait, and are written
once the flush ends, so the flit input keeps running except for a stall while
they wait. A message whose last slot is taken 6 mclkN and 6 lclk cycles or
more after ``mcN_rst_n`` falls waits, and that flush never drops it. Channel N's stream after the reset therefore continues with a
later message than the last one delivered, and the messages in between are
dropped, each returning its credit once. The other channel and the north
streams are not affected.

A flush ends once both sides of the queue have seen it, with a four-phase
handshake across the two clocks, and takes a few cycles of both clocks after
the reset is released. It also completes when no traffic is flowing.

fclk reset
----------

From the edge at which the reset reaches the logic until its synchronizer
releases the domain, ``SCRATCH`` is 0 and any access in progress is abandoned. Traffic, the
counters and ``INTERLEAVE`` are not affected. ``ahb_hreadyout`` is high in
reset, except for an ERROR response: a transfer whose address phase is taken
while the fclk domain is in reset, or whose data phase is cut off by the
reset, is answered ERROR, so a write is never lost with OKAY. It also ends a
pending request (Accesses while lclk is unavailable), so later lclk accesses
are served again, or time out while lclk is stopped.

Collisions and races
====================

Two requests can meet on one address, one resource or in one cycle. The
table gives the outcome of each such case, or says that the order is free.
Where a section above already fixes the rule, the table names it.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - case
     - outcome
   * - M2S messages to one line
     - A line is 64 bytes and the interleave bit is bit 6 or above, so every
       address in a line maps to one channel. Messages to one line reach that
       controller in the order of their headers on the flit input, whatever
       their classes, so an RwD followed by a Req to its line arrives write
       first. Nothing merges or drops them (Order).
   * - two messages in one beat
     - Messages of one stream leave in slot order, two M2S messages to one
       address included (Order). Messages of different streams are
       independent. For example an H2D Req in slot 5 and an H2D Rsp in slot
       6 of one beat can leave in either order, while two H2D Reqs of one
       beat leave in slot order.
   * - ``INTERLEAVE`` write against M2S messages in flight
     - Fixed under Interleave change. The select never changes while a
       memory message is in the block, so the messages to one address never
       split between the channels.
   * - lclk reset against a beat on the flit input
     - No beat is taken from the edge at which the reset reaches the logic,
       and a beat taken on the two edges before is dropped with the
       pipeline. A flit cut short by the reset is lost, and the link partner,
       which is reset with the block, starts again with beat 0 of a flit.
   * - lclk reset against a north transfer
     - The transfer can still happen on the two edges before the reset
       reaches the logic. From then on valid is low, and the message is
       dropped with the rest of the lclk pipeline.
   * - lclk reset against a transfer on ``mcN_``
     - A transfer offered before the reset stays offered, unchanged, until
       the controller takes it, because the mclk domain is not reset. Beat 1
       of an RwD follows its beat 0. Until the read side sees the flush, no
       later than 5 lclk and 5 mclkN cycles after ``lclk_rst_n`` falls, it
       may also offer further entries written before the reset, in order.
       They return no credit. Then the port is idle until the flush ends
       (lclk reset).
   * - lclk reset against an access to an lclk register
     - An access in progress ends in ERROR, or in OKAY with the value from
       before the reset if lclk served it first. One that ends in ERROR has
       no effect. While ``RESET_STATUS`` shows the reset, an access gets ERROR
       at once (Accesses while lclk is unavailable).
   * - mclk reset against a transfer on ``mcN_``
     - ``mcN_valid`` falls once the reset reaches the logic. A transfer that
       has not been taken by then is dropped with the queue, and so is beat 1
       of an RwD whose beat 0 was taken (mclk reset).
   * - mclk reset against the other ports
     - The flit input keeps running, with a stall while a message for
       channel N waits for the flush. The other channel and the north
       streams go on unchanged (mclk reset).
   * - fclk reset against an AHB access
     - An access whose data phase the reset cuts off, or whose address
       phase is taken in reset, ends in ERROR (fclk reset). An lclk register
       write cut off once its request has gone to lclk may still be applied,
       so software must read the register back, as after a timeout.
   * - fclk reset against the other ports
     - Traffic on every stream goes on unchanged.
   * - ``RESET_STATUS`` read as a reset starts or ends
     - Each flag follows its pin through two edges of its own clock and two
       of fclk, so a read in between can show either value.

Malformed content
=================

A reserved flit type is dropped like an idle flit and counted in
``BAD_FLITS``. A message slot with a reserved format code is skipped and
counted in ``MALFORMED``. The slot after it is decoded as usual, and no
credit is charged or returned for it. Framing errors on ``link_rx_first`` are
outside this interface.
