======================================
019: leaf clusters and ingress delay
======================================

Two fixes for run 018's clock trees. The leaf gates are cut at 35 um in
place of 45, which gave 1,101 gates and took the deepest leaf tree from 90.4
to 72.7 ps at SS. The clock tree stage counts every flop below a region gate
in the gated mean, and tries the ungated branch buffer behind none, one or
two ``BUFx4`` delay buffers; two and a ``BUFx8`` put ingress 6.2 ps early
of the gated mean at placement, against 40.4 ps with the buffer alone::

   ungated branch: 0 delay buffers, BUFx4_ASAP7_75t_R    ingress mean arrival -40.4 ps from the gated flops'
   ungated branch: 2 delay buffers, branch buffer BUFx8_ASAP7_75t_L, offset -6.2 ps

``check-clocks`` at SS: lclk 314.0 / 34.7 ps, deepest leaf tree 72.7 ps.
``signoff run --only slack,electrical``: both pass, setup +44.6 ps (a north
output from a CXL.io output entry) and hold +14.8 ps. The stitched netlist
with the cut gates is proved equivalent to the RTL; ``check-scan``,
``check-xprop-netlist`` and ``check-cells`` pass. ``make report-hold-cells``
counts 2,702 (140 shift, 1,991 functional, 571 register-file inputs).
``make report-gate-enables``: region gates 471 to 577 ps, leaf gates 308 ps
or more.

=========================  ========  ========
item                       run 018   run 019
=========================  ========  ========
leaf gates                 950       1,101
deepest leaf tree, SS      90.4 ps   72.7 ps
lclk insertion / skew, SS  312.4 /   314.0 /
                           61.9 ps   34.7 ps
setup / hold, SS / FF      +88.4 /   +44.6 /
                           +16.0 ps  +14.8 ps
=========================  ========  ========
