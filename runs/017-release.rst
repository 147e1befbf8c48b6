===================================
017: release run from a fresh clone
===================================

Commit ``1acbf3a`` was cloned into a new folder beside the project, with
``build`` linked to an empty folder, and ``make signoff`` ran there as one
command: synthesis, the layout to GDS, the whole sign-off command, every own
check, the hand-off views, the region map and the hold cell report. It took
104 minutes on 8 threads, with other runs sharing the machine for part of
it. The layout equals run 016's, which the main work tree had built from the
same scripts: the same 2,696 hold cells in the same classes.

Sign-off
========

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    4 of 4 items passed, 89 s
   PASS  size         2 of 2 items passed, 103 s
   PASS  design       14 of 14 items passed, 114 s
   PASS  grid         7 of 7 items passed, 124 s
   PASS  structure    7 of 7 items passed, 130 s
   PASS  equiv        6 of 6 items passed, 373 s
   PASS  crossings    8 of 8 items passed, 408 s
   PASS  lvs          7 of 7 items passed, 535 s
   PASS  bench        18 of 18 items passed, 549 s
   PASS  rtl          6 of 6 items passed, 594 s
   PASS  parasitics   3 of 3 items passed, 904 s
   PASS  electrical   13 of 13 items passed, 904 s
   PASS  slack        36 of 36 items passed, 910 s
   PASS  corners      11 of 11 items passed, 910 s
   PASS  macros       11 of 11 items passed, 1034 s
   PASS  coverage     3 of 3 items passed, 1341 s
   PASS  power        6 of 6 items passed, 1626 s
   PASS  routing      6 of 6 items passed, 1666 s
   PASS  ir           2 of 2 items passed, 1926 s
   PASS  gatesim      24 of 24 items passed, 2011 s
   PASS  drc          3 of 3 items passed, 2056 s
   PASS  mutants      2 of 2 items passed, 2095 s
   PASS  exceptions   3 of 3 items passed, 2882 s
   PASS  constrained  19 of 19 items passed, 2883 s
   PASS  clocks       28 of 28 items passed, 2883 s
   PASS  sdc          25 of 25 items passed, 2887 s
   PASS  goals        2 of 2 items passed, 0 s
   FAIL  record       20 of 22 items passed, 0 s
           fail cell_area_um2: 13202, recorded as 13540 (within 271)
           fail wire_length_um: 7.5267e+05, recorded as 7.3724e+05 (within 1.47e+04)
   SIGNOFF FAIL pawpaw_fdm (not signed off): 28 passed; failed: record;
   not applicable: frozen, antenna, rebuilt, levels, faults

Every design check passed. The record check failed because
``runs/signoff.csv`` still held run 013's figures, and this layout has 2.5%
less cell area (fewer hold cells) and 2.1% more wire. The placement and
routing checks then ran again with ``--record`` on the same build (11
minutes), which renewed those four figures, and the file was committed
(``a2f85d5``). The clone was brought to that commit, whose other changes
since ``1acbf3a`` touch only documents, the clock check's test cases and
``tools/README.rst``, none an input of the build, and the release run of the
sign-off command followed on the same build:

::

   $ signoff run signoff/pawpaw_fdm.toml -j 8 -D bumps=build/layout/bumps.toml --release --out build/signoff_release
   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        36 of 36 items passed, 590 s
   PASS  electrical   13 of 13 items passed, 584 s
   PASS  gatesim      24 of 24 items passed, 2172 s
   PASS  ir           2 of 2 items passed, 2414 s
   PASS  clocks       28 of 28 items passed, 2757 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS pawpaw_fdm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

(Seven of the 29 lines are shown; the other 22 checks passed as above. The
run took 46 minutes.) This is the block's sign-off: the release bars on the
build that one clean ``make signoff`` made, with the record renewed from
that same build.

Timing by clock, from the sign-off's reports (worst slack in ps, SS setup
and FF hold, functional mode; shift mode meets with more):

=========  ========  ========
group      setup     hold
=========  ========  ========
lclk       +61.9     +14.1
mclk0      +318.9    +15.8
mclk1      +318.3    +15.1
fclk       +940.3    +19.3
crossings  +290.2
=========  ========  ========

Static IR drop 1.66% on VDD and 2.26% on VSS, both at the header file of
queue 1 in the south-east corner. Port registers sit within 25 ps of their
clock's mean arrival (mclk0 at SS, limit 62.5 ps). Power on the workload at
TT 105.3 mW, of which 68.2 mW register files.

Own checks
==========

All passed. ``check-clocks``, with the register files' clock pins as sinks
(the ``files`` column counts them)::

   slow corner, 6_final.def, parasitics: extracted from the routed wires of 85226 nets
   corner   group                         sinks  files      min     mean      max     skew
   slow     lclk ingress                   1706      0    269.4    273.0    277.6      8.2
   slow     lclk decode                     641      0    275.2    278.1    285.5     10.3
   slow     lclk reasm                     4423      0    267.3    271.0    276.3      9.0
   slow     lclk qw0                        727      6    273.7    281.2    306.4     32.7
   slow     lclk qw1                        727      6    269.6    275.6    294.2     24.6
   slow     lclk egress                    8781      0    266.7    272.3    276.9     10.1
   slow     lclk all regions              17005     12    266.7    272.8    306.4     39.6
   slow     mclk0                           845      6    152.3    157.7    190.5     38.2
   slow     mclk1                           845      6    150.7    154.5    178.2     27.6
   slow     fclk                            101      0     94.7     95.1     95.5      0.8
   fast corner, 6_final.def, parasitics: extracted from the routed wires of 85226 nets
   corner   group                         sinks  files      min     mean      max     skew
   fast     lclk ingress                   1706      0    159.5    164.1    170.1     10.6
   fast     lclk decode                     641      0    157.2    159.4    163.8      6.6
   fast     lclk reasm                     4423      0    149.5    156.7    161.7     12.2
   fast     lclk qw0                        727      6    154.7    161.7    180.9     26.3
   fast     lclk qw1                        727      6    156.1    160.4    172.7     16.5
   fast     lclk egress                    8781      0    149.7    154.5    158.8      9.1
   fast     lclk all regions              17005     12    149.5    156.7    180.9     31.5
   fast     mclk0                           845      6     84.8     87.2    107.2     22.4
   fast     mclk1                           845      6     81.3     84.6    103.1     21.9
   fast     fclk                            101      0     55.4     56.0     59.1      3.7
   typical corner, 6_final.def, parasitics: extracted from the routed wires of 85226 nets
   corner   group                         sinks  files      min     mean      max     skew
   typical  lclk ingress                   1706      0    199.3    203.1    208.6      9.3
   typical  lclk decode                     641      0    199.9    201.8    207.3      7.4
   typical  lclk reasm                     4423      0    191.4    197.4    202.3     10.9
   typical  lclk qw0                        727      6    197.1    204.1    225.4     28.3
   typical  lclk qw1                        727      6    197.1    201.3    215.6     18.5
   typical  lclk egress                    8781      0    191.7    196.5    200.6      8.9
   typical  lclk all regions              17005     12    191.4    198.1    225.4     34.0
   typical  mclk0                           845      6    109.7    112.1    137.1     27.4
   typical  mclk1                           845      6    105.7    109.2    129.7     24.0
   typical  fclk                            101      0     69.2     69.7     71.9      2.6

=======================  ===========================================================
check                    result
=======================  ===========================================================
``check-scan``           16 chains of 1,307, 1,308, 839 and 101 flops shift, SCAN PASS
``check-xprop``          no control output unknown after reset, on the RTL
``check-xprop-netlist``  64 of 64 flush-state starts pass on the final netlist
``check-cells``          2.3% SLVT of 83,768 standard cells, no SLVT flop or clock
                         cell, die 1.386:1, 63.8% of the core with register files
``check-power``          idle 3.88 mW over 37.01 mW on the workload, 10.48%
``region-map``           17,010 lclk sinks: 16,993 flops, 12 register files, 5 gates
``report-hold-cells``    56 shift, 1,724 functional, 916 register-file inputs,
                         2,696 in all (14.4% of the flops)
=======================  ===========================================================

The views (GDS, LEF, netlist, Liberty and SPEF at SS, FF and TT, SDC of
both modes) were written in the same run, the Liberty models now timed with
the extracted wires.

What failed or went unchecked
=============================

- ``make signoff`` ended with exit 2, on the stale record alone.
- The hold cells stay above the plan's budget (2,696 against about 1,900).
- The clock checks' failing cases and the four-state netlist case were not
  run on this build; they ran on run 014's and run 013's layouts.
- The Liberty models were not read back by a top-level timing run.
- The machine was shared during the run, so its 104 minutes are no measure
  of the flow's speed.
