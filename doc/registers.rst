=========
Registers
=========

The registers are split between two clocks. ``u_regs`` on fclk is the AHB-Lite
slave and holds ``ID``, ``SCRATCH`` and ``RESET_STATUS``. ``u_reg_bank`` on the
ungated lclk holds the counters, ``INTERLEAVE`` and ``QUEUE_STATUS``, because
they count and steer lclk events. An access to an lclk register travels as a
held request and acknowledge, and the slave inserts wait states until it
returns.

AHB-Lite slave
==============

An address phase is taken when ``ahb_hsel``, ``ahb_htrans[1]`` and
``ahb_hready`` are high. The slave checks size, alignment and the address map
at once and enters one of four data phase states.

=================  ==============  ============  =================================
state              ``hreadyout``   ``hresp``     entered for
=================  ==============  ============  =================================
``ok``             1               0             an fclk register, or an lclk
                                                 access that ended without error
``waiting``        0               0             an lclk register
``error_first``    0               1             illegal size, misaligned or
                                                 unmapped address, lclk in reset
                                                 or a request still pending,
                                                 timeout, refused write
``error_second``   1               1             always after ``error_first``
=================  ==============  ============  =================================

With no state active the slave shows ``hreadyout`` high and OKAY. The fclk
registers answer with no wait state. Read data comes from a mux in the ``ok``
cycle, so a read of ``SCRATCH`` right after a write to it returns the new
value. It is 0 in every other cycle.

``error_first`` and ``error_second`` have no reset. They are what answers a
transfer while fclk is in reset, so that no write is ever lost with OKAY:

- An address phase taken while the synchronized fclk reset is high, which
  covers the two cycles after the pin rises, goes to ``error_first``.
- A data phase that is in ``ok`` or ``waiting`` when the reset is first seen is
  cut. In that cycle the slave already drives the first ERROR cycle, and
  ``error_second`` follows on the next edge.

Outside these two cases ``hreadyout`` stays high in reset.

lclk handshake
==============

``reg_req`` is raised in the data phase, once the previous handshake has ended
(``reg_req`` and the synchronized acknowledge both low). The address index
(``haddr[6:2]``), the write flag and ``hwdata[1:0]`` are loaded with it and
held until the request falls. On lclk, ``reg_ack`` follows the synchronized
request one edge later, and the edge on which the request is first seen is
the access. It reads the selected register into ``reg_rdata``, or decides a
write, and sets ``reg_error``. Both hold until the next access.

When fclk sees the acknowledge it takes ``reg_rdata`` and ``reg_error``, drops
the request and completes with OKAY or ERROR. A read of an lclk register took
5 wait states in simulation. The return to zero then runs in the background,
and a following lclk access waits for it.

A request seen while lclk is in reset is acknowledged with an error and has no
effect. Each counter is sampled on the access edge, so it is read as one
32-bit value.

Timeout and a pending request
-----------------------------

A counter runs through the wait states. On the 64th the slave answers ERROR
and marks the handshake as pending. The request stays up with its data until
lclk acknowledges, so a timed-out write can still take effect later. That
acknowledge is discarded, and the request then falls. Until the acknowledge
has also fallen, every further lclk access is answered ERROR at once, while
fclk registers answer as usual. If the timeout comes before the request could
be raised (the previous acknowledge never fell), nothing is sent.

fclk reset
----------

A reset of fclk clears ``SCRATCH``, the data phase states and the request.
lclk state is untouched. A request that the reset drops may still be seen by
lclk and acted on, which is allowed because the access was answered ERROR.
Since the reset lasts at least four fclk cycles and the next request can rise
no earlier than two cycles after it ends, any acknowledge of the dropped
request has left the synchronizer before a new request rises.

Counters and controls
=====================

The event inputs are registered beside the counters, so each counter lags its
event by one lclk cycle. Every counter is 32 bits, wraps and is cleared by an
lclk reset. ``FLUSH_DROPPED`` adds the Req and RwD counts of each queue's
``drop_valid`` pulse.

``INTERLEAVE`` accepts a write of 0, 1 or 2 on the access edge only if both
queue ``empty`` flags are high and ``mem_busy`` is low in that cycle.
Otherwise, and always for 3, the select keeps its value and ``reg_error`` is
set. ``QUEUE_STATUS`` returns the two ``empty`` flags and their AND with
``!mem_busy`` from the same cycle. An lclk reset returns the select to bit 6,
and an fclk reset leaves it alone.

Ports
=====

``u_regs`` takes the AHB-Lite ports of the interface document under their
top-level names. The other ports are below.

=====================  ====  ======  ========================================
port                   dir   clock   description
=====================  ====  ======  ========================================
``fclk``, ``fclk_rst``  in            clock and synchronized reset
``lclk_rst``           in    lclk    synchronized reset, synchronized again
                                     for ``RESET_STATUS`` bit 0 and the
                                     ERROR check
``mclk0_rst``          in    mclk0   for ``RESET_STATUS`` bit 1
``mclk1_rst``          in    mclk1   for ``RESET_STATUS`` bit 2
``reg_req``            out   fclk    request, held until acknowledged
``reg_addr[4:0]``      out   fclk    ``haddr[6:2]``
``reg_write``          out   fclk    the access is a write
``reg_wdata[1:0]``     out   fclk    ``hwdata[1:0]``, the only bits lclk uses
``reg_ack``            in    lclk    acknowledge
``reg_rdata[31:0]``    in    lclk    read data, held with the acknowledge
``reg_error``          in    lclk    ERROR, held with the acknowledge
=====================  ====  ======  ========================================

``u_reg_bank`` has the same handshake ports in the other direction, the event
inputs (one bit each for flits, idle, CXL.io, cache-mem and bad flits and for
a stall cycle, 3-bit counts for the six message classes, and each queue's
drop pulse and counts), the two ``empty`` flags, ``mem_busy`` and the
``interleave`` output.

Size
====

Synthesis of each unit alone at the slow corner gave 1,995 cells with 494
flops for ``u_reg_bank`` and 355 cells with 99 flops for ``u_regs``, against
a plan of 4,000 cells for both.
