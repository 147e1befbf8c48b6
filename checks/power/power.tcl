# Power of one layout stage over one activity window, at the typical corner

foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
source [file join [file dirname [file normalize [info script]]] ../../flow/read_layout.tcl]
read_layout $::env(POWER_DEF)
read_spef $::env(POWER_SPEF)

# Constraints
# The port budgets take the mean clock arrival only once the tree is built.
set ::clock_tree_built 1
read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]

# One report for each activity file
foreach {name saif} $::env(POWER_RUNS) {
  read_saif -scope $::env(POWER_SCOPE) $saif
  puts "POWER report $name"
  report_activity_annotation
  foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
    set clock [get_pins -of_objects $gate -filter "direction == output"]
    puts "POWER gated clock [get_full_name $gate] [get_property $clock activity]"
  }
  report_power -digits 6

  # Power of every cell, for the table by unit and clock tree part
  set channel [open $::env(POWER_CELLS)/$name.cells w]
  set scene [sta::cmd_scene]
  foreach inst [[ord::get_db_block] getInsts] {
    set cell [sta::find_instance [$inst getName]]
    if {$cell eq "NULL" || $cell eq ""} {
      puts "POWER FAIL: the timer has no instance [$inst getName]"
      exit 1
    }
    puts $channel "[$inst getName] [lmap value [sta::instance_power $cell $scene] {format %.6e $value}]"
  }
  close $channel
}
