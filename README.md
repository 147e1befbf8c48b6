# Pawpaw-FDM

Pawpaw-FDM is the receive flit demultiplexer for one CXL x8 port of an AI
accelerator. It takes 256-byte flits from the link layer on a 900 ps
(1.11 GHz) link clock, sends CXL.io flits north to the transaction layer,
sends H2D cache messages north on one stream per class, and queues M2S memory
requests for two memory controllers, each on its own clock, in twelve SRAM
macros. Registers and counters sit behind a 32-bit AHB-Lite slave. The block
is built in ASAP7 as one flat level, `pawpaw_fdm`.

![Routed layout of release 2.0, standard cells coloured by clock region](doc/layout.png)

*Routed layout of release 2.0. Each standard cell has the colour of its clock
region, the lclk root cluster is ringed, the spare cell groups are drawn
enlarged in cyan, and the pins stand outside the die in one colour per edge.*

**Status: release 2.0 is in progress and not signed off.** The signed-off
release is release 1.3 (run 028, commit `46cef37`).

Release 2.0 is a new implementation of the block for a faster speed grade,
with lclk at 900 ps at SS (0.63 V, 100 C) and every other figure of the
specification unchanged. It starts from release 1.3's RTL, in which bits 3
and 4 of `QUEUE_STATUS` show each queue's flush, and release 1.3's testbench
is the locked bench of record. Release 2.0 changes the north output buffers
so that every north output leaves a flop through one mux at most (Pawpaw-FDM
design review, Release 2.0 review).

## Releases

| release | commit | release run | verdict | change |
|---|---|---|---|---|
| 2.0 | | | in progress, not signed off | lclk at 900 ps; new layout |
| 1.3 | `46cef37` | run 028 | `SIGNOFF PASS` for both configurations, 29 and 30 checks passed, none open | `QUEUE_STATUS` bits 3 and 4, in metal on release 1.2's layout |
| 1.2 | `e740dc0` | run 024 | `SIGNOFF PASS`, 29 checks passed, none open | idle power cut at its source, fewer hold cells, port margin for the timing models, spare cells |
| 1.1 | `525d653` | run 021 | `SIGNOFF PASS`, 29 checks passed, none open | register clock gates, smaller outline |
| 1.0 | `e894d34` | run 017 | `SIGNOFF PASS`, 29 checks passed, none open | first release |

Each release is rebuilt from its commit into an empty build folder:

```
git checkout 46cef37    # release 1.3; e740dc0 for 1.2, 525d653 for 1.1, e894d34 for 1.0
make signoff
```

What each release changed, with its figures, is in the plan (Pawpaw-FDM
plan, Releases).

## Targets of release 2.0

The measured column holds release 1.3's figures from run 028 (`make signoff`
from a fresh clone of `46cef37` into an empty build) where release 2.0 keeps
the target, until 2.0's release run replaces them. They were measured with
lclk at 1,000 ps. Timing is the sign-off's, from extracted parasitics at SS
(setup) and FF (hold) with 5% OCV, in both modes.

| target | measured: release 1.3, run 028 | met by 1.3 |
|---|---|---|
| `SIGNOFF PASS` at 900 ps with the locked testbench, every own check passing | not yet measured | |
| lclk 900 ps (1.11 GHz) at SS, 30 ps setup and 10 ps hold uncertainty | not yet measured | |
| mclk0, mclk1 800 MHz; fclk 400 MHz | setup +303.5, +295.5, +951.4 ps; hold +15.7, +15.7, +15.1 ps | yes |
| crossings within one lclk period, 0.9 ns | not yet measured | |
| scan shift at 100 MHz on every clock | every timing check passes in shift mode; all 16 chains shift two patterns (`check-scan`) | yes |
| port budgets: west 400 ps in, 450 ps out; north 500 ps; east 550 ps out, 500 ps in; south 1.0 ns | met at every corner in the sign-off | yes |
| every port within its budget through each corner's Liberty model, setup and hold, with the layout repairing against the budgets less a 20 ps margin; worst model slack per edge reported | not yet measured (`check-views-top`) | |
| port registers within 45.0 ps (5% of 900 ps) of their clock's mean, at every corner | not yet measured | |
| lclk insertion 350 ps or less, skew 80 ps or less over all regions | 310.6 / 56.0 ps at SS, 220.3 / 40.4 ps at TT, 172.9 / 36.1 ps at FF (`check-clocks`) | yes |
| mclk0, mclk1, fclk insertion 350 ps, skew 80 ps | 210.9 / 32.3, 239.5 / 54.3, 101.6 / 6.3 ps at SS | yes |
| full-load standard-cell power on the workload at TT, 24.5 mW or less | not yet measured (`check-power`) | |
| idle standard-cell power 15% of full load or less, no register on a hold mux for the ratio | 13.81%: 2.92 mW against 21.13 mW, with no register kept on a hold mux for the ratio (`check-power`) | yes |
| at most 2,300 hold cells | not yet measured (`make report-hold-cells`) | |
| at most 60,000 synthesized cells | 50,118, release 1.2's netlist, which release 1.3's layout keeps | yes |
| core at 54% starting utilization of the release's own synthesized area, die at most 24,600 um2 | 181.2 x 130.7 um, 23,675 um2; 54.0% at the floorplan | yes |
| outline about 1.4:1, link on the short west edge, release 1.2's pin order on each edge | 1.39:1; all 530 `link_*` pins on the west edge; every pin in release 1.2's place | yes |
| spare groups as in release 1.2 | 58 groups of 12, 696 cells, 1.13% of 61,428 placed cells; every point of the rows within 20.5 um of a group (`check-cells`) | yes |
| SLVT at most 35% of cells | 2.1% of the standard cells | yes |
| static IR drop 3% per rail or less | 1.76% on VDD, 1.79% on VSS | yes |
| M1 to M7 for signals, M8 and M9 for power | routed on M2 to M7; M8 and M9 carry the grid | yes |
| slew, capacitance and fanout limits | every pin within its limit at every corner | yes |
| throughput 4.0 lclk per flit (71.1 GB/s at 900 ps) | 4.000 lclk per flit on the workload | yes |
| memory request at its queue within 9 lclk cycles | worst 6 lclk cycles from the last beat (`make bench-latency`) | yes |
| DRC and LVS | no DRC marker beyond the rules that stock blocks break too; every pin on its net | yes |
| coverage 90%, mutants | 100% of lines and branches; 30 of 30 and 20 of 20 mutants caught | yes |

## Building

The project needs the machine's `signoff` command, which is the sign-off:
only a `SIGNOFF PASS` from it counts as signed off. It also needs the ASAP7
platform of OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, KLayout,
Verilator, and the four tools named in `tools/README.rst`, which gives their
versions and the step that each one runs.

Make `build` a link to a folder outside the work tree before the first run,
for example `ln -s /var/cache/pawpaw_fdm/build build`. A stage is redone when
the content of its inputs changes.

| command | what it does |
|---|---|
| `make synth` | synthesis, with a cell report by unit in `build/synth/units.txt` |
| `make place` | floorplan, macros, pins, power grid, taps, scan flops, global placement and chain stitching |
| `make build/layout/6_final.gds` | the rest of the layout: port buffers and repair, clock trees, routing, the last repair on extracted wires, fillers and the GDS merge |
| `make views`, `make region-map` | the hand-off views in `build/views`, and the lclk region map beside them |
| `make eq` | equivalence of the stitched netlist with the RTL |
| `make function` | the testbench on the RTL, mutants and coverage, through the sign-off command |
| `make early` | the sign-off command's early check of the placed design |
| `make check-floorplan` | the floorplan and scan targets on the placed design |
| `make check-clocks`, `check-cells`, `check-scan`, `check-power`, `check-xprop`, `check-xprop-netlist`, `check-views-top` | the project's own checks (below), each with a `-case` target that must fail |
| `make bench-latency`, `bench-powerup`, `bench-read-gate` | bench runs with the queue write probe, with the resets released in several orders, and from a planted power-up state of the read sides, each with a `-case` target |
| `make bench-seeds` | each of the bench's twelve runs at 900 ps with eight seeds |
| `make report-hold-cells`, `report-gate-enables` | hold cells of the final layout by class and mode, and the enable slack of the region and leaf gates |
| `make layout-picture` | the picture above, from the final layout |
| `make signoff` | the sign-off command on the final layout, the own checks, the views and their read-back, the region map, both reports and the read-side gate test |
| `make model` | the protocol models (outside CI; needs Debian's `rumur`) |

For release 2.0, `make signoff` will also run `make bench-seeds`, whose
results are to be recorded in a run.

The test command, which `.ci/run` runs after checking the tools, is
`make function check-xprop check-xprop-case bench-latency bench-latency-case bench-powerup bench-powerup-case bench-read-gate bench-read-gate-case place eq early check-floorplan check-floorplan-case`.

## Own checks

The sign-off command does not measure every target, so the project has
checks of its own for the rest. Each was seen to fail on its bad input.

| check | what it measures | failing case |
|---|---|---|
| `check-clocks` | insertion and skew at SS, FF and TT from the extracted final layout, lclk by region and over all regions, each mclk's gated read side and ungated branch, fclk, with the register files' clock pins as sinks; the gates above each flop; the deepest leaf tree | a leaf buffer moved 120 um, a register file's leaf buffer moved, a flop on the trunk, an ingress flop behind a leaf gate, a decode flop on the ungated branch, a flop behind two leaf gates, an ingress flop behind a register-bank gate, the read and register-bank gates taken out, an ungated mclk flop behind the read gate |
| `check-cells` | SLVT share, no SLVT flop or clock cell, outline ratio, link pins on the short west edge, utilization; spare groups counted apart, their reach (25 um at most), every spare input tied and no spare flop clocked | one flop swapped to SLVT; the central groups taken out, a spare input untied, a spare flop clocked |
| `check-scan` | a shift of two patterns through all 16 chains of the routed netlist | two chains' inputs swapped |
| `check-xprop` | four-state run from unknown inputs: no control output unknown after each reset | `link_rx_ready` without its reset |
| `check-xprop-netlist` | the same on the final netlist, from 64 starts of the flush handshakes' unreset state flops | the stall flop toggling |
| `bench-latency` | every memory request without contention written into its queue within 9 lclk cycles of its last beat | write pointer four edges late |
| `bench-powerup` | the four resets released in several orders and at different times | an lclk access answered in lclk reset |
| `bench-read-gate` | `reset_mclk` from a power-up in which each read side holds a transfer with its pointers equal, so that the read-side gate's mclk reset term is needed | the reset term taken out of `u_read_gate`'s enable |
| `check-power` | idle over full-load standard-cell power and full-load power against its target, from the bench's idle and workload activity on the final netlist, by unit and by clock tree part, the rows summing to the totals | clock-gate enables forced on; release 1.1's workload power (`check-power-full-case`); a register file drawing nothing (`check-power-rows-case`) |
| `check-views-top` | each corner's Liberty model read back in a one-instance top and timed with the block's port budgets, against flat timing of every port of the final layout (5 ps), no negative model slack, the worst model slack per edge | `link_rx_ready` 100 ps late in the slow model; `io_valid`'s arc made 20 ps slower than its slack allows (`check-views-top-slack-case`) |

Static IR drop is the sign-off command's own check, fed at the bump sites
that the power-grid stage derives (Pawpaw-FDM plan, Power grid).

## Open points

- Release 1.2 met the hold cell budget of 2,300 only by clocking ingress,
  slot decode and the queue writes early, and layouts of one netlist gave
  2,094 to 2,746 hold cells as those offsets moved (run 023). The count has
  not yet been measured at 900 ps.
- The reset pins are left out of the read-back of the timing views, because
  the models time them as synchronous. The sign-off bounds them as
  crossings.
- The read-side gate's reset term matters only from a power-up in which a
  read side holds a transfer with its pointers equal. The locked testbench
  can't reach that state, so `bench-read-gate` plants it in a wrapper.
- The locked testbench can't pin `QUEUE_STATUS` bits 3 and 4 between the
  bounds of the interface table, and its reads in an mclk reset never come
  at the bound. It makes no read in overlapping resets or in the release
  orders of `powerup_order`, and the first access after an lclk reset often
  gets ERROR and checks nothing.
- At 900 ps against the 1,250 ps mclk, the locked testbench can't keep its
  drive points 50 ps clear of the other clocks' edges, and keeps its last
  draw of phases without saying so. `make bench-seeds` repeats every run
  with eight seeds, so that more phase relations are met, but no run keeps
  the clearance (Pawpaw-FDM verification, What is not covered).
- The power check's gate-level model needs Verilator's
  `-ftaskify-all-forked`, without which Verilator 5.046 stops with an
  internal error on release 1.2's netlist.
- The four-state netlist check forces the flush state flops to 64 starts
  and does not prove that the handshake converges. `bench-latency` can't
  see a queue write one to three cycles late, and `powerup_order` asserts
  the resets on a drained block.

## Documents

- `doc/plan.rst`: the specification, with the pipeline, queues, registers,
  floorplan, clocking, power grid, budgets and the releases
- `doc/interface.rst`: ports, flit and message formats, order, credits,
  registers and resets, as seen from outside
- `doc/integration.rst`: the hand-off views and how the chip uses them
- `doc/verification.rst`: the testbench's runs, coverage, mutants and random
  starts
- `doc/design_review.rst`: the review cases and what covers each
- `runs/`: the run table and a record of each run that decided something
- `tools/README.rst`: the tools, their versions and the step each one runs
