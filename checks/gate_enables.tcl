# Setup slack of the clock gates' enables at the slow corner, on extracted
# wires: the five region gates one by one, the register clock gates by region

source [file join [file dirname [file normalize [info script]]] ../flow/read_layout.tcl]
read_layout $::env(GATE_ENABLES_DEF)
foreach lib $::env(GATE_ENABLES_LIBS) {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]

set kit_dir $::env(PLATFORM_DIR)
source $kit_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
set block [ord::get_db_block]

# Region of a gate: the region gate at or above it, or its clock port
proc gate_region {inst} {
  while 1 {
    if {[string match *u_icg [$inst getName]]} {
      return [$inst getName]
    }
    set pin [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
    set net [[$inst findITerm $pin] getNet]
    set driver ""
    foreach term [$net getBTerms] {
      return [$term getName]
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return none
    }
    set inst $driver
  }
}

set rows {}
set leaves {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set slack [get_property [get_pins [$inst getName]/ENA] slack_max]
  if {$slack eq "" || $slack > 1e20} {
    puts "FAIL  [$inst getName]/ENA is not timed"
    exit 1
  }
  if {[string match *u_icg [$inst getName]]} {
    lappend rows [list [$inst getName] 1 $slack [$inst getName]]
  } else {
    dict lappend leaves [gate_region $inst] [list $slack [$inst getName]]
  }
}

puts [format "%-48s %6s %10s  %s" gate count worst_ps at]
foreach row [lsort -index 0 $rows] {
  lassign $row name count slack at
  set kind [expr {[string match u_gate_* $name] ? "region gate" : "output gate"}]
  puts [format "%-48s %6d %10.1f  %s" "$kind $name" $count $slack $at]
}
dict for {region entries} $leaves {
  set worst [lindex [lsort -real -index 0 $entries] 0]
  puts [format "%-48s %6d %10.1f  %s" "leaf gates below $region" [llength $entries] [lindex $worst 0] [lindex $worst 1]]
}
