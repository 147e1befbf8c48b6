# Die and rows from the synthesized area
source [file join [file dirname [info script]] common.tcl]

read_views
read_timing_views
read_verilog $::env(LAYOUT_NETLIST)
link_design $design_top
read_modes func

# Core size
# Standard cells and macros together fill the core to the starting utilization,
# with the core's width over its height at the outline's ratio. Both sides are
# whole rows and sites, so nothing is lost to snapping.
set cell_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set core_area [expr {$cell_area / ($utilization / 100.0)}]
set core_height [expr {sqrt($core_area / $aspect)}]
set rows [expr {int(round($core_height / $row_height))}]
set sites [expr {int(round($core_height * $aspect / $site_width))}]
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
puts [format "cell and macro area %.1f um2, core %.3f x %.3f um, %d rows of %d sites" \
  $cell_area $core_width $core_height $rows $sites]

set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $kit_dir/openRoad/make_tracks.tcl

report_design_area
save_stage 2_1_floorplan
