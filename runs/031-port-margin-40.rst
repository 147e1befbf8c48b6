=========================================
031: layout with the 40 ps port margin
=========================================

Run 030's layout with the port margin of every layout stage raised from 20
to 40 ps. The sign-off command ran on it whole, with ``--record``, beside
every own check.

Ports through the timing models (``check-views-top``) met with room at every
corner, worst per edge at SS::

   corner   edge   ports  setup model    flat   hold model    flat  worst port through the model, setup and hold
   slow     west     530         52.3    54.7         95.2    93.8  link_crd_m2s_req[0], link_crd_h2d_rsp[1]
   slow     east     776        188.8   190.3         77.9    78.4  mc1_data[5], mc1_ready
   slow     north   1164         26.4    28.6         54.4    56.0  io_data[217], io_ready
   slow     south    117         97.8    96.3         66.9    68.3  scan_in[10], scan_in[12]

Power passed at 23.33 mW on the workload and 13.95% idle (``check-power``),
and the sign-off's slack, clocks, IR, DRC, LVS, routing, gate-level bench,
coverage and mutants checks passed. Two of the project's own figures did
not:

* Hold cells, 2,924 against the budget of 2,300, of which 1,391 on the west
  inputs (run 030: 426).
* lclk skew over all regions, 79.4 ps at SS against 80 ps, between slot
  decode's earliest flop (243.4 ps) and the register block's latest
  (322.8 ps).

Both come from the clock tree. The ungated branch could not reach its
offset of 15 ps ahead of the gated flops, even with no delay buffer and the
fastest branch buffer::

   ungated branch: 0 delay buffers BUFx4_ASAP7_75t_R    BUFx12f_ASAP7_75t_L  ingress mean arrival +10.7 ps from the gated flops'
   early region decode: flops -49.7 ps from the other gated flops, was +2.3 ps
   early region qw0: flops -30.6 ps from the other gated flops, was -1.8 ps
   early region qw1: flops -47.9 ps from the other gated flops, was -2.5 ps

Ingress arrived 12 ps after the gated mean at SS instead of 15 ps before it,
so the west inputs, whose minimum delay is 0 ps at the mean, needed three
times the hold cells. Slot decode and queue write 1 overshot their 30 ps
shift by 20 ps, because the last buffer taken out is worth about 20 ps, and
that took the skew to the bound.

A first try put one buffer ahead of the region gates when the bare branch
stayed late. It showed the cause instead: the tree builder had fed slot
decode and the queue writes from ``clkbuf_leaf_0_lclk``, one buffer below
reassembly and egress on ``clknet_0_lclk``, and the flow joins the ungated
branch to the net that clocks most of the gates, which was the deeper one.
The buffer went ahead of those three gates only, which the early regions
then moved above again. That layout was stopped after its tree stage.

Fix, in the clock tree stage (run 032):

* The ungated branch joins the gates' feed net nearest the clock pin.
* An early region keeps a step (its gate moved up, or a buffer taken out
  below it) only where the step brings it nearer its shift.

The tree stage of the next layout then reads::

   ungated branch: 1 delay buffers BUFx4_ASAP7_75t_L, branch buffer BUFx16f_ASAP7_75t_L, offset -15.0 ps
   early region decode: flops -29.5 ps from the other gated flops, was -0.6 ps
   early region qw0: flops -30.6 ps from the other gated flops, was -5.1 ps
   early region qw1: flops -28.6 ps from the other gated flops, was -5.7 ps

===========================  ========  ========
figure                       run 030   run 031
===========================  ========  ========
port margin                  20 ps     40 ps
north outputs, flat          -0.4 ps   +27.9 ps
worst model slack, SS        n/a       +26.4 ps (north)
hold cells                   2,107     2,924
lclk skew at SS              n/a       79.4 ps
full-load power / idle       n/a       23.33 mW / 13.95%
===========================  ========  ========
