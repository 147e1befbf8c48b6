==============
Channel queues
==============

Each memory channel has one queue, ``u_queue0`` on ``mclk0`` and
``u_queue1`` on ``mclk1``. A queue holds 64 M2S messages, each a 128-bit
header and, for an RwD, a 64-byte line. It is written on lclk by the queue
write region (``u_write``) and read on the channel's mclk by ``u_read``, and
the only signals that pass between the two are two Gray pointers and the six
flush handshake flags. Both halves share six two-clock macros.

Storage
=======

A header is one 128-bit row across the two header macros, and a line is two
256-bit rows across the four data macros, at row ``2 * entry + beat``. Entry
``e`` therefore lives in header row ``e`` and data rows ``2e`` and ``2e + 1``.
A Req writes no data row, and the read side sends zeros in its place.

===================  ======================  =====  ======================
instance             macro                   rows   holds
===================  ======================  =====  ======================
``u_hdr_sram_0``     ``fakeregfile_64x64``   64     header bits 63 to 0
``u_hdr_sram_1``     ``fakeregfile_64x64``   64     header bits 127 to 64
``u_data_sram_0``    ``fakeregfile_128x64``  128    line bits 63 to 0 of a beat
``u_data_sram_1``    ``fakeregfile_128x64``  128    bits 127 to 64
``u_data_sram_2``    ``fakeregfile_128x64``  128    bits 191 to 128
``u_data_sram_3``    ``fakeregfile_128x64``  128    bits 255 to 192
===================  ======================  =====  ======================

The write ports are clocked by the queue write region's gated lclk and the
read ports by mclk. The write mask is tied to all ones, so a write replaces
the word.

Write side
==========

The entry stream is a valid/ready interface on the gated clock ``wclk``. An
entry taken on edge 0 sits in staging registers beside the macros during the
next cycle. On edge 1 the header row and data row 0 are written, and for an
RwD data row 1 follows on edge 2. To keep the staging small, beat 1 waits in
the upper half of the staging and moves down to the lower half on edge 1, so
the macros always write from the lower half.

The write pointer advances on the edge that writes an entry's last row, so
it becomes visible one lclk edge after the take for a Req and two for an RwD.
Entries commit in order, at most one per cycle, and the 7-bit Gray copy of the
pointer is the only thing the read side sees. An RTL assertion checks that it
changes at most one bit per edge outside a flush.

``entry_ready`` is a flop on the ungated lclk. It falls for one cycle after an
RwD is taken (the macros are busy with row 1), while 64 entries are
outstanding, and during a flush. A Req can therefore be taken every cycle and
an RwD every second cycle. With credits obeyed the queue never fills, because
the M2S grants add up to 64.

Credit return
-------------

The ungated lclk part keeps a class bit per entry, written with the header
row, and counts the entries outstanding per class. An entry is outstanding
from its take until the read pointer, synchronized into lclk, has passed it.
Each cycle it compares the synchronized read pointer with its own freed
pointer, takes up to two entries, looks up their class bits and reports them
on ``freed_req`` and ``freed_rwd`` on the next edge. The read side moves its
pointer at most once per mclk cycle, so two per lclk cycle is always enough.

``empty`` is high when no entry is outstanding. It feeds the interleave check,
and because an entry stays outstanding until its credit is returned, a queue
reads as empty only after the controller has taken the last beat and the
pointer has crossed back.

Read side
=========

The read side fetches one macro row per mclk cycle. A fetch of beat 0 reads the
header row and data row ``2e``. The macro outputs hold the row until it moves
on, and act as a pipeline stage of their own. When the row is beat 0 of an RwD
(format field 5 in the header), the next fetch is data row ``2e + 1`` of the
same entry, while the header macros keep their output. Entries are fetched while
the fetch pointer differs from the synchronized write pointer.

From the macro outputs a row moves into one of two output banks (header, data,
first and last flags). The banks are the east-edge output registers and load
through their own clock gates on mclk, one for each bank's header half and one
for its data half. A Req does not load the data half, and the output mux
sends zeros for it.

``mc_ready`` goes into one flop, ``ready_seen``. A transfer on edge N is
therefore known only in the cycle after it, when ``shown`` (the registered
``mc_valid``) and ``ready_seen`` are both high. The bank that was taken still
holds its entry in that cycle, so the output mux moves straight to the other
bank, and the taken bank is freed on the following edge. With both banks and
the macro outputs in use, the port sustains one transfer per mclk cycle.

The read pointer counts entries whose last transfer the controller has taken.
It moves one edge after that transfer and is the pointer that frees the entry
for the write side and returns its credit.

Latency
-------

Counting mclk edges from the one on which the first synchronizer stage
captures a new write pointer, with the queue empty and ``mc_ready`` high:

====  ===================================================
edge  event
====  ===================================================
0     first synchronizer stage captures the pointer
1     second stage, so the entry reads as committed
2     header and data row 0 are read from the macros
3     the row loads into an output bank, ``mc_valid`` rises
====  ===================================================

The first transfer is offered three mclk periods after the pointer reaches the
synchronizer, within the six that the latency figure of the interface
document allows. The first read of a row comes at least two mclk edges after
the lclk edge that wrote it.

Flush
=====

A reset of either side flushes the queue as a unit, because a pointer that
jumps back to zero on one side would look like a run of new entries to the
other. Each side publishes its Gray pointer and three flags, each a flop of
its own: ``flush_req`` (it has started a flush), ``flush_zeroed`` (during its
own flush it has zeroed its pointer) and ``flush_ack`` (it has answered the
other side's request). The side in reset is the initiator and the other side
the responder, and a side can be both at once. The three flags cross through
``u_flush_sync`` and the pointers through ``u_read_sync`` and
``u_write_sync``, all ``fdm_sync`` instances.

Phases
------

A reset moves the initiator out of running, clears the side's acknowledge and
lowers ``flush_zeroed`` if it was up. The request rises two edges later, and
only while the other side's acknowledge reads low, so that an acknowledge left
over from an earlier flush is never taken for a new one. It may rise while the
reset is still on.

=====  =======================================  ==================================
phase  initiator                                responder
=====  =======================================  ==================================
1      raises ``flush_req``                     sees it with ``flush_zeroed``
                                                low, stops starting new work
2      waits                                    finishes what it must (below),
                                                clears its pointers and state,
                                                raises ``flush_ack`` two edges
                                                later
3      sees the acknowledge, clears its         holds its port idle
       pointers and state, raises
       ``flush_zeroed`` two edges later, then
       drops ``flush_req`` once its reset has
       ended
4      waits for the acknowledge to fall        sees the request fall, drops the
                                                acknowledge and runs
5      lowers ``flush_zeroed`` and runs         runs
=====  =======================================  ==================================

The responder answers only while it sees the request high and
``flush_zeroed`` low. A request whose sender has already zeroed its pointer is
therefore never answered a second time, for example by a responder that a
reset of its own has cleared in the middle of its answer, and the handshake
does not depend on how soon the initiator drops its request.

Each side changes its pointer at least two edges before the flag that reports
the change, and changes at most one flag per edge except on the first edge of
a reset. Where the initiator and the responder of one side would change a flag
on the same edge, the initiator waits. With every crossing bounded to one lclk
period, the other side sees the pointer no later than the flag. A reset moves
a pointer for the last time on its first edge, and the request rises two edges
later, so the pointer seen with the request is final.

A side ignores the other side's pointer from the moment it sees a request or
starts its own flush, until it runs again. The read side fetches nothing in
that time, and the credit unit counts no pointer movement.

The write responder has nothing to finish. In the cycle in which it answers
while running, the credit unit still returns the credits of the entries that
the read pointer seen with the request shows as read. On the next edge it
pulses ``drop_valid`` with the entries still outstanding per class, including
one taken on the edge of the answer, for the credit unit and the
``FLUSH_DROPPED`` counter. The read responder first completes any transfer
already offered on ``mc_valid``, and beat 1 of an RwD whose beat 0 was
offered, and offers nothing new. It answers once the port is idle.

A reset that arrives while the request is already up joins that flush, and
only the drop of the request waits for the reset to end. A reset clears the
side's own acknowledge, and the other side then simply waits for it again.
The queue write region must be clocked for its pointers to clear, so ``wake``
is high whenever the write side is not running or sees a request, which lets
a flush finish while the region would otherwise sleep.

The protocol needs each reset to outlast a round trip through the
synchronizers, so that when it ends each side sees the other's flags as they
are. The interface therefore requires every reset pin to be held for at
least 16 cycles of its clock.

Reset cases
-----------

===============  ==============================  ================================
reset            write side                      read side
===============  ==============================  ================================
lclk alone       counters, staging and credit    finishes an offered transfer and
                 outputs clear, no credits are   beat 1 of an offered RwD, then
                 returned, the flush starts      answers and drops the rest
mclk alone       answers at once, returns the    ``mc_valid`` low, banks clear,
                 credits of entries already      the flush starts
                 read, drops every other
                 outstanding entry with one
                 ``drop_valid`` pulse, holds
                 ``entry_ready`` low until the
                 flush ends
both             each side initiates and each    as for the write side
                 answers the other, so two
                 flushes run together
===============  ==============================  ================================

Entries taken after a flush start at entry 0 on both sides.

Ports
=====

=================  ====  ======  ===============================================
port               dir   clock   description
=================  ====  ======  ===============================================
``lclk``           in            ungated lclk for handshake, synchronizers and
                                 credits
``wclk``           in            the queue write region's gated lclk
``lclk_rst``       in    lclk    synchronized lclk reset
``scan_en``        in            test enable of the output bank clock gates
``entry_valid``    in    wclk    an entry is offered
``entry_hdr``      in    wclk    header slot, 128 bits
``entry_rwd``      in    wclk    1 for an RwD, which must match format field 5
``entry_line``     in    wclk    the line of an RwD, 512 bits
``entry_ready``    out   lclk    the entry is taken on this edge if valid
``wake``           out   lclk    live enable term for the region's clock gate
``empty``          out   lclk    no entry outstanding
``freed_req``      out   lclk    Req credits freed in this cycle, 0 to 2
``freed_rwd``      out   lclk    RwD credits freed in this cycle, 0 to 2
``drop_valid``     out   lclk    one pulse per flush that an mclk reset started
``drop_req``       out   lclk    Req entries dropped, valid with ``drop_valid``
``drop_rwd``       out   lclk    RwD entries dropped, valid with ``drop_valid``
``mclk``           in            the channel's clock
``mclk_rst``       in    mclk    synchronized mclk reset
``mc_*``           both  mclk    the channel port of the interface document
=================  ====  ======  ===============================================

Size
====

Synthesis of each unit alone at the slow corner gave these counts. The macro
timing view is typical only, so the figures that rest on it are estimates.

===================  ========  =====  ====================================
unit                 cells     flops  of which clocked while idle
===================  ========  =====  ====================================
queue write, one     1,937     778    about 50 on ungated lclk
queue read, one      1,373     832    58 on mclk, the banks are gated
both channels        6,620     3,220  plan: 5,000 write and 6,000 read
===================  ========  =====  ====================================

The longest lclk path runs from the synchronized read pointer through the
freed count to the outstanding counters, about 430 ps when synthesized for
speed, against a stage budget of 700 ps.
