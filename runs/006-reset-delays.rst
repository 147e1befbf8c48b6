=========================
006: reset pin constraints
=========================

Run 004 missed the crossings group on the four reset pins, because each pin
had an input delay of half its clock's period and the 1 ns
``set_max_delay`` on its synchronizer counted that delay. The constraints now
give each reset pin a zero input delay on its own clock, so that the bound
covers the wire from the pin to the synchronizer alone. The placement was
then run again from the synthesized netlist of commit ``96c4a1f`` with the
committed constraints (``make layout``).

===================  ==========  ==========
item                 run 004     run 006
===================  ==========  ==========
lclk WNS, func       111.4 ps    54.0 ps
mclk0 WNS, func      218.2 ps    279.7 ps
mclk1 WNS, func      284.0 ps    276.6 ps
fclk WNS, func       951.6 ps    932.8 ps
crossings WNS        -291.0 ps   283.2 ps
lclk WNS, shift      4,630 ps    4,603 ps
hold WNS, ideal      -11.2 ps    -11.2 ps
global route         0 overflow  0 overflow
placed area          16,085 um2  15,912 um2
===================  ==========  ==========

Every group now meets setup at the slow corner in both modes, with scan
flops, clock gates, 5% derates and the specification's uncertainty, and with
ideal clocks. The lclk figure moved by 57 ps between the runs because the
netlist and the timing-driven placement changed with it. The hold misses are
the paths from the scan inputs into the first flop of each chain, which the
clock tree stage repairs. Nothing after placement was run: no clock tree, no
routing, and no sign-off timing with extracted parasitics.
