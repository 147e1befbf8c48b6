=====================================
013: root cluster held during the tree
=====================================

Run 012's final database showed three of the five region gates far from the
root cluster: the tree builder had moved each towards its sinks, the decode
gate to x = 40 um and the queue write gates 50 um east, and the trunk ran
134 um past the cluster to reach them. The clock tree stage now places the
gates and the ungated branch's buffer FIRM once legalized. In this run they
stand within 4 um of each other at (77.7 to 83.9, 70.5) um, and the trunk
nets run on M6 and M7, with only the via stacks at their ends below.

The run used a second work tree of the same commit (``bfe8622``), so its
``lock`` check found no lock folder beside it and gave N/A; run 012, from
the main tree, passed it.

Sign-off
========

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   lock         no lock folder beside this work tree, nothing compared
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 108 s
   PASS  design       14 of 14 items passed, 119 s
   PASS  size         2 of 2 items passed, 119 s
   PASS  grid         7 of 7 items passed, 138 s
   PASS  structure    7 of 7 items passed, 138 s
   PASS  crossings    8 of 8 items passed, 409 s
   PASS  bench        18 of 18 items passed, 520 s
   PASS  equiv        6 of 6 items passed, 524 s
   PASS  lvs          7 of 7 items passed, 707 s
   PASS  macros       11 of 11 items passed, 944 s
   PASS  coverage     3 of 3 items passed, 988 s
   PASS  parasitics   3 of 3 items passed, 1160 s
   OPEN  electrical   11 of 13 items passed, 1160 s
      fail slew/func/SS: 70 pins over; worst
        u_queue0.u_write.drop_valid$_DFF_P_/SE 0.3457 ns (at most 0.32)
   PASS  rtl          6 of 6 items passed, 1166 s
   PASS  corners      11 of 11 items passed, 1166 s
   PASS  slack        36 of 36 items passed, 1166 s
   PASS  power        6 of 6 items passed, 1763 s
   PASS  drc          3 of 3 items passed, 2053 s
   PASS  ir           2 of 2 items passed, 2083 s
   PASS  gatesim      24 of 24 items passed, 2142 s
   PASS  routing      6 of 6 items passed, 2247 s
   PASS  mutants      2 of 2 items passed, 2306 s

::

   PASS  exceptions   3 of 3 items passed, 3102 s
   PASS  clocks       28 of 28 items passed, 3103 s
   PASS  constrained  19 of 19 items passed, 3103 s
   PASS  sdc          25 of 25 items passed, 3106 s
   PASS  goals        1 of 1 items passed, 0 s
   SIGNOFF OPEN pawpaw_fdm (not signed off): 26 passed; open: electrical;
   not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The registers on port paths sit within 31 ps of their clock's mean arrival.
The run wrote ``runs/signoff.csv`` (``--record``).

=========================  ===============  ===============
item                       run 012          run 013
=========================  ===============  ===============
setup, SS, lclk            +94.4 ps         +42.4 ps
hold, FF, lclk             +11.0 ps         +11.5 ps
lclk insertion, SS         292.8 ps         300.9 ps
lclk skew, all regions     42.9 ps          48.7 ps
mclk0 / mclk1 insertion    147.3 / 155.2    174.6 / 184.3 ps
scan enable slew, SS       361 ps           346 ps
IR drop, VDD / VSS         1.66% / 2.26%    1.66% / 2.26%
placed standard cells      89,039           89,666
=========================  ===============  ===============

With the gates held at the root, every gated branch starts from the middle
of the lclk logic, so the branches to the far regions are longer, and the
tree is 8 ps later and 6 ps more skewed at SS. Both stay well inside 350 and
80 ps. The register files' clock pins are reported apart: one read clock of
each channel arrives about 80 ps before the other five (101.9 against 180
to 199 ps on mclk0 at SS), because its leaf buffer hangs on a net near the
tree's root.

Own checks on the same database: ``check-clocks`` passes at SS, FF and TT
(lclk 179.1 ps and 36.3 ps at FF, 223.1 ps and 40.4 ps at TT),
``check-cells`` (1.1% SLVT, no SLVT flop or clock cell, 65.1% with the
register files), ``check-scan`` (16 of 16 chains), and ``check-power`` (idle 3.76 mW against 37.11 mW on the workload at
TT, 10.1%).
