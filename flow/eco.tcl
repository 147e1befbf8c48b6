# Last repairs on the routed design, timed on extracted wires: the changed
# cells are placed, their nets routed again and the design extracted again.
source [file join [file dirname [info script]] common.tcl]

open_stage 5_2_route
read_corners {func shift}
set_routing_layers -signal $signal_layers -clock $clock_layers
extract_parasitics -for_timing -ext_model_file $kit_dir/rcx_patterns.rules
report_worst_slack -max
report_worst_slack -min

set eco_done 0
run_hook eco
if {!$eco_done} {
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin $setup_margin
  repair_hold $eco_hold_margin
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $layout_dir/5_3_eco.drc.rpt -bottom_routing_layer $bottom_routing_layer \
    -top_routing_layer $top_routing_layer -verbose 1
}

extract_parasitics -for_timing -ext_model_file $kit_dir/rcx_patterns.rules
source $flow_dir/scan_enable.tcl
check_scan_enable_tree $scan_enable_slew_limit

report_worst_slack -max
report_worst_slack -min
report_design_area
save_stage 5_3_eco 1
