=====================================
036: release 2.0 candidate
=====================================

Run 035's layout with the ingress offset at -35 ps at placement, release
1.2's pins and the early regions aimed at 35 ps. The tree stage read::

   ungated branch: 1 delay buffers BUFx4_ASAP7_75t_R, branch buffer BUFx8_ASAP7_75t_L, offset -35.0 ps
   early region decode: flops -38.8 ps from the other gated flops, was -1.2 ps
   early region qw0: flops -45.0 ps from the other gated flops, was -1.1 ps
   early region qw1: flops -43.1 ps from the other gated flops, was -2.3 ps

The whole sign-off command ran with ``--record`` (runs/signoff.csv), and every
own check of ``make signoff`` ran beside it on the same build::

   SIGNOFF PASS pawpaw_fdm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   setup/func/SS  0.026995 ns, u_queue0.u_write.u_read_sync.stage2[6]$_DFF_P_/QN to u_queue0.u_write.out_req[5]$_DFF_P_/D
   hold/func/FF   0.014711 ns
   port_skew/func/SS/lclk 0.031466 ns (at most 0.045), u_queue0.u_write.stage_high[234]$_DFF_P_/CLK at 0.2786, mean 0.3101

Own checks: 16 chains shift (``check-scan``); no unknown control output
from reset in RTL and netlist (``check-xprop``, ``check-xprop-netlist``);
clocks within their targets at every corner (``check-clocks``); SLVT 4.5%,
58 spare groups reaching every point within 20.3 um, outline and pins
(``check-cells``); 23.72 mW on the workload and 14.34% idle
(``check-power``); every port through the timing models within 5 ps of flat
timing and none negative (``check-views-top``); the read-side gate test and
its case; 96 of 96 seed runs at 900 ps (``bench-seeds``) and its case. The
floorplan check passes and its case fails.

Hold cells (``make report-hold-cells``)::

   scan shift, to a scan input                                shift         193
   west inputs, from a west-edge input port to its flop       functional     26
   queue write hop, to a data input of u_queue*.u_write       functional    112
   register-file inputs, to a register file pin               functional    648
   other functional, to a data input or output port           functional    974
   all                                                                     1953, 10.4% of 18846 flops

Gate enables (``make report-gate-enables``, SS): region gates decode
+520.4, qw0 +432.5, qw1 +426.2, reassembly +410.8, egress +352.9 ps; leaf
gates +320.5 ps or more (egress), +326.6 (reassembly), +488.4 (slot decode),
+468.4 (register block).

The worst paths by class (sign-off at SS, ``check-views-top`` at SS for the
ports through the models):

==========================  ==========  ===================================================
class                       slack, ps   path
==========================  ==========  ===================================================
lclk, register to register  +27.0       ``u_queue0.u_write.u_read_sync.stage2[6]`` to
                                        ``out_req[5]``
mclk0, mclk1, fclk          +259.2,     ``mc0_hdr[11]``, ``mc1_last``,
                            +259.9,     ``ahb_hsel`` to ``u_regs.error_first``
                            +903.7
crossings                   +176.7      ``u_regs.reg_addr[2]`` to ``u_reg_bank.reg_rdata[7]``
north ports (model)         +30.6       ``io_data[396]``
west ports (model)          +74.6       ``link_crd_m2s_req[1]``
east, south (model)         +217.4,     ``mc1_last``, ``scan_out[8]``
                            +43.5
region gate enables         +352.9      egress
==========================  ==========  ===================================================

Before and after
================

Run 028 is release 1.3 at 1,000 ps, release 1.2's layout with the change in
metal. Its model slack per edge is run 023's, on release 1.2's layout, which
release 1.3 keeps.

=======================================  ================================  ================================
figure                                   run 028 (1.3, 1,000 ps)           run 036 (2.0, 900 ps)
=======================================  ================================  ================================
setup at SS: lclk, mclk0, mclk1, fclk    +81.9, +303.5, +295.5, +951.4 ps  +27.0, +259.2, +259.9, +903.7 ps
crossings                                +340.0 ps                         +176.7 ps
hold at FF: lclk, mclk0, mclk1, fclk     +15.1, +15.7, +15.7, +15.1 ps     +14.7, +15.1, +19.5, +19.1 ps
model slack at SS: west, north, east,    +96.2, +74.1, +258.9, +128.6 ps   +74.6, +30.6, +217.4, +43.5 ps
south
port registers, lclk, SS / TT / FF       45.2 ps at SS                     31.5 / 24.7 / 21.1 ps
lclk insertion / skew at SS              310.6 / 56.0 ps                   334.1 / 66.4 ps
lclk at TT; at FF                        220.3 / 40.4; 172.9 / 36.1 ps     243.2 / 49.6; 192.9 / 40.6 ps
mclk0, mclk1, fclk at SS                 210.9 / 32.3, 239.5 / 54.3,       206.1 / 32.3, 236.8 / 49.7,
                                         101.6 / 6.3 ps                    120.6 / 3.7 ps
full load / idle at TT                   21.13 / 2.92 mW, 13.81%           23.72 mW, 14.34%
static IR drop, VDD / VSS                1.76 / 1.79%                      1.78 / 1.79%
hold cells: shift, west, queue hop,      161, 597, 385, 769, 388; 2,300    193, 26, 112, 648, 974; 1,953
files, other; all
SLVT share of standard cells             2.1%                              4.5%
synthesized / placed cells               50,118 / 61,428                   50,344 / 61,765
die                                      23,675 um2                        23,675 um2
=======================================  ================================  ================================

Against run 033, whose pins had moved, the pins of release 1.2 cost lclk
21 ps of setup and the south edge's scan ports 40 ps through the models,
whose pins no longer stand below their chains' ends. lclk's insertion
grew from 312.0 to 334.1 ps at SS, inside the 350 ps target; the growth was
not traced to its cause. The crossings keep 176.7 ps; their worst
path, the register address held for lclk, was not looked into further.
