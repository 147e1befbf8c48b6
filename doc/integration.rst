=================================
Pawpaw-FDM integration notes
=================================

The chip places ``pawpaw_fdm`` four times, once per CXL port, as a hardened
block. These notes say what the block hands over and what it expects from
the level above. The ports and their behaviour are in the Pawpaw-FDM
interface document, and the clocks, budgets and floorplan in the plan.

Views
=====

``make views`` writes every view from the final database into
``build/views``, and ``make region-map`` adds the lclk region map. The
register files have no layout in the kit, so their cells are empty in the
GDS, and every figure that rests on them (their timing, power and IR drop)
is an estimate from their typical-only Liberty.

=================================  ==============================================
file                               contents
=================================  ==============================================
``pawpaw_fdm.gds``                 layout, merged with the cells' layouts
``pawpaw_fdm.lef``                 abstract: outline, pins, and each layer in
                                   use blocked over the die
``pawpaw_fdm.v``                   final netlist, without taps and fillers
``pawpaw_fdm.func.sdc``            functional constraints, clocks propagated
``pawpaw_fdm.shift.sdc``           scan shift constraints, every clock at 10 ns
``pawpaw_fdm.slow.lib``            timing model at SS, 0.63 V, 100 C
``pawpaw_fdm.fast.lib``            timing model at FF
``pawpaw_fdm.typical.lib``         timing model at TT
``pawpaw_fdm.{slow,fast,typical}   parasitics of the routed block
.spef``
``pawpaw_fdm.lclk_regions.csv``    every lclk sink with its region and gate
=================================  ==============================================

Each timing model is written in a session that holds that corner alone,
from the functional constraints without the driving cell on the inputs, so
that the level above counts its own drivers once. The models include the
clock tree's insertion delay.

Clocks and resets
=================

``lclk`` enters in the middle of the west edge on M6, ``mclk0`` and
``mclk1`` in the middle of their channel's pins on the east edge, and
``fclk`` in the middle of the south edge. The block has its own trees, so
the level above delivers each clock to its pin and balances the block's
insertion delay against its own flops where they talk to the block's ports.
The port budgets count from the mean clock arrival at the block's registers,
which the timing models carry.

Each reset pin is asynchronous and must be held low for at least 16 cycles
of its clock, with the clock running. A domain's outputs are undefined at
power-up until the third rising edge of its clock with its reset pin low.

Scan
====

The block has 16 scan chains (``scan_in[15:0]`` to ``scan_out[15:0]`` on the
south edge), 13 on lclk, one each on mclk0, mclk1 and fclk, with
``scan_en`` driving every scan flop and the test enable of every clock gate.
Each chain inverts at every stage, so a chain of even length passes its data
through unchanged and one of odd length inverts it. The lengths are in the
report of ``make check-scan``, which shifts two patterns through every
chain of the routed netlist.

Power
=====

The supply pins are the M9 straps of VDD and VSS. The block's static drop
was judged with a bump at every 50 um of each rail, the VSS lattice 25 um
east of the VDD one, each bump feeding the M9 straps under a 16 um pad, and
with each register file at its Liberty power plus 2.5 mW. A chip bump map
with coarser spacing over the block raises the drop, most at the register
files in the east corners.
