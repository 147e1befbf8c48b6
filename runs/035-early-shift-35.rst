=========================================
035: early regions aimed at 35 ps
=========================================

Run 034's layout with ``early_region_shift`` at 35 ps, so that the rule
that keeps a step only where it brings a region nearer its aim takes the
buffer that run 034 left. A copy with release 1.2's rule (take buffers out
until the aim is passed) gave the same database byte for byte. The tree
stage read::

   ungated branch: 2 delay buffers BUFx4_ASAP7_75t_L, branch buffer BUFx12f_ASAP7_75t_L, offset -25.3 ps
   early region decode: flops -38.8 ps from the other gated flops, was -1.2 ps
   early region qw0: flops -45.0 ps from the other gated flops, was -1.1 ps
   early region qw1: flops -43.1 ps from the other gated flops, was -2.3 ps

The queue write hop fell from 614 to 86 hold cells, but the west inputs
rose from 372 to 829, 2,319 in all::

   scan shift, to a scan input                                shift         191
   west inputs, from a west-edge input port to its flop       functional    829
   queue write hop, to a data input of u_queue*.u_write       functional     86
   register-file inputs, to a register file pin               functional    718
   other functional, to a data input or output port           functional    495
   all                                                                     2319, 12.3% of 18846 flops

The ingress offset is set before the early regions move, against a gated
mean that they then take ahead, and at SS, while the west inputs' hold is
timed at FF. ``check-clocks`` read ingress at 298.3 ps against 314.8 ps for
all lclk sinks at SS, and lclk at 336.3 / 69.0 ps. Run 036 sets the offset
to -35 ps.
