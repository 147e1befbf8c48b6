===============
Pawpaw-FDM plan
===============

Pawpaw-FDM is the receive flit demultiplexer for one CXL x8 port of an AI
accelerator. It takes 256-byte flits from the link layer on lclk, sends
CXL.io flits and H2D cache messages north, and queues M2S memory requests for
two memory controllers, each on its own clock. The chip places the block four
times, once per port. It is built in ASAP7 as one flat level, ``pawpaw_fdm``,
with about 50,000 cells and 12 SRAM macros. What is seen at the ports and
registers is specified in the Pawpaw-FDM interface document, and this plan
covers how the block is built to meet it.

Clocks and modes
================

=========  ==========  ===============  =====================================
clock      period      setup / hold     relation
                       uncertainty
=========  ==========  ===============  =====================================
``lclk``   0.900 ns    30 ps / 10 ps    main; gated trunk
``mclk0``  1.250 ns    30 ps / 10 ps    asynchronous
``mclk1``  1.250 ns    30 ps / 10 ps    asynchronous to all
``fclk``   2.500 ns    75 ps / 10 ps    asynchronous; AHB-Lite
=========  ==========  ===============  =====================================

Two modes are timed. In ``func`` the scan enable is held at 0 and the clocks
run at the periods above. In ``shift`` it is held at 1 and every clock runs at
10 ns. The SDC names each clock after its port in both modes and creates no
generated clock: a gated branch of lclk is still lclk.

Every crossing is one of three kinds: Gray-coded queue pointers through
two-flop synchronizers, register values passed between fclk and lclk by a
held request and acknowledge, and reset pins, each through the synchronizer
of its own domain. The SDC bounds each crossing with
``set_max_delay -ignore_clock_latency`` of at most 0.9 ns, one lclk period,
which keeps the bits of a Gray pointer within one period of each other, and
removes only its hold check with ``set_false_path -hold``.

Units and pipeline
==================

=================  ==================  ========  ===============================
unit               instance            clock     job
=================  ==================  ========  ===============================
ingress            ``u_ingress``       lclk      input register, flit type,
                                                 region enables, stall and
                                                 ``link_rx_ready``, credit unit
slot decode        ``u_decode``        lclk      slot kinds (stage A), header
                                       gated     lanes and data slots (stage B)
reassembly         ``u_reasm``         lclk      header FIFOs, line buffers,
                                       gated     interleave
queue 0 and 1      ``u_queue0``,       lclk      write side: staging, macros,
                   ``u_queue1``        gated,    Gray write pointer; read side:
                                       mclkN     read pointer, output skid
egress             ``u_egress``        lclk      CXL.io skid, per-class cache
                                       gated     queues and output registers
registers          ``u_regs``,         fclk,     AHB-Lite slave; counters and
                   ``u_reg_bank``      lclk      controls in lclk
=================  ==================  ========  ===============================

Cycle numbers count lclk edges after the input register takes the beat that
holds a message's last slot (edge 0). The header unit decodes the flit type at
edge 0 and the enable flops take it at edge 1, so a gated region's first edge
is edge 2, when that flit's first beat leaves the header stage. An M2S message
is committed to its queue, with its write pointer advanced, by edge 9.

Flow control inside lclk is one registered stall. It is computed from the fill
of the header FIFOs, the line buffers and the CXL.io skid, each of which
raises almost-full with room for one more beat, because the stall freezes
every stage ahead of it. ``link_rx_ready`` is the stall flop's inverse, so a
beat taken in the stalling cycle waits in the input register. The per-class
north queues and the channel queues never raise the stall, because the credit
grants of their classes fit in them. The details of each unit follow in
Pipeline, Queues and Registers below.

Credits
=======

The credit invariant is that the credits held by the link partner plus the
messages of a class inside the block never exceed the entries that can hold
that class. For the north classes the entries are the per-class queues in
egress (8 H2D Req, 8 H2D Rsp, 6 H2D Data lines). For the memory classes, a
burst can send every M2S message to one channel, so the grants must fit one
queue: 40 M2S Req plus 24 M2S RwD is 64 headers, and 24 lines fit the 64
lines. A flushed entry returns its credit from the queue's own count of
entries outstanding, not from pointer movement.

Clock trunk and regions
=======================

lclk runs from its pin in the middle of the west edge on M6 to a root cluster
near the middle of the lclk logic, and its north-south branches use M7. Five
clock gates (``ICGx1`` behind ``fdm_clock_gate``) sit in that cluster, one
each for slot decode, reassembly, queue write 0, queue write 1 and egress,
with their test enable on ``scan_en``. The ungated ingress branch leaves the
same cluster through a buffer, set a little ahead of the gated regions
(Clock trees). The register block hangs on that branch behind gates of its
own, and each mclk read side runs behind a gate at its root.

Each gate's enable is the OR of registered terms and live terms. The
registered terms are the domain's synchronized reset and enable flops on the
ungated branch, which reset to 1: the wake decoded from the flit type, and a
flop that only carries the reset. The synchronized reset is high in the cycle
before the reset reaches the logic, while at power-up every other term may
start at 0, so it opens every gate for that edge, and the enable flops keep
the gates open through the rest of the reset. The live terms are the region's
own busy flag and the valid flag of every register that feeds the region,
which wakes a region one edge ahead of its data and keeps it on while it holds
any. The queue write regions also take the queue's flush state, so that a
flush completes while no traffic flows. The enable path launches from a late
leaf flop while the gate samples early, so it loses the depth of the tree
below the gates, about 200 ps, and keeps about 550 ps for one flop, the wire
to the root cluster and one OR gate. The sign-off's clock gating check times
it.

Register clock gates
====================

Release 1.0 held every stored bit through a hold mux, because ASAP7 has no
flop with an enable, and clocked it on every edge that its region was awake.
From release 1.1, synthesis clocks each register that loads under one enable
through a clock gate of its own (a leaf gate, ``ICGx1`` sized up by layout as
its fanout needs) and takes its muxes out. Neither the RTL nor the testbench
changed.

We read requirement 5 as describing the trunk. Its five gates near the root
are the region gates on which idle power rests, and they stay in the root
cluster, one per gated region. Leaf gates gate load enables, as any wide
register is gated, and sit below a region gate, so an lclk flop sees at most
two gates on its path (pin, root cluster, region gate, region tree, leaf gate,
leaf tree, flop). The requirement names the ingress region and the reason it
runs: idle flits keep arriving there. The ingress unit's flops, its stall
copies and the region enable flops therefore keep no gate at any level, and
no region gate moves.

The lclk register bank (``u_reg_bank``, 494 flops) is neither ingress nor a
region of the trunk. Up to release 1.1 it sat ungated on the ungated branch,
which cost about 0.6 mW idle. From release 1.2 it is a group of its own on
that branch, the register block, and its counters load through leaf gates
below the ungated branch, as the registers of the gated regions do below
their region gates. Its synchronizer, acknowledge flop, event registers and
read data register stay ungated. Synthesis left the 32-bit read data on a
hold mux, which release 1.3's change in metal had to allow for (run 025).
``check-clocks`` and the region map report the register block as a row of
its own, and the clock check fails on any ingress-unit flop or region
enable flop behind a gate of any kind. Synthesis also leaves the reset
synchronizers, the crossings' synchronizers, the Gray pointers and the flush
handshakes without a gate, since none of them holds a value under an enable.
Every leaf gate takes ``scan_en`` as its test enable, so that shift mode
clocks every flop.

Group width
-----------

A leaf gate replaces the muxes of every bit that shares its enable. An
``ICGx1`` (0.262 um2) costs about as much as two ``AO32x1`` muxes, so a gate
pays for itself in area from three bits, but every gate is also a sink of its
region's tree with a small tree of its own. We set the smallest group to 16
bits after trial syntheses of the whole design at several widths (synthesis
cuts a wider set into groups of about that width):

============  ========  ===========  ======
least bits    cells     area (um2)   gates
============  ========  ===========  ======
4             50,921    12,341.7     2,358
8             50,154    12,200.3     1,745
12            50,488    12,088.7     1,178
16            50,146    11,993.4       883
24            49,173    11,914.5       632
32            49,341    11,885.8       453
============  ========  ===========  ======

The cell count hardly moves with the width, since the muxes go at any width.
Sixteen bits halve the gates against eight for 200 um2 less, and a gate can
still drive its 16 flops with one level of buffers below it at most. Wider
groups save under 1% more area but need a buffer level under every gate,
which deepens the leaf tree that the enable timing pays for.

Synthesis cuts a register into groups by bit order, so the flops of one gate
can lie across a region. After the first global placement the flow pools the
gates of one clock and enable and cuts their flops again by recursive
bisection into clusters of at most 16 flops within 35 um (half perimeter),
with one gate at the centre of each (``flow/leaf_gates.tcl``). At 45 um the
deepest leaf tree was 90.4 ps at SS; at 35 um it is 72.7 ps (runs 018 and
019).

Enable timing
-------------

A leaf gate samples its enable at its own clock pin, one leaf tree ahead of
its flops, and the enable can launch from the latest flop of the region. With
350 ps of insertion (367 ps late-derated) and 144 ps of clock-to-output
against a gate clocked at 190 ps (181 ps early-derated), 30 ps of uncertainty
and about 30 ps of gate setup, an enable keeps about 590 ps of logic and
wire, against about 660 ps less a mux for the same logic into a hold mux.
Each gate's group is therefore capped so that its leaf tree stays within
about 80 ps, and a register whose enable had less than about 70 ps of slack
in the last release keeps its hold mux. ``flow/enable_slack.tcl`` timed every
hold mux of release 1.0's layout (run 017), where none of the 15,224 bits had
less than 100 ps, and again of release 1.1's (run 021), whose 4,834 hold-mux
bits include the 3,328 egress bits that 1.1 kept for the idle ratio. Only
``u_ingress.input_data`` has bits under 70 ps there (6 of 512, worst 57.6 ps
from ``link_rx_valid``), and ingress takes no gate anyway, so
``flow/hold_mux_keep.tsv`` lists it with its slack and every other register
that loads under one enable is gated. The sign-off's clock gating check times every gate in both modes,
and ``make report-gate-enables`` prints the worst enable slack of each region
gate and of the leaf gates below it (run 020: region gates 480 to 601 ps, leaf
gates 345 ps or more at SS).

Idle power
----------

Gating takes power out of full load, since a region is awake while it works,
but not out of idle, when the regions already sleep and the power is that of
the ungated branch, the mclk and fclk trees and their flops. With every
register gated, the first layout of release 1.1 drew 21.87 mW at full load
and 3.74 mW idle, 17.1% against the 15% target (run 018). Release 1.1 then
held the ratio by keeping five egress registers on hold muxes, which spent
about 5 mW at full load and took nothing off idle. From release 1.2 the cuts
go where idle power arises instead, and each is counted on both sides of the
ratio:

- the lclk register bank's counters are gated below the ungated branch (Register clock gates), about 0.5 mW idle;
- each channel's read side runs behind a gate at its mclk root (Read-side
  clock gate), about 0.35 mW idle;
- the ungated lclk tree is cut where the balance does not need it: one
  delay buffer ahead of the ingress branch instead of two, and the trunk
  buffers and single-load buffers that only delayed the small regions
  (Clock trees), about 0.15 mW on each side.

Worked from run 018 this gives about 2.75 mW against 21.1 mW, 13%, so the
plan aims at 14% or less. ``check-power`` reports both sides by unit and by
clock tree part:

=========================  ====================  ====================  ====================
row                        run 021 (1.1),        run 022, first 1.2    run 023, release
                           idle / full load      layout                candidate
=========================  ====================  ====================  ====================
ingress                    1.326 / 3.479         1.332 / 3.422         1.324 / 3.438
slot decode                0.001 / 0.955         0.000 / 1.061         0.001 / 1.018
reassembly                 0.004 / 3.163         0.003 / 3.143         0.005 / 3.221
queue 0                    0.146 / 1.068         0.127 / 1.108         0.124 / 1.102
queue 1                    0.149 / 1.122         0.131 / 1.174         0.129 / 1.178
egress                     0.010 / 9.205         0.006 / 5.030         0.012 / 5.270
registers (fclk)           0.031 / 0.031         0.032 / 0.032         0.031 / 0.031
register bank (lclk)       0.606 / 0.614         0.124 / 0.168         0.128 / 0.170
other logic                0.011 / 0.221         0.010 / 0.230         0.012 / 0.218
lclk trunk                 0.033 / 0.033         0.029 / 0.029         0.014 / 0.014
lclk root cluster          0.010 / 0.017         0.007 / 0.013         0.012 / 0.019
lclk ingress branch        0.945 / 0.945         0.869 / 0.869         0.752 / 0.752
register block gates       (none)                0.017 / 0.028         0.017 / 0.029
decode gate tree           0.000 / 0.253         0.000 / 0.275         0.000 / 0.253
reasm gate tree            0.002 / 1.207         0.002 / 1.132         0.002 / 1.068
queue write gate trees     0.000 / 0.388         0.000 / 0.407         0.000 / 0.408
egress gate tree           0.003 / 3.620         0.004 / 2.732         0.003 / 2.422
mclk0, mclk1 trees         0.414 / 0.498         0.340 / 0.486         0.329 / 0.492
fclk tree                  0.025 / 0.025         0.020 / 0.020         0.021 / 0.021
standard cells             3.717 / 26.845        3.052 / 21.360        2.916 / 21.124
idle / full load           13.85%                14.29%                13.81%
=========================  ====================  ====================  ====================

Figures are mW at TT on the bench's idle and workload windows, and a unit's
row holds its logic and flops, the clock cells counting under their tree.
Gating egress again took 4.2 mW off full load, and the register bank's gates
0.48 mW off idle. The read-side gates took less than planned, about 0.07 mW
idle from the mclk trees and 0.04 mW from the queues' flops, because most of
a read side's idle clock power is in the short ungated branch and the
register files' read clocks, which the gate leaves running. The tree cuts
took another 0.13 mW off each side. Run 023 meets both targets: 21.12 mW at
full load against 23.0 mW, and idle 13.81% of it against 15%.

Cells
-----

================  =======  =======  ======  =======  ======  =========  =========
unit              cells    cells    flops   gated    gates   area 1.1   area 1.2
                  1.1      1.2              flops    1.2     (um2)      (um2)
                                            1.2
================  =======  =======  ======  =======  ======  =========  =========
ingress           3,626    3,641    1,084   0        0       533.8      535.3
slot decode       1,032    1,026    641     637      40      231.0      230.1
reassembly        14,264   13,937   4,423   4,386    290     2,394.2    2,385.2
queue 0           3,834    3,821    1,621   0        0       2,236.2    2,236.1
queue 1           3,852    3,830    1,621   0        0       2,237.0    2,236.3
egress            24,799   21,430   8,781   8,714    549     4,503.0    4,016.4
registers (fclk)  321      320      99      64       4       48.4       48.2
registers (lclk)  2,026    2,097    494     416      26      300.1      307.5
ports and ties    28       28       8       0        0       3.7        3.7
total             53,782   50,130   18,772  14,217   909     12,487.4   11,998.9
================  =======  =======  ======  =======  ======  =========  =========

Synthesis counts the 12 register files as cells, and the areas include them.
Every gated flop has lost its hold mux. From release 1.2 every register that
loads under one enable is gated, egress included, and the lclk register
bank's counters are gated below the ungated branch, so 14,217
bits go through 909 gates. The queue writes load every edge they are awake,
and their one enabled register (a class bit per entry) has a separate enable
for each bit, so they get no gate. The queue read sides gate their output
registers through the gates of the RTL, and from release 1.2 the whole read
side through its root gate, which synthesis does not count. A cell that
feeds several units is counted once, in the first in pipeline order, so the
rows move slightly with the logic around them.

Resets
======

Each reset pin enters its domain through its own two-flop synchronizer, and
the domain resets synchronously behind it. While a domain is in reset its
ports take no transfer. A reset of either side of a queue flushes that queue
as a unit with a four-phase handshake, because a pointer that jumps back to
zero on one side would decode on the other as a long run of new entries. The
effect of each reset alone, as seen at the ports, is in the interface
document.

Speed grade of release 2.0
==========================

Release 2.0 implements the block again for a faster speed grade, with lclk
at 900 ps (1.11 GHz) at the slow corner (SS, 0.63 V, 100 C). Every other
figure of the specification stands as in release 1.3: mclk0 and mclk1 at
1.25 ns, fclk at 2.5 ns, the same uncertainties, port budgets in
picoseconds, insertion, skew, power, IR and outline targets. The period
splits into two whole-picosecond halves, because the testbench steps time in
1 ps. At 909 ps each half would round to 455 ps, the clock would run at
910 ps while the testbench divided by 909 ps, and the workload would read
4.004 lclk per flit. Cycle counts do not change, so the testbench's checks
do not either, and one flit per four cycles is 71.1 GB/s.

The budgets below are release 1.2's, less the 100 ps that lclk loses. Run
029 laid out release 1.3's RTL at 900 ps with release 1.2's flow to find
which of them bind, and its figures are quoted where they decided something.

=======================  =====================  =====================  ==================================
item                     at 1.0 GHz             at 900 ps              release 1.2 figure, then run 029
=======================  =====================  =====================  ==================================
lclk logic and wire      about 690 ps           about 590 ps           worst setup +82.2, then +25.2 ps
west inputs, in block    600 ps                 500 ps                 model +96.2, then +46.4 ps
west outputs, in block   550 ps                 450 ps                 (within the west figure)
north outputs, in block  500 ps                 400 ps                 model +74.1, then +14.0 ps
north ready, in block    500 ps                 400 ps less 40 ps
east, south              unchanged clocks       unchanged              model +258.9, +128.6 ps
port registers           50.0 ps (5%)           45.0 ps (5%)           45.2 ps, then 41.2 ps at SS
region gate enables      480 ps or more         about 380 ps           then +41.1 ps worst
crossings                1.0 ns                 0.9 ns                 +340 ps at 1.0 ns
hold cells               2,300                  2,300                  2,300, then 2,186
=======================  =====================  =====================  ==================================

lclk stage. 900 ps less 30 ps of setup uncertainty, 137 ps of a scan flop's
clock-to-output, about 30 ps of setup, about 36 ps of derates and up to
80 ps of skew leaves about 590 ps for logic and wire. Release 1.2's worst
lclk path had +82.2 ps, so a few paths were expected to fall about 18 ps
short, with slot decode's lane mux, the straddling line and the 512-bit paths
to the queue sets first in line. In run 029 the layout's repair closed all of
them: the worst were the register bank's 32-bit counters (+19.4 ps), the
credit unit's M2S adder (+22.1 ps) and queue write 1 (+26.2 ps), and slot
decode kept +37.2 ps.

Ports. The west inputs go straight into flops at the edge, and the west
outputs leave flops at the edge. ``u_ingress.input_data`` loaded under an
enable that included ``link_rx_valid``, so the valid pin drove 513 hold
muxes through a buffer tree (+46.4 ps through the slow model in run 029).
The input register now loads whenever the stall is low, which is what the
stall already guarantees for a valid beat, and ``input_valid`` qualifies
every use of the data. The north outputs had a mux after their flops whose
select, ``shown & ready_sample``, drove every bit of the stream (514 for
CXL.io) through an inverter tree. Synthesis named it as the path that it
could not mend (245 ps late by its estimate), and it left the worst north
port at +14.0 ps through the model. Each output buffer now registers the
transfer into copies of one flop, one for every 16 output bits, placed
with the bits they select, and its valid is a flop of its own, so every
north output leaves a flop through one mux and its output buffer (Egress).
The ready input then reaches those copies through a buffer tree, a path of
400 ps less the layout's port margin. East and south keep their budgets on
unchanged clocks.

A top times the block through its Liberty models, which carry no
reconvergence credit, while the sign-off's port check credits the clock path
that a port register shares with the reference register at the clock's mean.
In release 1.1 this made ``io_valid`` read +52.0 ps in the sign-off and
-1.7 ps through the slow model (Pawpaw-FDM integration notes, Read-back of
the timing views). From release 1.2 every layout stage therefore repairs the
ports against their budgets less a port margin (``port_margin`` in the
functional constraints, set by the flow's ``repair_port_margin``), which
stands for the credit that the models lack. Release 1.2 kept 20 ps. At
900 ps a north output whose register shares the egress tree with the
reference register down to the fourth buffer level took 33 ps of credit
(``cache_data[250]`` in the first 2.0 layout, -0.4 ps through flat timing
without credit while the flow saw it met), so release 2.0 keeps 40 ps. The
sign-off and the views read the budgets as they are. Every port must keep its
budget through the models at SS, TT and FF, setup and hold, and
``check-views-top`` fails on a negative model slack.

Port registers. Every register on a port path must sit within 5% of the
period of its clock's mean arrival at every corner, 45.0 ps for lclk. Release
1.3 measured 45.2 ps. Run 029, with release 1.2's offsets, measured 41.2 ps
at SS (``u_queue0.u_write.stage_high[73]``, early with its region), so the
early groups keep their offsets.

Enables and crossings. The region gates' enables lose the same 100 ps as the
stage, from about 480 ps to about 380 ps of margin at 1.0 GHz's insertion,
and the leaf gates' from about 345 ps to about 245 ps. Both are timed again
by the sign-off's gating check and ``make report-gate-enables``. Every
crossing is bounded at one lclk period, 0.9 ns, which keeps a Gray pointer's
bits within a period of each other.

Hold. Hold slack does not depend on the period, but release 1.2 reached its
2,300 hold cells only through the early groups, and its layouts of one
netlist spread from 2,094 to 2,746 cells as the offsets moved. Run 029 kept
the offsets with 22 ps or more of setup on every early group's paths and
2,186 hold cells (Hold cells), so the budget stays 2,300. The tree changes
of runs 031 to 033 that held 2.0's own layouts to it are described under
Clock trees.

Power. Most standard-cell power is on lclk, so full load rises with the
clock. Scaled from release 1.2's breakdown it is about 23.3 mW at 900 ps,
and the idle ratio stays near 14%, because the ungated ingress branch scales
with lclk too. The target of 2.0 is 24.5 mW at full load and 15% idle, both
from the testbench's activity at 900 ps.

Outcome. Release 2.1's candidate layout (run 039) meets every budget above
at 900 ps: lclk keeps +37.2 ps of setup at SS, the ports through the slow
models +62.8 ps (west), +40.7 ps (north), +219.5 ps (east) and +71.9 ps
(south), the lclk port registers stand within 41.1 ps of the mean, the
region gate enables keep +400.0 ps or more and the leaf gates +301.0 ps or
more, the crossings +186.0 ps, with 1,939 hold cells and 23.14 mW at full
load, 14.30% of it idle.

Budgets
=======

lclk stage
----------

At the slow corner a stage has 900 ps, less 30 ps of setup uncertainty,
137 ps for a scan flop's clock-to-output, about 30 ps of setup, 5% derates on
the rest (about 36 ps) and 80 ps of skew. That leaves about 590 ps for logic
and wire. The wide paths are cut in the RTL to fit it: the format-field chain
and the lane muxes sit in different stages, and the 512-bit path is registered
once more near each queue set before it crosses east.

Ports
-----

============  ==========  ===========================================
edge          budget      how it is met
============  ==========  ===========================================
west inputs   400 ps      straight into flops at the edge; 500 ps left
west outputs  450 ps      credit fields and ready from flops at the edge
north         500 ps      each output from a flop through one mux; the
                          ready input into flop copies through a tree
east          550/500 ps  output flops at the edge on mclkN; ready into one flop
south         1.0 ns      AHB-Lite on fclk, registered slave
============  ==========  ===========================================

The port margin of the layout and the reason for it are given above (Speed
grade of release 2.0).

Clock trees
-----------

Each clock has an insertion delay of at most 350 ps from its pin to every
flop, and a skew of at most 80 ps, across all lclk regions with the gates
included. Registers on port paths sit within 5% of the period of their
clock's mean arrival.

Power
-----

Idle power is mostly clock pins that still toggle with only idle flits: the
ungated lclk flops, every mclk and fclk flop, the trunk and leakage. The
target is 15% of full-load standard-cell power or less, measured from the
testbench's idle and workload runs on the final netlist. The SRAMs are
counted at 2.5 mW each at full load for static IR, and the static drop must
stay within 3% of the supply on each rail.

Cells and threshold voltages
----------------------------

The plan is about 50,000 placed cells, of which at most 35% are SLVT. Flops
and clock buffers are not SLVT.

Synthesis gives 70,744 cells and 18,772 flops (run 007), 41% over the
estimate, with 5.5% SLVT. Most of the excess is storage that the credit
rules call for: each H2D class keeps its whole grant in egress (8 Req, 8 Rsp
and 6 Data lines, 5,888 bits), and the header FIFOs and line buffers of
reassembly hold 4,400 flops. ASAP7 has no flop with an enable, so each
stored bit also costs a hold mux, and its scan flops have only an inverted
output, so synthesis adds an inverter behind each flop to keep the
registers' polarity. The function was neither padded nor cut to reach the
estimate. The line-buffer count is 2, the smallest that meets 4.0 lclk per
flit on the workload (run 005).

The frozen RTL synthesizes to 70,720 cells with the same 18,772 flops (run
012). The specification sets the sign-off's size at the estimate of 50,000
cells, and its size check allows synthesized counts up to 1.5 times that,
75,000. The Releases section gives the count of each release against the
estimate.

The layout adds port buffers, the clock trees, 897 cells in the scan enable
tree and the hold cells. Hold cells are budgeted at about 10% of the flops,
some 1,900. Run 013 had 8,396, of which 5,766 sat on scan shift paths: a
flop's output meets the next flop's scan input with no logic between, so a
shift path holds only where both flops share most of their clock path, and
the chains, stitched by location alone, joined flops of different gated
branches. The chains now keep to one branch and follow the leaves of the
tree, the ungated branch is balanced against the gated ones, and each input
port's buffer is a delay cell, which together brought the count to the
figures below (``make report-hold-cells``).

=============================================  ========  ========  ========  ========  ========
hold cells                                     run 013   run 015   run 016   run 019   run 020
=============================================  ========  ========  ========  ========  ========
scan shift, to a scan input (shift mode)       5,766     84        56        140       136
functional, to a data input (functional mode)  1,858     2,990     1,724     1,991     2,889
register-file inputs (functional mode)         772       708       916       571       804
all                                            8,396     3,782     2,696     2,702     3,829
share of the 18,772 flops                      44.7%     20.1%     14.4%     14.4%     20.4%
=============================================  ========  ========  ========  ========  ========

Release 1.0 (run 016, equal to run 017) and release 1.1 (runs 019 and 020)
missed that budget. In release 1.1 the functional cells sat mostly before
the west input flops of ingress (1,101), the queue write stage registers
(867 and 582, fed without logic from reassembly's entry registers, which
hang one leaf gate deeper on their own region's tree) and the output entries
of CXL.io egress (151).

Hold cells
~~~~~~~~~~

A hop from one flop to the next with no logic between holds at FF only if
the launching flop's clock-to-output covers the capture flop's hold time,
10 ps of uncertainty, the OCV on both clock paths below their common point,
and whatever the capture flop arrives after the launching one:

.. math::

   0.95\,t_{cq} \ge t_{hold} + 10\,\mathrm{ps}
     + 0.05\,(L_{launch} - L_{common}) + 0.05\,(L_{capture} - L_{common})
     + (A_{capture} - A_{launch})

At FF a scan flop's clock-to-output is about 34 ps (32 ps early-derated)
and its hold time 2 to 7 ps. Two branches that part at the root cluster
each have some 140 ps of tree below it, which costs about 14 ps of OCV. A
straight hop between two regions therefore holds with about 3 ps to spare
when both flops arrive together, and a capture flop 10 ps late needs one or
two delay cells (an ``HB1xp67`` gives about 12 ps at FF). An input port is
the same case, with its minimum delay of 0 ps at the lclk mean in place of
the launching flop and the input's delay cell and mux in place of its
clock-to-output.

Moving one register earlier only moves the need to its next hop, so the need
is followed along each straight path, from a port or a region gate to the
first hop with logic, and whole groups shift along it. Two paths carried
most of release 1.1's cells:

======================  ================================================  ==============================
path                    straight hops                                     shift (release 1.2)
======================  ================================================  ==============================
west inputs             pin, input register, header stage, slot decode's  ingress and slot decode early
                        beat register (an inverter)                       (Clock trees)
reassembly to queues    reassembly's entry registers, queue write stage,  each queue write region early
                        register file inputs (50 ps of hold)              with its register files
======================  ================================================  ==============================

The CXL.io output entries take the header stage's beats through one
inverter too, but they are the north port's registers and stay in egress,
so that hop keeps its delay cells. Intentional skew is budgeted with the
natural skew inside the 80 ps target, and port registers stay within 5% of
the period of their clock's mean (Clock trees). The minimum input delays
stay at 0 ps at the mean, because nothing gives the link layer's
clock-to-output. The shifted regions' leaf-gate enables are timed again by
the sign-off's clock gating check and ``make report-gate-enables``.

The budget is corrected from about 10% of the flops to at most 2,300 hold
cells (about 12%), with the west inputs as a class of their own
(``make report-hold-cells``):

=============================================  ========  ========  ========
hold cells                                     run 021   run 022   run 023
=============================================  ========  ========  ========
scan shift, to a scan input (shift mode)       136       103       161
west inputs, port to first flop (functional)   1,147     555       597
queue write hop (functional)                   1,449     1,605     385
register-file inputs (functional)              804       735       769
other functional                               293       224       388
all                                            3,829     3,222     2,300
share of the 18,772 flops                      20.4%     17.2%     12.3%
=============================================  ========  ========  ========

Run 021 is release 1.1, run 022 the first layout of release 1.2 with 1.1's
clock trees, and run 023 the release candidate with the shifts above. The
count moves by a few hundred cells with small changes of the trees, so the
shifts were chosen from a set of layouts (run 023 lists them), and the
figure sits at the budget.

Release 2.0 keeps the budget of 2,300 (Speed grade of release 2.0). Run 029
is release 1.3's RTL with release 1.2's flow at 900 ps, run 031 the first
2.0 layout with the 40 ps port margin, run 032 the ungated branch on the
gates' nearest feed net, run 033 the ingress offset at -25 ps, run 034 the
pins back in release 1.2's places, run 035 the early regions aimed at 35 ps
and run 036 the ingress offset at -35 ps. Runs 038 and 039 are release
2.1's RTL with that flow, run 039 with hold repaired on the global routes
only where it is missed:

=====================  =====  =====  =====  =====  =====  =====  =====  =====  =====
hold cells             029    031    032    033    034    035    036    038    039
=====================  =====  =====  =====  =====  =====  =====  =====  =====  =====
scan shift             154    209    196    199    210    191    193    191    182
west inputs            571    1,391  797    399    372    829    26     70     17
queue write hop        280    266    408    427    614    86     112    215    215
register-file inputs   736    742    768    751    656    718    648    825    750
other functional       445    316    235    336    554    495    974    947    775
all                    2,186  2,924  2,404  2,112  2,406  2,319  1,953  2,248  1,939
=====================  =====  =====  =====  =====  =====  =====  =====  =====  =====

The other functional class holds 775 cells in run 039. Ingress stands
39 ps ahead of reassembly and egress at SS there (242.7 against 281.8 and
283.7 ps mean), and the header stage's beats reach the CXL.io output
entries in egress through one inverter, so that hop is the likely place;
the cells were not traced one by one.

On the global routes the router's hold repair finds a handful of ends that
miss the margin and then pads every end that meets it narrowly, up to 0.6%
of the area, so that stage's count follows the spread of the trees (865 of
run 038's cells, 1,439 in an earlier layout of the same RTL). That padding
stands for coupling and variation, which the last repair on extracted wires
measures directly with its 12 ps margin, and the sign-off's 10 ps of hold
uncertainty at FF covers the rest. From run 039 the global route stage
therefore repairs only the ends that miss the margin (9 cells), and the
last repair inserts 903 instead of 351. The budget counts the total, which
stays 361 under it.


Pipeline
========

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
------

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
-----

Ingress
~~~~~~~

The input register takes a beat on every edge at which the stall is low, so a
beat offered while ``link_rx_ready`` rises waits there and needs no skid. The
flit type comes from slot 0 of beat 0 and is held for beats 1 to 3. Idle and
reserved flits stop at the input register, where the flit counters see them.
Cache-mem and CXL.io beats move into the header stage.

The enable flops for slot decode and egress take the wake on edge 1 from the
beat in the input register, so that a region's first clock edge is edge 2.
Both flops, and a third that only carries the reset, are set while the domain
is in reset, and with the synchronized reset itself in every enable, every
region is clocked from the edge at which the reset reaches the logic.

The credit unit keeps, for each class, the count of freed entries not yet paid
back to the link partner, and returns up to seven of them a cycle on
``link_crd_*``. H2D credits come from the egress output buffers, and M2S
credits from each queue's freed and flush-dropped counts. The count of a class
never exceeds its grant, which an assertion checks.

Slot decode
~~~~~~~~~~~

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
~~~~~~~~~~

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
~~~~~~

CXL.io beats go from the header stage into a three-entry output buffer. The
H2D Req and H2D Rsp classes each have an eight-entry four-bank queue like the
channel FIFOs, followed by a two-entry output buffer. H2D Data lines are rebuilt
in place in a six-entry queue of header and line, and each line leaves as two
half-line transfers.

Every output buffer registers the transfer at an edge (its valid and its
ready input) into one flop, so the transfer is known only in the next cycle,
and until the entries shift on the following edge the port shows the second
entry in place of the first. The same flop has copies, one for every 16 bits
of the stream, which select the 2:1 mux after the entry flops, and the valid
output is a flop of its own, masked by the synchronized reset so that nothing
is offered on the edge at which the reset reaches the logic. Every output
therefore leaves a flop through one gate at most, and the ready input reaches
the copies and the valid flop through a buffer tree. Assertions hold the copies equal to the flop and the
valid equal to the buffer's fill in every cycle.

Flow control
------------

The stall is computed from the state after the coming edge and registered, so
it freezes the edge after that. Each source therefore asks for the stall while
one more beat would not fit. The stall flop is copied five times on the
ungated branch: one drives ``link_rx_ready``, masked by the synchronized
reset like the north valids, and one serves each of ingress, slot decode,
reassembly and egress.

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
-------

Each gated region's enable is an OR of flop outputs: the synchronized lclk
reset, registered terms from the enable flops and live terms from the region's
own busy flag and the valid flags of the registers that feed it. The table
leaves out the synchronized reset, which every enable holds.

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
-------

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
----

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
-----------------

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
------------------------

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

Channel queues
==============

Each memory channel has one queue, ``u_queue0`` on ``mclk0`` and
``u_queue1`` on ``mclk1``. A queue holds 64 M2S messages, each a 128-bit
header and, for an RwD, a 64-byte line. It is written on lclk by the queue
write region (``u_write``) and read on the channel's mclk by ``u_read``, and
the only signals that pass between the two are two Gray pointers and the six
flush handshake flags. Both halves share six two-clock macros.

Storage
-------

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
----------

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
~~~~~~~~~~~~~

The ungated lclk part keeps a class bit per entry, written with the header
row, and counts the entries outstanding per class. An entry is outstanding
from its take until the read pointer, synchronized into lclk, has passed it.
Each cycle it compares the synchronized read pointer with its own freed
pointer, takes up to two entries, looks up their class bits and reports them
on ``freed_req`` and ``freed_rwd`` on the next edge. The read side moves its
pointer at most once per mclk cycle, so while lclk runs two per lclk cycle
are always enough (Flush gives the case of a stopped lclk).

``empty`` is high when no entry is outstanding. It feeds the interleave check,
and because an entry stays outstanding until its credit is returned, a queue
reads as empty only after the controller has taken the last beat and the
pointer has crossed back.

Read side
---------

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

Read-side clock gate
~~~~~~~~~~~~~~~~~~~~

From release 1.2 the read side's own flops are clocked through one gate at
the root of its mclk (``u_read_gate``), so that an idle channel draws no
clock power beyond a short ungated branch. The branch keeps what must see
every edge: the synchronizers of the write pointer and of the flush
handshake, the read pointer with its Gray copy, the flush handshake itself
and the reset synchronizer. The register files' read clocks stay on the
ungated clock as well. Everything else (the fetch pointer, the row stage,
the bank control, ``ready_seen``, ``shown`` and the four bank gates) sits
behind the gate, whose enable is

.. code-block:: systemverilog

   read_enable = (read_gray != write_gray_seen) || mclk_rst || zero;

The first term holds the gate open from the cycle in which an entry reads
as committed up to the edge after its last transfer, on which the read
pointer moves and the bank is freed. Every output transfer falls inside that
window, so a valid output needs no term of its own. The second and third
terms open it for the edges on which a reset or a flush's zero step empties
the banks and zeroes the fetch pointer, which an idle queue needs too,
because its head and fetch pointer need not be zero. With the gate shut
nothing is held and nothing can be fetched, so every gated flop keeps the
value it would have had. The one exception is ``ready_seen``, which goes
stale while ``shown`` is low and is loaded again with it on the next open
edge. The assertion ``idle_when_shut`` checks that no row, bank or
mid-line state is live while the gate is shut. This is an RTL change of
release 1.2, made for the idle power finding W1 of the design review
document, and the locked testbench, its mutants and coverage were run on it.

Latency
~~~~~~~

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
-----

A reset of either side flushes the queue as a unit, because a pointer that
jumps back to zero on one side would look like a run of new entries to the
other. Each side publishes its Gray pointer and three flags, each a flop of
its own: ``flush_req`` (it has started a flush), ``flush_zeroed`` (during its
own flush it has zeroed its pointer) and ``flush_ack`` (it has answered the
other side's request). The side in reset is the initiator and the other side
the responder, and a side can be both at once. The three flags cross through
``u_flush_sync`` and the pointers through ``u_read_sync`` and
``u_write_sync``, all ``fdm_sync`` instances. Both sides run the same
handshake, ``fdm_flush_handshake`` (instance ``u_flush``), which differs only
in that the read side answers once its port is idle.

Phases
~~~~~~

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
while running, the credit unit still frees up to two of the entries that
the read pointer seen with the request shows as read. On the next edge it
pulses ``drop_valid`` with the entries still outstanding per class, including
one taken on the edge of the answer, for the credit unit. With it goes
``drop_count``, the entries dropped unread: the outstanding ones less those
that the read pointer seen with the request shows as read but not yet
freed, which is what ``FLUSH_DROPPED`` adds. While lclk runs, at most two
entries are read but not freed when it answers. After a stop of lclk the
pointer's whole move arrives with the request, and the drop then also
returns the credits of the entries read. The read responder first completes
any transfer already offered on ``mc_valid``, and beat 1 of an RwD whose
beat 0 was offered, and offers nothing new. It answers once the port is
idle.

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
~~~~~~~~~~~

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
-----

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
``flushing``       out   lclk    the write side's flush handshake is not
                                 running or sees the read side's request
``empty``          out   lclk    no entry outstanding
``freed_req``      out   lclk    Req credits freed in this cycle, 0 to 2
``freed_rwd``      out   lclk    RwD credits freed in this cycle, 0 to 2
``drop_valid``     out   lclk    one pulse per flush that an mclk reset started
``drop_req``       out   lclk    Req entries dropped, valid with ``drop_valid``
``drop_rwd``       out   lclk    RwD entries dropped, valid with ``drop_valid``
``drop_count``     out   lclk    entries dropped unread, valid with ``drop_valid``
``mclk``           in            the channel's clock
``mclk_rst``       in    mclk    synchronized mclk reset
``mc_*``           both  mclk    the channel port of the interface document
=================  ====  ======  ===============================================

Size
----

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

Registers
=========

The registers are split between two clocks. ``u_regs`` on fclk is the AHB-Lite
slave and holds ``ID``, ``SCRATCH`` and ``RESET_STATUS``. ``u_reg_bank`` on the
ungated lclk holds the counters, ``INTERLEAVE`` and ``QUEUE_STATUS``, because
they count and steer lclk events. An access to an lclk register travels as a
held request and acknowledge, and the slave inserts wait states until it
returns.

AHB-Lite slave
--------------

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
--------------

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
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A counter runs through the wait states. On the 64th the slave answers ERROR
and marks the handshake as pending. The request stays up with its data until
lclk acknowledges, so a timed-out write can still take effect later. That
acknowledge is discarded, and the request then falls. Until the acknowledge
has also fallen, every further lclk access is answered ERROR at once, while
fclk registers answer as usual. If the timeout comes before the request could
be raised (the previous acknowledge never fell), nothing is sent.

fclk reset
~~~~~~~~~~

A reset of fclk clears ``SCRATCH``, the data phase states and the request.
lclk state is untouched. A request that the reset drops may still be seen by
lclk and acted on, which is allowed because the access was answered ERROR.
Since the reset lasts at least four fclk cycles and the next request can rise
no earlier than two cycles after it ends, any acknowledge of the dropped
request has left the synchronizer before a new request rises.

Counters and controls
---------------------

The event inputs are registered beside the counters, so each counter lags its
event by one lclk cycle. Every counter is 32 bits, wraps and is cleared by an
lclk reset. From release 1.2 a counter loads only on its reset or on a
nonzero event, so that synthesis clocks it through a register gate of its
own and an idle link clocks only the flit and idle-flit counters, once a
flit. ``FLUSH_DROPPED`` adds each queue's ``drop_count`` at its
``drop_valid`` pulse.

``INTERLEAVE`` accepts a write of 0, 1 or 2 on the access edge only if both
queue ``empty`` flags are high and ``mem_busy`` is low in that cycle.
Otherwise, and always for 3, the select keeps its value and ``reg_error`` is
set. ``QUEUE_STATUS`` returns the two ``empty`` flags, their AND with
``!mem_busy`` and the two queues' ``flushing`` flags, all from the same cycle.
A queue's ``flushing`` is high while the lclk side of its flush handshake is
not running or sees the read side's request. An lclk reset returns the select
to bit 6, and an fclk reset leaves it alone.

Ports
-----

``u_regs`` takes the AHB-Lite ports of the interface document under their
top-level names. The other ports are below.

======================  ====  ======  ========================================
port                    dir   clock   description
======================  ====  ======  ========================================
``fclk``, ``fclk_rst``  in            clock and synchronized reset
``lclk_rst``            in    lclk    synchronized reset, synchronized again
                                      for ``RESET_STATUS`` bit 0 and the
                                      ERROR check
``mclk0_rst``           in    mclk0   for ``RESET_STATUS`` bit 1
``mclk1_rst``           in    mclk1   for ``RESET_STATUS`` bit 2
``reg_req``             out   fclk    request, held until acknowledged
``reg_addr[4:0]``       out   fclk    ``haddr[6:2]``
``reg_write``           out   fclk    the access is a write
``reg_wdata[1:0]``      out   fclk    ``hwdata[1:0]``, the only bits lclk uses
``reg_ack``             in    lclk    acknowledge
``reg_rdata[31:0]``     in    lclk    read data, held with the acknowledge
``reg_error``           in    lclk    ERROR, held with the acknowledge
======================  ====  ======  ========================================

``u_reg_bank`` has the same handshake ports in the other direction, the event
inputs (one bit each for flits, idle, CXL.io, cache-mem and bad flits and for
a stall cycle, 3-bit counts for the six message classes, and each queue's
drop pulse and counts), the two ``empty`` and two ``flushing`` flags,
``mem_busy`` and the ``interleave`` output.

Size
----

Synthesis of each unit alone at the slow corner gave 1,995 cells with 494
flops for ``u_reg_bank`` and 355 cells with 99 flops for ``u_regs``, against
a plan of 4,000 cells for both.

Protocol models
===============

Two small Murphi models check the parts of the block whose correctness rests
on ordering rather than on data paths. The message model covers the credit
return and the flush handshake of one channel queue across lclk and its mclk,
with a reset of either side at any time. The pipeline model follows the lclk
pipeline from the input register to the queue write pointer, cycle by cycle,
with the stall, the header FIFOs and the line buffers. Both run at the
smallest sizes at which requests collide, and every state they reach is
checked.

The rules that each model needed are part of the specification and are
listed below with the model. Each counterexample found on the way is also
written as a case for the testbench under ``tests/cases``, in files named
``model_cex_*.txt``.

Running the models
------------------

``make model`` runs both models outside CI. The model sources are in
``model/``, and the verifiers are generated by rumur, compiled with
``cc -O2 -mcx16`` and run under ``/var/cache/pawpaw_fdm/model`` (``BUILD``
overrides it). ``model/run.sh`` builds and checks one configuration, and any
constant of a model can be set on its command line, for example
``./run.sh pipeline pass LINE_BUFFERS=3``. The log of each run, with the
full trace of any error, is left in the build directory.

Each model has a constant ``FAULT``. At 0 the model is the design, and every
other value switches in one deliberate mistake, and ``make model`` passes
only if the design passes and every fault fails. The faults are the
counterexamples of the tables below.

Results of the last run, on the 15-core development machine while other
jobs ran:

=============================================  ======  ==========  ========
configuration                                  result  states      time
=============================================  ======  ==========  ========
message model                                  pass    509,888     11 s
pipeline, ``LINE_BUFFERS`` 2                   pass    900,862     12 s
pipeline, ``LINE_BUFFERS`` 3                   pass    1,592,846   19 s
pipeline, three slots a beat, buffers 2        pass    75,840      2 s
pipeline, three slots a beat, buffers 3        pass    160,528     4 s
pipeline, ``LINE_BUFFERS`` 1                   fails               0 s
pipeline, header FIFO of one beat              fails               0 s
each fault of either model                     fails               0 to 2 s
=============================================  ======  ==========  ========

A failing run stops at its first error, so its state count depends on the
order in which the threads explore and is not given. The whole target takes
about four minutes, most of it compiling the verifiers.

Message model
-------------

What it covers
~~~~~~~~~~~~~~

The model has one channel queue of two entries and two message classes,
M2S Req and M2S RwD, with one credit each, so the grants fill the queue
exactly as the real grants fill 64 entries. The link partner holds the
credits and sends messages into a one-message pipeline that feeds either
this queue or the other channel. The other channel is reduced to its count
of outstanding entries per class, which its controller frees at any time,
so the credit pool is shared as in the block.

The lclk side writes entries at its write pointer, keeps a class bit per
entry and a count of outstanding entries per class, and returns a credit
when the synchronized read pointer passes an entry. The mclk side reads at
its read pointer and offers each entry on a port where a Req is one transfer
and an RwD two, with the memory controller's ready free in every cycle.
Either domain can be reset at any time, including in the middle of a flush
and while the other domain is in reset. An lclk reset also resets the link
partner to its grants.

Each side sees the other's pointer and handshake flags through
synchronizers, modelled as a copy that is updated, whole, to the other
side's current values at any time. A copy can therefore lag by any number
of steps, but it is always a snapshot that the other side once had. The RTL
gets this from the rules below on the order of changes across a crossing.
The queue write region's clock enable is modelled, so a pointer is zeroed
only when the region is clocked.

What it checks
~~~~~~~~~~~~~~

==========================  ==================================================
property                    check
==========================  ==================================================
ownership                   an entry is written only when free, and no credit
                            is returned while the link partner already holds
                            its grant
credit conservation         in every state, credits held plus messages in the
                            pipeline plus entries outstanding in either queue
                            equal the grant of each class
one credit per entry        the outstanding count of a class equals its
                            entries not yet read plus those read and not yet
                            credited
no overflow                 credits held plus messages in flight never exceed
                            the free entries of the queue
data                        each entry offered is the one written at that
                            place, never a dropped or stale one, and it does
                            not change between the two beats of an RwD
order                       entries are offered in the order written
drop count                  the entries that a flush counts as dropped are
                            exactly those never read
unexpected messages         an acknowledge seen while no request is up, a
                            request already zeroed seen by an idle side, a read
                            pointer passing the write pointer, and a write
                            pointer more than a queue ahead are all errors
deadlock                    from every state the queue drains, both sides run
                            and every credit is back with the link partner,
                            with no further reset
==========================  ==================================================

The last property is a liveness check. A reset can rescue any stuck state,
so the model has a flag that stops further resets at any point, and the
check is made from the states after it.

What it leaves out
~~~~~~~~~~~~~~~~~~

The decode pipeline is one message register, and an entry is written in one
step rather than in header and data rows. The credit return to the link is
immediate. The other queue has no flush of its own. Pointers are two bits
wide over two entries, so a pointer wraps every two laps. The drop counter
is checked at each flush and not kept as a register. Clock frequencies and
the synchronizer latency are absent, so the model assumes nothing about
which side is faster.

Protocol
~~~~~~~~

The Channel queues section, section Flush, gives the four-phase handshake.
The model checks that handshake with one flag added, zeroed, and with the
reset length and credit rules stated here. Each side publishes, through the
synchronizers, its Gray pointer and three flags: request (it has started a
flush), zeroed (during its own flush it has zeroed its pointer) and
acknowledge (it has answered the other side's request).

1. A reset of a domain clears that side's acknowledge and starts a flush.
   If the side's request is already up, the reset joins that flush.
   Otherwise the request rises once the other side's acknowledge reads low,
   which may be while the reset is still on. Pointers are not reset, since
   only a flush zeroes them.
2. The initiator, on seeing the acknowledge, zeroes its pointer (the lclk
   side also drops its outstanding entries), raises zeroed and then drops the
   request. Only the drop waits for the end of its reset. It runs again when
   it sees the acknowledge low.
3. The responder answers a request only while it sees the request high and
   zeroed low. It stops first: the read side starts no transfer and finishes
   one whose first beat it has offered, and the lclk side stops writing. It
   then zeroes its pointer and raises the acknowledge. It drops the
   acknowledge and runs again when it sees the request low.
4. When the lclk side answers while it was running, the credit unit returns
   the credit of every outstanding entry, and adds to the queue's drop
   counter only those that the synchronized read pointer, seen with the
   request, shows as unread. An lclk reset clears the drop counter and the outstanding counts, so the
   entries that its own flush drops are not counted.
5. From the moment a side sees a request, or starts its own flush, until it
   runs again, it ignores the other side's pointer, and the credit unit
   counts no pointer movement.
6. A side changes its pointer at least two cycles of its own clock before the
   flag that reports the change (zeroed or acknowledge), and changes at most
   one flag a cycle except in the first cycle of a reset. With every crossing
   bounded to one lclk period, the other side then sees the pointer no later
   than the flag, which is the snapshot that the model assumes.
7. The reset of each domain lasts at least 16 cycles of its own clock,
   which is longer than a round trip through the synchronizers. When it
   ends, each side sees the other's flags as they are. The interface puts
   this on the reset pins.
8. The clock enable of each queue write region includes the synchronized
   request of the read side and every state of the lclk handshake other than
   running, so the write pointer is zeroed in the cycle the handshake
   requires even when no traffic wakes the region.
9. Entries written before an lclk reset may still be delivered until the read
   side sees the request. They return no credit and are not counted as
   dropped. A read side reset drops every entry written before the lclk side
   answers its request, and the lclk side writes nothing more to that queue
   until the reset has ended and the request has dropped.

Counterexamples
~~~~~~~~~~~~~~~

Each row is a fault that ``make model`` switches in, with what the model
then found. The origin says whether the rule came from the plan or the design
review and the model confirms it, or whether the model found the problem in
an earlier draft of the protocol.

=====  ================================  ===========================  ========
fault  what goes wrong                   rule                         origin
=====  ================================  ===========================  ========
1      A flush while queue write 0       8                            review
       sleeps zeroes the read pointer
       but not the write pointer, and
       the read side offers a dropped
       entry again.
2      Resets shorter than a round trip  7                            draft
       leave the lclk side answering an
       mclk request that is already
       complete. It drops an entry
       written after the flush while
       the read side delivers it.
3      Without the zeroed flag, an lclk  3 (zeroed low)               draft
       reset while lclk acknowledges an
       mclk flush makes lclk answer the
       same request again after it has
       resumed, and an entry being read
       is dropped.
4      Dropping every outstanding entry  4                            plan
       counts entries already read, so
       the drop counter is too high.
5      Acknowledging while a transfer    3 (finish the offered one)   review
       is offered lets the flush drop
       an entry that the controller
       then takes.
6      Counting pointer movement during  5                            plan
       the flush counts the jump to
       zero as entries read.
7      Raising a request while the old   1 (acknowledge low first)    draft
       acknowledge is still up takes
       it as the answer, and the
       handshake stops with one side
       waiting.
=====  ================================  ===========================  ========

Fault 3 is the handshake as the Channel queues section first had it,
without the zeroed flag. The first RTL escaped it only because an initiator
dropped its request two edges after it zeroed, so the lclk responder saw the
request low before it could answer it again. The RTL now carries the zeroed
flag, so the protocol holds without that timing. Fault 2 shows that the
model needs a reset longer than a round trip through the synchronizers, so
the interface requires every reset pin to be held for at least 16 cycles of
its clock.

Two drafts failed before the protocol above. A draft that cleared the whole
handshake on a reset, including a request already up, withdrew the request
after the responder had zeroed its pointer, and the responder resumed with one
pointer zeroed and the other not. A draft whose synchronizers a reset
cleared let a side take the cleared copy of the acknowledge as a fresh one.

Pipeline model
--------------

What it covers
~~~~~~~~~~~~~~

The model follows the pipeline of the Pipeline section, one rule
firing per lclk edge. A flit is reduced to one beat of four slots: the flit
header, two message slots and the trailer. A line is two data slots, written
as two rows, and each channel's header FIFO is twice a beat's headers deep,
as in the block (8 for four message slots). In every cycle the link offers a
cache-mem flit, an idle or CXL.io flit, or nothing, and the CXL.io output
buffer is an almost-full input that can rise in any cycle. A second
configuration has three message slots a beat and RwD traffic only, so that
one beat can close a line, open the next and fill its first data slot.

Edges are counted as in the Pipeline section, from the edge that takes the
beat holding a message's last slot. The table follows a Req, and an RwD whose
header arrives in the same beat as its last data slot. An RwD whose header is
already at the head of its FIFO when its line closes reaches the output
register at edge 3 and is one edge earlier from there on.

====  ===============================================================
edge  registered
====  ===============================================================
0     input register
1     header stage; the model folds it into the input register, so its
      own edge numbers are one lower from here on
2     decode register with stage A's slot kinds and carried count
3     stage B's lanes write the beat's headers into the channel FIFOs and
      its data slots into a line buffer; a line that closes here with its
      header at the FIFO head goes straight to the output register
4     channel output register loads the FIFO head
5     the queue takes the entry into its staging
6     header row and data row 0; a Req's write pointer advances
7     an RwD's data row 1 and write pointer
====  ===============================================================

The stall is one flop, computed from the state after the coming edge. It is
the OR of each channel FIFO's almost-full, the CXL.io buffer's input and the
line buffer term, and it freezes the input register, the header stage and
the decode register while the FIFOs, line buffers, output registers and
queues keep going. The slot decode and queue write regions are gated, each
by its wake and live terms, and the slot decode region keeps its own copy of
the stall.

Messages carry marks, with at most two marked messages, both on channel 0,
in a run. Because the pipeline never looks at a mark, a fault that loses,
repeats, reorders or mixes up any messages is found on some run in which
they are the marked ones.

What it checks
~~~~~~~~~~~~~~

==========================  ==================================================
property                    check
==========================  ==================================================
loss                        a marked message reaches its queue
duplication                 a marked message is committed once
order                       marked messages commit in channel order
line with its header        every data row written with an RwD carries that
                            RwD's mark
slot kinds                  stage A never takes a data slot for a header or a
                            header for data
overflow                    no header FIFO is pushed when full, and no line
                            opens without a free buffer
deadlock                    the front of the pipeline never stays stuck behind
                            the stall, and once it is empty everything left
                            commits within 16 edges of the link stopping
latency                     a message that met no stall and had nothing of its
                            channel ahead of it commits at a fixed edge
==========================  ==================================================

What it leaves out
~~~~~~~~~~~~~~~~~~

The H2D classes and the north path are left out, and the egress only raises
the stall. Flits are one beat, so the flit type is never carried across beats
and the skipped header and trailer slots are in every beat. Channel 0
carries unmarked Reqs and the marked messages, channel 1 unmarked RwDs. The
queues' read sides, credits and resets are in the message model, and here a
queue always has room, which the credit grants guarantee. The interleave
select does not change. The reassembly region is always clocked. With three
message slots a beat the model has no Req traffic, because the full mix did
not finish within five minutes, so headers per beat above two are checked
only for lines.

Rules
~~~~~

1. Stage A takes a message slot as data while the carried count says the
   open line still owes data, and otherwise reads its format field. Slots 0
   and 15 are neither. The count changes only on cache-mem beats, so a line
   continues across any number of idle and CXL.io flits.
2. The beat that holds an RwD header takes a free line buffer when it is
   written, and the header keeps the buffer's tag. The buffer is released
   when its line leaves for the channel output register, not when the line
   completes.
3. The line buffer term of the stall is set when the beat that the decode
   register will hold after the coming edge holds an RwD header and no buffer
   is free after that edge. A beat that only continues a line never waits.
   Deciding on the beat being written instead is also safe, only slower.
4. ``LINE_BUFFERS`` is 2 or 3. With one, a beat that holds the last data slot
   of one line and the header of the next waits for ever.
5. Each channel FIFO's almost-full is loaded from its count after the coming
   edge, and is set when fewer entries are free than one beat can bring. A
   FIFO holds more entries than one beat can bring, so that a lone RwD header
   waiting for its data never sets it.
6. The output register loads an RwD head only once its line is complete,
   from the buffer or, when the line closes in the beat being written and its
   header was already at the head, from the lanes.
7. Every copy of the stall is a flop on the ungated ingress branch.
8. The queue write region's enable includes the valid flag of its channel
   output register as well as its own staging.
9. A queue takes an entry in any cycle except the one after it took an RwD.
   Entries commit in order, at most one a cycle.

Latency
~~~~~~~

With no stall and nothing of its channel ahead of it, a Req is committed at
edge 6. An RwD is committed at edge 6 when its header is already at the head
of its FIFO as its line closes, and at edge 7 when the header arrives in the
same beat as the line's last data slot. The interface bound is edge 9.

Counterexamples
~~~~~~~~~~~~~~~

===============  =================================  ==========  ========
run              what goes wrong                    rule        origin
===============  =================================  ==========  ========
buffers 1        A beat with the last data slot of  4           draft
                 line A and the header of line B
                 waits for a buffer that A holds
                 until that beat is written.
FIFO depth 2     A lone RwD header sets almost-     5           draft
                 full, and the stall freezes its
                 data.
fault 1          Clearing the carried count at a    1           plan
                 flit boundary decodes a line's
                 remaining data as headers.
fault 2          A buffer released when its line    2           model
                 closes is taken by the next line
                 before the first one leaves, and
                 its data is overwritten.
fault 3          Almost-full from the count before  5           model
                 the edge rises one beat late and
                 a FIFO overflows.
fault 4          A queue write region without the   8           review
                 output register's valid flag
                 sleeps with a lone request in
                 that register.
fault 5          A stall copy in the gated slot     7           review
                 decode region keeps its old value
                 and the decoder takes the waiting
                 beat twice.
fault 6          Free buffers counted before the    3           model
                 edge miss the buffer just taken,
                 and a line opens with none.
===============  =================================  ==========  ========

In the origin column, draft means that an earlier draft of the model failed
this way, and model means that the rule was chosen when the model was written
and the fault shows that it is needed. The first draft gave each FIFO only
one more entry than a beat's headers, which is enough, but computed
almost-full from the slots of a beat rather than its message slots and so
deadlocked on a lone RwD header. The one-buffer deadlock appeared once a
reduced beat could hold the end of one line and the header of the next, and
agrees with the Pipeline section's choice of 2 or 3 buffers.

Floorplan
=========

The block is a rectangle about 1.4 times as wide as it is tall. The link
enters on the short west edge and the two memory channels leave on the east
edge, so data flows west to east: ingress and slot decode near the west edge,
reassembly in the middle, and the two queue sets with their twelve register
files in the east. The streams to the north leave from egress along the north
edge, and the registers sit on the south edge beside the AHB-Lite port.

::

   north:  io_* and cache_* pins
   +--------------------------------------+----+------+----+------+----+------+----+
   |                                      |    |d0 d1 |    |d2 d3 |    |h0 h1 |    |
   | egress                               |    |R0 MY |    |R0 MY |    |R0 MY |    | mc0_*
   |                                      |    +------+    +------+    +------+    | mclk0
   | ingress     slot decode   reassembly     queue 0 write / read, output regs    |
   | lclk pin                                 queue 1 write / read, output regs    |
   |                                      |    +------+    +------+    +------+    | mclk1
   | registers                            |    |d0 d1 |    |d2 d3 |    |h0 h1 |    | mc1_*
   |                                      |    |R0 MY |    |R0 MY |    |R0 MY |    |
   +--------------------------------------+----+------+----+------+----+------+----+
   south:  ahb_* and scan_* pins, fclk pin

The flow's settings are in ``flow/settings.tcl``, and the scripts find every
object by query, so the numbers below follow from the netlist at each run.

Outline
-------

The outline is sized from the synthesized netlist's standard cells and
register files at a starting utilization of 54%:

.. math::

   A_\mathrm{core} = \frac{A_\mathrm{cells} + A_\mathrm{macros}}{0.54}, \qquad
   H = \sqrt{A_\mathrm{core} / 1.4}, \qquad W = 1.4\,H

Both sides are rounded to whole rows (0.270 um) and sites (0.054 um), and
the die adds a margin of 2.16 um (eight rows) on every side for the pins. The
core is then fixed in rows and sites in ``flow/settings.tcl`` and does not
follow each synthesis, so that layout runs compare on one outline. The
floorplan stage prints the utilization that the netlist gives on it. It was
sized at the RTL freeze for release 1.0, again for release 1.1, whose
register clock gates took 1,314 um2 of hold muxes out, and again for release
1.2, which gates the rest (12,064 um2 at the floorplan, run 022).

=================================  ============  ==============  ==============  ==============  ==============
quantity                           plan          run 001         RTL freeze      release 1.1     release 1.2
=================================  ============  ==============  ==============  ==============  ==============
standard cell area                 7,500 um2     10,771 um2      10,683 um2      9,369 um2       8,881 um2
register file area                 3,183 um2     3,183 um2       3,183 um2       3,183 um2       3,183 um2
core area at 54%                   19,780 um2    25,829 um2      25,698 um2      23,244 um2      22,340 um2
rows x sites                                                     502 x 3,511     477 x 3,341     468 x 3,275
core, width x height               166 x 119 um  190.2 x 135.8   189.6 x 135.5   180.4 x 128.8   176.9 x 126.4
die, width x height                              194.5 x 140.1   193.9 x 139.9   184.7 x 133.1   181.2 x 130.7
die area                                         27,249 um2      27,121 um2      24,590 um2      23,675 um2
=================================  ============  ==============  ==============  ==============  ==============

The synthesized netlist of run 001 is larger than planned (72,352 cells and
18,721 flops against 50,000 and 12,000), and the core grows with it. The
specification's limits hold the die to 27,200 um2 at most, and the sign-off
configuration adds release 1.1's own die of 24,600 um2 at most as a goal,
which release 1.2 keeps.
The channels between the register files, the west pin pitch and the grid
pitch follow from the outline in the scripts below, and were checked again
on release 1.1's (Register files, Pins, Power grid).

The register files are eight ``fakeregfile_128x64`` of 8.36 x 33.60 um and four
``fakeregfile_64x64`` of 8.36 x 28.00 um.

Register files
--------------

Each channel's six register files stand in a row along its edge, channel 0
against the north edge and channel 1 against the south edge, both ending
10 um short of the east edge. A row holds three pairs: the two header files
at the east end, then the data files 2 and 3, then 0 and 1. Within a pair the
R0 file stands west of its mirrored (MY) twin, back to back, so that both pin
edges face outwards. Between two pairs is a channel of 10 um that the pins of
both neighbours share, and the west end of each row faces the reassembly
logic. No file is rotated, since their pins are on M4, which runs east to
west.

A row is 3 x 16.72 + 2 x 10 = 70.2 um long, plus the 10 um gap at the east
edge, and 33.6 um tall. The band between the two rows is the core height less
67.2 um (68.6 um in run 001, 61.6 um on release 1.1's core), and it holds
both channels' write staging and read logic. On release 1.1 the rows span
102.4 to 172.6 um of the 184.7 um die, with 10.0 um channels (run 020). The output registers of each channel sit in the east gap and the
band beside it, next to their pins. The placer is free to spread a queue over
the band: an inclusive region for each queue kept all other logic out of the
east and overflowed global routing (run 002).

Rows stop 2 um short of every file, so no cell stands in a halo. That leaves
6 um of rows in each channel for the buffers that the files' 50 ps of input
hold will need. Where a trial global route shows overflow at the mouth of a
channel, a soft blockage goes over it. Runs 001 and 003 showed none, so none
is placed. Each file gets M5 straps at 2.16 um over its M4 supply rails.

A 10 um channel is crossed by about 270 M3, 200 M5 and 150 M7 tracks (less the
straps), for the 420 signal pins of the two files that face it.

The files' signal pins are 24 nm squares on M4, 144 nm apart along the pin
edge. Left to itself the router dropped a via from M5 onto most of them, and
the M5 stubs of neighbouring pins touched: 2,210 markers, all on the pin
edges (run 008). The macro stage therefore blocks the V4 cut layer in a band
of 60 nm on each side of every pin edge, so each pin is reached on M4 from
outside the file, and the same routing closed with no marker.

Pins
----

=====================  =====  ===================================
ports                  edge   where
=====================  =====  ===================================
``link_*``             west   whole edge
``lclk``               west   middle, on M6
``io_*``, ``cache_*``  north  whole edge
``mc0_*``              east   north half
``mclk0``              east   middle of the ``mc0_*`` pins, on M6
``mc1_*``              east   south half
``mclk1``              east   middle of the ``mc1_*`` pins, on M6
``ahb_*``, ``scan_*``  south  whole edge
``fclk``               south  middle, on M5
resets                        beside their clock's ports
=====================  =====  ===================================

Horizontal pins use M4 and M6, vertical ones M5 and M7, at least four tracks
apart and 3 um clear of the corners, which spreads each bus along its edge
rather than packing it against its logic. The north edge carries the most
pins, 1,164 on 194 um in run 001, against about 4,000 M5 and 3,000 M7
tracks. On release 1.1's shorter west edge (133.1 um) the 530 ``link_*``
pins keep the pitch of release 1.0, 0.192 um on M4 (319 pins) and 0.256 um
on M6 (211 pins), and fill 31.5 to 122.3 um of it (run 020).

Power grid
----------

=======  ==========================  =========  ========
layer    use                         width      pitch
=======  ==========================  =========  ========
M1, M2   rails on the rows           0.018 um   0.54 um
M5       straps                      0.120 um   5.40 um
M6       straps                      0.288 um   5.40 um
M7       straps                      0.544 um   5.40 um
M8       mesh                        1.600 um   5.20 um
M9       mesh, the block's pins      1.600 um   5.20 um
=======  ==========================  =========  ========

Each pitch holds one VDD and one VSS strap. The vias between M6 and M7 stand
at a cut pitch of 0.34 by 0.08 um, and those between M8 and M9 at 0.114 um, as
the kit's spacing rules need. M8 and M9 carry nothing but the grid, so signals
keep to M1 to M7.

For static IR drop the supply enters at bump sites on the M9 straps, 50 um
apart for each rail, with the VSS lattice shifted 25 um east of the VDD one. A bump feeds every M9 strap of its net under a 16 um pad, and
each such crossing is one source point. The strap pitches do not depend on
the outline, and release 1.1's smaller die still takes 39 VDD and 27 VSS
source points, as 1.0's did. The power stage writes these points
to ``build/layout/bumps.toml`` for the sign-off configuration. With about
30 mW of register files and 30 mW of cells the limit is 3% of 0.7 V, or
21 mV, at the typical corner.

Static IR drop is judged with each register file at its Liberty power plus
the specification's 2.5 mW, 68 mW for the twelve. That bounds the
specification's case of 2.5 mW a file, since the static drop at every node
rises with every sink current. The cells drew 37 mW (run 009), and the
files draw their share in the two rows along the north and south edges. With
M6 at 10.8 um, M7 at 21.6 um and M8 and M9 at 10.8 um the drop was 7.8% on
VDD and 8.9% on VSS, worst at the header files (run 009). The currents showed
only three M6 to M7 connections and one M7 strap feeding each file's area,
and milliamperes running along the thin M8 and M9. Halving the M6 and M7
pitches brought it to 4.0% and 5.8% (run 010), and M8 and M9 at 6.4 um,
which puts two or three straps of each net under every pad, follow.

Taps
----

Tap cells stand every 50 um along each row, staggered by 25 um from one row
to the next, and at both ends of every row piece. Along each well, which two
rows share, a cell is then within about 13 um of a tap, against the kit's
30 um. The stage checks that every row piece, including the short ones in the
channels, holds a tap.

Spare cells
-----------

Spare groups let a later fix be made in metal alone. After the placement's
timing repair and before its detailed placement, ``flow/spares.tcl`` lays a
grid of tiles over the core and puts one group on the rows nearest the
centre of each tile. The grid is the one with the fewest tiles whose
corners lie within 20 um of their centre, 5 um under the reach of 25 um, so
that every point of the rows has a group within 25 um (Manhattan) even where
a group had to move off a register file. Tiles whose rows are all taken by
a register file or its halo hold no group.

Each group holds twelve cells: two ``NAND2x1``, two ``NOR2x1``, two
``INVx1``, a ``BUFx2``, an ``AO21x1``, an ``OA21x2``, an ``AO22x1``, an
``SDFHx1`` and a ``TIELOx1`` that ties every input of the group, the flop's
clock, scan input, scan enable and data included. ASAP7 has no 2:1 mux, so
the ``AO22x1`` stands in for one, with one of the group's inverters on its
select. ``BUFx2`` and ``OA21x2`` are the smallest of their kind that the
flow allows. The logic and tie cells are placed fixed, so that timing repair
and later placements leave them alone. The flops stay free for the tree
builder to move, and their tied clock keeps them out of every clock tree and
every scan chain. Every spare cell and tie net is dont_touch.

On release 1.2's core the grid has 10 by 6 tiles of 17.7 x 21.1 um, two of
which lie on register files, so 58 groups of 12 give 696 cells, 1.1% of the
placed cells, and every point of the rows lies within 20.5 um of a group
(run 023, ``check-cells``).

Scan
----

After the floorplan every flop becomes the scan flop of the same drive
(``DFFHQN`` to ``SDFH``, ``DFFLQN`` to ``SDFL``), which keeps its ``QN`` function.
A scan flop's ``QN`` is the inverse of its ``SI``, so each chain inverts at every
stage. After the first global placement the flops are stitched into 16
chains, each in one clock domain, in the split that the scan port assignment
gives (13 for lclk and one each for mclk0, mclk1 and fclk). A domain's flops
are taken region by region, one region being the flops behind one region
gate or the ungated rest, from west to east by the regions' centres. Within
a region the flops of one leaf gate come in a row, in a serpentine over
strips 6 um wide (up one strip and down the next), and the next gate is the
nearest one left, so that a shift path mostly joins two flops below one
gate. The whole sequence is cut into chains of equal length. With leaf gates
a chain still passes some 50 to 110 of them (863 in all on run 020).

Once the clock trees are built, each chain is put in the order of the
trees' leaves: its flops are grouped by leaf buffer, the leaves follow the
order of a walk down the tree, so that leaves under one buffer come
together, and within a leaf the flops keep their serpentine order. The
chain's first scan input net and its last flop stay, and so does its
membership. A shift path, a flop's output straight into the next scan
input, has almost no delay, so it meets hold only where both flops share
most of their clock path. Before the new order the chains held 7,508 shift
paths between two different leaves, and 1,132 after it (run 015). The walk
passes through the leaf gates, so the order is by leaf gate first and then
by leaf: with release 1.1's gates, 3,831 shift paths joined two leaves
before the new order and 1,364 after it (run 020).

A chain that would end on the first stage of a synchronizer starts on it
instead. No chain needs a lockup latch. Both pins of a chain move onto the
south edge below its two ends. A chain holds at most 1,400 flops, which
bounds the design to 22,400 flops in 16 chains; with 18,772 flops the lclk
chains hold 1,307 or 1,308 flops, mclk0 and mclk1 839 each and fclk 101.

Scan enable
-----------

``scan_en`` reaches 18,785 loads, the scan enable of every flop and the
test enable of every clock gate. It is a constant in both modes, so the
timer gives it no slew and the repairs leave it alone; its tree is designed
instead. Its loads are split in two at the median of the longer side of
their box, again and again, until each group holds at most 24, and each
group gets a leaf buffer at its centre. The leaf buffers are grouped the
same way by eight, and so on up, to one buffer that the pin drives:

=======  =========  ==========================
level    buffers    loads each
=======  =========  ==========================
0        783        at most 24 scan enables
1        98         at most 8 leaf buffers
2        13         at most 8
3        2          at most 8
4        1          2, driven by ``scan_en``
=======  =========  ==========================

A scan enable pin loads about 1.0 fF, so a leaf drives some 24 fF of pins and
the wire of a cluster about 10 um across. Every buffer is sized, from
``BUFx4`` up, until the worst slew at its loads is at most 160 ps at SS on the
placement estimate, half the cells' 320 ps limit, which leaves the other half
for the routed wires. The tree is built before the first repair at placement
and built again on the rows of the global route stage, once the clock trees
and hold cells stand, and the repair stage on extracted wires (``5_3_eco``)
measures it there and stops if any load is over 320 ps. Its buffers are kept
from later repairs. In run 014 the worst load slew was 150 ps at placement and
163 ps on the extracted wires (346 ps in run 013).

Clock trees
-----------

The clock tree stage finds the centre of the lclk flops (81.2, 70.4 um in
run 013, 16 um west of the die's middle, since the register files take
much of the east) and builds the root cluster there. The five region gates stand
side by side in one row, and between them a buffer (``lclk_ungated_root``)
takes every pin that lclk reaches without a gate, so the ungated branch also
starts behind one cell. The enable flops of each gate move into the rows
just above and below it, which keeps the registered part of the enable
short. The cluster is then held in place, since the tree builder otherwise
moves each gate towards its sinks (run 012 found the decode gate 40 um from
the root and the queue write gates 50 um east of it). The tree builder then
builds the trees of all four clocks. The nets from the lclk pin to the
cluster, the trunk, are routed on M6 and M7 only.

The builder balances the gated branches against the ungated one only
coarsely: it put a buffer of its own ahead of ``lclk_ungated_root``, and
ingress came out 28 ps later than the gated regions at SS (run 013), which
every functional path between them paid in hold. The stage joins the
branch buffer to the net that clocks the gates again, removes the builder's
buffer, and tries the branch buffer in five sizes, keeping the one that
brings the mean arrival of the ingress flops nearest that of the gated
flops (``BUFx12f``, 0.0 ps apart at placement, run 014).

With release 1.1's leaf gates a gated flop sits one gate and a leaf tree
deeper, and the builder balances the leaf gates' clock pins against the other
sinks of their region tree, so the gated flops came out about 40 ps after
ingress even with the slowest branch buffer (run 018). The stage now counts
every flop below a region gate, leaf-gated or not, in the gated mean, and
tries the branch buffer behind none, one or two ``BUFx4`` delay buffers: two
and a ``BUFx6f`` put ingress 0.6 ps from the gated mean at placement (run
020). The leaf gates' own trees are the builder's, below each gate.

From release 1.2 some groups are clocked early on purpose, so that the hops
behind them meet hold without delay cells (Hold cells above). The register
block's flops sit behind their leaf gates and arrive with the gated
regions, so only the flops straight on the ungated branch count as ingress
when the branch is matched. The branch is set ``ungated_offset`` from the
gated mean at placement, with its delay buffers in RVT or LVT for a finer
step. Slot decode and the two queue write regions move ahead by taking their
gate off the builder's trunk buffer and onto the net ahead of it, and then
by taking single-load buffers out below the gate's first one, until the
region's flops are 30 ps ahead of the reassembly and egress flops at
placement.

Release 2.0 changed three things here. The builder fed slot decode and the
queue writes one buffer below reassembly and egress (run 031), and the
branch buffer, joined to the net with most gates, could not bring ingress
ahead of the gated mean, so it now joins the gates' feed net nearest the
clock pin. A region's step is kept only where it brings the region nearer
its aim, because the last buffer taken out is worth about 20 ps and
overshot. The offset serves hold at FF but is chosen at SS, before the early
regions take the gated mean ahead. In run 032 ingress stood 12 ps ahead of
the gated mean at SS and 4 ps behind it at FF, and once release 1.2's pins
moved the placement, an aim of 30 ps left the early regions a buffer short
(run 034). Release 2.0 therefore aims the early regions at 35 ps and sets
``ungated_offset`` to -35 ps (release 1.2: 30 and -15 ps), which left 17
west-input and 215 queue-write hold cells in run 039. Those buffers only delayed a small region to match the
large ones, so the cut also takes their power out. The register files
follow their queue write region, since each file's clock pin is hung at the
mean arrival of its branch's flops.

The register files' clock pins are taken off their nets before the tree is
built, because the builder would give them a tree of their own, away from
the flops that talk to them. Afterwards each pin gets a buffer of its own
beside it, and the stage tries the nets of its branch's tree (the queue's
write gate for ``wclk``, the channel's mclk for ``rclk``) that arrive at
least 20 ps before the branch's mean, nearest first, and keeps the one that
brings the pin nearest the mean arrival of the branch's flops. A pin loads
as much as 25 flops, so a feed chosen by place or level alone missed: the
net above the nearest leaf gave pins 30 to 50 ps late, and one read clock
per channel came 80 ps early (run 013).

Stages
------

Each stage reads the database of the one before and writes its own to
``build/layout``, and make reruns a stage only when its script, the settings
or its inputs change. ``make layout-ci`` runs up to the stitched placement and
the check below, as CI does, and ``make layout`` adds the placement with timing
repair and its timing reports in each mode.

====================  =========================  ==========================================
checkpoint            script                     work
====================  =========================  ==========================================
``2_1_floorplan``     ``flow/floorplan.tcl``     core from the netlist's area, rows, tracks
``2_2_macros``        ``flow/macros.tcl``        register file rows, halos, macro checks
``2_3_pins``          ``flow/pins.tcl``          pins by edge, clock pins
``2_4_power``         ``flow/power.tcl``         grid, supply checks, bump sites
``2_5_taps``          ``flow/taps.tcl``          taps in every row piece
``2_6_scan_swap``     ``flow/scan_swap.tcl``     scan flops in place of plain ones
``3_1_global_place``  ``flow/global_place.tcl``  timing-driven global placement
``3_2_scan_stitch``   ``flow/scan_stitch.tcl``   chains, legal placement, constraint checks
``3_3_place``         ``flow/place.tcl``         port buffers, repair at SS, trial route
``4_1_cts``           ``flow/cts.tcl``           lclk root cluster, clock trees, file clocks
``4_2_cts_repair``    ``flow/cts_repair.tcl``    setup at SS and hold at FF, both modes
``5_1_global_route``  ``flow/global_route.tcl``  global route, repair on its estimates
``5_2_route``         ``flow/route.tcl``         detailed route on M2 to M7
``5_3_eco``           ``flow/eco.tcl``           repair on extracted wires, routed again
``6_final``           ``flow/finish.tcl``        fillers and decaps, supply checks
====================  =========================  ==========================================

From the clock tree on, every stage times both modes, setup at the slow
corner and hold at the fast one, with the constraints read again after
``clock_tree_built`` is set, so that the port budgets count from the built
tree. ``make build/layout/6_final.gds`` merges the cells' layouts into the
final DEF with KLayout. The register files have no layout in the kit, so
their cells stay empty in the GDS and the sign-off takes them as their LEF.
``make views`` writes the hand-off views to ``build/views``: GDS, LEF
abstract, netlist, the SDC of each mode, and for each corner (slow, fast,
typical) a Liberty timing model and the SPEF, each corner in a session of its
own and without the driving cell on the inputs, which a model would count
into every arc. ``make region-map`` writes every lclk sink with its region.

The block is one level, so no timing across a hierarchy is needed: the
sign-off times the flat layout.

The stitched and the repaired placements are also written as DEF and as a
netlist without taps. ``flow/timing.tcl`` reports a stage's setup slack by path
group in one mode, and ``make layout-picture`` draws ``doc/layout.png`` from
the final layout.

Checks
------

``make check-floorplan`` holds the placed design and these settings to the
targets above: the starting utilization and the outline ratio, the macros'
rows, pairs, orientations, channels and halos, the pin edges and the clock
pins, the routing layers, and the 16 chains with their clocks, lengths and
last flops. A miss whose key (``floorplan_chain_length``, for example) stands
in ``signoff/pending`` is printed as open and does not fail the check.
``make check-floorplan-case`` shows the check failing on
``tests/cases/floorplan_wrong_settings.tcl``, which routes signals on M8.

The sign-off command judges function, logic, layout and timing. The targets
that it does not measure have checks of their own, each with a case that
must fail:

=======================  ==========================================  ======================================
target                   make target                                 failing case
=======================  ==========================================  ======================================
clock insertion, skew    ``check-clocks``: every corner, extracted,  a leaf buffer moved 120 um, a register
                         flops and register-file clock pins          file's leaf buffer moved, a flop on the
                                                                     trunk
clock structure          ``check-clocks``: no gate above ingress     an ingress flop behind a leaf gate, a
                         or an enable flop, one register gate at     decode flop on the ungated branch, a
                         most above the register block, every        flop behind two leaf gates, an ingress
                         gated flop below its region gate, at most   flop behind a register-bank gate, the
                         one leaf gate, each read side behind its    read and register-bank gates taken
                         root gate                                   out, an ungated mclk flop behind the
                                                                     read gate
lclk region map          ``region-map``: every lclk sink, its        a flop on the trunk, an ingress flop
                         region (the register block apart), region   behind a register-bank gate, the gates
                         gate and leaf gate                          taken out
SLVT share, outline      ``check-cells``                             one flop swapped to SLVT
spare cells              ``check-cells``: groups counted apart,      the central groups taken out, a spare
                         reach of 25 um, inputs tied, flops          input untied, a spare flop clocked
                         unclocked
scan chains              ``check-scan``: shift through every chain   two chains' inputs swapped
control outputs known    ``check-xprop``: four-state, from reset,    ``link_rx_ready`` without its reset
                         on the RTL
control outputs known    ``check-xprop-netlist``: the same on the    the stall flop toggling
                         final netlist, 64 flush-state starts
idle power               ``check-power``: idle over workload power   gate enables forced on
full-load power          ``check-power``: 23.0 mW at most, by unit   release 1.1's workload report; a
                         and clock tree part, rows summing to the    register file drawing nothing
                         totals
queue write latency      ``bench-latency``: 9 lclk at the queue      write pointer four edges late
resets in any order      ``bench-powerup``                           an lclk access answered in reset
timing views             ``check-views-top``: each corner's model    ``link_rx_ready`` 100 ps late in the
                         in a one-instance top against flat timing   slow model; ``io_valid``'s arc made
                         of every port, within 5 ps, and no          20 ps slower than its slack allows
                         negative model slack
=======================  ==========================================  ======================================

``make report-hold-cells`` counts the hold cells of the final layout by
class and mode, and ``make report-gate-enables`` gives the enable slack of every
region gate and the worst of the leaf gates below each region, for the run
records; they are reports and judge nothing.

Static IR drop is judged by the sign-off command itself, fed at the bump
sites above. ``make signoff`` runs the command on the final layout, then
these checks and the hand-off views.

Releases
========

Each release is signed off from its commit. ``make signoff`` runs from a
fresh clone into an empty build folder, and the sign-off command's release
bars are then applied to that build. An RTL change after the freeze needs a
reason from a report, a review or a failing test, and CI runs coverage with
the bench and mutants.

Release 1.0
-----------

The RTL was frozen at commit ``bd7b35b``, which restarts a queue flush that a
reset finds zeroed without its acknowledge. Release 1.0 (commit
``e894d34``, run 017) signed off with 70,720 synthesized cells, with every
stored bit on a hold mux. From a fresh clone of that commit, ``make signoff``
exits 0 after about 105 minutes with 28 checks passed, because the lock
check does not apply outside the work tree.

Release 1.1
-----------

=================================  ======================  ======================
item                               1.0 (run 017)           1.1 (run 021)
=================================  ======================  ======================
synthesized cells                  70,720                  53,770
gated bits / leaf gates after the  0 / 0                   10,473 / 835
cut by placement cluster
registers kept on hold muxes for   none                    5 (3,328 bits)
the idle ratio
placed standard cells              83,768                  65,921
standard-cell area                 13,202 um2              11,852 um2
die                                193.9 x 139.9 um,       184.7 x 133.1 um,
                                   27,121 um2              24,590 um2
full-load / idle power, TT         37.01 / 3.88 mW,        26.85 / 3.72 mW,
                                   10.48%                  13.85%
hold cells                         2,696                   3,829
lclk setup / hold, SS / FF         +61.9 / +14.1 ps        +51.8 / +14.9 ps
lclk insertion / skew at SS        306.4 / 39.6 ps         305.9 / 32.5 ps
=================================  ======================  ======================

Release 1.1 (commit ``525d653``, run 021) clocks most registers that load
under one enable through leaf gates of their own and sizes the outline again
from the smaller synthesized area (Register clock gates, Outline). Neither
the RTL nor the testbench changed. Five egress registers kept their hold
muxes to hold the idle ratio under 15%, which cost about 5 mW at full load
(runs 018 and 020). The hold cells went up, mostly before the west input
flops of ingress and the queue write stage registers (Hold cells).

Release 1.2
-----------

==============================================  ====================  ==========================
item                                            1.1 (run 021)         1.2 (run 024)
==============================================  ====================  ==========================
synthesized cells                               53,770                50,130 (50,118 counted by
                                                                      the sign-off)
gated register bits / register clock gates      10,473 / 675          14,217 / 909 (1,141 lclk
                                                                      leaf gates after the cut
                                                                      by placement cluster)
registers kept on hold muxes for the idle       5 (3,328 bits)        none
ratio
placed standard cells                           65,921                61,428, of which 696
                                                                      spare cells in 58 groups
standard-cell area                              11,852 um2            11,375 um2 (72 um2 of
                                                                      spares)
die                                             184.7 x 133.1 um,     181.2 x 130.7 um,
                                                24,590 um2            23,675 um2
standard-cell power at full load, TT            26.85 mW              21.12 mW
idle standard-cell power                        3.72 mW, 13.85%       2.92 mW, 13.81%
hold cells                                      3,829 (20.4% of       2,300 (12.3%)
                                                flops)
lclk insertion / skew at SS                     305.9 / 32.5 ps       310.6 / 56.2 ps, 30 ps of
                                                                      it intended
worst port slack through the slow model         -1.7 ps               +74.1 ps
                                                (``io_valid``)        (``cache_data_hdr[114]``)
==============================================  ====================  ==========================

Release 1.2 (commit ``e740dc0``, run 024) takes idle power out where it arises
instead of holding the ratio with hold muxes. Every register that loads under
one enable is gated again, the lclk register bank's counters get register
gates below the ungated branch, and each channel's read side is clocked
through a gate at its mclk root (Idle power, Read-side clock gate). Groups of
flops are clocked early along their straight paths to cut the hold cells (Hold
cells), the layout repairs every port with the margin that the timing models
need (Budgets, Ports), and spare cell groups stand on a grid for fixes in
metal (Spare cells). The RTL changes in two places, both for the idle power
finding W1 of the design review: the read-side gate and load enables on the
register bank's counters. The locked testbench, its mutants and coverage, the
four-state check and equivalence were run on the change.

The cell count meets the estimate of about 50,000 cells for the first time,
because release 1.0 paid a hold mux for each stored bit and release 1.2
clocks all that storage through register clock gates. From a fresh clone,
``make signoff`` exits 0 after about 103 minutes with 29 checks passed (run
024).

Release 1.3
-----------

=====================================  ====================  ======================================
item                                   1.2 (run 024)         1.3 (run 027)
=====================================  ====================  ======================================
``QUEUE_STATUS``                       bits 2 to 0           bits 4 to 0, with queue 0 and queue 1
                                                             flush in progress added
spare cells free / in use              696 / 0               668 / 28, in groups ``spare_9_2``,
                                                             ``spare_8_1``, ``spare_5_1``,
                                                             ``spare_5_0``, ``spare_2_0``,
                                                             ``spare_1_0``
cells added, removed, resized, moved                         0, 0, 0, 0
nets rerouted                                                57: 28 new, 21 tapped (old wire kept,
                                                             branch added), 8 that lost a pin
layers changed                                               M2 to M5 and VIA12 to VIA45
setup / hold, worst, SS / FF           +82.2 / +15.1 ps      +81.9 / +15.1 ps; new paths +351.0 ps
                                                             setup, +100.0 ps hold
standard-cell power at full load /     21.12 / 2.92 mW,      21.13 / 2.92 mW, 13.81%
idle, TT                               13.81%
lclk insertion / skew at SS            310.6 / 56.2 ps       310.6 / 56.0 ps
static IR drop, hold cells, worst      1.76% / 1.79%,        unchanged
model slack                            2,300, +74.1 ps
=====================================  ====================  ======================================

Release 1.3 (commit ``46cef37``, run 028) adds bits 3 and 4 of
``QUEUE_STATUS``, each queue's flush as the lclk side sees it (Pawpaw-FDM
interface, Flush in progress). Release 1.2 was treated as taped out, so the
change was made in metal on its spare cells. The RTL and testbench changes
were kept as patches that make applied to a copy in the build folder, and
the tree kept release 1.2's sources, so that release 1.2 still built from
the same commit. A scripted stage rebuilt release 1.2's routed database byte
for byte and wired the change on it.

Synthesis keeps register names but not logic nets, so each queue's
``flushing`` term was built again from the named handshake and synchronizer
registers in the spare group next to them. It ran to the register block with
a spare buffer halfway, and two more groups took the address decode and the
merge into the read data register. All new wire stayed on M2 to M5. The
first attempt (run 025) failed equivalence on both read data bits, because
the read data register holds its value through a mux on its D input and the
new term also needed the access strobe.

The change had a sign-off configuration of its own. Its frozen table held
placement, base layers, clock tree, pins, outline and every shape on M6 to
M9 and V5 to V8 equal to release 1.2's. It used the patched testbench,
because the locked one required bits 31 to 3 of ``QUEUE_STATUS`` to read 0.
Run 027 signed the change off, and run 028 signed off both configurations
from a fresh clone, in which ``make signoff`` exited 0 after about 133
minutes.

From release 2.0 the change is part of the RTL and release 1.3's testbench
is the locked bench of record. The patches, the stage and its sign-off
configuration acted on release 1.2's database. They stay in ``eco/``,
outside the build, and run from a checkout of ``46cef37``.

Release 2.0
-----------

Release 2.0 (commit ``c5f6f3a``, run 037) implements the block again with
lclk at 900 ps (Speed grade of release 2.0).

Release 2.1
-----------

=======================================  ================================  ================================
item                                     2.0 (run 036)                     2.1 (run 039)
=======================================  ================================  ================================
``link_rx_ready`` and the north valids   low from the lclk reset edge      low from the cycle before it
lclk region enables                      wake, busy and valid flops        the same, and the synchronized
                                                                           lclk reset
``FLUSH_DROPPED`` after a stop of lclk   counts entries read in the stop   counts unread entries only
synthesized / placed cells               50,344 / 61,765                   50,558 / 61,663
lclk setup / hold, SS / FF               +27.0 / +14.7 ps                  +37.2 / +15.2 ps
lclk insertion / skew at SS              334.1 / 66.4 ps                   301.1 / 71.0 ps
port registers, lclk at SS               31.5 ps                           41.1 ps
worst model slack at SS                  +30.6 ps (north)                  +40.7 ps (north)
full load / idle at TT                   23.72 mW, 14.34%                  23.14 mW, 14.30%
hold cells                               1,953                             1,939
=======================================  ================================  ================================

Release 2.1 (commit ``e287550``, run 040) mends three points where the
RTL broke the interface document at a reset (Pawpaw-FDM interface, Clocks
and resets, Collisions and races). ``link_rx_ready`` and each north output
buffer's valid are qualified with the synchronized lclk reset, which is
high in the cycle before the logic takes the reset, so nothing is
transferred on that edge. Each lclk region enable includes the same reset,
so no region's gate stays shut through the first reset edge from an
arbitrary power-up state. The flush answer reports as dropped only the
entries that the read side has not taken, counted from the read pointer
that comes with the request, so ``FLUSH_DROPPED`` stays 0 when a controller
took every entry while lclk was stopped (Channel queues, Flush). The locked testbench
is unchanged. Each mend has a test of the project's own that fails on
release 2.0's RTL (``bench-reset-edge``, ``bench-powerup-start``,
``bench-flush-count``, Pawpaw-FDM verification).

The layout is release 2.0's flow with one change. On the global routes
hold is repaired only at the ends that miss the margin, because the
router's own repair there also pads every end that meets it narrowly (870
cells in run 038), and the last repair on extracted wires measures those
ends directly (Hold cells).
