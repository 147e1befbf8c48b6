============================
007: queue with zeroed flags
============================

The queue flush handshake gained a zeroed flag on each side (commit
``6a0fa48``), which adds two synchronized wires and a small state machine per
side and queue. The design was synthesized again and placed from scratch
with the same floorplan rules and constraints (``make layout``).

=======================  ===============  ===============
item                     run 006          run 007
=======================  ===============  ===============
synthesized cells        70,289           70,744
flops                    18,752           18,772
SLVT share               5.2%             5.5%
die                      194.5 x 140.1    193.9 x 139.9
lclk WNS, func           54.0 ps          71.0 ps
mclk0 WNS, func          279.7 ps         259.2 ps
mclk1 WNS, func          276.6 ps         242.3 ps
fclk WNS, func           932.8 ps         879.9 ps
crossings WNS            283.2 ps         278.0 ps
lclk WNS, shift          4,603 ps         4,572 ps
hold WNS, ideal          -11.2 ps         -11.2 ps
global route             0 overflow       0 overflow
placed area              15,912 um2       15,913 um2
=======================  ===============  ===============

Timing, area and congestion stay where they were, and every group still
meets setup at the slow corner in both modes with ideal clocks. The longest
lclk chains grew to 1,308 flops and the mclk chains to 839. Nothing after
placement was run.
