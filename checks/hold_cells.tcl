# Hold cells of a layout by class and by the mode whose paths they delay

proc fail {message} {
  puts "Error: $message"
  exit 1
}

foreach variable {HOLD_CELLS_DEF PLATFORM_DIR MACROS} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    fail "$variable is not set"
  }
}
if {![file readable $::env(HOLD_CELLS_DEF)]} {
  fail "cannot read $::env(HOLD_CELLS_DEF)"
}
source [file join [file dirname [file normalize [info script]]] ../flow/read_layout.tcl]
read_layout $::env(HOLD_CELLS_DEF)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$::env(HOLD_CELLS_DEF) holds no design"
}

proc plain {name} {
  return [string map {\\ ""} $name]
}

proc is_hold_cell {inst} {
  return [string match hold* [plain [$inst getName]]]
}

proc is_repeater {inst} {
  return [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# Edge of each input port, from its pin's place on the die
set die [$block getDieArea]
set west_inputs {}
foreach term [$block getBTerms] {
  if {[$term getIoType] ne "INPUT" || [$term getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  set box [$term getBBox]
  set gaps [dict create \
    west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}] \
    south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}]]
  set edge [lindex [lsort -stride 2 -index 1 -integer $gaps] 0]
  if {$edge eq "west"} {
    dict set west_inputs [$term getName] 1
  }
}
if {[dict size $west_inputs] == 0} {
  fail "no input pin on the west edge"
}

# The pins that a hold cell reaches through further hold cells, with the
# word output for each output port among them
proc reached_pins {inst} {
  set pins {}
  set nets [list [output_net $inst]]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL"} {
        continue
      }
      foreach term [$net getBTerms] {
        if {[$term getIoType] eq "OUTPUT"} {
          lappend pins output
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set load [$iterm getInst]
        if {[is_hold_cell $load]} {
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

# Whether a west input port reaches a hold cell through logic alone, with no
# register between. Cones are shared, so each net is traced once.
set west_of_net {}
proc from_west {net} {
  global west_of_net west_inputs
  if {$net eq "NULL"} {
    return 0
  }
  set name [$net getName]
  if {[dict exists $west_of_net $name]} {
    return [dict get $west_of_net $name]
  }
  dict set west_of_net $name 0
  set found 0
  foreach term [$net getBTerms] {
    if {[$term getIoType] eq "INPUT" && [dict exists $west_inputs [$term getName]]} {
      set found 1
    }
  }
  foreach iterm [$net getITerms] {
    if {$found || ![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    if {[regexp {^(SDF|DFF|ICG)} [[$driver getMaster] getName]] || [[$driver getMaster] getType] eq "BLOCK"} {
      continue
    }
    foreach input [$driver getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL" && [from_west [$input getNet]]} {
        set found 1
        break
      }
    }
  }
  dict set west_of_net $name $found
  return $found
}

# Whether the hold cell takes its input from a port through buffers alone,
# ahead of the port's first logic
proc behind_port {inst} {
  set net [input_net $inst]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return 1
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![is_repeater $driver]} {
      return 0
    }
    set net [input_net $driver]
  }
  return 0
}

# Classes
# A hold cell that reaches pins of several classes counts in the first of
# them in this order, as register-file inputs outrank the rest.
set classes {macro shift west queue functional}
set counts [dict create {*}[concat {*}[lmap class $classes {list $class 0}]]]
set mixed 0
set west_at_pin 0
set total 0
foreach inst [$block getInsts] {
  if {![is_hold_cell $inst]} {
    continue
  }
  incr total
  set found {}
  foreach iterm [reached_pins $inst] {
    if {$iterm eq "output"} {
      lappend found functional
      continue
    }
    set load [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[[$load getMaster] getType] eq "BLOCK"} {
      lappend found macro
    } elseif {$pin eq "SI"} {
      lappend found shift
    } elseif {[regexp {^u_queue\d+\.u_write\.} [plain [$load getName]]] && [string match SDF* [[$load getMaster] getName]] && $pin eq "D"} {
      lappend found queue
    } else {
      lappend found functional
    }
  }
  if {[from_west [input_net $inst]]} {
    lappend found west
  }
  set at_pin [behind_port $inst]
  if {[llength $found] == 0} {
    fail "hold cell [plain [$inst getName]] drives no pin"
  }
  set class ""
  foreach candidate $classes {
    if {$candidate in $found} {
      set class $candidate
      break
    }
  }
  if {[llength [lsort -unique [lsearch -all -inline -not -exact $found functional]]] > 1} {
    incr mixed
  }
  dict incr counts $class
  if {$class eq "west" && $at_pin} {
    incr west_at_pin
  }
}

set flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    incr flops
  }
}
if {$flops == 0} {
  fail "no flop found"
}
if {$total == 0} {
  fail "no hold cell found"
}

# Table
puts [format "%-58s %-10s %6s" "hold cells of $::env(HOLD_CELLS_DEF)" mode count]
foreach {class mode label} {
  shift shift "scan shift, to a scan input"
  west functional "west inputs, from a west-edge input port to its flop"
  queue functional "queue write hop, to a data input of u_queue*.u_write"
  macro functional "register-file inputs, to a register file pin"
  functional functional "other functional, to a data input or output port"
} {
  puts [format "%-58s %-10s %6d" $label $mode [dict get $counts $class]]
  if {$class eq "west"} {
    puts [format "%-58s %-10s %6d" "  of which between the pin and its first logic" "" $west_at_pin]
  }
}
puts [format "%-58s %-10s %6d, %.1f%% of %d flops" "all" "" $total [expr {100.0 * $total / $flops}] $flops]
if {$mixed} {
  puts "$mixed hold cells reach pins of more than one class and count in the first of register files, shift, west inputs and queue write hop"
}
