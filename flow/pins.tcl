# Ports on the edges that face their logic
source [file join [file dirname [info script]] common.tcl]

open_stage 2_2_macros

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]

proc edge_point {edge share} {
  global die_width die_height
  switch $edge {
    left   { return [list 0 [expr {$share * $die_height}]] }
    right  { return [list $die_width [expr {$share * $die_height}]] }
    bottom { return [list [expr {$share * $die_width}] 0] }
    top    { return [list [expr {$share * $die_width}] $die_height] }
  }
}

# Clock pins
# lclk enters mid-west on M6, where its trunk starts, and fclk mid-south. Each
# mclk joins its channel's pins here and moves to their middle once they are
# placed.
set placed {}
set centred {}
foreach {clock where} $clock_pins {
  lassign $where edge share layer
  if {[string is double $share]} {
    place_pin -pin_name $clock -layer $layer -location [edge_point $edge $share] -force_to_die_boundary
    lappend placed $clock
  } else {
    lappend centred $clock $edge $share $layer
  }
}

# Edges by prefix
set assigned $placed
foreach {pattern where} $pin_edges {
  lassign $where edge from to
  set names {}
  foreach {clock edge_of_clock pattern_of_clock layer} $centred {
    if {$pattern_of_clock eq $pattern} {
      lappend names $clock
    }
  }
  foreach term [$block getBTerms] {
    set name [$term getName]
    if {[string match $pattern $name] && [lsearch -exact $assigned $name] < 0 && [lsearch -exact $names $name] < 0} {
      lappend names $name
    }
  }
  if {[llength $names] == 0} {
    fail "pin pattern $pattern matches no port"
  }
  set length [expr {$edge eq "left" || $edge eq "right" ? $die_height : $die_width}]
  set begin [expr {$from * $length}]
  set end [expr {$to * $length}]
  set_io_pin_constraint -pin_names $names -region [format "%s:%.3f-%.3f" $edge $begin $end]
  lappend assigned {*}$names
  puts "[llength $names] ports $pattern on $edge from $begin to $end um"
}

set missing {}
foreach term [$block getBTerms] {
  if {[lsearch -exact $assigned [$term getName]] < 0} {
    lappend missing [$term getName]
  }
}
if {[llength $missing]} {
  fail "ports without an edge: $missing"
}

# Pins stand at least pin_spacing_tracks apart, which spreads each bus along its
# edge rather than packing it against its logic.
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical \
  -corner_avoidance $pin_corner_keepout -min_distance $pin_spacing_tracks -min_distance_in_tracks

foreach {clock edge pattern layer} $centred {
  set sum 0.0
  set count 0
  foreach term [$block getBTerms] {
    if {[string match $pattern [$term getName]]} {
      set box [[lindex [$term getBPins] 0] getBBox]
      if {$edge eq "left" || $edge eq "right"} {
        set position [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
        set length $die_height
      } else {
        set position [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        set length $die_width
      }
      set sum [expr {$sum + $position}]
      incr count
    }
  }
  place_pin -pin_name $clock -layer $layer -location [edge_point $edge [expr {$sum / $count / $length}]] \
    -force_to_die_boundary
}

save_stage 2_3_pins
