# Reading a layout in a session of its own: the kit's LEFs, then a DEF

proc read_layout {def} {
  set kit_dir $::env(PLATFORM_DIR)
  read_lef $kit_dir/lef/asap7_tech_1x_201209.lef
  foreach flavour {R L SL} {
    read_lef $kit_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  foreach macro $::env(MACROS) {
    read_lef $kit_dir/lef/$macro.lef
  }
  read_def $def
}
