# A copy of a layout with one flop of the ungated mclk0 branch moved behind
# the read gate at the root of mclk0. Where the layout has no read gate, one is
# made as release 1.2 names it. The netlist has the flop on the ungated branch,
# so checks/clocks.tcl must fail on it.
source [file join [file dirname [file normalize [info script]]] ../../flow/read_layout.tcl]
read_layout $::env(CASE_SOURCE)
set block [ord::get_db_block]
source [file join [file dirname [file normalize [info script]]] clock_cases.tcl]

set root [[$block findBTerm mclk0] getNet]
set flops [flops_below $root]
set names [lsort [lsearch -all -inline -glob [dict keys $flops] u_queue0.*]]
if {[llength $names] == 0} {
  puts "Error: no u_queue0 flop on the ungated mclk0 branch"
  exit 1
}
set flop [lindex $names 0]

set name u_queue0.u_read.u_read_gate.u_icg
set gate [$block findInst $name]
if {$gate eq "NULL"} {
  # Enables from the queue's header gate, which the check does not look at
  set model [$block findInst u_queue0.u_read.u_hdr_gate_0.u_icg]
  if {$model eq "NULL"} {
    puts "Error: no u_queue0.u_read.u_hdr_gate_0.u_icg"
    exit 1
  }
  set gate [odb::dbInst_create $block [$model getMaster] $name]
  foreach term {ENA SE} {
    [$gate findITerm $term] connect [[$model findITerm $term] getNet]
  }
  [$gate findITerm CLK] connect $root
  set output [odb::dbNet_create $block u_queue0.u_read.read_gclk_case]
  $output setSigType CLOCK
  [$gate findITerm GCLK] connect $output
  $gate setLocation {*}[[$block findInst $flop] getLocation]
  $gate setPlacementStatus PLACED
  puts "$name made at the root of mclk0"
}

write_case $flop [dict get $flops $flop] [[$gate findITerm GCLK] getNet]
