==============================
039: release 2.1 candidate
==============================

Run 038's RTL and flow, with hold repaired on the global routes only at the
ends that miss the hold margin. The router's own repair there pads every
end that meets the margin narrowly too (run 038), so the stage now calls it
through the hook in ``tools/hooks/global_route.tcl``, which asks for the
missed ends alone. Synthesis and the clock tree stage are run 038's, and
the tree stage read the same::

   ungated branch: 0 delay buffers BUFx4_ASAP7_75t_R, branch buffer BUFx8_ASAP7_75t_L, offset -39.9 ps
   early region decode: flops -27.9 ps from the other gated flops, was +2.9 ps
   early region qw0: flops -42.1 ps from the other gated flops, was -3.1 ps
   early region qw1: flops -34.1 ps from the other gated flops, was +0.8 ps

The hold cells by stage of the layout:

==========================  ==========  ==========
stage                       run 038     run 039
==========================  ==========  ==========
clock tree repair           40 + 987    40 + 987
global routes               5 + 865     4 + 1 + 4
extracted wires (12 ps)     351         903
all                         2,248       1,939
==========================  ==========  ==========

The last repair, on extracted wires, takes on most of what the global
routes no longer pad, but 309 cells fewer. By class (``make
report-hold-cells``)::

   scan shift, to a scan input                                shift         182
   west inputs, from a west-edge input port to its flop       functional     17
   queue write hop, to a data input of u_queue*.u_write       functional    215
   register-file inputs, to a register file pin               functional    750
   other functional, to a data input or output port           functional    775
   all                                                                     1939, 10.3% of 18860 flops

The whole sign-off command ran with ``--record`` (runs/signoff.csv) on
the final layout (6_final.def sha256 054dbdc17ffc3f24...), and every own
check of ``make signoff`` ran beside it on the same build::

   SIGNOFF PASS pawpaw_fdm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   worst  max  0.037200   (setup, SS)
   worst  min  0.015217   (hold, FF)
   figures: synth_cells=50558 die_area_um2=23675 core_area_um2=22347 cell_area_um2=11451 wire_length_um=6.5077e+05

The build folder of this run was lost with the machine it ran on. The same
commit, built again from the same files on a new machine, gave a
6_final.def with the same sha256, and its ``make signoff`` (exit 0) gave
``SIGNOFF PASS`` with 29 checks passed, its record check among them
against the figures above. The report lines quoted here come from that
rebuild.

Own checks: 16 chains shift (``check-scan``); no unknown control output
from reset in RTL and netlist (``check-xprop``, ``check-xprop-netlist``);
clocks within their targets at every corner (``check-clocks``); SLVT 5.6%,
58 spare groups reaching every point within 20.72 um, outline and pins
(``check-cells``); 23.14 mW on the workload and 14.30% idle
(``check-power``); every port through the timing models within 5 ps of flat
timing and none negative (``check-views-top``); the read-side gate, reset
edge, power-up start and flush count tests with their cases; 96 of 96 seed
runs at 900 ps (``bench-seeds``) and its case. The floorplan check passes
and its case fails.

The worst paths by class:

==========================  ==========  ===================================================
class                       slack, ps   path
==========================  ==========  ===================================================
lclk, register to register  +37.2       ``u_queue1.u_write.u_read_sync.stage2[6]`` to
                                        ``out_rwd[6]``
mclk0, mclk1, fclk          +290.2,
                            +261.6,
                            +887.7
crossings                   +186.0      ``u_regs.reg_addr[0]`` to ``u_reg_bank.reg_rdata[30]``
north ports (model)         +40.7       ``io_data[89]``
west, east, south (model)   +62.8,
                            +219.5,
                            +71.9
region gate enables         +400.0      reassembly
==========================  ==========  ===================================================

Before and after
================

=======================================  ================================  ================================
figure                                   run 036 (2.0)                     run 039 (2.1)
=======================================  ================================  ================================
setup at SS: lclk, mclk0, mclk1, fclk    +27.0, +259.2, +259.9, +903.7 ps  +37.2, +290.2, +261.6, +887.7 ps
crossings                                +176.7 ps                         +186.0 ps
hold at FF: lclk, mclk0, mclk1, fclk     +14.7, +15.1, +19.5, +19.1 ps     +15.5, +15.8, +15.2, +18.1 ps
model slack at SS: west, north, east,    +74.6, +30.6, +217.4, +43.5 ps    +62.8, +40.7, +219.5, +71.9 ps
south
port registers, lclk, SS / TT / FF       31.5 / 24.7 / 21.1 ps             41.1 / 26.6 / 19.6 ps
lclk insertion / skew at SS              334.1 / 66.4 ps                   301.1 / 71.0 ps
lclk at TT; at FF                        243.2 / 49.6; 192.9 / 40.6 ps     213.4 / 47.6; 166.2 / 38.5 ps
mclk0, mclk1, fclk at SS                 206.1 / 32.3, 236.8 / 49.7,       229.9 / 51.9, 236.0 / 41.7,
                                         120.6 / 3.7 ps                    118.8 / 4.1 ps
full load / idle at TT                   23.72 mW, 14.34%                  23.14 mW, 14.30%
static IR drop, VDD / VSS                1.78 / 1.79%                      1.78 / 1.79%
hold cells: shift, west, queue hop,      193, 26, 112, 648, 974; 1,953     182, 17, 215, 750, 775; 1,939
files, other; all
SLVT share of standard cells             4.5%                              5.6%
synthesized / placed cells               50,344 / 61,765                   50,558 / 61,663
=======================================  ================================  ================================

The lclk port registers moved to 41.1 ps of their clock's mean at SS,
inside the 45.0 ps limit by 3.9 ps. The insertion fell by 33 ps and the
skew rose by 4.6 ps, with reassembly and egress now the latest regions
(281.8 and 283.7 ps mean at SS against ingress at 242.7). Neither change
was traced to its cause. What went unchecked: the crossings' worst path
and the spread of the hold count between layouts were not examined.
