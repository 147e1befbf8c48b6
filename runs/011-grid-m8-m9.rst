=========================================
011: denser M8 and M9, flush restart RTL
=========================================

This run carries the RTL with the flush restart (review case M5), the
scan-enable repair, the ECO hold margin of 12 ps and M8 and M9 at 6.4 um (from
10.8 um), which puts two or three straps of each net under every 16 um pad.
The whole sign-off:

::

   SIGNOFF FAIL pawpaw_fdm (not signed off): 26 passed; failed: ir,
   electrical

=========================  ===============  ===============
item                       run 009          run 011
=========================  ===============  ===============
setup, SS                  +38.7 ps         +21.0 ps
hold, FF                   -2.5 ps          +12.1 ps
gatesim (24 items)         12 passed        24 passed
IR drop, VDD / VSS         7.83% / 8.86%    under 3% / 3.56%
placed cells               87,858           90,005
utilization                64.9%            65.5%
=========================  ===============  ===============

``gatesim`` now passes on the final netlist too, and every timing check
passes at every corner in both modes. Two checks failed:

- ``ir``: VSS 3.56% (24.9 mV) at ``u_queue1.u_hdr_sram_1``, the south-east
  corner, where the nearest VSS bumps stand about 25 um to the west. M7 at
  5.4 um and M8 and M9 at 5.2 um (spacing 1.0 um, which the layer's table
  allows for wide straps) follow in run 012.
- ``electrical``: 68 pins of the scan enable tree over the 320 ps slew limit
  at SS, up to 576 ps. The repair of that tree had used an ``HB1xp67`` delay
  cell, freed for hold repair, as a buffer with eight loads. The delay cells
  are now freed around hold repair alone, and the tree is kept once
  repaired.

The run wrote the first ``runs/signoff.csv``.
