# Worst setup paths of a saved stage by class, at the slow corner in
# functional mode: unit, port edge, gate enable, crossing, and the early
# groups; then the spread of the port registers' clock arrivals at each
# The worst slack per edge. Ports are timed against their budgets with no margin and without
# reconvergence credit, as the block's timing models see them.
source [file join [file dirname [info script]] common.tcl]

set stage $::env(LAYOUT_STAGE)
set report_file $layout_dir/$stage.classes.rpt
open_stage $stage
set repair_port_margin 0
read_corners func
set_routing_layers -signal $signal_layers -clock $clock_layers
if {[string match 5_2* $stage] || [string match 5_3* $stage] || [string match 6_* $stage]} {
  extract_parasitics -for_timing -ext_model_file $kit_dir/rcx_patterns.rules
} else {
  set_wire_rc -clock -layer $clock_estimate_layer
  estimate_parasitics -placement
}
set sta_crpr_enabled 0
set channel [open $report_file w]

proc path_cells {path} {
  set cells {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    set cell [get_cells -quiet -of_objects $pin]
    if {[llength $cell] == 0} {
      continue
    }
    lappend cells [get_property $cell ref_name]
  }
  return $cells
}

proc show {class paths} {
  global channel
  if {[llength $paths] == 0} {
    puts $channel [format "%-34s %9s" $class "no path"]
    return
  }
  set path [lindex [lsort -real -command {apply {{a b} {
    expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}}}} $paths] 0]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set slack [get_property $path slack]
  set cells [path_cells $path]
  puts $channel [format "%-34s %9.1f  %s -> %s" $class $slack $start $end]
  puts $channel [format "%-34s %9s  %d cells: %s" "" "" [llength $cells] [join $cells " "]]
}

proc worst_to {pins} {
  return [find_timing_paths -path_delay max -to $pins -group_path_count 1 -endpoint_path_count 1 -scene func_slow]
}

proc worst_from {pins} {
  return [find_timing_paths -path_delay max -from $pins -group_path_count 1 -endpoint_path_count 1 -scene func_slow]
}

puts $channel "Setup at SS, func mode, stage $stage (ps)"
puts $channel ""

# Port edges
set edges {
  west  {link_*}
  north {io_* cache_*}
  east  {mc0_* mc1_*}
  south {ahb_*}
}
foreach {edge patterns} $edges {
  set inputs [get_ports -quiet -filter "direction == input" $patterns]
  set outputs [get_ports -quiet -filter "direction == output" $patterns]
  if {[llength $inputs]} {
    show "$edge inputs" [worst_from $inputs]
  }
  if {[llength $outputs]} {
    show "$edge outputs" [worst_to $outputs]
  }
}
set sta_crpr_enabled 1
puts $channel ""

# Register to register, by the unit of the capturing flop
set units {u_ingress u_decode u_reasm u_queue0.u_write u_queue1.u_write u_queue0.u_read u_queue1.u_read
  u_egress u_regs u_reg_bank}
foreach unit $units {
  set pins [get_pins -quiet -hierarchical $unit.*/D]
  if {[llength $pins] == 0} {
    set pins [get_pins -quiet $unit.*/D]
  }
  show "into $unit" [worst_to $pins]
}
puts $channel ""

# Gate enables: region gates one by one, register gates by region
foreach region {decode reasm qw0 qw1 egress} {
  show "enable of region gate $region" [worst_to [get_pins u_gate_$region.u_icg/ENA]]
}
set enables [lmap gate [get_cells -filter "ref_name =~ ICG*" *] {get_pins [get_full_name $gate]/ENA}]
show "enable of any gate" [worst_to $enables]
puts $channel ""

# Crossings
show "crossings" [find_timing_paths -path_delay max -path_group {path delay} -group_path_count 1 -endpoint_path_count 1]
puts $channel ""

# Early groups and ingress
foreach {group pattern} {ingress u_ingress.* decode u_decode.* qw0 u_queue0.u_write.* qw1 u_queue1.u_write.*} {
  set flops [get_cells -quiet -filter "is_sequential == 1" $pattern]
  if {[llength $flops] == 0} {
    continue
  }
  show "launched in $group" [worst_from $flops]
  show "captured in $group" [worst_to [get_pins -quiet -of_objects $flops -filter "direction == input && is_clock == 0"]]
}
puts $channel ""

# Port registers: clock arrival spread against each clock's mean
puts $channel "Port registers, clock arrival at SS against the clock's mean (ps)"
puts $channel [format "%-6s %6s %9s %9s %9s" clock flops mean earliest latest]
foreach clock {lclk mclk0 mclk1 fclk} {
  set ports [get_ports -quiet [dict get {lclk {link_* io_* cache_*} mclk0 mc0_* mclk1 mc1_* fclk ahb_*} $clock]]
  set inputs [get_ports -quiet -filter "direction == input" $ports]
  set outputs [get_ports -quiet -filter "direction == output" $ports]
  set flops {}
  if {[llength $inputs]} {
    foreach path [find_timing_paths -path_delay max -from $inputs -group_path_count 100000 -endpoint_path_count 1] {
      lappend flops [get_full_name [get_cells -of_objects [get_property $path endpoint]]]
    }
  }
  foreach path [find_timing_paths -path_delay max -to $outputs -group_path_count 100000 -endpoint_path_count 1] {
    set start [get_property $path startpoint]
    if {![get_property $start is_port]} {
      lappend flops [get_full_name [get_cells -of_objects $start]]
    }
  }
  set flops [lsort -unique $flops]
  set arrivals {}
  foreach flop $flops {
    set pin [get_pins -quiet $flop/CLK]
    if {[llength $pin] == 0} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival]} {
      lappend arrivals $arrival
    }
  }
  if {[llength $arrivals] == 0} {
    continue
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set arrivals [lsort -real $arrivals]
  puts $channel [format "%-6s %6d %9.1f %9.1f %9.1f" $clock [llength $arrivals] \
    $mean [expr {[lindex $arrivals 0] - $mean}] [expr {[lindex $arrivals end] - $mean}]]
}
close $channel
puts [read [open $report_file]]
