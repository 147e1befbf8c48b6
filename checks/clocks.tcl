# Clock insertion delay and skew at one corner, with lclk split by region

proc need {variable} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    puts "FAIL  $variable is not set"
    exit 1
  }
  return $::env($variable)
}

set layout [need CLOCKS_DEF]
set corner [need CLOCKS_CORNER]
set libs [need CLOCKS_LIBS]
set spef [need CLOCKS_SPEF]
set report [need CLOCKS_REPORT]
set sdc [need SDC_FUNC]
set kit_dir [need PLATFORM_DIR]
foreach file [concat $layout $libs $sdc] {
  if {![file readable $file]} {
    puts "FAIL  cannot read $file"
    exit 1
  }
}

# Targets in ps
set max_insertion 350.0
set max_skew 80.0
set regions {decode reasm qw0 qw1 egress}
set clocks {lclk mclk0 mclk1 fclk}

# Design
need MACROS
source [file join [file dirname [file normalize [info script]]] ../flow/read_layout.tcl]
read_layout $layout
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "FAIL  $layout holds no design"
  exit 1
}
foreach lib $libs {
  read_liberty $lib
}

# Parasitics
set routed 0
set open 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    incr routed
  } elseif {[$net getSigType] ni {POWER GROUND} && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr open
  }
}
if {$routed && $open} {
  puts "FAIL  $corner the layout is partly routed, $open nets have no wires"
  exit 1
}
if {$routed} {
  set parasitics "extracted from the routed wires of $routed nets"
  # read_spef takes the nodes of a net that shares its name with an instance
  # (the register files' leaf buffers) for pins of that instance and drops them,
  # so such nets get a new name in this session first.
  foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
      $net rename [$net getName]_net
    }
  }
  if {![file exists $spef]} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
    write_spef $spef
  }
  tee -variable text -quiet [list read_spef $spef]
  if {[regexp -line {^.*not found.*$} $text line]} {
    puts "FAIL  $corner [file tail $spef] names what the layout lacks: $line"
    exit 1
  }
} else {
  set parasitics "placement estimate, the layout has no routed wires"
  source $kit_dir/setRC.tcl
  estimate_parasitics -placement
}

# Constraints
# The derates are slack margins, which the stage budget counts apart from skew,
# so they are taken off and each figure is the late arrival without them.
set ::clock_tree_built 1
read_sdc $sdc
unset_timing_derate
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
set rise {}
foreach clock $clocks {
  dict set rise $clock [lindex [[lindex [get_clocks $clock] 0] waveform] 0]
}

# Clock source of a net: {port gate buffers ungated}, through buffers and clock
# gates. The gate is the one nearest the sink, and ungated tells whether the
# trace passed the ungated branch buffer. An empty port means the trace
# stopped at some other cell or at an undriven net.
set ungated_root lclk_ungated_root
proc trace {net} {
  set gate ""
  set buffers 0
  set ungated 0
  while {$net ne "NULL"} {
    foreach term [$net getBTerms] {
      if {[$term getIoType] eq "INPUT"} {
        return [list [$term getName] $gate $buffers $ungated]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      if {$gate eq ""} {
        set gate [$driver getName]
      }
      set net [[$driver findITerm CLK] getNet]
    } elseif {[string match BUF* $master]} {
      incr buffers
      if {[$driver getName] eq $::ungated_root} {
        set ungated 1
      }
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  return [list "" $gate $buffers $ungated]
}

# Timing models
# A cell without one could hide a clock pin, so every master with signal pins
# must have one.
set unmodelled {}
foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
  set signals [lsearch -all -inline -not -regexp [lmap term [[[ord::get_db] findMaster $master] getMTerms] {
    $term getSigType}] {POWER|GROUND}]
  if {[llength $signals] && [llength [get_lib_cells -quiet */$master]] == 0} {
    lappend unmodelled $master
  }
}

# Sinks
# Every clock pin in the Liberty models is a sink, the register files' wclk
# and rclk as well as the flops' CLK. The clock gates' own pins are passed
# through, not counted.
set sinks {}
set unplaced {}
foreach pin [get_pins -hierarchical -filter "is_clock==1 && direction==input" *] {
  set iterm [sta::sta_to_db_pin $pin]
  if {![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    lappend sinks $pin
    set known([get_full_name $pin]) 1
  }
}
foreach pin [all_registers -clock_pins] {
  if {![info exists known([get_full_name $pin])]} {
    lappend unplaced "[get_full_name $pin] (not a clock pin in its model)"
  }
}

# Groups
# A group holds {insertion pin} pairs. The register files also count in a
# group of their own, which is shown for information and held to no target.
set traced {}
set groups {}
set files {}
set bare {}
foreach pin $sinks {
  set name [get_full_name $pin]
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    lappend unplaced "$name (not connected)"
    continue
  }
  if {![dict exists $traced [$net getName]]} {
    dict set traced [$net getName] [trace $net]
  }
  lassign [dict get $traced [$net getName]] port gate buffers ungated
  if {$port ni $clocks} {
    lappend unplaced "$name (reaches no clock pin)"
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    lappend unplaced "$name (no clock arrival)"
    continue
  }
  if {$port eq "lclk"} {
    if {$gate eq "" && $ungated} {
      set region ingress
    } elseif {$gate eq ""} {
      lappend unplaced "$name (on the lclk trunk, behind no gate)"
      continue
    } elseif {![regexp {^u_gate_(\w+)\.u_icg$} $gate -> region] || $region ni $regions} {
      lappend unplaced "$name (behind $gate, which is no region gate)"
      continue
    }
  }
  set sample [list [expr {$arrival - [dict get $rise $port]}] $name]
  dict lappend groups $port $sample
  if {$port eq "lclk"} {
    dict lappend groups "lclk $region" $sample
  }
  if {[[[$iterm getInst] getMaster] getType] eq "BLOCK"} {
    dict lappend groups "$port register files" $sample
    if {$port eq "lclk"} {
      dict incr files "lclk $region"
    }
    dict incr files $port
    dict incr files "$port register files"
  }
  if {$buffers == 0} {
    dict lappend bare $port $name
  }
}

# Figures
set lines {}
lappend lines "$corner corner, [file tail $layout], parasitics: $parasitics"
lappend lines "register-file clock pins count as sinks of their clock and region"
lappend lines [format "%-8s %-28s %6s %6s %8s %8s %8s %8s" corner group sinks files min mean max skew]
set order [concat [lmap region [concat ingress $regions] {string cat "lclk " $region}] $clocks \
             [lmap clock $clocks {string cat $clock " register files"}]]
foreach name $order {
  if {![dict exists $groups $name]} {
    continue
  }
  set values [lmap sample [dict get $groups $name] {lindex $sample 0}]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set label [expr {$name eq "lclk" ? "lclk all regions" : $name}]
  if {[string match "* register files" $name]} {
    append label " (info)"
  }
  set count [expr {[dict exists $files $name] ? [dict get $files $name] : 0}]
  lappend lines [format "%-8s %-28s %6d %6d %8.1f %8.1f %8.1f %8.1f" \
                   $corner $label [llength $values] $count $low $mean $high [expr {$high - $low}]]
}

# Targets
proc fault {text} {
  lappend ::lines "FAIL  $::corner $text"
}
foreach clock $clocks {
  if {![dict exists $groups $clock]} {
    fault "$clock reaches no sink"
    continue
  }
  set samples [lsort -real -index 0 [dict get $groups $clock]]
  lassign [lindex $samples 0] low earliest
  lassign [lindex $samples end] high latest
  set skew [expr {$high - $low}]
  if {[dict exists $bare $clock]} {
    fault "$clock has no clock tree: [llength [dict get $bare $clock]] of [llength $samples] sinks\
      have no buffer between the pin and their clock pin"
  }
  if {$high > $max_insertion} {
    fault [format "%s insertion %.1f ps, above %.0f ps, at %s" $clock $high $max_insertion $latest]
  }
  if {$skew > $max_skew} {
    fault [format "%s skew %.1f ps, above %.0f ps, from %s at %.1f to %s at %.1f" \
             $clock $skew $max_skew $earliest $low $latest $high]
  }
}
foreach region [concat ingress $regions] {
  if {![dict exists $groups "lclk $region"]} {
    fault "lclk region $region has no sinks"
  }
}
if {[llength $unmodelled]} {
  fault "[llength $unmodelled] masters have no timing model, such as [lindex $unmodelled 0]"
}
if {[llength $unplaced]} {
  fault "sinks that fit no group: [llength $unplaced], [join [lrange $unplaced 0 2] {, }]"
}

set channel [open $report w]
foreach line $lines {
  puts $line
  puts $channel $line
}
close $channel
if {[llength [lsearch -all $lines FAIL*]]} {
  exit 1
}
puts "$corner: clock insertion and skew targets met"
