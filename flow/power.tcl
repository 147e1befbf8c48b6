# Power grid from the M1 rails to an M8 and M9 mesh
source [file join [file dirname [info script]] common.tcl]

open_stage 2_3_pins

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

proc add_straps {grid straps} {
  foreach {layer strap} $straps {
    add_pdn_stripe -grid $grid -layer $layer -width [dict get $strap width] \
      -spacing [dict get $strap spacing] -pitch [dict get $strap pitch] \
      -offset [dict get $strap offset] -extend_to_core_ring
  }
}

# Standard cell grid
# The rails on M1 and M2 reach the M5 straps through stacked vias, and each
# upper layer crosses the one below. The M9 straps are the block's supply pins.
define_pdn_grid -name core -voltage_domains Core -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_straps core $straps
foreach {lower upper} {M1 M2 M2 M5 M5 M6 M6 M7 M7 M8 M8 M9} {
  if {[dict exists $via_cut_pitch $lower-$upper]} {
    add_pdn_connect -grid core -layers [list $lower $upper] -cut_pitch [dict get $via_cut_pitch $lower-$upper]
  } else {
    add_pdn_connect -grid core -layers [list $lower $upper]
  }
}

# Macro grid
# Dense M5 straps over each register file meet its M4 supply rails. The grid's
# halo is half the rows' keep-out, so the rail at the edge of a cut row still
# meets the core straps.
set grid_halo [expr {$macro_halo / 2}]
define_pdn_grid -name macros -macro -cells $macro_masters -voltage_domains Core \
  -halo [list $grid_halo $grid_halo $grid_halo $grid_halo]
add_straps macros $macro_straps
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen
check_supplies

# Bump sites
# Each rail gets a bump every bump_pitch in both directions, the VSS lattice
# shifted east by half a pitch from the VDD one. A bump feeds every M9 strap of
# its net under its pad, so each strap crossing the pad is one source point.
set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
set bumps [open $layout_dir/bumps.toml w]
puts $bumps "# Bump sites on the M9 straps, $bump_pitch um apart for each rail"
puts $bumps "\[power\]"
foreach net $supply_nets first_x [list [expr {$bump_pitch / 2}] $bump_pitch] {
  set straps_m9 {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend straps_m9 [list [microns [$box xMin]] [microns [$box xMax]] [microns [$box yMin]] [microns [$box yMax]]]
      }
    }
  }
  set points {}
  for {set y [expr {$bump_pitch / 2}]} {$y < $die_height} {set y [expr {$y + $bump_pitch}]} {
    for {set x $first_x} {$x < $die_width} {set x [expr {$x + $bump_pitch}]} {
      foreach strap $straps_m9 {
        lassign $strap left right bottom top
        set middle [expr {($left + $right) / 2}]
        if {abs($middle - $x) <= $bump_pad / 2 && $y >= $bottom && $y <= $top} {
          lappend points [format {["M9", %.3f, %.3f]} $middle $y]
        }
      }
    }
  }
  if {[llength $points] == 0} {
    fail "no M9 strap of $net lies under a bump"
  }
  puts $bumps "sources.$net = \[\n  [join $points ",\n  "],\n\]"
  puts "$net: [llength $points] source points"
}
close $bumps

save_stage 2_4_power
