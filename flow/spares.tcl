# Spare cell groups for metal-only changes, sourced by the placement stage
# after timing repair and before its detailed placement

# Settings
# Every point of the rows must have a group within spare_reach (Manhattan).
# The grid aims spare_margin lower, because a group whose tile centre falls
# on a register file or its halo moves to the nearest rows. Groups also keep
# spare_edge_clearance off the core edge, where the port buffers stand.
set spare_reach 25.0
set spare_margin 5.0
set spare_edge_clearance 2.0

# Group contents, two rows of role and master
# The kit has no 2:1 mux, so AO22x1 stands in: with one of the group's
# inverters on the select it is one. BUF and OA21 come no smaller than x2.
set spare_rows {
  {flop SDFHx1_ASAP7_75t_R tie TIELOx1_ASAP7_75t_R inv_0 INVx1_ASAP7_75t_R inv_1 INVx1_ASAP7_75t_R
   buf BUFx2_ASAP7_75t_R}
  {nand2_0 NAND2x1_ASAP7_75t_R nand2_1 NAND2x1_ASAP7_75t_R nor2_0 NOR2x1_ASAP7_75t_R nor2_1 NOR2x1_ASAP7_75t_R
   ao21 AO21x1_ASAP7_75t_R oa21 OA21x2_ASAP7_75t_R mux AO22x1_ASAP7_75t_R}
}

set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    fail "the design already holds spare cells, such as [$inst getName]"
  }
}

# Footprint of a group
set footprint_width 0
foreach cell_row $spare_rows {
  set width 0
  foreach {role master_name} $cell_row {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
      fail "no master $master_name for the spare $role"
    }
    incr width [$master getWidth]
  }
  set footprint_width [expr {max($footprint_width, $width)}]
}
set row_step [dbu $row_height]
set footprint_height [expr {[llength $spare_rows] * $row_step}]

# Grid
# A group at the centre of a W x H tile reaches every point of it within
# (W + H) / 2. The grid is the one with the fewest tiles that keeps this
# within the aim.
set core [$block getCoreArea]
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]
set aim [expr {$spare_reach - $spare_margin}]
set grid ""
for {set columns 1} {$core_width / $columns >= 2 * $aim} {incr columns} {}
for {} {$core_width / $columns > 0.1 * $aim} {incr columns} {
  set rows [expr {int(ceil($core_height / (2 * $aim - $core_width / $columns)))}]
  set tile_reach [expr {($core_width / $columns + $core_height / $rows) / 2}]
  if {$grid eq "" || $columns * $rows < [lindex $grid 0] * [lindex $grid 1] \
        || ($columns * $rows == [lindex $grid 0] * [lindex $grid 1] && $tile_reach < [lindex $grid 2])} {
    set grid [list $columns $rows $tile_reach]
  }
}
lassign $grid columns rows tile_reach
set tile_width [expr {[$core dx] / double($columns)}]
set tile_height [expr {[$core dy] / double($rows)}]
puts [format "spare grid: %d x %d tiles of %.2f x %.2f um, %.2f um from a tile centre to its corners" \
  $columns $rows [microns $tile_width] [microns $tile_height] $tile_reach]

# Row pieces by height, and their orientation
set pieces {}
set orient_at {}
foreach site_row [$block getRows] {
  set box [$site_row getBBox]
  dict lappend pieces [$box yMin] [list [$box xMin] [$box xMax]]
  dict set orient_at [$box yMin] [$site_row getOrient]
}

# The spot in a tile nearest its centre where the footprint stands on rows,
# clear of the edge band: lower left corner, or empty if the tile has none
proc spare_spot {x_lo y_lo x_hi y_hi} {
  global pieces core footprint_width footprint_height row_step spare_edge_clearance spare_rows
  set edge [dbu $spare_edge_clearance]
  set site [dbu $::site_width]
  set x_lo [expr {max($x_lo, [$core xMin] + $edge)}]
  set x_hi [expr {min($x_hi, [$core xMax] - $edge) - $footprint_width}]
  set y_lo [expr {max($y_lo, [$core yMin] + $edge)}]
  set y_hi [expr {min($y_hi, [$core yMax] - $edge) - $footprint_height}]
  set centre_x [expr {($x_lo + $x_hi) / 2.0}]
  set centre_y [expr {($y_lo + $y_hi) / 2.0}]
  set best ""
  foreach y [lsort -integer [dict keys $pieces]] {
    if {$y < $y_lo || $y > $y_hi} {
      continue
    }
    # Every row of the footprint must hold it, so the spans are intersected.
    set spans [list [list $x_lo [expr {$x_hi + $footprint_width}]]]
    for {set level 0} {$level < [llength $spare_rows]} {incr level} {
      set height [expr {$y + $level * $row_step}]
      set next {}
      if {[dict exists $pieces $height]} {
        foreach span $spans {
          foreach piece [dict get $pieces $height] {
            set low [expr {max([lindex $span 0], [lindex $piece 0])}]
            set high [expr {min([lindex $span 1], [lindex $piece 1])}]
            if {$high > $low} {
              lappend next [list $low $high]
            }
          }
        }
      }
      set spans $next
    }
    foreach span $spans {
      lassign $span low high
      set low [expr {[$core xMin] + int(ceil(double($low - [$core xMin]) / $site)) * $site}]
      set high [expr {$high - $footprint_width}]
      if {$high < $low} {
        continue
      }
      set x [expr {min(max(round($centre_x), $low), $high)}]
      set x [expr {[$core xMin] + (($x - [$core xMin]) / $site) * $site}]
      if {$x < $low} {
        continue
      }
      set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
      if {$best eq "" || $distance < [lindex $best 2]} {
        set best [list $x $y $distance]
      }
    }
  }
  return [lrange $best 0 1]
}

# Groups
# Every input of a group, the flop's clock included, hangs on the group's
# own tie cell, so that the flop is no clock sink and a change only cuts the
# tie where it uses a cell.
set groups {}
set planned {}
set skipped {}
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set x_lo [expr {[$core xMin] + round($column * $tile_width)}]
    set y_lo [expr {[$core yMin] + round($row * $tile_height)}]
    set x_hi [expr {[$core xMin] + round(($column + 1) * $tile_width)}]
    set y_hi [expr {[$core yMin] + round(($row + 1) * $tile_height)}]
    set spot [spare_spot $x_lo $y_lo $x_hi $y_hi]
    if {$spot eq ""} {
      lappend skipped "${column}_$row"
      continue
    }
    lassign $spot spot_x spot_y
    set prefix spare_${column}_$row
    set cells {}
    set y $spot_y
    foreach cell_row $spare_rows {
      set x $spot_x
      foreach {role master_name} $cell_row {
        set master [[ord::get_db] findMaster $master_name]
        set inst [odb::dbInst_create $block $master ${prefix}_$role]
        $inst setOrient [dict get $orient_at $y]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        dict set planned $inst [list $x $y]
        dict set cells $role $inst
        incr x [$master getWidth]
      }
      incr y $row_step
    }
    set tie_net [odb::dbNet_create $block ${prefix}_low]
    foreach iterm [[dict get $cells tie] getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm connect $tie_net
      }
    }
    dict for {role inst} $cells {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $tie_net
        }
      }
    }
    dict set groups $prefix [dict values $cells]
  }
}
if {[dict size $groups] == 0} {
  fail "no tile of the spare grid holds a spot on the rows"
}
if {[llength $skipped]} {
  puts "spare grid: tiles [join $skipped {, }] lie on register files and hold no group"
}

# Legal places
# The logic and tie cells are fixed where they land, so that the repairs and
# later placements leave them. The flop stays movable, so that the clock tree
# stage can place its own cells around it. The tree builder never takes it
# for a sink, since its clock is tied.
detailed_placement
set moved 0
dict for {prefix cells} $groups {
  foreach inst $cells {
    lassign [dict get $planned $inst] x y
    lassign [$inst getLocation] new_x new_y
    set moved [expr {max($moved, abs($new_x - $x) + abs($new_y - $y))}]
    if {![string match SDF* [[$inst getMaster] getName]]} {
      $inst setPlacementStatus FIRM
    }
  }
}
set_dont_touch [get_cells spare_*]
set_dont_touch [get_nets spare_*_low]

# Reach
# Each point of the rows on a 1 um lattice, to the centre of the nearest
# group's cells
set centres {}
dict for {prefix cells} $groups {
  set boxes [lmap inst $cells {$inst getBBox}]
  set x_lo [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
  set y_lo [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
  set x_hi [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
  set y_hi [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
  lappend centres [microns [expr {($x_lo + $x_hi) / 2}]] [microns [expr {($y_lo + $y_hi) / 2}]]
}
set reach 0.0
set worst {}
set points 0
dict for {y spans} $pieces {
  foreach span $spans {
    lassign $span low high
    set top [microns [expr {$y + $row_step}]]
    set right [microns $high]
    for {set sample_y [expr {ceil([microns $y])}]} {$sample_y < $top} {set sample_y [expr {$sample_y + 1}]} {
      for {set sample_x [expr {ceil([microns $low])}]} {$sample_x <= $right} {set sample_x [expr {$sample_x + 1}]} {
        incr points
        set nearest ""
        foreach {x y_centre} $centres {
          set distance [expr {abs($sample_x - $x) + abs($sample_y - $y_centre)}]
          if {$nearest eq "" || $distance < $nearest} {
            set nearest $distance
          }
        }
        if {$nearest > $reach} {
          set reach $nearest
          set worst [list $sample_x $sample_y]
        }
      }
    }
  }
}
if {$points == 0} {
  fail "the rows hold no point to measure the spare groups' reach on"
}

# Share of the placed cells, taps left out
set placed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ni {CORE_WELLTAP CORE_SPACER BLOCK}} {
    incr placed
  }
}
set spare_count [tcl::mathop::+ {*}[lmap cells [dict values $groups] {llength $cells}]]
puts [format "spare cells: %d groups, %d cells, %.2f%% of %d placed cells, largest move %.2f um" \
  [dict size $groups] $spare_count [expr {100.0 * $spare_count / $placed}] $placed [microns $moved]]
puts [format "spare reach: %.2f um at (%.0f, %.0f) um over %d points of the rows" $reach {*}$worst $points]
if {$reach > $spare_reach} {
  fail [format "spare groups leave a point %.2f um from the nearest, against %.1f um" $reach $spare_reach]
}
