======================
002: queue regions
======================

In run 001 the staging registers of each queue spread over both halves of the
east: ``u_queue0.u_write.stage_high`` lay between y = 14 and 99 um, although
it writes only the north row, and the queue write side's pointer paths ran
up to 135 um. Each queue's flops were put in an inclusive region, its quarter
of the east from 10 um west of its macro row to the east edge, so that other
logic could still use the room left.

The placer treated the regions as taken: the rest of the design was packed
west of them, at over 90% density, and the east stayed half empty. Global
routing could not clear it.

===============================  ===========  ===========
item                             run 001      run 002
===============================  ===========  ===========
lclk WNS                         61.2 ps      75.4 ps
mclk0 WNS                        275.1 ps     238.6 ps
global route demand              1,248,631    1,796,067
global route overflow            0            6,475
die over 100% of route room      3.4%         17.2%
===============================  ===========  ===========

The regions were removed. The spread of the staging registers is left to the
placer, and the clock tree stage will show whether it costs skew.
