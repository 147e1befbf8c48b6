# Hold cells of a layout by what they delay: scan shift paths, inputs of the
# register files, or functional paths
source [file join [file dirname [file normalize [info script]]] ../flow/read_layout.tcl]
read_layout $::env(HOLD_CELLS_DEF)
set block [ord::get_db_block]

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# The pins that a hold cell reaches through further hold cells
proc reached_pins {inst} {
  set pins {}
  set nets [list [output_net $inst]]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL"} {
        continue
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set load [$iterm getInst]
        if {[string match hold* [$load getName]]} {
          lappend next [output_net $load]
        } else {
          lappend pins $iterm
        }
      }
    }
    set nets $next
  }
  return $pins
}

set counts {shift 0 macro 0 functional 0}
set total 0
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} {
    continue
  }
  incr total
  set class functional
  foreach iterm [reached_pins $inst] {
    if {[[[$iterm getInst] getMaster] getType] eq "BLOCK"} {
      set class macro
    } elseif {[[$iterm getMTerm] getName] eq "SI" && $class eq "functional"} {
      set class shift
    }
  }
  dict incr counts $class
}

set flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr flops
  }
}
puts [format "%-44s %6s" "hold cells of $::env(HOLD_CELLS_DEF)" count]
foreach {class label} {shift "scan shift, to a scan input (shift mode)" \
                       functional "functional, to a data input (functional mode)" \
                       macro "register-file inputs (functional mode)"} {
  puts [format "%-44s %6d" $label [dict get $counts $class]]
}
puts [format "%-44s %6d, %.1f%% of %d flops" "all" $total [expr {100.0 * $total / $flops}] $flops]
if {$flops == 0} {
  puts "Error: no flop found"
  exit 1
}
