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
set ungated_width 0
foreach master $ungated_buffers {
  set ungated_width [expr {max($ungated_width, [[[ord::get_db] findMaster $master] getWidth])}]
}
proc slot_width {inst} {
  global ungated ungated_width site_width
  if {$inst eq $ungated} {
    return [expr {$ungated_width + [dbu [expr {4 * $site_width}]]}]
  }
  return [expr {[[$inst getMaster] getWidth] + [dbu [expr {4 * $site_width}]]}]
}
set width 0
foreach inst $cluster {
  incr width [slot_width $inst]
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
  incr x [slot_width $inst]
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
# runs and joined to their branch after it.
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

# Leaf nets of a clock net, below its buffers and, unless told otherwise, its
# register clock gates
proc leaf_nets {net {through_gates 1}} {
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
        } elseif {$through_gates && [string match ICG* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
          lappend next [[$inst findITerm GCLK] getNet]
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

# Trees
set_wire_rc -clock -layer $clock_estimate_layer
estimate_parasitics -placement
set_dont_touch [get_cells lclk_ungated_root]
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter
unset_dont_touch [get_cells lclk_ungated_root]
set_propagated_clock [all_clocks]

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

proc flop_clock_pins {net {through_gates 1}} {
  set pins {}
  foreach leaf [leaf_nets $net $through_gates] {
    foreach pin [get_pins -of_objects [get_nets [$leaf getName]]] {
      if {[get_property $pin is_register_clock]} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

# Ungated branch
# The tree builder puts buffers of its own ahead of the ungated branch's
# buffer, which made ingress about 28 ps later than the gated regions at SS
# (run 013). The branch buffer is joined to the gates' feed net nearest the
# clock pin, and it takes the size that brings the mean arrival of the ingress
# flops nearest that of the gated flops. Run 031's tree fed slot decode and the
# queue writes one buffer below reassembly and egress, and the net with most
# gates, the deeper one, left ingress 11 ps late at best.
proc depth_from_port {net} {
  set depth 0
  while 1 {
    lassign [net_driver $net] kind driver
    if {$kind ne "cell"} {
      return $depth
    }
    incr depth
    set net [[$driver findITerm A] getNet]
  }
}
set gate_depth {}
foreach gate $region_gates {
  set net [[$gate findITerm CLK] getNet]
  dict set gate_depth $net [depth_from_port $net]
}
set gate_net [lindex [lsort -stride 2 -index 1 -integer $gate_depth] 0]
set feed [[$ungated findITerm A] getNet]
if {$feed ne $gate_net} {
  [$ungated findITerm A] disconnect
  [$ungated findITerm A] connect $gate_net
  while {[llength [lmap iterm [$feed getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]] == 0} {
    lassign [net_driver $feed] kind driver
    if {$kind ne "cell"} {
      break
    }
    set upstream [[$driver findITerm A] getNet]
    puts "removed [$driver getName] ([[$driver getMaster] getName]) ahead of the ungated branch"
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $feed
    set feed $upstream
  }
}

# The register bank's flops sit behind register gates on this branch and
# arrive with the gated regions, so only the flops straight on it are ingress.
set ingress_pins [flop_clock_pins $ungated_net 0]
set gated_pins {}
foreach gate $region_gates {
  lappend gated_pins {*}[flop_clock_pins [[$gate findITerm GCLK] getNet]]
}

# With register clock gates below the region gates, a gated flop sits one
# gate and a leaf tree deeper, and the branch buffer alone left ingress 40 ps
# early. Up to ungated_delay_stages buffers of one of ungated_delay_buffers ahead of
# it are tried as well, and the one that brings ingress nearest ungated_offset
# from the gated mean is kept. Ingress runs early on purpose: the input flops
# and the header stage then meet hold on the west inputs, whose minimum delay
# is 0 ps at the mean, and the first hop with logic takes up the offset.
set feed [[$ungated findITerm A] getNet]
set delay_master [[ord::get_db] findMaster [lindex $ungated_delay_buffers 0]]
lassign [$ungated getLocation] ungated_x ungated_y
set delays {}
set delay_nets {}
for {set stage 0} {$stage < $ungated_delay_stages} {incr stage} {
  set delay [odb::dbInst_create $block $delay_master lclk_ungated_delay_$stage]
  set net [odb::dbNet_create $block lclk_ungated_feed_$stage]
  $net setSigType CLOCK
  [$delay findITerm Y] connect $net
  $delay setLocation $ungated_x [expr {$ungated_y + ($stage + 1) * [dbu $row_height]}]
  $delay setPlacementStatus PLACED
  lappend delays $delay
  lappend delay_nets $net
}

proc chain_ungated {stages} {
  global ungated feed delays delay_nets
  foreach delay $delays {
    [$delay findITerm A] disconnect
  }
  [$ungated findITerm A] disconnect
  set net $feed
  for {set stage 0} {$stage < $stages} {incr stage} {
    [[lindex $delays $stage] findITerm A] connect $net
    set net [lindex $delay_nets $stage]
  }
  [$ungated findITerm A] connect $net
}

set best_offset ""
for {set stages 0} {$stages <= $ungated_delay_stages} {incr stages} {
  chain_ungated $stages
  foreach delay_name [expr {$stages ? $ungated_delay_buffers : [lindex $ungated_delay_buffers 0]}] {
    foreach delay $delays {
      $delay swapMaster [[ord::get_db] findMaster $delay_name]
    }
    foreach master $ungated_buffers {
      $ungated swapMaster [[ord::get_db] findMaster $master]
      estimate_parasitics -placement
      set offset [expr {[mean_arrival $ingress_pins] - [mean_arrival $gated_pins]}]
      puts [format "ungated branch: %d delay buffers %-20s %-20s ingress mean arrival %+.1f ps from the gated flops'" \
        $stages $delay_name $master $offset]
      if {$best_offset eq "" || abs($offset - $ungated_offset) < abs($best_offset - $ungated_offset)} {
        set best_offset $offset
        set best_master $master
        set best_delay $delay_name
        set best_stages $stages
      }
    }
  }
}
chain_ungated $best_stages
foreach delay $delays {
  $delay swapMaster [[ord::get_db] findMaster $best_delay]
}
foreach delay [lrange $delays $best_stages end] net [lrange $delay_nets $best_stages end] {
  odb::dbInst_destroy $delay
  odb::dbNet_destroy $net
}
$ungated swapMaster [[ord::get_db] findMaster $best_master]
estimate_parasitics -placement
puts [format "ungated branch: %d delay buffers %s, branch buffer %s, offset %+.1f ps" $best_stages $best_delay $best_master $best_offset]

# Early regions
# Each queue write region is clocked early together with its register files,
# so that the hop from reassembly's entry registers meets hold without delay
# cells and the file inputs keep their margin. Its gate moves to the trunk net
# ahead of its own feed, and then single-load buffers below the gate's first
# one are taken out, until the region's flops are early_region_shift earlier
# than the other gated flops.
proc single_load {net} {
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] == 1 && [is_repeater [[lindex $loads 0] getInst]]} {
    return [[lindex $loads 0] getInst]
  }
  return ""
}

proc region_offset {gate others} {
  estimate_parasitics -placement
  return [expr {[mean_arrival [flop_clock_pins [[$gate findITerm GCLK] getNet]]] - [mean_arrival $others]}]
}

foreach region $early_regions {
  set gate [$block findInst "u_gate_$region.u_icg"]
  set others {}
  foreach other $region_gates {
    if {[lsearch -exact $early_regions [string range [$other getName] 7 end-6]] < 0} {
      lappend others {*}[flop_clock_pins [[$other findITerm GCLK] getNet]]
    }
  }
  set start [region_offset $gate $others]
  set offset $start
  lassign [net_driver [[$gate findITerm CLK] getNet]] kind driver
  # A step is kept only where it brings the region nearer its shift, since
  # one buffer is worth about 20 ps and the last step overshot by as much.
  if {$kind eq "cell" && [is_repeater $driver]} {
    set feed [[$gate findITerm CLK] getNet]
    [$gate findITerm CLK] disconnect
    [$gate findITerm CLK] connect [[$driver findITerm A] getNet]
    set trial [region_offset $gate $others]
    if {abs($trial + $early_region_shift) < abs($offset + $early_region_shift)} {
      if {[llength [$feed getITerms]] == 1} {
        puts "removed [$driver getName] ([[$driver getMaster] getName]) ahead of u_gate_$region"
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $feed
      }
      set offset $trial
    } else {
      [$gate findITerm CLK] disconnect
      [$gate findITerm CLK] connect $feed
    }
  }
  set first [single_load [[$gate findITerm GCLK] getNet]]
  while {$first ne "" && $offset > -$early_region_shift} {
    set net [[$first findITerm Y] getNet]
    set second [single_load $net]
    if {$second eq ""} {
      break
    }
    set below [[$second findITerm Y] getNet]
    set loads [lmap iterm [$below getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    foreach pin $loads {
      $pin disconnect
      $pin connect $net
    }
    set trial [region_offset $gate $others]
    if {abs($trial + $early_region_shift) >= abs($offset + $early_region_shift)} {
      foreach pin $loads {
        $pin disconnect
        $pin connect $below
      }
      break
    }
    puts "removed [$second getName] ([[$second getMaster] getName]) below u_gate_$region"
    odb::dbInst_destroy $second
    odb::dbNet_destroy $below
    set offset $trial
  }
  estimate_parasitics -placement
  puts [format "early region %s: flops %+.1f ps from the other gated flops, was %+.1f ps" $region $offset $start]
}

# Each register file clock pin gets a buffer of its own beside it. Of the
# nets of its branch's tree that reach it early enough, the nearest few are
# tried as its feed, and the one that brings the pin nearest the mean arrival
# of the branch's flops, without making the latest flop later, is kept. The pin loads as much as 25 flops, so a feed
# chosen by place or level alone missed: the nearest leaf's net gave pins
# 30 to 50 ps late and one read clock per channel 80 ps early (run 013).
proc macro_clock_arrival {iterm} {
  set net [get_nets [[$iterm getNet] getName]]
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    return [get_property $pin arrival_max_rise]
  }
  fail "[[$iterm getInst] getName] has no clock pin on [$net getName]"
}

proc tree_buffers {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [is_repeater $inst] && ![string match *_leaf_buffer [$inst getName]]} {
          lappend found $inst
          lappend next [[$inst findITerm Y] getNet]
        }
      }
    }
    set nets $next
  }
  return $found
}

set block [ord::get_db_block]
set macro_buffer_master [[ord::get_db] findMaster $macro_clock_buffer]
foreach entry $macro_clocks {
  lassign $entry iterm net
  set target [mean_arrival [flop_clock_pins $net]]
  set pin [$iterm getBBox]
  set name "[[$iterm getInst] getName]_[[$iterm getMTerm] getName]_leaf"
  set buffer [odb::dbInst_create $block $macro_buffer_master ${name}_buffer]
  set leaf_net [odb::dbNet_create $block $name]
  $leaf_net setSigType CLOCK
  [$buffer findITerm Y] connect $leaf_net
  $iterm connect $leaf_net
  $buffer setLocation [expr {[$pin xMin] - [dbu 2.0] - [[$buffer getMaster] getWidth]}] [$pin yMin]
  $buffer setPlacementStatus PLACED

  # Feeds that arrive at least one stage before the target, below the first
  # buffer of the branch: a gate or a root buffer that also drives a long
  # wire to the pin slows the whole branch.
  set feeds {}
  foreach driver [tree_buffers $net] {
    set feed [[$driver findITerm A] getNet]
    lassign [net_driver $feed] kind feed_driver
    if {$kind ne "cell" || ![is_repeater $feed_driver] || [[$feed_driver findITerm A] getNet] eq $net} {
      continue
    }
    set arrival [get_property [get_pins [$driver getName]/A] arrival_max_rise]
    if {$arrival > $target - $macro_clock_stage || [dict exists $feeds $feed]} {
      continue
    }
    lassign [$driver getLocation] x y
    dict set feeds $feed [expr {abs($x - [$pin xMin]) + abs($y - [$pin yMin])}]
  }
  if {[dict size $feeds] == 0} {
    fail "no net of [$net getName] can feed [[$iterm getInst] getName]"
  }
  # A feed is judged by how far the pin lands from the flops' mean and by
  # how much later it makes the branch's latest flop.
  set flop_pins [flop_clock_pins $net]
  set latest [tcl::mathfunc::max {*}[lmap flop $flop_pins {get_property $flop arrival_max_rise}]]
  set best ""
  foreach {feed distance} [lrange [lsort -stride 2 -index 1 -integer [dict get $feeds]] 0 [expr {2 * $macro_clock_candidates - 1}]] {
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $feed
    estimate_parasitics -placement
    set arrivals [lmap flop $flop_pins {get_property $flop arrival_max_rise}]
    set mean [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$arrivals]] / [llength $arrivals]}]
    set arrival [macro_clock_arrival $iterm]
    set cost [expr {abs($arrival - $mean) + 2 * max(0.0, [tcl::mathfunc::max {*}$arrivals] - $latest)}]
    if {$best eq "" || $cost < $best_cost} {
      set best $feed
      set best_cost $cost
      set best_arrival $arrival
      set best_mean $mean
    }
  }
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect $best
  puts [format "%s/%s fed from %s, arrival %.1f ps against its branch's %.1f ps" [[$iterm getInst] getName] \
          [[$iterm getMTerm] getName] [$best getName] $best_arrival $best_mean]
}
estimate_parasitics -placement

# Scan chains by leaf
source $scan_ports
source $flow_dir/scan_reorder.tcl
reorder_scan_chains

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
      if {[$iterm isInputSignal] && [is_repeater $inst] && ![string match lclk_ungated_* [$inst getName]]} {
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
