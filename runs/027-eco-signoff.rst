==================================
027: release 1.3 ECO and sign-off
==================================

The ECO stage of run 025 with the access strobe added to the status term
(``eco/change.tcl``) ran on release 1.2's rebuilt database (run 026) in
about 30 s. ``build/eco/layout/eco.rpt``::

   Spare groups
     term0      spare_9_2    at (169.0, 54.8) um
     term1      spare_8_1    at (152.4, 33.8) um
     decode     spare_2_0    at (46.3, 13.8) um
     merge      spare_1_0    at (28.7, 13.9) um
     repeater0  spare_5_1    at (95.7, 33.9) um
     repeater1  spare_5_0    at (95.2, 13.7) um
   Spare cells used: 28
   Nets touched: 57
   Nets by kind: rewired 8 new 28 tapped 21
   Layers changed: M2 M3 M4 M5 VIA12 VIA23 VIA34 VIA45
   Rule violations in the layout: 0

Each term takes seven cells of the group next to its handshake and a buffer
halfway: the long nets are 100.1 and 92.1 um (queue 0) and 83.1 and 70.1 um
(queue 1). The lclk reset is tapped on ``net3485``, the output of the
``INVx4`` of its tree beside the merge group (1.3 um away, active high). No
tapped net lost a shape of its old wire, and the 1.2 DEF and the ECO's DEF
differ in those 57 nets and in nothing else (components, pins, special nets
and every other net are equal as text). A rerun of the stage after a change
of its scripts that kept their function gave the same DEF (sha256
``fd70583a77fc...``).

New paths on extracted wires (``eco_timing.rpt``, setup at SS, hold at FF)::

   u_queue0.u_write.u_flush.answer[0] -> reg_rdata[3]   setup +351.0 ps   func_slow
   u_queue1.u_write.u_flush.own[0]    -> reg_rdata[4]   setup +365.5 ps   func_slow
   u_regs.reg_addr[3]                 -> reg_rdata[3]   setup +555.4 ps   under the 1.0 ns crossing bound
   u_lclk_reset.u_sync.stage2         -> reg_rdata[3]   hold  +100.0 ps   func_fast

The worst term path at SS: the handshake flop at 448.1 ps, four gates to
560.9 ps, the two ``BUFx2`` stages 76.1 and 132.5 ps with 147.3 and 142.3 ps
slew and 17.9 and 17.2 fF, the merge ``AO21x1`` 90.0 ps, D at 860.2 ps against
1,211.2 ps required. No pin is over its slew, capacitance or fanout limit.

The ECO configuration's sign-off (``signoff/pawpaw_fdm_eco.toml``, patched
testbench) passed every check but ``record``, which had no row for the new
configuration yet. The run with ``--record`` that followed, on the same
layout, gave::

   PASS  frozen       15 of 15 items passed
   PASS  equiv        6 of 6 items passed
   PASS  bench        18 of 18 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  goals        10 of 10 items passed, 0 s
   SIGNOFF PASS pawpaw_fdm_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

with the frozen figures ``cells_added``, ``cells_removed``, ``cells_resized``
and ``cells_moved`` all 0 and ``nets_rerouted`` 57, the count of nets that the
change touches. Every own check passed on the ECO layout (``make
eco-own-checks``): 16 chains shift, four-state on the patched RTL and on the
final netlist (64 of 64 starts), clocks per region at three corners,
``check-cells`` with 28 spares in use and the other 668 tied, power, the
views and their read-back. ``bench-read-gate`` passed and
``bench-read-gate-case`` failed as it must (``mc0: header ... is not
pending``).

Against release 1.2 (run 024, equal to run 026)
-----------------------------------------------

=====================================  ===================  ===================
item                                   run 024              run 027
=====================================  ===================  ===================
setup, worst, SS (func)                +82.2 ps             +81.9 ps
setup by endpoint clock, SS            lclk +82.2, mclk0    lclk +81.9, mclk0
                                       +360.3, mclk1        +359.7, mclk1
                                       +355.0, fclk +848.3  +355.2, fclk +848.3
hold, worst, FF                        +15.1 ps             +15.1 ps
setup, shift mode, SS                  +340.0 ps            +234.3 ps
                                       (reg_rdata[17])      (reg_rdata[4])
full-load / idle standard-cell power   21.12 / 2.92 mW      21.13 / 2.92 mW
idle / full load                       13.81%               13.81%
lclk insertion / skew, SS              310.6 / 56.2 ps      310.6 / 56.0 ps
mclk0, mclk1, fclk, SS                 210.9 / 32.2,        210.9 / 32.3,
                                       239.4 / 54.2,        239.5 / 54.3,
                                       101.6 / 6.3 ps       101.6 / 6.3 ps
static IR drop VDD / VSS               1.76% / 1.79%        1.76% / 1.79%
hold cells                             2,300                2,300
worst model slack, setup SS / hold FF  +74.1 (north) /      +74.1 (north) /
                                       +18.6 ps (west)      +18.6 ps (west)
spare cells free / in use              696 / 0              668 / 28
signal nets                            62,262               62,290
=====================================  ===================  ===================

The setup figures by endpoint clock group the sign-off's slack table
(``timing/func/SS/sta.tsv``) by the clock of the capturing register, with
paths between clocks apart. The worst lclk path is still the register bank's
``io_flits`` counter, 0.3 ps slower, since new wire now runs beside it. The
shift mode's worst path is the ``reg_addr`` crossing into the read data, now
through the decode and merge groups, with its 1.0 ns bound.
