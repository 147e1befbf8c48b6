# Pawpaw-FDM

Pawpaw-FDM is the receive flit demultiplexer for one CXL x8 port of an AI
accelerator. It takes 256-byte flits from the link layer on a 1.0 GHz link
clock, sends CXL.io flits north to the transaction layer, sends H2D cache
messages north on one stream per class, and queues M2S memory requests for two
memory controllers, each on its own clock, in twelve SRAM macros. Registers
and counters sit behind a 32-bit AHB-Lite slave. The block is built in ASAP7 as
one flat level, `pawpaw_fdm`.

![Routed layout of release 1.3, the metal-only change on release 1.2's layout: standard cells coloured by clock region, with the wire of the change and the spare cell groups that it uses](doc/layout.png)

*Routed layout of release 1.3 (die 181.2 x 130.7 um), that is release 1.2's
layout with the metal-only change on top. The 28 new and 8 rewired nets are
magenta. The 21 tapped nets are blue, and only their new branch is drawn,
which is the wire that release 1.2's DEF lacks. The six spare groups of the
change are framed and named by their place: `term0` and `term1` next to each
queue's flush handshake, `repeater0` and `repeater1` halfway, `decode` next to
the address registers and `merge` next to the read data register. Their 28
cells in use are black. The rest is drawn as in release 1.2. Each standard
cell has the colour of its clock region: a flop that of the region gate above
it in the clock tree (through its leaf gate, if it has one; ingress and the
register block on the ungated branch, the queue reads and registers on
mclk0, mclk1 and fclk), a logic cell that of its unit, and a cell that
synthesis or layout added that of the nearest cell it drives. The spare cell
groups are drawn enlarged in cyan, and only the register files' tie cells are
grey. The ring marks the lclk root cluster (five region gates, the ingress
branch buffer and the root buffers), which the trunk reaches on M6 from the
west pin. Pins stand outside the die in one colour per edge.
`make eco-layout-picture` draws it from the ECO layout. Release 1.2's
picture (runs 023 and 024) is kept in `doc/layout-1.2.png`, and the layouts
of releases 1.0 and 1.1 are in `doc/layout-1.0.png` and `doc/layout-1.1.png`.
`make layout-picture` still draws release 1.2 into `doc/layout.png` when
release 1.2's DEF is newer than that file.*

**Status: release 1.3 signed off.** The release runs of the sign-off
command (run 028) give `SIGNOFF PASS` with none open for both
configurations, release 1.2's with the locked testbench and the ECO's with
its patched one, on the build that one `make signoff` made from a fresh
clone of `46cef37`, and every own check passes on both layouts.
`signoff/pending` is empty.

## Releases

| release | commit | release run | verdict | headline figures |
|---|---|---|---|---|
| 1.3 | `46cef37` | run 028 (`runs/028-release-1.3.rst`) | `SIGNOFF PASS` for both configurations, 29 (release 1.2) and 30 (ECO) checks passed, none open | metal-only change on release 1.2: `QUEUE_STATUS` bits 3 and 4 on 28 spare cells in six groups, 57 nets rerouted on M2 to M5, no cell added, removed, resized or moved; 21.13 mW at full load, idle 13.81% of it |
| 1.2 | `e740dc0` | run 024 (`runs/024-release-1.2.rst`) | `SIGNOFF PASS`, 29 checks passed, none open | 50,130 synthesized cells, die 23,675 um2, 21.12 mW at full load, idle 13.81% of it, 2,300 hold cells, 58 spare groups, worst model slack +74.1 ps |
| 1.1 | `525d653` | run 021 (`runs/021-release-1.1.rst`) | `SIGNOFF PASS`, 29 checks passed, none open | 53,770 synthesized cells, die 24,590 um2, 26.85 mW at full load, idle 13.85% of it, lclk 305.9 / 32.5 ps at SS, 3,829 hold cells |
| 1.0 | `e894d34` | run 017 (`runs/017-release.rst`) | `SIGNOFF PASS`, 29 checks passed, none open | 70,720 synthesized cells, die 27,121 um2, 37.01 mW at full load, idle 10.48% of it, lclk 306.4 / 39.6 ps at SS, 2,696 hold cells |

Release 1.3 adds bits 3 and 4 of `QUEUE_STATUS`, which show each queue's
flush as the lclk side sees it, so that software knows when `FLUSH_DROPPED`
is final (`doc/interface.rst`, Flush in progress). Release 1.2 is treated as
taped out, so the change is a metal-only ECO on its spare cells: the RTL and
testbench changes stand as patches in `eco/` that make applies to a copy
under `build/eco/src`, and a scripted stage (`eco/layout.tcl`) wires the
change on release 1.2's routed database, which make rebuilds byte for byte
first. The ECO has its own sign-off configuration,
`signoff/pawpaw_fdm_eco.toml`, with the same locked limits, release 1.2's
goals, a frozen table (placement, base layers, clock tree, pins, outline,
and M6 to M9 with V5 to V8 held) and the patched testbench, because the
locked one requires bits 31 to 3 to read 0 (`doc/plan.rst`, Release 1.3;
`doc/design_review.rst`, X1 to X5). Release 1.2 keeps its own configuration
and the locked testbench. `make signoff` runs both.

Release 1.2 takes idle power out where it arises instead of holding the
ratio with hold muxes: every register that loads under one enable is gated
again, the lclk register bank's counters get register gates below the
ungated branch, and each channel's read side is clocked through a
gate at its mclk root (an RTL change, `doc/plan.rst`, Read-side clock gate).
Groups of flops are clocked early along their straight paths to cut the hold
cells, the layout repairs every port with the margin that the timing models
need, and spare cell groups stand on a grid for metal-only fixes. Each
release is rebuilt from its commit into an empty build folder:

```
git checkout 46cef37    # release 1.3; e740dc0 for 1.2, 525d653 for 1.1, e894d34 for 1.0
make signoff
```

`make signoff` from a fresh clone of `46cef37` into an empty build exits 0
after about 133 minutes with `SIGNOFF PASS` from both configurations (run
028). From a fresh clone of `e740dc0` it exits 0
after about 103 minutes with `SIGNOFF PASS` and 29 checks passed (run 024).
From a fresh clone of `e894d34` it exits 0 after about 105 minutes with
`SIGNOFF PASS` and 28 checks passed, because the lock check does not apply
outside the work tree.

### Change from release 1.2

| item | 1.2 (run 024) | 1.3 (run 027) |
|---|---|---|
| `QUEUE_STATUS` | bits 2 to 0 | bits 4 to 0: queue 0 and queue 1 flush in progress added |
| spare cells free / in use | 696 / 0 | 668 / 28, in groups `spare_9_2`, `spare_8_1`, `spare_5_1`, `spare_5_0`, `spare_2_0`, `spare_1_0` |
| cells added, removed, resized, moved | | 0, 0, 0, 0 (sign-off `frozen`) |
| nets rerouted | | 57: 28 new, 21 tapped (old wire kept, branch added), 8 that lost a pin |
| layers changed | | M2 to M5 and VIA12 to VIA45; M6 to M9 and V5 to V8 equal to release 1.2's |
| setup / hold, worst, SS / FF | +82.2 / +15.1 ps | +81.9 / +15.1 ps; new paths +351.0 ps setup, +100.0 ps hold |
| standard-cell power at full load / idle, TT | 21.12 / 2.92 mW, 13.81% | 21.13 / 2.92 mW, 13.81% |
| lclk insertion / skew at SS | 310.6 / 56.2 ps | 310.6 / 56.0 ps |
| static IR drop, hold cells, worst model slack | 1.76% / 1.79%, 2,300, +74.1 ps | unchanged |

### Change from release 1.1

| item | 1.1 (run 021) | 1.2 (run 024) |
|---|---|---|
| synthesized cells | 53,770 | 50,130 (50,118 counted by the sign-off) |
| gated register bits / register clock gates | 10,473 / 675 | 14,217 / 909 (1,141 lclk leaf gates after the cut by placement cluster) |
| registers kept on hold muxes for the idle ratio | 5 (3,328 bits) | none |
| placed standard cells | 65,921 | 61,428, of which 696 spare cells in 58 groups |
| standard-cell area | 11,852 um2 | 11,375 um2 (72 um2 of spares) |
| die | 184.7 x 133.1 um, 24,590 um2 | 181.2 x 130.7 um, 23,675 um2 |
| standard-cell power at full load, TT | 26.85 mW | 21.12 mW |
| idle standard-cell power | 3.72 mW, 13.85% | 2.92 mW, 13.81% |
| hold cells | 3,829 (20.4% of flops) | 2,300 (12.3%) |
| lclk insertion / skew at SS | 305.9 / 32.5 ps | 310.6 / 56.2 ps, 30 ps of it intended |
| worst port slack through the slow model | -1.7 ps (`io_valid`) | +74.1 ps (`cache_data_hdr[114]`) |

## Targets and results

Figures are from run 028 (`runs/028-release-1.3.rst`): `make signoff` from a
fresh clone of commit `46cef37` into an empty build folder, that is
synthesis and layout of release 1.2, its whole sign-off command, its own
checks and hand-off views, then the ECO stage on that layout with the ECO's
sign-off command and every own check again, and then both configurations'
sign-off commands with their release bars on the same build. The figures
are those of the ECO layout; where release 1.2's differ, they are in the
table above. Release 1.2's layout is byte for byte that of runs 023, 024
and 026, and the ECO's that of run 027 (`runs/027-eco-signoff.rst`, with
the new paths and the frozen figures). Timing is the sign-off's, from
extracted parasitics at SS (setup) and FF (hold) with 5% OCV, in both modes.

| target | measured (run 028) | met |
|---|---|---|
| lclk 1.0 GHz at SS, 30 ps setup and 10 ps hold uncertainty | setup +81.9 ps, hold +15.1 ps | yes |
| mclk0, mclk1 800 MHz; fclk 400 MHz | setup +303.5, +295.5, +951.4 ps; hold +15.7, +15.7, +15.1 ps | yes |
| crossings within 1.0 ns | +340.0 ps; every crossing has its scheme (sign-off `crossings`) | yes |
| scan shift at 100 MHz on every clock | every timing check passes in shift mode; all 16 chains shift two patterns (`check-scan`) | yes |
| port budgets: west 400/450 ps, north 500 ps, east 550/500 ps, south 1.0 ns | met at every corner in the sign-off; port registers within 45.2 ps of their clock's mean arrival | yes |
| 1.2: every port within its budget through each corner's Liberty model, setup and hold | worst +74.1 ps setup at SS (north), +18.6 ps hold at FF (west); no port under 10 ps (`check-views-top`) | yes |
| lclk insertion 350 ps or less, pin through the gates to every flop | 310.6 ps at SS, 172.9 at FF, 220.3 at TT, register files included (`check-clocks`) | yes |
| lclk skew 80 ps or less across all regions | 56.0 ps at SS, 36.1 at FF, 40.4 at TT, with slot decode and the queue writes 30 ps early on purpose | yes |
| mclk0, mclk1, fclk insertion 350 ps, skew 80 ps | 210.9 / 32.3, 239.5 / 54.3, 101.6 / 6.3 ps at SS, register files included | yes |
| idle standard-cell power 15% of full load or less | 13.81%: 2.92 mW idle against 21.13 mW on the workload, at TT (`check-power`) | yes |
| 1.2: full-load standard-cell power 23.0 mW or less | 21.13 mW on the workload at TT (`check-power`) | yes |
| 1.2: at most 2,300 hold cells | 2,300: 161 shift, 597 west inputs, 385 queue write hop, 769 register-file inputs, 388 other (`make report-hold-cells`) | yes |
| 1.2: spare groups over the standard-cell area, about 1% of placed cells | 58 groups of 12, 696 cells, 1.13% of 61,428; every point of the rows within 20.5 um of a group; 28 in use by release 1.3, the other 668 tied (`check-cells`) | yes |
| 1.2: at most 60,000 synthesized cells | 50,118 for release 1.2; 49,669 for the ECO's reference netlist of the patched RTL (sign-off goal `synth_cells`) | yes |
| 1.3: `SIGNOFF PASS` from the ECO's configuration with its patched testbench and from release 1.2's with the locked one | with `--release`: ECO configuration `SIGNOFF PASS`, 30 passed; release 1.2 `SIGNOFF PASS`, 29 passed; none open | yes |
| 1.3: every own check on the ECO layout | scan, four-state (RTL and netlist), clocks, cells and spares, power, views and their read-back, region map, hold cells and gate enables (`make eco-own-checks`) | yes |
| 1.3: no base layer changed, M6 to M9 and V5 to V8 unchanged | sign-off `frozen` 15 of 15: 0 cells added, removed, resized or moved, 57 nets rerouted, the count the change touches | yes |
| 1.3: the rebuilt release 1.2 database identical to release 1.2's | `6_final.def` sha256 `0717948af574...` as in runs 023 and 024 | yes |
| 1.2: die of 54% starting utilization of its own area, at most 24,600 um2 | 181.2 x 130.7 um, 23,675 um2 (`die_area_um2`) | yes |
| SLVT at most 35% of cells | 2.1% of the standard cells | yes |
| static IR drop 3% per rail or less | 1.76% on VDD, 1.79% on VSS, with the register files at their Liberty power plus 2.5 mW each | yes |
| outline about 1.4:1, link on the short west edge | die 181.2 x 130.7 um (1.39:1), all 530 `link_*` pins on the west edge | yes |
| 54% starting utilization | 54.0% at the floorplan, 65.1% routed with cells and register files | yes |
| M1 to M7 for signals, M8 and M9 for power | routed on M2 to M7 with no router marker; M8 and M9 carry the grid | yes |
| slew, capacitance and fanout limits | every pin within its limit at every corner | yes |
| throughput, one flit per 4 lclk cycles | 4.000 lclk per flit on the workload | yes |
| memory request at its queue within 9 lclk cycles | worst 6 lclk cycles from the last beat to the queue write (`make bench-latency`) | yes |
| about 50,000 cells | 50,130 synthesized, 18,772 flops; 61,428 placed, 2,300 of them hold cells and 696 spare cells | yes |
| DRC and LVS | no DRC marker beyond the rules that stock blocks break too; every pin on its net | yes |
| coverage 90%, mutants | 100% of lines and branches; 30 of 30 and 20 of 20 mutants caught | yes |

The lclk insertion and skew of each region (ingress, register block, slot
decode, reassembly, both queue writes, egress), the leaf trees, the worst
model slack per edge and corner, and the idle and workload power by unit and
by clock tree part stand in `runs/023-release-candidate.rst`, whose layout
run 024 repeats.

The cell count meets the estimate for the first time: release 1.0 paid a
hold mux for each stored bit (70,720 cells), and release 1.2 clocks all that
storage through register clock gates. The specification's size check caps
the count at 100,000 cells (`doc/plan.rst`, Cells and threshold voltages).

## RTL freeze

The RTL was frozen at commit `bd7b35b`, the restart of a queue flush that a
reset finds zeroed without its acknowledge, and release 1.1 did not change
it. Release 1.2 changes it in two places, for the review's idle power
finding W1 (`doc/design_review.rst`): a clock gate at the root of each
channel's read side, and load enables on the register bank's counters. The
locked testbench, its mutants and coverage, the four-state check and
equivalence were run on the change. The outline is sized from the
synthesized area at a starting utilization of 54% and fixed in the flow's
settings: at the freeze 13,866 um2 gave a die of 193.9 x 139.9 um, release
1.1's 12,552 um2 gave 184.7 x 133.1 um, and release 1.2's 12,064 um2 give
181.2 x 130.7 um (`doc/plan.rst`, Outline). The specification's limits hold
the die to 27,200 um2. An RTL change needs a reason from a report, a review
or a failing test, and CI runs coverage with the bench and mutants.
Release 1.3 leaves the tree's RTL as release 1.2's and carries its change,
the flush bits of `QUEUE_STATUS`, as `eco/rtl.patch`, with the testbench
change as `eco/bench.patch`.

## Building

The project needs the machine's `signoff` command, which is the sign-off:
only a `SIGNOFF PASS` from it counts as signed off. It also needs the ASAP7
platform of OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, KLayout,
Verilator, and the four tools that `tools/README.rst` names, with their
versions and the step that each one runs.

Make `build` a link to a folder outside the work tree before the first run,
for example `ln -s /var/cache/pawpaw_fdm/build build`. A stage is redone when
the content of its inputs changes.

| command | what it does |
|---|---|
| `make synth` | synthesis, with a cell report by unit in `build/synth/units.txt` |
| `make place` | floorplan, macros, pins, power grid, taps, scan flops, global placement and chain stitching |
| `make build/layout/6_final.gds` | the rest of the layout: port buffers and repair, clock trees, repair after the tree, routing, the last repair on extracted wires, fillers and the GDS merge |
| `make views` | hand-off views in `build/views`: GDS, LEF, netlist, SDC of each mode, Liberty and SPEF of each corner, and the spare map |
| `make region-map` | every lclk sink with its region (the register block as its own) and its gates, `build/views/pawpaw_fdm.lclk_regions.csv`, and every leaf gate with its region, `pawpaw_fdm.lclk_leaf_gates.csv` |
| `make eq` | equivalence of the stitched netlist with the RTL |
| `make function` | the testbench on the RTL, mutants and coverage, through the sign-off command |
| `make early` | the sign-off command's early check of the placed design |
| `make check-floorplan` | the floorplan and scan targets on the placed design |
| `make check-clocks`, `check-cells`, `check-scan`, `check-power`, `check-xprop`, `check-xprop-netlist`, `check-views-top` | the project's own checks (below), each with a `-case` target that must fail |
| `make bench-latency`, `bench-powerup`, `bench-read-gate` | bench runs with the queue write probe, with the resets released in several orders, and from a planted power-up state of the read sides, each with a `-case` target |
| `make report-hold-cells` | hold cells of the final layout by class and mode: scan shift, west inputs, queue write hop, register-file inputs, other |
| `make report-gate-enables` | enable slack of each region gate and of the leaf gates below each region |
| `make eco-src`, `eco-synth` | release 1.3: the patched copy of the sources in `build/eco/src`, and its synthesis by release 1.2's script into the ECO's reference netlist |
| `make eco-layout` | release 1.3: the ECO stage on release 1.2's final database, with its DEF, netlist, GDS, report, and lists of the spares used and the nets touched in `build/eco/layout` |
| `make eco-function` | release 1.3: the patched testbench on the patched RTL, mutants and coverage, through the ECO's sign-off configuration |
| `make eco-views`, `eco-own-checks` | release 1.3: the hand-off views of the ECO layout in `build/eco/views`, and every own check and report on it |
| `make eco-signoff` | release 1.3: the ECO's sign-off, then every own check on its layout |
| `make eco-layout-picture` | the README picture from the ECO layout |
| `make signoff` | the whole sign-off on release 1.2's final layout, the own checks, the views and their read-back, the region map and the two reports, the read-side gate test, then the ECO's sign-off and own checks |
| `make model` | the protocol models (outside CI; needs Debian's `rumur`) |

The test command, which `.ci/run` runs after checking the tools, is
`make function check-xprop check-xprop-case bench-latency bench-latency-case bench-powerup bench-powerup-case bench-read-gate bench-read-gate-case place eq early check-floorplan check-floorplan-case`,
with `make eco-src eco-function` running beside it from the start.

## Own checks

The sign-off command does not measure every target, so the project has
checks of its own for the rest. Each was seen to fail on its bad input.

| check | what it measures | failing case |
|---|---|---|
| `check-clocks` | insertion and skew at SS, FF and TT from the extracted final layout, lclk by region (the register block as its own row) and over all regions, each mclk's gated read side and ungated branch, fclk, with the register files' clock pins as sinks; no gate above an ingress or region enable flop, at most one register gate above a register-bank flop, every gated flop below its region gate and at most one leaf gate, each read side behind its root gate; the deepest leaf tree | a leaf buffer moved 120 um, a register file's leaf buffer moved, a flop on the trunk, an ingress flop behind a leaf gate, a decode flop on the ungated branch, a flop behind two leaf gates, an ingress flop behind a register-bank gate, the read and register-bank gates taken out, an ungated mclk flop behind the read gate |
| `check-cells` | SLVT share, no SLVT flop or clock cell, outline ratio, link pins on the short west edge, utilization; spare groups counted apart, their reach (25 um at most), every spare input tied and no spare flop clocked; on the ECO layout the spares in its list count as working cells and every other spare must stay tied | one flop swapped to SLVT; the central groups taken out, a spare input untied, a spare flop clocked; an unused spare untied beside used ones, a listed spare absent, a listed cell that is no spare |
| `check-scan` | a shift of two patterns through all 16 chains of the routed netlist | two chains' inputs swapped |
| `check-xprop` | four-state run from unknown inputs: no control output unknown after each reset | `link_rx_ready` without its reset |
| `check-xprop-netlist` | the same on the final netlist, from 64 starts of the flush handshakes' unreset state flops | the stall flop toggling |
| `bench-latency` | every memory request without contention written into its queue within 9 lclk cycles of its last beat | write pointer four edges late |
| `bench-powerup` | the four resets released in several orders and at different times | an lclk access answered in lclk reset |
| `bench-read-gate` | `reset_mclk` from a power-up in which each read side holds a transfer with its pointers equal, so that the read-side gate's mclk reset term is needed | the reset term taken out of `u_read_gate`'s enable |
| `check-power` | idle over full-load standard-cell power (15% at most) and full-load standard-cell power (23.0 mW at most), from the bench's idle and workload activity on the final netlist, by unit and by clock tree part, the rows summing to the totals | clock-gate enables forced on; release 1.1's workload power (`check-power-full-case`); a register file drawing nothing (`check-power-rows-case`) |
| `check-views-top` | each corner's Liberty model read back in a one-instance top and timed with the block's port budgets, against flat timing of every port of the final layout (5 ps), no negative model slack, the worst model slack per edge | `link_rx_ready` 100 ps late in the slow model; `io_valid`'s arc made 20 ps slower than its slack allows (`check-views-top-slack-case`) |

On release 1.3, `make eco-own-checks` runs every one of these checks and
reports on the ECO layout, its netlist and its views, with the patched RTL
and testbench where a check simulates, in folders of its own under
`build/eco`. `check-cells` there takes the ECO's list of the spares in use.

Static IR drop is the sign-off command's own check, fed at the bump sites
that the power-grid stage derives (`doc/plan.rst`, Power grid).

## Open points

- Hold cells stand at the budget of 2,300, and the count moves by a few
  hundred cells with small changes of the clock trees: trial layouts of
  release 1.2 gave 2,094 to 2,746 (`runs/023-release-candidate.rst`). The
  ingress offset is set from a placement estimate at SS, which does not
  predict the arrivals at FF well. The CXL.io output entries keep about 300
  delay cells after the header stage, since they are port registers and stay
  on the egress tree.
- The reset pins are left out of the read-back of the timing views, because
  the models time them as synchronous and read their hold 17 to 46 ps
  negative; the sign-off bounds them as crossings.
- The read-side gate's reset term matters only from a power-up in which a
  read side holds a transfer with its pointers equal. The locked testbench
  can't reach that state, so `bench-read-gate` plants it in a wrapper, with
  every other register at 0. The assertion that the gate shuts only on an
  idle read side runs in the four-state checks, not in the sign-off's
  testbench build.
- The ECO's testbench can't pin `QUEUE_STATUS` bits 3 and 4 between the
  bounds of the interface table, and its reads in an mclk reset come about
  14 ns after the reset starts, never at the bound. It makes no read in
  overlapping resets or in the release orders of `powerup_order`, and the
  first access after an lclk reset often gets ERROR and checks nothing
  (`doc/verification.rst`, What is not covered).
- During the ECO's route the router sees each tapped net's old wire as
  another net's, so it reports a short and a minimum-area mark between
  each of the 21 tapped nets and its own old wire (42 in run 027's stage)
  and stops after one round. The branches are appended to the old
  wire afterwards, the rule check of the whole layout then finds no
  violation, and the sign-off's DRC and LVS pass, but the router's own
  count can't be read as a result of the stage.
- On the ECO layout the clock check takes each sink's region from release
  1.2's synthesized netlist, whose instance names the layout keeps, and it
  leaves the spare flops out of the sinks. No spare flop is in use.
- `make layout-picture` still writes release 1.2's picture to
  `doc/layout.png` when release 1.2's DEF is newer than that file; `make
  eco-layout-picture` puts release 1.3's back.
- The power check's gate-level model needs Verilator's
  `-ftaskify-all-forked`, without which Verilator 5.046 stops with an
  internal error on release 1.2's netlist.
- The four-state netlist check forces the flush state flops to 64 starts and
  does not prove the handshake converges; `bench-latency` cannot see a queue
  write one to three cycles late; `powerup_order` asserts the resets on a
  drained block.

## Documents

- `doc/plan.rst`: the specification, with the pipeline, queues, registers,
  floorplan, clocking, power grid and budgets
- `doc/interface.rst`: ports, flit and message formats, order, credits,
  registers and resets, as seen from outside
- `doc/integration.rst`: the hand-off views and how the chip uses them
- `doc/design_review.rst`: the review cases and what covers each
- `doc/verification.rst`: the testbench's runs, coverage, mutants, random starts
- `runs/`: the run table, a record of each run that decided something, and
  excerpts of the last sign-off's reports
- `tools/README.rst`: the tools, their versions and the step each one runs
