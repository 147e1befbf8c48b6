==================
037: release 2.0
==================

Release 2.0 was made from a fresh clone of commit ``c5f6f3a`` with ``build``
linked to an empty folder. ``make signoff`` synthesized the RTL at 900 ps,
laid it out to GDS, ran the sign-off command with the locked testbench, then
every own check, the hand-off views and their read-back, the region map, the
hold cell and gate enable reports, the read-side gate test and the eight-seed
bench runs, each with its failing case::

   SIGNOFF PASS pawpaw_fdm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   make signoff exit 0 after 52 minutes

The layout is byte for byte run 036's::

   16c1cd91d6f102fe250b...  build/layout/6_final.def  (runs 036 and 037)

Every own check passed with run 036's figures: 16 chains shift, no unknown
control output from reset in RTL and netlist, lclk 334.1 / 66.4 ps at SS,
SLVT 4.5%, 58 spare groups, 23.72 mW on the workload at 14.34% idle, no
port through the models under 10 ps and every corner within 5 ps of flat
timing, 1,953 hold cells, and 96 of 96 seed runs at 900 ps.

Then the sign-off command with its release bars ran on the same build::

   signoff run signoff/pawpaw_fdm.toml -j 8 -D bumps=build/layout/bumps.toml --release
   SIGNOFF PASS pawpaw_fdm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults   (25 min, exit 0)

Release 2.0 is signed off: the release run passes with none open, the
lock and record checks among its 29, and the release commit holds every
script that these runs used. The commits after it change only the README,
the documents and the run records.

The figures, with the before-and-after table against release 1.3 (run 028),
are run 036's (``runs/036-release-candidate-2.0.rst``).
