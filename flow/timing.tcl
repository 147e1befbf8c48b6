# Setup timing of a saved stage in one mode, at the slow corner
source [file join [file dirname [info script]] common.tcl]

set stage $::env(LAYOUT_STAGE)
set mode $::env(LAYOUT_MODE)
open_stage $stage
read_modes $mode
estimate_parasitics -placement

report_group_slack $mode $layout_dir/$stage.$mode.timing.rpt

# Hold before the clock tree and its repair, for reference
set channel [open $layout_dir/$stage.$mode.timing.rpt a]
puts $channel [format "%-6s %-11s %9.1f %11.1f" $mode hold [worst_slack -min] [total_negative_slack -min]]
close $channel

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $layout_dir/$stage.$mode.paths.rpt
puts [read [open $layout_dir/$stage.$mode.timing.rpt]]
report_design_area
