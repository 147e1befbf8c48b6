==================================================
032: ungated branch on the gates' nearest feed net
==================================================

Run 031's layout with the two clock tree fixes: the ungated branch joins the
region gates' feed net nearest the clock pin, and an early region keeps a
step only where it brings it nearer its 30 ps shift. The tree stage read::

   ungated branch: 1 delay buffers BUFx4_ASAP7_75t_L, branch buffer BUFx16f_ASAP7_75t_L, offset -15.0 ps
   early region decode: flops -29.5 ps from the other gated flops, was -0.6 ps
   early region qw0: flops -30.6 ps from the other gated flops, was -5.1 ps
   early region qw1: flops -28.6 ps from the other gated flops, was -5.7 ps

lclk skew over all regions fell from 79.4 to 50.7 ps at SS (30.7 at FF,
37.0 at TT), and the hold cells from 2,924 to 2,404, still over the budget
of 2,300::

   scan shift, to a scan input                                shift         196
   west inputs, from a west-edge input port to its flop       functional    797
   queue write hop, to a data input of u_queue*.u_write       functional    408
   register-file inputs, to a register file pin               functional    768
   other functional, to a data input or output port           functional    235
   all                                                                     2404, 12.8% of 18846 flops

The west inputs still carry twice run 030's 426. ``check-clocks`` shows why:
the offset is chosen at SS, where ingress stands 12 ps ahead of the gated
mean, but at FF, where hold is timed, it stands 4 ps behind it::

   corner   group                         sinks  files      min     mean      max     skew
   slow     lclk ingress                   1212      0    278.3    281.8    295.9     17.6
   slow     lclk all regions              17079     12    261.4    293.7    312.1     50.7
   fast     lclk ingress                   1212      0    162.2    164.7    168.0      5.8
   fast     lclk all regions              17079     12    142.5    160.9    173.3     30.7

The ungated branch is one delay buffer and a branch buffer ahead of a
shallow tree, while the gated flops sit below two gates and a deeper tree,
so the two scale differently between the corners. Fix (run 033): the
offset aims 10 ps further ahead, -25 ps at SS, which puts ingress about 6 ps
ahead of the gated mean at FF.

The flow's last repair left setup at +11.2 ps and hold at +15.1 ps with its
margins; the worst north output read +20.3 ps and the west inputs +131.3 ps
in flat timing without credit.
