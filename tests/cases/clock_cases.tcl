# Procedures shared by the clock check's cases, which copy a layout with
# clock pins moved

# Clock pins below a net, through buffers only: the flops' and, with gates
# set, the clock gates' own
proc sinks_below {net gates} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set gate [string match ICG* [[$inst getMaster] getName]]
        if {[string match BUF* [[$inst getMaster] getName]]} {
          lappend next [[$inst findITerm Y] getNet]
        } elseif {$gates && $gate} {
          dict set found [$inst getName] $inst
        } elseif {!$gates && !$gate && [[$iterm getMTerm] getName] eq "CLK"} {
          dict set found [$inst getName] $iterm
        }
      }
    }
    set nets $next
  }
  return $found
}

# Flops below a net, by name with their clock pin
proc flops_below {net} {
  return [sinks_below $net 0]
}

# Clock gates below a net
proc gates_below {net} {
  return [dict values [sinks_below $net 1]]
}

# One clock pin moved onto the target net, returning the pin's name
proc move_pin {name pin target} {
  set label "[string map {\\ ""} $name]/CLK"
  $pin disconnect
  $pin connect $target
  puts "$label moved onto [$target getName]"
  return $label
}

# The copy with the pin moved onto the target net, and the pin's name for the
# case's grep
proc write_case {name pin target} {
  set label [move_pin $name $pin $target]
  write_def $::env(CASE_DEF)
  set channel [open $::env(CASE_PIN) w]
  puts $channel $label
  close $channel
}
