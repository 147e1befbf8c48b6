# Floorplan and scan targets, held against the flow's settings and the placed design

# A miss whose key (floorplan_KEY) stands in signoff/pending is printed as open
# and does not fail the check, and a pending key that misses nothing does.
set faults 0
set pending {}
set missed {}
if {[file readable signoff/pending]} {
  foreach line [split [read [open signoff/pending]] "\n"] {
    if {[regexp {^floorplan_(\w+)\s} $line -> key]} {
      lappend pending $key
    }
  }
}
proc verdict {key ok text} {
  if {$ok} {
    puts "pass  $text"
  } elseif {$key in $::pending} {
    puts "open  $text"
    lappend ::missed $key
  } else {
    puts "FAIL  $text"
    incr ::faults
  }
}

proc need_file {variable} {
  if {![info exists ::env($variable)] || ![file readable $::env($variable)]} {
    puts "FAIL  cannot read $variable"
    exit 1
  }
  return $::env($variable)
}

set settings [need_file LAYOUT_SETTINGS]
set placed [need_file LAYOUT_DEF]
set netlist [need_file LAYOUT_NETLIST]
need_file PLATFORM_DIR
source $settings
if {![file readable $scan_ports]} {
  puts "FAIL  cannot read $scan_ports"
  exit 1
}
source $scan_ports

source [file join [file dirname [file normalize [info script]]] ../flow/read_layout.tcl]
read_layout $placed
set db [ord::get_db]
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "FAIL  $placed holds no design"
  exit 1
}
set unit [expr {double([$block getDbUnitsPerMicron])}]
proc um {value} {
  return [expr {$value / $::unit}]
}

# Targets
set target_utilization 54.0
set target_aspect 1.4
set target_halo 2.0
set target_orients {R0 MY}
set target_chains 16
set target_chain_limit 1400
set top_signal_layer M7
set target_edges {
  link_ left  io_ top  cache_ top  mc0_ right  mc1_ right  ahb_ bottom  scan_ bottom
}
set layer_order {M1 M2 M3 M4 M5 M6 M7 M8 M9}

# Outline and starting utilization
# The synthesized netlist's cells and macros, over the core of the placed design.
set die [$block getDieArea]
set core [$block getCoreArea]
set aspect [expr {double([$die dx]) / [$die dy]}]
verdict outline [expr {abs($aspect - $target_aspect) <= 0.05}] [format "outline %.1f x %.1f um, ratio %.3f" [um [$die dx]] [um [$die dy]] $aspect]

set area 0.0
set found 0
set text [read [open $netlist]]
foreach {line master} [regexp -all -inline -line {^\s*([A-Za-z]\w*)\s+\\?\S+\s*\($} $text] {
  set cell [$db findMaster $master]
  if {$cell ne "NULL"} {
    set area [expr {$area + [um [$cell getWidth]] * [um [$cell getHeight]]}]
    incr found
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set start [expr {100.0 * $area / $core_area}]
verdict utilization [expr {$found > 0 && abs($start - $target_utilization) <= 2.0}] \
  [format "starting utilization %.1f%% (%d cells, %.0f of %.0f um2)" $start $found $area $core_area]

# Macros
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend macros $inst
  }
}
verdict macros [expr {[llength $macros] == 12}] "[llength $macros] macros"
verdict halo [expr {$macro_halo >= $target_halo}] "macro halo setting $macro_halo um"
foreach orient $macro_orients {
  verdict macros [expr {[lsearch -exact $target_orients $orient] >= 0}] "macro orientation setting $orient"
}

set die_middle [expr {([$die yMin] + [$die yMax]) / 2}]
foreach {path side} {u_queue0 north u_queue1 south} {
  set row {}
  foreach inst $macros {
    if {[string first $path [$inst getName]] >= 0} {
      lappend row $inst
    }
  }
  set row [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $row]
  verdict macros [expr {[llength $row] == 6}] "$path has [llength $row] macros"
  set east [[lindex $row end] getBBox]
  set east_gap [um [expr {[$core xMax] - [$east xMax]}]]
  verdict macros [expr {$east_gap <= 15.0}] [format "$path row ends %.1f um from the east edge" $east_gap]
  foreach inst $row {
    set box [$inst getBBox]
    set name [$inst getName]
    set middle [expr {([$box yMin] + [$box yMax]) / 2}]
    verdict macros [expr {$side eq "north" ? $middle > $die_middle : $middle < $die_middle}] "$name on the $side side"
    verdict macros [expr {[lsearch -exact $target_orients [$inst getOrient]] >= 0}] "$name orientation [$inst getOrient]"
  }
  foreach {west east} $row {
    verdict macros [expr {[$west getOrient] eq "R0" && [$east getOrient] eq "MY" \
                     && [[$west getBBox] xMax] == [[$east getBBox] xMin]}] \
      "[$west getName] and [$east getName] stand back to back"
  }
  for {set i 2} {$i < [llength $row]} {incr i 2} {
    set gap [um [expr {[[[lindex $row $i] getBBox] xMin] - [[[lindex $row [expr {$i - 1}]] getBBox] xMax]}]]
    verdict macros [expr {$gap >= 8.0}] [format "$path channel %d is %.1f um wide" [expr {$i / 2}] $gap]
  }
}

# No standard cell inside a halo
set halo [expr {round($target_halo * $unit)}]
set keep_outs {}
foreach macro $macros {
  set box [$macro getBBox]
  lappend keep_outs [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                       [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    continue
  }
  set box [$inst getBBox]
  set left [$box xMin]
  set bottom [$box yMin]
  set right [$box xMax]
  set top [$box yMax]
  foreach keep $keep_outs {
    lassign $keep keep_left keep_bottom keep_right keep_top
    if {$right > $keep_left && $left < $keep_right && $top > $keep_bottom && $bottom < $keep_top} {
      incr intruders
    }
  }
}
verdict halo [expr {$intruders == 0}] "$intruders cells inside a macro halo"

# Pins
proc pin_edge {term} {
  global die
  set box [[lindex [$term getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set distances [list [expr {$x - [$die xMin]}] left [expr {[$die xMax] - $x}] right \
                   [expr {$y - [$die yMin]}] bottom [expr {[$die yMax] - $y}] top]
  return [lindex [lsort -integer -stride 2 -index 0 $distances] 1]
}
proc pin_layer {term} {
  set layers {}
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  return $layers
}
proc pin_point {term} {
  set box [[lindex [$term getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

foreach {prefix edge} $target_edges {
  set wrong 0
  set count 0
  foreach term [$block getBTerms] {
    if {[string match $prefix* [$term getName]]} {
      incr count
      if {[llength [$term getBPins]] == 0 || [pin_edge $term] ne $edge} {
        incr wrong
      }
    }
  }
  verdict pins [expr {$count > 0 && $wrong == 0}] "$count ${prefix}* pins on the $edge edge, $wrong elsewhere"
  foreach {pattern where} $pin_edges {
    if {[string match $prefix* $pattern]} {
      verdict pins [expr {[lindex $where 0] eq $edge}] "pin setting $pattern on the [lindex $where 0] edge"
    }
  }
}

set lclk [$block findBTerm lclk]
lassign [pin_point $lclk] x y
verdict pins [expr {[pin_edge $lclk] eq "left" && [pin_layer $lclk] eq "M6" \
                 && abs($y - ([$die yMin] + [$die yMax]) / 2.0) <= 0.1 * [$die dy]}] \
  "lclk mid-west on [pin_layer $lclk]"
set fclk [$block findBTerm fclk]
lassign [pin_point $fclk] x y
verdict pins [expr {[pin_edge $fclk] eq "bottom" && abs($x - ([$die xMin] + [$die xMax]) / 2.0) <= 0.1 * [$die dx]}] \
  "fclk mid-south"
foreach {clock prefix} {mclk0 mc0_ mclk1 mc1_} {
  set low ""
  set high ""
  foreach term [$block getBTerms] {
    if {[string match $prefix* [$term getName]]} {
      set y [lindex [pin_point $term] 1]
      if {$low eq "" || $y < $low} { set low $y }
      if {$high eq "" || $y > $high} { set high $y }
    }
  }
  set term [$block findBTerm $clock]
  lassign [pin_point $term] x y
  verdict pins [expr {[pin_edge $term] eq "right" && $y >= $low && $y <= $high}] "$clock among the ${prefix}* pins"
}

# Routing layers
foreach {kind range} [list signal $signal_layers clock $clock_layers] {
  lassign [split $range -] low high
  verdict layers [expr {[lsearch $layer_order $high] <= [lsearch $layer_order $top_signal_layer] && [lsearch $layer_order $low] >= 0}] \
    "$kind routing on $range"
}
set high_pins 0
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  foreach layer [pin_layer $term] {
    if {[lsearch $layer_order $layer] > [lsearch $layer_order $top_signal_layer]} {
      incr high_pins
    }
  }
}
verdict layers [expr {$high_pins == 0}] "$high_pins signal pins above $top_signal_layer"

# Scan chains
verdict chains [expr {$scan_chain_count == $target_chains}] "chain count setting $scan_chain_count"
verdict chain_length [expr {$scan_chain_limit <= $target_chain_limit}] "chain length setting $scan_chain_limit"

proc driver {net} {
  foreach term [$net getBTerms] {
    if {[$term getIoType] eq "INPUT"} {
      return [list port [$term getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list cell [$iterm getInst]]
    }
  }
  return {none {}}
}
proc repeater {inst} {
  return [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]
}
set clock_of_net {}
proc domain {flop} {
  set net [[$flop findITerm CLK] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  set name [$net getName]
  if {![dict exists $::clock_of_net $name]} {
    dict set ::clock_of_net $name [trace_clock $net]
  }
  return [dict get $::clock_of_net $name]
}
proc trace_clock {net} {
  while {$net ne "NULL"} {
    lassign [driver $net] kind what
    if {$kind eq "port"} { return $what }
    if {$kind eq "none"} { return "" }
    if {[string match ICG* [[$what getMaster] getName]]} {
      set net [[$what findITerm CLK] getNet]
    } elseif {[repeater $what]} {
      set net [[$what findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}
proc first_stage {flop clock} {
  set net [[$flop findITerm D] getNet]
  while {$net ne "NULL"} {
    lassign [driver $net] kind what
    if {$kind eq "port"} { return [expr {[lsearch -exact $::asynchronous_inputs $what] >= 0}] }
    if {$kind eq "none"} { return 0 }
    if {[repeater $what]} {
      set net [[$what findITerm A] getNet]
    } elseif {[string match SDF* [[$what getMaster] getName]]} {
      return [expr {[domain $what] ne $clock}]
    } else {
      return 0
    }
  }
  return 0
}

set port_clock {}
foreach clock [array names scan_in] {
  foreach port $scan_in($clock) {
    dict set port_clock $port $clock
  }
}
set on_chain {}
set chains 0
for {set i 0} {$i < 64} {incr i} {
  set input [$block findBTerm "scan_in\[$i\]"]
  if {$input eq "NULL"} {
    break
  }
  incr chains
  set net [$input getNet]
  set flops {}
  set output ""
  while {$net ne "NULL" && [llength $flops] <= 100000} {
    foreach term [$net getBTerms] {
      if {[string match scan_out* [$term getName]]} {
        set output [$term getName]
      }
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        set next [$iterm getInst]
      }
    }
    if {$next eq "NULL" || $output ne ""} {
      break
    }
    lappend flops $next
    dict set on_chain [$next getName] 1
    set net [[$next findITerm QN] getNet]
  }
  set clocks [lsort -unique [lmap flop $flops {domain $flop}]]
  set assigned [expr {[dict exists $port_clock "scan_in\[$i\]"] ? [dict get $port_clock "scan_in\[$i\]"] : "none"}]
  set length [llength $flops]
  verdict chains [expr {$output eq "scan_out\[$i\]" && $length > 0}] "chain $i from scan_in\[$i\] reaches '$output' through $length flops"
  verdict chains [expr {$clocks eq $assigned}] "chain $i on clock $clocks, its ports on $assigned"
  verdict chain_length [expr {$length <= $target_chain_limit}] "chain $i holds $length flops"
  if {$length} {
    set last [lindex $flops end]
    verdict chains [expr {![first_stage $last [lindex $clocks 0]]}] "chain $i ends on [$last getName]"
  }
}
verdict chains [expr {$chains == $target_chains}] "$chains chains"

set off_chain 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && ![dict exists $on_chain [$inst getName]]} {
    incr off_chain
  }
}
verdict chains [expr {$off_chain == 0}] "$off_chain scan flops on no chain"

foreach key $pending {
  if {$key ni $missed} {
    puts "FAIL  pending row floorplan_$key has no miss left"
    incr faults
  }
}
if {$faults} {
  puts "$faults faults"
  exit 1
}
if {[llength $missed]} {
  puts "floorplan and scan targets met, but for the pending rows [join [lsort -unique $missed] {, }]"
} else {
  puts "floorplan and scan targets met"
}
