============================
001: first full placement
============================

The first netlist with every unit in it (72,352 cells, 18,721 flops, 13,954 um2
with the register files, sha256 ``32d26417a25e``) went through the whole layout
flow to placement with timing repair at the slow corner. The floorplan is the
planned one: a core of 190.19 x 135.81 um at 54.0% starting utilization, each
channel's six register files in three back-to-back pairs along the north or
south edge with 10 um channels, and the pins on the edges of their interfaces.

The committed constraints then bounded the four reset pins with
``set_max_delay`` but gave them no input delay, so the stitch stage's
``check_setup`` stopped on four unconstrained endpoints
(``u_*_reset.u_sync.stage1/D``), as it should. The run used a copy of the
constraints with ``set_input_delay 0`` on each reset pin against its own clock,
and nothing else changed.

Placed timing, ideal clocks, estimated wires::

   func   lclk             61.2         0.0        0
   func   mclk0           275.1         0.0        0
   func   mclk1           259.2         0.0        0
   func   fclk            935.1         0.0        0
   func   path delay      266.5         0.0        0
   shift  lclk           4577.0         0.0        0

======================  ===============  ==========================
item                    plan or target   run 001
======================  ===============  ==========================
cells                   50,000           72,352
flops                   12,000           18,721
core                    166 x 119 um     190 x 136 um
lclk WNS                -50 ps or more   +61.2 ps
utilization, placed                      62%
global route overflow   0                0, 3.4% of the die over 100%
======================  ===============  ==========================

The worst lclk paths are logic, not wire: 22 to 27 gates and about 700 ps of
logic each, in the decode bases from ``u_ingress.beat_index``, the queue write
side's pointer arithmetic after ``u_read_sync``, the 32-bit counters of
``u_reg_bank``, and the credit owed from ``u_queue0.u_write.drop_valid``. None
is longer than 70 um. They have less margin than the 80 ps of skew that the
tree will take, and they belong to the RTL.

The scan check failed, as expected for this netlist: 16,952 lclk flops in 13
chains make 1,304 a chain, and each mclk domain's 834 flops make one chain of
834. At 800 a chain, 16 chains hold 12,800 flops. Detailed routing, hold and
the clock tree were not run.
