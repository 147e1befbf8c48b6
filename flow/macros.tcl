# Register files in back-to-back pairs along the north and south edges
source [file join [file dirname [info script]] common.tcl]

open_stage 2_1_floorplan

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_right [microns [$core xMax]]
set core_bottom [microns [$core yMin]]
set core_top [microns [$core yMax]]

# The M4 pins sit at 0.06 um plus multiples of 0.144 um from the macro's lower
# edge, so a macro whose lower edge is a multiple of 0.048 um has every pin on an
# M4 track.
set track_step 0.048

proc snap {value step origin direction} {
  set steps [expr {($value - $origin) / $step}]
  set steps [expr {$direction eq "down" ? floor($steps + 1e-6) : ceil($steps - 1e-6)}]
  return [expr {$origin + $steps * $step}]
}

# Rows of pairs
# Each channel's row runs west from the east gap: the header pair nearest the
# east edge, then the data pairs. In a pair the R0 macro stands west of its MY
# twin, so both pin edges face outwards into channels shared with the next pair.
foreach {channel path} $macro_channels {
  set data {}
  set headers {}
  foreach inst [macro_instances] {
    if {[string first $path [$inst getName]] < 0} {
      continue
    }
    if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
      lappend data $inst
    } else {
      lappend headers $inst
    }
  }
  if {[llength $data] != 4 || [llength $headers] != 2} {
    fail "channel $channel has [llength $data] data and [llength $headers] header macros"
  }
  set data [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $data]
  set headers [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $headers]
  set pairs [list $headers [lrange $data 2 3] [lrange $data 0 1]]

  set pair_right [expr {$core_right - $macro_east_gap}]
  foreach pair $pairs {
    set width [microns [[[lindex $pair 0] getMaster] getWidth]]
    set pair_left [snap [expr {$pair_right - 2 * $width}] $site_width $core_left down]
    foreach inst $pair orient {R0 MY} offset {0 1} {
      set height [microns [[$inst getMaster] getHeight]]
      if {[dict get $macro_edges $channel] eq "top"} {
        set y [snap [expr {$core_top - $height}] $track_step 0 down]
      } else {
        set y [snap $core_bottom $track_step 0 up]
      }
      set x [expr {$pair_left + $offset * $width}]
      place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
      $inst setPlacementStatus FIRM
      set box [$inst getBBox]
      puts [format "%-40s %s at %.3f %.3f to %.3f %.3f" [$inst getName] $orient \
        [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
    }
    set pair_right [expr {$pair_left - $macro_channel}]
  }
}

check_macros

# Pin access
# The register files' pins are 24 nm squares on their pin edge. A via dropped
# onto one leaves an M5 stub that reaches the next pin's, so the cut layer
# below M5 is blocked along each pin edge, and the router reaches the pins on
# M4 from outside the macro.
set tech [[ord::get_db] getTech]
set cut_layer [$tech findLayer $pin_edge_cut_layer]
foreach inst [macro_instances] {
  set box [$inst getBBox]
  set edge [expr {[$inst getOrient] eq "R0" ? [$box xMin] : [$box xMax]}]
  odb::dbObstruction_create $block $cut_layer [expr {$edge - [dbu $pin_edge_band]}] [$box yMin] \
    [expr {$edge + [dbu $pin_edge_band]}] [$box yMax]
}

# Keep-out
# Rows stop a halo short of every macro, so no cell stands against a pin edge.
cut_rows -endcap_master $tap_cell -halo_width_x $macro_halo -halo_width_y $macro_halo

save_stage 2_2_macros
