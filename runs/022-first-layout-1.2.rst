==================================
022: first layout of release 1.2
==================================

Release 1.2 first takes out the idle-ratio exceptions and adds the gates that
cut idle power at its cause, with release 1.1's clock tree settings, so that
the ratio is measured before any hold or port work (review finding W1).
Synthesis gates every register that loads under one enable, the five egress
registers of ``flow/gating_exceptions.txt`` included, and the register
bank's counters, which now load only on their events: 909 gates over 14,217
bits and 50,130 cells (run 021: 675 over 10,473, 53,782). Each channel's
read side runs behind its new root gate. The outline was sized again at 54%
of the 12,064 um2 that the floorplan stage prints: 468 rows of 3,275 sites,
core 176.9 x 126.4 um, die 181.2 x 130.7 um (23,675 um2). The ungated branch
took one delay buffer and a ``BUFx4``, 1.0 ps from the gated mean at
placement, since the register bank's flops now arrive with the gated ones.

``check-power`` (the gate-level model needs ``-ftaskify-all-forked`` from
here on, see below)::

   by unit and clock tree part    cells      idle  workload  (mW)
   u_ingress                       4771     1.332     3.422
   u_queue0                        5916     0.127     1.108
   u_queue1                        5960     0.131     1.174
   u_egress                       22366     0.006     5.030
   u_reg_bank                      2249     0.124     0.168
   lclk trunk                         5     0.029     0.029
   lclk ingress branch               89     0.869     0.869
   lclk register block gates         26     0.017     0.028
   mclk0 tree                        71     0.166     0.232
   mclk1 tree                        80     0.174     0.254
   standard cells                129335     3.052    21.360
   idle / full-load standard-cell power: 14.29% (limit 15%)
   full-load standard-cell power: 21.36 mW (limit 23 mW)
   POWER PASS

Against run 021 the egress registers took 4.2 mW off full load and the
register bank's gates 0.48 mW off idle, while the read-side gates took only
0.07 mW off the mclk trees and 0.04 mW off the queues' flops, less than the
0.35 mW planned: most of a read side's idle clock power is in its ungated
branch and the register files' read clocks. The ratio is 14.29%, under the
target but over the plan's aim of 14%, before the tree cuts of run 023 (the
other rows are in ``doc/plan.rst``, Idle power).

Hold cells (``make report-hold-cells``)::

   scan shift, to a scan input                                shift         103
   west inputs, from a west-edge input port to its flop       functional    555
   queue write hop, to a data input of u_queue*.u_write       functional   1605
   register-file inputs, to a register file pin               functional    735
   other functional, to a data input                          functional    224
   all                                                                     3222, 17.2% of 18772 flops

The flow's last repair left setup at +39.6 ps and hold at +14.7 ps. The
power check's model first stopped in Verilator 5.046 with an internal error
(``V3Localize.cpp:210: AstVarRef not under function``) at the bench's forked
lclk generator. Reduced by bisection, it needs nine or more clock gates
straight on a traced clock that a forked process drives: the register bank's
26 gates on the ungated branch brought release 1.2 there. The option
``-ftaskify-all-forked`` turns each forked process into a task and avoids
it; on release 1.1's netlist the idle and workload activity files are byte
for byte those without it.
