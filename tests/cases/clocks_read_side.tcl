# A copy of a layout with one read pointer flop of the ungated mclk0 branch
# moved behind the read gate at the root of mclk0. The netlist has the flop on
# the ungated branch, so checks/clocks.tcl must fail on it.
source [file join [file dirname [file normalize [info script]]] ../../flow/read_layout.tcl]
read_layout $::env(CASE_SOURCE)
set block [ord::get_db_block]
source [file join [file dirname [file normalize [info script]]] clock_cases.tcl]

set name u_queue0.u_read.u_read_gate.u_icg
set gate [$block findInst $name]
if {$gate eq "NULL"} {
  puts "Error: no read gate $name"
  exit 1
}

set flops [flops_below [[$block findBTerm mclk0] getNet]]
set names [lsort -dictionary [lsearch -all -inline -glob [dict keys $flops] {u_queue0.u_read.read_ptr*}]]
if {[llength $names] == 0} {
  puts "Error: no u_queue0 read pointer flop on the ungated mclk0 branch"
  exit 1
}
set flop [lindex $names 0]
write_case $flop [dict get $flops $flop] [[$gate findITerm GCLK] getNet]
