=============================
004: committed constraints
=============================

Run 003 repeated on the constraints as committed, which now give each reset
pin an input delay, and on the same netlist. The stitch stage found no
unconstrained endpoint and no constraint that names nothing in either mode,
so the flow that CI runs passes its own checks up to the chain lengths, and
the early sign-off run on ``3_2_scan_stitch.def`` passed lock, placement
(taps), exceptions, constrained and sdc.

The crossings group now misses, on the reset pins alone::

   func   path delay     -291.0      -291.0        1
   shift  path delay    -4047.0    -16176.9        4

``fclk_rst_n`` gets an input delay of half the fclk period (1,250 ps), and the
``set_max_delay 1000`` on its synchronizer counts that delay as part of the
path, so the bound cannot be met. In shift mode every reset has 5,000 ps. The
bound needs a reset input delay of at most a few hundred ps, or none counted.
This is for the constraints, not the layout.

====================  ==========  ==========
item                  run 003     run 004
====================  ==========  ==========
lclk WNS              54.1 ps     111.4 ps
mclk0 WNS             253.1 ps    218.2 ps
mclk1 WNS             240.3 ps    284.0 ps
fclk WNS              955.7 ps    951.6 ps
crossings WNS         268.0 ps    -291.0 ps
hold WNS, ideal       -11.2 ps    -11.2 ps
global route          0 overflow  0 overflow
die over 100%         3.3%        3.6%
placed area           15,911 um2  16,085 um2
====================  ==========  ==========

The register paths changed by up to 57 ps because the placement is driven by
timing and the constraints changed. The hold misses are the scan inputs into
the first flop of each chain, which the clock tree stage repairs.
