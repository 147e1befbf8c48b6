======================================
025: first ECO layout of release 1.3
======================================

The first ECO stage wired ``QUEUE_STATUS`` bits 3 and 4 on release 1.2's
rebuilt database, whose ``6_final.def`` is byte for byte release 1.2's
(sha256 ``0717948af574...``, as in runs 023 and 024). It used 24 spare cells
in six groups and touched 51 nets (24 new, 19 tapped, 8 that lost a pin), all
new wire on M2 to M5, with no rule violation in the router's check. The
read data bits were built as ``D = old D | (address 0x05 & no write & no
reset & flushing)``.

The ECO configuration's sign-off failed its equivalence check::

   PASS  frozen       15 of 15 items passed, 333 s
   PASS  bench        18 of 18 items passed, 435 s
   FAIL  equiv        5 of 6 items passed, 493 s
           fail registers: 2 of 18774 registers' next states differ from the synthesised netlist: u_reg_bank.reg_rdata[3], u_reg_bank.reg_rdata[4]
   PASS  lvs          7 of 7 items passed, 515 s
   PASS  electrical   13 of 13 items passed, 610 s
   PASS  slack        36 of 36 items passed, 614 s
   PASS  routing      6 of 6 items passed, 1044 s

The read data register has no clock gate in release 1.2's netlist. It is
clocked from a leaf of the ungated branch (``clknet_leaf_67_lclk_ungated``)
and holds its value through a mux in its D logic (the ``AO32x1`` that drives
its D pin takes the register's own output when there is no access). The OR
into D therefore set bit 3 or 4 in any cycle with the address at 0x05 and a
flush, with or without an access. The stage now builds the access strobe
from the request synchronizer (``u_reg_bank.u_req_sync.stage2``) and the
acknowledge register (``u_reg_bank.reg_ack``) in the decode group, and the
reset enters in the merge group (28 cells, 57 nets). The equivalence check
passes on that layout (54 s, run alone), and run 026 is the sign-off of it.
The run was stopped after ``routing``, so its remaining checks did not run.
