# lclk sinks by region and gate, for chip integration
source [file join [file dirname [info script]] common.tcl]

set layout $::env(REGION_MAP_DEF)
foreach variable {REGION_MAP REGION_MAP_LEAF_GATES MCLK_READ_GATES REG_BANK_GATES} {
  if {![info exists ::env($variable)]} {
    fail "$variable is not set"
  }
}
if {![file readable $layout]} {
  fail "cannot read $layout"
}
foreach variable {MCLK_READ_GATES REG_BANK_GATES} {
  if {$::env($variable) ni {0 1}} {
    fail "$variable is $::env($variable), not 0 or 1"
  }
}
set need_read_gates $::env(MCLK_READ_GATES)
set need_bank_gates $::env(REG_BANK_GATES)
read_views
read_def $layout
set block [ord::get_db_block]
if {$block eq "NULL" || [$block findBTerm lclk] eq "NULL"} {
  fail "$layout holds no lclk pin"
}
foreach lib $::env(LAYOUT_LIBS) {
  read_liberty $lib
}

# Clock pins of a master, from its Liberty cell
set clock_pins_of {}
proc clock_pins {master} {
  global clock_pins_of
  if {![dict exists $clock_pins_of $master]} {
    set cell [lindex [get_lib_cells -quiet */$master] 0]
    if {$cell eq ""} {
      fail "$master has no timing model"
    }
    set names {}
    foreach port [get_lib_pins -of_objects $cell] {
      if {[get_property $port is_clock]} {
        lappend names [get_property $port name]
      }
    }
    dict set clock_pins_of $master $names
  }
  return [dict get $clock_pins_of $master]
}

# Walk down from the pin through repeaters and clock gates, keeping the gate
# above each net. Sinks on the ungated branch have its buffer for a gate. The
# region gates' own clock pins hang on the trunk above both, so they count in
# the region that they gate, fed by lclk itself. A leaf gate below a region
# gate is a sink of that region, and the sinks below it keep both gates.
# The register bank (u_reg_bank) is a region of its own on the ungated branch,
# and its register gates are the only leaf gates allowed there.
set ungated_root lclk_ungated_root
if {[$block findInst $ungated_root] eq "NULL"} {
  fail "no ungated branch buffer $ungated_root"
}
set rows {}
set faults {}
set leaf_gates {}
set leaf_sinks {}
set nets [list [[$block findBTerm lclk] getNet] {} {}]
while {[llength $nets]} {
  set next {}
  foreach {net gate leaf} $nets {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set name [string map {\\ ""} [$inst getName]]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[is_repeater $inst]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend next $output [expr {$name eq $ungated_root ? $name : $gate}] $leaf
        }
        continue
      }
      if {$pin ni [clock_pins $master]} {
        lappend faults "$name/$pin is no clock pin"
        continue
      }
      set gated [string match ICG* $master]
      if {$gated && $gate eq ""} {
        set feed lclk
        set head $name
      } else {
        set feed $gate
        set head $gate
      }
      if {$head eq $ungated_root} {
        set bank [string match u_reg_bank.* $name]
        if {$leaf ne "" && !$gated && !$bank} {
          lappend faults "$name/$pin is behind the register gate $leaf on the ungated branch"
          continue
        }
        set region [expr {$gated || $bank ? "regbank" : "ingress"}]
      } elseif {![regexp {^u_gate_(\w+)\.u_icg$} $head -> region] || $region ni $lclk_regions} {
        set where [expr {$head eq "" ? "on the lclk trunk, behind no gate" : "behind $head, which is no region gate"}]
        lappend faults "$name/$pin is $where"
        continue
      }
      if {$gated && $leaf ne ""} {
        lappend faults "$name/$pin is a clock gate behind the leaf gate $leaf"
        continue
      }
      if {$gated && $gate ne ""} {
        set kind "leaf gates"
      } elseif {$gated} {
        set kind "region gates"
      } elseif {[[$inst getMaster] getType] eq "BLOCK"} {
        set kind "register files"
      } else {
        set kind flops
      }
      lappend rows [list $name $pin $region $feed $leaf $kind]
      if {$leaf ne ""} {
        dict incr leaf_sinks $leaf
      }
      if {$gated && [[$inst findITerm GCLK] getNet] ne "NULL"} {
        if {$gate eq ""} {
          lappend next [[$inst findITerm GCLK] getNet] $name {}
        } else {
          lappend next [[$inst findITerm GCLK] getNet] $gate $name
          dict set leaf_gates $name [list $region $gate $inst]
        }
      }
    }
  }
  set nets $next
}

if {[llength $faults]} {
  fail "lclk sinks that cannot be assigned: [llength $faults], [join [lrange $faults 0 4] {; }]"
}

# mclk sinks, on the gated read side below the queue's read gate or beside it
# on the ungated branch. Only flops and register files are counted, and the
# gates are passed through. A layout without read gates passes only with
# MCLK_READ_GATES=0.
set read_gates {mclk0 u_queue0.u_read.u_read_gate.u_icg mclk1 u_queue1.u_read.u_read_gate.u_icg}
set read_sides {}
set read_faults {}
set read_notes {}
dict for {clock read_gate} $read_gates {
  if {[$block findBTerm $clock] eq "NULL"} {
    fail "$layout holds no $clock pin"
  }
  set present [expr {[$block findInst $read_gate] ne "NULL"}]
  if {!$present && $need_read_gates} {
    lappend read_faults "$clock has no read gate $read_gate"
  } elseif {!$present} {
    lappend read_notes "$clock read gate $read_gate absent, every sink counted on the ungated branch"
  }
  dict set read_sides "$clock gated read side" 0
  dict set read_sides "$clock ungated branch" 0
  set nets [list [[$block findBTerm $clock] getNet] 0]
  while {[llength $nets]} {
    set next {}
    foreach {net behind} $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set name [string map {\\ ""} [$inst getName]]
        set pin [[$iterm getMTerm] getName]
        if {[is_repeater $inst]} {
          set output [[$inst findITerm Y] getNet]
          if {$output ne "NULL"} {
            lappend next $output $behind
          }
          continue
        }
        if {$pin ni [clock_pins [[$inst getMaster] getName]]} {
          lappend read_faults "$name/$pin is no clock pin"
          continue
        }
        if {[string match ICG* [[$inst getMaster] getName]]} {
          set output [[$inst findITerm GCLK] getNet]
          if {$name eq $read_gate && $behind} {
            lappend read_faults "$name is not at the root of $clock"
          }
          if {$output ne "NULL"} {
            lappend next $output [expr {$behind || $name eq $read_gate}]
          }
          continue
        }
        dict incr read_sides "$clock [expr {$behind ? {gated read side} : {ungated branch}}]"
      }
    }
    set nets $next
  }
  if {$present && [dict get $read_sides "$clock gated read side"] == 0} {
    lappend read_faults "$clock read gate $read_gate clocks no sink"
  }
}
if {[llength $read_faults]} {
  fail "mclk sinks that cannot be assigned: [llength $read_faults], [join [lrange $read_faults 0 4] {; }]"
}

set regions {}
set kinds {}
foreach row $rows {
  lassign $row name pin region feed leaf kind
  dict incr regions $region
  dict incr kinds $kind
}
set region_gates {}
dict for {name entry} $leaf_gates {
  dict incr region_gates [lindex $entry 0]
}
foreach region [concat ingress regbank $lclk_regions] {
  if {![dict exists $regions $region]} {
    fail "lclk region $region has no sinks"
  }
  set count [expr {[dict exists $region_gates $region] ? [dict get $region_gates $region] : 0}]
  set line [format "%-8s %6d sinks %4d leaf gates" $region [dict get $regions $region] $count]
  if {$region eq "regbank" && $count == 0} {
    if {$need_bank_gates} {
      fail "the register bank has no register gates"
    }
    append line ", register gates absent"
  }
  puts $line
}
dict for {side count} $read_sides {
  puts [format "%-22s %6d sinks" $side $count]
}
foreach note $read_notes {
  puts $note
}
puts [join [lmap {kind count} $kinds {string cat "$count $kind"}] {, }]

set channel [open $::env(REGION_MAP) w]
puts $channel "instance,pin,region,gate,leaf_gate"
foreach row [lsort -index 0 $rows] {
  puts $channel [join [lrange $row 0 4] ,]
}
close $channel
puts "[llength $rows] lclk sinks written to $::env(REGION_MAP)"

# Leaf gates, each with its region gate and the centre of its cell in um
set microns [$block getDbUnitsPerMicron]
set channel [open $::env(REGION_MAP_LEAF_GATES) w]
puts $channel "leaf_gate,region,gate,sinks,x,y"
foreach name [lsort -dictionary [dict keys $leaf_gates]] {
  lassign [dict get $leaf_gates $name] region gate inst
  set box [$inst getBBox]
  set sinks [expr {[dict exists $leaf_sinks $name] ? [dict get $leaf_sinks $name] : 0}]
  puts $channel [format "%s,%s,%s,%d,%.3f,%.3f" $name $region $gate $sinks \
                   [expr {([$box xMin] + [$box xMax]) / 2.0 / $microns}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $microns}]]
}
close $channel
puts "[dict size $leaf_gates] leaf gates written to $::env(REGION_MAP_LEAF_GATES)"
