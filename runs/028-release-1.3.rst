==================
028: release 1.3
==================

Release 1.3 was made from a fresh clone of commit ``46cef37`` with ``build``
linked to an empty folder. ``make signoff`` rebuilt release 1.2 from
synthesis to GDS, ran its sign-off command with the locked testbench, its
own checks, the views and their read-back and the read-side gate test, then
the ECO's patched copy, reference netlist and stage, the ECO's sign-off
command (beside release 1.2's own checks) and every own check on the ECO
layout. It exited 0 after 133 minutes::

   SIGNOFF PASS pawpaw_fdm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pawpaw_fdm_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   make signoff exit 0

Both layouts are byte for byte those of the work tree's runs::

   0717948af574bbe0d7af50350294115946dcdba0fcb89c7b2beccdc9915f053a  build/layout/6_final.def      (release 1.2, runs 023, 024, 026)
   fd70583a77fcb4c3a7012f42972fd10d22161d93161e147d3cc1d45dd318ad73  build/eco/layout/6_final.def  (release 1.3, run 027)

The read-side gate test passed and its case failed on the planted header
(``BENCH FAIL at 47.332 ns: mc0: header ... is not pending``). Every own
check passed on both layouts with the figures of runs 026 and 027: 16 chains
shift, four-state from reset and 64 of 64 netlist starts, lclk 310.6 / 56.2
ps (1.2) and 310.6 / 56.0 ps (1.3) at SS, 28 spares in use and 668 tied,
21.12 and 21.13 mW at full load with idle at 13.81%, 2,300 hold cells, no
port under 10 ps through the models and every corner within 5 ps of flat
timing.

Then the sign-off command with its release bars ran on the same build, one
configuration after the other::

   signoff run signoff/pawpaw_fdm.toml -j 8 -D bumps=build/layout/bumps.toml --release
   SIGNOFF PASS pawpaw_fdm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults   (40.6 min, exit 0)

   signoff run signoff/pawpaw_fdm_eco.toml -j 8 -D bumps=build/layout/bumps.toml --release
   SIGNOFF PASS pawpaw_fdm_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults   (43.4 min, exit 0)

Release 1.3 is signed off: both configurations pass with none open, and the
release commit holds every script that these runs used. The commits after
it change only the README, the documents and the run records.
