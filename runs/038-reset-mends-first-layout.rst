==============================================
038: first layout of the reset and flush mends
==============================================

The RTL with the three mends (the synchronized lclk reset on
``link_rx_ready`` and the north valids, in every region enable, and the
flush's count of entries dropped unread) laid out with release 2.0's flow
and settings. Synthesis gave 50,570 cells (18,860 registers) against
release 2.0's 50,344. The tree stage read::

   ungated branch: 0 delay buffers BUFx4_ASAP7_75t_R, branch buffer BUFx8_ASAP7_75t_L, offset -39.9 ps
   early region decode: flops -27.9 ps from the other gated flops, was +2.9 ps
   early region qw0: flops -42.1 ps from the other gated flops, was -3.1 ps
   early region qw1: flops -34.1 ps from the other gated flops, was +0.8 ps

The flow's last figures were +11.6 ps setup and +15.3 ps hold, and the hold
cells came to 2,248, inside the budget of 2,300 by 52::

   scan shift, to a scan input                                shift         191
   west inputs, from a west-edge input port to its flop       functional     70
   queue write hop, to a data input of u_queue*.u_write       functional    215
   register-file inputs, to a register file pin               functional    825
   other functional, to a data input or output port           functional    947
   all                                                                     2248, 11.9% of 18860 flops

By stage the repairs inserted 40 and 987 hold cells behind the tree, 5 and
865 on the global routes and 351 on the extracted wires. An earlier layout
of the same flow with the first form of the flush mend (the answer held
back while more than two read entries remained) had 2,546, of which 1,439
came from the global routes, with queue write 0 only 29 ps early at the
tree stage. On the global routes the router finds a handful of ends that
miss the hold margin and then pads every end that meets it narrowly, up to
0.6% of the area (its message RSZ-9495), so that stage's count follows the
spread of the trees. Release 2.0's own layout, rebuilt here byte for byte
(6_final.def sha256 16c1cd91d6f1...), took 730 there.

The padding stands for coupling and variation that the last repair, on
extracted wires with a margin of 12 ps, measures directly, and the
sign-off's 10 ps of hold uncertainty at FF covers the rest. Run 039
therefore repairs hold on the global routes only at the ends that miss the
margin.
