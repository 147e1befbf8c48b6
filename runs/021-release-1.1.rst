========================
021: release 1.1
========================

A fresh clone of ``525d653`` with ``build`` linked to an empty folder, then
``make signoff``: synthesis, the whole layout, the sign-off command, every
own check, the views with their read-back, the region map and the two
reports. The layout is byte for byte that of run 020 (``6_final.def``, sha256
``5e262440d6d3...``), as the flow runs at a fixed thread count. The sign-off
command in it::

   PASS  slack        36 of 36 items passed, 644 s
   PASS  ir           2 of 2 items passed, 2304 s
   PASS  clocks       28 of 28 items passed, 2731 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   figures: ... synth_cells=53770 die_area_um2=24590 core_area_um2=23236 cell_area_um2=11852
            wire_length_um=6.4425e+05 power_mw=95.121 period_ns=1 setup_slack_ns=0.051794 hold_slack_ns=0.014886 ...
   SIGNOFF PASS pawpaw_fdm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Then the own checks on the same build, in the order ``make signoff`` runs
them: ``check-scan`` (``SCAN PASS: 16 chains``), ``check-xprop``,
``check-xprop-netlist`` (64 of 64 starts), ``check-clocks`` (no failure at
SS, FF or TT), ``check-cells`` (SLVT 1.7% of 65,921 cells), ``check-power``
(13.85%, 26.85 mW), the views, the region map, both reports and
``check-views-top`` (every corner within 5 ps). ``make signoff`` exited 0
after 111 minutes.

=================================  ====================  ====================
item                               run 017 (1.0)         run 021 (1.1)
=================================  ====================  ====================
synthesized cells                  70,720                53,770
gated bits / leaf gates            0 / 0                 10,473 / 835
placed standard cells              83,768                65,921
hold cells (shift / functional /   2,696 (56 / 1,724 /   3,829 (136 / 2,889 /
register-file inputs)              916)                  804)
standard-cell area                 13,202 um2            11,852 um2
die                                193.9 x 139.9 um      184.7 x 133.1 um
                                   (27,121 um2)          (24,590 um2)
routed utilization                 64.2%                 65.2%
setup / hold lclk (SS / FF)        +61.9 / +14.1 ps      +51.8 / +14.9 ps
setup / hold mclk0                 +318.9 / +15.8 ps     +283.2 / +16.9 ps
setup / hold mclk1                 +318.3 / +15.1 ps     +308.0 / +16.5 ps
setup / hold fclk                  +940.3 / +19.3 ps     +946.5 / +15.5 ps
crossings                          +290.2 ps             +285.8 ps
TNS                                0                     0
region-gate enable slack, SS       not reported          480 to 601 ps
leaf-gate enable slack, SS         none                  345 ps or more
lclk insertion / skew, SS          306.4 / 39.6 ps       305.9 / 32.5 ps
lclk insertion / skew, FF          180.9 / 31.5 ps       174.8 / 28.1 ps
lclk insertion / skew, TT          225.4 / 34.0 ps       220.2 / 28.2 ps
mclk0, mclk1, fclk at SS           190.5 / 38.2,         161.8 / 46.4,
                                   178.2 / 27.6,         197.0 / 56.8,
                                   95.5 / 0.8 ps         112.4 / 8.1 ps
deepest leaf tree, SS              none                  72.7 ps
full-load / idle power, TT         37.01 / 3.88 mW       26.85 / 3.72 mW
idle / full load                   10.48%                13.85%
IR drop VDD / VSS                  1.66 / 2.26%          1.71 / 1.82%
SLVT share                         2.3%                  1.7%
=================================  ====================  ====================

The lclk regions at SS (``check-clocks``, min / mean / max / skew in ps)::

   slow     lclk ingress                   1706      0    281.2    287.4    300.8     19.5
   slow     lclk decode                     641      0    274.6    285.1    292.0     17.4
   slow     lclk reasm                     4423      0    273.7    288.8    301.9     28.2
   slow     lclk qw0                        727      6    281.8    296.7    305.9     24.1
   slow     lclk qw1                        727      6    283.2    291.3    297.5     14.3
   slow     lclk egress                    8781      0    273.4    287.6    300.8     27.4
   slow     lclk all regions              17005     12    273.4    288.4    305.9     32.5

The sign-off command with its release bars on the same build (46
minutes)::

   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS pawpaw_fdm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every own check's failing case that reads the layout was then run on this
build (the clock, region-map, cells, scan, four-state netlist, views and
power cases), and each failed for its own reason, as it had on run 020's
identical build. The four-state netlist case first failed there for a wrong
one, since its sed script expected the flop's pins in 1.0's order; it was
mended (``518f82a``) and the mended script is the one run here. The RTL cases
(``check-xprop-case``, ``bench-latency-case``, ``bench-powerup-case``) and
the floorplan case run in CI: 12 passed, 0 failed, 11 min 42 s on a clean
clone with an empty home folder.
