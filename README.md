# Pawpaw-FDM

Pawpaw-FDM is the receive flit demultiplexer for one CXL x8 port of an AI
accelerator. It takes 256-byte flits from the link layer on a 1.0 GHz link
clock, sends CXL.io flits north to the transaction layer, sends H2D cache
messages north on one stream per class, and queues M2S memory requests for two
memory controllers, each on its own clock, in twelve SRAM macros. Registers
and counters sit behind a 32-bit AHB-Lite slave. The block is built in ASAP7 as
one flat level, `pawpaw_fdm`.

![Placement of run 007: cell density, with the two rows of register files in the east](doc/layout.png)

*Placement density of run 007 (die 193.9 x 139.9 um). The link enters on the
west edge, and each channel's six register files stand in a row against the
north-east and south-east edges.*

**Status: not signed off.** The design has been synthesized and placed. Clock
trees, routing, the GDS and the full sign-off have not been run yet, so the
targets that need them are still open.

## Targets and results

| target (specification) | measured | run |
|---|---|---|
| throughput, one flit per 4 lclk cycles | 4.000 lclk per flit, workload at seeds 1 to 5 | bench, run 005 |
| lclk 1.0 GHz at SS, func mode | +71.0 ps WNS at placement, ideal clocks | run 007 |
| mclk0, mclk1 800 MHz; fclk 400 MHz | +259.2, +242.3, +879.9 ps at placement | run 007 |
| shift mode, every clock at 10 ns | +4,380 ps or more on every clock | run 007 |
| crossings within 1.0 ns | +278.0 ps at placement | run 007 |
| port budgets (west 400/450, north 500, east 550/500, south 1.0 ns) | met at placement with ideal clocks | run 007 |
| lclk insertion 350 ps, skew 80 ps, per region | not measured: no clock tree yet | |
| mclk0, mclk1, fclk insertion 350 ps, skew 80 ps | not measured: no clock tree yet | |
| idle power at most 15% of full load | not measured: needs the final netlist | |
| SLVT at most 35% of cells | 5.5% of synthesized cells | run 007 |
| static IR drop at most 3% per rail | not measured: needs the routed database | |
| outline about 1.4:1, 54% starting utilization | 1.39:1, 54.0% at the floorplan, 62% placed | run 007 |
| signals on M1 to M7, power on M8 and M9 | set in the flow, held by the floorplan check | run 007 |
| about 50,000 cells | 70,744 synthesized, 18,772 flops | run 007 |

The cell count is 40% over the estimate, mostly in egress and reassembly.
Each H2D class holds its whole credit grant in flops (8 Req, 8 Rsp and 6 Data
lines), so that a blocked class never stops the others, and each flop needs
its own hold mux because ASAP7 has no enable flop. The same count makes every
scan chain longer than the planned 800 flops. Both are listed in
`signoff/pending`.

## Building

The project needs the machine's `signoff` command, which is the sign-off:
only a `SIGNOFF PASS` from it counts as signed off. It also needs the ASAP7
platform of OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Verilator, and
the four tools that `tools/README.rst` names, with their versions and the step
that each one runs.

Make `build` a link to a folder outside the work tree before the first run,
for example `ln -s /var/cache/pawpaw_fdm/build build`. A stage is redone when
the content of its inputs changes.

| command | what it does |
|---|---|
| `make synth` | synthesis, with a cell report by unit in `build/synth/units.txt` |
| `make place` | floorplan, macros, pins, power grid, taps, scan flops, global placement and chain stitching |
| `make layout` | placement with timing repair at the slow corner, and timing reports for both modes |
| `make eq` | equivalence of the stitched netlist with the RTL |
| `make bench`, `make mutants` | the testbench on the RTL, and the mutant check, through the sign-off command |
| `make early` | the sign-off command's early check of the placed design |
| `make check-floorplan` | the floorplan and scan targets on the placed design |
| `make model` | the protocol models (outside CI; needs Debian's `rumur`) |

The test command, which `.ci/run` runs after checking the tools, is
`make mutants place eq early check-floorplan check-floorplan-case`.

## Documents

- `doc/plan.rst`: the specification, with the pipeline, queues, registers,
  floorplan, clocking and budgets
- `doc/interface.rst`: ports, flit and message formats, order, credits,
  registers and resets, as seen from outside
- `doc/design_review.rst`: the review cases and what covers each
- `doc/verification.rst`: the testbench's runs and what each checks
- `runs/`: the run table and a record of each run that decided something
