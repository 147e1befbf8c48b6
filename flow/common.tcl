# Steps common to the layout stages

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl

set layout_dir $::env(LAYOUT_DIR)
set kit_dir $::env(PLATFORM_DIR)
set design_top $::env(DESIGN_TOP)

proc fail {message} {
  puts "Error: $message"
  exit 1
}

proc read_views {} {
  global kit_dir
  read_lef $kit_dir/lef/asap7_tech_1x_201209.lef
  foreach flavour {R L SL} {
    read_lef $kit_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  foreach macro $::env(MACROS) {
    read_lef $kit_dir/lef/$macro.lef
  }
}

proc read_timing_views {} {
  global kit_dir dont_use upper_layer_resistance
  foreach lib $::env(LAYOUT_LIBS) {
    read_liberty $lib
  }
  set_dont_use $dont_use
  source $kit_dir/setRC.tcl
  foreach {layer resistance} $upper_layer_resistance {
    set_layer_rc -layer $layer -resistance $resistance
  }
}

# Hooks of the place-and-route tool, where it has commands beyond OpenROAD's
proc run_hook {name} {
  if {![info exists ::env(LAYOUT_HOOKS)]} {
    return
  }
  set file $::env(LAYOUT_HOOKS)/$name.tcl
  if {[file exists $file]} {
    uplevel #0 [list source $file]
  }
}

proc open_stage {name} {
  global layout_dir
  set file $layout_dir/$name.odb
  if {![file exists $file]} {
    fail "$file is missing"
  }
  read_db $file
  read_timing_views
}

# A placed stage is also written as DEF, for the open tools, and as a netlist
# without its taps, for the equivalence proof.
proc save_stage {name {placed 0}} {
  global layout_dir tap_cell
  write_db $layout_dir/$name.odb
  if {$placed} {
    write_def $layout_dir/$name.def
    write_verilog -remove_cells $tap_cell $layout_dir/$name.v
  }
}

# Constraints that name nothing only warn in the timer, so their reading is
# captured and any such warning stops the stage.
proc read_constraints {mode file} {
  set failed [catch { tee -variable text -quiet [list read_sdc -mode $mode $file] } message]
  puts $text
  if {$failed} {
    fail "$file: $message"
  }
  set misses [regexp -all -inline -line {^.*(not found|does nothing).*$} $text]
  if {[llength $misses]} {
    fail "$file names objects that do not exist ([llength $misses] lines)"
  }
}

proc check_constraints {mode} {
  set_mode $mode
  tee -variable text -quiet { check_setup -verbose }
  puts $text
  if {[regexp {Warning} $text]} {
    fail "constraints of mode $mode leave gaps"
  }
}

proc check_supplies {} {
  global supply_nets layout_dir
  foreach net $supply_nets {
    if {[catch {check_power_grid -net $net -error_file $layout_dir/grid_$net.rpt} result]} {
      fail "supply net $net is not connected throughout: $result"
    }
  }
}

proc macro_instances {} {
  global macro_masters
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[lsearch -exact $macro_masters $master] >= 0} {
      lappend found $inst
    }
  }
  return $found
}

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Macros stay inside the core, on the manufacturing grid, apart from each other
# and in one of the orientations that keep their pins on M4.
proc check_macros {} {
  global macro_orients
  set block [ord::get_db_block]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set core [$block getCoreArea]
  set macros [macro_instances]
  if {[llength $macros] == 0} {
    fail "no macros found"
  }
  set faults {}
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isPlaced]} {
      lappend faults "$name is not placed"
      continue
    }
    if {[lsearch -exact $macro_orients [$inst getOrient]] < 0} {
      lappend faults "$name has orientation [$inst getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] \
          || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      lappend faults "$name is off the manufacturing grid"
    }
  }
  foreach a $macros {
    foreach b $macros {
      if {$a eq $b || [string compare [$a getName] [$b getName]] > 0} {
        continue
      }
      set boxA [$a getBBox]
      set boxB [$b getBBox]
      if {[$boxA xMin] < [$boxB xMax] && [$boxB xMin] < [$boxA xMax] \
            && [$boxA yMin] < [$boxB yMax] && [$boxB yMin] < [$boxA yMax]} {
        lappend faults "[$a getName] overlaps [$b getName]"
      }
    }
  }
  if {[llength $faults]} {
    fail "illegal macros: [join $faults {; }]"
  }
  puts "[llength $macros] macros are legal"
}

# Netlist tracing for scan
proc net_driver {net} {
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

proc is_repeater {inst} {
  return [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]
}

# The clock port that reaches a flop, through repeaters and clock gates. Clock
# nets have thousands of pins, so each is traced once.
set clock_of_net {}
proc clock_domain {flop} {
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
    lassign [net_driver $net] kind what
    switch $kind {
      port { return $what }
      none { return "" }
    }
    if {[string match ICG* [[$what getMaster] getName]]} {
      set net [[$what findITerm CLK] getNet]
    } elseif {[is_repeater $what]} {
      set net [[$what findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# A synchronizer's first stage takes its data straight from an asynchronous
# input or from a flop of another clock, through repeaters at most.
proc is_first_stage {flop domain} {
  global asynchronous_inputs
  set net [[$flop findITerm D] getNet]
  while {$net ne "NULL"} {
    lassign [net_driver $net] kind what
    switch $kind {
      port { return [expr {[lsearch -exact $asynchronous_inputs $what] >= 0}] }
      none { return 0 }
    }
    if {[is_repeater $what]} {
      set net [[$what findITerm A] getNet]
    } elseif {[string match SDF* [[$what getMaster] getName]]} {
      return [expr {[clock_domain $what] ne $domain}]
    } else {
      return 0
    }
  }
  return 0
}

proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

# Each mode gets a scene of its own at the slow corner, so both are timed.
proc read_modes {modes} {
  set ::port_margin $::repair_port_margin
  foreach mode $modes {
    read_constraints $mode $::env([string toupper "SDC_$mode"])
  }
  if {[llength $modes] > 1} {
    foreach mode $modes {
      define_scene ${mode}_slow -mode $mode -liberty $::env(LAYOUT_LIBS)
    }
  }
}

# After the clock tree every stage times both modes at the slow corner for
# setup and at the fast corner for hold, with propagated clocks.
proc read_corners {modes} {
  set ::clock_tree_built 1
  set ::port_margin $::repair_port_margin
  foreach lib $::env(LAYOUT_FAST_LIBS) {
    if {[lsearch -exact $::env(LAYOUT_LIBS) $lib] < 0} {
      read_liberty $lib
    }
  }
  foreach mode $modes {
    read_constraints $mode $::env([string toupper "SDC_$mode"])
  }
  foreach mode $modes {
    define_scene ${mode}_slow -mode $mode -liberty $::env(LAYOUT_LIBS)
    define_scene ${mode}_fast -mode $mode -liberty $::env(LAYOUT_FAST_LIBS)
    set_mode $mode
    set_propagated_clock [all_clocks]
  }
}

# Hold repair may use the delay cells, which stay barred for every other
# repair: a delay cell buffering a long net gave the scan enable 576 ps slews.
proc repair_hold {margin} {
  global hold_cells
  unset_dont_use $hold_cells
  repair_timing -hold -hold_margin $margin
  set_dont_use $hold_cells
}

# Worst and total negative setup slack of each path group: one group for each
# capturing clock, and the crossings under their maximum delay. Path searches
# cover every mode of a session, so a session that reports holds one mode only.
proc report_group_slack {mode file} {
  set channel [open $file w]
  puts $channel [format "%-6s %-11s %9s %11s %8s" mode group "WNS (ps)" "TNS (ps)" failing]
  foreach group [concat [lmap clock [get_clocks *] {get_full_name $clock}] {{path delay}}] {
    set total 0.0
    set failing 0
    foreach path [find_timing_paths -path_delay max -path_group $group -group_path_count 1000000 \
                    -endpoint_path_count 1 -slack_max 0] {
      set total [expr {$total + [get_property $path slack]}]
      incr failing
    }
    set paths [find_timing_paths -path_delay max -path_group $group -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
      continue
    }
    set worst [get_property [lindex $paths 0] slack]
    puts $channel [format "%-6s %-11s %9.1f %11.1f %8d" $mode $group $worst $total $failing]
  }
  close $channel
}
