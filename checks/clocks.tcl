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
set netlist [need CLOCKS_NETLIST]
set need_read_gates [need MCLK_READ_GATES]
set need_bank_gates [need REG_BANK_GATES]
foreach {variable value} [list MCLK_READ_GATES $need_read_gates REG_BANK_GATES $need_bank_gates] {
  if {$value ni {0 1}} {
    puts "FAIL  $variable is $value, not 0 or 1"
    exit 1
  }
}
foreach file [concat $layout $libs $sdc $netlist] {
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
set read_gates {mclk0 u_queue0.u_read.u_read_gate.u_icg mclk1 u_queue1.u_read.u_read_gate.u_icg}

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

# Clock source of a net: {port gates buffers ungated}, through buffers and
# clock gates. The gates are listed from the sink up, and ungated tells whether
# the trace passed the ungated branch buffer. An empty port means the trace
# stopped at some other cell or at an undriven net.
set ungated_root lclk_ungated_root
proc trace {net} {
  set gates {}
  set buffers 0
  set ungated 0
  while {$net ne "NULL"} {
    foreach term [$net getBTerms] {
      if {[$term getIoType] eq "INPUT"} {
        return [list [$term getName] $gates $buffers $ungated]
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
      lappend gates [$driver getName]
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
  return [list "" $gates $buffers $ungated]
}

# Gates written in the RTL end in u_icg (the lclk region gates and the mclk
# read gates). Every other clock gate comes from synthesis or its split in
# the layout, a leaf gate.
proc is_leaf_gate {name} {
  return [expr {![string match *.u_icg $name]}]
}

# Clock of every sink as synthesized
# The layout keeps the netlist's instance names, and its trees may move a pin
# to any net, so the region that a flop belongs to is taken from the
# synthesized netlist, where each clock pin is wired to its gate or port.
set sink_net {}
set gate_clock {}
set gate_of_net {}
set channel [open $netlist]
set instance ""
set gated 0
while {[gets $channel line] >= 0} {
  if {[string match {  [A-Za-z]*(} $line] && [regexp {^  (\w+) (.+?)\s*\($} $line -> master name]} {
    set instance [string map {\\ ""} $name]
    set gated [string match ICG* $master]
  } elseif {[string match -nocase {*clk(*} $line] && [regexp {^\s+\.(\w+)\(([^\{].*?)\s*\),?$} $line -> pin net]} {
    set net [string map {\\ ""} $net]
    if {$gated && $pin eq "GCLK"} {
      dict set gate_of_net $net $instance
    } elseif {$gated && $pin eq "CLK"} {
      dict set gate_clock $instance $net
    } elseif {[string match -nocase *clk $pin] && $instance ne ""} {
      dict set sink_net $instance/$pin $net
    }
  }
}
close $channel
if {[dict size $sink_net] == 0} {
  puts "FAIL  $corner [file tail $netlist] holds no clock pins"
  exit 1
}

# Clock port above a net of the netlist, with the gates between them from the
# net up: {port gates}, or an empty port where the chain breaks
proc synthesized_clock {net} {
  set gates {}
  while {[dict exists $::gate_of_net $net]} {
    set gate [dict get $::gate_of_net $net]
    lappend gates $gate
    if {![dict exists $::gate_clock $gate]} {
      return {"" {}}
    }
    set net [dict get $::gate_clock $gate]
  }
  if {$net ni $::clocks} {
    return {"" {}}
  }
  return [list $net $gates]
}

# lclk region of a flop in the netlist. Behind no region gate it is ingress,
# or regbank for the register bank's own flops.
proc synthesized_region {name gates} {
  set region ingress
  foreach gate $gates {
    if {[regexp {^u_gate_(\w+)\.u_icg$} $gate -> found] && $found in $::regions} {
      set region $found
    }
  }
  if {$region eq "ingress" && [string match u_reg_bank.* $name]} {
    set region regbank
  }
  return $region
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
# The spare flops' clocks are tied off, so they are no sinks; check-cells
# fails on any spare flop that a clock reaches.
set unplaced {}
set spares 0
foreach pin [get_pins -hierarchical -filter "is_clock==1 && direction==input" *] {
  set iterm [sta::sta_to_db_pin $pin]
  if {[string match spare_* [[$iterm getInst] getName]]} {
    incr spares
    set known([get_full_name $pin]) 1
  } elseif {![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    lappend sinks $pin
    set known([get_full_name $pin]) 1
  }
}
puts "spare flops left out of the sinks: $spares"
foreach pin [all_registers -clock_pins] {
  if {![info exists known([get_full_name $pin])]} {
    lappend unplaced "[get_full_name $pin] (not a clock pin in its model)"
  }
}

# Enable flops
# A flop that reaches a region gate's enable through at most three logic
# cells is an enable flop, as the clock tree stage finds them, and stays on
# the ungated branch whatever its unit. Hold buffers added after that stage
# are not counted as cells.
proc enable_flops {gate} {
  set found {}
  set seen {}
  set work [list [[$gate findITerm ENA] getNet] 0]
  while {[llength $work]} {
    set work [lassign $work net level]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      continue
    }
    set master [[$driver getMaster] getName]
    if {[regexp {^(SDF|DFF)} $master]} {
      lappend found [$driver getName]
      continue
    }
    set step [expr {[regexp {^(BUF|HB)} $master] ? 0 : 1}]
    if {$level + $step > 3} {
      continue
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend work [$iterm getNet] [expr {$level + $step}]
      }
    }
  }
  return $found
}

set enable_of {}
set enable_faults {}
foreach region $regions {
  set gate [$block findInst u_gate_$region.u_icg]
  if {$gate eq "NULL"} {
    puts "FAIL  $corner no region gate u_gate_$region.u_icg in [file tail $layout]"
    exit 1
  }
  set found [enable_flops $gate]
  if {[llength $found] == 0} {
    lappend enable_faults "u_gate_$region.u_icg has no enable flop within three cells of its enable"
  }
  foreach flop $found {
    dict set enable_of $flop [$gate getName]
  }
}

# mclk read gates
# From release 1.2 each queue's read side hangs on a gate at the root of its
# mclk, and the register bank has register gates of its own. MCLK_READ_GATES=0
# and REG_BANK_GATES=0 let a layout without them pass, and their sinks then
# count on the ungated branches.
set read_notes {}
set read_faults {}
dict for {clock gate} $read_gates {
  set inst [$block findInst $gate]
  if {$inst eq "NULL"} {
    if {$need_read_gates} {
      lappend read_faults "$clock has no read gate $gate"
    } else {
      lappend read_notes "$clock read gate $gate absent, every $clock sink counts on the ungated branch"
    }
    continue
  }
  lassign [trace [[$inst findITerm CLK] getNet]] port above
  if {$port ne $clock || [llength $above]} {
    lappend read_faults "$gate is not at the root of $clock\
      ([expr {$port eq "" ? "reaches no clock pin" : "behind [join [lreverse $above] {, }] from $port"}])"
  }
}

# Groups
# A group holds {insertion pin} pairs. The register files also count in a
# group of their own, which is shown for information and held to no target.
set traced {}
set groups {}
set files {}
set bare {}
set leaves {}
set leaf_start {}
set gated_ingress {}
set strays {}
set stacked {}
set read_strays {}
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
  lassign [dict get $traced [$net getName]] port gates buffers ungated
  if {$port ni $clocks} {
    lappend unplaced "$name (reaches no clock pin)"
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    lappend unplaced "$name (no clock arrival)"
    continue
  }
  set leaf ""
  if {[llength $gates] && [is_leaf_gate [lindex $gates 0]]} {
    set leaf [lindex $gates 0]
  }
  set key [string map {\\ ""} $name]
  if {$port in {lclk mclk0 mclk1}} {
    if {![dict exists $sink_net $key]} {
      lappend unplaced "$name (not in [file tail $netlist])"
      continue
    }
    lassign [synthesized_clock [dict get $sink_net $key]] home_port home_gates
    if {$home_port ne $port} {
      lappend unplaced "$name (not clocked by $port in [file tail $netlist])"
      continue
    }
  }

  # lclk regions, checked against the netlist
  # The register bank's flops may sit behind one register gate of their own on
  # the ungated branch. Every other flop of the branch, ingress and the enable
  # flops among them, must sit behind no gate at all.
  set group ""
  if {$port eq "lclk"} {
    set owner [[$iterm getInst] getName]
    set home [synthesized_region [string map {\\ ""} $owner] $home_gates]
    set enable ""
    if {[dict exists $enable_of $owner]} {
      set enable ", enable flop of [dict get $enable_of $owner]"
      if {$home eq "regbank"} {
        set home ingress
      }
    }
    set top [lindex $gates end]
    if {$home eq "ingress" && [llength $gates]} {
      lappend gated_ingress "$name (behind [join [lreverse $gates] {, }]$enable)"
      continue
    } elseif {![llength $gates] && !$ungated} {
      lappend unplaced "$name (on the lclk trunk, behind no gate)"
      continue
    } elseif {![llength $gates]} {
      if {$home ni {ingress regbank}} {
        lappend strays "$name of $home (on the ungated branch)"
        continue
      }
      set region $home
    } elseif {[regexp {^u_gate_(\w+)\.u_icg$} $top -> region] && $region in $regions} {
      if {$region ne $home} {
        lappend strays "$name of $home (behind $top)"
        continue
      } elseif {[llength $gates] > 2 || ([llength $gates] == 2 && $leaf eq "")} {
        lappend stacked "$name (behind [join [lreverse $gates] {, }])"
        continue
      }
    } elseif {$ungated && [is_leaf_gate $top]} {
      if {$home ne "regbank"} {
        lappend strays "$name of $home (behind $top on the ungated branch)"
        continue
      } elseif {[llength $gates] > 1} {
        lappend stacked "$name (behind [join [lreverse $gates] {, }] on the ungated branch)"
        continue
      }
      set region regbank
    } else {
      lappend unplaced "$name (behind $top, which is no region gate)"
      continue
    }
    set group "lclk $region"
  }

  # mclk read side, checked against the netlist
  if {[dict exists $read_gates $port]} {
    set read_gate [dict get $read_gates $port]
    set home [expr {$read_gate in $home_gates ? "gated read side" : "ungated branch"}]
    set side [expr {$read_gate in $gates ? "gated read side" : "ungated branch"}]
    if {$side ne $home} {
      lappend read_strays "$name (on the $side, on the $home in [file tail $netlist])"
      continue
    }
    set group "$port $side"
  }

  # Leaf subtrees, from the leaf gate's clock pin to the sink
  if {$leaf ne ""} {
    if {![dict exists $leaf_start $leaf]} {
      set start [get_property -quiet [get_pins -quiet $leaf/CLK] arrival_max_rise]
      dict set leaf_start $leaf $start
    }
    set start [dict get $leaf_start $leaf]
    if {![string is double -strict $start] || abs($start) > 1e6} {
      lappend unplaced "$name (no clock arrival at its leaf gate $leaf)"
      continue
    }
    set depth [list [expr {$arrival - $start}] $leaf]
    dict lappend leaves $port $depth
    if {$group ne ""} {
      dict lappend leaves $group $depth
    }
  }

  set sample [list [expr {$arrival - [dict get $rise $port]}] $name]
  dict lappend groups $port $sample
  if {$group ne ""} {
    dict lappend groups $group $sample
  }
  if {[[[$iterm getInst] getMaster] getType] eq "BLOCK"} {
    dict lappend groups "$port register files" $sample
    if {$group ne ""} {
      dict incr files $group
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
lappend lines "[dict size $enable_of] enable flops of the region gates, which no gate may clock"
lappend lines [format "%-8s %-28s %6s %6s %8s %8s %8s %8s" corner group sinks files min mean max skew]
set order [lmap region [concat ingress regbank $regions] {string cat "lclk " $region}]
lappend order lclk
foreach clock [lrange $clocks 1 end] {
  if {[dict exists $read_gates $clock]} {
    lappend order "$clock gated read side" "$clock ungated branch"
  }
  lappend order $clock
}
set tree_order $order
lappend order {*}[lmap clock $clocks {string cat $clock " register files"}]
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

# Leaf subtrees
# The depth of a leaf subtree is the sink's arrival less that of its leaf
# gate's clock pin. It is shown for information and held to no target.
if {[dict size $leaves]} {
  lappend lines [format "%-8s %-28s %6s %6s %8s %8s  %s" corner "leaf subtrees (info)" gates sinks mean deepest "at gate"]
} else {
  lappend lines "no leaf gates, every gated sink hangs on an RTL gate"
}
foreach name $tree_order {
  if {![dict exists $leaves $name]} {
    continue
  }
  set depths [dict get $leaves $name]
  set gates [lsort -unique [lmap depth $depths {lindex $depth 1}]]
  lassign [lindex [lsort -real -index 0 $depths] end] deepest gate
  set mean [expr {[tcl::mathop::+ {*}[lmap depth $depths {lindex $depth 0}]] / [llength $depths]}]
  set label [expr {$name eq "lclk" ? "lclk all regions" : $name}]
  lappend lines [format "%-8s %-28s %6d %6d %8.1f %8.1f  %s" \
                   $corner $label [llength $gates] [llength $depths] $mean $deepest $gate]
}
set bank_gates_absent [expr {[dict exists $groups "lclk regbank"] && ![dict exists $leaves "lclk regbank"]}]
if {$bank_gates_absent && !$need_bank_gates} {
  lappend lines [format "%-8s %-28s register gates absent, all %d sinks on the ungated branch" \
                   $corner "lclk regbank" [llength [dict get $groups "lclk regbank"]]]
}
foreach note $read_notes {
  lappend lines [format "%-8s %s" $corner $note]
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
foreach region [concat ingress regbank $regions] {
  if {![dict exists $groups "lclk $region"]} {
    fault "lclk region $region has no sinks"
  }
}
dict for {clock gate} $read_gates {
  if {![dict exists $groups "$clock ungated branch"]} {
    fault "$clock has no sinks on its ungated branch"
  }
  if {[$block findInst $gate] ne "NULL" && ![dict exists $groups "$clock gated read side"]} {
    fault "$clock read gate $gate clocks no sink"
  }
}
if {$bank_gates_absent && $need_bank_gates} {
  fault "lclk regbank has no register gates"
}
foreach text [concat $enable_faults $read_faults] {
  fault $text
}
if {[llength $read_strays]} {
  fault "mclk sinks away from their read gate: [llength $read_strays], [join [lrange $read_strays 0 2] {, }]"
}
if {[llength $unmodelled]} {
  fault "[llength $unmodelled] masters have no timing model, such as [lindex $unmodelled 0]"
}
if {[llength $gated_ingress]} {
  fault "ingress sinks behind a clock gate: [llength $gated_ingress], [join [lrange $gated_ingress 0 2] {, }]"
}
if {[llength $strays]} {
  fault "lclk sinks away from their region gate: [llength $strays], [join [lrange $strays 0 2] {, }]"
}
if {[llength $stacked]} {
  fault "lclk sinks behind more than a region gate and one leaf gate: [llength $stacked],\
    [join [lrange $stacked 0 2] {, }]"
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
