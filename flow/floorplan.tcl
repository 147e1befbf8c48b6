# Die and rows of the frozen outline
source [file join [file dirname [info script]] common.tcl]

read_views
read_timing_views
read_verilog $::env(LAYOUT_NETLIST)
link_design $design_top
read_modes func

# Core size
# The outline is fixed at the RTL freeze's size, in whole rows and sites. The
# cell and macro area is printed to show the starting utilization it gives.
set cell_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set core_width [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]
puts [format "cell and macro area %.1f um2, core %.3f x %.3f um (%d rows of %d sites), utilization %.1f%%" \
  $cell_area $core_width $core_height $core_rows $core_sites [expr {100.0 * $cell_area / ($core_width * $core_height)}]]

set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $kit_dir/openRoad/make_tracks.tcl

report_design_area
save_stage 2_1_floorplan
