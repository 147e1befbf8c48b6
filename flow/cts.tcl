# Clock trees: the lclk root cluster, then trees for every clock, then the
# register files' clock pins hung on the nearest leaves of their branches
source [file join [file dirname [info script]] common.tcl]

open_stage 3_3_place
read_modes func
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# Root cluster
# The five region gates and the buffer of the ungated branch stand side by
# side at the centre of the lclk flops, each gate with its enable flops next
# to it, so that every branch starts from one point after one cell.
set lclk_flops {}
set sum_x 0
set sum_y 0
foreach flop [scan_flops] {
  if {[clock_domain $flop] ne "lclk"} {
    continue
  }
  lappend lclk_flops $flop
  lassign [$flop getLocation] x y
  incr sum_x $x
  incr sum_y $y
}
set root_x [expr {$sum_x / [llength $lclk_flops]}]
set root_y [expr {$sum_y / [llength $lclk_flops]}]
puts "lclk root cluster at ([microns $root_x], [microns $root_y]) um over [llength $lclk_flops] flops"

set lclk_net [[$block findBTerm lclk] getNet]
set region_gates {}
foreach region $lclk_regions {
  set gate [$block findInst "u_gate_$region.u_icg"]
  if {$gate eq "NULL"} {
    fail "no clock gate u_gate_$region.u_icg"
  }
  if {[[$gate findITerm CLK] getNet] ne $lclk_net} {
    fail "u_gate_$region is not clocked straight from lclk"
  }
  lappend region_gates $gate
}

# Flops that feed a gate's enable through logic alone, up to a few cells deep
proc enable_flops {gate depth} {
  set found {}
  set nets [list [[$gate findITerm ENA] getNet]]
  for {set level 0} {$level < $depth && [llength $nets]} {incr level} {
    set next {}
    foreach net $nets {
      lassign [net_driver $net] kind driver
      if {$kind ne "cell"} {
        continue
      }
      if {[string match SDF* [[$driver getMaster] getName]]} {
        lappend found $driver
        continue
      }
      foreach pin [$driver getITerms] {
        if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
          lappend next [$pin getNet]
        }
      }
    }
    set nets $next
  }
  return [lsort -unique $found]
}

# Ungated branch buffer
# Every flop and pin that lclk reaches without a gate moves onto the net of
# one buffer in the cluster.
set ungated_master [[ord::get_db] findMaster $ungated_buffer]
set ungated [odb::dbInst_create $block $ungated_master lclk_ungated_root]
set ungated_net [odb::dbNet_create $block lclk_ungated]
$ungated_net setSigType CLOCK
[$ungated findITerm A] connect $lclk_net
[$ungated findITerm Y] connect $ungated_net
set moved 0
foreach iterm [$lclk_net getITerms] {
  set inst [$iterm getInst]
  if {$inst eq $ungated || [lsearch -exact $region_gates $inst] >= 0} {
    continue
  }
  $iterm disconnect
  $iterm connect $ungated_net
  incr moved
}
puts "ungated branch: $moved pins"

# Placement of the cluster: the gates in one row, the ungated buffer in the
# middle of them, and the enable flops in the rows above and below their gate
set cluster [linsert $region_gates 2 $ungated]
set width 0
foreach inst $cluster {
  incr width [[$inst getMaster] getWidth]
  incr width [dbu [expr {4 * $site_width}]]
}
set x [expr {$root_x - $width / 2}]
set row [dbu $row_height]
foreach inst $cluster {
  $inst setLocation $x $root_y
  $inst setPlacementStatus PLACED
  if {$inst ne $ungated} {
    set side 1
    set flop_x $x
    foreach flop [enable_flops $inst 4] {
      if {[clock_domain $flop] ne "lclk" || [[$flop findITerm CLK] getNet] ne $ungated_net} {
        continue
      }
      $flop setLocation $flop_x [expr {$root_y + $side * $row}]
      set side [expr {-$side}]
      if {$side == 1} {
        incr flop_x [[$flop getMaster] getWidth]
      }
    }
  }
  incr x [[$inst getMaster] getWidth]
  incr x [dbu [expr {4 * $site_width}]]
}
detailed_placement

# The tree builder moves a gate towards its sinks unless it is held, and that
# would spread the cluster over the die.
foreach inst $cluster {
  $inst setPlacementStatus FIRM
  lassign [$inst getLocation] x y
  puts [format "%-28s at (%.2f, %.2f) um" [$inst getName] [microns $x] [microns $y]]
}

# Register file clock pins
# The tree builder would give the register files a tree of their own, away
# from the flops of their branch, so their clock pins are taken off before it
# runs and joined to the nearest leaf of the same branch after it.
set macro_clocks {}
foreach macro [macro_instances] {
  foreach pin {wclk rclk} {
    set iterm [$macro findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      fail "[$macro getName]/$pin is not connected"
    }
    lappend macro_clocks [list $iterm $net]
    $iterm disconnect
  }
}

# Trees
set_wire_rc -clock -layer $clock_estimate_layer
estimate_parasitics -placement
set_dont_touch [get_cells lclk_ungated_root]
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter
unset_dont_touch [get_cells lclk_ungated_root]

proc leaf_nets {net} {
  set leaves {}
  set nets [list $net]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      set leaf 1
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[is_repeater $inst]} {
          lappend next [[$inst findITerm Y] getNet]
          set leaf 0
        }
      }
      if {$leaf} {
        lappend leaves $net
      }
    }
    set nets $next
  }
  return $leaves
}

# Each register file clock pin gets a leaf buffer of its own beside it, fed
# from the net above the nearest leaf of its branch, so that it sits as deep in
# the tree as the flops around it.
foreach entry $macro_clocks {
  lassign $entry iterm net
  set pin [$iterm getBBox]
  set best ""
  set best_distance 0
  foreach leaf [leaf_nets $net] {
    lassign [net_driver $leaf] kind driver
    if {$kind ne "cell"} {
      continue
    }
    lassign [$driver getLocation] x y
    set distance [expr {abs($x - [$pin xMin]) + abs($y - [$pin yMin])}]
    if {$best eq "" || $distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    fail "no leaf of [$net getName] for [[$iterm getInst] getName]"
  }
  set name "[[$iterm getInst] getName]_[[$iterm getMTerm] getName]_leaf"
  set buffer [odb::dbInst_create $block [$best getMaster] ${name}_buffer]
  set leaf_net [odb::dbNet_create $block $name]
  $leaf_net setSigType CLOCK
  [$buffer findITerm A] connect [[$best findITerm A] getNet]
  [$buffer findITerm Y] connect $leaf_net
  $iterm connect $leaf_net
  $buffer setLocation [expr {[$pin xMin] - [dbu 2.0] - [[$buffer getMaster] getWidth]}] [$pin yMin]
  $buffer setPlacementStatus PLACED
  puts [format "%s/%s on %s, under %s" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
          $name [[[$best findITerm A] getNet] getName]]
}

# Trunk
# The nets from the lclk pin to the cluster run east-west on M6 and north-south
# on M7, above the logic.
set trunk_nets {}
set nets [list $lclk_net]
while {[llength $nets]} {
  set next {}
  foreach net $nets {
    lappend trunk_nets [$net getName]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [is_repeater $inst] && $inst ne $ungated} {
        lappend next [[$inst findITerm Y] getNet]
      }
    }
  }
  set nets $next
}
puts "lclk trunk: [llength $trunk_nets] nets"
set trunk_layers $lclk_trunk_layers
run_hook cts
detailed_placement
check_placement -verbose
report_clock_skew
report_design_area
save_stage 4_1_cts 1
