=========================================
023: hold cells, port margin, spare cells
=========================================

On run 022's netlist the hold work followed the straight paths of the plan
(Hold cells): ingress set ahead of the gated mean, the queue write regions
and their register files moved ahead, and then slot decode with them. Every
layout stage repairs the ports against their budgets less 20 ps, and the
spare groups go in before the placement's detailed placement. The hold count
turned out to move by a few hundred cells with small changes of the trees,
since the ingress offset is chosen from a placement estimate at SS, and
these layouts (same netlist, full flow each) decided the settings:

=====  ===========================================  ============  ======  ======  ======  ======  =====
run    settings                                     ingress at    hold    west    queue   CXL.io  WNS
                                                    placement     cells   inputs  write   entries (ps)
=====  ===========================================  ============  ======  ======  ======  ======  =====
a      ingress -30, queue writes early, no spares   -34.4 ps      2,094   17      253     351     37.9
b      as a, with spares                            -35.6 ps      2,691   120     338     725     58.3
c      b with slot decode early                     -35.6 ps      2,743   354     357     865     18.4
d      c with ingress -20                           -9.7 ps       2,582   962     371     247     19.5
e      b with the CXL.io entries one buffer up      -35.6 ps      4,303   320     297     1,593   27.8
f      c, delay buffer in RVT or LVT, ingress -25   -18.7 ps      2,746   976     361     393     49.6
g      f with ingress -15                           -13.4 ps      2,300   597     385     306     66.7
=====  ===========================================  ============  ======  ======  ======  ======  =====

The ingress column is the branch's offset from the gated mean at placement,
the hold columns are the cells before each group of flops, and WNS is the
flow's last repair with the port margin. Layout a met the budget but had no
spares. With ingress far ahead (b, c) the CXL.io output entries, which take
the header stage's beats through one inverter and sit one leaf gate deep in
egress, needed up to 865 cells; taking their gates one buffer up (e) skewed
the entries against each other and more than doubled the count, so it was
dropped. With ingress only a little ahead (d, f) the input cells came back.
Layout g is the committed flow: ingress -15 ps with one ``BUFx4`` (LVT) delay
buffer and a ``BUFx6f``, slot decode and the queue writes 30 ps ahead. Its
placement estimate does not match a and f well, which is why the count
stands at the budget rather than under it.

The whole sign-off command on layout g, with ``--record`` to renew
``runs/signoff.csv`` (the run without it, on the same layout, passed every
check but ``record``, whose figures were still release 1.1's)::

   PASS  structure    7 of 7 items passed, 96 s
   PASS  equiv        6 of 6 items passed, 322 s
   PASS  slack        36 of 36 items passed, 771 s
   PASS  power        6 of 6 items passed, 2162 s
   PASS  ir           2 of 2 items passed, 2626 s
   PASS  gatesim      24 of 24 items passed, 2683 s
   PASS  clocks       28 of 28 items passed, 2798 s
   PASS  constrained  19 of 19 items passed, 2799 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   figures: ... synth_cells=50118 die_area_um2=23675 core_area_um2=22347 cell_area_um2=11375
            wire_length_um=6.5789e+05 power_mw=89.391 period_ns=1 setup_slack_ns=0.082197 hold_slack_ns=0.015105 ...
   SIGNOFF PASS pawpaw_fdm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

It took 47 minutes. The clock check's port skew puts every port register
within 45.2 ps of its clock's mean, inside 5% of the period; the static IR
drop is 1.76% on VDD and 1.79% on VSS.

Every own check passed on it: ``check-scan`` (16 chains), ``check-xprop``,
``check-xprop-netlist`` (64 of 64 starts), ``check-clocks`` at SS, FF and
TT, ``check-cells`` (SLVT 2.1%, 58 spare groups, reach 20.46 um),
``check-power`` (13.81%, 21.12 mW), the views, the region map, both reports
and ``check-views-top`` (every corner within 5 ps, no negative model slack,
no port under 10 ps). Each check's failing cases failed on this build for
their own reasons: the nine clock cases and three region-map cases, the cell
and spare cases, ``check-power-case``, ``check-power-full-case`` and
``check-power-rows-case``, ``check-views-top-case`` and
``check-views-top-slack-case`` (io_valid's arc 146.8 ps slower, -29.5 ps), and
the bench and four-state cases. ``check-clocks`` first failed on the 58 spare
flops, whose tied clocks reach no pin; they are now left out by name, and
``check-cells`` fails on a clocked one.

``check-power`` by unit and clock tree part::

   by unit and clock tree part    cells      idle  workload  (mW)
   u_ingress                       4808     1.324     3.438
   u_decode                        1108     0.001     1.018
   u_reasm                        15378     0.005     3.221
   u_queue0                        5236     0.124     1.102
   u_queue1                        5406     0.129     1.178
   u_egress                       22759     0.012     5.270
   u_regs                           415     0.031     0.031
   u_reg_bank                      2141     0.128     0.170
   register files                    12    27.371    38.023
   other                           2161     0.012     0.218
   lclk trunk                         1     0.014     0.014
   lclk root cluster                  6     0.012     0.019
   lclk ingress branch               90     0.752     0.752
   lclk register block gates         28     0.017     0.029
   lclk decode gate tree             52     0.000     0.253
   lclk reasm gate tree             601     0.002     1.068
   lclk qw0 gate tree                46     0.000     0.204
   lclk qw1 gate tree                46     0.000     0.204
   lclk egress gate tree            998     0.003     2.422
   mclk0 tree                        70     0.166     0.254
   mclk1 tree                        69     0.163     0.238
   fclk tree                          9     0.021     0.021
   standard cells                127873     2.916    21.124
   idle / full-load standard-cell power: 13.81% (limit 15%)
   full-load standard-cell power: 21.12 mW (limit 23 mW)
   POWER PASS

The activity files leave 638 pins unannotated, 58 times the eleven open
outputs of a spare group. Against run 021:

=================================  ======================  ======================
item                               run 021 (1.1)           run 023 (1.2)
=================================  ======================  ======================
synthesized cells                  53,782                  50,130
gated bits / gates                 10,473 / 675            14,217 / 909
hold muxes kept for the ratio      3,328 bits              none
hold muxes kept for enable slack   none                    none (ingress has none)
placed standard cells              65,921                  61,428
spare cells                        none                    696 in 58 groups
hold cells                         3,829                   2,300
  shift / west inputs              136 / 1,147             161 / 597
  queue write hop / register files 1,449 / 804             385 / 769
  other functional                 293                     388
idle power                         3.72 mW                 2.92 mW
full-load power                    26.85 mW                21.12 mW
idle / full load                   13.85%                  13.81%
lclk ingress, SS mean/max/skew     287.4 / 300.8 / 19.5    281.2 / 285.6 / 17.9
lclk register block                (in ingress)            278.0 / 288.0 / 20.5
lclk decode                        285.1 / 292.0 / 17.4    264.8 / 273.3 / 16.8
lclk reasm                         288.8 / 301.9 / 28.2    293.6 / 310.6 / 35.3
lclk qw0                           296.7 / 305.9 / 24.1    266.0 / 280.1 / 24.0
lclk qw1                           291.3 / 297.5 / 14.3    266.4 / 286.1 / 31.7
lclk egress                        287.6 / 300.8 / 27.4    297.1 / 308.5 / 34.1
lclk all regions                   288.4 / 305.9 / 32.5    290.7 / 310.6 / 56.2
mclk0, mclk1, fclk at SS           161.8 / 46.4, 197.0 /   210.9 / 32.2, 239.4 /
(max / skew)                       56.8, 112.4 / 8.1       54.2, 101.6 / 6.3
setup at SS: lclk, mclk0, mclk1,   +51.8, +283.2, +308.0,  +82.2, +303.5, +295.5,
fclk, crossings (TNS 0)            +946.5, +285.8 ps       +951.4, +340.0 ps
hold at FF: lclk, mclk0, mclk1,    +14.9, +16.9, +16.5,    +15.1, +15.7, +15.7,
fclk                               +15.5 ps                +15.1 ps
region gate enables, SS            480 to 601 ps           497 to 606 ps
leaf gate enables, SS              345 ps or more          415.9 ps or more
read gate enables, SS              (none)                  510.2, 637.3 ps
worst model slack at SS, setup     -1.7 ps (north)         +74.1 ps (north)
  west / east / south              53.0 / 254.5 / 118.5    96.2 / 258.9 / 128.6
worst model slack at FF, hold      19.5 ps (south)         18.6 ps (west)
IR drop VDD / VSS                  1.71% / 1.82%           1.76% / 1.79%
die                                184.7 x 133.1 um,       181.2 x 130.7 um,
                                   24,590 um2              23,675 um2
=================================  ======================  ======================

Not checked here: the sign-off's bench runs the testbench without the RTL's
assertions, so ``idle_when_shut`` on the read-side gate runs only in the
four-state checks; the read-side gate's enable without its reset term still
passes the bench (tried by hand, not one of the drawn mutants).
