=======================
Pawpaw-FDM verification
=======================

The block is verified by one self-checking top-level testbench,
``pawpaw_fdm_tb`` (``tb/pawpaw_fdm_tb.sv``), and its scoreboard, the reference
model ``fdm_ref_model`` (``tb/fdm_ref_model.sv``). Both were written from the
interface specification (Pawpaw-FDM interface) and the top's port list, without
reference to the RTL below the top. The bench drives every port, watches every
output and never looks inside ``dut``. Each run is selected by plusargs and
ends with ``BENCH PASS`` or ``BENCH FAIL``.

How the bench works
===================

Clocks and sampling
-------------------

The four clocks run at their specified periods (lclk from ``+period_ns``,
mclk0 and mclk1 at 1.25 ns, fclk at 2.5 ns) with phases drawn from the seed.
Every input is driven a quarter period after a rising edge of its own clock,
and every output is sampled a quarter period before the next rising edge, so
a transfer is seen as valid and ready both high at that sample. The phases are
drawn again until every drive point lies at least 50 ps from every edge of
the other clocks, so an input driven at a drive point never races an edge.
A reset is asserted at a drive point of its own clock, so that no transfer
already sampled for the coming edge is withdrawn under it. Resets are
released at an fclk drive point, where the bench can present a register
access in the first cycle after the release. At the same moment the link
partner offers its first beat and the controllers raise ``mcN_ready``.

Link partner
------------

The bench plays the link layer. It builds each flit just before its first
beat is offered, from a traffic profile (weights of flit types and of message
classes), or takes directed flits from a test. It holds a credit count for
each message class, starting from the initial grants, and places a header
only while it holds a credit of that class. Lines continue into the next
cache-mem flit exactly as the specification lays them out, and idle, CXL.io
and reserved flits may come between the two parts. Empty slots carry random
bits above a zero format field, and idle and reserved flits carry random
slots, so that anything the block wrongly decodes turns up on an output.

Every message header is unique (bits [63:32] hold a serial number), which lets
the scoreboard name the message in any report.

Reference model
---------------

The model decodes each beat at the edge that takes it, as the specification
describes: flit type from slot 0, slots 1 to 14 of a cache-mem flit, four data
slots after an H2D Data or M2S RwD header, and the channel from the
``INTERLEAVE`` bit of the header's address. It keeps one queue of expected
transfers for each output stream and mirrors every counter register. When a
transfer is seen, it is compared with the head of its stream's queue, so
order, headers, data, first and last are all checked at once.

Between streams the order is free, so each stream is checked alone. The one
rule across streams is per-address order: a message may not reach its
controller while an older message to the same address is still pending on the
other channel.

Flushes
-------

A flush may drop queue entries, and the model decides which messages are
allowed to go missing.

* An mclk reset of channel N marks every message pending for channel N when
  the reset is asserted, and every message for channel N decoded within
  20 lclk periods after that, because such a message can still be written
  before the write side sees the flush. Anything decoded later waits for the
  flush and must arrive. While a flush of either channel may be in progress
  (from the assertion to 60 lclk cycles after the release), the latency
  bound is not checked on either channel.
* An lclk reset marks every message pending on either channel. Such a message
  may still be delivered if its controller sees it before the flush reaches
  the read side, but it may not be offered for the first time after the reset
  has ended.

When a channel offers a message, the model looks it up in the channel's queue.
Messages ahead of it may be skipped only if they are marked, and each skipped
message that an mclk flush marked counts towards ``FLUSH_DROPPED``. A message
that is not pending at all (replayed, corrupt or sent to the wrong channel)
fails at once.

Credits
-------

The credit fields are added to the partner's counts in every lclk cycle out
of reset. The partner may never hold more than the grant of a class, and the
credits returned since the last lclk reset may never exceed the messages of
that class that have left the block, plus those that a flush may have
dropped. Every drain checks, 40 lclk cycles after the last transfer on any
port, that the partner holds exactly the initial grant of every class.

Checks in every run
===================

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - check
     - rule (Pawpaw-FDM interface)
   * - Each transfer equals the head of its stream's expected queue (header,
       data, first and last).
     - Flits, Messages, Order
   * - Valid stays high with all outputs of the stream unchanged until the
       transfer.
     - opening section
   * - CXL.io beats carry first on beat 0 and last on beat 3. H2D Data goes
       out as the lower half and then the upper half, with the header on
       both. An RwD is two transfers with nothing between, and an M2S Req
       one transfer with first, last and zero data.
     - North edge, East edge
   * - The channel follows ``addr[b]``, and one address keeps its order
       across channels.
     - Interleave, Order
   * - The partner never holds more than the grant, no credit comes back
       before its message has left, and the partner holds exactly the grant
       40 cycles after a drain.
     - Credits
   * - No control output is unknown once its domain's reset has acted (four
       cycles after assertion), and no data output is unknown with its valid.
     - opening section, review case R7
   * - Valid outputs and ``link_rx_ready`` are low, and the credit fields 0,
       while a domain is in reset, from four cycles after assertion.
     - Resets
   * - ``link_rx_ready`` rises within four lclk cycles of an lclk reset.
     - lclk reset
   * - The first transfer of an M2S message comes within 9 lclk plus 6 mclk
       periods of the edge that takes its last beat, for every message that
       found its queue empty and its controller ready throughout, with no
       reset in the 60 lclk cycles before.
     - Throughput and latency
   * - ``hreadyout`` is high with OKAY when there is no transfer, ERROR always
       takes two cycles, and read data is 0 with ERROR and known with OKAY.
     - South edge, Registers
   * - At the end, ``ID``, ``RESET_STATUS``, ``INTERLEAVE``,
       ``QUEUE_STATUS`` (7) and every counter match the model.
       ``STALL_CYCLES`` may differ only by the cycles of the reset
       synchronizer.
     - Registers
   * - A watchdog ends a run after 150 us of simulated time, and every wait
       inside a test gives up with a failure after a fixed number of cycles.
     - (bench)

Runs
====

Every run starts with all four resets asserted from time 0 for 12 fclk
cycles, ends by draining the block with every ready high, and then makes the
final checks above. ``+seed=N`` picks the random stream of a run (1 when it
is left out), and the sign-off adds ``+period_ns``.

.. list-table::
   :header-rows: 1
   :widths: 14 52 34

   * - plusargs
     - what it does
     - answers
   * - ``+test=workload``
     - 400 flits with no idle flits, half CXL.io and half cache-mem, with the
       five classes in equal numbers from a shuffled bag, random addresses
       and every ready high. It prints ``FIGURE lclk_per_flit`` (cycles from
       the first to the last beat taken, plus one, divided by flits), the
       window as ``FIGURE workload_from_ns`` and ``workload_to_ns``, and the
       load of each path.
     - Throughput and latency, R3, R4
   * - ``+test=idle``
     - 40 mixed flits, then 3000 lclk cycles of all-zero idle flits in which
       no stall is allowed. It prints ``FIGURE idle_from_ns`` and
       ``idle_to_ns`` for the power window.
     - counters, idle power activity
   * - ``+test=reset_lclk``
     - An lclk reset in mid-traffic with random readies. During it,
       ``RESET_STATUS`` shows the reset and ``FLITS`` gets ERROR at once. A
       beat and an ``INTERLEAVE`` read come in the first cycle after it, and
       ``INTERLEAVE`` must be back to bit 6 with ``SCRATCH`` kept. A second
       reset comes while mc0 holds ready low between the beats of an RwD
       (beat 1 must follow, and no older message may be offered), and a
       third during idle flits, followed by traffic.
     - lclk reset, R7, S3
   * - ``+test=reset_mclk0``, ``+test=reset_mclk1``
     - An mclk reset in mid-traffic with entries waiting in the queue, with
       ``RESET_STATUS`` read during it, and ``mcN_ready`` high and a
       ``QUEUE_STATUS`` read in the first cycle after it. A second reset
       comes while the controller holds ready low inside an RwD, and a third
       while the queue write region sleeps after five requests, followed by
       five new ones. ``FLUSH_DROPPED`` is read against the model after each.
     - mclk reset, R6, S1
   * - ``+test=reset_fclk``
     - An fclk reset in mid-traffic that cuts off the data phase of an lclk
       register read. A ``SCRATCH`` write and an ``INTERLEAVE`` write have
       their address phases taken in reset, with ``ahb_hready`` driven high
       by another slave, and both must end in ERROR. A ``SCRATCH`` read comes
       in the first cycle after the reset. ``SCRATCH`` must be back to 0, and
       ``INTERLEAVE`` and the counters kept.
     - fclk reset, R8, S5
   * - ``+test=straddle``
     - RwD and H2D Data headers in slots 11 to 14, with CXL.io, idle and
       reserved flits between the parts and a header right after the data.
       Then 80 flits of back-to-back RwD lines (it prints
       ``FIGURE rwd_lclk_per_flit``), lines of both kinds under random
       readies, and lines all to one channel.
     - Messages, R4, S4
   * - ``+test=collide``
     - Eight M2S headers to one channel in one flit, two and three messages
       to one address in one beat, and beats that complete an RwD and carry
       a Req to the same channel. A lone message of every class in slots 10
       to 14 between idle flits. CXL.io flits that fill the egress buffer
       with ``io_ready`` low just ahead of a cache-mem flit, in 16 rounds,
       half of which hold ``io_ready`` low for 12 to 23 more cycles. Dense
       traffic to four addresses.
     - Order, R1, R2, R5
   * - ``+test=backpressure``
     - Every ready random with runs of up to 30 cycles, and gaps on the flit
       input. Each cache stream in turn is blocked until its grant is used
       up while the others keep flowing, and the input may stall in at most
       5% of the cycles. Each channel in turn is blocked until its queue
       holds every M2S credit.
     - North edge (independent cache streams), S2
   * - ``+test=registers``
     - Every register after reset, ``SCRATCH`` patterns and writes to
       read-only registers. Every illegal size, and misaligned and unmapped
       addresses (ERROR, nothing changed). Back-to-back and SEQ transfers
       with an ERROR among them. Counters after traffic with every event.
       ``INTERLEAVE`` refused while mc0 holds a message, applied after 45
       quiet cycles with north traffic still flowing, and 3 refused. ERROR at
       once in lclk reset. With lclk stopped, a timeout after 60 to 72 waits,
       then ERROR at once until the late acknowledge, and the timed-out write
       of 2 read back.
     - Registers, Interleave change, Accesses while lclk is unavailable, R8,
       R9, S6
   * - ``+test=malformed``
     - Reserved format codes and reserved flits at random, then every
       reserved code at several slot positions with a header right after it,
       and reserved flits between the parts of a line.
     - Malformed content
   * - ``+test=latency``
     - 48 lone Req and RwD messages on both channels in random slots, some of
       them straddling. At least 40 latency checks are required, and it
       prints ``FIGURE m2s_latency_worst_ns``.
     - Throughput and latency
   * - ``+verbose`` with any test
     - prints each reset, test step and channel transfer with its time.
     - (debug)

``+flits=N`` changes the workload length and ``+watchdog_ns=T`` the watchdog.

Results
=======

The twelve runs take about 2.5 s together in the sign-off's build (0.1 to
0.3 s each). The four-state simulator gives the same verdicts. The RTL was
still changing while these results were taken.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - run
     - result
     - figures or notes
   * - ``workload``
     - pass
     - ``lclk_per_flit`` 4.00 over 400 flits. Loads: io 46%, cache_req 14%,
       cache_rsp 15%, cache_data 29%, mc0 header 15% and data 16%, mc1
       header 14% and data 13%.
   * - ``straddle``
     - pass
     - ``rwd_lclk_per_flit`` 4.09 to 4.12 on a stream of RwD lines alone,
       where one channel's share locally exceeds its rate
   * - ``latency``
     - pass
     - worst M2S latency 10.9 ns against a bound of 16.5 ns
   * - ``collide``
     - pass with seed 1, fail with 6 of 20 seeds
     - latency bound missed by up to 0.4 ns behind a full CXL.io egress (see
       below)
   * - ``backpressure``, ``reset_lclk``
     - pass with seed 1, fail with one of 20 seeds each
     - same cause, with random north readies
   * - all others
     - pass with 20 seeds
     -

Open misses
-----------

An M2S message that is already inside the block is held while
``link_rx_ready`` is low, so a stall caused by the north streams (a full
CXL.io egress, or random north readies) delays it by about the length of the
stall. For example, with ``+test=backpressure +seed=3`` an M2S RwD whose last
beat was taken at 619.9 ns was offered on mc1 32.8 ns later, against the
bound of 16.5 ns, with ``link_rx_ready`` low for 23 of the cycles between.
The specification promises the bound whenever the queue is empty and the
controller is ready. Either the pipeline must let memory messages pass a
north stall, or the specification must exempt cycles with the input stalled.
The check stays as written until that is decided. The failing seeds are
``collide`` 3, 7, 10, 12, 14 and 18, ``backpressure`` 3 and ``reset_lclk``
18.

Checking the checks
===================

Every check was seen to fail once on a bad input. A scratch copy of the bench
took a fault number as a plusarg, and each fault either corrupted what a
monitor saw or gave the scoreboard a wrong expectation. The copy is not kept.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - fault
     - first failure reported
   * - one data bit of each expected RwD beat flipped
     - ``mc0: RwD ... beat 0 data ..., expected ...``
   * - one bit of each expected CXL.io beat flipped
     - ``io: data ..., expected ...``
   * - wrong interleave bit in the model
     - ``mc0: header ... is not pending (replayed, corrupt or misrouted)``
   * - held payload seen as changed
     - ``cache_rsp: outputs changed while valid waited for ready``
   * - CXL.io framing expected on the wrong beat
     - ``io: framing first 1 last 0, expected 1 0``
   * - H2D Req grant taken as 7
     - ``H2D Req credits 8 exceed the grant of 8``
   * - H2D Rsp transfers not counted as left
     - ``H2D Rsp credit 1 returned before its message left (0 left)``
   * - one H2D Rsp credit lost by the partner
     - ``H2D Rsp: link partner holds 7 credits 40 cycles after the drain``
   * - unknown bit on a credit field (four-state)
     - ``unknown lclk control output``
   * - ``io_valid`` seen high in reset
     - ``north valid high in lclk reset``
   * - ``link_rx_ready`` not seen after a reset
     - ``link_rx_ready not up within four cycles of the lclk reset``
   * - latency bound cut by 6 mclk periods
     - ``mc1: M2S RwD ... offered 10.591 ns after its last beat ...``
   * - first ERROR cycle not seen
     - ``AHB 004: ERROR response of one cycle``
   * - ``hreadyout`` seen low with no transfer
     - ``AHB: hreadyout low or hresp high with no transfer``
   * - ``IDLE_FLITS`` expected one higher
     - ``counter 00000024: read 000002f5, expected 000002f6``
   * - ``STALL_CYCLES`` window moved by 10
     - ``STALL_CYCLES read 142, expected 141 to 143``
   * - mclk flush drops not counted by the model
     - ``FLUSH_DROPPED after a flush in mid-traffic: read 0000000e, expected
       00000000``
   * - queue not marked at an mclk reset
     - ``M2S Req credit 37 returned before its message left (34 left)``
   * - lclk reset release taken as its assertion
     - ``mc1: ..., taken at 329.261 ns before the lclk reset, offered after
       it``
   * - older message to the same address planted on the other channel
     - ``mc1: address ... passes an older message on mc0``
   * - extra H2D Rsp expected at the end
     - ``cache_rsp: 1 headers never delivered``
   * - lclk timeout expected after 80 waits
     - ``INTERLEAVE write with lclk stopped: error 1 after 65 waits``
   * - 1000 stall cycles added while a class is blocked
     - ``flit input stalled 0 of 240 cycles with cache_req blocked``
   * - ``ID`` expected one lower
     - ``ID: read 5046444d, expected 5046444c``
   * - read data seen as 1 with ERROR
     - ``AHB 004: read data 00000000 with ERROR``
   * - mc0 ready never raised after the lclk reset
     - ``mc0: beat 1 of RwD ... never came after the lclk reset``
   * - ``RESET_STATUS`` bit 0 expected low in lclk reset
     - ``RESET_STATUS 00000001 in lclk reset``
   * - ``INTERLEAVE`` write with mc0 held expected OKAY
     - ``INTERLEAVE with mc0 holding a message: ... answered ERROR``
   * - ``ERROR at once`` allowed no wait state
     - ``FLITS read in lclk reset: error 1 after 1 waits``
   * - ``RESET_STATUS`` bit 2 expected low in mclk1 reset
     - ``RESET_STATUS 00000004 in mclk1 reset``
   * - flit input never offered a beat
     - ``watchdog: run still going after 150000 ns``
   * - the model reads a corrupted format field
     - ``io: data ..., expected ...``

Mutants
=======

The sign-off's mutant check draws 30 mutants over all modules and 20 more in
control logic. On the bench of commit ``95805a2`` it caught all 30 and 19 of
the 20. The survivor, ``u_queue1.u_read.hold`` stuck at 1, offers a new entry
on mc1 during an lclk flush as soon as a held transfer completes. The
``reset_lclk`` run now holds two entries on mc1 across an lclk reset, and
fails on that mutant, reproduced by hand in channel 1 alone::

   BENCH FAIL at 1804.040 ns: mc1: 6fd1..., taken at 1685.261 ns before the
   lclk reset, offered after it

The survivors of the first draw got directed cases too: the reassembly's
head-closing term (a beat that closes one line and opens the next, in
``straddle``), bit 15 of ``BAD_FLITS`` (enough reserved flits to carry it
past 2^15, in ``malformed``) and the memory-busy term of the ``INTERLEAVE``
rule (a write refused while a message waits out a flush of queue 0, in
``registers``).

What is not covered
===================

* Counter wrap at 2^32, and the consistency of a counter read while it
  changes (counters are read only when the block is quiet).
* Scan: ``scan_en`` is held at 0 and ``scan_out`` is not checked, because
  it carries the chains once they are stitched.
* A reset while lclk is stopped.
* The window in which an ``INTERLEAVE`` write may be either applied or
  refused. Writes are made only where the specification fixes the outcome.
* Framing errors on ``link_rx_first``, which the specification leaves out.
* Clock periods other than the specified ones, and any timing or clock gate
  behaviour not visible at the ports.
