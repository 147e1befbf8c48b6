# Copies of a layout with a fault in its spare cells, which checks/cells.tcl
# must fail on: the four groups nearest the core centre removed (far), one
# spare input left open (untied), one spare flop on the clock net of a flop
# of the function (clocked), or one unused spare input left open beside three
# spares in use (unused-untied). The list of spares in use goes to CASE_USED,
# and for listed-absent and listed-function it names a cell that the layout
# lacks or a flop of the function.
source [file join [file dirname [file normalize [info script]]] ../../flow/read_layout.tcl]
read_layout $::env(CASE_SOURCE)

set block [ord::get_db_block]
set kind $::env(CASE_KIND)
set groups {}
set flop ""
foreach inst [$block getInsts] {
  if {[regexp {^(spare_\d+_\d+)_} [$inst getName] -> group]} {
    dict lappend groups $group $inst
  } elseif {$flop eq "" && [string match SDF* [[$inst getMaster] getName]]} {
    set flop $inst
  }
}
if {[dict size $groups] < 4} {
  puts "Error: $::env(CASE_SOURCE) holds [dict size $groups] spare groups, too few for a case"
  exit 1
}
set spares [lsort [dict keys $groups]]

# List of spares in use
proc write_used {names} {
  set channel [open $::env(CASE_USED) w]
  puts $channel "cell,group,role,master,use"
  foreach name $names {
    set group ""
    set role ""
    regexp {^(spare_\d+_\d+)_(\w+)$} $name -> group role
    set inst [[ord::get_db_block] findInst $name]
    set master [expr {$inst eq "NULL" ? "NAND2x1_ASAP7_75t_R" : [[$inst getMaster] getName]}]
    puts $channel "$name,$group,$role,$master,case"
  }
  close $channel
}

switch $kind {
  far {
    set core [$block getCoreArea]
    set middle_x [expr {([$core xMin] + [$core xMax]) / 2}]
    set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
    set keyed {}
    dict for {group members} $groups {
      lassign [[lindex $members 0] getLocation] x y
      lappend keyed [list [expr {abs($x - $middle_x) + abs($y - $middle_y)}] $group]
    }
    foreach entry [lrange [lsort -integer -index 0 $keyed] 0 3] {
      set group [lindex $entry 1]
      set net [$block findNet ${group}_low]
      foreach inst [dict get $groups $group] {
        odb::dbInst_destroy $inst
      }
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      puts "removed $group"
    }
  }
  untied {
    set inst [$block findInst [lindex $spares 0]_nand2_0]
    if {$inst eq "NULL"} {
      puts "Error: [lindex $spares 0] has no nand2_0"
      exit 1
    }
    [$inst findITerm A] disconnect
    puts "[$inst getName]/A left open"
  }
  clocked {
    set inst [$block findInst [lindex $spares 0]_flop]
    if {$inst eq "NULL" || $flop eq ""} {
      puts "Error: no spare flop in [lindex $spares 0] or no flop of the function"
      exit 1
    }
    set leaf [[$flop findITerm CLK] getNet]
    [$inst findITerm CLK] disconnect
    [$inst findITerm CLK] connect $leaf
    puts "[$inst getName]/CLK now on [$leaf getName], beside [$flop getName]"
  }
  unused-untied {
    set group [lindex $spares 0]
    set names [list ${group}_nand2_0 ${group}_inv_0 ${group}_ao21]
    foreach name $names {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        puts "Error: $group has no $name"
        exit 1
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm disconnect
        }
      }
    }
    write_used $names
    set inst [$block findInst ${group}_nor2_0]
    if {$inst eq "NULL"} {
      puts "Error: $group has no nor2_0"
      exit 1
    }
    [$inst findITerm A] disconnect
    puts "[join $names {, }] in use with their inputs open, [$inst getName]/A left open"
  }
  listed-absent {
    write_used [list [lindex $spares 0]_nand2_0 spare_99_99_nand2_0]
    puts "spare_99_99_nand2_0 listed as in use"
  }
  listed-function {
    if {$flop eq ""} {
      puts "Error: no flop of the function"
      exit 1
    }
    write_used [list [lindex $spares 0]_nand2_0 [$flop getName]]
    puts "[$flop getName] listed as in use"
  }
  default {
    puts "Error: unknown case $kind"
    exit 1
  }
}
write_def $::env(CASE_DEF)
write_verilog [file rootname $::env(CASE_DEF)].v
