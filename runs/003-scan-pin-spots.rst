========================
003: scan pins at chains
========================

The pin stage places the scan pins before any chain exists, so every
``scan_out`` pin stood near x = 70 um, where the tie cells were, and chains
from the east ran back across the die. The stitch stage now moves both pins of
each chain onto the south edge below its first and last flop. In the first try
``place_pin`` put two pins on one track (GRT-0080 in global routing), so each
scan pin now takes the nearest track that is at least four tracks from every
other pin of its layer on that edge.

The floorplan is that of run 001. Two runs from the same netlist gave the same
placement, byte for byte.

====================  ==========  ==========
item                  run 001     run 003
====================  ==========  ==========
lclk WNS              61.2 ps     54.1 ps
mclk0 WNS             275.1 ps    253.1 ps
fclk WNS              935.1 ps    955.7 ps
global route          0 overflow  0 overflow
die over 100%         3.4%        3.3%
placed area           15,940 um2  15,911 um2
hold WNS, ideal       not timed   -11.2 ps
====================  ==========  ==========

The hottest place in global routing is over the east header pair of channel 1
(119% of what detailed routing fills with ease), where read data cross the
macros on M6 to the output registers. It routes without overflow, and
detailed routing has not been run. The chains still hold up to 1,304 flops,
and the reset pins still needed the local input delays of run 001.
