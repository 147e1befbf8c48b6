=====================================
033: release 2.0 candidate
=====================================

Run 032's layout with the ingress offset at -25 ps at placement. The tree
stage read::

   ungated branch: 0 delay buffers BUFx4_ASAP7_75t_R, branch buffer BUFx4_ASAP7_75t_R, offset -23.9 ps
   early region decode: flops -29.5 ps from the other gated flops, was -0.6 ps
   early region qw0: flops -30.6 ps from the other gated flops, was -5.1 ps
   early region qw1: flops -28.6 ps from the other gated flops, was -5.7 ps

The whole sign-off command ran with ``--record`` (runs/signoff.csv), and every
own check of ``make signoff`` ran beside it on the same build::

   SIGNOFF PASS pawpaw_fdm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   setup/func/SS  0.04783 ns, u_reg_bank.flits[0]$_DFFE_PP_/QN to u_reg_bank.flits[31]$_DFFE_PP_/D
   hold/func/FF   0.016008 ns, u_queue0.u_read.bank0_rwd$_DFF_P_/QN to u_queue0.u_read.bank0_hdr[7]$_DFF_P_/SI
   port_skew/func/SS/lclk 0.021868 ns (at most 0.045), u_decode.b_data[373]$_DFFE_PP_/CLK at 0.2662, mean 0.288

Own checks: 16 chains shift (``check-scan``); no unknown control output
from reset in RTL and netlist (``check-xprop``, ``check-xprop-netlist``);
clocks within their targets at every corner (``check-clocks``); SLVT 1.1%,
58 spare groups, outline and pins (``check-cells``); 23.16 mW on the
workload and 14.03% idle (``check-power``); every port through the timing
models within 5 ps of flat timing and none negative (``check-views-top``);
the read-side gate test and its case; 96 of 96 seed runs at 900 ps
(``bench-seeds``) and its case.

Hold cells (``make report-hold-cells``)::

   scan shift, to a scan input                                shift         199
   west inputs, from a west-edge input port to its flop       functional    399
   queue write hop, to a data input of u_queue*.u_write       functional    427
   register-file inputs, to a register file pin               functional    751
   other functional, to a data input or output port           functional    336
   all                                                                     2112, 11.2% of 18846 flops

Gate enables (``make report-gate-enables``, SS): region gates decode
+523.1, egress +415.4, qw0 +414.8, qw1 +411.0, reassembly +391.5 ps, leaf
gates +301.8 ps or more, above the 380 and 245 ps that the plan expected at
900 ps.

The worst paths by class (sign-off at SS, and ``check-views-top`` for the
ports through the models):

==========================  ==========  ===================================================
class                       slack, ps   path
==========================  ==========  ===================================================
lclk, register to register  +47.8       ``u_reg_bank.flits[0]`` to ``flits[31]``
mclk0, mclk1, fclk          +268.0,     ``mc0_data[246]``, ``mc1_data[30]``,
                            +235.9,     ``ahb_hrdata[1]``
                            +857.3
crossings                   +128.1      ``u_regs.reg_addr[2]`` to ``u_reg_bank.reg_rdata[6]``
north ports (model)         +20.3       ``io_data[402]``
west ports (model)          +60.9       ``link_crd_m2s_rwd[1]``
east, south (model)         +189.9,     ``mc1_data[30]``, ``scan_out[11]``
                            +84.0
region gate enables         +391.5      reassembly
==========================  ==========  ===================================================

Before and after
================

Run 028 is release 1.3 at 1,000 ps, release 1.2's layout with the change in
metal. Its model slack per edge is run 023's, on release 1.2's layout, which
release 1.3 keeps.

=======================================  ==============================  ==============================
figure                                   run 028 (1.3, 1,000 ps)         run 033 (2.0, 900 ps)
=======================================  ==============================  ==============================
setup at SS: lclk, mclk0, mclk1, fclk    +81.9, +303.5, +295.5,          +47.8, +268.0, +235.9,
                                         +951.4 ps                       +857.3 ps
crossings                                +340.0 ps                       +128.1 ps
hold at FF: lclk, mclk0, mclk1, fclk     +15.1, +15.7, +15.7,            +16.2, +16.0, +19.1,
                                         +15.1 ps                        +17.8 ps
model slack at SS: west, north, east,    +96.2, +74.1, +258.9,           +60.9, +20.3, +189.9,
south                                    +128.6 ps                       +84.0 ps
port registers, lclk, at SS              45.2 ps                         21.9 ps
lclk insertion / skew at SS              310.6 / 56.0 ps                 312.0 / 52.4 ps
lclk at TT, FF                           220.3 / 40.4, 172.9 / 36.1      221.4 / 37.4, 173.1 / 31.0
mclk0, mclk1, fclk at SS                 210.9 / 32.3, 239.5 / 54.3,     228.4 / 51.0, 229.8 / 45.1,
                                         101.6 / 6.3 ps                  96.6 / 9.5 ps
full load / idle at TT                   21.13 / 2.92 mW, 13.81%         23.16 mW, 14.03%
static IR drop, VDD / VSS                1.76 / 1.79%                    1.77 / 1.79%
hold cells: shift, west, queue hop,      161, 597, 385, 769, 388;        199, 399, 427, 751, 336;
files, other; all                        2,300                           2,112
SLVT share of standard cells             2.1%                            1.1%
synthesized / placed cells               50,118 / 61,428                 50,344 / 61,454
die                                      23,675 um2                      23,675 um2
=======================================  ==============================  ==============================

The grade costs lclk 34 ps of setup and the north ports 54 ps through the
models; the rest moves by about its share of the period or less. The
crossings lost 212 ps against the period's 100 ps. Their worst path, the
register address held for lclk, keeps 128 ps and was not looked into
further.

This layout did not become the release: its pins had left release 1.2's
places (run 034), and the release candidate is run 036.
