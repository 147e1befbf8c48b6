# Global routing, with a repair on the routed estimates
source [file join [file dirname [info script]] common.tcl]

open_stage 4_2_cts_repair
read_corners {func shift}
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -congestion_iterations 100 -verbose \
  -congestion_report_file $layout_dir/5_1_global_route.congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
set hold_repaired 0
run_hook global_route
if {!$hold_repaired} {
  repair_hold $hold_margin
}

# The scan enable tree is built again on the rows that now hold every hold
# cell, so that its leaves stand among their flops.
source $flow_dir/scan_enable.tcl
build_scan_enable_tree
detailed_placement
global_route -end_incremental -congestion_report_file $layout_dir/5_1_global_route.incremental.rpt
check_placement -verbose

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_design_area
save_stage 5_1_global_route
