# Well taps, in every row piece
source [file join [file dirname [info script]] common.tcl]

open_stage 2_4_power

tapcell -tapcell_master $tap_cell -endcap_master $tap_cell -distance $tap_distance \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Short rows
# Rows cut short beside a macro can be left without a tap, so every row piece is
# checked and gets one at its west end if it has none.
set block [ord::get_db_block]
set master [[ord::get_db] findMaster $tap_cell]
set taps {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tap_cell} {
    lappend taps [$inst getBBox]
  }
}
set added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set covered 0
  foreach tap $taps {
    if {[$tap yMin] == [$box yMin] && [$tap xMin] >= [$box xMin] && [$tap xMax] <= [$box xMax]} {
      set covered 1
      break
    }
  }
  if {!$covered} {
    set inst [odb::dbInst_create $block $master "TAP_ROW_[incr added]"]
    $inst setOrient [$row getOrient]
    $inst setLocation [$box xMin] [$box yMin]
    $inst setPlacementStatus LOCKED
  }
}
puts "$added row pieces without a tap got one"
global_connect

save_stage 2_5_taps
