=============================================
034: pins in release 1.2's places
=============================================

Release 2.0 keeps release 1.2's pin order on each edge. Run 033's pin placer
had ordered the pins anew from the netlist, whose north output buffers
changed: 2,575 of 2,599 pins stood elsewhere than in release 1.2's final DEF
(``io_data[0]`` at x = 13.2 um instead of 50.4 um). The pins stage now places
every signal pin from ``flow/pins_release_1_2.tsv``, which
``flow/pin_table.py`` generated from release 1.2's final DEF, and the
stitching stage no longer moves the scan pins below their chains' ends. Every
pin of the new layout stands within 0.5 nm of its release 1.2 centre, on the
same layer (1,094 pins of 69 nm differ by half a nanometre of grid).

The changed pins moved the placement, and the clock tree stage gave::

   ungated branch: 2 delay buffers BUFx4_ASAP7_75t_L, branch buffer BUFx12f_ASAP7_75t_L, offset -25.3 ps
   early region decode: flops -21.5 ps from the other gated flops, was -1.2 ps
   early region qw0: flops -21.3 ps from the other gated flops, was -1.1 ps
   early region qw1: flops -26.3 ps from the other gated flops, was -2.3 ps

With the early regions 4 to 9 ps short of their 30 ps, the queue write hop
took 614 hold cells (run 033: 427) and the other functional class 554 (336),
2,406 in all::

   scan shift, to a scan input                                shift         210
   west inputs, from a west-edge input port to its flop       functional    372
   queue write hop, to a data input of u_queue*.u_write       functional    614
   register-file inputs, to a register file pin               functional    656
   other functional, to a data input or output port           functional    554
   all                                                                     2406, 12.8% of 18846 flops

The rule that keeps a step only where it brings a region nearer its shift
left each region one buffer short, since the next step would have taken it
about 20 ps past. Ports stayed clear: the worst north output read +19.2 ps
and the west inputs +164.2 ps in flat timing without credit. Run 035 tries
a 35 ps shift.
