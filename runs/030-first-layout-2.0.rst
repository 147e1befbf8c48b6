=====================================
030: first layout of release 2.0
=====================================

The first layout with release 2.0's two RTL changes from run 029: the north
output buffers select their mux from copies of the transfer flop and drive
their valid from a flop, and the west input register loads on every open
edge. The flow and its settings were release 1.2's, with the 20 ps port
margin.

Synthesis no longer relaxed the clock to the north select. Its estimate still
reads the north outputs 106 ps late, because it counts the whole clock tree
at the launching flop while the budget counts from the clock's mean arrival
(``FLOW-046`` names ``u_rsp_out.select[6]`` to ``cache_rsp_hdr[108]``). The
layout met it. 50,356 cells, 18,846 of them registers (run 029: 49,929 and
18,772), and 12,067 um2 of cells and register files, which is 54.0% of
release 1.2's core, so the outline stays.

Class report of the routed layout (``make build/layout/6_final.classes.rpt``,
ports without margin and without reconvergence credit)::

   west inputs                            165.3  link_rx_data[288] -> u_ingress.input_data[288]$_DFFE_PP_/D
   west outputs                            84.8  u_ingress.u_credit_m2s_rwd.credits[1]$_DFF_P_/QN -> link_crd_m2s_rwd[1]
   north inputs                            42.9  io_ready -> u_egress.u_io_out.out_valid$_DFF_P_/D
   north outputs                           -0.4  u_egress.u_data_out.entry[1][250]$_DFFE_PP_/QN -> cache_data[250]

The west input went from +35.8 to +165.3 ps: the data pins meet a delay cell
and the hold mux, and the valid pin drives one flop. The north output got
worse, and its path shows why::

   clkbuf_4_13__f__019628_/Y  222.0  (launch, late)     1088.7 - 900 = 188.7  (capture, early)
   clockgate$_537/GCLK        311.2  entry[1][250]/CLK
   entry[1][250]/QN           406.8  INVx1 454.6  AO22x1_SL 552.2 (165 ps slew, 15 fF)  BUFx2 632.2
   cache_data[250]            634.6 arrival, 634.3 required, slack -0.4

The budget's reference register (``u_data_out.entry[0][245]``) shares the
egress tree with this register down to ``clkbuf_4_13__f__019628_``, so the
flow's timing credits 33.3 ps of common path and saw the port met with the
20 ps margin taken off. The timing models carry no such credit. The cause is
the margin, not the new structure: the mux and output buffer are weak cells
on a long wire that the repair had no reason to mend.

Hold cells: 2,107 (151 shift, 426 west inputs, 439 queue write hop, 771
register-file inputs, 320 other), against 2,186 in run 029. The report first
stopped on a hold cell that drives ``mc0_data[113]`` directly, which it did
not classify; it now counts such a cell with the other functional ones.

Fix: the layout's port margin goes from 20 to 40 ps (``repair_port_margin``),
which covers the largest credit seen. Run 031 is the layout with it.

====================  =========  =========
figure                run 029    run 030
====================  =========  =========
flow setup / hold     +13.8 /    +13.0 /
(margins included)    +14.7 ps   +15.3 ps
west inputs (flat)    +35.8 ps   +165.3 ps
north outputs (flat)  +25.4 ps   -0.4 ps
north inputs (flat)   +95.9 ps   +42.9 ps
hold cells            2,186      2,107
standard-cell area    11,478     11,536 um2
====================  =========  =========
