# Parasitics of one layout stage for the power runs

set kit_dir $::env(PLATFORM_DIR)

foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
source [file join [file dirname [file normalize [info script]]] ../../flow/read_layout.tcl]
read_layout $::env(POWER_DEF)

# Routed wires are extracted. A stage before routing has none, so its wires
# are estimated from placement, which the report then names.
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}

if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
  write_spef $::env(POWER_SPEF)
  puts "POWER parasitics extracted"
} else {
  source $kit_dir/setRC.tcl
  estimate_parasitics -placement -spef_file $::env(POWER_SPEF)
  puts "POWER parasitics estimated from placement"
}
