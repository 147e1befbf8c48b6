# Row of the power table for every cell of a layout stage

proc fail {message} {
  puts "POWER FAIL: $message"
  exit 1
}

foreach variable {POWER_DEF POWER_UNITS POWER_CLASSES PLATFORM_DIR MACROS} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    fail "$variable is not set"
  }
}
source [file join [file dirname [file normalize [info script]]] ../../flow/read_layout.tcl]
read_layout $::env(POWER_DEF)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$::env(POWER_DEF) holds no design"
}

proc plain {name} {
  return [string map {\\ ""} $name]
}

proc master_of {inst} {
  return [[$inst getMaster] getName]
}

proc is_repeater {inst} {
  return [regexp {^(BUF|HB|INV|CKINV)} [master_of $inst]]
}

proc is_clock_gate {inst} {
  return [string match ICG* [master_of $inst]]
}

proc is_state {inst} {
  return [expr {[regexp {^(SDF|DFF|ICG)} [master_of $inst]] || [[$inst getMaster] getType] eq "BLOCK"}]
}

proc is_supply {net} {
  return [expr {[$net getSigType] in {POWER GROUND}}]
}

proc output_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && ![is_supply $net]} {
      lappend nets $net
    }
  }
  return $nets
}

proc input_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $net ne "NULL" && ![is_supply $net]} {
      lappend nets $net
    }
  }
  return $nets
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Clock tree cells
# A clock tree cell is a buffer or inverter entered on a clock net, or a clock
# gate entered on its clock pin. Each clock is walked from its pin, and each
# cell keeps the cell that drives it, so that lclk's parts follow from the tree.
set clocks {lclk mclk0 mclk1 fclk}
set clock_of {}
set parent {}
foreach clock $clocks {
  set term [$block findBTerm $clock]
  if {$term eq "NULL" || [$term getNet] eq "NULL"} {
    fail "no net on the $clock pin"
  }
  set nets [list [$term getNet] ""]
  while {[llength $nets]} {
    set next {}
    foreach {net above} $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {!([is_repeater $inst] || ([is_clock_gate $inst] && $pin eq "CLK"))} {
          continue
        }
        set name [$inst getName]
        if {[dict exists $clock_of $name]} {
          if {[dict get $clock_of $name] ne $clock} {
            fail "[plain $name] is on the trees of both [dict get $clock_of $name] and $clock"
          }
          continue
        }
        dict set clock_of $name $clock
        dict set parent $name $above
        foreach output [output_nets $inst] {
          lappend next $output $name
        }
      }
    }
    set nets $next
  }
}

# Root cluster
# The region gates are the first clock gates below the lclk pin, and each must
# be one of the gates that the clock tree stage names.
proc ancestors {name} {
  set chain {}
  set above [dict get $::parent $name]
  while {$above ne ""} {
    lappend chain $above
    set above [dict get $::parent $above]
  }
  return $chain
}

set ungated ""
foreach inst [$block getInsts] {
  if {[plain [$inst getName]] eq "lclk_ungated_root"} {
    set ungated [$inst getName]
  }
}

# The register block's gates hang below the ungated branch buffer.
set region_of {}
dict for {name clock} $clock_of {
  if {$clock ne "lclk" || ![is_clock_gate [$block findInst $name]]} {
    continue
  }
  if {$ungated ne "" && $ungated in [ancestors $name]} {
    continue
  }
  set gated 0
  foreach above [ancestors $name] {
    if {[is_clock_gate [$block findInst $above]]} {
      set gated 1
      break
    }
  }
  if {$gated} {
    continue
  }
  if {![regexp {^u_gate_(\w+)\.u_icg$} [plain $name] -> region]} {
    fail "[plain $name] is a clock gate right below the lclk trunk but no region gate"
  }
  dict set region_of $name $region
}
foreach inst [$block getInsts] {
  if {[regexp {^u_gate_\w+\.u_icg$} [plain [$inst getName]]] && ![dict exists $region_of [$inst getName]]} {
    fail "region gate [plain [$inst getName]] is not below the lclk trunk"
  }
}
if {[dict size $region_of] == 0} {
  fail "no region gate on lclk"
}
if {$ungated eq "" || ![dict exists $clock_of $ungated] || [dict get $clock_of $ungated] ne "lclk"} {
  fail "no ungated branch buffer lclk_ungated_root on lclk"
}
foreach above [ancestors $ungated] {
  if {[dict exists $region_of $above]} {
    fail "lclk_ungated_root sits below region gate [plain $above]"
  }
}
set root [concat [dict keys $region_of] [list $ungated]]

# lclk parts
# Below the cluster a cell belongs to the branch of the cluster cell above it.
# Above it, a cell that feeds a region gate is on the trunk, and one that feeds
# only the ungated buffer is one of its delay buffers.
set row_of {}
set feeds {}
foreach member $root {
  foreach above [ancestors $member] {
    dict lappend feeds $above $member
  }
}
dict for {name clock} $clock_of {
  if {$clock ne "lclk"} {
    dict set row_of $name $clock
    continue
  }
  if {$name in $root} {
    dict set row_of $name lclk_root
    continue
  }
  set branch ""
  foreach above [ancestors $name] {
    if {$above in $root} {
      set branch $above
      break
    }
  }
  if {$branch eq $ungated} {
    set row lclk_ingress
    foreach above [concat [list $name] [ancestors $name]] {
      if {$above eq $ungated} {
        break
      }
      if {[is_clock_gate [$block findInst $above]]} {
        set row lclk_regbank
      }
    }
    dict set row_of $name $row
  } elseif {$branch ne ""} {
    dict set row_of $name lclk_[dict get $region_of $branch]
  } elseif {![dict exists $feeds $name]} {
    fail "lclk clock cell [plain $name] feeds no cell of the root cluster and hangs below none"
  } elseif {[llength [lsearch -all -inline -not -exact [dict get $feeds $name] $ungated]]} {
    dict set row_of $name lclk_trunk
  } else {
    dict set row_of $name lclk_ingress
  }
}

# Register files, physical cells and named unit cells
set units $::env(POWER_UNITS)
set named {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $row_of $name]} {
    continue
  }
  set type [[$inst getMaster] getType]
  if {$type eq "BLOCK"} {
    dict set row_of $name register_files
  } elseif {$type in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* $type]} {
    dict set row_of $name physical
  } else {
    foreach unit $units {
      if {[string first $unit. [plain $name]] == 0} {
        dict set row_of $name $unit
        dict lappend named $unit $inst
        break
      }
    }
  }
}

foreach unit $units {
  if {![dict exists $named $unit]} {
    fail "no cell of unit $unit in $::env(POWER_DEF)"
  }
}

# The scan enable tree serves every unit.
set nets [list [[$block findBTerm scan_en] getNet]]
while {[llength $nets]} {
  set next {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [is_repeater $inst] && ![dict exists $row_of [$inst getName]]} {
        dict set row_of [$inst getName] other
        lappend next {*}[output_nets $inst]
      }
    }
  }
  set nets $next
}

# Unnamed logic
# As in synthesis' unit report, a cell without a unit belongs to the first unit
# in pipeline order whose named cells it feeds, and failing that to the first
# whose named cells reach it, without crossing a register.
proc claim {unit direction} {
  global row_of named
  set nets {}
  foreach inst [dict get $named $unit] {
    lappend nets {*}[${direction}_nets $inst]
  }
  set seen {}
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      if {[dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      if {$direction eq "input"} {
        set source [driver_of $net]
        set cells [expr {$source eq "" ? {} : [list $source]}]
      } else {
        set cells [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}]
      }
      foreach cell $cells {
        if {[dict exists $row_of [$cell getName]] || [is_state $cell]} {
          continue
        }
        dict set row_of [$cell getName] $unit
        lappend next {*}[${direction}_nets $cell]
      }
    }
    set nets $next
  }
}

foreach unit $units {
  claim $unit input
}
foreach unit $units {
  claim $unit output
}

# Table
set channel [open $::env(POWER_CLASSES) w]
set counts {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set row [expr {[dict exists $row_of $name] ? [dict get $row_of $name] : "other"}]
  puts $channel "$name $row"
  dict incr counts $row
}
close $channel
dict for {row count} $counts {
  puts [format "POWER cells %-16s %7d" $row $count]
}
puts "POWER classes of [llength [$block getInsts]] cells written to $::env(POWER_CLASSES)"
