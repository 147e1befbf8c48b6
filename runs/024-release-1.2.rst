====================
024: release 1.2
====================

A fresh clone of ``e740dc0`` with ``build`` linked to an empty folder, then
``make signoff``: synthesis, the whole layout, the sign-off command, every
own check, the views with their read-back, the region map and the two
reports. The layout is byte for byte that of run 023 (``6_final.def``,
sha256 ``0717948af574...``), as the flow runs at a fixed thread count. The
sign-off command in it::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        36 of 36 items passed, 456 s
   PASS  ir           2 of 2 items passed, 2335 s
   PASS  clocks       28 of 28 items passed, 2560 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   figures: ... synth_cells=50118 die_area_um2=23675 core_area_um2=22347 cell_area_um2=11375
            wire_length_um=6.5789e+05 power_mw=89.391 period_ns=1 setup_slack_ns=0.082197 hold_slack_ns=0.015105 ...
   SIGNOFF PASS pawpaw_fdm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Then the own checks on the same build, in the order ``make signoff`` runs
them: ``check-scan`` (``SCAN PASS: 16 chains``), ``check-xprop``,
``check-xprop-netlist`` (64 of 64 starts), ``check-clocks`` (no failure at
SS, FF or TT; lclk 310.6 / 56.2 ps at SS), ``check-cells`` (SLVT 2.1%, 58
spare groups, 696 cells, reach 20.46 um), ``check-power`` (13.81%,
21.12 mW), the views with the spare map, the region map, both reports (2,300
hold cells) and ``check-views-top`` (every corner within 5 ps, no negative
model slack, no port under 10 ps). ``make signoff`` exited 0 after 103 minutes.

Once its sign-off command had ended, the sign-off command with its release
bars ran on the same build, beside the own checks
(``signoff run signoff/pawpaw_fdm.toml -j 8 -D bumps=build/layout/bumps.toml
--release --out build/signoff_release``)::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        36 of 36 items passed, 584 s
   PASS  ir           2 of 2 items passed, 2095 s
   PASS  gatesim      24 of 24 items passed, 2364 s
   PASS  clocks       28 of 28 items passed, 3049 s
   PASS  constrained  19 of 19 items passed, 3049 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS pawpaw_fdm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

It exited 0 after 51 minutes, none open.

=================================  ====================  ====================
item                               run 021 (1.1)         run 024 (1.2)
=================================  ====================  ====================
synthesized cells                  53,770                50,118
placed standard cells              65,921                61,428 (696 spares)
die                                24,590 um2            23,675 um2
full-load power / idle             26.85 mW / 13.85%     21.12 mW / 13.81%
hold cells                         3,829                 2,300
lclk insertion / skew at SS        305.9 / 32.5 ps       310.6 / 56.2 ps
setup at SS / hold at FF           +51.8 / +14.9 ps      +82.2 / +15.1 ps
worst port slack, slow model       -1.7 ps               +74.1 ps
IR drop VDD / VSS                  1.71% / 1.82%         1.76% / 1.79%
=================================  ====================  ====================

Every figure equals run 023's, whose record holds the tables by unit, tree
part, region and edge.
