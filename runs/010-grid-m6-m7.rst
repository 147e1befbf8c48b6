============================
010: denser M6 and M7 straps
============================

Run 009 missed static IR drop, 7.8% on VDD and 8.9% on VSS against 3%, worst
at the header files in the east corners. The sign-off counts each register
file at its Liberty power plus the specification's 2.5 mW, 68 mW in all,
drawn in two rows along the north and south edges, against 37 mW of cells.
Its current map around ``u_queue1.u_hdr_sram_0`` showed the load entering
through only three M6 to M7 connections (5.7 mA in the largest) and one M7
strap, and milliamperes running along M8 and M9:

::

   layers      connections  current   largest
   M5 - M6     18           14.4 mA   1.95 mA
   M6 - M7      3           12.8 mA   5.68 mA
   M7 - M8     36           13.6 mA   2.43 mA

M6 went from 10.8 to 5.4 um and M7 from 21.6 to 10.8 um. The layout routed
with no marker, setup at the end of the flow was +54 ps, and a sign-off run
of power and IR alone (``--only power,ir``) read:

=========  ==========  ==========
rail       run 009     run 010
=========  ==========  ==========
VDD        7.83%       4.04%
VSS        8.86%       5.84%
=========  ==========  ==========

The worst points stayed at the register files. Only power and IR were run on
this layout.
