# Metal-only change of release 1.3 on release 1.2's routed database
source [file join [file dirname [file normalize [info script]]] .. flow common.tcl]

set eco_dir $::env(ECO_LAYOUT_DIR)
set eco_layers {M2 M5}
open_stage 6_final
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
source [file join [file dirname [file normalize [info script]]] change.tcl]

# Touched nets as release 1.2 left them
set old_shapes {}
dict for {name kind} $touched {
  set net [$block findNet $name]
  dict set old_shapes $name [wire_shapes $net]
  if {$kind ne "new"} {
    puts [format "touched %-8s %-40s pins %3d  layers %s" $kind $name [llength [$net getITerms]] \
      [layers_of [dict get $old_shapes $name]]]
  }
}
foreach {name kind} $touched {
  if {$kind eq "tapped"} {
    foreach layer [layers_of [dict get $old_shapes $name]] {
      if {![regexp {^(M[1-5]|VIA[1-4][2-5])$} $layer]} {
        puts "note: tapped net $name has wire on $layer, which it keeps"
      }
    }
  }
}

# Held nets
# The router moves neighbouring wires to make way and cleans up their
# patches, so no old wire takes part in the route. Each net's shapes stand in
# as special wiring, which the router only avoids, and the wire itself is put
# back afterwards. A net that the change taps keeps its driver and gains the
# new pins only for the route, so that its new wire is the branch alone,
# which is then appended to the old wire.
proc hold_wire {net} {
  set wire [$net getWire]
  set special [odb::dbSWire_create $net ROUTED]
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      odb::dbSBox_create $special [$shape getTechVia] $x $y NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  $wire detach
  return $wire
}

set held {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $touched [$net getName]] || [$net getWire] eq "NULL"} {
    continue
  }
  dict set held $net [hold_wire $net]
  $net setSpecial
}
set tapped {}
dict for {name kind} $touched {
  if {$kind ne "tapped"} {
    continue
  }
  set net [$block findNet $name]
  set holder [odb::dbNet_create $block eco_holder_$name]
  set old_sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [[$iterm getInst] getName] ni [lmap used $spares_used {lindex $used 0}]} {
      lappend old_sinks $iterm
      $iterm connect $holder
    }
  }
  set wire [$net getWire]
  $wire detach
  $wire attach $holder
  dict set tapped $net [list [hold_wire $holder] $old_sinks $holder]
  $holder setSpecial
}
puts "held nets: [dict size $held], tapped nets: [dict size $tapped]"

# Route of the touched nets
dict for {name kind} $touched {
  if {$kind eq "rewired"} {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
set_routing_layers -signal [join $eco_layers -]
global_route -verbose
detailed_route -output_drc $eco_dir/eco_route.drc.rpt -bottom_routing_layer [lindex $eco_layers 0] \
  -top_routing_layer [lindex $eco_layers 1] -verbose 1
run_hook eco_route

# Held nets back, and tapped nets with their branch
dict for {net wire} $held {
  foreach special [$net getSWires] {
    odb::dbSWire_destroy $special
  }
  $net clearSpecial
  $wire attach $net
}
dict for {net entry} $tapped {
  lassign $entry wire old_sinks holder
  set branch [$net getWire]
  if {$branch eq "NULL"} {
    fail "tapped net [$net getName] got no branch"
  }
  $branch detach
  foreach special [$holder getSWires] {
    odb::dbSWire_destroy $special
  }
  $branch attach $holder
  $wire attach $net
  [$net getWire] append [$holder getWire]
  odb::dbWire_destroy [$holder getWire]
  $holder clearSpecial
  foreach iterm $old_sinks {
    $iterm connect $net
  }
  odb::dbNet_destroy $holder
}

# A tapped net keeps every shape of its old wire and gains the new branch.
set report [open $eco_dir/eco.rpt w]
puts $report "Metal-only change of release 1.3 on release 1.2's final database\n"
puts $report "Spare groups"
dict for {place group} $places {
  lassign [dict get $group_centres $group] x y
  puts $report [format "  %-10s %-12s at (%.1f, %.1f) um" $place $group [microns $x] [microns $y]]
}
puts $report "\nSpare cells used: [llength $spares_used]"
set channel [open $eco_dir/spares_used.csv w]
puts $channel "cell,group,role,master,use"
foreach used $spares_used {
  puts $channel [join $used ,]
  puts $report [format "  %-22s %-22s drives %s" [lindex $used 0] [lindex $used 3] [lindex $used 4]]
}
close $channel

set changed_layers {}
set kinds {}
puts $report "\nNets touched: [dict size $touched]"
dict for {name kind} $touched {
  set net [$block findNet $name]
  set shapes [wire_shapes $net]
  if {$kind eq "tapped"} {
    foreach shape [dict get $old_shapes $name] {
      if {$shape ni $shapes} {
        fail "tapped net $name lost its old shape $shape"
      }
    }
  }
  set added [lmap shape $shapes {expr {$shape in [dict get $old_shapes $name] ? [continue] : $shape}}]
  set removed [lmap shape [dict get $old_shapes $name] {expr {$shape in $shapes ? [continue] : $shape}}]
  set layers [layers_of [concat $added $removed]]
  foreach layer $layers {
    dict set changed_layers $layer 1
  }
  dict incr kinds $kind
  set length [expr {[$net getWire] eq "NULL" ? 0 : [microns [[$net getWire] getLength]]}]
  puts $report [format "  %-8s %-30s pins %3d  wire %6.1f um  shapes added %3d removed %3d  on %s" $kind $name \
    [llength [$net getITerms]] $length [llength $added] [llength $removed] $layers]
}
puts $report "\nNets by kind: $kinds"
set channel [open $eco_dir/nets_touched.csv w]
puts $channel "net,kind"
dict for {name kind} $touched {
  puts $channel "$name,$kind"
}
close $channel
puts $report "Layers changed: [lsort [dict keys $changed_layers]]"
foreach layer [dict keys $changed_layers] {
  if {![regexp {^(M[1-5]|VIA12|VIA23|VIA34|VIA45)$} $layer]} {
    fail "the change drew on $layer"
  }
}

# Rule check of the whole layout
drt::check_drc -output_file $eco_dir/eco_drc.rpt
set violations [regexp -all -line {^violation type} [read [open $eco_dir/eco_drc.rpt]]]
puts $report "Rule violations in the layout: $violations"
close $report
if {$violations} {
  fail "$violations rule violations after the change"
}

write_db $eco_dir/6_final.odb
write_def $eco_dir/6_final.def
write_verilog -remove_cells $tap_cell $eco_dir/6_final.v

# Timing of the new paths on extracted wires, setup at the slow corner and
# hold at the fast one
read_corners {func}
extract_parasitics -for_timing -ext_model_file $kit_dir/rcx_patterns.rules
set nets [get_nets {eco_queue0_flush_repeated eco_queue1_flush_repeated eco_status_read}]
file delete $eco_dir/eco_timing.rpt
foreach delay {max min} {
  report_checks -through $nets -path_delay $delay -group_path_count 3 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 >> $eco_dir/eco_timing.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $eco_dir/eco_timing.rpt
puts [read [open $eco_dir/eco.rpt]]
