# Register clock gates cut by placement cluster, scan chains stitched by clock
# branch and location, then the placement legalized and checked
source [file join [file dirname [info script]] common.tcl]

open_stage 3_1_global_place
read_modes {func shift}

set block [ord::get_db_block]
source $scan_ports

source $flow_dir/leaf_gates.tcl
split_leaf_gates

proc center {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc by_x {a b} {
  return [expr {[lindex [center $a] 0] - [lindex [center $b] 0]}]
}

proc by_y {a b} {
  return [expr {[lindex [center $a] 1] - [lindex [center $b] 1]}]
}

proc port_net {name} {
  global block
  set term [$block findBTerm $name]
  if {$term eq "NULL"} {
    fail "no port $name"
  }
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $term connect $net
  }
  return $net
}

# The RTL ties each scan output low until now. Its driver, and a tie cell left
# with nothing to drive, are removed before the port joins the chain.
proc free_output {name} {
  global block
  set term [$block findBTerm $name]
  set old [$term getNet]
  if {$old eq "NULL"} {
    return
  }
  foreach iterm [$old getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set inputs {}
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs [$pin getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach net $inputs {
      if {[$net getITermCount] == 1 && [$net getBTermCount] == 0} {
        set tie [[lindex [$net getITerms] 0] getInst]
        if {[string match TIE* [[$tie getMaster] getName]]} {
          odb::dbInst_destroy $tie
          odb::dbNet_destroy $net
        }
      }
    }
  }
  $term disconnect
  if {[$old getITermCount] == 0 && [$old getBTermCount] == 0} {
    odb::dbNet_destroy $old
  }
}

# Flops by domain
set domains {}
foreach flop [scan_flops] {
  set domain [clock_domain $flop]
  if {[lsearch -exact $scan_domains $domain] < 0} {
    fail "[$flop getName] is clocked from '$domain', which has no scan chain"
  }
  dict lappend domains $domain $flop
}

# A chain of at most the limit needs this many chains in each domain, which is
# printed for the scan port assignment.
dict for {domain flops} $domains {
  set need [expr {int(ceil(double([llength $flops]) / $scan_chain_limit))}]
  puts [format "%-6s %6d flops, %2d chains on its ports, at least %d needed" \
    $domain [llength $flops] [llength $scan_in($domain)] $need]
}

# Clock branch of a flop: the gate that clocks it, or its clock port
set branch_of_net {}
proc clock_branch {flop} {
  set net [[$flop findITerm CLK] getNet]
  set name [$net getName]
  if {![dict exists $::branch_of_net $name]} {
    set branch ""
    while {$branch eq "" && $net ne "NULL"} {
      lassign [net_driver $net] kind what
      if {$kind eq "port"} {
        set branch $what
      } elseif {$kind eq "cell" && [string match ICG* [[$what getMaster] getName]]} {
        set branch [$what getName]
      } elseif {$kind eq "cell" && [is_repeater $what]} {
        set net [[$what findITerm A] getNet]
      } else {
        fail "the clock of [$flop getName] comes from neither a port nor a gate"
      }
    }
    dict set ::branch_of_net $name $branch
  }
  return [dict get $::branch_of_net $name]
}

# A branch's flops in strips of scan_strip_width from west to east, up the
# first strip, down the next, and so on
proc serpentine {flops} {
  global scan_strip_width
  set west [lindex [center [lindex [lsort -command by_x $flops] 0]] 0]
  set strips {}
  foreach flop $flops {
    dict lappend strips [expr {int(([lindex [center $flop] 0] - $west) / [dbu $scan_strip_width])}] $flop
  }
  set order {}
  set up 1
  foreach strip [lsort -integer [dict keys $strips]] {
    set members [lsort -command by_y [dict get $strips $strip]]
    if {!$up} {
      set members [lreverse $members]
    }
    lappend order {*}$members
    set up [expr {!$up}]
  }
  return $order
}

# Region of a branch: the region gate or port above its leaf gate
proc region_branch {branch} {
  global block
  set gate [$block findInst $branch]
  while {$gate ne "NULL" && ![string match *u_icg [$gate getName]]} {
    set net [[$gate findITerm [expr {[string match ICG* [[$gate getMaster] getName]] ? "CLK" : "A"}]] getNet]
    lassign [net_driver $net] kind what
    if {$kind eq "port"} {
      return $what
    }
    set gate $what
  }
  return [expr {$gate eq "NULL" ? $branch : [$gate getName]}]
}

proc region_flops {region} {
  set flops {}
  foreach branch [dict get $::regions $region] {
    lappend flops {*}[dict get $::branches $branch]
  }
  return $flops
}

proc branch_center {flops} {
  set sum_x 0
  set sum_y 0
  foreach flop $flops {
    lassign [center $flop] x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr {$sum_x / [llength $flops]}] [expr {$sum_y / [llength $flops]}]]
}

# Branches from the westmost, each followed by the nearest one left
proc nearest_walk {branches} {
  set centers {}
  foreach branch $branches {
    dict set centers $branch [branch_center [dict get $::branches $branch]]
  }
  set keyed [lmap branch [lsort [dict keys $centers]] {list [lindex [dict get $centers $branch] 0] $branch}]
  set left [lmap entry [lsort -integer -index 0 $keyed] {lindex $entry 1}]
  set order [list [lindex $left 0]]
  set left [lrange $left 1 end]
  while {[llength $left]} {
    lassign [dict get $centers [lindex $order end]] x y
    set best 0
    set best_distance ""
    for {set i 0} {$i < [llength $left]} {incr i} {
      lassign [dict get $centers [lindex $left $i]] u v
      set distance [expr {abs($u - $x) + abs($v - $y)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $i
        set best_distance $distance
      }
    }
    lappend order [lindex $left $best]
    set left [lreplace $left $best $best]
  }
  return $order
}

proc branch_center_x {flops} {
  set sum 0
  foreach flop $flops {
    incr sum [lindex [center $flop] 0]
  }
  return [expr {$sum / [llength $flops]}]
}

# Chains
# Neighbours in a chain share a clock branch, so that a shift path sees the
# skew of one branch and not the offset between the gated and ungated ones.
# A domain's branches are taken from west to east, each in one serpentine,
# and the sequence is cut into chains of equal length, one a scan input in
# the order of their pins. A chain changes branch only where the sequence
# does.
set report [open $layout_dir/scan_chains.rpt w]
puts $report [format "%-12s %-13s %-6s %6s %8s  %s" input output clock flops branches last]
set chain_count 0
foreach domain $scan_domains {
  if {![dict exists $domains $domain]} {
    fail "no flop is clocked from $domain, whose ports are [join $scan_in($domain)]"
  }
  set branches {}
  foreach flop [dict get $domains $domain] {
    dict lappend branches [clock_branch $flop] $flop
  }

  # Regions from west to east, and in each the flops of one leaf gate in a row
  # before those of the nearest next gate, so that a shift path mostly stays
  # below one gate
  set regions {}
  foreach branch [dict keys $branches] {
    dict lappend regions [region_branch $branch] $branch
  }
  set region_order [lsort -command {apply {{a b} {
    expr {[branch_center_x [region_flops $a]] - [branch_center_x [region_flops $b]]}
  }}} [dict keys $regions]]
  set flops {}
  foreach region $region_order {
    set members [dict get $regions $region]
    puts [format "%-6s branch %-24s %6d flops below %4d gates" $domain $region [llength [region_flops $region]] \
      [expr {[llength $members] - ([lsearch -exact $members $region] >= 0)}]]
    foreach branch [nearest_walk $members] {
      lappend flops {*}[serpentine [dict get $branches $branch]]
    }
  }
  set inputs [lsort -command {apply {{a b} {
    expr {[lindex [center [$::block findBTerm $a]] 0] - [lindex [center [$::block findBTerm $b]] 0]}
  }}} $scan_in($domain)]
  set count [llength $inputs]
  set total [llength $flops]
  for {set chain 0} {$chain < $count} {incr chain} {
    set order [lrange $flops [expr {$chain * $total / $count}] [expr {($chain + 1) * $total / $count - 1}]]

    # A synchronizer's first stage must not drive the scan output, so it moves
    # to the head of the chain.
    for {set tries 0} {$tries < [llength $order] && [is_first_stage [lindex $order end] $domain]} {incr tries} {
      set order [linsert [lrange $order 0 end-1] 0 [lindex $order end]]
    }

    set input [lindex $inputs $chain]
    set output [lindex $scan_out($domain) [lsearch -exact $scan_in($domain) $input]]
    set net [port_net $input]
    foreach flop $order {
      [$flop findITerm SI] connect $net
      set net [[$flop findITerm QN] getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_link_[incr ::link_count]"]
        [$flop findITerm QN] connect $net
      }
    }
    free_output $output
    [$block findBTerm $output] connect $net

    set chain_branches [llength [lsort -unique [lmap flop $order {clock_branch $flop}]]]
    puts $report [format "%-12s %-13s %-6s %6d %8d  %s" $input $output $domain [llength $order] $chain_branches \
      [[lindex $order end] getName]]
    incr chain_count
  }
}
close $report
if {$chain_count != $scan_chain_count} {
  fail "$chain_count chains stitched, $scan_chain_count planned"
}

# Legal placement
global_connect
detailed_placement
check_placement -verbose
check_macros
check_supplies

# Constraints in both modes
check_constraints func
check_constraints shift

report_design_area
save_stage 3_2_scan_stitch 1
