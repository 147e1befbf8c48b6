============================
Pawpaw-FDM integration notes
============================

The chip places ``pawpaw_fdm`` four times, once per CXL port, as a hardened
block. It is one flat level in ASAP7, with the link on the west edge, the two
memory channels on the east edge, the north streams along the north edge and
the AHB-Lite and scan ports on the south edge. The twelve register files stand
in two rows against the north-east and south-east edges. Each of the four
clocks has its own tree inside the block, so the top brings each clock to its
pin and we take it from there.

The ports and their protocols are defined in the Pawpaw-FDM interface, and
the budgets and the floorplan in the Pawpaw-FDM plan. These notes add what
the top needs to use the block's views. They describe release 2.1, which
runs lclk at 900 ps (1.11 GHz) with every other figure of the specification
unchanged. Release 2.1 changes release 2.0's RTL only in its behaviour at
the resets, so its ports, budgets and views are release 2.0's, laid out
again.

The clock, leaf gate and model slack tables below are release 2.1's, from
its candidate layout (run 039). The other figures come from earlier layouts
and name their runs: runs 023 and 024 are release 1.2, whose layout release
1.3 kept apart from its change in metal, and run 020 is release 1.1. Release
2.1's block has release 1.2's outline, 181.17 by 130.68 um, and every pin in
release 1.2's place.

Release 1.1 clocked most registers through clock gates of their own below
the region gates (Register clock gates) and shrank the outline. Release 1.2
shrank it again, which moved every pin, the supply straps and the clock
latencies once more, and added the spare cells. Release 2.0 sizes its
outline from its own synthesized area, which gives release 1.2's rows and
sites again, and keeps every pin where release 1.2 put it. Its SDC views carry the 900 ps lclk period, its Liberty models
are timed at that period, and every crossing is bounded at 0.9 ns. The
ports, their edges, the budgets and the resets are those of release 1.0.

Software that resets a memory controller must wait for the queue's bit of
``QUEUE_STATUS`` to fall before it reads ``FLUSH_DROPPED`` as final
(Pawpaw-FDM interface, Flush in progress).

Views
=====

Every view is written from the final layout (``build/layout/6_final.odb``
with its DEF, netlist and GDS) into ``build/views``. ``make views`` writes
them all, and each file is a make target of its own, so that
``make build/views/pawpaw_fdm.slow.lib`` rewrites one model. ``make signoff``
also writes the views and the region map after its checks.

======================================  ==============  ====================================
file                                    make target     contents
======================================  ==============  ====================================
``pawpaw_fdm.gds``                      ``views``       layout with the standard cells
                                                        merged in, the register files as
                                                        empty cells
``pawpaw_fdm.lef``                      ``views``       abstract: outline, signal pins on
                                                        M4 to M7, supply pins on M9, and
                                                        every layer up to M9 blocked over
                                                        the whole die
``pawpaw_fdm.v``                        ``views``       flat netlist of the routed block,
                                                        with fillers and decaps, without
                                                        taps and supply connections
``pawpaw_fdm.func.sdc``                 ``views``       functional constraints, clocks
                                                        propagated
``pawpaw_fdm.shift.sdc``                ``views``       scan shift constraints, clocks
                                                        propagated
``pawpaw_fdm.slow.lib``                 ``views``       timing model at SS, functional mode
``pawpaw_fdm.fast.lib``                 ``views``       timing model at FF, functional mode
``pawpaw_fdm.typical.lib``              ``views``       timing model at TT, functional mode
``pawpaw_fdm.slow.spef``,               ``views``       parasitics of the routed wires,
``pawpaw_fdm.fast.spef``,                               written with the model of the same
``pawpaw_fdm.typical.spef``                             corner
``pawpaw_fdm.lclk_regions.csv``         ``region-map``  every lclk sink with its region,
                                                        region gate and leaf gate
``pawpaw_fdm.lclk_leaf_gates.csv``      ``region-map``  every lclk leaf gate with its
                                                        region, sink count and position
``pawpaw_fdm.spares.csv``               ``views``       every spare cell with its group,
                                                        master and position (Spare cells)
======================================  ==============  ====================================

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

The region map has one line per lclk sink, with the columns
``instance,pin,region,gate,leaf_gate``. Its sinks are every lclk flop, the
write clock of each register file, the clock pin of each region gate and the
clock pin of each leaf gate. The sinks fall in the ungated ``ingress``
region and the ``regbank`` register block, whose gate column names the
branch buffer ``lclk_ungated_root``, and the five gated regions ``decode``, ``reasm``, ``qw0``, ``qw1`` and
``egress``, whose gate is ``u_gate_<region>.u_icg``. A region gate's own
clock pin is listed under the region it gates, with the gate ``lclk``, since
the trunk feeds it ungated. The ``leaf_gate`` column names the leaf gate
above a flop, and it is empty where no leaf gate stands between the flop and
its region gate, and on every other kind of sink.

========  =======================  ======  ===========  ===========
region    gate                     sinks   below a      leaf gates
                                           leaf gate
========  =======================  ======  ===========  ===========
ingress   ``lclk_ungated_root``    1,212   0            0
regbank   ``lclk_ungated_root``    520     416          26
decode    ``u_gate_decode.u_icg``  682     637          40
reasm     ``u_gate_reasm.u_icg``   4,835   4,386        411
qw0       ``u_gate_qw0.u_icg``     728     0            0
qw1       ``u_gate_qw1.u_icg``     728     0            0
egress    ``u_gate_egress.u_icg``  9,446   8,714        664
all                                18,151  14,153       1,141
========  =======================  ======  ===========  ===========

The sinks of release 1.2 (run 023) are 16,993 flops, 12 register files, 5
region gates and 1,141 leaf gates. The second file has one line per lclk leaf
gate, with the columns ``leaf_gate,region,gate,sinks,x,y``: its region and
region gate, the number of flops that it clocks (1 to 16) and the centre of
its cell in um from the block's origin. A power analysis at the top can use
the two files to give each sink the activity of the gates above it.

Pins
====

The core sits 2.16 um inside the die on every side (180.414 by 128.790 um, 477
rows of 3,341 sites, in release 1.1), and the pins stand on the die edge. Pins
on the west and east edges use M4 and M6, those on the north and south edges
M5 and M7, and a bus uses both layers of its edge. Pins are at least four
tracks of their layer apart (0.192 um on M4 and M5, 0.256 um on M6 and M7) and
3 um clear of the corners. The four clock pins are placed after the buses, at
the points given below, and may stand closer to a bus pin of the same layer.
In run 020 (release 1.1) ``lclk`` and ``mclk1`` stand one M6 track (0.064 um)
from their nearest bus pin and ``mclk0`` two tracks. The two supplies have
their pins on M9 besides (Power).

The table gives the pin centres of run 020's LEF (release 1.1), along the edge
from its south or west end. The 532 pins of the west edge fill 92.6 um of it,
one every 0.174 um on average over both layers, and most neighbours of one
layer stand at the four-track pitch.

======  =====  ===============  ===========  ===========  ==========================
edge    pins   layers           first (um)   last (um)    ports
======  =====  ===============  ===========  ===========  ==========================
west    532    320 M4, 212 M6   y = 29.724   y = 122.320  ``link_*``, ``lclk``,
                                                          ``lclk_rst_n``
north   1,164  666 M5, 498 M7   x = 3.024    x = 153.296  ``io_*``, ``cache_*``
east    780    446 M4, 334 M6   y = 3.024    y = 121.692  ``mc1_*`` from 3.024 to
                                                          45.468, ``mc0_*`` from
                                                          79.260 to 121.692, their
                                                          clocks and resets
south   121    82 M5, 39 M7     x = 3.024    x = 181.884  ``ahb_*``, ``scan_*``,
                                                          ``fclk``, ``fclk_rst_n``
======  =====  ===============  ===========  ===========  ==========================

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
``scan_en``                              in    south         M7      none     constant
=======================================  ====  ============  ======  =======  ==========

The clock and reset pins stand at fixed points. The positions below are those
of run 020's LEF (release 1.1), which is the reference. Two single pins
changed layer from release 1.0, ``mclk0_rst_n`` (M6 before) and ``scan_en``
(M5 before).

===============  =====  =====  ==========================================
pin              edge   layer  position
===============  =====  =====  ==========================================
``lclk``         west   M6     middle of the edge, y = 66.576 um
``mclk0``        east   M6     middle of the ``mc0_*`` pins, y = 100.432 um
``mclk1``        east   M6     middle of the ``mc1_*`` pins, y = 24.208 um
``fclk``         south  M5     middle of the edge, x = 92.364 um
``lclk_rst_n``   west   M4     y = 29.724 um
``mclk0_rst_n``  east   M4     y = 76.572 um
``mclk1_rst_n``  east   M4     y = 45.660 um
``fclk_rst_n``   south  M5     x = 40.860 um
``scan_en``      south  M7     x = 147.408 um
===============  =====  =====  ==========================================

Clocks and insertion delay
==========================

Each clock runs from its pin through the block's own tree to every flop.
lclk passes a root cluster near the middle of its logic, where the ungated
ingress branch leaves through a buffer and the five region gates feed their
branches. Below a region gate most flops hang on a leaf gate (Register clock
gates). The top's clock tree takes the insertion delay below as the delay
behind each of the block's clock pins. Because the port budgets count from the
mean arrival, the top balances its own flops on port paths against the mean
of the corner that it builds for.

The figures are release 2.1's, from ``make check-clocks`` on run 039's final
layout (``build/layout/6_final.def``) with its extracted wires. Each is the
late arrival of the rising edge at a clock pin, without the on-chip variation
derates, in picoseconds from the block's clock pin. The register files' clock
pins count with the flops, and the spare flops, whose clocks are tied off, are
no sinks.

=======  =======  =====  =====  =====  =====
clock    corner   min    mean   max    skew
=======  =======  =====  =====  =====  =====
lclk     slow     230.1  275.6  301.1   71.0
lclk     typical  165.8  196.0  213.4   47.6
lclk     fast     127.7  152.3  166.2   38.5
mclk0    slow     178.0  182.3  229.9   51.9
mclk0    typical  123.5  127.3  160.9   37.4
mclk0    fast      93.8   97.3  121.4   27.6
mclk1    slow     194.3  199.0  236.0   41.7
mclk1    typical  134.6  139.2  166.6   32.0
mclk1    fast     102.0  106.5  128.1   26.0
fclk     slow     114.6  117.3  118.8    4.1
fclk     typical   83.4   84.5   86.5    3.1
fclk     fast      65.0   66.7   70.2    5.2
=======  =======  =====  =====  =====  =====

lclk splits into its regions as below, with the mean and latest arrival and
the skew of each (run 039). The register block (``u_reg_bank``) sits on the
ungated branch behind register gates of its own.

=========  =======  ====================  ====================  ====================
region     flops,   slow                  typical               fast
           files    mean / max / skew     mean / max / skew     mean / max / skew
=========  =======  ====================  ====================  ====================
ingress    1,226    242.7 / 257.1 / 27.0  176.4 / 184.7 / 17.7  139.2 / 146.3 / 15.0
regbank    494      245.3 / 256.3 / 22.3  176.0 / 185.3 / 18.7  137.2 / 145.3 / 16.6
decode     641      257.3 / 262.9 / 25.2  184.2 / 189.2 / 18.1  144.8 / 149.3 / 14.4
reasm      4,423    281.8 / 301.1 / 35.5  200.0 / 213.4 / 25.3  155.3 / 166.2 / 20.6
qw0        727, 6   251.8 / 266.1 / 30.5  179.4 / 192.3 / 26.5  139.7 / 152.0 / 24.3
qw1        727, 6   254.0 / 260.4 / 14.1  183.1 / 189.9 / 14.2  144.2 / 151.3 / 14.1
egress     8,855    283.7 / 300.3 / 36.8  201.0 / 211.3 / 22.6  155.6 / 163.1 / 18.0
all        17,093   275.6 / 301.1 / 71.0  196.0 / 213.4 / 47.6  152.3 / 166.2 / 38.5
=========  =======  ====================  ====================  ====================

The specification's limits are 350 ps of insertion and 80 ps of skew for
every clock, lclk across all its regions, and every clock meets them at every
corner. Part of the lclk skew is intended: slot decode and the two queue
write regions, with their register files, are clocked about 35 ps ahead of
reassembly and egress, and ingress about 35 ps ahead at placement, so that
the straight hops between them meet hold without delay cells (Pawpaw-FDM
plan, Hold cells). The latest lclk sink is a reassembly flop at SS
(301.1 ps). Each mclk has a gated read side behind the root gate (179.5 ps
mean at SS for mclk0, 197.0 ps for mclk1) and a short ungated branch with the
synchronizers, the read pointer, the flush handshake and the register files'
read clocks, whose latest sinks arrive at 229.9 ps and 236.0 ps at SS. Every register on a port path must stand within 5% of the
lclk period of its clock's mean arrival, 45.0 ps at 900 ps. Release 1.3's
sign-off measured 45.2 ps (run 028), inside the 50 ps of its 1,000 ps period.

Register clock gates
--------------------

Release 1.0 held every stored bit through a hold mux. From release 1.1 most
registers that load under an enable are clocked through a clock gate of their
own, a leaf gate, below their region gate, and from release 1.2 every one of
them is, the lclk register bank's included. Release 2.1 (run 039) has 1,266
lclk leaf gates and 4 on fclk, ``ICGx1`` to ``ICGx5`` cells named
``clockgate$_N``, or ``clockgate$_N_splitM`` where layout cut one gate's
flops into placement clusters. Each clocks 1 to 16 flops within about 35 um.

===============  ==============  =====  =====  ===================  ===================
below            region          leaf   flops  leaf tree at SS,     leaf tree at FF,
                                 gates         mean / deepest       mean / deepest
===============  ==============  =====  =====  ===================  ===================
lclk (ungated)   register block  26     416    52.2 / 72.4 ps       26.4 / 37.3 ps
lclk             decode          42     637    48.8 / 58.2 ps       25.2 / 31.6 ps
lclk             reasm           473    4,386  48.7 / 67.9 ps       24.8 / 35.2 ps
lclk             egress          725    8,714  52.2 / 72.3 ps       26.6 / 37.2 ps
fclk             registers       4      64     46.0 / 52.0 ps       24.4 / 28.7 ps
===============  ==============  =====  =====  ===================  ===================

The leaf tree is the delay from a leaf gate's clock pin to its flops
(``make check-clocks``, run 039). The register block's gates stand on the
ungated branch, below its branch buffer, and clock the register bank's
counters; ingress, the stall copies and the region enable
flops keep no gate, and the queue writes, the reset synchronizers and the
crossings have none either. An lclk flop therefore passes at most two gates
from the pin, its region gate and one leaf gate, or one register gate in the
register block. The four fclk leaf gates stand by the south edge in the
register block (``clockgate$_1`` to ``clockgate$_4``) and are not in the
region map, which covers lclk only. Each channel's read side is clocked
through its root gate ``u_queue<N>.u_read.u_read_gate.u_icg``, which the RTL
instantiates, and its output banks through the four gates below it.

Every leaf gate takes ``scan_en`` on its ``SE`` pin, through the scan enable
tree, so that shift mode clocks every flop. The leaf gates are internal
cells, and the top sees them only inside the block. No port reaches them,
the block's own clock gating checks time their enables, and their delay is
part of the insertion delay above and of the Liberty models' port arcs. At
the top they matter for power analysis and for a flat run of the netlist,
where they appear as ordinary cells.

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
crossings                    at most 0.9 ns on every path between clocks, clock
                             latency ignored, no hold check
===========================  ===================================================

In ``func`` every clock runs at its own period, with ``scan_en`` held at 0 by
case analysis. The four clocks are asynchronous to each other, and every
path between them is one of the crossings of the Pawpaw-FDM plan, Clocks and
modes.

=========  ==========  ==========
clock      period      frequency
=========  ==========  ==========
``lclk``   0.900 ns    1.11 GHz
``mclk0``  1.250 ns    800 MHz
``mclk1``  1.250 ns    800 MHz
``fclk``   2.500 ns    400 MHz
=========  ==========  ==========

The functional ports take the budgets of the pin table. Each chain's
``scan_in`` and ``scan_out`` take half the period of the chain's clock. A
reset pin has an input delay of 0 on its own clock, which only gives it a
domain, and its path to the synchronizer is bounded at 0.9 ns with no hold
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
core height (y = 2.151 to 130.959 um). VSS and VDD straps alternate 2.6 um
apart (1.0 um of space between them), so each net repeats every 5.2 um, with
34 VDD straps from x = 6.76 to 178.36 um and 35 VSS straps from x = 4.16 to
180.96 um (run 020's LEF, release 1.1). The LEF blocks every metal layer over
the whole die, so the top routes nothing across the block and connects its
supply to the M9 straps only.

The block's static IR drop is judged with ideal sources at bump sites on
the M9 straps, one bump per rail every 50 um in both directions. The VDD
bumps stand at x = 25, 75, 125 and 175 um and the VSS bumps 25 um east of
them, each at y = 25, 75 and 125 um, so the block has 12 VDD and 9 VSS bumps.
A bump feeds every strap of its net under a 16 um pad, which gives 39 VDD
and 27 VSS source points on run 020's outline, as on release 1.0's. The
power-grid stage writes them to ``build/layout/bumps.toml``.

The specification allows a static drop of 3% of the supply on each rail,
21 mV at 0.70 V. The drops of the block and of the levels above add up, so
the block and the top share that limit. The table gives the block's
measured drop and what it leaves for the bumps, the package and any grid of
the top that feeds the M9 straps.

=====  ======================  ============  ==================
rail   block, run 020 (1.1)    limit         left for the top
=====  ======================  ============  ==================
VDD    12.0 mV (1.71%)         21 mV (3%)    9.0 mV (1.29%)
VSS    12.7 mV (1.82%)         21 mV (3%)    8.3 mV (1.18%)
=====  ======================  ============  ==================

The worst points are at a header register file in each row
(``u_queue1.u_hdr_sram_0`` for VDD, ``u_queue0.u_hdr_sram_1`` for VSS).
Release 1.0 dropped 1.66% and 2.26% (run 017): the smaller die holds the
same bump lattice, and its cells draw less on the workload (26.85 mW against
37.01 mW at TT, ``make check-power`` on runs 020 and 017).

The analysis counted each register file at its Liberty power plus 2.5 mW,
more than the specification's 2.5 mW at full load, so the block's share
errs on the safe side. The sign-off put the whole block at 95.1 mW on the
workload at TT (run 020). A chip bump map that is coarser than 50 um per rail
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

The lengths are those of run 020 (release 1.1), and
``build/layout/scan_chains.rpt`` gives the table of any layout, with each
chain's last flop. A chain holds at most 1,400 flops (Pawpaw-FDM plan, Scan).
Within a chain the flops follow the leaf gates and the leaves of the clock
tree, so the order changes with each layout.

``scan_en`` drives the scan enable of every scan flop and the test enable of
every clock gate (the five lclk region gates, the 835 leaf gates and the
output bank gates on each mclk), 19,620 loads in all, through a buffer tree
of its own (Pawpaw-FDM plan, Scan enable). Its worst load slew is 158.6 ps at
SS on extracted wires against the 320 ps limit (run 020). ``make
check-scan`` shifts two patterns through all 16 chains of the routed
netlist, with ``scan_en`` at 1, every clock at 10 ns and the resets held
inactive, and all 16 chains pass (run 020).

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
  that extraction and writes it as the SPEF of the corner.
- Path exceptions that name an end point (``-to``) are left out of the
  models. The reset pins therefore carry setup and hold arcs against their
  clock as if they were synchronous, where the block only bounds them to
  their synchronizer. The top should time the reset pins as asynchronous.
- Only the functional mode has models. ``scan_en`` has no arcs in them, and
  shift timing at the top needs the netlist, the SPEF and the shift SDC.
- The models carry no reconvergence credit. A top's flop on a port path
  shares no clock buffer with the block, so none is due, and flat timing of
  the block with the credit reads better than the top will see (Read-back of
  the timing views).
- The kit gives one set of extraction rules, so the three SPEF files are the
  same extraction and differ only in rounding. There is no RC corner.
- The models hold no power, neither leakage nor internal power, and their
  area is not the outline, which the LEF gives.
- Each output has a late and an early clock-to-output arc, the early one
  marked with an ``sdf_cond``. A timer that keeps the worst arrival for
  setup and the best for hold reads them as meant.

Spare cells
===========

The block carries groups of spare cells on a regular grid over its
standard-cell rows, so that a late logic fix can be made in metal alone,
without new base layers. Every point of the rows lies within 25 um
(Manhattan) of a group. Each group has two ``NAND2x1``, two ``NOR2x1``, two
``INVx1``, a ``BUFx2``, an ``AO21x1``, an ``OA21x2``, an ``AO22x1`` (a 2:1
mux with one of the inverters on its select), an ``SDFHx1`` and the
``TIELOx1`` that ties all their inputs. The cells are named
``spare_<column>_<row>_<role>`` and the tie net ``spare_<column>_<row>_low``.

``make views`` writes the spare map ``pawpaw_fdm.spares.csv`` with one line
per spare cell (``group,cell,master,x_um,y_um,group_x_um,group_y_um``, the
cell's centre and its group's centre in um from the block's origin).

A metal-only change takes the group nearest the logic that it changes. In
the netlist the chosen inputs are moved from the group's tie net to their
new nets, the outputs are connected, and the cell keeps its name and place.
The layout then reroutes only the nets that changed, after the old wires of
those nets are removed, and the block is signed off again like any ECO. A
spare flop that joins a function must also get a clock from the nearest leaf
of its domain's tree and a place in a scan chain (scan input, scan enable),
and the chain's order and length change with it. Spare cells draw only
leakage, and their outputs are left open.

Releases 2.0 and 2.1 lay out their spare groups in the same way as release 1.2, and
every spare cell is free, with its inputs tied, which ``check-cells``
checks. Release 1.2's layout holds 58 groups (run 023).

Read-back of the timing views
=============================

``make check-views-top`` reads each corner's Liberty model into a wrapper
that holds one instance of the block and nothing else, and compares every
port's setup and hold slack there with flat timing of the final layout
(``build/layout/6_final.odb`` with its extracted wires). Both sides read the
block's functional constraints, and every clock is propagated in the wrapper
as well as flat. Slack is counted from each clock's mean arrival at the block's
registers, as the budgets are, and the two sides must agree within 5 ps at
every port. The four reset pins are left out, because the models time them
as synchronous. The flat side takes no reconvergence credit, as the models
take none. With the credit, flat timing reads outputs up to 28 ps better at
SS (14 ps at FF) than a top sees through the models, so the block's own
timing reports overstate the output slack that a top will see.

From release 1.2 the check also fails on any negative slack through a model,
setup or hold, and lists every port with less than 10 ps. On release 2.1's
layout (run 039) it passes at all three corners
(``build/views_top/views_top.rpt``), with no port under 10 ps. The worst model
slack per edge, beside flat timing without the credit (ps):

=======  ======  =====  ===============  ===============  =========================
corner   edge    ports  setup, model     hold, model      worst ports, setup and
                        (flat)           (flat)           hold
=======  ======  =====  ===============  ===============  =========================
slow     west    530    62.8 (65.3)      58.0 (56.6)      ``link_crd_m2s_req[1]``,
                                                          ``link_crd_h2d_req[2]``
slow     north   1,164  40.7 (43.1)      52.6 (54.5)      ``io_data[89]``,
                                                          ``cache_data_ready``
slow     east    776    219.5 (220.6)    73.0 (73.5)      ``mc1_valid``,
                                                          ``mc1_ready``
slow     south   117    71.9 (74.2)      21.7 (23.1)      ``scan_out[5]``,
                                                          ``scan_in[6]``
typical  west    530    170.1 (172.4)    36.2 (34.8)      ``link_crd_m2s_req[1]``,
                                                          ``link_crd_h2d_req[2]``
typical  north   1,164  138.9 (141.1)    34.2 (35.9)      ``io_data[242]``,
                                                          ``cache_req_ready``
typical  east    776    355.6 (356.9)    43.3 (43.9)      ``mc1_valid``,
                                                          ``mc1_ready``
typical  south   117    178.5 (180.7)    22.0 (23.5)      ``scan_out[5]``,
                                                          ``scan_in[6]``
fast     west    530    232.9 (235.5)    20.1 (18.5)      ``link_crd_m2s_req[1]``,
                                                          ``link_crd_h2d_req[2]``
fast     north   1,164  196.0 (198.4)    21.3 (23.4)      ``io_data[242]``,
                                                          ``cache_data_ready``
fast     east    776    431.8 (432.7)    27.0 (27.5)      ``mc1_valid``,
                                                          ``mc1_ready``
fast     south   117    239.1 (241.4)    23.0 (24.7)      ``scan_out[5]``,
                                                          ``scan_in[6]``
=======  ======  =====  ===============  ===============  =========================

At 1,000 ps release 1.2 kept +96.2, +74.1, +258.9 and +128.6 ps on the west,
north, east and south edges at SS (run 023). The four reset pins are left
out, because the models time them as synchronous and read their hold 2 to
69 ps negative; the sign-off bounds them as crossings.

In release 1.1 ``io_valid`` kept 0.4 ps of its 500 ps output budget in flat
timing without the credit and missed it by 1.7 ps through the slow model,
while the sign-off gave it +52.0 ps. Its path starts at
``u_egress.u_io_out.shown``, one leaf tree deep in egress, and runs through
three buffers of its 30 loads, an ``AND3x1`` and an ``OR2x2`` that drives a
long wire to the output buffer. The layout's repair took the credit and
stopped at +14 ps. From release 1.2 the layout repairs every port against its
budget less a port margin, 20 ps in release 1.2 and 40 ps in release 2.0
(Pawpaw-FDM plan, Speed grade of release 2.0).
