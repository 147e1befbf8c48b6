===========================================
012: denser upper grid, kept scan enable tree
===========================================

The layout of run 011 with M7 at 5.4 um, M8 and M9 at 5.2 um (1.6 um straps,
1.0 um apart), the HB delay cells freed around hold repair alone and the
scan enable tree kept (``dont_touch``) once repaired. The RTL is that of the
freeze, commit ``bd7b35b``. The flow ran from synthesis to the GDS in about
six minutes and routed with no marker; the whole sign-off took about an
hour and recorded ``runs/signoff.csv``.

Sign-off
========

::

   PASS  slack        36 of 36 items passed
   FAIL  electrical   11 of 13 items passed
           fail slew/func/SS: 68 pins over; worst
             u_regs.u_reset_flags.stage1[1]$_DFF_P_/SE 0.3613 ns (at most 0.32)
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
           note: 35449 markers lie in 13 rules that stock blocks break too
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF FAIL pawpaw_fdm (not signed off): 27 passed; failed: electrical

The scan enable rows were added to ``signoff/pending`` after this run had
started, so it gives FAIL where a run with them gives OPEN.

=========================  ===============  ===============
item                       run 011          run 012
=========================  ===============  ===============
setup, SS, worst group     +21.0 ps         +94.4 ps (lclk)
hold, FF                   +12.1 ps         +11.0 ps (lclk)
IR drop, VDD / VSS         under 3% / 3.56% 1.66% / 2.26%
scan enable slew, SS       576 ps           361 ps
placed standard cells      90,005           89,039
hold cells                 about 8,500      about 8,400
=========================  ===============  ===============

Own checks on the same database
===============================

``make check-clocks``, extracted, at SS (insertion from the pin, in ps):

::

   group               sinks      min     mean      max     skew
   lclk ingress         1706    283.7    287.7    292.8      9.1
   lclk decode           641    255.7    259.3    263.3      7.6
   lclk reasm           4423    251.7    258.4    263.4     11.7
   lclk qw0              721    253.0    261.7    275.6     22.6
   lclk qw1              721    253.0    259.7    267.4     14.5
   lclk egress          8781    249.9    260.0    266.4     16.4
   lclk all regions    16993    249.9    262.4    292.8     42.9
   mclk0                 839    134.5    136.8    147.3     12.7
   mclk1                 839    147.0    149.8    155.2      8.2
   fclk                  101     90.6     91.0     92.7      2.1

At FF the lclk maximum is 169.9 ps and the skew over all regions 27.0 ps, at
TT 214.2 and 32.5 ps. The ungated ingress branch arrives about 25 ps after
the gated regions at SS. One mclk1 register file's read clock arrives 75 ps
before the other five (72.8 against 147 to 167 ps); the register files are
reported apart and held to no target.

``make check-power``: idle standard-cell power 3.79 mW against 37.27 mW on
the workload at TT, 10.2% (limit 15%); the clock tree is 38.5% of the idle
figure. ``make check-cells``: 1.9% SLVT, no SLVT flop or clock cell, die
1.386:1, core 1.399:1, all link pins on the short west edge. ``make
check-scan``: 16 of 16 chains shift both patterns. ``make check-xprop``: no
control output unknown after any reset, on the RTL.

What stays open
===============

The scan enable tree is repaired on placement estimates, before the clock
tree and the hold cells spread the rows, and 68 of its pins still exceed
the slew limit at SS on the routed wires. The next step is to repair it
again in the ECO stage on extracted wires, with its constant lifted.
