# A copy of a layout with one flop swapped to its SLVT twin, which the plan
# rules out. checks/cells.tcl must fail on it.
source [file join [file dirname [file normalize [info script]]] ../../flow/read_layout.tcl]
read_layout $::env(CASE_SOURCE)

set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(SDF\w+)_ASAP7_75t_R$} $master -> base] && ![string match spare_* [$inst getName]]} {
    $inst swapMaster [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
    puts "[$inst getName] is now ${base}_ASAP7_75t_SL"
    break
  }
}
write_def $::env(CASE_DEF)
write_verilog [file rootname $::env(CASE_DEF)].v
