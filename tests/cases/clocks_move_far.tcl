# A clock buffer moved 120 um towards the farther side of the die, for the
# clock check's cases

proc move_far {leaf} {
  set block [ord::get_db_block]
  lassign [$leaf getLocation] x y
  set die [$block getDieArea]
  set step [expr {120 * [$block getDbUnitsPerMicron]}]
  if {$x - [$die xMin] < [$die xMax] - $x} {
    set moved [expr {$x + $step}]
  } else {
    set moved [expr {$x - $step}]
  }
  $leaf setLocation $moved $y
  return [expr {$moved > $x ? 120 : -120}]
}
