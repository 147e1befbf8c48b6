# Spare cells of a layout with their group's centre, for metal-only changes
source [file join [file dirname [file normalize [info script]]] read_layout.tcl]

foreach variable {SPARES_DEF SPARE_MAP} {
  if {![info exists ::env($variable)]} {
    puts "Error: $variable is not set"
    exit 1
  }
}
read_layout $::env(SPARES_DEF)
set block [ord::get_db_block]
set unit [expr {double([$block getDbUnitsPerMicron])}]

# Groups by column and row
set groups {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} {
    continue
  }
  if {![regexp {^spare_(\d+)_(\d+)_\w+$} $name -> column row]} {
    puts "Error: spare cell $name is not named spare_<column>_<row>_<role>"
    exit 1
  }
  dict lappend groups [list $column $row] $inst
}
if {[dict size $groups] == 0} {
  puts "Error: $::env(SPARES_DEF) holds no spare cells (spare_*)"
  exit 1
}

set channel [open $::env(SPARE_MAP) w]
puts $channel "group,cell,master,x_um,y_um,group_x_um,group_y_um"
set cells 0
foreach key [lsort -integer -index 1 [lsort -integer -index 0 [dict keys $groups]]] {
  set members [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [dict get $groups $key]]
  set boxes [lmap inst $members {$inst getBBox}]
  set group_x [expr {([tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]] \
                      + [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]) / 2.0 / $unit}]
  set group_y [expr {([tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]] \
                      + [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]) / 2.0 / $unit}]
  foreach inst $members box $boxes {
    puts $channel [format "spare_%d_%d,%s,%s,%.3f,%.3f,%.3f,%.3f" {*}$key [$inst getName] [[$inst getMaster] getName] \
      [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $unit}] \
      $group_x $group_y]
    incr cells
  }
}
close $channel
puts "[dict size $groups] spare groups, $cells cells written to $::env(SPARE_MAP)"
