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
# off SLVT and in one flavour for the scan swap after the floorplan. Register clock
# gates are inferred as ICGx1, and layout sizes them up where their fanout needs it.
set_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7* SDF*
  ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8* ICGx1_ASAP7_75t_L ICGx1_ASAP7_75t_SL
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

# Register clock gates
# Registers that load under one enable, 16 bits or more, get a gate below their
# region gate, and the register bank's below the ungated branch. Ingress, the
# reset synchronizers, the crossings' synchronizers, Gray pointers and flush
# handshakes stay on their free or region clock, and so do the registers whose
# enable had too little slack for a gate in the last release's layout.
set keep_muxes {}
set channel [open $::env(HOLD_MUX_KEEP)]
foreach line [split [read $channel] \n] {
  if {[string match "#*" $line] || [string match "register\t*" $line] || [string trim $line] eq ""} {
    continue
  }
  lappend keep_muxes [lindex [split $line \t] 0]
}
close $channel
set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits 16 -except [concat {
    u_ingress u_lclk_reset u_mclk0_reset u_mclk1_reset u_fclk_reset
    u_queue*.u_write.write_gray u_queue*.u_read.read_gray
    u_queue*.u_write.u_read_sync u_queue*.u_write.u_flush_sync u_queue*.u_write.u_flush
    u_queue*.u_read.u_write_sync u_queue*.u_read.u_flush_sync u_queue*.u_read.u_flush
    u_reg_bank.u_req_sync u_regs.u_reset_flags u_regs.u_ack_sync
  } $keep_muxes]

synthesize -stages $out_dir/stages
write_netlist $out_dir/$top.v
write_hints $out_dir/hints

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

# Inferred clock gates belong to the unit of the registers they clock, and
# those registers have lost their hold muxes.
set gated [dict create]
foreach gate [get_cells -quiet -filter "ref_name =~ ICG*" clockgate*] {
  set loads [get_pins -quiet -of_objects [get_nets -of_objects [get_pins -of_objects $gate -filter "direction == output"]] -filter "direction == input"]
  foreach pin $loads {
    set name [get_full_name [$pin instance]]
    dict set gated $name 1
    if {![dict exists $owner [get_full_name $gate]] && [dict exists $owner $name]} {
      dict set owner [get_full_name $gate] [dict get $owner $name]
    }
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

proc count_of {key {default 0}} {
  global counts
  return [expr {[dict exists $counts $key] ? [dict get $counts $key] : $default}]
}

set counts [dict create]
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  set unit [expr {[dict exists $owner $name] ? [dict get $owner $name] : "none"}]
  set master [get_property $cell ref_name]
  foreach group [list $unit total] {
    dict incr counts $group,cells
    dict set counts $group,area [expr {[count_of $group,area 0.0] + [get_property [lindex [get_lib_cells */$master] 0] area]}]
    if {[string match *_SL $master]} {
      dict incr counts $group,slvt
    }
    if {[string match {[DS][FD]F*} $master]} {
      dict incr counts $group,flops
    }
    if {[string match ICG* $master] && [string match clockgate* $name]} {
      dict incr counts $group,gates
    }
    if {[dict exists $gated $name]} {
      dict incr counts $group,gated
    }
    if {[dict exists $free_running $name]} {
      dict incr counts $group,free
    }
  }
}

set report [open $out_dir/units.txt w]
puts $report [format "%-12s %8s %8s %10s %8s %8s %8s %10s" unit cells flops lclk_free slvt gates gated area_um2]
foreach unit [concat $::env(UNITS) none total] {
  set row {}
  foreach field {cells flops free slvt gates gated} {
    lappend row [count_of $unit,$field]
  }
  puts $report [format "%-12s %8d %8d %10d %8d %8d %8d %10.1f" $unit {*}$row [count_of $unit,area 0.0]]
}
set cells [dict get $counts total,cells]
set slvt [count_of total,slvt]
puts $report [format "SLVT share %.1f%%" [expr {100.0 * $slvt / max($cells, 1)}]]
close $report
