# Setup slack of the load enables in front of the hold multiplexers, from a routed layout

# Inputs
# The layout tool's database schema is newer than openroad's, so the DEF written
# beside it is read, as sign-off does.
foreach {name default} [list \
    LAYOUT_DIR build/layout DESIGN_TOP pawpaw_fdm PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7 \
    SDC_FUNC constraints/pawpaw_fdm.func.sdc MACROS {fakeregfile_128x64 fakeregfile_64x64}] {
  if {![info exists ::env($name)]} {
    set ::env($name) $default
  }
}
set ::env(LAYOUT_LIBS) {}
source [file join [file dirname [info script]] common.tcl]

set stage_def [expr {[info exists ::env(ENABLE_DEF)] ? $::env(ENABLE_DEF) : "$layout_dir/6_final.def"}]
set spef [expr {[info exists ::env(ENABLE_SPEF)] ? $::env(ENABLE_SPEF) : ""}]
set out_dir [expr {[info exists ::env(ENABLE_DIR)] ? $::env(ENABLE_DIR) : "build/enable_slack"}]
set limit [expr {[info exists ::env(ENABLE_QUERY_LIMIT)] ? $::env(ENABLE_QUERY_LIMIT) : 200.0}]
foreach file [list $stage_def $spef $::env(SDC_FUNC)] {
  if {$file eq "" || ![file exists $file]} {
    fail "input [expr {$file eq {} ? {ENABLE_SPEF} : $file}] is missing"
  }
}
file mkdir $out_dir

# Slow corner libraries, as synthesis and the layout read them
set slow_libs {}
foreach flavour {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    lappend slow_libs {*}[glob -nocomplain $kit_dir/lib/NLDM/asap7sc7p5t_${group}_${flavour}_SS_nldm_2*.lib*]
  }
}
if {[llength $slow_libs] != 15} {
  fail "found [llength $slow_libs] slow cell libraries in $kit_dir, not 15"
}
foreach macro $::env(MACROS) {
  lappend slow_libs $kit_dir/lib/NLDM/$macro.lib
}
set ::env(LAYOUT_LIBS) $slow_libs

read_views
read_def $stage_def
foreach lib $slow_libs {
  read_liberty $lib
}
set block [ord::get_db_block]

# Netlist tracing
proc driver_of {net} {
  if {$net eq "NULL"} {
    return NULL
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# The net behind a chain of buffers and inverters, and the inversions on the way
proc source_of {net} {
  set inversions 0
  while {1} {
    set iterm [driver_of $net]
    if {$iterm eq "NULL"} {
      break
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^(INV|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
      incr inversions
    } else {
      break
    }
  }
  return [list $net $inversions]
}

# Logic shape of a cell: whether its inner groups are AND or OR, whether its
# output is inverted, and which group each input pin is in (the letter of the pin).
proc cell_shape {master} {
  if {[regexp {^(AOI|OAI|AO|OA)\d+x} $master -> kind]} {
    return [list [expr {[string index $kind 0] eq "A" ? "and" : "or"}] [expr {[string length $kind] == 3}] letter]
  }
  if {[regexp {^(AND|NAND|OR|NOR)\d+x} $master -> kind]} {
    set inner [expr {[string match *AND $kind] ? "and" : "or"}]
    return [list $inner [string match N* $kind] single]
  }
  return {}
}

# A hold multiplexer puts the flop's Q, in its true sense, into product terms
# of D beside other inputs: those inputs hold the register, so they carry its
# enable. Any other input whose source is also the source of such a pin carries
# the enable into the load term. Q in its inverted sense means a toggle.
proc classify {flop} {
  set q_net [[$flop findITerm QN] getNet]
  lassign [source_of [[$flop findITerm D] getNet]] d_net d_inversions
  set iterm [driver_of $d_net]
  if {$iterm eq "NULL"} {
    return {none {} {} {}}
  }
  set mux [$iterm getInst]
  set master [[$mux getMaster] getName]
  set inputs {}
  set fed_back 0
  foreach pin [$mux getITerms] {
    if {![$pin isInputSignal] || [$pin getNet] eq "NULL"} {
      continue
    }
    lassign [source_of [$pin getNet]] net inversions
    if {$net eq $q_net} {
      set fed_back 1
    }
    lappend inputs [list [[$pin getMTerm] getName] $net $inversions]
  }
  if {!$fed_back} {
    return [list none $mux {} {}]
  }
  set shape [cell_shape $master]
  if {$shape eq {}} {
    return [list "odd $master" $mux {} {}]
  }
  lassign $shape inner inverted grouping
  set odd_inversions [expr {($inverted + $d_inversions) % 2}]
  set terms {}
  foreach input $inputs {
    lassign $input pin net inversions
    set group [expr {$grouping eq "letter" ? [string index $pin 0] : $pin}]
    if {$grouping eq "single" && $inner eq "and"} {
      set group all
    }
    dict lappend terms $group [list $pin $net [expr {($inversions + $odd_inversions) % 2}]]
  }

  # D is a product of sums for OR groups under no net inversion, and for AND
  # groups under one. Q in one of those sums sets or clears the register, and
  # every other input then decides whether it changes.
  if {($inner eq "and") == $odd_inversions} {
    set pins {}
    dict for {group literals} $terms {
      foreach literal $literals {
        lassign $literal pin net sense
        if {$net eq $q_net} {
          if {!$sense} {
            return [list "odd $master" $mux {} {}]
          }
        } else {
          lappend pins $pin
        }
      }
    }
    return [list hold $mux $pins set_clear]
  }

  set hold_terms {}
  dict for {group literals} $terms {
    foreach literal $literals {
      lassign $literal pin net positive
      if {$net eq $q_net} {
        if {!$positive} {
          return [list "odd $master" $mux {} {}]
        }
        if {[lsearch -exact $hold_terms $group] < 0} {
          lappend hold_terms $group
        }
      }
    }
  }
  set enable_pins {}
  set enable_nets {}
  foreach group $hold_terms {
    set partners 0
    foreach literal [dict get $terms $group] {
      lassign $literal pin net
      if {$net ne $q_net} {
        lappend enable_pins $pin
        lappend enable_nets $net
        incr partners
      }
    }
    if {!$partners} {
      return [list "odd $master" $mux {} {}]
    }
  }
  set load_side 0
  dict for {group literals} $terms {
    if {[lsearch -exact $hold_terms $group] >= 0} {
      continue
    }
    foreach literal $literals {
      lassign $literal pin net
      if {[lsearch -exact $enable_nets $net] >= 0} {
        lappend enable_pins $pin
        set load_side 1
      }
    }
  }
  return [list hold $mux $enable_pins [expr {$load_side ? "both" : "hold_only"}]]
}

set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
if {![llength $flops]} {
  fail "no flip-flops in $stage_def"
}

set held {}
set unclassified {}
set counts {}
foreach flop $flops {
  lassign [classify $flop] kind mux pins side
  set name [$flop getName]
  set enable_flop [string match {*$_*DFFE_*} $name]
  switch -glob $kind {
    hold {
      lappend held [list $flop $mux $pins $side]
      dict incr counts "hold $side"
    }
    none {
      dict incr counts [expr {$enable_flop ? "enable flop, no feedback at D" : "plain"}]
    }
    default {
      # Outside the enable flops this is counting or toggling logic, not a hold.
      if {$enable_flop} {
        lappend unclassified [list $name [lindex $kind 1] [$mux getName]]
        dict incr counts "enable flop, feedback not in a hold term"
      } else {
        dict incr counts "plain, feedback logic"
      }
    }
  }
}
dict for {kind count} $counts {
  puts [format "flops %-40s %6d" $kind $count]
}
if {![llength $held]} {
  fail "no hold multiplexers found among [llength $flops] flops"
}

# Timing at the slow corner in functional mode, on the given parasitics
set ::clock_tree_built 1
# Read without a mode, since a mode of its own leaves the default scene untimed.
# Constraints that name nothing only warn, so such a warning stops the run.
tee -variable sdc_text -quiet [list read_sdc $::env(SDC_FUNC)]
if {[regexp -line {^.*(not found|does nothing).*$} $sdc_text line]} {
  fail "$::env(SDC_FUNC) names objects that do not exist: $line"
}
set_propagated_clock [all_clocks]
read_spef $spef
report_worst_slack -max -digits 1

# The enable paths are traced only below the query limit, since a bit whose D
# slack is at or above it has no worse enable path. The limit sits above the
# histogram's top bin, so every bit lands in its bin.
set channel [open $out_dir/flops.tsv w]
puts $channel [join {flop master mux mux_master enable_pins side d_slack_ps enable_slack_ps enable_start} \t]
set queries 0
foreach entry $held {
  lassign $entry flop mux pins side
  set flop_name [$flop getName]
  set mux_name [$mux getName]
  set d_pin [get_pins -quiet "$flop_name/D"]
  if {$d_pin eq ""} {
    fail "pin $flop_name/D is not in the timing graph"
  }
  set d_slack [expr {[get_property $d_pin slack_max] * 1.0}]
  set enable_slack ""
  set start ""
  if {$d_slack < $limit} {
    set through [get_pins [lmap pin $pins {string cat $mux_name / $pin}]]
    set paths [find_timing_paths -path_delay max -through $through -to $d_pin \
                 -group_path_count 1 -endpoint_path_count 1]
    incr queries
    if {[llength $paths]} {
      set path [lindex $paths 0]
      set enable_slack [expr {[get_property $path slack] * 1.0}]
      set start [get_full_name [get_property $path startpoint]]
    } else {
      set enable_slack unconstrained
    }
  }
  puts $channel [join [list $flop_name [[$flop getMaster] getName] $mux_name [[$mux getMaster] getName] \
                         [join $pins ,] $side [format %.1f $d_slack] \
                         [expr {[string is double -strict $enable_slack] ? [format %.1f $enable_slack] : $enable_slack}] \
                         $start] \t]
}
close $channel
puts "[llength $held] hold multiplexers, $queries enable path searches"

# A flop whose own output reaches D other than through a hold term (the low
# bit of a count toggles through an inverted Q) has no enable pin to search.
# Its D slack bounds any path into it, so only one under the margin of a leaf
# gate fails.
set keep_below 70.0
set channel [open $out_dir/unclassified.tsv w]
puts $channel [join {flop mux_master mux d_slack_ps} \t]
set short {}
foreach entry $unclassified {
  set d_slack [expr {[get_property [get_pins "[lindex $entry 0]/D"] slack_max] * 1.0}]
  puts $channel [join [concat $entry [format %.1f $d_slack]] \t]
  if {$d_slack < $keep_below} {
    lappend short [lindex $entry 0]
  }
}
close $channel
puts "[llength $unclassified] flops with their output at D outside a hold term, [llength $short] of them under $keep_below ps of D slack"
if {[llength $short]} {
  fail "enable pins unknown on flops under the limit: [lrange $short 0 9] (see $out_dir/unclassified.tsv)"
}
