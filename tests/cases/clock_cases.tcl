# Procedures shared by the clock check's cases, which copy a layout with
# clock pins moved

# Flops below a net, through buffers only
proc flops_below {net} {
  set flops {}
  set nets [list $net]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
          lappend next [[$inst findITerm Y] getNet]
        } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* [[$inst getMaster] getName]]} {
          dict set flops [$inst getName] $iterm
        }
      }
    }
    set nets $next
  }
  return $flops
}

# Clock gates below a net, through buffers only
proc gates_below {net} {
  set gates {}
  set nets [list $net]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
          lappend next [[$inst findITerm Y] getNet]
        } elseif {[string match ICG* [[$inst getMaster] getName]]} {
          lappend gates $inst
        }
      }
    }
    set nets $next
  }
  return $gates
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
