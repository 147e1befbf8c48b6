============================================
009: whole sign-off of the second routed run
============================================

Run 008's findings went into the flow: each register file's leaf buffer has
a name of its own, every switching port gets a buffer in the placement
stage, and hold repair may use the kit's HB delay cells, which the flow's
ban on weak cells had barred. The RTL was that of run 007. The flow ran from
synthesis to GDS in about six minutes, and the whole sign-off in 55 minutes.

::

   SIGNOFF FAIL pawpaw_fdm (not signed off): 24 passed; failed: gatesim,
   ir, slack, electrical, record

=======================  ===============  ===============
item                     run 008          run 009
=======================  ===============  ===============
hold buffers after tree  7,338            4,821
router markers           0                0
setup, SS (sign-off)     not reached      +38.7 ps
hold, FF (sign-off)      not reached      -2.5 ps, 2 endpoints
lclk insertion, skew     not reached      260 ps mean at SS, 48.6 ps
placed cells             not reached      87,858 (with 4,821 + 1,707 hold cells)
utilization              65%              64.9%
=======================  ===============  ===============

What failed, and what followed:

- ``slack``: ``mc1_ready`` to ``u_queue1.u_read.ready_seen`` missed hold by
  2.5 ps at FF, where the flow had read +5 ps. The last repair on extracted
  wires now aims at 12 ps.
- ``electrical``: 26 pins of the scan enable tree had slews up to 416 ps
  against 320 ps at SS. ``scan_en`` is a constant in both modes, so no
  repair saw its net. The placement stage repairs it with the constant
  lifted.
- ``gatesim``: the synthesized netlist passed every run from random starts;
  the final netlist failed every run from its first seed (``M2S Req credits
  41 exceed the grant of 40`` at 52 ns). A random-start sweep of the RTL
  traced it to the flush handshake, which kept an arbitrary power-up state;
  the RTL was changed (review case M5).
- ``ir``: 7.8% on VDD and 8.9% on VSS against 3%, worst at the header files
  in the east corners. The register files count 68 mW of the 105 mW. The
  grid was made denser (runs 010 and 011).
- ``record``: no row in ``runs/signoff.csv`` yet; the next whole run records
  one.

Passed: lock, design, placement, size, structure, grid, crossings, rtl,
coverage (100% of lines and branches), lvs, equiv, parasitics, corners,
bench, macros, routing, power, drc (no marker beyond those of a stock
block), mutants (30 of 30 and 20 of 20), exceptions, clocks, constrained,
sdc and goals (4.0 lclk per flit).
