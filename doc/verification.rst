=======================
Pawpaw-FDM verification
=======================

The block is verified by one self-checking top-level testbench,
``pawpaw_fdm_tb`` (``tb/pawpaw_fdm_tb.sv``), and its scoreboard, the reference
model ``fdm_ref_model`` (``tb/fdm_ref_model.sv``). Both were written from the
interface specification (Pawpaw-FDM interface) and the top's port list, without
reference to the RTL below the top. The bench drives every port and watches
every output. Only the queue write probe (Queue writes, below) looks inside
``dut``, and the sign-off builds the bench without it. Each run is selected by
plusargs and ends with ``BENCH PASS`` or ``BENCH FAIL``.

The bench of record for release 2.0 is release 1.3's, which adds the checks
of ``QUEUE_STATUS`` bits 3 and 4 (Flush in progress, below) to the bench of
the earlier releases. It is locked for release 2.0 and runs with lclk at
900 ps, the period that the sign-off passes to it.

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
The bench makes at most 2,000 draws, and when none is clear it keeps the
last one without a message. At 900 ps no draw can be clear (What is not
covered).
A reset is asserted at a drive point of its own clock, so that no transfer
already sampled for the coming edge is withdrawn under it. Resets are
released at an fclk drive point, where the bench can present a register
access in the first cycle after the release. At the same moment the link
partner offers its first beat and the controllers raise ``mcN_ready``. A
release waits until the reset has been held for 16 cycles of its clock, the
minimum that the specification allows.

Power-up
--------

Every run starts with all four reset pins low from time 0. At power-up the
flops, those of the reset synchronizers included, may hold any value, and
the reset reaches the logic only on the third rising edge of its clock with
the pin low (Pawpaw-FDM interface, Clocks and resets). Until then a valid
may be high with any payload. The bench counts these edges for lclk, mclk0,
mclk1 and fclk, and reads no output of a domain before its third edge, so
nothing is checked there and no transfer is counted. From the first sample
after that edge every check applies as it does in a reset in mid-traffic.
The window exists only at power-up. A reset in mid-traffic starts from known
state, and the transfers of the cycles before it reaches the logic are
checked as normal operation.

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

Memory path status
------------------

The model also decides what ``QUEUE_STATUS`` must read and whether an
``INTERLEAVE`` write must be applied. Both depend on cycles inside the block
that the ports show only roughly, so the model fixes a bit only where the
ports leave no doubt, and leaves it open otherwise:

* Queue N holds an entry while mcN is offered a message that it has not
  taken. Bit N is low, and so is bit 2.
* Queue N is empty once nothing for channel N has been decoded, transferred,
  reset or released for 40 lclk cycles. A message that waits for the flush
  while mclkN is held in reset does not count, because it is not written
  until the flush ends.
* Bit 2 is low while such a message waits, and while an M2S RwD line is
  open. Its header has been steered at the slot decode, and the line can't
  be written before its last data slot arrives. Either case counts once the
  header has passed the slot decode, which is taken as shown when
  ``M2S_REQ`` or ``M2S_RWD`` has counted it, or 9 lclk cycles after its beat
  with ``link_rx_ready`` high throughout.
* Bit 2 is high when both queues are empty, no M2S line is open, no mclk
  reset is in progress and no memory message has been decoded or
  transferred for 40 lclk cycles.
* Nothing is fixed until 60 lclk cycles after an lclk reset, and a queue
  counts as busy until 20 lclk cycles after its mclk reset ends.

The bench takes the model's view when it posts the access and again when
the access completes, and checks a bit only if both views fix it to the same
value with the same cause (the same held message, waiting message or open
line), or fix it high with no memory event in between. The bench writes
``INTERLEAVE`` only where the model fixes bit 2 for the whole access. A
write of 0 to 2 must then be refused if the bit is low and applied if it is
high, and every write is read back.

Flush in progress
-----------------

For bits 3 and 4 the model keeps, for each queue, the time of the last fall
of ``mcN_rst_n`` and the time from which the queue has been quiet, and fixes
bit N as the interface table does (Pawpaw-FDM interface, Flush in progress).
The bit is known 1 from 10 mclk and 4 lclk cycles into an mclk reset for as
long as the reset lasts. It is known 0 from 32 cycles of both clocks after
the last lclk or mclk release, once no transfer held over an lclk reset
delays the flush, and open in between. Reads compare bits 4 to 0 against the
known bits. Reads are made in each mclk reset during traffic, in the first
access after each reset ends, 60 flits after each reset, and during an lclk
reset, where the access must get ERROR at once. The polled reads of
``collide`` and ``backpressure`` check the two bits during traffic, and the
last read of every run and the reads of ``registers`` require all five bits
to be known.

These checks came with release 1.3. Release 1.2's bench required bits 31 to
3 to read 0, so release 1.3 signed off with that bench and a patch of its
own, and from release 2.0 the patched bench is the locked bench. Both
directions were shown once then: release 1.2's bench fails on release 1.3's
RTL at the ``registers`` read in mclk0 reset (and at the first polled read
of ``collide`` and ``backpressure``, where the power-up flush has not
ended), and release 1.3's bench fails on release 1.2's RTL in ``reset_mclk``
and ``registers``. On release 1.3's RTL the sign-off's bench, coverage
(lines 647 of 647, branches 286 of 286) and mutants (30 of 30 and 20 of 20
caught) passed.

Queue writes
------------

The interface bounds the write of an M2S message into its channel queue, and
not only its first transfer. Counting from the edge that takes its last beat
(edge 0), a message without contention is written by the ninth lclk edge.
The channel port shows the write only after the read side's synchronizer
and output register, and its own bound of 9 lclk plus 6 mclk periods would
let the write come several lclk cycles late. The bench therefore has a probe
of both queues' write sides, built in when ``FDM_QUEUE_PROBE`` is defined, as
the make targets of ``checks/bench_cases.mk`` do. The sign-off builds the
bench without it, because its bench may not reach inside the design and also
runs on the netlists, where these names are gone.

At every lclk sample the probe reads each queue's Gray write pointer
(``u_queueN.write_gray``), the flush's zeroing flag and the header row that
the next edge writes. A step of one that no flush made is the write of the
entry whose header row the pointer held. The model looks that header up
among the channel's messages not yet written, and a header that was never
sent, a write ahead of an older message that no flush may drop, or a pointer
that moves by more than one fails the run.

A message is timed at its queue write when it meets no contention, which
the bench takes to mean all of the following:

* ``link_rx_ready`` is high at every lclk edge from edge 0 up to the write.
* The message before it on its channel was written at or before edge 0.
* Edge 0 comes more than 60 lclk cycles after the last release of an lclk,
  mclk0 or mclk1 reset, and none of them is asserted before the write, so
  that no flush can be in progress.

A timed write must come at most 9 lclk cycles after edge 0. Every run with
the probe prints how many writes it saw and timed. The ``workload`` and
``latency`` runs print the worst as ``FIGURE m2s_queue_lclk_worst``, and fail
if they timed fewer than 100 or 70 writes, so that a probe that stopped
seeing writes can't pass.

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
   * - At power-up, no output of a domain is read before the third rising
       edge of its clock with the reset pin low.
     - Clocks and resets
   * - The first transfer of an M2S message comes within 9 lclk plus 6 mclk
       periods of the edge that takes its last beat, for every message that
       found its queue empty and its controller ready throughout, with no
       reset in the 60 lclk cycles before.
     - Throughput and latency
   * - With the probe built in, every M2S message written into its queue
       without contention (Queue writes) is written within 9 lclk cycles of
       the edge that takes its last beat. Writes come in channel order, each
       with the header of a message that was sent.
     - Throughput and latency, Order
   * - ``hreadyout`` is high with OKAY when there is no transfer, ERROR always
       takes two cycles, and read data is 0 with ERROR and known with OKAY.
     - South edge, Registers
   * - Every ``QUEUE_STATUS`` read matches the model in the bits that it
       fixes, and every ``INTERLEAVE`` write is refused or applied as the
       model decides.
     - Registers, Interleave change
   * - At the end, ``ID``, ``RESET_STATUS``, ``INTERLEAVE``,
       ``QUEUE_STATUS`` (7, with all five bits fixed by the model) and every
       counter match the model. ``STALL_CYCLES`` may differ only by the
       cycles of the reset synchronizer.
     - Registers
   * - A watchdog ends a run after 150 us of simulated time, and every wait
       inside a test gives up with a failure after a fixed number of cycles.
     - (bench)

Runs
====

Every run but ``powerup_order`` starts with all four resets asserted from
time 0 for 17 fclk cycles (16 once fclk runs). Every run ends by draining
the block with every ready high, and then makes the final checks above.
``+seed=N`` picks the random stream of a run (1 when it is left out), and
the sign-off adds ``+period_ns``.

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
       load of each path. With the probe it also prints ``FIGURE
       m2s_queue_lclk_worst``.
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
       (beat 1 must follow, and no older message may be offered). Further
       resets come while mc0 offers an RwD and then a Req that it does not
       take (each must complete once ready rises 50 cycles after the
       release), while mc1 holds two entries (the second must not be offered
       after the reset), after a Req has been delivered behind idle flits
       (nothing may come again before the next Req), and during idle flits,
       followed by traffic.
     - lclk reset, R7, S3
   * - ``+test=reset_mclk0``, ``+test=reset_mclk1``
     - An mclk reset in mid-traffic with entries waiting in the queue, with
       ``RESET_STATUS`` read during it, and ``mcN_ready`` high and a
       ``QUEUE_STATUS`` read in the first cycle after it. A second reset
       comes while the controller holds ready low inside an RwD, and a third
       while the queue write region sleeps after five requests, followed by
       five new ones. A fourth comes while the queue holds every M2S credit,
       so that the flush drops 64 entries, more credits than the credit
       fields can return in one cycle. ``FLUSH_DROPPED`` is
       read against the model after each. Then races with the flush
       handshake, each followed by 25 requests: a reset 0 to 3 cycles after
       the controller takes the only entry (``FLUSH_DROPPED`` unchanged), a
       Req offered but not taken behind idle flits (never offered again,
       ``FLUSH_DROPPED`` up by one), a second mclk reset 0 to 29 mclk cycles
       after the first, an lclk reset 0 to 29 lclk cycles after an mclk
       reset ends, an lclk reset 0 to 23 lclk cycles after an mclk reset
       starts, while lclk answers its flush, an mclk reset 0 to 23 mclk
       cycles after an lclk reset starts, while the controller side answers
       its flush, and 15 rounds of lclk, mclk and lclk resets each held for
       only 16 cycles.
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
       Lines that take the line buffers in turn: a line whose data follows
       idle and CXL.io flits, a lone header with its data in the next flit,
       beats that close one line and open the next, lines of both channels
       with requests between them, and five lines to mc1 alone. Then 80
       flits of back-to-back RwD lines (it prints
       ``FIGURE rwd_lclk_per_flit``), and 80 more with the lines taking
       turns between the channels, 70% of each channel's data rate, in
       which the input may not stall. Lines of both kinds under random
       readies, and lines all to one channel.
     - Messages, Throughput and latency, R4, S4
   * - ``+test=collide``
     - Eight M2S headers to one channel in one flit, then an RwD and 37 Reqs
       to mc0 in three flits, two and three messages to one address in one
       beat, and beats that complete an RwD and carry a Req to the same
       channel. A lone message of every class in slots 10 to 14 between idle
       flits. CXL.io flits that fill the egress buffer
       with ``io_ready`` low just ahead of a cache-mem flit, in 16 rounds,
       half of which hold ``io_ready`` low for 12 to 23 more cycles. The same
       behind idle flits, with a gap of 0 to 3 cycles before the cache-mem
       flit, of which at least one round must have that flit's first beat
       taken in the cycle the stall rises. Dense traffic to four addresses.
     - Order, R1, R2, R5
   * - ``+test=backpressure``
     - Every ready random with runs of up to 30 cycles, and gaps on the flit
       input, with ``QUEUE_STATUS`` read at random times throughout, as also
       in ``collide``. Each cache stream in turn is blocked until its grant
       is used up while the others keep flowing, and the input may stall in
       at most 5% of the cycles. Each channel in turn is blocked until its queue
       holds every M2S credit.
     - North edge (independent cache streams), S2
   * - ``+test=registers``
     - Every register after reset, ``SCRATCH`` patterns and writes to
       read-only registers. Every illegal size, and misaligned and unmapped
       addresses (ERROR, nothing changed). Back-to-back and SEQ transfers
       with an ERROR among them. Counters after traffic with every event.
       ``INTERLEAVE`` refused while mc0 holds messages, first with traffic
       going on and then with the rest of the memory path quiet
       (``QUEUE_STATUS`` 2), applied after 45 quiet cycles with north traffic
       still flowing, and 3 refused. With mclk0 in reset, a Req for channel 0
       is sent and ``M2S_REQ`` read until it counts the Req, which has then
       been steered and stays unwritten until the flush ends:
       ``QUEUE_STATUS`` must read 3 and an ``INTERLEAVE`` write must be
       refused, and the Req must arrive on mc0 after the release. The same
       for an RwD line open to each channel, with its header in slot 14 or
       11 and its data held back behind idle and CXL.io flits until
       ``M2S_RWD`` has counted it, after which the write is applied once the
       line is out. An open H2D Data line is no memory traffic, so there
       ``QUEUE_STATUS`` must read 7 and the write must be applied. ERROR at
       once in lclk reset. With lclk stopped, a timeout after 60 to 72
       waits, then ERROR at once until the late acknowledge, and the
       timed-out write of 2 read back.
     - Registers, Interleave change, Accesses while lclk is unavailable, R8,
       R9, S6
   * - ``+test=malformed``
     - Reserved format codes and reserved flits at random, then every
       reserved code at several slot positions with a header right after it,
       and reserved flits between the parts of a line. Then 32,768 reserved
       flits, so that ``BAD_FLITS`` passes 2^15 (131,072 lclk cycles).
     - Malformed content, Registers
   * - ``+test=latency``
     - 48 lone Req and RwD messages on both channels in random slots, some of
       them straddling. Then a lone Req in each slot of each channel between
       idle flits, which must be delivered with its credit back within 100
       cycles of idle flits. At least 68 latency checks are required, and it
       prints ``FIGURE m2s_latency_worst_ns``, and with the probe ``FIGURE
       m2s_queue_lclk_worst``.
     - Throughput and latency
   * - ``+test=reset_mclk``
     - ``reset_mclk0`` and then ``reset_mclk1`` in one run, with a drain
       between.
     - mclk reset, R6, S1
   * - ``+test=powerup_order``
     - Six releases of all four resets. The first is the power-up itself, with
       every pin low from time 0, and before each of the others all four resets
       are asserted on a drained block. Rounds 0 to 3 release each domain first
       once, in orders drawn from the seed, and round 5 in any order. Their
       gaps are 1 to 3 fclk cycles or 24 to 48, alternating from round to
       round. Round 4 releases all four in one fclk cycle. Traffic of every
       class to both channels starts as soon as lclk is out, and while lclk is
       in reset the link partner offers random beats. In each long gap, 8 fclk
       cycles after a release, ``RESET_STATUS`` must show exactly the domains
       still in reset and ``SCRATCH`` must read 0. An access in fclk reset must
       end in ERROR. An ``INTERLEAVE`` read must get ERROR at once while lclk
       is in reset and read 0 with OKAY once it is out. After the last release
       come 60 flits, a ``SCRATCH`` write read back, a drain with its credit
       check, and the counters. An ``INTERLEAVE`` write before each assertion
       must be undone by the lclk reset, and a ``FLITS`` read in its data phase
       as lclk enters reset must end in ERROR or in OKAY with the count from
       before the reset.
     - Clocks and resets, Resets, Accesses while lclk is unavailable,
       Collisions and races
   * - ``+verbose`` with any test
     - prints each reset, test step and channel transfer with its time.
     - (debug)

``+flits=N`` changes the workload length and ``+watchdog_ns=T`` the watchdog.

``make bench-test BENCH_TEST=name BENCH_SEED=N`` runs one test with the
probe in the simulator and keeps its log in ``build/tb_bench_work``.
``make bench-latency`` and ``make bench-powerup`` run ``latency`` and
``powerup_order`` in the same way, and the first also fails if the run
prints no ``FIGURE m2s_queue_lclk_worst``.

Results
=======

The results in this section were made with lclk at 1,000 ps, on the RTL and
bench of the commits named. Results at 900 ps come from the runs of
release 2.0 (Runs at 900 ps).

Every run passes with seeds 1 to 20 in Verilator, 240 runs, on the RTL of
commit ``bd7b35b``, which adds the flush restart described under Random
starts, and the four-state simulator gives the same verdicts with seeds 1
to 3 (both on 2026-12-20, with the power-up window). The 240 runs take 36 s
on four threads after a build of 80 s. They had passed in the same way on
the RTL of commit ``4ca50a6``, before the restart.
The sign-off's bench check passes all twelve runs (``build/tb_bench``,
2026-12-20) in 72 s, most of it the build, on a machine shared with other
jobs. The runs take 7.2 s together there. The ``malformed`` run takes 3.5 s
of it for its 32,768 reserved flits, the mclk reset runs 0.7 and 1.0 s, and
the others 0.13 to 0.36 s. Over the 20 seeds the ``malformed`` run averages
3 to 4 s and the mclk reset runs 0.5 to 0.8 s.

Every run reads ``QUEUE_STATUS`` at its end, the mclk reset runs three
times and ``registers`` twelve times in all. ``backpressure`` and ``collide``
read it about 94 and 67 times more during traffic. Over the 20 seeds the
model fixes on average 60 bits of the ``backpressure`` reads and 19 of the
``collide`` reads. The others fall in cycles that the ports leave open.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - run
     - result
     - figures or notes
   * - ``workload``
     - pass with 20 seeds
     - ``lclk_per_flit`` 4.00 over 400 flits with every seed. Loads with
       seed 1: io 45%, cache_req 15%, cache_rsp 15%, cache_data 29%, mc0
       header 15% and data 14%, mc1 header 15% and data 16%.
   * - ``straddle``
     - pass with 20 seeds
     - ``rwd_lclk_per_flit`` 4.05 to 4.28 on a stream of RwD lines alone,
       where one channel's share locally exceeds its rate. No stall on lines
       taking turns between the channels.
   * - ``latency``
     - pass with 20 seeds
     - worst M2S latency 10.81 to 10.89 ns against a bound of 16.5 ns
   * - all others
     - pass with 20 seeds
     -

The latency misses that earlier versions of this plan recorded behind a
north stall are gone: the specification now promises the bound only without
contention, with ``link_rx_ready`` high from the last beat on, and the model
does not time a message that a stall of the flit input held back.

Queue writes and release orders
-------------------------------

With the probe built in, all fourteen test names (the twelve runs,
``reset_mclk`` and ``powerup_order``) pass with seeds 1 to 20 in Verilator,
280 runs in 49 s on four threads after a build of 192 s
(``build/tb_bench_work/vl``, 2026-12-20). The build without the probe, as
the sign-off makes it, passes the same 280 runs. The four-state simulator
gives the same verdicts through ``make bench-test`` with seeds 1 to 3. The
sign-off's bench check passes its twelve runs with this bench
(``build/tb_bench_work/signoff_bench``, 2026-12-20, 116 s), and its mutant
check still catches all 30 mutants of the first group and all 20 of the
control group (``build/tb_bench_work/signoff_mutants``, 353 s for the
mutants).

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - run
     - timed queue writes
     - worst, lclk cycles after the last beat
   * - ``workload``
     - 165 to 200
     - 6
   * - ``latency``
     - 73
     - 6
   * - ``reset_mclk``
     - 550 to 615
     - 6
   * - ``powerup_order``
     - 226 to 264
     - 6

Every timed write in every run comes 6 lclk cycles after its last beat, three
inside the bound. A write that comes one to three cycles late therefore
still meets it and passes, and the check fails from four cycles late. The
first three messages of ``latency`` come within 60 cycles of the power-up
release and are not timed.

Over the 20 seeds ``powerup_order`` made 270 checks with some domains still
in reset, and every one passed. Every order and gap it tried, with lclk or
fclk released last, mclk released long before lclk and all four in one
cycle, ended with the scoreboard matched, the grants back, no transfer
taken by a port in reset and the AHB answers that the interface gives. The
``FLITS`` read across an lclk reset ended 51 times in OKAY with the count
from before the reset and 49 times in ERROR. The run found no fault in the
RTL.

Gate level
----------

The sign-off's gate-level check runs the twelve runs on the synthesized
and the final netlist from three random starts and from all ones. Before the power-up
window, the second random start and all ones failed every run in its first
two lclk samples, on valids that the arbitrary flops raised before the reset
reached the logic::

   BENCH FAIL at 1.011 ns: cache_req: header a87c4e491c1b61b58a25d65f938c218d with none pending
   BENCH FAIL at 2.011 ns: io: beat with no CXL.io flit pending (first 1 last 1, slot 0 ffff...)

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - start
     - before the window
     - with the window
   * - random, first and third
     - 12 of 12 pass
     - 12 of 12 pass
   * - random, second
     - 0 of 12
     - 12 of 12 pass
   * - all ones
     - 0 of 12
     - 12 of 12 pass

The run with the window is ``build/tb_gatesim`` (2026-12-20, the netlist
synthesized at 13:33, 347 s for the gate-level check). Its layout half could
not run, because that final netlist declared
``u_queue0.u_data_sram_0.u_macro_rclk_leaf`` both as a net and as a cell.
On the RTL of ``bd7b35b``, ``build/tb_gatesim2`` (2026-12-20, the netlist
synthesized at 15:14 and the final layout of 15:23, 671 s for the
gate-level check on a shared machine) passes all twelve runs from all four
starts on both netlists, 24 items of 24.

Four-state check on the final netlist
-------------------------------------

``make check-xprop-netlist`` runs the four-state bench
(``tb/pawpaw_fdm_xcheck.sv``) on the final netlist with the kit's cell
models, every flop starting unknown. The twelve state flops of the flush
handshakes (``u_queue*.u_write.u_flush.own`` and ``u_read.u_flush.own``)
have no reset by design: from any state they reach a request within three
edges while the other side's acknowledge is low, which the RTL's case
statement shows through its default branch, but which a four-state gate model
never resolves, since an unknown state steps to an unknown one. Left
unknown, they kept the flush, the queue pointers, the credit fields of the
memory classes and ``mc0_valid`` and ``mc1_valid`` unknown after reset.

The netlist run therefore gives those twelve flops a known value in the
second half of the reset, each of 64 starts in turn (queue 0's write side
and queue 1's read side take the start modulo 8, the other two its eighth),
so that every pair of states within each queue is tried, while every other
flop stays unknown. All 64 starts pass on run 014's final netlist, in about
four minutes. The check leaves the scan outputs unchecked, since they show
the chains' last flops, which hold data without reset. Its case
(``check-xprop-netlist-case``) ties the input of the stall flop to its own
output in a copy of the netlist and must fail on ``link_rx_ready``.

What it does not show: that the handshake converges on its own, which rests
on the protocol model and the random starts below; the two queues' states
change together across the starts, not in all 4,096 combinations; and only
the bench's reset timing is tried, with every reset released close together.

Random starts
-------------

The sign-off tries only three random starts, so the bench is also run from
many more to look for power-up states that the resets do not clear. Verilator
draws each start from a seed of its own. The RTL is built with
``--x-initial unique --x-assign unique`` and without its assertions (see
below), and each run gets ``+verilator+rand+reset+2 +verilator+seed+N``. On
the netlists the sign-off's own gate-level models run in the same way. The
four-state simulator draws a two-state random start of ``pawpaw_fdm`` from
its seed. The bench seed of a run is its start number N, except in ``idle``
on the netlists, where it stays 1 as in the sign-off.

In Verilator the start depends on N alone, and before the restart the same
values of N failed in every run. Each run other than ``idle`` therefore takes
start numbers of its own (1001 on for ``workload``, 2001 on for
``reset_lclk``, and so on), so that every start in the table below is a
different power-up state.

Before the restart, about a third of the starts failed, each shortly after
the release with credits beyond the grant or a channel offering a header
that was never sent::

   BENCH FAIL at 52.011 ns: M2S Req credits 42 exceed the grant of 40
   BENCH FAIL at 52.790 ns: mc1: header e7d3e4f021aeaa3a886380d8e6712db2 is not pending (replayed, corrupt or misrouted)

The queue pointers are cleared only by a flush, and the flush handshake has
no reset of its own. A side that powered up in a zeroing or hold state went
on to done without a flush, and its pointer kept the power-up value. A
scratch probe counted the zero pulses of each side from the edge at which
its reset reached the logic. In every one of the 63 failing ``idle`` starts
of the RTL, some side of a queue had none (so had nine passing starts, in
which the stale pointer did no harm within the run). The handshake now
starts its flush again if, during its own reset, it finds itself zeroing or
holding without the other side's acknowledge. That covers a power-up value
as well as a flush that the other side's reset cut short. With the restart,
every side of both queues zeroed its pointer in all 200 ``idle`` starts.

.. list-table::
   :header-rows: 1
   :widths: 34 26 20 20

   * - simulation
     - starts
     - before the restart
     - with the restart
   * - RTL, Verilator, ``idle``
     - 200
     - 63 fail
     - all pass
   * - RTL, Verilator, the other eleven runs
     - 290, of which 40 each of ``workload`` and the lclk and mclk reset
       runs, 10 of ``malformed`` and 20 of each other
     - 87 fail
     - all pass
   * - RTL, four-state simulator, ``idle``
     - 200
     - 55 fail
     - all pass
   * - synthesized netlist, ``idle``
     - 200
     - 54 fail, 13 of the first 40
     - all pass
   * - synthesized netlist, the other eleven runs
     - 230, of which 40 each of ``workload`` and the lclk and mclk reset
       runs and 10 of each other
     - 76 fail
     - all pass
   * - final netlist, ``idle``
     - 200
     - not run
     - all pass
   * - final netlist, ``workload`` and the lclk and mclk reset runs
     - 40, 10 of each, with the start numbers of ``idle`` 1 to 10
     - not run
     - all pass

Before the restart the runs used the RTL of ``4ca50a6`` and the netlist
synthesized at 13:33 (``build/tb_gatesim``), and with it the RTL of
``bd7b35b`` and both netlists of ``build/tb_gatesim2``. All of them are in
``build/tb_randstart`` (2026-12-20). The 490 RTL starts take about 45 s on
four threads after a build of 80 to 90 s, the 200 four-state starts 25 s,
and the 200 ``idle`` starts 25 s on the synthesized netlist and 270 s on
the final one. No final netlist of the RTL before the restart could be
simulated, so that column is empty there.

With the RTL's assertions built in, 249 of the 490 Verilator starts report
failed assertions, and every run still ends in ``BENCH PASS``. Every failure
comes at the first or second rising edge of its clock, before the
synchronized reset is asserted, and none comes later. Their disable
condition is the output of the reset synchronizer, which holds a power-up
value until then. The assertions concerned are:

* ``within_grant`` of all five credit units (``fdm_credit.sv``)
* ``no_overflow`` and ``count_matches`` of the four header FIFOs
* ``carry_range`` in the decode, ``line_room`` and ``last_quarter_open`` in
  the egress, and ``line_available``, ``last_quarter_open`` and
  ``line_open`` in the reassembly
* ``no_overflow`` and ``held_taken`` of the output buffers
* ``gray_single_step`` and the entry class check in ``fdm_queue_write.sv``,
  and ``gray_single_step`` and ``offer_held`` in ``fdm_queue_read.sv``

Release 1.2 adds ``idle_when_shut`` in ``fdm_queue_read.sv``: while the
read side's root gate is shut, no row, bank, shown transfer or mid-line state
may be live and no fetch may start. It was seen to fire once with one term of
its condition inverted. The sign-off's testbench build leaves the RTL's
assertions out, so the four-state checks and a run of the bench in the
four-state simulator with assertions on (12 tests, 5 seeds each, none fired)
are where it runs; in 200 random starts only ``gray_single_step`` fired, at
the first edge, as before.

Verilator stops a run at its first failed assertion, which is why the
random starts are built without them. In 200 ``idle`` starts of the RTL
before the restart, no assertion fired after the reset either, although a
queue's pointers were wrong. None of them bounds the distance between the
two pointers of a queue.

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

The ``QUEUE_STATUS`` and ``INTERLEAVE`` checks were also run on two scratch
copies of the RTL, each with one term taken out of the memory path flag.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - RTL change
     - first failure reported
   * - the reassembly stage's open lines left out of the memory path busy
       term
     - ``registers``: ``QUEUE_STATUS with a message waiting for the flush of
       queue 0: QUEUE_STATUS 00000007, expected 011 in the known bits 111``,
       and the same with a line open to mc0
   * - both queue empty terms left out of the memory path idle flag
     - ``registers``: ``INTERLEAVE with mc0 holding messages alone: write of
       1 answered OKAY, expected ERROR``. ``backpressure``: ``QUEUE_STATUS
       during traffic: QUEUE_STATUS 00000005, expected 000 in the known bits
       110``. ``reset_mclk0``: ``QUEUE_STATUS with queue 0 full: QUEUE_STATUS
       00000006, expected 010 in the known bits 111``

The queue write check and the checks of ``powerup_order`` each have a case
kept in ``tests/cases``. Its sed script changes a copy of one RTL file in
``build/tb_bench_work``, and its make target passes only if the run on that
copy fails and its first failure is the expected one.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - target
     - RTL change
     - first failure reported
   * - ``bench-latency-case``
     - ``bench_queue_write_late.sed``: the Gray write pointer reaches the
       read side four lclk edges after the write of the entry's last row
     - ``queue 1: M2S Req 9366... written 10 lclk cycles after its last
       beat at 110.261 ns, bound 9``, while the port bound still holds
       (worst 14.883 ns against 16.5 ns at 1,000 ps)
   * - ``bench-powerup-case``
     - ``bench_lclk_access_in_reset.sed``: the fclk side no longer refuses
       an lclk register access while lclk is in reset
     - ``power-up 1, fclk out: INTERLEAVE read in lclk reset: error 1 after
       5 waits``

The power-up window was checked on a scratch copy of the RTL with a third
synchronizer stage, so that the reset reaches the logic one edge late. From
all ones, ``idle`` and ``registers`` then fail at the first sample after
the third edge (``BENCH FAIL at 3.011 ns: cache_req: header ffff... with
none pending``), where the unchanged RTL passes. The gate-level failures at
1.011 and 2.011 ns show that the window can't be shorter.

Mutants
=======

The sign-off's mutant check draws 30 mutants over all modules and 20 more in
control logic. Each survivor got a directed case, which fails on a copy of
the RTL with that one change made by hand and passes on the RTL with seeds 1
to 5.

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - survivor
     - case
     - first failure on the mutant
   * - ``u_reasm.head0_closing``: the line-complete term inverted, so a
       line that closes with its header at the FIFO head waits one more
       cycle and holds its buffer one cycle longer
     - ``straddle``: RwD lines taking turns between the channels, in which
       the input may not stall
     - ``flit input stalled 32 cycles on RwD lines taking turns between
       the channels``
   * - ``u_reg_bank.memory_idle``: the steered-message term stuck at idle
     - ``registers``: ``INTERLEAVE`` written while a counted Req waits out
       the flush of queue 0, and while an RwD line is open
     - ``QUEUE_STATUS with a message waiting for the flush of queue 0:
       QUEUE_STATUS 00000007, expected 011 in the known bits 111``, then the
       write answered OKAY
   * - ``u_reg_bank.bad_flits`` bit 15 stuck at 0
     - ``malformed``: 32,768 reserved flits
     - ``counter 00000048: read 00000021, expected 00008021``
   * - ``u_queue1.u_read.hold`` stuck at 1: a new entry offered on mc1
       during an lclk flush once a held transfer completes
     - ``reset_lclk``: two entries held on mc1 across an lclk reset
     - ``mc1: 6fd1..., taken at 1685.261 ns before the lclk reset, offered
       after it``

The ``INTERLEAVE`` case rests on the specification as follows. A message is
counted when its header is decoded, and a message ahead of the slot decode
is the only kind that a change may still steer, so a counted Req has been
steered. With mclk0 in reset the flush of queue 0 cannot end, so the Req
stays unwritten and queue 0 empty. A write then meets a steered and
unwritten message in every cycle in which lclk can check it, and must be
refused. The case therefore waits for ``M2S_REQ`` to count the Req rather
than for a fixed time. The open-line cases rest on the same reasoning, with
``M2S_RWD`` counting the header of a line whose data has not yet been sent.

Bit 15 of ``BAD_FLITS`` takes 131,072 lclk cycles of reserved flits, about
3 to 4 s in Verilator, which the 40 s budget of all runs allows. The other
counters still reach only their low bits, so their upper bits remain open to
a long-counter survivor. The counters can't be preloaded, because they are
read-only, an lclk reset only clears them, and the scan chains are not
stitched in the RTL. Their upper bits can only be reached by counting for as
long.

With the present bench, the check (``build/tb_mutants2``, 2026-12-20, 350 s
for the mutants alone) caught all 30 mutants of the first group and all 20
of the control group. One more in the first group was replaced, proved to
change no output (``u_queue1.u_write.u_flush.answer[0]`` stuck at 1 in the
acknowledge state test). On the RTL of ``bd7b35b`` the check gives the same
result (``build/tb_mutants3``, 2026-12-20, 365 s for the mutants alone),
with the same mutant replaced.

Coverage
========

The sign-off's coverage check counts the lines and branches of the RTL that
all twelve runs reach together, and asks for 90% of each. Toggles are counted
only for emitted Verilog, which this RTL is not, so counter bits do not enter
it. Six points in constant functions or in code that parameters switch off
are not counted.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - run
     - lines
     - branches
     - not reached
   * - ``build/tb_coverage_before``, 2026-12-20, bench before the cases
       below
     - 634 of 634
     - 250 of 254 (98.4%)
     - 4 branches
   * - ``build/tb_coverage2``, 2026-12-20, present bench
     - 634 of 634
     - 254 of 254
     - none
   * - ``build/tb_coverage3``, 2026-12-20, present bench, RTL of
       ``bd7b35b``
     - 634 of 634
     - 260 of 260
     - none

The four branches first missed were the capped payment of the credit unit,
taken only when more than seven credits of a class are owed at once, and
three paths of the flush handshake: the answering side reset in either of
its two zeroing cycles, and a side that holds its own flush while it still
answers the other side's. Three cases were then added to the mclk reset
runs, written from the interface's sections on mclk and lclk resets, and
with them every branch is reached. They are the flush of a queue that holds
every M2S credit, an lclk reset counted from the start of an mclk reset, and
an mclk reset counted from the start of an lclk reset. No exclusion is
needed. The flush restart adds six branches, both outcomes of the restart
test in the two zeroing states and the hold state, and the bench reaches
them all without a random start.

Model counterexamples
=====================

The protocol models of the flush handshake and the decode pipeline wrote
the counterexamples in ``tests/cases/model_cex_*.txt``. Each became a
directed case that checks what its expected outcome says at the ports and
registers, in the run where its subject is already exercised.

.. list-table::
   :header-rows: 1
   :widths: 34 16 50

   * - counterexample
     - run
     - case
   * - ``decode_count_across_flits``
     - ``straddle``
     - a line whose data follows idle and CXL.io flits, then a Req
   * - ``fifo_lone_rwd_header``
     - ``straddle``
     - an RwD header in slot 14 with its data in the next flit
   * - ``one_line_buffer``
     - ``straddle``
     - a beat that closes a line on mc1 and opens one on mc0, then idle
       flits, at the design's two line buffers
   * - ``line_buffer_count_late``
     - ``straddle``
     - Reqs between mc0 lines, and an mc1 line open across flits followed
       by another
   * - ``line_buffer_released_early``
     - ``straddle``
     - five RwD lines to mc1 in two flits
   * - ``fifo_almost_full_late``
     - ``collide``
     - an RwD and 37 Reqs to mc0 in three flits, then idle flits
   * - ``stall_copy_gated``
     - ``collide``
     - a CXL.io flit with ``io_ready`` low behind idle flits, then a
       cache-mem flit taken as the stall rises
   * - ``queue_write_asleep``
     - ``latency``
     - a lone Req in each slot of each channel between idle flits,
       delivered with its credit back within 100 cycles
   * - ``flush_drop_count``, ``flush_pointer_seen_during_flush``
     - ``reset_mclk0``, ``reset_mclk1``
     - a reset 0 to 3 cycles after the controller takes the only entry,
       then 25 Reqs
   * - ``flush_write_region_asleep``
     - ``reset_mclk0``, ``reset_mclk1``, ``reset_lclk``
     - a Req offered and not taken behind idle flits, dropped by an mclk
       reset; a Req delivered behind idle flits and not offered again after
       an lclk reset
   * - ``flush_request_over_old_acknowledge``
     - ``reset_mclk0``, ``reset_mclk1``
     - a second mclk reset 0 to 29 mclk cycles after the first
   * - ``flush_answered_twice``
     - ``reset_mclk0``, ``reset_mclk1``
     - an lclk reset 0 to 29 lclk cycles after an mclk reset ends, and 0 to
       23 cycles after one starts
   * - ``flush_short_reset``
     - ``reset_mclk0``, ``reset_mclk1``
     - lclk, mclk and lclk resets in turn, each held for 16 cycles, the
       shortest that the specification allows; shorter pulses are outside it
   * - ``flush_transfer_in_progress``
     - ``reset_lclk``
     - an lclk reset while mc0 offers an RwD and then a Req that it does not
       take, and while it holds ready low between the beats of an RwD

Runs at 900 ps
==============

At 900 ps the bench can't keep its drive points clear of the other clocks'
edges, so one seed per run, as the sign-off makes it, tries few of the
phase relations that a run can meet. ``make bench-seeds`` therefore
repeats each of the bench's twelve runs with eight seeds at 900 ps, as a
project run beside the sign-off, and ``make signoff`` runs it. Each run
fails on a missing log, a time-out or no final ``BENCH PASS``, and
``make bench-seeds-case`` runs the latency test on a copy whose Gray write
pointer reaches the read side four edges late, which must fail.

In run 039 all 96 runs passed on the RTL of release 2.1, in about 10 s on
eight processes. The workload read 4.000 lclk per flit with every
seed, the all-RwD figure 4.037 to 4.175, and the worst queue write 6 lclk
cycles. The bench draws its phases from the seed alone, so every test meets
the same eight sets of phases, and by the grid above none of them keeps the
50 ps clearance.

Read-side gate from a planted start
===================================

The enable of each read side's root clock gate (``u_read_gate`` in
``fdm_queue_read.sv``) holds a term for the mclk reset. Once the block has
been through a reset that term is redundant, because an idle read side is
already clean and the flush opens the gate before the read side runs again.
It matters only at power-up, when the read and write pointers can start
equal while a bank holds a transfer that was never sent. ``make
bench-read-gate`` runs ``reset_mclk`` from such a start: the wrapper
``checks/read_gate_tb.sv`` plants that state at time 0 with every other
register at 0, and fails if the planted state does not take.
``bench-read-gate-case`` takes the reset term out of a copy of
``fdm_queue_read.sv`` and must fail on the planted header offered after the
mclk reset. The locked bench passes on that copy.

lclk reset against transfers
============================

The interface lets a transfer happen on the two lclk edges after
``lclk_rst_n`` falls and on none from the third, where the reset reaches the
logic (Pawpaw-FDM interface, Collisions and races). The locked bench checks
the outputs only from five cycles into a reset, so ``make bench-reset-edge``
runs a bench of its own, ``checks/reset_edge_tb.sv``, around ``pawpaw_fdm``
alone.

Its link partner offers a beat in every cycle, with cache-mem flits of every
class taking turns with CXL.io flits as the credits allow, and every ready is
high. The pin falls 112 times, 16 times at each of seven points of the lclk
cycle (0.05 to 0.95 of the period after an edge), each at another offset into
the flit pattern. It is held for 20 cycles and released at a drive point,
where the partner starts again from beat 0 and the initial grants. Counting
edges from the last one before the pin falls (E0), the run checks the
following:

* No beat is taken and no north stream transfers from E3 up to the second
  edge after the release. With every ready and ``link_rx_valid`` high, this
  holds ``link_rx_ready`` and the four north valids low in the cycle before
  E3 and after it.
* The credit fields are 0 from E3, and ``link_rx_ready`` rises within four
  cycles of the release (lclk reset).
* At each of the seven points, every north stream had a message inside the
  block at E3, taken on the flit input and not yet delivered, in at least
  one reset. A stream that never had one would go unchecked, so the run
  fails then.

Transfers on E1 and E2 are allowed and only counted. In the present run each
stream holds a message at E3 in 7 to 13 of the 16 resets at each point, and
the two edges before E3 take 192 beats.

``bench-reset-edge-case`` (``bench_ports_without_reset.sed``) takes the
reset term out of ``link_rx_ready`` in ``fdm_ingress.sv`` and out of the port
valid in ``fdm_out_buffer.sv``. It must fail first on ``lclk reset at 0.05 of
the cycle: beat taken on edge E3``, and the run reports transfers of all four
north streams on E3 as well. Either change alone also fails the run.

Power-up from planted region states
===================================

Each gated lclk region (decode, reassembly, the two queue write regions and
egress) opens its clock gate on an OR of flops: enable flops, busy flags and
the valid flags that feed it. At power-up these hold any value until the
reset reaches them on the third lclk edge (E3), and the interface wants every
valid low from that edge (Pawpaw-FDM interface, Clocks and resets). ``make
bench-powerup-start`` runs ``checks/powerup_start_tb.sv``, which holds every
reset pin low from time 0 with the clocks running and every ready high, from
six start states, one block each. As in ``bench-read-gate``, every register
starts at 0, so every enable term is low, and the planted flops are forced
before the first edge. The lclk synchronizer starts at 1, so that the reset
reaches the logic on E3 and not before.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - start
     - planted state
   * - ``io`` output buffer
     - valid 1 and busy 0 in the egress buffer of ``io_``, holding beat 0 of
       a flit that was never sent
   * - ``cache_req``, ``cache_rsp``, ``cache_data`` output buffer
     - the same in the buffer of each cache stream, with a header of serial
       ``ffffffff``, which the partner never sends
   * - slot decode
     - selects and counts of stage B with its valid low, and an RwD line
       open with two data slots still to come
   * - reassembly
     - both line buffers taken, one complete, and a channel 0 header in the
       output register with its valid low

The planted flops of each start must hold their reset values after E3, where
the reset reaches the logic, whether or not they show at a port. From E3 up
to the second edge after the release, the four north valids and
``link_rx_ready`` must be low and the credit fields 0, and ``mc0_valid`` and
``mc1_valid`` low from the third edge of their own clocks. After the release
the partner sends one CXL.io flit and one cache-mem flit with an H2D Req,
Rsp and Data line, an M2S Req to each channel and an RwD to channel 0. Every
stream must deliver exactly those, and every credit must come back. A start
state that does not take fails the run.

A region whose gate stays shut on E3 is reset on E4, where the enable flops
set on E3 open it, and the reset term on the north valids keeps the ports
low in between. The ports alone would therefore show a missing enable term
only together with a missing valid term, so the run also reads the planted
flops at E3. The queue write regions can't be shut then in any case,
because their enable holds the write side's flushing flag, which is high
whenever lclk is in reset, and they have no start of their own.

``bench-powerup-start-case`` (``bench_regions_without_reset.sed``) takes the
reset term out of the five enables in ``pawpaw_fdm.sv``. It must fail first
on ``io output buffer start: planted state kept after lclk edge 3``, and the
other five starts fail in the same cycle. Taking the term out of
``decode_enable`` alone, as one of the sign-off's mutants does, fails the
slot decode start. The reset-edge case covers the valid term.

FLUSH_DROPPED with lclk stopped
===============================

``FLUSH_DROPPED`` counts the entries that an mclk reset drops, which are the
entries written and not read (Pawpaw-FDM interface, mclk reset). ``make
bench-flush-count`` runs ``checks/flush_count_tb.sv``, a bench of its own,
where the controller reads the whole queue while lclk is stopped, so that
the write side learns of the reads only when lclk runs again, together with
the flush.

Each round sends ten M2S Reqs for one channel in one flit and lets them wait
in the queue with ``mcN_ready`` low for 60 lclk cycles. lclk then stops, the
controller raises ``mcN_ready`` and takes all ten, and ``mclkN_rst_n`` falls
four mclk cycles after the last transfer. Four rounds are run on each
channel:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - release
     - lclk
   * - after 16 mclk cycles
     - restarts 8 mclk cycles after the release
   * - after 40 mclk cycles
     - restarts 8 mclk cycles after the release
   * - 40 lclk cycles after lclk restarts, 33 mclk cycles in all
     - restarts 4 mclk cycles into the reset
   * - 40 lclk cycles after lclk restarts, 37 mclk cycles in all
     - restarts 8 mclk cycles into the reset

Once lclk runs and the reset has ended, ``QUEUE_STATUS`` is read until bit
3 + N is 0, and ``FLUSH_DROPPED`` must then read as before the round. In the
rounds in which lclk restarts first, a ``QUEUE_STATUS`` read that starts
5 lclk cycles after the restart and ends inside the reset must show the bit
set (Pawpaw-FDM interface, Flush in progress). Each transfer must carry the next of the headers
sent, with first and last high and zero data. Exactly ten M2S Req credits
must have come back 40 lclk cycles after the read, and one more Req must
then arrive with its credit. At the end ``M2S_REQ`` must have counted all 88
Reqs.

``bench-flush-count-case`` (``bench_flush_count_read_entries.sed``) makes
the write side in ``fdm_queue_write.sv`` count every entry that its answer
drops, the entries already read included. It must fail first on
``FLUSH_DROPPED rose by 8`` in the first round.

Each of the three benches runs in about 2 s, build included, and so does
each case.

What is not covered
===================

* Counter wrap at 2^32, the upper bits of every counter but ``BAD_FLITS``,
  and the consistency of a counter read while it changes (counters are read
  only when the block is quiet). The counters can't be preloaded.
* Scan: ``scan_en`` is held at 0 and ``scan_out`` is not checked, because
  it carries the chains once they are stitched.
* An lclk reset while lclk is stopped, and resets held for fewer than 16
  cycles. The specification excludes them, and they lie outside what the
  protocol model of the flush handshake proves. Every reset in the bench is
  held for at least 16 cycles of its clock. An mclk reset while lclk is
  stopped is run only by ``bench-flush-count``.
* ``QUEUE_STATUS`` and ``INTERLEAVE`` in the cycles that the ports leave
  open, around a decode, a queue write, a transfer or a flush. Directed
  writes are made only where the model fixes the outcome, and reads during
  traffic check only the bits that it fixes.
* The model takes a header as past the slot decode 9 lclk cycles after its
  beat if ``link_rx_ready`` stayed high. The interface bounds only the queue
  write that follows the decode (9 edges without contention), so this is
  the bench's reading of it. The directed cases wait for the counter
  instead.
* Power-up with a reset that is not asserted at power-up. The
  ``powerup_order`` run releases the resets in six orders per run, but it
  is not among the runs that ``design.json`` lists for the sign-off, so the
  random starts and the netlists try only the release of all four together.
* The queue write bound on the netlists and in the sign-off's runs, which
  are built without the probe and check only the port bound of 9 lclk plus
  6 mclk periods. Writes that meet contention are not timed, because the
  interface gives no bound for them.
* The RTL's assertions from a random start, where they fail before the
  reset has acted (see Random starts). Those runs are made without them.
* Framing errors on ``link_rx_first``, which the specification leaves out.
* Clock periods other than the specified ones, and any timing or clock gate
  behaviour not visible at the ports.
* Drive points clear of the other clocks' edges at 900 ps. With lclk at
  900 ps and mclk at 1,250 ps, the distances between one clock's drive
  points and the other's edges fall on a 50 ps grid, so at least one of
  them is always within 25 ps, and the phase picker can't keep its 50 ps
  clearance. It keeps its last draw after 2,000 attempts without saying so,
  and an input driven there may race an edge of another clock.
  ``make bench-seeds`` repeats each run with eight seeds to meet more phase
  relations, but no run checks the clearance.
* ``QUEUE_STATUS`` bits 3 and 4 between the bounds of the interface table,
  and the one-cycle effect of the request term in the lclk side's flushing
  signal. Reads in an mclk reset come about 14 ns after it starts, never at
  the bound, and there are none in overlapping resets or in the release
  orders of ``powerup_order``, which check only their last read. The first
  access after an lclk reset often gets ERROR (seed 1), and then nothing is
  checked there.
