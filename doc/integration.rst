============================
Pawpaw-FDM integration notes
============================

The chip places ``pawpaw_fdm`` four times, once per CXL port, as a hardened
block. It is one flat level in ASAP7, 193.914 by 139.860 um, with the link on
the west edge, the two memory channels on the east edge, the north streams
along the north edge and the AHB-Lite and scan ports on the south edge. The
twelve register files stand in two rows against the north-east and
south-east edges. Each of the four clocks has its own tree inside the block,
so the top brings each clock to its pin and we take it from there.

The ports and their protocols are defined in the Pawpaw-FDM interface, and
the budgets and the floorplan in the Pawpaw-FDM plan. These notes add what
the top needs to use the block's views. Figures are those of run 017
(``runs/017-release.rst``), the release run, whose ``make signoff`` wrote
every view from one clean build.

Views
=====

Every view is written from the final layout (``build/layout/6_final.odb``
with its DEF, netlist and GDS) into ``build/views``. ``make views`` writes
them all, and each file is a make target of its own, so that
``make build/views/pawpaw_fdm.slow.lib`` rewrites one model. ``make signoff``
also writes the views and the region map after its checks.

==================================  ==============  ====================================
file                                make target     contents
==================================  ==============  ====================================
``pawpaw_fdm.gds``                  ``views``       layout with the standard cells
                                                    merged in, the register files as
                                                    empty cells
``pawpaw_fdm.lef``                  ``views``       abstract: outline, signal pins on
                                                    M4 to M7, supply pins on M9, and
                                                    every layer up to M9 blocked over
                                                    the whole die
``pawpaw_fdm.v``                    ``views``       flat netlist of the routed block,
                                                    with fillers and decaps, without
                                                    taps and supply connections
``pawpaw_fdm.func.sdc``             ``views``       functional constraints, clocks
                                                    propagated
``pawpaw_fdm.shift.sdc``            ``views``       scan shift constraints, clocks
                                                    propagated
``pawpaw_fdm.slow.lib``             ``views``       timing model at SS, functional mode
``pawpaw_fdm.fast.lib``             ``views``       timing model at FF, functional mode
``pawpaw_fdm.typical.lib``          ``views``       timing model at TT, functional mode
``pawpaw_fdm.slow.spef``,           ``views``       parasitics of the routed wires,
``pawpaw_fdm.fast.spef``,                           written with the model of the same
``pawpaw_fdm.typical.spef``                         corner
``pawpaw_fdm.lclk_regions.csv``     ``region-map``  every lclk sink with its region
                                                    and gate
==================================  ==============  ====================================

=========  =============  ============  ===========
corner     cell library   supply        temperature
=========  =============  ============  ===========
slow       SS             0.63 V        100 C
typical    TT             0.70 V        25 C
fast       FF             0.77 V        0 C
=========  =============  ============  ===========

The register files have typical views only, and every corner uses them.

The top places the block from the LEF and merges its GDS. The kit has no
layout for ``fakeregfile_128x64`` and ``fakeregfile_64x64``, so the block's
GDS holds them as empty cells, and the chip's merge must fill them from the
register files' own layout.

There are two ways to time the block at the top. As a black box it is timed
through the Liberty model of each corner, which carries the clock trees and
the arcs from and to the ports. Flat, it is timed from the netlist and the
SPEF, with the block's exceptions taken from the SDC of each mode. The
netlist simulates with the kit's cell models (``verilog/stdcell`` of the
platform) and the register file models in ``rtl/macros``.

The region map has one line per lclk sink (``instance,pin,region,gate``):
every lclk flop, the write clock of each register file and the clock pin of
each region gate, 17,010 in all (run 017). The sinks fall in the ungated
``ingress`` region, whose gate column names the branch buffer
``lclk_ungated_root``, and the five gated regions ``decode``, ``reasm``,
``qw0``, ``qw1`` and ``egress``, whose gate is ``u_gate_<region>.u_icg``. A
region gate's own clock pin is listed under the region it gates, with the
gate ``lclk``, since the trunk feeds it ungated. A power analysis at the top
can use the map to give each sink the activity of its gate.

Pins
====

The core sits 2.16 um inside the die on every side, and the pins stand on
the die edge. Pins on the west and east edges use M4 and M6, those on the
north and south edges M5 and M7, and a bus uses both layers of its edge. Pins
are at least four tracks apart and 3 um clear of the corners. The west edge
carries 532 pins, the north edge 1,164, the east edge 780 and the south edge
121, with the two supplies on M9 besides.

The budget is the delay outside the block that the functional constraints
allow, from the specification's port targets (Pawpaw-FDM plan, Budgets). It
counts from the mean clock arrival at the block's registers of that clock.
An input must arrive at its pin within the budget after that edge, and an
output leaves the budget for the top's wire and capturing flop. Every
minimum delay is 0.

=======================================  ====  ============  ======  =======  ==========
ports                                    dir   edge          layers  clock    budget
=======================================  ====  ============  ======  =======  ==========
``link_rx_valid``, ``link_rx_first``,    in    west          M4, M6  lclk     400 ps
``link_rx_data``
``link_rx_ready``, ``link_crd_*``        out   west          M4, M6  lclk     450 ps
``io_ready``, ``cache_*_ready``          in    north         M5, M7  lclk     500 ps
other ``io_*`` and ``cache_*``           out   north         M5, M7  lclk     500 ps
``mc0_ready``                            in    east, north   M4, M6  mclk0    500 ps
                                               half
other ``mc0_*``                          out   east, north   M4, M6  mclk0    550 ps
                                               half
``mc1_ready``                            in    east, south   M4, M6  mclk1    500 ps
                                               half
other ``mc1_*``                          out   east, south   M4, M6  mclk1    550 ps
                                               half
``ahb_*`` inputs                         in    south         M5, M7  fclk     1.0 ns
``ahb_hrdata``, ``ahb_hreadyout``,       out   south         M5, M7  fclk     1.0 ns
``ahb_hresp``
``scan_in[15:0]``, ``scan_out[15:0]``    both  south, below  M5      its      half the
                                               each chain's          chain's  period
                                               ends                  clock
``scan_en``                              in    south         M5      none     constant
=======================================  ====  ============  ======  =======  ==========

The clock and reset pins stand at fixed points. The positions below are
those of run 017's LEF, which is the reference.

===============  =====  =====  ========================================
pin              edge   layer  position
===============  =====  =====  ========================================
``lclk``         west   M6     middle of the edge, y = 69.9 um
``mclk0``        east   M6     middle of the ``mc0_*`` pins, y = 108.1 um
``mclk1``        east   M6     middle of the ``mc1_*`` pins, y = 24.2 um
``fclk``         south  M5     middle of the edge, x = 97.0 um
``lclk_rst_n``   west   M4     y = 26.8 um
``mclk0_rst_n``  east   M6     y = 80.8 um
``mclk1_rst_n``  east   M4     y = 45.5 um
``fclk_rst_n``   south  M5     x = 36.3 um
===============  =====  =====  ========================================

Clocks and insertion delay
==========================

Each clock runs from its pin through the block's own tree to every flop.
lclk passes a root cluster near the middle of its logic, where the ungated
ingress branch leaves through a buffer and the five region gates feed their
branches. The top's clock tree takes the insertion delay below as the delay
behind each of the block's clock pins. Because the port budgets count from the
mean arrival, the top balances its own flops on port paths against the mean
of the corner that it builds for.

The figures are from ``make check-clocks`` on run 017's extracted final
layout. Each is the late arrival of the rising edge at a clock pin, without
the on-chip variation derates, in picoseconds from the block's clock pin.
The register files' clock pins count with the flops. When a later run
replaces the layout, this table is refreshed from that run's report.

=======  =======  =====  =====  =====  =====
clock    corner   min    mean   max    skew
=======  =======  =====  =====  =====  =====
lclk     slow     266.7  272.8  306.4  39.6
lclk     typical  191.4  198.1  225.4  34.0
lclk     fast     149.5  156.7  180.9  31.5
mclk0    slow     152.3  157.7  190.5  38.2
mclk0    typical  109.7  112.1  137.1  27.4
mclk0    fast      84.8   87.2  107.2  22.4
mclk1    slow     150.7  154.5  178.2  27.6
mclk1    typical  105.7  109.2  129.7  24.0
mclk1    fast      81.3   84.6  103.1  21.9
fclk     slow      94.7   95.1   95.5   0.8
fclk     typical   69.2   69.7   71.9   2.6
fclk     fast      55.4   56.0   59.1   3.7
=======  =======  =====  =====  =====  =====

The specification's limits are 350 ps of insertion and 80 ps of skew for
every clock, lclk across all its regions. The ungated ingress branch, which
holds the west edge's port registers, is balanced against the gated regions
(273.0 ps mean at SS against 272.8 ps over all regions), and the latest lclk
sinks are the register files of queue write 0 (306.4 ps). Every register on
a port path sits within 25 ps of its clock's mean arrival.

Constraints
===========

The two SDC views are written from ``constraints/pawpaw_fdm.func.sdc`` and
``constraints/pawpaw_fdm.shift.sdc`` with the trees built. Every clock is
propagated, and each port delay is given against the clock pin of one of the
block's registers whose arrival is nearest the mean of its clock
(``-reference_pin``). They serve to time the block's netlist with its SPEF
on its own. A top that times the block flat or through its Liberty models
writes constraints of its own, and takes from here the block's exceptions,
its budgets and the assumptions below.

Both modes share these settings.

===========================  ===================================================
item                         value
===========================  ===================================================
setup uncertainty            30 ps on lclk, mclk0 and mclk1, 75 ps on fclk
hold uncertainty             10 ps on every clock
on-chip variation            5% early and late on cells and nets
register files               10% early and late on their cell arcs
input drive                  ``BUFx4_ASAP7_75t_R`` on every input, clocks included
output load                  10 fF on every output
crossings                    at most 1.0 ns on every path between clocks, clock
                             latency ignored, no hold check
===========================  ===================================================

In ``func`` every clock runs at its own period, with ``scan_en`` held at 0 by
case analysis. The four clocks are asynchronous to each other, and every
path between them is one of the crossings of the Pawpaw-FDM plan, Clocks and
modes.

=========  ==========  ==========
clock      period      frequency
=========  ==========  ==========
``lclk``   1.000 ns    1.0 GHz
``mclk0``  1.250 ns    800 MHz
``mclk1``  1.250 ns    800 MHz
``fclk``   2.500 ns    400 MHz
=========  ==========  ==========

The functional ports take the budgets of the pin table. Each chain's
``scan_in`` and ``scan_out`` take half the period of the chain's clock. A
reset pin has an input delay of 0 on its own clock, which only gives it a
domain, and its path to the synchronizer is bounded at 1.0 ns with no hold
check.

In ``shift`` every clock runs at 10 ns (100 MHz), with ``scan_en`` held at 1,
so that every flop loads from its scan input and every clock gate passes the
clock through its test enable. Every port, functional or scan, has 5 ns of
input or output delay against its clock's mean arrival, and 0 as the
minimum.

The top must keep to what these constraints assume. Each input is driven no
weaker than ``BUFx4_ASAP7_75t_R``, with a transition of at most 320 ps, and
each output sees about 10 fF, so a longer wire at the top is buffered there
or paid from the output's budget. ``scan_en`` is a constant in both modes, so
no mode times its tree, and the test program must let it settle after each
change before the next clock edge. No capture mode is constrained.

Power
=====

The grid runs from rails on the rows up to a mesh on M8 and M9, and M8 and
M9 carry nothing else. Each pitch holds one VDD and one VSS strap.

=======  =======================  =========  ========
layer    use                      width      pitch
=======  =======================  =========  ========
M1, M2   rails on the rows        0.018 um   0.54 um
M5       straps                   0.120 um   5.40 um
M6       straps                   0.288 um   5.40 um
M7       straps                   0.544 um   5.40 um
M8       mesh                     1.600 um   5.20 um
M9       mesh, the supply pins    1.600 um   5.20 um
=======  =======================  =========  ========

The supply pins are the M9 straps, which run north to south over the whole
core height. VSS and VDD straps alternate 2.6 um apart (1.0 um of space
between them), so each net repeats every 5.2 um, with 36 VDD and 37 VSS
straps from x = 3.4 to 192.2 um. The LEF blocks every metal layer over the
whole die, so the top routes nothing across the block and connects its
supply to the M9 straps only.

The block's static IR drop was judged with ideal sources at bump sites on
the M9 straps, one bump per rail every 50 um in both directions. The VDD
bumps stand at x = 25, 75, 125 and 175 um and the VSS bumps 25 um east of
them, each at y = 25, 75 and 125 um, so the block has 12 VDD and 9 VSS bumps.
A bump feeds every strap of its net under a 16 um pad, which gives 39 VDD
and 27 VSS source points. The power-grid stage writes them to
``build/layout/bumps.toml``.

The specification allows a static drop of 3% of the supply on each rail,
21 mV at 0.70 V. The drops of the block and of the levels above add up, so
the block and the top share that limit. The table gives the block's
measured drop and what it leaves for the bumps, the package and any grid of
the top that feeds the M9 straps.

=====  ======================  ============  ==================
rail   block, run 017          limit         left for the top
=====  ======================  ============  ==================
VDD    11.6 mV (1.66%)         21 mV (3%)    9.4 mV (1.34%)
VSS    15.8 mV (2.26%)         21 mV (3%)    5.2 mV (0.74%)
=====  ======================  ============  ==================

The analysis counted each register file at its Liberty power plus 2.5 mW,
more than the specification's 2.5 mW at full load, so the block's share
errs on the safe side. The sign-off put the whole block at 105.3 mW on
the workload at TT (run 017). A chip bump map that is coarser than 50 um per rail
over the block, or that misses the sites above, raises the block's own drop,
most at the register files in the east corners, and the block's IR check
must then be run again with the chip's sites.

Scan
====

After the floorplan every flop becomes a scan flop, and the flops are
stitched into 16 chains, each in one clock domain. A scan flop's ``QN`` is
the inverse of its ``SI``, so each stage inverts. A chain of odd length
therefore inverts the data it shifts, and a chain of even length passes it
unchanged. A chain needs as many shift cycles as it holds flops, and none
needs a lockup latch. Chain ``n`` runs from ``scan_in[n]`` to
``scan_out[n]``.

=====================  =======  =====  ==========
chains                 clock    flops  polarity
=====================  =======  =====  ==========
0 to 2, 4 to 8,        lclk     1,307  inverted
10 to 12
3 and 9                lclk     1,308  true
13                     mclk0    839    inverted
14                     mclk1    839    inverted
15                     fclk     101    inverted
=====================  =======  =====  ==========

The lengths are those of run 017, and ``build/layout/scan_chains.rpt``
gives the table of any layout, with each chain's last flop. A chain holds
at most 1,400 flops (Pawpaw-FDM plan, Scan). Within a chain the flops follow
the leaves of the clock tree, so the order changes with each layout.

``scan_en`` drives the scan enable of every scan flop and the test enable of
every clock gate, the five lclk region gates and the output bank gates on
each mclk, through a buffer tree of its own (Pawpaw-FDM plan, Scan enable), whose
worst load slew is 158 ps at SS on extracted wires against the 320 ps limit
(run 017). ``make check-scan`` shifts two patterns through all 16 chains of
the routed netlist, with ``scan_en`` at 1, every clock at 10 ns and the
resets held inactive, and all chains pass.

Resets
======

Each clock has an active-low reset, ``lclk_rst_n``, ``mclk0_rst_n``,
``mclk1_rst_n`` and ``fclk_rst_n``. A reset may be asserted and released at
any time, with no timing relation to its clock. It enters its domain through
a two-flop synchronizer of its own (``u_<clock>_reset.u_sync``), and the
domain resets synchronously behind it. The top must keep to these rules:

- Each reset is held low for at least 16 cycles of its clock, with the
  clock running.
- At power-up a domain's outputs are undefined (a valid may be high) until
  the third rising edge of its clock with the reset low. The top holds every
  reset low from power-up with the clocks running, and reads nothing from a
  domain before that edge.
- The link partner is reset together with the lclk domain, because both
  sides start again from the initial credit grants.

Each reset alone has the effect below. The details are in the Pawpaw-FDM
interface, Resets.

===============  =====================================================
reset            effect
===============  =====================================================
``lclk_rst_n``   the lclk pipeline, the counters and ``INTERLEAVE``
                 are cleared, and both channel queues are flushed
``mclk0_rst_n``  queue 0 is flushed and its credits returned, and the
                 other channel and the north streams run on
``mclk1_rst_n``  the same for queue 1
``fclk_rst_n``   the AHB-Lite slave and ``SCRATCH`` are cleared, and
                 traffic runs on
===============  =====================================================

What the models leave out
=========================

The Liberty models are written one corner a session, from the functional
constraints, with the clock trees built, so each clock pin carries the
insertion delay of its tree and the port arcs count from the clock pin. The
top must not add the block's latency a second time. Some things are left
out, and the top should allow for them.

- The register files have typical timing views only, and the same view
  serves every corner, with 10% of derate on their arcs. Every figure that
  rests on them at SS and FF, the block's internal timing into and out of
  the files included, is an estimate. Every port path starts or ends at a
  flop beside its edge (Pawpaw-FDM plan, Budgets), so no port arc passes
  through a register file.
- The models are written without ``set_driving_cell``, since a model would
  count the driver into every arc, and the top counts its own drivers. The
  SDC views still carry ``BUFx4_ASAP7_75t_R`` on every input.
- The session that writes a model extracts the routed wires, times with
  that extraction and writes it as the SPEF of the corner. Models written
  before run 017 held no routed wire delay (run 012's slow model gave the
  lclk tree 193 to 231 ps against 262 ps on extracted wires).
- Path exceptions that name an end point (``-to``) are left out of the
  models. The reset pins therefore carry setup and hold arcs against their
  clock as if they were synchronous, where the block only bounds them to
  their synchronizer. The top should time the reset pins as asynchronous.
- Only the functional mode has models. ``scan_en`` has no arcs in them, and
  shift timing at the top needs the netlist, the SPEF and the shift SDC.
- The kit gives one set of extraction rules, so the three SPEF files are the
  same extraction and differ only in rounding. There is no RC corner.
- The models hold no power, neither leakage nor internal power, and their
  area is not the outline, which the LEF gives.
- Each output has a late and an early clock-to-output arc, the early one
  marked with an ``sdf_cond``. A timer that keeps the worst arrival for
  setup and the best for hold reads them as meant.
