# Fillers, supply connections and the final database
source [file join [file dirname [info script]] common.tcl]

open_stage 5_3_eco
filler_placement $filler_cells
global_connect
check_placement -verbose
check_supplies
check_macros
report_design_area
save_stage 6_final 1
