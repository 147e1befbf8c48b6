# Placement with timing repair at the slow corner
source [file join [file dirname [info script]] common.tcl]

open_stage 3_2_scan_stitch
read_modes func
set_routing_layers -signal $signal_layers -clock $clock_layers

# Every port that switches meets a buffer of its own before any logic, so the
# block's pins see one known load and drive. An input's buffer is a delay
# cell: its minimum input delay of 0 at the clock's mean arrival left the
# input register some 15 ps short of hold at FF, and two or three hold buffers
# on each of a thousand inputs made most of the hold cells (run 014).
unset_dont_use $input_buffer_cell
buffer_ports -inputs -buffer_cell $input_buffer_cell
set_dont_use $input_buffer_cell
buffer_ports -outputs

# Scan enable tree
# It is built before any repair, which would buffer the constant net with
# inverters.
source $flow_dir/scan_enable.tcl
build_scan_enable_tree

estimate_parasitics -placement
repair_design
repair_timing -setup
source $flow_dir/spares.tcl
detailed_placement
improve_placement

check_placement -verbose
check_macros
global_connect
check_supplies

report_design_area
report_cell_usage
save_stage 3_3_place 1

# Congestion
# A trial global route of the saved placement gives the overflow that decides
# soft blockages at the mouths of the macro channels.
global_route -allow_congestion -verbose -congestion_report_file $layout_dir/3_3_place.congestion.rpt
