# A copy of a layout with one more register gate on the ungated branch, beside
# those of the register bank, clocking one u_reg_bank flop and one u_ingress
# flop. checks/clocks.tcl must take the first into the regbank row and fail on
# the second, and the region map must fail on the second. CASE_ROW gets the
# register gates and their flops that the regbank row of leaf subtrees must
# then show.
source [file join [file dirname [file normalize [info script]]] ../../flow/read_layout.tcl]
read_layout $::env(CASE_SOURCE)
set block [ord::get_db_block]
source [file join [file dirname [file normalize [info script]]] clock_cases.tcl]

# Flops of the ungated branch, one of each unit
set root [$block findInst lclk_ungated_root]
if {$root eq "NULL"} {
  puts "Error: no lclk_ungated_root"
  exit 1
}
set ungated [[$root findITerm Y] getNet]
set flops [flops_below $ungated]
set picked {}
foreach unit {u_reg_bank u_ingress} {
  set names [lsort [lsearch -all -inline -glob [dict keys $flops] $unit.*]]
  if {[llength $names] == 0} {
    puts "Error: no $unit flop on the ungated branch"
    exit 1
  }
  dict set picked $unit [lindex $names 0]
}

# The gate takes its enable and test enable from a leaf gate of the layout,
# which the check does not look at.
set model ""
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && ![string match *.u_icg [$inst getName]]} {
    set model $inst
    break
  }
}
if {$model eq ""} {
  puts "Error: no leaf gate to take the enables from"
  exit 1
}
set name clockgate_regbank_case
set gate [odb::dbInst_create $block [[ord::get_db] findMaster ICGx1_ASAP7_75t_R] $name]
foreach term {ENA SE} {
  [$gate findITerm $term] connect [[$model findITerm $term] getNet]
}
[$gate findITerm CLK] connect $ungated
set output [odb::dbNet_create $block ${name}_gclk]
$output setSigType CLOCK
[$gate findITerm GCLK] connect $output
set bank_flop [$block findInst [dict get $picked u_reg_bank]]
$gate setLocation {*}[$bank_flop getLocation]
$gate setPlacementStatus PLACED

set flop [dict get $picked u_reg_bank]
move_pin $flop [dict get $flops $flop] $output

# Register gates and their flops, before the ingress flop joins them
set gates 0
set sinks 0
foreach inst [gates_below $ungated] {
  set count [dict size [flops_below [[$inst findITerm GCLK] getNet]]]
  if {$count} {
    incr gates
    incr sinks $count
  }
}
set channel [open $::env(CASE_ROW) w]
puts $channel "$gates $sinks"
close $channel
puts "regbank row: $gates register gates, $sinks flops"

set flop [dict get $picked u_ingress]
write_case $flop [dict get $flops $flop] $output
