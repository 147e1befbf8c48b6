# A copy of a layout in which one flop of the ungated branch takes its clock
# from the trunk net of the decode gate. It is then behind no gate and not on
# the ungated branch, so it belongs to no lclk region, and both the region map
# and the clock check must fail on it.
source [file join [file dirname [file normalize [info script]]] ../../flow/read_layout.tcl]
read_layout $::env(CASE_SOURCE)
set block [ord::get_db_block]
source [file join [file dirname [file normalize [info script]]] clock_cases.tcl]

# Flops of the ungated branch
set root [$block findInst lclk_ungated_root]
if {$root eq "NULL"} {
  puts "Error: no lclk_ungated_root"
  exit 1
}
set flops [flops_below [[$root findITerm Y] getNet]]
if {[dict size $flops] == 0} {
  puts "Error: the ungated branch reaches no flop"
  exit 1
}

set name [lindex [lsort [dict keys $flops]] 0]
set trunk [[[$block findInst u_gate_decode.u_icg] findITerm CLK] getNet]
write_case $name [dict get $flops $name] $trunk
