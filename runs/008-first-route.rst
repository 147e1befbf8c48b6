=======================================
008: first pass through routing and GDS
=======================================

The placement of run 007 went through the new stages for the first time:
the lclk root cluster and clock trees, repair after the tree in both modes,
global and detailed routing on M2 to M7, repair on extracted wires, fillers
and the GDS merge. A whole sign-off run followed on the result.

Routing
=======

The first detailed route ended with 2,210 markers after 11 rounds, and the
router stopped improving after the fifth. Every marker lay within 0.1 um of
a register file's pin edge:

::

   Metal Spacing  M4   1,150   (650 between signal nets)
   EndOfLine      M4     374
   EolKeepOut     M4     341
   Short          M4     150   (signal against the file's own VDD and VSS)
   Corner Spacing M4     156

The routed nets showed why. The router reached most of the 24 nm pins with
a V4 via from M5 and an M5 stub 180 nm long, while the pins stand 144 nm
apart, so the stubs of neighbouring pins overlapped, and the via's M4 pad
reached the file's supply rail 24 nm inside the pin. A V4 keep-out in a band
of 60 nm on each side of every pin edge, set in the macro stage so that the
global route sees it too, left the router no way in but along M4 from
outside. Detailed routing then closed with no marker in 35 s. A second try
that also blocked M5 over the band closed as well, but takes M5 tracks from
the channels, so only the cut layer is blocked.

Sign-off
========

The run was stopped after 40 minutes, with the timing audits of the slow
corner still running, once its other results were in. What it found:

- ``rtl``, ``equiv``, ``structure``, ``crossings``, ``power``, ``ir`` and
  the final netlist's ``gatesim`` could not read the netlist: each register
  file's new leaf buffer had the same name as its net. The buffer is now
  named ``..._leaf_buffer``.
- ``parasitics``: the same 24 nets had no parasitics, for the same reason.
- ``electrical``: 2,060 ports met logic with no buffer between. The
  placement stage now runs ``buffer_ports``.
- ``gatesim`` on the synthesized netlist: every run failed from random
  start states and from all ones, at 1.011 ns, with a valid high before the
  reset had passed the synchronizer. The interface now says that outputs are
  undefined until the third edge after a reset pin falls at power-up, and
  the bench follows it.
- Passed: ``lock``, ``design``, ``placement``, ``size``, ``grid``,
  ``macros``, ``lvs``, ``bench``, ``coverage``, ``corners``, ``slack`` (36
  of 36 items), ``routing`` (6 of 6), ``drc`` (3 of 3) and ``mutants``.

=======================  ==================
item                     run 008
=======================  ==================
hold buffers, tree       7,338 (5 ps margin)
router markers           2,210, then 0
setup after ECO, flow    +22.0 ps
hold after ECO, flow     +6.4 ps
placed area              16,720 um2, 65%
=======================  ==================
