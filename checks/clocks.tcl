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

# Clock source of a net: {port gate buffers}, through buffers and clock gates.
# The gate is the one nearest the sink. An empty port means the trace stopped at
# some other cell or at an undriven net.
proc trace {net} {
  set gate ""
  set buffers 0
  while {$net ne "NULL"} {
    foreach term [$net getBTerms] {
      if {[$term getIoType] eq "INPUT"} {
        return [list [$term getName] $gate $buffers]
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
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  return [list "" $gate $buffers]
}

# Sinks
# Register-file clock pins are reported apart and held to no target, as the targets bind flops.
set traced {}
set groups {}
set untraced {}
set unclocked {}
set bare {}
set stray {}
set sinks [all_registers -clock_pins]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    foreach name {wclk rclk} {
      lappend sinks [get_pins [$inst getName]/$name]
    }
  }
}
foreach pin [lsort -unique $sinks] {
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    lappend untraced [get_full_name $pin]
    continue
  }
  if {![dict exists $traced [$net getName]]} {
    dict set traced [$net getName] [trace $net]
  }
  lassign [dict get $traced [$net getName]] port gate buffers
  if {$port ni $clocks} {
    lappend untraced [get_full_name $pin]
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    lappend unclocked [get_full_name $pin]
    continue
  }
  set insertion [expr {$arrival - [dict get $rise $port]}]
  if {[[[$iterm getInst] getMaster] getType] eq "BLOCK"} {
    dict lappend groups "regfile $port" $insertion
    continue
  }
  if {$buffers == 0} {
    dict lappend bare $port [get_full_name $pin]
  }
  dict lappend groups $port $insertion
  if {$port eq "lclk"} {
    if {$gate eq ""} {
      set region ingress
    } elseif {![regexp {^u_gate_(\w+)\.u_icg$} $gate -> region] || $region ni $regions} {
      dict set stray $gate 1
      set region other
    }
    dict lappend groups "lclk $region" $insertion
  }
}

# Figures
set lines {}
lappend lines "$corner corner, [file tail $layout], parasitics: $parasitics"
lappend lines [format "%-8s %-18s %6s %8s %8s %8s %8s" corner group sinks min mean max skew]
set order [concat [lmap region [concat ingress $regions other] {string cat "lclk " $region}] $clocks \
             {{regfile lclk} {regfile mclk0} {regfile mclk1}}]
foreach name $order {
  if {![dict exists $groups $name]} {
    continue
  }
  set values [dict get $groups $name]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set label [expr {$name eq "lclk" ? "lclk all regions" : $name}]
  lappend lines [format "%-8s %-18s %6d %8.1f %8.1f %8.1f %8.1f" \
                   $corner $label [llength $values] $low $mean $high [expr {$high - $low}]]
}

# Targets
proc fault {text} {
  lappend ::lines "FAIL  $::corner $text"
}
foreach clock $clocks {
  if {![dict exists $groups $clock]} {
    fault "$clock reaches no flop"
    continue
  }
  set values [dict get $groups $clock]
  set high [tcl::mathfunc::max {*}$values]
  set skew [expr {$high - [tcl::mathfunc::min {*}$values]}]
  if {[dict exists $bare $clock]} {
    fault "$clock has no clock tree: [llength [dict get $bare $clock]] of [llength $values] flops\
      have no buffer between the pin and their clock pin"
  }
  if {$high > $max_insertion} {
    fault [format "%s insertion %.1f ps, above %.0f ps" $clock $high $max_insertion]
  }
  if {$skew > $max_skew} {
    fault [format "%s skew %.1f ps, above %.0f ps" $clock $skew $max_skew]
  }
}
foreach region [concat ingress $regions] {
  if {![dict exists $groups "lclk $region"]} {
    fault "lclk region $region has no flops"
  }
}
if {[dict size $stray]} {
  fault "lclk flops behind [join [dict keys $stray] {, }], which is no region gate"
}
if {[llength $untraced]} {
  fault "[llength $untraced] register clock pins trace back to no clock pin, such as [lindex $untraced 0]"
}
if {[llength $unclocked]} {
  fault "[llength $unclocked] register clock pins have no clock arrival, such as [lindex $unclocked 0]"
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
