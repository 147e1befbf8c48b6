===================
Pawpaw-FDM pipeline
===================

The lclk pipeline takes one 512-bit beat a cycle from the link layer and
delivers its contents to the north streams and to the two channel queues. It
is one chain of registers under a single registered stall: the input register
and header stage on the ungated ingress branch, then the slot decode register,
then the storage of reassembly and egress, each on its own gated branch. When
the stall is high, every stage ahead of the storage holds its beat, while the
storage keeps draining. The units are ``fdm_ingress``, ``fdm_decode``,
``fdm_reasm`` and ``fdm_egress``, with the common pieces ``fdm_hdr_fifo``,
``fdm_out_buffer`` and ``fdm_credit``.

Stages
======

Edges are counted as in the interface document, from the edge that takes the
beat holding a message's last slot (edge 0). The table follows an M2S Req
through a pipeline that is not stalled.

====  ==================  ===================================================
edge  unit                what is registered
====  ==================  ===================================================
0     ingress             input register: the beat, its valid and first bits
1     ingress             header stage: the beat, its number in the flit and
                          its destination (cache-mem or CXL.io); the enable
                          flops take the wake for that destination
2     slot decode         decode register: the beat with stage A's results,
                          which are the slot kinds, each header's FIFO bank
                          and each data slot's line quarter; CXL.io beats
                          enter the egress output buffer instead
3     reassembly, egress  stage B's lane muxes write the headers into their
                          FIFOs or class queues and the data slots into a
                          line buffer or the H2D Data queue
4     reassembly, egress  channel output register loads the FIFO head; a
                          north queue moves its head into its output buffer
5     queue write         the channel queue takes the entry into its staging
                          registers
6     queue write         the queue's write pointer advances
====  ==================  ===================================================

An RwD usually closes in the beat of edge 0 with its header already at the head
of its channel FIFO. Its channel output register then loads at edge 3, straight
from the quarter lanes, and the queue takes it at edge 4 and commits both rows
by edge 6. The interface document's bound of edge 9 therefore leaves three
edges for headers queued ahead of it in the same channel FIFO. The bench's
latency run measured at most 10.9 ns from edge 0 to ``mcN_valid``, against
16.5 ns.

The north streams are offered in the cycle after their output buffer is
loaded: CXL.io beats from cycle 2, H2D Req and Rsp headers from cycle 4, and
the lower half of an H2D Data line from cycle 4 with the upper half behind it.

Units
=====

Ingress
-------

The input register takes a beat on every edge at which the stall is low, so a
beat offered while ``link_rx_ready`` rises waits there and needs no skid. The
flit type comes from slot 0 of beat 0 and is held for beats 1 to 3. Idle and
reserved flits stop at the input register, where the flit counters see them.
Cache-mem and CXL.io beats move into the header stage.

The enable flops for slot decode and egress take the wake on edge 1 from the
beat in the input register, so that a region's first clock edge is edge 2.
Both flops, and a third that only carries the reset, are set while the domain
is in reset, so every region is clocked through it.

The credit unit keeps, for each class, the count of freed entries not yet paid
back to the link partner, and returns up to seven of them a cycle on
``link_crd_*``. H2D credits come from the egress output buffers, and M2S
credits from each queue's freed and flush-dropped counts. The count of a class
never exceeds its grant, which an assertion checks.

Slot decode
-----------

Stage A reads the beat in the header stage. A slot of a cache-mem flit is a
data slot if the carried count says the open line still owes it data, and is
otherwise a header. The first header in the beat with data (H2D Data or M2S
RwD) opens a line, and the message slots after it in the beat are that line's
data. Slot 0 of beat 0 and slot 3 of beat 3 are skipped and do not count as
data. The carried count and the class of the open line are the only state that
crosses beats, and they are updated only by cache-mem beats, so a line
continues across any number of idle or CXL.io flits. Because a header with data
is followed by four data slots, a beat opens at most one line, closes at most
one, and the quarters of the two never collide.

Stage A also steers every M2S header to channel ``addr[b]`` with the live
interleave select, ranks the headers of each destination within the beat, and
adds that destination's write pointer (modulo four) to get the FIFO bank of
each header. For example, with channel 0's FIFO pointer at 3, two channel-0
headers in slots 1 and 3 go to banks 3 and 0.

Stage B holds the beat with these selects as one-hot fields, so its lane muxes
are AND-OR trees of one level of select: four bank lanes for each of channel 0,
channel 1, H2D Req and H2D Rsp, one H2D Data header lane and four line-quarter
lanes. The message counters are counted from stage B when the beat is written.

Reassembly
----------

Each channel has an eight-entry header FIFO in four banks. Entry ``n`` lives in
bank ``n mod 4``, so stage B's lanes write up to four headers in one edge with
no mux at the FIFO. Each header carries the tag of the line buffer taken by the
beat, which only an RwD uses.

An RwD line is rebuilt in one of ``LINE_BUFFERS`` line buffers, taken when
stage B writes the beat that opens the line and released when the line leaves
in its channel output register. A channel output register loads the FIFO head
when it is empty or being taken, and an RwD head only once its line is
complete. When the line closes in the beat being written and its header is
already at the head, the register takes the closing quarters from the lanes
and the rest from the buffer, which releases the buffer one edge earlier. Lines
close in the order they open, so quarter 3 always closes the open line.

The channel output registers are placed beside their queues and drive the
queue's entry stream. An M2S Req is one entry. An RwD is one entry with its
line, and the queue takes at most one RwD every second cycle.

Egress
------

CXL.io beats go from the header stage into a three-entry output buffer. The
H2D Req and H2D Rsp classes each have an eight-entry four-bank queue like the
channel FIFOs, followed by a two-entry output buffer. H2D Data lines are rebuilt
in place in a six-entry queue of header and line, and each line leaves as two
half-line transfers.

Every output buffer samples its ready input into one flop. The transfer at an
edge is therefore known only in the next cycle, and until the entries shift on
the following edge the port shows the second entry in place of the first. The
port outputs come through one 2:1 mux after the entry flops.

Flow control
============

The stall is computed from the state after the coming edge and registered, so
it freezes the edge after that. Each source therefore asks for the stall while
one more beat would not fit. The stall flop is copied five times on the
ungated branch: one drives ``link_rx_ready`` and one serves each of ingress,
slot decode, reassembly and egress.

=====================  ========  ============================================
source                 size      the stall is requested when
=====================  ========  ============================================
channel header FIFO    8         its fill after the coming edge exceeds 4
line buffers           2         the beat that stage B will hold next opens
                                 an RwD line and no buffer is free after the
                                 coming edge
CXL.io output buffer   3         its level plus the beat being pushed is 3
=====================  ========  ============================================

The three-entry CXL.io buffer is the least that runs at one beat a cycle. The
stall decision for a beat is made two edges before it arrives, without the
ready of the cycle between, so one entry is on show, one arrives, and one more
must be free.

The H2D queues never request the stall. Each holds the whole credit grant of
its class, so a message always finds room even when its ready stays low. The
same holds for the channel queues. A channel queue that is flushing, or that
is writing the second row of an RwD, holds ``entry_ready`` low. The channel
output register then waits, and the channel FIFO fills until it requests the
stall.

A beat that only continues the open line never stalls. With one line buffer,
a beat that closes one RwD line and opens the next would need two buffers at
once and wait for ever, so ``LINE_BUFFERS`` must be 2 or 3.

Regions
=======

Each gated region's enable is an OR of flop outputs, registered terms from the
enable flops and live terms from the region's own busy flag and the valid flags
of the registers that feed it.

=============  ================================  =================================
region         holds                             enable
=============  ================================  =================================
ingress        input register, header stage,     always clocked
               enable flops, stall copies,
               credit unit
slot decode    decode register, carried count,   wake from a cache-mem beat,
               FIFO bank pointers                decode register valid, header
                                                 stage cache-mem valid
reassembly     channel FIFOs, line buffers,      reset flop, FIFOs or output
               channel output registers          registers not empty, decode
                                                 register holds reassembly work
queue write N  queue staging and write pointer   reset flop, channel N output
                                                 register valid, queue wake
egress         CXL.io buffer, H2D queues,        wake from a CXL.io beat, any
               output buffers                    queue or buffer not empty,
                                                 header stage CXL.io valid,
                                                 decode register holds egress
                                                 work
=============  ================================  =================================

A line that stays open across idle flits keeps no region awake by itself. Its
buffer only changes when the next cache-mem beat arrives, which wakes slot
decode and then reassembly or egress one edge ahead of its data.

Storage
=======

========================  =============  =========  ============
storage                   entries        bits       region
========================  =============  =========  ============
input register            1 beat         514        ingress
header stage              1 beat         516        ingress
decode register           1 beat         about 630  slot decode
channel header FIFO       8 per channel  129        reassembly
line buffer               2              512        reassembly
channel output register   1 per channel  641        reassembly
CXL.io output buffer      3              514        egress
H2D Req, H2D Rsp queue    8 each         128        egress
H2D Req, H2D Rsp buffer   2 each         128        egress
H2D Data queue            6              640        egress
H2D Data buffer           2              386        egress
========================  =============  =========  ============

Load
====

A cache-mem flit carries 14 message slots. With the five classes in equal
numbers a message takes 2.6 slots on average, so a flit carries 5.4 messages,
1.08 of each class. With a share ``f`` of CXL.io flits and one flit every four
cycles, each class arrives at 0.27(1 - f) messages a cycle, and each channel
gets half of the M2S messages. The table gives each path's load against its
rate for ``f`` = 0 and ``f`` = 0.5, which is close to the bench's workload run.

============================  ===================  ========  ========
path                          rate a cycle         f = 0     f = 0.5
============================  ===================  ========  ========
flit input                    one beat             100%      100%
``io_``                       one beat             0%        50%
``cache_req_``                one header           27%       13%
``cache_rsp_``                one header           27%       13%
``cache_data_``               one half-line        54%       27%
channel N headers             one header           27%       13%
channel N data                one half-line        27%       13%
channel N entry stream        Req 1, RwD 2 cycles  40%       20%
``mcN_`` port                 one transfer (mclk)  51%       25%
============================  ===================  ========  ========

The bench's workload run reported io 46%, cache_req 14%, cache_rsp 15%,
cache_data 29% and 13 to 16% for each channel's headers and data, and
4.00 lclk per flit. The last row counts in mclk cycles, 1.25 times as long as
an lclk cycle.

Line buffer count
=================

The line buffers are the one storage that the credit grants do not bound, so
their count sets the stall rate on streams of writes. A completed line waits in
its buffer while the output register of its channel is busy, for instance with
the RwD before it, which the queue takes every second cycle. Runs of 3,000
flits with every ready high, two or three seeds each, gave these lclk cycles
per flit:

=====================================  ==================  ==================
traffic                                ``LINE_BUFFERS`` 2  ``LINE_BUFFERS`` 3
=====================================  ==================  ==================
equal classes, 10% CXL.io flits        4.000 to 4.003      4.000
equal classes, no CXL.io flits         4.002 to 4.003      4.000
RwD only, random channels, 40% CXL.io  4.033 to 4.034      4.000 to 4.002
RwD only, random channels              4.11 to 4.13        4.014 to 4.020
=====================================  ==================  ==================

With two buffers the workload keeps a few stall cycles in ten thousand, which
round to 4.00. A stream of RwD alone loads each channel's entry stream to 70%
and its ``mcN_`` port to 88%, above the 80% that the interface document allows.

Resets and special cases
========================

An lclk reset clears every valid flag, pointer and count in the pipeline, so
the messages inside are dropped. The stall copies reset to 1, which holds
``link_rx_ready`` low until the cycle after the domain leaves reset.
``STALL_CYCLES`` counts the cycles in which ``link_rx_ready`` is low and the
domain is out of reset, so it reads 1 after a reset with no traffic.

The interleave select is read only in stage A. A change is applied only when
no M2S header is in stage A, in the decode register, in a channel FIFO or in
a channel output register and both queues are empty, which is the memory busy
flag given to the register bank. Headers still in the input register or the
header stage are steered after the change, with the new select, so they cannot
pass an older message to the same address.

A reserved format code is counted in ``MALFORMED`` and the slot is skipped. An
empty slot is skipped without a count. Neither touches the carried count.
