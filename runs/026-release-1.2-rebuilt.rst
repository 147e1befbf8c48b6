=====================================================
026: release 1.2 rebuilt as the start of release 1.3
=====================================================

Release 1.3 is made on release 1.2's routed database, so that database was
rebuilt first from the tree, whose RTL, constraints, flow scripts and
settings are release 1.2's, on a new machine into an empty build folder
(``make build/layout/6_final.def build/layout/6_final.gds``, 3 min 17 s).
``6_final.def`` is byte for byte release 1.2's::

   0717948af574bbe0d7af50350294115946dcdba0fcb89c7b2beccdc9915f053a  build/layout/6_final.def

which is the sha256 of runs 023 and 024. ``make signoff`` of that time (release
1.2's sign-off command and own checks, before the ECO joined the target) then
ran on it with the sign-off command at version 1.6d, whose closing notes
changed after release 1.2, and took 80 minutes::

   SIGNOFF PASS pawpaw_fdm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SCAN PASS: 16 chains
   XCHECK PASS: no unknown control output in 901 lclk, 714 mclk0, 714 mclk1 and 340 fclk cycles after reset release
   idle / full-load standard-cell power: 13.81% (limit 15%)
   full-load standard-cell power: 21.12 mW (limit 23 mW)
   POWER PASS

Every own check passed and every figure equals run 024's: lclk 310.6 / 56.2
ps at SS (172.9 / 36.1 FF, 220.3 / 40.4 TT), 2,300 hold cells, 58 spare
groups with a reach of 20.46 um, no port under 10 ps through the models.
The locked testbench, unpatched, is the bench of this sign-off.
