# Register clock gates split by placement cluster

# Synthesis cuts the registers of one enable into groups by bit order, so one
# gate's flops can lie across a whole region. The gates of one clock and
# enable are pooled, their flops cut by recursive bisection into clusters of
# at most leaf_gate_fanout flops within leaf_gate_span um (half perimeter),
# and each cluster gets one gate at its centre: an existing one or a copy.
# A gate whose flops are spread samples its enable one deep subtree earlier
# than they load, and that comes off the enable path's budget.
proc cluster_bounds {pins} {
  set x_min 1e12
  set y_min 1e12
  set x_max -1e12
  set y_max -1e12
  foreach pin $pins {
    lassign [[$pin getInst] getLocation] x y
    set x_min [expr {min($x_min, $x)}]
    set y_min [expr {min($y_min, $y)}]
    set x_max [expr {max($x_max, $x)}]
    set y_max [expr {max($y_max, $y)}]
  }
  return [list $x_min $y_min $x_max $y_max]
}

proc bisect_pins {pins} {
  global leaf_gate_fanout leaf_gate_span
  lassign [cluster_bounds $pins] x_min y_min x_max y_max
  set width [expr {$x_max - $x_min}]
  set height [expr {$y_max - $y_min}]
  if {[llength $pins] <= $leaf_gate_fanout && $width + $height <= [dbu $leaf_gate_span]} {
    return [list $pins]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set keyed [lmap pin $pins {list [lindex [[$pin getInst] getLocation] $axis] [[$pin getInst] getName] $pin}]
  set sorted [lmap entry [lsort -integer -index 0 [lsort -index 1 $keyed]] {lindex $entry 2}]

  # Balanced cut into halves of whole groups of at most leaf_gate_fanout
  set count [llength $sorted]
  set groups [expr {max(2, ($count + $leaf_gate_fanout - 1) / $leaf_gate_fanout)}]
  set cut [expr {int(round(double($count) * ($groups / 2) / $groups))}]
  return [concat [bisect_pins [lrange $sorted 0 [expr {$cut - 1}]]] [bisect_pins [lrange $sorted $cut end]]]
}

proc split_leaf_gates {} {
  set block [ord::get_db_block]

  # Pools of inferred gates by clock and enable
  set pools [dict create]
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || [string match *u_icg [$inst getName]]} {
      continue
    }
    set key [list [[$inst findITerm CLK] getNet] [[$inst findITerm ENA] getNet]]
    dict lappend pools $key $inst
  }

  set before 0
  set after 0
  set copies 0
  set removed 0
  dict for {key gates} $pools {
    set gates [lsort -dictionary -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates]
    set pins {}
    foreach gate $gates {
      foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
          lappend pins $iterm
        }
      }
    }
    incr before [llength $gates]
    set clusters [bisect_pins $pins]
    set first [lindex $gates 0]
    set index 0
    foreach cluster $clusters {
      if {$index < [llength $gates]} {
        set gate [lindex $gates $index]
        set net [[$gate findITerm GCLK] getNet]
      } else {
        set name "[$first getName]_split$index"
        set gate [odb::dbInst_create $block [$first getMaster] $name]
        foreach pin {CLK ENA SE} {
          [$gate findITerm $pin] connect [[$first findITerm $pin] getNet]
        }
        set net [odb::dbNet_create $block "${name}_gclk"]
        $net setSigType CLOCK
        [$gate findITerm GCLK] connect $net
        incr copies
      }
      foreach pin $cluster {
        if {[$pin getNet] ne $net} {
          $pin disconnect
          $pin connect $net
        }
      }
      lassign [cluster_bounds $cluster] x_min y_min x_max y_max
      $gate setLocation [expr {($x_min + $x_max) / 2}] [expr {($y_min + $y_max) / 2}]
      $gate setPlacementStatus PLACED
      incr index
    }
    foreach gate [lrange $gates $index end] {
      set net [[$gate findITerm GCLK] getNet]
      odb::dbInst_destroy $gate
      odb::dbNet_destroy $net
      incr removed
    }
    incr after [llength $clusters]
  }
  puts "leaf clock gates: $before in [dict size $pools] pools by clock and enable, now $after ($copies copies, $removed removed)"
}
