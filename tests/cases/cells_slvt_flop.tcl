# A copy of a layout with one flop swapped to its SLVT twin, which the plan
# rules out. checks/cells.tcl must fail on it.
set kit_dir $::env(PLATFORM_DIR)
read_lef $kit_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $kit_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $::env(MACROS) {
  read_lef $kit_dir/lef/$macro.lef
}
read_def $::env(CASE_SOURCE)

set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(SDF\w+)_ASAP7_75t_R$} $master -> base]} {
    $inst swapMaster [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
    puts "[$inst getName] is now ${base}_ASAP7_75t_SL"
    break
  }
}
write_def $::env(CASE_DEF)
write_verilog [file rootname $::env(CASE_DEF)].v
