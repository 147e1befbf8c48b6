=============================
018: register clock gates
=============================

First layout of release 1.1. Synthesis gated every register of 16 bits or
more that loads under one enable (883 gates over 13,801 bits, 50,146 cells
against 70,732), and the outline was sized at 54% of that netlist (181.1 x
130.7 um die). After the first global placement the gates were cut by
placement cluster at 16 flops within 45 um, which gave 950 leaf gates. The
clock tree stage still sized the ungated branch buffer alone.

The tree builder balanced the leaf gates' clock pins against the other sinks
of their region, so the gated flops came out about 40 ps after ingress, the
nearest that the slowest branch buffer (``BUFx4``) could bring it. The
deepest leaf tree was 90.4 ps at SS, over the plan's 80 ps.

``check-power`` on this layout measured the ratio that decided run 020::

   idle, standard cells              2.811     0.896     0.037     3.744
   workload, standard cells         11.650    10.188     0.030    21.868
   idle / full-load standard-cell power: 17.12% (limit 15%)
   POWER FAIL: idle power is 17.12% of full load, above 15%

Idle power was 1.32 mW in the ingress flops, 0.60 mW in ``u_reg_bank``,
0.97 mW in the ungated tree, 0.41 mW in the mclk trees and the rest under
0.3 mW (instance power over the idle activity, typical corner). All of it is
the free-running part that the clock plan keeps, and gating did not change
it (3.88 mW in release 1.0).

``signoff run --only slack,electrical``: both pass, setup +88.4 ps and hold
+16.0 ps. ``check-clocks``: lclk 312.4 / 61.9 ps at SS, 174.4 / 35.0 at FF,
223.7 / 44.6 at TT; every new structural check passed.

=========================  ========  ========
item                       run 017   run 018
=========================  ========  ========
synthesized cells          70,732    50,146
leaf gates                 0         950
die (um2)                  27,121    23,668
lclk insertion / skew, SS  306.4 /   312.4 /
                           39.6 ps   61.9 ps
deepest leaf tree, SS      none      90.4 ps
full-load power            37.01 mW  21.87 mW
idle power                 3.88 mW   3.74 mW
idle / full load           10.48%    17.12%
=========================  ========  ========
