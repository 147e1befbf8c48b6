# Scan chains put in the order of the clock tree's leaves, sourced by the
# clock tree stage once the trees are built

# Leaf nets of every clock in the order of a walk down the trees, so that
# leaves under one buffer come together
proc clock_leaf_ranks {} {
  set block [ord::get_db_block]
  set ranks {}
  foreach clock $::scan_domains {
    set stack [list [[$block findBTerm $clock] getNet]]
    while {[llength $stack]} {
      set net [lindex $stack end]
      set stack [lrange $stack 0 end-1]
      set below {}
      set flops 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[is_repeater $inst] || [string match ICG* $master]} {
          set output [expr {[string match ICG* $master] ? "GCLK" : "Y"}]
          lappend below [[$inst findITerm $output] getNet]
        } elseif {[string match SDF* $master]} {
          incr flops
        }
      }
      if {$flops} {
        dict set ranks [$net getName] [dict size $ranks]
      }
      lappend stack {*}[lreverse $below]
    }
  }
  return $ranks
}

# The scan input that a net reaches through buffers
proc scan_input_after {net} {
  set nets [list $net]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
          return $iterm
        }
        if {[is_repeater $inst]} {
          lappend next [[$inst findITerm Y] getNet]
        }
      }
    }
    set nets $next
  }
  return ""
}

# Flops of the chain that starts at a scan input port, in order
proc scan_chain {port} {
  set block [ord::get_db_block]
  set chain {}
  set si [scan_input_after [[$block findBTerm $port] getNet]]
  while {$si ne ""} {
    set flop [$si getInst]
    if {[llength $chain] > 100000} {
      fail "the chain from $port does not end"
    }
    lappend chain $flop
    set si [scan_input_after [[$flop findITerm QN] getNet]]
  }
  return $chain
}

# Buffers left with no load are taken out, up to the net that still has one.
proc remove_unloaded {net} {
  while {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        return
      }
    }
    if {[llength [$net getBTerms]]} {
      return
    }
    lassign [net_driver $net] kind driver
    if {$kind ne "cell" || ![is_repeater $driver]} {
      return
    }
    set upstream [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $upstream
  }
}

# Each chain keeps its flops, its first scan input net and its last flop, which
# drives the scan output. The flops between are regrouped by leaf, in the order
# of the leaves in the tree and, within a leaf, in their old order. A shift
# path then mostly joins two flops of one leaf, whose clock paths are common up
# to the leaf buffer.
proc reorder_scan_chains {} {
  global scan_in
  set ranks [clock_leaf_ranks]
  set block [ord::get_db_block]
  set before 0
  set after 0
  foreach domain $::scan_domains {
    foreach port $scan_in($domain) {
      set chain [scan_chain $port]
      if {[llength $chain] < 3} {
        fail "the chain from $port holds [llength $chain] flops"
      }
      set keys {}
      set position 0
      foreach flop [lrange $chain 0 end-1] {
        set leaf [[[$flop findITerm CLK] getNet] getName]
        if {![dict exists $ranks $leaf]} {
          fail "[$flop getName] hangs on $leaf, which is no leaf of $domain"
        }
        lappend keys [list [dict get $ranks $leaf] $position $flop]
        incr position
      }
      set order [lmap key [lsort -integer -index 0 [lsort -integer -index 1 $keys]] {lindex $key 2}]
      lappend order [lindex $chain end]

      set first [scan_input_after [[$block findBTerm $port] getNet]]
      set head [$first getNet]
      set old_nets {}
      foreach flop [lrange $chain 1 end] {
        set si [$flop findITerm SI]
        lappend old_nets [$si getNet]
        $si disconnect
      }
      $first disconnect
      set net $head
      foreach flop $order {
        [$flop findITerm SI] connect $net
        set net [[$flop findITerm QN] getNet]
      }
      foreach net $old_nets {
        remove_unloaded $net
      }

      set counts {}
      foreach list [list $chain $order] {
        set changes 0
        for {set i 1} {$i < [llength $list]} {incr i} {
          if {[[[lindex $list $i] findITerm CLK] getNet] ne [[[lindex $list [expr {$i - 1}]] findITerm CLK] getNet]} {
            incr changes
          }
        }
        lappend counts $changes
      }
      incr before [lindex $counts 0]
      incr after [lindex $counts 1]
      if {[llength [scan_chain $port]] != [llength $chain]} {
        fail "the chain from $port lost flops in the new order"
      }
    }
  }
  puts "scan chains: $before shift paths between two leaves before the new order, $after after"
}
