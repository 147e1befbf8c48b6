==================
040: release 2.1
==================

Release 2.1 was made from a fresh clone of commit ``e287550`` with ``build``
linked to an empty folder. ``make signoff`` synthesized the RTL at 900 ps,
laid it out to GDS, ran the sign-off command with the locked testbench, then
every own check, the hand-off views and their read-back, the region map, the
hold cell and gate enable reports, the read-side gate, reset edge, power-up
start and flush count tests and the eight-seed bench runs, each with its
failing case::

   SIGNOFF PASS pawpaw_fdm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   make signoff exit 0 after 56 minutes

The layout is byte for byte run 039's::

   054dbdc17ffc3f24fb7a...  build/layout/6_final.def  (runs 039 and 040)

Every own check passed with run 039's figures: 16 chains shift, no unknown
control output from reset in RTL and netlist, lclk 301.1 / 71.0 ps at SS,
SLVT 5.6%, 58 spare groups, 23.14 mW on the workload at 14.30% idle, no
port through the models under 10 ps and every corner within 5 ps of flat
timing, 1,939 hold cells, and 96 of 96 seed runs at 900 ps.

Then the sign-off command with its release bars ran on the same build::

   signoff run signoff/pawpaw_fdm.toml -j 8 -D bumps=build/layout/bumps.toml --release
   SIGNOFF PASS pawpaw_fdm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults   (32 min, exit 0)

Release 2.1 is signed off: the release run passes with none open, the
lock and record checks among its 29, and the release commit holds every
script that these runs used. The commits after it change only the README,
the documents, the layout picture and the run records.

The figures, with the before-and-after table against release 2.0 (run 036),
are run 039's (``runs/039-release-candidate-2.1.rst``).
