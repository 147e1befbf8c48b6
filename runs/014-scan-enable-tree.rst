=============================================
014: scan enable tree, chains by clock branch
=============================================

Run 013 left one sign-off item open: 70 scan enable pins over the 320 ps
slew limit at SS (worst 346 ps). Three repairs of the tree that placement's
repair had built had missed, because that tree was sized on placement
estimates and the clock tree and some 8,400 hold cells then spread its
loads. Run 013 also had 8,396 hold cells, 5,766 of them on shift paths, and
its hold paths before repair showed why: 978 of the failing scan inputs
were fed from a flop of another clock branch, and only 4 from one of the
same branch.

This run changes four things, each in the plan:

- The scan enable gets a tree of its own design (``flow/scan_enable.tcl``):
  leaves over placement clusters of at most 24 loads, eight-way levels
  above, every buffer sized to 160 ps at placement. It is built at placement
  and again at global route, once the hold cells stand, and the ECO stage
  checks it on extracted wires.
- Chains are stitched branch by branch, in a serpentine within each branch.
- The tree builder's buffer ahead of the ungated branch goes, and the branch
  buffer takes the size that best matches the gated flops' mean arrival.
- The register files' clock pins are fed from the net of their branch that
  lands them nearest the flops' mean, found by trial.

The outline is now fixed at the freeze's 502 rows of 3,511 sites.

::

   scan enable tree: 897 buffers, worst load slew 155.9 ps against a target of 160.0 ps
   ungated branch buffer BUFx4_ASAP7_75t_R    ingress mean arrival +33.9 ps from the gated flops'
   ungated branch buffer BUFx12f_ASAP7_75t_L, offset -0.0 ps
   scan enable tree on extracted wires: 897 nets, worst load slew 163.2 ps, limit 320.0 ps

``signoff run --only slack,electrical`` on the routed layout::

   FAIL  electrical   13 of 15 items passed, 588 s
           fail pending/slew/func/SS: nothing fails under the pending row
           pawpaw_fdm:electrical:slew/func/SS: remove the row
   PASS  slack        36 of 36 items passed, 590 s
   figures: period_ns=1 setup_slack_ns=0.047789 hold_slack_ns=0.005724

The only electrical failures were the two pending rows of the scan enable
slew, which no longer fail, so both rows were removed.

=============================================  ========  ========
item                                           run 013   run 014
=============================================  ========  ========
scan enable slew, SS (worst pin)               346 ps    210 ps
setup, SS                                      +42.4 ps  +47.8 ps
hold, FF                                       +11.5 ps  +5.7 ps
hold cells, scan shift                         5,766     1,281
hold cells, functional                         1,858     2,841
hold cells, register-file inputs               772       653
hold cells, all                                8,396     4,775
=============================================  ========  ========

The shift class fell, but 1,281 cells remained on shift paths between flops
of one branch and different leaves. The functional class rose: about a
thousand input ports fail hold into their first flop by some 15 ps at FF
before repair, in this run and in run 013, and each took two or three hold
buffers. Both led to run 015 and run 016. The register-file clock pins were
not measured here by the clock check.
