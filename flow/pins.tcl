# Ports on the edges that face their logic
source [file join [file dirname [info script]] common.tcl]

open_stage 2_2_macros

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]

# Release 2.0 keeps every signal pin where release 1.2 put it, on the same
# die, because the chip's floorplan places the four copies of the block around
# those pins. place_pins would order them anew from the netlist, which the
# north output buffers of release 2.0 changed. The edges of pin_edges and
# clock_pins still hold for every pin.
proc expected_edge {name} {
  global pin_edges clock_pins
  foreach {clock where} $clock_pins {
    if {$name eq $clock} {
      return [lindex $where 0]
    }
  }
  foreach {pattern where} $pin_edges {
    if {[string match $pattern $name]} {
      return [lindex $where 0]
    }
  }
  return ""
}

proc nearest_edge {x y} {
  global die_width die_height
  set gaps [dict create left $x right [expr {$die_width - $x}] bottom $y top [expr {$die_height - $y}]]
  return [lindex [lsort -stride 2 -index 1 -real $gaps] 0]
}

set placed {}
set channel [open [file join $flow_dir $pin_table]]
foreach line [split [read $channel] \n] {
  if {$line eq "" || [string match "#*" $line]} {
    continue
  }
  lassign [split $line \t] name layer x y width height
  if {[$block findBTerm $name] eq "NULL"} {
    fail "$pin_table names $name, which the netlist lacks"
  }
  set edge [nearest_edge $x $y]
  if {$edge ne [expected_edge $name]} {
    fail "$name stands on the $edge edge in $pin_table, not on the [expected_edge $name] one"
  }
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height] \
    -force_to_die_boundary
  dict set placed $name 1
}
close $channel

set missing {}
foreach term [$block getBTerms] {
  if {[$term getSigType] ni {POWER GROUND} && ![dict exists $placed [$term getName]]} {
    lappend missing [$term getName]
  }
}
if {[llength $missing]} {
  fail "ports missing from $pin_table: $missing"
}
puts "[dict size $placed] pins in release 1.2's places"

save_stage 2_3_pins
