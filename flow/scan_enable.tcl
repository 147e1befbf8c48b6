# Scan enable distribution, built at placement and again once the rows hold
# their hold cells

# Sinks in groups of at most limit, split at the median of the longer side
proc scan_enable_bisect {items limit} {
  set count [llength $items]
  if {$count <= $limit} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $items]
  set groups [expr {($count + $limit - 1) / $limit}]
  set cut [expr {($groups / 2) * $count / $groups}]
  return [concat [scan_enable_bisect [lrange $sorted 0 [expr {$cut - 1}]] $limit] \
            [scan_enable_bisect [lrange $sorted $cut end] $limit]]
}

proc worst_slew {net} {
  set worst 0.0
  foreach pin [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"] {
    set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  }
  return $worst
}

# The tree is measured in functional mode with the constant lifted, since the
# timer gives a constant net no slew.
proc scan_enable_slews {buffers} {
  set_mode func
  unset_case_analysis [get_ports scan_en]
  estimate_parasitics -placement
  set slews {}
  foreach buffer $buffers {
    dict set slews $buffer [worst_slew [[$buffer findITerm Y] getNet]]
  }
  set_case_analysis 0 [get_ports scan_en]
  return $slews
}

proc build_scan_enable_tree {} {
  global scan_enable_leaf_fanout scan_enable_fanout scan_enable_buffers scan_enable_slew_target
  set block [ord::get_db_block]
  set root_net [[$block findBTerm scan_en] getNet]

  # Old tree
  # Placement's repairs may have buffered the net with pairs of inverters.
  # Every load must see scan_en itself, through an even count of them.
  set loads {}
  set old_cells {}
  set old_nets {}
  set nets [list [list $root_net 0]]
  while {[llength $nets]} {
    set next {}
    foreach entry $nets {
      lassign $entry net inverted
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[is_repeater $inst]} {
          lappend old_cells $inst
          lappend old_nets [[$inst findITerm Y] getNet]
          lappend next [list [[$inst findITerm Y] getNet] \
            [expr {$inverted ^ [string match *INV* [[$inst getMaster] getName]]}]]
        } elseif {$inverted} {
          fail "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] takes scan_en inverted"
        } else {
          lappend loads $iterm
        }
      }
    }
    set nets $next
  }
  foreach iterm $loads {
    $iterm disconnect
  }
  foreach inst $old_cells {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
  }
  foreach net $old_nets {
    odb::dbNet_destroy $net
  }
  puts "scan enable: [llength $loads] loads, [llength $old_cells] cells of the old tree removed"

  # Levels
  # Leaves take the sinks in placement clusters, and each level above takes
  # the buffers below it in the same way, until one buffer drives them all.
  set items {}
  foreach iterm $loads {
    set box [[$iterm getInst] getBBox]
    lappend items [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
  }
  set master [[ord::get_db] findMaster [lindex $scan_enable_buffers 0]]
  set buffers {}
  set level 0
  set limit $scan_enable_leaf_fanout
  while {1} {
    set groups [scan_enable_bisect $items $limit]
    set next {}
    set index 0
    foreach group $groups {
      set buffer [odb::dbInst_create $block $master scan_enable_buffer_${level}_$index]
      set net [odb::dbNet_create $block scan_enable_${level}_$index]
      [$buffer findITerm Y] connect $net
      set sum_x 0
      set sum_y 0
      foreach item $group {
        lassign $item x y iterm
        $iterm connect $net
        incr sum_x $x
        incr sum_y $y
      }
      set x [expr {$sum_x / [llength $group]}]
      set y [expr {$sum_y / [llength $group]}]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      lappend buffers $buffer
      lappend next [list $x $y [$buffer findITerm A]]
      incr index
    }
    puts [format "scan enable level %d: %d buffers, at most %d loads each" $level [llength $groups] $limit]
    if {[llength $groups] == 1} {
      [$buffer findITerm A] connect $root_net
      break
    }
    set items $next
    set limit $scan_enable_fanout
    incr level
  }

  # Sizes
  # A buffer whose worst load slew is over the target takes the next size.
  set slews [scan_enable_slews $buffers]
  for {set round 0} {$round < [llength $scan_enable_buffers]} {incr round} {
    set grown 0
    dict for {buffer slew} $slews {
      set size [lsearch -exact $scan_enable_buffers [[$buffer getMaster] getName]]
      if {$slew > $scan_enable_slew_target && $size < [llength $scan_enable_buffers] - 1} {
        $buffer swapMaster [[ord::get_db] findMaster [lindex $scan_enable_buffers [expr {$size + 1}]]]
        incr grown
      }
    }
    if {$grown == 0} {
      break
    }
    set slews [scan_enable_slews $buffers]
  }
  set worst [tcl::mathfunc::max {*}[dict values $slews]]
  puts [format "scan enable tree: %d buffers, worst load slew %.1f ps against a target of %.1f ps" \
          [llength $buffers] $worst $scan_enable_slew_target]
  if {$worst > $scan_enable_slew_target} {
    fail "the scan enable tree misses its slew target"
  }

  # Later repairs see a constant net and would undo the tree.
  foreach buffer $buffers {
    $buffer setDoNotTouch 1
  }
}

# Check on the extracted wires of the routed tree
proc check_scan_enable_tree {limit} {
  set block [ord::get_db_block]
  set_mode func
  unset_case_analysis [get_ports scan_en]
  set worst 0.0
  set nets 0
  foreach inst [$block getInsts] {
    if {[string match scan_enable_buffer_* [$inst getName]]} {
      set worst [expr {max($worst, [worst_slew [[$inst findITerm Y] getNet]])}]
      incr nets
    }
  }
  set_case_analysis 0 [get_ports scan_en]
  puts [format "scan enable tree on extracted wires: %d nets, worst load slew %.1f ps, limit %.1f ps" $nets $worst $limit]
  if {$nets == 0 || $worst > $limit} {
    fail "the scan enable tree misses its slew limit"
  }
}
