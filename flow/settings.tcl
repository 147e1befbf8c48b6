# Layout settings, by stage

# Kit
set site asap7sc7p5t
set row_height 0.270
set site_width 0.054
set tap_cell TAPCELL_ASAP7_75t_R
set dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_*
  DFF*_ASAP7_75t_L DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_L SDF*_ASAP7_75t_SL
  DHL*_ASAP7_75t_L DHL*_ASAP7_75t_SL DLL*_ASAP7_75t_L DLL*_ASAP7_75t_SL
  ICG*DC_ASAP7* ICG*_ASAP7_75t_L ICG*_ASAP7_75t_SL
}

# The delay cells are barred with the other weak cells above, but hold repair
# needs them: one stands for several buffers on a scan path.
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# M8 and M9 carry only the grid. The platform gives them no resistance, which
# stops grid analysis, so they get the extraction rules' values.
set upper_layer_resistance {M8 8.4e-3 M9 8.9e-3}

# Floorplan
# Outline: 54% of the cell and register-file area at 1.4:1. Release 2.0's
# 12,067 um2 give the same rows and sites as release 1.2's 12,064 um2.
set core_sites 3275
set core_rows 468
set core_margin 2.16

# Macros
set macro_masters {fakeregfile_128x64 fakeregfile_64x64}
set macro_channels {0 u_queue0 1 u_queue1}
set macro_edges {0 top 1 bottom}
set macro_halo 2.0
set macro_channel 10.0
set macro_east_gap 10.0
set macro_orients {R0 MY}
set pin_edge_cut_layer V4
set pin_edge_band 0.06

# Pins
# Every signal pin stands where release 1.2 put it, as flow/pin_table.py read
# it from release 1.2's final DEF. The pins stage holds each to the edge below:
# a pattern's edge (with release 1.2's share of it, 0 at the west or south
# end) or a clock's.
set pin_table pins_release_1_2.tsv
set pin_edges {
  link_*      {left 0.0 1.0}
  lclk_rst_n  {left 0.0 1.0}
  io_*        {top 0.0 1.0}
  cache_*     {top 0.0 1.0}
  mc0_*       {right 0.5 1.0}
  mclk0_rst_n {right 0.5 1.0}
  mc1_*       {right 0.0 0.5}
  mclk1_rst_n {right 0.0 0.5}
  ahb_*       {bottom 0.0 1.0}
  scan_*      {bottom 0.0 1.0}
  fclk_rst_n  {bottom 0.0 1.0}
}
set clock_pins {
  lclk  {left 0.50 M6}
  mclk0 {right mc0_* M6}
  mclk1 {right mc1_* M6}
  fclk  {bottom 0.50 M5}
}

# Power grid
set supply_nets {VDD VSS}
set rail_width 0.018
set straps {
  M5 {width 0.120 spacing 0.072 pitch 5.40 offset 0.300}
  M6 {width 0.288 spacing 0.096 pitch 5.40 offset 0.513}
  M7 {width 0.544 spacing 0.256 pitch 5.40 offset 2.000}
  M8 {width 1.600 spacing 1.000 pitch 5.20 offset 2.000}
  M9 {width 1.600 spacing 1.000 pitch 5.20 offset 2.000}
}
set macro_straps {
  M5 {width 0.120 spacing 0.072 pitch 2.16 offset 0.540}
}
set via_cut_pitch {M6-M7 {0.34 0.08} M8-M9 {0.114 0.114}}
set bump_pitch 50.0
set bump_pad 16.0

# Taps
set tap_distance 25.0

# Register clock gates
# Cut by placement cluster after the first global placement, so that a gate
# with its leaf tree stays within about 80 ps of its flops.
set leaf_gate_fanout 16
set leaf_gate_span 35.0

# Scan
set scan_chain_count 16
set scan_chain_limit 1400
set scan_strip_width 6.0
set scan_domains {lclk mclk0 mclk1 fclk}
set scan_swaps {DFFHQN SDFH DFFLQN SDFL}
set scan_ports constraints/scan_chains.tcl
set asynchronous_inputs {lclk_rst_n mclk0_rst_n mclk1_rst_n fclk_rst_n}

# Port buffers
set input_buffer_cell HB4xp67_ASAP7_75t_R

# Scan enable tree
# Leaves drive placement clusters of flops, the levels above fan out by eight,
# and every net is sized to half the cells' 320 ps slew limit at placement.
set scan_enable_leaf_fanout 24
set scan_enable_fanout 8
set scan_enable_buffers {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R}
set scan_enable_slew_target 160
set scan_enable_slew_limit 320

# Placement
set signal_layers M2-M7
set clock_layers M4-M7
set place_density 0.62
set place_seed 1

# Clock trees
set lclk_regions {decode reasm qw0 qw1 egress}
set lclk_trunk_layers M6-M7
set ungated_buffer BUFx4_ASAP7_75t_R
set ungated_buffers {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set ungated_delay_buffers {BUFx4_ASAP7_75t_R BUFx4_ASAP7_75t_L}
set ungated_delay_stages 2
# The ingress offset is chosen at SS from the placement, before the early
# regions move, but it serves hold at FF. In run 032 ingress stood 12 ps ahead
# of the gated mean at SS and 4 ps behind it at FF, and the early regions'
# larger shift moves that mean ahead by some more, so the offset aims 20 ps
# further ahead than release 1.2's (run 035: 829 west-input hold cells at -25 ps).
set ungated_offset -35
set early_regions {decode qw0 qw1}
# Each step takes a buffer of about 20 ps, so a 30 ps aim left the regions
# 4 to 9 ps short once the pins of release 1.2 moved the placement (run 034).
set early_region_shift 35
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_cluster_size 24
set clock_cluster_diameter 40
set clock_estimate_layer M5
set macro_clock_candidates 6
set macro_clock_stage 20
set macro_clock_buffer BUFx16f_ASAP7_75t_L

# Repair after the clock tree
# Every stage that reads the modes times the ports against their budgets less
# this margin, which stands for the reconvergence credit that the timing
# models lack (the constraints' port margin). A north output whose register
# shares the egress tree with the reference register down to the fourth level
# took 33 ps of credit at 900 ps, more than the 20 ps that release 1.2 kept.
set repair_port_margin 40
set setup_margin 10
set hold_margin 5
# Hold on extracted wires read up to 8 ps better in the flow than at sign-off
# (run 009, an input port at the fast corner), so the last repair aims higher.
set eco_hold_margin 12

# Routing
set bottom_routing_layer M2
set top_routing_layer M7
set routing_adjustment 0.25

# Finish
# Each threshold flavour has its own implant, so each gets its own fillers.
set filler_cells {}
foreach flavour {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend filler_cells ${cell}_ASAP7_75t_$flavour
  }
}
