========================
Pawpaw-FDM design review
========================

The plan was reviewed against the requirements before design work, by
reviewers who had no part in it and worked concrete cases through it by hand.
A second set of cases came from a later reading of the plan. Each row below is
a case that held for the plan as it then stood, the fix that the design now
carries, and the test, assertion, model or run that covers it. Run names are
the testbench's plusargs (see the verification plan).

First review
============

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A lone M2S Req in slot 5 of a cache-mem flit between idle flits
       reaches queue write 0 at edge 6, after the wake has closed the gate,
       and is lost with its credit.
     - high
     - Each enable also ORs in, live, the valid flag of every register that
       feeds the region.
     - ``test=collide``: lone messages in late slots between idle flits,
       with the gate wrapper simulated as latch and AND
   * - R2
     - A stall copy on a gated branch keeps its old value while its region
       sleeps, so a beat is taken twice or dropped when the stall rises in
       the cycle that wakes the region.
     - high
     - Every stall copy is clocked by the ungated ingress branch.
     - ``test=collide``: a CXL.io flit fills the egress skid just ahead of a
       cache-mem flit; pipeline model
   * - R3
     - One global stall guarding a one-header-per-cycle path freezes the
       pipeline for two channel-0 headers in one beat; random mixes ran at
       about 4.4 lclk per flit.
     - high
     - Header FIFOs per destination take a whole beat's headers in one cycle
       and drain at their path's rate; the stall comes from their fill.
     - ``test=workload``, ``FIGURE lclk_per_flit``
   * - R4
     - Choosing the line-buffer count by cell count alone picks one buffer,
       and a stream of writes then runs at about 4.8 lclk per flit.
     - high
     - The count is chosen among the values whose sustained run meets 4.0
       with straddling lines in it.
     - ``test=workload`` and ``test=straddle`` at the chosen count
   * - R5
     - One beat completes an RwD and a Req for the same channel; a pointer
       that jumps by two changes two Gray bits, and mclk can decode a stale
       entry as new.
     - medium
     - Entries commit in order and the write pointer advances at most one
       entry a cycle.
     - RTL assertion on each Gray pointer; ``test=collide``
   * - R6
     - An mclk0 reset with ten entries queued jumps the read pointer to 0;
       lclk sees a forward move of 68, over-returns credits, and old entries
       are replayed.
     - high
     - A reset of either side flushes the queue as a unit by a four-phase
       handshake; credits of dropped entries come from the queue's own count.
     - message model; ``test=reset_mclk0``, ``test=reset_mclk1``
   * - R7
     - An lclk reset during idle flits leaves every gate closed, so no gated
       flop sees the reset.
     - high
     - The synchronized reset is a registered term of every enable, and the
       enable flops reset to 1.
     - ``test=reset_lclk``; four-state simulation of control outputs
   * - R8
     - A change of the interleave select checked on 10 ns old status lets a
       read pass an earlier write to the same address; an fclk reset reloads
       the select.
     - high
     - The select lives in lclk, which checks and applies a change in one
       cycle; an fclk reset leaves it alone.
     - ``test=registers``, ``test=reset_fclk``
   * - R9
     - A register read while lclk is in reset or stopped never completes, and
       the AHB bus hangs.
     - high
     - fclk answers ERROR at once from a synchronized in-reset flag, and after
       64 fclk cycles without acknowledge.
     - ``test=registers``
   * - R10
     - Enable flops clocked at the root arrive about 150 ps before the gated
       leaves, so lclk skew exceeds 80 ps.
     - high
     - The enable flops are ordinary leaf sinks of the ingress branch; the
       clock gating check times the enable path.
     - per-region insertion and skew at every corner (clock tree stage)
   * - R11
     - The stage budget ignores a scan flop's clock-to-output, derates and
       skew.
     - medium
     - The stage budget is 700 ps of logic and wire.
     - placed timing at the slow corner with scan flops
   * - R12
     - An east-west trunk on M7 runs against the layer's direction, and a
       west-edge pin needs a horizontal layer.
     - medium
     - The pin and the east-west trunk use M6; north-south branches use M7.
     - floorplan check (pin sides and layers)

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - An mclk0 reset while queue write 0 sleeps moves the read pointer to 0
       but leaves the write pointer at 5, so five old requests are sent again
       and five extra credits returned.
     - high
     - The queue's flush request and unfinished flush state are live terms of
       the queue write enable until the handshake ends.
     - ``test=reset_mclk0`` with the region asleep; message model
   * - S2
     - With one FIFO and one ready for all H2D classes, a coherency agent
       that needs an H2D Data line to free room for an H2D Req holds the
       stream, and the common stall then stops every path.
     - high
     - Each H2D class has its own stream, ready and queue, and its credit
       grant fits its queue, so a blocked class never raises the stall. This
       changed the plan's north port list.
     - ``test=backpressure``
   * - S3
     - An lclk reset cuts off an RwD whose first beat the memory controller
       has taken, and the controller then takes a new request as its second
       half.
     - high
     - The read side delivers the rest of a presented entry before it
       acknowledges the flush.
     - ``test=reset_lclk``; message model
   * - S4
     - The line-buffer stall freezes the input while the open line waits for
       its last data slot, and consecutive lines overlap, so no buffer count
       reaches 4.0.
     - high
     - Line buffers are reserved at the stage A decode; only a beat that
       starts a new line with no free buffer stalls.
     - pipeline model; ``test=straddle``, ``test=workload``
   * - S5
     - An AHB write taken while fclk is in reset is lost but answered OKAY.
     - high
     - A two-flop error sequencer without reset answers any transfer taken in
       reset, or cut off by it, with ERROR.
     - ``test=reset_fclk`` with ``ahb_hready`` driven by another slave
   * - S6
     - A register request that timed out can still apply later and answer the
       next access with its data.
     - medium
     - The request and its data stay up until the handshake ends, its late
       acknowledge is discarded, other lclk accesses get ERROR meanwhile, and
       the interface document says a timed-out write must be read back.
     - ``test=registers`` with lclk stopped

Found by the models and the build
=================================

These cases came from the protocol models and the first synthesis and
placement, after the reviews.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - M1
     - An lclk reset while lclk acknowledges a flush that mclk started makes
       lclk answer the same request again after it has resumed, and an entry
       being read is dropped. The first RTL escaped it only through the
       timing of its request drop.
     - high
     - Each side publishes a zeroed flag, and a responder never answers a
       request whose sender has already zeroed.
     - message model; ``test=reset_lclk``, ``test=reset_mclk0``
   * - M2
     - A reset shorter than a synchronizer round trip lets a side answer a
       request that is already complete.
     - medium
     - The interface requires every reset pin to be held for at least 16
       cycles of its clock. The bench also drives shorter pulses (4 and about
       12 cycles), which pass but lie outside what the model proves.
     - message model
   * - M3
     - With one line buffer, a beat that holds the last data slot of one
       line and the header of the next waits for ever.
     - high
     - ``LINE_BUFFERS`` is 2 or 3, not 1 to 3; 2 is built.
     - pipeline model; ``test=straddle``
   * - M4
     - The plan asks for output flops at the north edge and for each ready
       input to land on one flop. A two-entry skid buffer can't give both, so
       the north ports come through one 2:1 mux behind the entry flops.
     - low
     - The ready input lands on one flop; the mux is timed against the
       500 ps output budget. Release 2.0 selects the mux from copies of
       that flop and drives the ready input to them through a tree (Y2).
     - placed timing, run 006
   * - M5
     - At power-up the flush state of a queue side holds an arbitrary value.
       A side that starts in a zeroed or hold state, or that sees a stray
       acknowledge from an unreset synchronizer, leaves reset with its queue
       pointers never zeroed: 12 of 40 random starts of ``test=idle`` failed
       on the RTL and 13 of 40 on the synthesized netlist, with credits
       beyond the grant and messages that were never sent.
     - high
     - During a reset, a zeroed or hold state without the other side's
       acknowledge starts the flush again. In a completed flush the
       acknowledge stays up until the request drops, so the rule acts only
       on a power-up value or on a flush that the other side's reset cut
       short. The message model starts from a defined state and does not
       cover power-up values.
     - random-start runs of the bench on the RTL and on the synthesized
       netlist; the sign-off's gate-level check

Release 1.1 review
==================

The release 1.1 section of the plan (register clock gates and a smaller
outline) was read against the requirements and the whole plan, and cases
were worked by hand. Each row is a case that held for
the plan as first written, the change the release carries, and what covers
it.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - V1
     - A header FIFO entry loads a whole beat's headers under an enable from
       the carried data count. Through a leaf gate clocked one 80 ps leaf
       tree ahead of its flops, with the launching flop at 350 ps of
       insertion, the enable keeps about 590 ps of logic, against about
       660 ps less a mux in release 1.0, so an enable with less than about
       70 ps of slack in 1.0 fails setup. A 512-bit stage register under one
       gate would get a tree across its region and lose close to 200 ps.
     - medium
     - Enable budget of 590 ps. Each gate's flops are cut by placement
       cluster (16 flops within 35 um, ``flow/leaf_gates.tcl``), so the
       deepest leaf tree is 77.8 ps at placement and 72.7 ps extracted at
       SS (runs 019 and 020). Registers with under 70 ps of enable slack
       in 1.0 keep their mux: none, since the worst of 15,224 hold-mux bits
       had 103.6 ps (``flow/hold_mux_keep.tsv``). The region-gate enables
       are timed again at 1.1's insertion.
     - the sign-off's clock gating check at SS in both modes (``slack``);
       ``make report-gate-enables``: region gates 480 to 601 ps, leaf gates
       345 ps or more (run 020); leaf trees in ``check-clocks``
   * - V2
     - The plan gave the 1.1 outline as 24,500 um2 without saying core or
       die. Read as the core, 12,566 um2 of cells and files start at 51%,
       not 54%.
     - low
     - The core is sized at 54% of 1.1's own synthesized area: 12,552 um2
       give 477 rows of 3,341 sites (180.4 x 128.8 um) and a die of
       184.7 x 133.1 um (24,590 um2) with 1.0's margins; the sign-off
       configuration holds the die to 24,600 um2 as a goal.
     - the floorplan stage's printed utilization (54.0%); ``make
       check-floorplan`` at 54%; the sign-off's ``goals``
   * - V3
     - The clock section said no other gate is placed on lclk, and
       requirement 5 places each gate near the root, so about 1,700 leaf
       gates would contradict the plan as written.
     - low
     - Requirement 5 is read as the trunk's five region gates, which stay in
       the root cluster. Leaf gates sit below them and never on the ungated
       branch. The Pawpaw-FDM plan (Register clock gates) states the
       reading and its reason.
     - ``region-map`` (every sink with its region gate and leaf gate);
       ``check-clocks``: no gate above an ingress flop, every gated flop
       below its region gate, at most one leaf gate, each with a failing
       case
   * - V4
     - Chains stitched by location change leaf gate at nearly every hop in
       the H2D class buffers, where the read mux gathers one bit of every
       entry, and each such shift hop sees two leaf trees' skew with only a
       clock-to-output of delay, so hold cells multiply.
     - low
     - Chains are stitched by region, then by leaf gate in a row before the
       nearest next gate, and reordered after the tree by a walk that
       passes through the leaf gates, then by leaf.
     - ``make report-hold-cells`` (scan shift row): 56 in 1.0, 136 in run
       020; the sign-off's shift-mode hold at FF

Release 1.2 review
==================

The release 1.2 section of the plan (idle power at its cause, hold cells,
port margins through the models and spare cells) was read against the
requirements and the whole plan in the same way. The reading also worked the
register-bank gates' enable timing, the spare cells' reach and scan shift at
100 MHz, and found no fault there.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - W1
     - The idle estimate took the register bank and tree cuts off idle only.
       They come off full load too: from run 018, a 0.7 mW cut gives 3.04
       against 21.17 mW, 14.4%, and a 0.5 mW cut 15.2%. The ratio had about
       0.16 mW of margin.
     - high
     - Each cut is counted on both sides, and the hold cells that go at full
       load. An idle cut outside lclk is added: a gate at the root of each
       mclk read side (``u_read_gate``, an RTL change), with the
       synchronizers, the read pointer, the flush handshake and the reset on
       a short ungated branch. The plan aims at 14% or less and measures the
       ratio at the first layout (run 022).
     - ``check-power`` by unit and by clock tree part at the first layout
       (run 022) and the release candidate (run 023); the locked testbench,
       mutants and coverage on the changed RTL; equivalence of the netlist
   * - W2
     - The register bank's 494 flops are sinks of the ungated branch, which
       the 1.1 plan kept free of gates, so gates there can read as gating
       the ungated ingress region of requirement 5.
     - high
     - The register bank is a group of its own on the ungated branch, outside
       the ingress region. The ingress unit and the region enable flops keep
       no gate at any level and no region gate moves. The Pawpaw-FDM plan
       (Register clock gates) states the reading.
     - ``check-clocks`` and ``region-map`` report the register block as a
       row of its own; ``check-clocks-regbank-case`` fails on an ingress
       flop behind a register gate of the ungated branch
   * - W3
     - Clocking the queue write stage early moves the reassembly hop's need
       to the register-file inputs (804 cells, 50 ps hold). The west input
       flops' need moves to the header stage, and a later common point can't
       help hops whose regions part at the root. The 10% budget had no path
       to it.
     - high
     - Hold need is worked per straight path from a port or region gate to
       the first hop with logic (Pawpaw-FDM plan, Hold cells). The queue
       write regions shift early with their register files, ingress shifts
       with its header stage, and slot decode, which takes the header stage's
       beats through an inverter, shifts with them. Intentional skew stays
       inside the 80 ps target with the natural skew, port registers within
       5% of their clock's mean, and the shifted regions' leaf-gate enables
       are timed again. The minimum input delays stay 0 ps at the mean. The
       budget is corrected to at most 2,300 hold cells, with the west inputs
       as their own class.
     - ``make report-hold-cells`` by class and mode (runs 021, 022 and 023);
       ``check-clocks`` skew per region; ``make report-gate-enables`` and the
       sign-off's clock gating check
   * - W4
     - Through the slow model ``io_valid`` reads -1.7 ps and in sign-off
       +52 ps. Every port whose launching register shares its clock path with
       the reference register shows sign-off slack that the top will not
       see, and fixing ``io_valid`` alone leaves the others unstated.
     - medium
     - The read-back's flat side takes no reconvergence credit, so it agrees
       with the models. Every port, setup and hold, at every corner, must
       keep its budget through the models, and the read-back fails on a
       negative model slack. The layout repairs every port with a 20 ps
       margin, ports under 10 ps through the slow model are listed, and the
       README gives the worst model slack per edge.
     - ``check-views-top`` at SS, TT and FF with its new failing case
       (``check-views-top-slack-case``)

Release 1.3 review
==================

The release 1.3 section of the plan (``QUEUE_STATUS`` bits 3 and 4 as a
metal-only change on release 1.2's spare cells) was read against the
requirements and the release 1.2 layout in the same way. The reading also
recomputed the timing of the new nets (a BUFx2 stage over about 115 um of M3
or M4 is about 125 ps at SS, with a slew under 200 ps, against about 700 ps
of budget) and found it sound. The kit has no antenna rules, so the plan's
antenna hazard was dropped. Release 2.0 carries the change in its RTL and no
longer builds the change in metal, so these cases concern release 1.3 as it
is built from its commit.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - X1
     - The registers test reads ``QUEUE_STATUS`` while mclk0 is held in
       reset. With the change, bit 3 is 1 there, and the locked testbench
       fails any read with bits 31 to 3 not 0, so the locked testbench can't
       pass on the ECO layout.
     - high
     - The ECO's testbench of record is the locked testbench with
       ``eco/bench.patch``, which changes only what the new bits need.
       Release 1.2's sign-off keeps the unpatched locked testbench on the
       rebuilt release 1.2 database.
     - Both directions shown once (``runs/eco-bench-directions.txt``): the
       locked testbench fails on the 1.3 RTL at that read, the patched one
       fails on the 1.2 RTL in ``reset_mclk`` and ``registers``. The bench
       checks of both configurations (release 1.2 with the locked
       testbench in run 026, the ECO with the patched one in run 027)
   * - X2
     - ``flushing`` is a logic node, and synthesis keeps register names
       only, so no query finds it. Rebuilt from named flops it is an OR of
       about seven outputs per queue, and the read data bit also needs the
       ``QUEUE_STATUS`` decode gated by the reset and the write flag. That is
       more than the one nearest group.
     - high
     - Each term is built from the handshake and synchronizer registers in
       the group next to them and runs to the register block as one net
       with a spare buffer halfway. The decode and its gating sit in the
       group next to the address registers, and the merge into the read data
       in the group next to the read data register: six groups, chosen along
       the routes by ``eco/change.tcl``.
     - Equivalence of the ECO's final netlist with the resynthesized
       patched RTL, which failed in run 025 until the access strobe joined
       the decode and passes in run 027; the groups and cells in
       ``build/eco/layout/eco.rpt`` (run 027)
   * - X3
     - ``check-cells`` requires every input of every spare cell to be tied,
       so it fails on the first spare that the change connects.
     - high
     - The ECO stage writes the spares it used
       (``build/eco/layout/spares_used.csv``). ``check-cells`` counts those as
       working cells and still requires every other spare to be tied, and the
       ECO's spare map marks them.
     - ``check-cells`` on the ECO layout, and
       ``check-cells-spares-case-unused-untied``, which fails on an unused
       spare with an input off its tie
   * - X4
     - A net that the change taps has new pins. Torn up and routed again, it
       loses any M6 or M7 wire of release 1.2, and the frozen layers fail
       although no new wire uses them.
     - high
     - Every untouched net is held as special wiring for the route, and a
       tapped net is routed from its driver to its new pins alone, the
       branch then appended to its old wire. The stage fails if a tapped net
       loses a shape, or if any new shape lies above M5.
     - The sign-off's ``frozen`` check with M6 to M9 and V5 to V8, and the
       stage's list of changed layers (run 027)
   * - X5
     - CI was to run the ECO configuration's bench and mutants but not its
       coverage, so a gap in the new read mux entry would show only in
       ``make signoff``.
     - low
     - CI runs the ECO configuration's lock, design, bench, coverage and
       mutants.
     - ``.ci/run``

Release 2.0 review
==================

The plan for release 2.0, the 900 ps speed grade with the RTL changes that
it brings, was read in the same way against the specification and the
figures of releases 1.2 and 1.3. The last column names the check that
shows each fix and the runs in which it did; release 2.0 was signed off in
run 037.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - Y1
     - lclk was first planned at 909 ps. The bench's time step is 1 ps, so
       the clock's half period rounds and the bench runs at 910 ps, and the
       workload then reads 4.004 lclk per flit against the 4.0 of the
       specification.
     - high
     - lclk at 900 ps, whose half period is a whole number of picoseconds.
     - the sign-off's throughput goal (``bench_lclk_per_flit``) at 900 ps,
       runs 036 and 037
   * - Y2
     - The worst north port of release 1.2, ``cache_data_hdr[114]``, keeps
       +74.1 ps through the slow model at 1,000 ps (run 023), so about
       -26 ps at 900 ps. Its output comes through a mux after the entry
       flops, and the mux select (``shown & ready_sample``) drives all 386
       bits of the buffer.
     - high
     - The select comes from copies of the transfer flop, one for every 16
       bits, which placement puts beside the bits they drive, and the valid
       from a flop of its own, so every north output leaves a flop through
       one mux at most. The ready pin feeds the copies through a buffer
       tree, with the input path budgeted at 400 ps less the layout's port
       margin, 40 ps in release 2.0 (Pawpaw-FDM plan, Speed grade of
       release 2.0).
       ``io_valid`` is built the same way. The added flops count in the
       hold cells, the scan chains and the area.
     - ``check-views-top`` at every corner (runs 029, 031, 036, 037); the
       locked testbench, which checks the port's cycle behaviour; the hold
       cells and chain lengths in the run records
   * - Y3
     - Release 1.2 met its 2,300 hold cells only by clocking ingress, slot
       decode and the queue writes early. Layouts of one netlist gave 2,094
       to 2,746 hold cells as those offsets moved (run 023), with less
       setup slack where the offsets were large.
     - medium
     - The trial reports the hold cells by class beside the setup slack of
       each early group. Short paths are fixed in the RTL or in placement.
       The budget stays at 2,300 unless the trial shows that setup can't
       keep the offsets, and is then derived per class before closure.
     - ``make report-hold-cells``; the trial's run record (run 029) and
       runs 031 to 037
   * - Y4
     - The plan took its west figure from release 1.1, the 57.6 ps of
       enable slack on the input register (run 021). Release 1.2 has the
       west edge at +96.2 ps through the slow model (run 023), which is
       about -4 ps at 900 ps and -24 ps against the 20 ps margin.
     - medium
     - The plan starts from release 1.2's worst model slack per edge at SS:
       west +96.2, north +74.1, east +258.9 and south +128.6 ps (run 023).
     - ``check-views-top``, worst model slack per edge (runs 029, 031, 036,
       037)
   * - Y5
     - The bench keeps its drive points 50 ps clear of the other clocks'
       edges, which can't be done with lclk at 900 ps against mclk at
       1,250 ps.
     - medium
     - Listed as a weakness of the locked testbench (Pawpaw-FDM
       verification, What is not covered). Each run is repeated at 900 ps
       with several seeds as a project run.
     - ``make bench-seeds`` (runs 036 and 037)
   * - Y6
     - Port registers must stand within 5% of the period of their clock's
       mean, 45.0 ps at 900 ps, and release 1.3 measured 45.2 ps (run 028).
     - high
     - The early-clocked groups bring their port registers within 45.0 ps
       of the mean at every corner.
     - the sign-off's clocks check (runs 029, 036, 037)
