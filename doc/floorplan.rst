=========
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
=======

The core is sized from the synthesized netlist, counting standard cells and
register files, at a starting utilization of 54%:

.. math::

   A_\mathrm{core} = \frac{A_\mathrm{cells} + A_\mathrm{macros}}{0.54}, \qquad
   H = \sqrt{A_\mathrm{core} / 1.4}, \qquad W = 1.4\,H

Both sides are then rounded to whole rows (0.270 um) and sites (0.054 um), and
the die adds a margin of 2.16 um (eight rows) on every side for the pins.

=================================  ============  ==============
quantity                           plan          run 001
=================================  ============  ==============
standard cell area                 7,500 um2     10,771 um2
register file area                 3,183 um2     3,183 um2
core area at 54%                   19,780 um2    25,829 um2
core, width x height               166 x 119 um  190.2 x 135.8 um
die, width x height                              194.5 x 140.1 um
=================================  ============  ==============

The synthesized netlist of run 001 is larger than planned (72,352 cells and
18,721 flops against 50,000 and 12,000), and the core grows with it.

The register files are eight ``fakeregfile_128x64`` of 8.36 x 33.60 um and four
``fakeregfile_64x64`` of 8.36 x 28.00 um.

Register files
==============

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
67.2 um (68.6 um in run 001), and it holds both channels' write staging and
read logic. The output registers of each channel sit in the east gap and the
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

Pins
====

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
tracks.

Power grid
==========

=======  ==========================  =========  ========
layer    use                         width      pitch
=======  ==========================  =========  ========
M1, M2   rails on the rows           0.018 um   0.54 um
M5       straps                      0.120 um   5.40 um
M6       straps                      0.288 um   10.80 um
M7       straps                      0.544 um   21.60 um
M8       mesh                        1.600 um   10.80 um
M9       mesh, the block's pins      1.600 um   10.80 um
=======  ==========================  =========  ========

Each pitch holds one VDD and one VSS strap. The vias between M6 and M7 stand
at a cut pitch of 0.34 by 0.08 um, and those between M8 and M9 at 0.114 um, as
the kit's spacing rules need. M8 and M9 carry nothing but the grid, so signals
keep to M1 to M7.

For static IR drop the supply enters at bump sites on the M9 straps, 50 um
apart for each rail, with the VSS lattice shifted 25 um east of the VDD one. A bump feeds every M9 strap of its net under a 16 um pad, and
each such crossing is one source point. The power stage writes these points
to ``build/layout/bumps.toml`` for the sign-off configuration. With about
30 mW of register files and 30 mW of cells the limit is 3% of 0.7 V, or
21 mV, at the typical corner.

Taps
====

Tap cells stand every 50 um along each row, staggered by 25 um from one row
to the next, and at both ends of every row piece. Along each well, which two
rows share, a cell is then within about 13 um of a tap, against the kit's
30 um. The stage checks that every row piece, including the short ones in the
channels, holds a tap.

Scan
====

After the floorplan every flop becomes the scan flop of the same drive
(``DFFHQN`` to ``SDFH``, ``DFFLQN`` to ``SDFL``), which keeps its ``QN`` function.
A scan flop's ``QN`` is the inverse of its ``SI``, so each chain inverts at every
stage. After the first global placement the flops are stitched into 16
chains, each in one clock domain, in the split that the scan port assignment
gives (13 for lclk and one each for mclk0, mclk1 and fclk). A domain's flops are
cut into strips of equal count from west to east, and each chain climbs the
west half of its strip and returns down the east half, so it starts and ends
near the scan pins on the south edge. A chain that would end on the first
stage of a synchronizer starts on it instead. No chain needs a lockup latch.
Both pins of a chain then move onto the south edge below its two ends. A chain
holds at most 800 flops, which bounds the design to 12,800 flops in 16 chains.

Stages
======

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
``3_3_place``         ``flow/place.tcl``         repair at the slow corner, trial route
====================  =========================  ==========================================

The stitched and the repaired placements are also written as DEF and as a
netlist without taps. ``flow/timing.tcl`` reports a stage's setup slack by path
group in one mode, and ``flow/picture.tcl`` draws ``doc/layout.png`` from the
repaired placement.

Checks
======

``make check-floorplan`` holds the placed design and these settings to the
targets above: the starting utilization and the outline ratio, the macros'
rows, pairs, orientations, channels and halos, the pin edges and the clock
pins, the routing layers, and the 16 chains with their clocks, lengths and
last flops. A miss whose key (``floorplan_chain_length``, for example) stands
in ``signoff/pending`` is printed as open and does not fail the check.
``make check-floorplan-case`` shows the check failing on
``tests/cases/floorplan_wrong_settings.tcl``, which routes signals on M8.
