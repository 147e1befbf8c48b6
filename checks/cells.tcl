# Threshold-voltage mix, outline, utilization and spare cells of the final layout

proc need {variable} {
  if {![info exists ::env($variable)] || ![file readable $::env($variable)]} {
    puts "FAIL  cannot read $variable"
    exit 1
  }
  return $::env($variable)
}

set layout [need CELLS_DEF]
set netlist [need CELLS_NETLIST]
need PLATFORM_DIR

# Targets
set max_slvt 35.0
set aspect_range {1.3 1.5}
set clocks {lclk mclk0 mclk1 fclk}
set spare_reach 25.0

set faults 0
proc verdict {ok text} {
  if {$ok} {
    puts "pass  $text"
  } else {
    puts "FAIL  $text"
    incr ::faults
  }
}

source [file join [file dirname [file normalize [info script]]] ../flow/read_layout.tcl]
read_layout $layout
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "FAIL  $layout holds no design"
  exit 1
}
set unit [expr {double([$block getDbUnitsPerMicron])}]
proc area {master} {
  return [expr {[$master getWidth] * [$master getHeight] / $::unit / $::unit}]
}

# Spares in use
# A metal-only change lists the spare cells that it connects, one a row under
# the header cell,group,role,master,use. They count as cells of the function
# below, and every other spare must stay tied.
set used {}
set used_list ""
set used_twice {}
if {[info exists ::env(CELLS_SPARES_USED)] && $::env(CELLS_SPARES_USED) ne ""} {
  set used_list [need CELLS_SPARES_USED]
  set channel [open $used_list]
  set lines [split [string trimright [read $channel] \n] \n]
  close $channel
  if {[lindex $lines 0] ne "cell,group,role,master,use"} {
    puts "FAIL  $used_list does not begin with the header cell,group,role,master,use"
    exit 1
  }
  foreach line [lrange $lines 1 end] {
    if {![regexp {^([^,\s]+),} $line -> name]} {
      puts "FAIL  $used_list holds a row without a cell name: \"$line\""
      exit 1
    }
    if {[dict exists $used $name]} {
      lappend used_twice $name
    }
    dict set used $name 1
  }
}

# Standard cells
# Fillers and decaps (class CORE SPACER) and taps (CORE WELLTAP) carry no logic
# and are left out of the threshold-voltage mix. Spare cells (spare_*) are
# counted apart, so that the limits below hold for the function alone.
set cells {}
set spares {}
set spare_area 0.0
set count {R 0 L 0 SL 0}
set cell_area {R 0.0 L 0.0 SL 0.0}
set skipped {CORE_SPACER 0 CORE_WELLTAP 0}
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {$type eq "BLOCK"} {
    set macro_area [expr {$macro_area + [area $master]}]
    continue
  }
  if {$type in {CORE_SPACER CORE_WELLTAP}} {
    dict incr skipped $type
    continue
  }
  if {![regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
    puts "FAIL  [$inst getName] is of unknown master [$master getName]"
    exit 1
  }
  if {[string match spare_* [$inst getName]] && ![dict exists $used [$inst getName]]} {
    dict set spares [$inst getName] $inst
    set spare_area [expr {$spare_area + [area $master]}]
    continue
  }
  dict set cells [$inst getName] $flavour
  dict incr count $flavour
  dict set cell_area $flavour [expr {[dict get $cell_area $flavour] + [area $master]}]
}
set total [dict size $cells]
set total_area [tcl::mathop::+ {*}[dict values $cell_area]]
puts "$total standard cells of the function, leaving out [dict size $spares] spare cells,\
  [dict get $skipped CORE_SPACER] fillers and decaps and [dict get $skipped CORE_WELLTAP] taps"
foreach flavour {R L SL} {
  puts [format "  %-2s %7d cells %5.1f%%, %9.1f um2 %5.1f%%" $flavour [dict get $count $flavour] \
          [expr {100.0 * [dict get $count $flavour] / max($total, 1)}] [dict get $cell_area $flavour] \
          [expr {100.0 * [dict get $cell_area $flavour] / max($total_area, 1e-9)}]]
}
set share [expr {100.0 * [dict get $count SL] / max($total, 1)}]
verdict [expr {$total > 0 && $share <= $max_slvt}] [format "SLVT share %.1f%% of standard cells, target %.0f%% or less" $share $max_slvt]

# The netlist must hold the same cells, so that both views are of one design.
set listed 0
foreach {line master} [regexp -all -inline -line {^\s*(\w+_ASAP7_75t_(?:R|L|SL))\s+\S+\s*\(} [read [open $netlist]]] {
  if {![string match {TAPCELL*} $master] && ![string match {FILLER*} $master] && ![string match {DECAP*} $master]} {
    incr listed
  }
}
set placed [expr {$total + [dict size $spares]}]
verdict [expr {$listed == $placed}] "netlist [file tail $netlist] lists $listed standard cells, the layout $placed"

# Flops
set flops {}
foreach {name flavour} $cells {
  set master [[[$block findInst $name] getMaster] getName]
  if {[regexp {^(ASYNC_DFF|DFF|SDF|DHL|DLL)} $master] && $flavour eq "SL"} {
    lappend flops $name
  }
}
verdict [expr {[llength $flops] == 0}] "[llength $flops] SLVT flops[expr {[llength $flops] ? ", such as [lindex $flops 0]" : ""}]"

# Clock tree cells, from the four clock pins down through repeaters and gates
set tree {}
set clock_nets {}
foreach clock $clocks {
  set term [$block findBTerm $clock]
  if {$term eq "NULL"} {
    verdict 0 "no clock pin $clock"
    continue
  }
  set nets [list [$term getNet]]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      dict set clock_nets [$net getName] 1
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![$iterm isInputSignal] || [dict exists $tree [$inst getName]]} {
          continue
        }
        if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
          set output [[$inst findITerm Y] getNet]
        } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
          set output [[$inst findITerm GCLK] getNet]
        } else {
          continue
        }
        dict set tree [$inst getName] $master
        if {$output ne "NULL"} {
          lappend next $output
        }
      }
    }
    set nets $next
  }
}
set slow_tree [lsearch -all -inline [dict values $tree] *_SL]
verdict [expr {[dict size $tree] > 0 && [llength $slow_tree] == 0}] \
  "[llength $slow_tree] SLVT cells among [dict size $tree] clock tree buffers and gates"

# Spare cells
# Groups are named spare_<column>_<row>_<role>. Every input must hang on a tie
# cell, and a spare flop's clock on no net of a clock tree, so that it is no
# clock sink.
set groups {}
set untied {}
set clocked {}
dict for {name inst} $spares {
  if {![regexp {^spare_(\d+)_(\d+)_\w+$} $name -> column row]} {
    verdict 0 "spare cell $name is not named spare_<column>_<row>_<role>"
    continue
  }
  dict lappend groups spare_${column}_$row $inst
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set pin "$name/[[$iterm getMTerm] getName]"
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      lappend untied "$pin (unconnected)"
      continue
    }
    set tied 0
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && [[[$driver getInst] getMaster] getType] in {CORE_TIELOW CORE_TIEHIGH}} {
        set tied 1
      }
    }
    if {!$tied || [$net getBTermCount]} {
      lappend untied "$pin (on [$net getName])"
    }
  }
  if {[regexp {^(ASYNC_DFF|DFF|SDF|DHL|DLL)} [[$inst getMaster] getName]]} {
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL"} {
      verdict 0 "spare flop $name has no CLK pin"
    } elseif {[$clock getNet] ne "NULL" && ([dict exists $clock_nets [[$clock getNet] getName]] \
                || [[$clock getNet] getSigType] eq "CLOCK")} {
      lappend clocked "$name (on [[$clock getNet] getName])"
    }
  }
}
proc example {items} {
  return [expr {[llength $items] ? ", such as [lindex $items 0]" : ""}]
}
if {$used_list ne ""} {
  set absent {}
  set working {}
  foreach name [dict keys $used] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend absent $name
    } elseif {![regexp {^spare_\d+_\d+_\w+$} $name] || ![dict exists $cells $name]} {
      lappend working "$name ([[$inst getMaster] getName])"
    }
  }
  puts "spare cells in use: [dict size $used], listed in $used_list and counted with the function"
  verdict [expr {[llength $absent] == 0}] "[llength $absent] listed spare cells not in the layout[example $absent]"
  verdict [expr {[llength $working] == 0}] "[llength $working] listed cells that are no spare cells[example $working]"
  verdict [expr {[llength $used_twice] == 0}] "[llength $used_twice] spare cells listed twice[example $used_twice]"
}
puts [format "spare cells: %d groups, %d cells, %.2f%% of %d placed standard cells" [dict size $groups] \
  [dict size $spares] [expr {100.0 * [dict size $spares] / max($placed, 1)}] $placed]
verdict [expr {[dict size $groups] > 0}] "[dict size $groups] spare groups (spare_*)"
verdict [expr {[llength $untied] == 0}] "[llength $untied] spare inputs not tied[example $untied]"
verdict [expr {[llength $clocked] == 0}] "[llength $clocked] spare flops clocked from a clock net[example $clocked]"

# Reach: every point of the rows on a 1 um lattice, to the centre of the
# nearest group's cells
set centres {}
dict for {group members} $groups {
  set boxes [lmap inst $members {$inst getBBox}]
  set low_x [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
  set low_y [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
  set high_x [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
  set high_y [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
  lappend centres [expr {($low_x + $high_x) / 2.0 / $unit}] [expr {($low_y + $high_y) / 2.0 / $unit}]
}
set points 0
set reach 0.0
set worst {0 0}
foreach row [$block getRows] {
  set box [$row getBBox]
  for {set y [expr {ceil([$box yMin] / $unit)}]} {$y < [$box yMax] / $unit} {set y [expr {$y + 1}]} {
    for {set x [expr {ceil([$box xMin] / $unit)}]} {$x <= [$box xMax] / $unit} {set x [expr {$x + 1}]} {
      incr points
      set nearest Inf
      foreach {group_x group_y} $centres {
        set nearest [expr {min($nearest, abs($x - $group_x) + abs($y - $group_y))}]
      }
      if {$nearest > $reach} {
        set reach $nearest
        set worst [list $x $y]
      }
    }
  }
}
if {[llength $centres] == 0 || $points == 0} {
  verdict 0 "spare reach not measured: $points points of the rows, [dict size $groups] spare groups"
} else {
  verdict [expr {$reach <= $spare_reach}] [format \
    "spare reach %.2f um at (%.0f, %.0f) um over %d points of the rows, target %.0f um or less" \
    $reach {*}$worst $points $spare_reach]
}

# Outline
set die [$block getDieArea]
set core [$block getCoreArea]
foreach {name box} [list die $die core $core] {
  set width [expr {[$box dx] / $unit}]
  set height [expr {[$box dy] / $unit}]
  set ratio [expr {$width / $height}]
  verdict [expr {$ratio >= [lindex $aspect_range 0] && $ratio <= [lindex $aspect_range 1]}] \
    [format "%s %.2f x %.2f um, ratio %.3f, target %s to %s" $name $width $height $ratio {*}$aspect_range]
}
verdict [expr {[$die dy] < [$die dx]}] "the west edge is the short one"

set links 0
set astray {}
foreach term [$block getBTerms] {
  if {![string match link_* [$term getName]]} {
    continue
  }
  incr links
  set pins [$term getBPins]
  if {[llength $pins] == 0 || [[[lindex $pins 0] getBBox] xMin] != [$die xMin]} {
    lappend astray [$term getName]
  }
}
verdict [expr {$links > 0 && [llength $astray] == 0}] \
  "$links link_* pins, [llength $astray] off the west edge[expr {[llength $astray] ? ", such as [lindex $astray 0]" : ""}]"

# Utilization, reported only
set core_area [expr {[$core dx] * [$core dy] / $unit / $unit}]
set placed_area [expr {$total_area + $spare_area}]
set free_area [expr {$core_area - $macro_area}]
puts [format "utilization: standard cells %.0f um2 (%.0f um2 of spares) over %.0f um2 of core outside the register files, %.1f%%" \
        $placed_area $spare_area $free_area [expr {100.0 * $placed_area / $free_area}]]
puts [format "utilization: cells and register files over the core, %.1f%%" \
        [expr {100.0 * ($placed_area + $macro_area) / $core_area}]]

if {$faults} {
  puts "$faults faults"
  exit 1
}
puts "cell and outline targets met"
