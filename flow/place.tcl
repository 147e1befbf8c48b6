# Placement with timing repair at the slow corner
source [file join [file dirname [info script]] common.tcl]

open_stage 3_2_scan_stitch
read_modes func
set_routing_layers -signal $signal_layers -clock $clock_layers

# Every port that switches meets a buffer of its own before any logic, so the
# block's pins see one known load and drive.
buffer_ports -inputs -outputs

estimate_parasitics -placement
repair_design

# The scan enable is a constant in both modes, so the timer gives its net no
# slew and later repairs leave it alone. Its tree is repaired here with the
# constant lifted, and with a margin for the wires that routing adds.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $scan_enable_slew_margin
set_case_analysis 0 [get_ports scan_en]
set scan_enable_tree [repeater_tree [[[ord::get_db_block] findBTerm scan_en] getNet]]
foreach inst $scan_enable_tree {
  $inst setDoNotTouch 1
}
puts "scan enable tree: [llength $scan_enable_tree] cells kept"
repair_timing -setup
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
