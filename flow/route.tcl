# Detailed routing on the global route's guides
source [file join [file dirname [info script]] common.tcl]

open_stage 5_1_global_route
set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route -output_drc $layout_dir/5_2_route.drc.rpt -bottom_routing_layer $bottom_routing_layer \
  -top_routing_layer $top_routing_layer -verbose 1
run_hook route
save_stage 5_2_route 1
