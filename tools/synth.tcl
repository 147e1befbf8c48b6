# Synthesis of pawpaw_fdm at the slow corner, by gatesyn

set top $::env(DESIGN_TOP)
set out_dir $::env(SYNTH_DIR)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set_thread_count $::env(THREADS)

# Libraries
# RVT comes first, so that it sets the units and the port driver BUFx4_ASAP7_75t_R is
# among the cells. The macros' files are in ns and pF and must come last.
foreach flavour {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${flavour}_SS_nldm_2*.lib*]
  }
}
foreach macro $::env(MACROS) {
  read_liberty $lib_dir/$macro.lib
}

# Cells kept out
# The platform bars the smallest drives, scan flops and clock gates. DFFHQx4 is the
# only flop with Q, and it has no scan twin. Flops and latches stay RVT to keep them
# off SLVT and in one flavour for the scan swap after the floorplan.
set_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*
  DFFHQx4_ASAP7_75t_*
  DFF*_ASAP7_75t_L DFF*_ASAP7_75t_SL
  DHL*_ASAP7_75t_L DHL*_ASAP7_75t_SL DLL*_ASAP7_75t_L DLL*_ASAP7_75t_SL
}

# Ties and port buffers come from RVT, as the platform's are.
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}
set_port_buffer BUFx2_ASAP7_75t_R

# Sources
read_rtl -top $top {*}$::env(RTL_FILES)

# Registers
# Registers keep their names and polarity, and equal or constant ones stay, so that
# the constraints, the scan swap and the equivalence proofs find them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Constraints
read_sdc -read_dir /opt/signoff $::env(SDC_FUNC)

# The region gates are instantiated clock gates. Those whose enable folds to a
# constant would otherwise be removed.
set gates [get_cells -quiet -filter "ref_name =~ ICG*" *]
if {[llength $gates]} {
  set_dont_touch $gates
}

synthesize -stages $out_dir/stages
write_netlist $out_dir/$top.v

# Reports
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 200 -format end > $out_dir/endpoints.txt
report_checks > $out_dir/worst_path.txt

# Worst setup slack per clock, at register inputs and at the ports of its edge
set port_clocks {lclk {link_* io_* cache_*} mclk0 mc0_* mclk1 mc1_* fclk ahb_*}
set report [open $out_dir/clocks.txt w]
puts $report [format "%-6s %10s %10s" clock endpoints worst_ps]
foreach {clock patterns} $port_clocks {
  set endpoints [concat [all_registers -clock $clock -data_pins] [get_ports -quiet -filter "direction == output" $patterns]]
  set worst 1e30
  foreach pin $endpoints {
    set worst [expr {min($worst, [get_property $pin slack_max])}]
  }
  set worst [expr {$worst < 1e29 ? [format %.1f $worst] : "untimed"}]
  puts $report [format "%-6s %10d %10s" $clock [llength $endpoints] $worst]
}
close $report

# Cells by unit
# Flops, gates and macros belong to the unit in their names. A logic cell goes to
# the first unit, in pipeline order, whose flop or macro inputs it feeds, else to
# the first whose flops feed it (logic in front of the outputs), else to none.
set sequential [dict create]
foreach cell [all_registers -cells] {
  dict set sequential [get_full_name $cell] 1
}
set free_running [dict create]
foreach pin [get_pins -quiet -of_objects [get_nets lclk] -filter "is_register_clock == 1"] {
  dict set free_running [get_full_name [$pin instance]] 1
}

proc claim {unit cells} {
  global owner sequential
  foreach cell $cells {
    set name [get_full_name $cell]
    if {![dict exists $owner $name] && ![dict exists $sequential $name]} {
      dict set owner $name $unit
    }
  }
}

set owner [dict create]
foreach unit $::env(UNITS) {
  foreach cell [get_cells -quiet $unit.*] {
    dict set owner [get_full_name $cell] $unit
  }
}
foreach unit $::env(UNITS) {
  set inputs [get_pins -quiet -of_objects [get_cells -quiet $unit.*] -filter "direction == input && is_clock == 0"]
  if {[llength $inputs]} {
    claim $unit [get_fanin -to $inputs -only_cells]
  }
}
foreach unit $::env(UNITS) {
  set outputs [get_pins -quiet -of_objects [get_cells -quiet $unit.*] -filter "direction == output"]
  if {[llength $outputs]} {
    claim $unit [get_fanout -from $outputs -only_cells]
  }
}

set counts [dict create]
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  set unit [expr {[dict exists $owner $name] ? [dict get $owner $name] : "none"}]
  set master [get_property $cell ref_name]
  foreach group [list $unit total] {
    dict incr counts $group,cells
    if {[string match *_SL $master]} {
      dict incr counts $group,slvt
    }
    if {[string match {[DS][FD]F*} $master]} {
      dict incr counts $group,flops
    }
    if {[dict exists $free_running $name]} {
      dict incr counts $group,free
    }
  }
}

set report [open $out_dir/units.txt w]
puts $report [format "%-12s %8s %8s %10s %8s" unit cells flops lclk_free slvt]
foreach unit [concat $::env(UNITS) none total] {
  set row {}
  foreach field {cells flops free slvt} {
    lappend row [expr {[dict exists $counts $unit,$field] ? [dict get $counts $unit,$field] : 0}]
  }
  puts $report [format "%-12s %8d %8d %10d %8d" $unit {*}$row]
}
set cells [dict get $counts total,cells]
set slvt [expr {[dict exists $counts total,slvt] ? [dict get $counts total,slvt] : 0}]
puts $report [format "SLVT share %.1f%%" [expr {100.0 * $slvt / max($cells, 1)}]]
close $report
