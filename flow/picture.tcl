# Cells of the final layout by clock region, for the README picture

# The region map reads the layout and assigns the lclk sinks. Its files go
# beside our table, and it stops the picture on any sink that fits no region.
set table $::env(LAYOUT_CELLS)
set ::env(REGION_MAP_DEF) $::env(LAYOUT_DEF)
set ::env(REGION_MAP) [file rootname $table].lclk_regions.csv
set ::env(REGION_MAP_LEAF_GATES) [file rootname $table].lclk_leaf_gates.csv
source [file join [file dirname [file normalize [info script]]] region_map.tcl]

set block [ord::get_db_block]
set class_of {}

proc plain {name} {
  return [string map {\\ ""} $name]
}

proc claim {inst class} {
  global class_of
  if {![dict exists $class_of $inst]} {
    dict set class_of $inst $class
  }
}

proc output_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

# Register files, whatever clocks they take, and spare cells with their ties
set drawn {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK"} {
    claim $inst files
  } elseif {[string match spare_* [$inst getName]]} {
    claim $inst spares
  }
  if {[$master getType] in {BLOCK CORE CORE_TIEHIGH CORE_TIELOW}} {
    lappend drawn $inst
  }
}

# Root cluster: the region gates, the ingress branch buffer and the repeaters
# above them, with the trunk nets that join them to the pin
set trunk_nets {}
set nets [list [[$block findBTerm lclk] getNet]]
while {[llength $nets]} {
  set next {}
  foreach net $nets {
    lappend trunk_nets $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set name [plain [$inst getName]]
      if {[regexp {^u_gate_(\w+)\.u_icg$} $name -> region] && $region in $lclk_regions} {
        claim $inst cluster
      } elseif {$name eq $ungated_root} {
        claim $inst cluster
      } elseif {[is_repeater $inst]} {
        claim $inst cluster
        lappend next {*}[output_nets $inst]
      }
    }
  }
  set nets $next
}

# lclk sinks take the region of the map
set channel [open $::env(REGION_MAP)]
set header [split [gets $channel] ,]
set name_column [lsearch -exact $header instance]
set region_column [lsearch -exact $header region]
if {$name_column < 0 || $region_column < 0} {
  fail "$::env(REGION_MAP) has no instance or region column"
}
set region_of_name {}
while {[gets $channel line] >= 0} {
  set fields [split $line ,]
  dict set region_of_name [lindex $fields $name_column] [lindex $fields $region_column]
}
close $channel

# Every other clock tree, with its sinks, takes the region of its clock
set clock_class {mclk0 qr0 mclk1 qr1 fclk regs}
foreach {clock class} $clock_class {
  set nets [list [[$block findBTerm $clock] getNet]]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        claim $inst $class
        if {[is_repeater $inst] || [string match ICG* [[$inst getMaster] getName]]} {
          lappend next {*}[output_nets $inst]
        }
      }
    }
    set nets $next
  }
}

# lclk sinks by the map, other cells by their unit
set units {
  u_ingress. ingress u_decode. decode u_reasm. reasm
  u_queue0.u_write. qw0 u_queue1.u_write. qw1 u_queue0.u_read. qr0 u_queue1.u_read. qr1
  u_egress. egress u_regs. regs u_reg_bank. regs
}
foreach inst $drawn {
  set name [plain [$inst getName]]
  if {[dict exists $region_of_name $name]} {
    claim $inst [dict get $region_of_name $name]
    continue
  }
  foreach {prefix class} $units {
    if {[string first $prefix $name] == 0} {
      claim $inst $class
      break
    }
  }
}

# Cells without a unit take the region of the nearest cell that they drive,
# and failing that of the cell that drives them. Register files, the cluster
# and the spare cells pass on no region.
set queue {}
dict for {inst class} $class_of {
  if {$class ni {files cluster spares}} {
    lappend queue $inst
  }
}
set driver_of {}
proc driver {net} {
  global driver_of
  if {![dict exists $driver_of $net]} {
    set found ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set found [$iterm getInst]
        break
      }
    }
    dict set driver_of $net $found
  }
  return [dict get $driver_of $net]
}
while {[llength $queue]} {
  set next {}
  foreach inst $queue {
    set class [dict get $class_of $inst]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      set source [driver $net]
      if {$source ne "" && ![dict exists $class_of $source]} {
        dict set class_of $source $class
        lappend next $source
      }
    }
  }
  set queue $next
}
set queue {}
dict for {inst class} $class_of {
  if {$class ni {files cluster spares}} {
    lappend queue $inst
  }
}
while {[llength $queue]} {
  set next {}
  foreach inst $queue {
    set class [dict get $class_of $inst]
    foreach net [output_nets $inst] {
      if {[$net getSigType] in {POWER GROUND}} {
        continue
      }
      foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if {[$iterm isInputSignal] && ![dict exists $class_of $load]} {
          dict set class_of $load $class
          lappend next $load
        }
      }
    }
  }
  set queue $next
}

# Table for the drawing, in um
set microns [expr {double([$block getDbUnitsPerMicron])}]
proc box_line {kind box} {
  global microns
  return [format "%s %.3f %.3f %.3f %.3f" $kind [expr {[$box xMin] / $microns}] [expr {[$box yMin] / $microns}] \
            [expr {[$box xMax] / $microns}] [expr {[$box yMax] / $microns}]]
}

set channel [open $table w]
set die [$block getDieArea]
puts $channel [box_line die $die]

set counts {}
foreach inst $drawn {
  set class [expr {[dict exists $class_of $inst] ? [dict get $class_of $inst] : "other"}]
  dict incr counts $class
  puts $channel "[box_line "cell $class" [$inst getBBox]] [plain [$inst getName]]"
}

foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  set box [$term getBBox]
  if {[$box xMin] <= [$die xMin]} {
    set edge west
  } elseif {[$box xMax] >= [$die xMax]} {
    set edge east
  } elseif {[$box yMin] <= [$die yMin]} {
    set edge south
  } elseif {[$box yMax] >= [$die yMax]} {
    set edge north
  } else {
    fail "pin [$term getName] stands off the die edge"
  }
  dict incr counts "$edge pins"
  puts $channel "[box_line "pin $edge" $box] [$term getName]"
}

# Trunk wires, without their vias
set path [odb::dbWirePath]
set shape [odb::dbWirePathShape]
set segments 0
foreach net $trunk_nets {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $shape]} {
      set piece [$shape cget -shape]
      if {![$piece isVia]} {
        puts $channel [box_line "wire [[$shape cget -layer] getName]" $piece]
        incr segments
      }
    }
  }
}
close $channel

dict for {class count} $counts {
  puts [format "%-12s %6d" $class $count]
}
if {$segments == 0} {
  fail "the lclk trunk has no routed wire"
}
foreach class [list cluster files qr0 qr1 regs regbank {*}[concat ingress $lclk_regions]] {
  if {![dict exists $counts $class]} {
    fail "no cell falls in $class"
  }
}
puts "[llength $drawn] cells and $segments trunk wires written to $table"
