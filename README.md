# Pawpaw-FDM

Pawpaw-FDM is the receive flit demultiplexer for one CXL x8 port of an AI
accelerator. It takes 256-byte flits from the link layer on a 1.0 GHz link
clock, sends CXL.io flits north to the transaction layer, sends H2D cache
messages north on one stream per class, and queues M2S memory requests for two
memory controllers, each on its own clock, in twelve SRAM macros. Registers
and counters sit behind a 32-bit AHB-Lite slave. The block is built in ASAP7 as
one flat level, `pawpaw_fdm`.

![Final layout of run 013: cell density, with the two rows of register files in the east](doc/layout.png)

*Placement density of the routed layout of run 013 (die 193.9 x 139.9 um).
The link enters on the west edge, and each channel's six register files stand
in a row against the north-east and south-east edges.*

**Status: not signed off.** The whole sign-off of run 013 ends `SIGNOFF
OPEN`: 26 checks pass, and one is open, since 70 pins of the scan enable tree
exceed the 320 ps slew limit at SS by up to 26 ps. Every other target below
is met, and the own checks pass. The open items are listed in
`signoff/pending`.

## Targets and results

Figures are from run 013 (`runs/013-held-cluster.rst`): the whole sign-off
command on the routed layout that the committed flow builds, and the
project's own checks on the same database. Timing is the sign-off's, from
extracted parasitics at SS (setup) and FF (hold) with 5% OCV, in both modes.

| target (specification) | measured | met |
|---|---|---|
| lclk 1.0 GHz at SS, 30 ps setup and 10 ps hold uncertainty | setup +42.4 ps, hold +11.5 ps | yes |
| mclk0, mclk1 800 MHz; fclk 400 MHz | setup +318, +326, +970 ps; hold +12.9, +11.9, +14.6 ps | yes |
| crossings within 1.0 ns | +271 ps; every crossing has its scheme (sign-off `crossings`) | yes |
| scan shift at 100 MHz on every clock | every timing check passes in shift mode; all 16 chains shift two patterns (`check-scan`) | yes |
| port budgets: west 400/450 ps, north 500 ps, east 550/500 ps, south 1.0 ns | met at every corner with the specification's budgets; port registers within 31 ps of their clock's mean arrival | yes |
| lclk insertion 350 ps or less, pin through the gates to every flop | 300.9 ps at SS (ingress branch), 179.1 at FF, 223.1 at TT | yes |
| lclk skew 80 ps or less across all regions | 48.7 ps at SS, 36.3 at FF, 40.4 at TT | yes |
| mclk0, mclk1, fclk insertion 350 ps, skew 80 ps | 174.6 / 14.9, 184.3 / 21.6, 97.3 / 3.9 ps at SS | yes |
| idle standard-cell power 15% of full load or less | 10.1%: 3.76 mW idle against 37.11 mW on the workload, at TT (`check-power`) | yes |
| SLVT at most 35% of cells | 1.1% of 89,666 standard cells | yes |
| static IR drop 3% per rail or less | 1.66% on VDD, 2.26% on VSS, with the register files at their Liberty power plus 2.5 mW each | yes |
| outline about 1.4:1, link on the short west edge | die 193.9 x 139.9 um (1.39:1), all 530 `link_*` pins on the west edge | yes |
| 54% starting utilization | 54.0% at the floorplan, 65.1% routed with cells and register files | yes |
| M1 to M7 for signals, M8 and M9 for power | routed on M2 to M7 with no router marker; M8 and M9 carry the grid | yes |
| slew, capacitance and fanout limits | 70 scan-enable pins over the 320 ps slew limit at SS, worst 346 ps | no |
| throughput, one flit per 4 lclk cycles | 4.000 lclk per flit on the workload | yes |
| memory request at its queue within 9 lclk cycles | worst 10.88 ns at the channel port, within the bench's 16.5 ns bound that adds the crossing | yes |
| about 50,000 cells | 70,720 synthesized, 18,772 flops; 89,666 placed | over |
| DRC and LVS | no DRC marker beyond the rules that stock blocks break too; every pin on its net | yes |
| coverage 90%, mutants | 100% of lines and branches; 30 of 30 and 20 of 20 mutants caught | yes |

Open items stand in `signoff/pending` with their figures and causes. The
cell count is 41% over the estimate, mostly in egress and reassembly: each
H2D class holds its whole credit grant in flops, so that a blocked class
never stops the others, and ASAP7 has no enable flop, so each stored bit
costs a hold mux. The same count makes every lclk scan chain 1,307 or 1,308
flops long against the planned 800.

## RTL freeze

The RTL is frozen at commit `bd7b35b`, the restart of a queue flush that a
reset finds zeroed without its acknowledge. It synthesizes to 70,720
standard cells, 18,772 flops and the 12 register files, 13,866 um2 of cell
and register file area, which at the starting utilization of 54% gives a core
of 189.6 x 135.5 um and a die of 193.9 x 139.9 um (runs 012 and 013). From here on an
RTL change needs a reason from a report, a review or a failing test, and CI
runs coverage with the bench and mutants.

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
| `make views` | hand-off views in `build/views`: GDS, LEF, netlist, SDC of each mode, Liberty and SPEF of each corner |
| `make region-map` | every lclk sink with its region, `build/views/pawpaw_fdm.lclk_regions.csv` |
| `make eq` | equivalence of the stitched netlist with the RTL |
| `make function` | the testbench on the RTL, mutants and coverage, through the sign-off command |
| `make early` | the sign-off command's early check of the placed design |
| `make check-floorplan` | the floorplan and scan targets on the placed design |
| `make check-clocks`, `check-cells`, `check-scan`, `check-power`, `check-xprop` | the project's own checks (below), each with a `-case` target that must fail |
| `make signoff` | the whole sign-off on the final layout, then the own checks and the views |
| `make model` | the protocol models (outside CI; needs Debian's `rumur`) |

The test command, which `.ci/run` runs after checking the tools, is
`make function check-xprop check-xprop-case place eq early check-floorplan check-floorplan-case`.

## Own checks

The sign-off command does not measure every target, so the project has
checks of its own for the rest. Each was seen to fail on its bad input.

| check | what it measures | failing case |
|---|---|---|
| `check-clocks` | insertion and skew at SS, FF and TT from the extracted final layout, lclk by region and over all regions, mclk0, mclk1, fclk | a leaf buffer moved 120 um |
| `check-cells` | SLVT share, no SLVT flop or clock cell, outline ratio, link pins on the short west edge, utilization | one flop swapped to SLVT |
| `check-scan` | a shift of two patterns through all 16 chains of the routed netlist | two chains' inputs swapped |
| `check-xprop` | four-state run from unknown inputs: no control output unknown after each reset | `link_rx_ready` without its reset |
| `check-power` | idle over full-load standard-cell power, from the bench's idle and workload activity on the final netlist | clock-gate enables forced on |

Static IR drop is the sign-off command's own check, fed at the bump sites
that the power-grid stage derives (`doc/plan.rst`, Power grid).

## Documents

- `doc/plan.rst`: the specification, with the pipeline, queues, registers,
  floorplan, clocking, power grid and budgets
- `doc/interface.rst`: ports, flit and message formats, order, credits,
  registers and resets, as seen from outside
- `doc/design_review.rst`: the review cases and what covers each
- `doc/verification.rst`: the testbench's runs, coverage, mutants, random starts
- `runs/`: the run table, a record of each run that decided something, and
  excerpts of the last sign-off's reports
- `tools/README.rst`: the tools, their versions and the step each one runs
