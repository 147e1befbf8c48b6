=============================
020: idle ratio held by muxes
=============================

Run 018 left idle power at 17.1% of full load, and the idle power is all in
the parts that the clock plan keeps running. The plan holds the gating to the
ratio, so the registers whose gates were open least on the workload keep
their hold muxes: egress's H2D request and response FIFOs, its line headers
and its request and response output entries (``flow/gating_exceptions.txt``,
3,328 bits). Estimated from run 018's gate activity, each such bit adds about
1.2 uW at full load. Synthesis then gives 53,782 cells, 675 gates over 10,473
bits and 12,487 um2, and the outline was sized again at 54%: 477 rows of
3,341 sites, core 180.4 x 128.8 um, die 184.7 x 133.1 um (24,590 um2). The
flow cut the gates into 835 (831 on lclk), and the ungated branch took two
delay buffers and a ``BUFx6f``, 0.6 ps early of the gated mean.

``check-power``::

   idle, standard cells              2.792     0.888     0.037     3.717
   workload, standard cells         15.737    11.080     0.028    26.846
   idle / full-load standard-cell power: 13.85% (limit 15%)
   full-load standard-cell power: 26.85 mW (limit 31.5 mW)
   POWER PASS

``signoff run --only slack,electrical``: both pass, setup +47.0 ps and hold
+14.9 ps. ``make report-gate-enables``: region gates 480 to 601 ps, leaf gates
345 ps or more.

The sign-off's power and gate-level checks then stopped on the netlist: the
nets behind the two delay buffers carried the buffers' own names, which a flat
Verilog reader refuses. They were renamed and the layout rebuilt from the
clock tree stage, with the same slack and repairs. The whole sign-off command
on that layout, with ``--record``, renewed ``runs/signoff.csv``::

   PASS  slack        36 of 36 items passed, 513 s
   PASS  power        6 of 6 items passed, 1480 s
   PASS  ir           2 of 2 items passed, 2209 s
   PASS  goals        4 of 4 items passed, 0 s
   figures: ... synth_cells=53770 die_area_um2=24590 core_area_um2=23236 cell_area_um2=11852
            wire_length_um=6.4425e+05 power_mw=95.121 period_ns=1 setup_slack_ns=0.051794 hold_slack_ns=0.014886 ...
   SIGNOFF PASS pawpaw_fdm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every own check passed on it as well. ``check-clocks`` at SS: lclk 305.9 ps of
insertion and 32.5 ps of skew (273.4 to 305.9 ps over 17,005 sinks), mclk0
161.8 / 46.4, mclk1 197.0 / 56.8, fclk 112.4 / 8.1; deepest leaf tree 72.7 ps.

Hold cells rose to 3,829 (136 shift, 2,889 functional, 804 register-file
inputs), 20.4% of the flops. The functional ones sit mostly before the west
input flops (1,101), the queue write stage registers (867 and 582) and the
CXL.io output entries (151). A trial with ingress 30 ps early of the gated
mean (one delay buffer) took the input cells to 483 but gave 3,619 in all,
so the branch stays matched. This run is the release candidate.

=========================  ========  ========  ========
item                       run 017   run 018   run 020
=========================  ========  ========  ========
synthesized cells          70,732    50,146    53,782
gated bits / gates         0 / 0     13,801 /  10,473 /
                                     883       675
die (um2)                  27,121    23,668    24,590
full-load power            37.01 mW  21.87 mW  26.85 mW
idle power                 3.88 mW   3.74 mW   3.72 mW
idle / full load           10.48%    17.12%    13.85%
hold cells                 2,696     n/a       3,829
=========================  ========  ========  ========
