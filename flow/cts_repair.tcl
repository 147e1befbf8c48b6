# Timing repair behind the clock tree, both modes, setup at the slow corner and
# hold at the fast one
source [file join [file dirname [info script]] common.tcl]

open_stage 4_1_cts
read_corners {func shift}
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_estimate_layer
estimate_parasitics -placement

repair_design
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_design_area
save_stage 4_2_cts_repair 1
