# First global placement, timed at the slow corner
source [file join [file dirname [info script]] common.tcl]

open_stage 2_6_scan_swap
read_modes func
set_routing_layers -signal $signal_layers -clock $clock_layers

global_placement -timing_driven -density $place_density -random_seed $place_seed

report_design_area
save_stage 3_1_global_place
