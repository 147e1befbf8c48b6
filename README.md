# Pawpaw-FDM

Pawpaw-FDM is the receive flit demultiplexer for one CXL x8 port of an AI
accelerator. It takes 256-byte flits from the link layer on a 900 ps
(1.11 GHz) link clock, sends CXL.io flits north to the transaction layer,
sends H2D cache messages north on one stream per class, and queues M2S memory
requests for two memory controllers, each on its own clock, in twelve SRAM
macros. Registers and counters sit behind a 32-bit AHB-Lite slave. The block
is built in ASAP7 as one flat level, `pawpaw_fdm`.

![Routed layout of release 2.1, standard cells coloured by clock region](doc/layout.png)

*Routed layout of release 2.1 (run 039, die 181.2 x 130.7 um): each standard
cell in the colour of its clock region, the lclk root cluster ringed with the
trunk from the west pin, spare cell groups enlarged in cyan, pins by edge.*

**Status: release 2.1 signed off.** The release run of the sign-off
command (run 040) gives `SIGNOFF PASS` with none open at 900 ps, on the
build that one `make signoff` made from a fresh clone of `e287550`, and
every own check passes. `signoff/pending` is empty.

Release 2.0 is a new implementation of the block for a faster speed grade,
with lclk at 900 ps at SS (0.63 V, 100 C) and every other figure of the
specification unchanged. Its RTL is release 1.3's, in which bits 3 and 4 of
`QUEUE_STATUS` show each queue's flush, with two changes: every north output
leaves a flop through one mux at most, its select coming from copies of the
transfer flop, and the west input register loads on every open edge, so
that `link_rx_valid` drives one flop. Release 1.3's testbench is the locked
bench of record. The layout repairs the ports against their budgets less
40 ps, every pin stands in release 1.2's place, and the clock tree stage
joins the ungated branch to the gates' feed net nearest the pin, with
ingress and the early regions 35 ps ahead at placement (Pawpaw-FDM plan,
Speed grade of release 2.0).

Release 2.1 mends three reset cases of release 2.0's RTL. `link_rx_ready`
and the north valids fall in the cycle before an lclk reset reaches the
logic, so nothing is transferred on that edge. Every lclk region's gate
opens on the synchronized reset, so each region takes the first reset edge
from any power-up state. `FLUSH_DROPPED` counts only the entries left unread
when an mclk reset comes while lclk is stopped. The layout is release 2.0's
flow, with hold repaired on the global routes only where it is missed
(Pawpaw-FDM plan, Releases).

## Releases

| release | commit | release run | verdict | change |
|---|---|---|---|---|
| 2.1 | `e287550` | run 040 | `SIGNOFF PASS`, 29 checks passed, none open | no transfer on the lclk reset edge; region gates open on the reset; `FLUSH_DROPPED` after a stopped lclk; hold repair on the global routes only where missed |
| 2.0 | `c5f6f3a` | run 037 | `SIGNOFF PASS`, 29 checks passed, none open | lclk at 900 ps; north outputs from flop copies; release 1.3's flush bits in the RTL; new layout with release 1.2's pins |
| 1.3 | `46cef37` | run 028 | `SIGNOFF PASS` for both configurations, 29 and 30 checks passed, none open | `QUEUE_STATUS` bits 3 and 4, in metal on release 1.2's layout |
| 1.2 | `e740dc0` | run 024 | `SIGNOFF PASS`, 29 checks passed, none open | idle power cut at its source, fewer hold cells, port margin for the timing models, spare cells |
| 1.1 | `525d653` | run 021 | `SIGNOFF PASS`, 29 checks passed, none open | register clock gates, smaller outline |
| 1.0 | `e894d34` | run 017 | `SIGNOFF PASS`, 29 checks passed, none open | first release |

Each release is rebuilt from its commit into an empty build folder:

```
git checkout e287550    # release 2.1; c5f6f3a for 2.0, 46cef37 for 1.3, e740dc0 for 1.2, 525d653 for 1.1, e894d34 for 1.0
make signoff
```

What each release changed, with its figures, is in the plan (Pawpaw-FDM
plan, Releases). Runs 029 to 036 record how release 2.0 was closed, and
runs 038 and 039 release 2.1.

Release 1.3's change in metal on release 1.2's database stays in `eco/`,
with its sign-off configuration `signoff/pawpaw_fdm_eco.toml` and its
synthesis include and route hook in `tools/`. These files are not part of
the build or CI, and run from a checkout of `46cef37` (`make eco-signoff`).

## Targets of release 2.1

Figures are from run 039 (`runs/039-release-candidate-2.1.rst`): the whole
sign-off command with `--record` and every own check of `make signoff` on
the candidate layout. Run 040, the release, rebuilt that layout byte for
byte from a fresh clone of `e287550`, and its `make signoff` (56 min) and
release run (32 min) gave the same figures. Timing is the sign-off's, from extracted
parasitics at SS (setup) and FF (hold) with 5% OCV, in both modes.

| target | measured (run 039) | met |
|---|---|---|
| `SIGNOFF PASS` at 900 ps with the locked testbench, every own check passing | `SIGNOFF PASS` with `--release`, 29 checks passed, none open (run 040); every own check passes | yes |
| lclk 900 ps (1.11 GHz) at SS, 30 ps setup and 10 ps hold uncertainty | setup +37.2 ps, hold +15.5 ps | yes |
| mclk0, mclk1 800 MHz; fclk 400 MHz | setup +290.2, +261.6, +887.7 ps; hold +15.8, +15.2, +18.1 ps | yes |
| crossings within one lclk period, 0.9 ns | +186.0 ps; every crossing has its scheme (sign-off `crossings`) | yes |
| scan shift at 100 MHz on every clock | every timing check passes in shift mode; all 16 chains shift two patterns (`check-scan`) | yes |
| port budgets: west 400 ps in, 450 ps out; north 500 ps; east 550 ps out, 500 ps in; south 1.0 ns | met at every corner in the sign-off | yes |
| every port at or above its budget through each corner's Liberty model, setup and hold; the layout repairs against the budgets less its port margin (40 ps) | worst at SS: west +62.8, north +40.7, east +219.5, south +71.9 ps; hold at FF +20.1 ps or more; no port under 10 ps (`check-views-top`) | yes |
| port registers within 5% of their clock's period of its mean (45.0 ps for lclk, 62.5 ps for mclk0 and mclk1), at every corner | lclk 41.1 ps at SS, 26.6 at TT, 19.6 at FF; mclk0 48.2 ps at SS | yes |
| lclk insertion 350 ps or less, skew 80 ps or less over all regions | 301.1 / 71.0 ps at SS, 213.4 / 47.6 ps at TT, 166.2 / 38.5 ps at FF (`check-clocks`) | yes |
| mclk0, mclk1, fclk insertion 350 ps, skew 80 ps | 229.9 / 51.9, 236.0 / 41.7, 118.8 / 4.1 ps at SS | yes |
| full-load standard-cell power on the workload at TT, 24.5 mW or less | 23.14 mW (`check-power`) | yes |
| idle standard-cell power 15% of full load or less, no register on a hold mux for the ratio | 14.30%, with no register kept on a hold mux for the ratio | yes |
| at most 2,300 hold cells | 1,939: 182 shift, 17 west inputs, 215 queue write hop, 750 register-file inputs, 775 other (`make report-hold-cells`) | yes |
| at most 60,000 synthesized cells; the sign-off's size check allows 75,000 (1.5 times the specification's 50,000) | 50,558 | yes |
| core at 54% starting utilization of the release's own synthesized area, die at most 24,600 um2 | 12,082 um2 of cells and register files, 54.1% of the core; die 181.2 x 130.7 um, 23,675 um2 | yes |
| outline about 1.4:1, link on the short west edge, release 1.2's pin order on each edge | 1.39:1; all 530 `link_*` pins on the west edge; every pin within 0.5 nm of its place in release 1.2's final DEF | yes |
| spare groups as in release 1.2 | 58 groups of 12, 696 cells, 1.13% of the placed cells; every point of the rows within 20.72 um of a group (`check-cells`) | yes |
| SLVT at most 35% of cells | 5.6% of the standard cells | yes |
| static IR drop 3% per rail or less | 1.78% on VDD, 1.79% on VSS | yes |
| M1 to M7 for signals, M8 and M9 for power | routed on M2 to M7; M8 and M9 carry the grid | yes |
| slew, capacitance and fanout limits | every pin within its limit at every corner | yes |
| throughput 4.0 lclk per flit (71.1 GB/s at 900 ps) | 4.000 lclk per flit on the workload | yes |
| memory request at its queue within 9 lclk cycles | worst 6 lclk cycles from the last beat (`make bench-latency`) | yes |
| DRC and LVS | no DRC marker beyond the rules that stock blocks break too; every pin on its net | yes |
| coverage 90%, mutants | coverage and mutant bars of the sign-off met | yes |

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
| `make bench-reset-edge`, `bench-powerup-start`, `bench-flush-count` | own benches of the reset cases: lclk resets in mid-traffic, power-up from planted states of the lclk regions, and mclk resets with lclk stopped, each with a `-case` target |
| `make bench-seeds` | each of the bench's twelve runs at 900 ps with eight seeds |
| `make report-hold-cells`, `report-gate-enables` | hold cells of the final layout by class and mode, and the enable slack of the region and leaf gates |
| `make layout-picture` | the picture above, from the final layout |
| `make signoff` | the sign-off command on the final layout, the own checks, the views and their read-back, the region map, both reports, the read-side gate, reset edge, power-up start, flush count and seed runs with their cases |
| `make model` | the protocol models (outside CI; needs Debian's `rumur`) |

`make signoff` also runs `make bench-seeds`: 96 of 96 runs pass at 900 ps
(run 039).

The test command, which `.ci/run` runs after checking the tools, is
`make function check-xprop check-xprop-case bench-latency bench-latency-case bench-powerup bench-powerup-case bench-read-gate bench-read-gate-case bench-reset-edge bench-reset-edge-case bench-powerup-start bench-powerup-start-case bench-flush-count bench-flush-count-case place eq early check-floorplan check-floorplan-case`.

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
| `bench-reset-edge` | lclk resets in mid-traffic with the pin falling at seven phases of the cycle: no beat taken and no north transfer from the edge at which the reset reaches the logic | `link_rx_ready` and the output buffers' valid without the synchronized reset |
| `bench-powerup-start` | power-up from planted states in which a gated lclk region holds values with all its enable terms low: every planted flop reset on the third lclk edge, no north valid from then on | the synchronized reset taken out of the region enables |
| `bench-flush-count` | mclk resets, on either channel, while lclk is stopped after the controller took every entry, released before and after lclk restarts: `FLUSH_DROPPED` does not move and every credit comes back once | read entries counted as dropped |
| `check-power` | idle over full-load standard-cell power and full-load power against its target, from the bench's idle and workload activity on the final netlist, by unit and by clock tree part, the rows summing to the totals | clock-gate enables forced on; release 1.1's workload power (`check-power-full-case`); a register file drawing nothing (`check-power-rows-case`) |
| `check-views-top` | each corner's Liberty model read back in a one-instance top and timed with the block's port budgets, against flat timing of every port of the final layout (5 ps), no negative model slack, the worst model slack per edge | `link_rx_ready` 100 ps late in the slow model; `io_valid`'s arc made 20 ps slower than its slack allows (`check-views-top-slack-case`) |

Static IR drop is the sign-off command's own check, fed at the bump sites
that the power-grid stage derives (Pawpaw-FDM plan, Power grid).

## Open points

- The hold cells meet their budget through intended skew (ingress and the
  early regions 35 ps ahead at placement), and the count moves by hundreds
  of cells with the clock tree: the layouts of releases 2.0 and 2.1 gave
  1,939 to 2,924 (runs 031 to 039). In run 039 the other functional class
  holds 775 cells, most likely behind the header stage, which were not
  traced. The global route stage repairs only the ends that miss the hold
  margin, and the last repair on extracted wires inserts most of the cells
  (903 in run 039).
- The lclk port registers stand 41.1 ps from their clock's mean at SS, 3.9 ps
  inside the 45.0 ps limit, and lclk's skew over all regions is 71.0 ps of
  80 ps, with reassembly and egress 39 ps behind ingress (run 039). Release
  2.0's layout read 31.5 and 66.4 ps; the change was not traced to its
  cause. The crossings' worst path (+186.0 ps) was not examined.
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
- The reset edge, power-up start and flush count benches run on the RTL
  without cell delays, with the reset pins moved at fixed points of the
  cycle. The power-up starts are six planted states, not random ones, and
  the flush count bench sends M2S Reqs only, with four reset lengths per
  channel. A missing reset term in a region enable shows at the ports only
  together with a missing one on the valids, so the bench reads the
  planted flops.
- The credit fields `link_crd_*` can still return a credit in the cycle
  before an lclk reset reaches the logic. They are 0 from that edge on, and
  the link partner starts again from the initial grants, as the interface
  requires.
- After an mclk reset with lclk stopped, `QUEUE_STATUS` bit 3 + N must be
  0 from 32 cycles of both clocks after the release (Pawpaw-FDM interface,
  Flush in progress). That bound was measured only in a scratch run of the
  flush count bench, which reads the bit until it falls and does not time
  it.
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
