# Hand-off views of the final database: parasitics and a timing model for one
# corner, or the abstract, or the constraints of one mode
source [file join [file dirname [info script]] common.tcl]

set view $::env(VIEW)
set views_dir $::env(VIEWS_DIR)
read_db $layout_dir/6_final.odb

switch $view {
  lef {
    write_abstract_lef -bloat_occupied_layers $views_dir/$design_top.lef
  }
  sdc {
    set mode $::env(VIEW_MODE)
    set ::clock_tree_built 1
    foreach lib $::env(LAYOUT_LIBS) {
      read_liberty $lib
    }
    read_constraints $mode $::env([string toupper "SDC_$mode"])
    write_sdc -mode $mode $views_dir/$design_top.$mode.sdc
  }
  corner {
    # One corner a session, so that the model holds that corner's delays alone
    set corner $::env(VIEW_CORNER)
    set ::clock_tree_built 1
    set ::timing_view 1
    foreach lib $::env(VIEW_LIBS) {
      read_liberty $lib
    }
    read_constraints func $::env(SDC_FUNC)
    source $kit_dir/setRC.tcl
    foreach {layer resistance} $upper_layer_resistance {
      set_layer_rc -layer $layer -resistance $resistance
    }
    extract_parasitics -for_timing -ext_model_file $kit_dir/rcx_patterns.rules
    write_spef $views_dir/$design_top.$corner.spef
    write_timing_model -library_name ${design_top}_$corner $views_dir/$design_top.$corner.lib
  }
  default {
    fail "unknown view $view"
  }
}
