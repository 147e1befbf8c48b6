==============================
016: delay cells at the inputs
==============================

Run 015 showed that most of the functional hold cells stood between input
ports and their first flops. The constraints give every input a minimum
delay of 0 at the mean arrival of its clock, and the input flops, at the
west edge and far from the root cluster, are clocked at about that mean, so
the 10 ps hold uncertainty and the flop's hold time left each input some
15 ps short at FF. Placement buffered each input with a ``BUFx2``, and hold
repair then added two or three buffers behind it.

Placement now buffers each input with an ``HB4xp67`` delay cell (34 to
48 ps at FF against 13 to 19 ps for ``BUFx2``), which the inputs' setup
budgets (at least 500 ps left) easily carry. The failing ends before hold
repair at the clock tree stage fell from about 1,600 to 552, nearly all of
them register-file inputs, which need about 50 ps of hold.

The same run also fixed the register-file clock feed. A first version of
the trial feeding (run 015's layout) had taken the net straight behind the
queue 1 write gate for one file and made the whole qw1 branch 95 ps later,
which showed as 1,248 hold misses from reassembly into queue 1 before
repair. Nets next to a gate or a root are no longer tried, and a trial is
charged for any delay it adds to the branch's latest flop.

``signoff run --only slack,electrical`` on this layout::

   PASS  electrical   13 of 13 items passed, 568 s
   PASS  slack        36 of 36 items passed, 571 s
   figures: period_ns=1 setup_slack_ns=0.061893 hold_slack_ns=0.014138

``make report-hold-cells``::

   scan shift, to a scan input (shift mode)         56
   functional, to a data input (functional mode)   1724
   register-file inputs (functional mode)           916
   all                                            2696, 14.4% of 18772 flops

=============================================  ========  ========  ========
item                                           run 013   run 014   run 016
=============================================  ========  ========  ========
setup, SS                                      +42.4 ps  +47.8 ps  +61.9 ps
hold, FF                                       +11.5 ps  +5.7 ps   +14.1 ps
hold cells, all                                8,396     4,775     2,696
=============================================  ========  ========  ========

The hold cells stay above the plan's budget of about 1,900 (10% of the
flops). Of the functional ones, most are added at global route (about 900)
and in the ECO stage (about 700), where the placement's hold slack shrinks
on the routed estimates and the ECO aims for 12 ps: short flop-to-flop paths
with one or two gates have little more delay than the 10 ps uncertainty
and a hold time. A setup repair limited to failing paths was tried on top
of this run and changed the count by under 2% (1,028 against 1,051 at the
clock tree stage, 917 against 933 at global route), so it was not kept.
The register-file inputs took more cells than in run 015 (916 against
708), which has not been traced.
