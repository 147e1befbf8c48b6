# A copy of a layout with one lclk sink rewired around the leaf gates, as
# CASE_KIND says: an ingress flop hung on a leaf gate (ingress), a flop of a
# gated region hung on the ungated branch (region), or a flop behind a copy of
# its own leaf gate (stacked). checks/clocks.tcl must fail on that flop.
source [file join [file dirname [file normalize [info script]]] ../../flow/read_layout.tcl]
read_layout $::env(CASE_SOURCE)
set block [ord::get_db_block]
set kind $::env(CASE_KIND)
source [file join [file dirname [file normalize [info script]]] clock_cases.tcl]

# Leaf gates below a region gate, with their flops
set root [$block findInst lclk_ungated_root]
if {$root eq "NULL"} {
  puts "Error: no lclk_ungated_root"
  exit 1
}
set leaves {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match ICG* [[$inst getMaster] getName]] || [string match *.u_icg $name]} {
    continue
  }
  set above [[$inst findITerm CLK] getNet]
  while {$above ne "NULL"} {
    set driver ""
    foreach iterm [$above getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      break
    }
    set above [[$driver findITerm A] getNet]
  }
  if {$driver ne "" && [regexp {^u_gate_\w+\.u_icg$} [$driver getName]]} {
    set flops [flops_below [[$inst findITerm GCLK] getNet]]
    if {[dict size $flops]} {
      dict set leaves $name $flops
    }
  }
}
if {[dict size $leaves] == 0} {
  puts "Error: no leaf gate below a region gate reaches a flop"
  exit 1
}
set leaf [lindex [lsort [dict keys $leaves]] 0]
set gate [$block findInst $leaf]
set leaf_flops [dict get $leaves $leaf]

switch $kind {
  ingress {
    set flops [flops_below [[$root findITerm Y] getNet]]
    if {[dict size $flops] == 0} {
      puts "Error: the ungated branch reaches no flop"
      exit 1
    }
    set name [lindex [lsort [dict keys $flops]] 0]
    set pin [dict get $flops $name]
    set target [[$gate findITerm GCLK] getNet]
  }
  region {
    set name [lindex [lsort [dict keys $leaf_flops]] 0]
    set pin [dict get $leaf_flops $name]
    set target [[$root findITerm Y] getNet]
  }
  stacked {
    set name [lindex [lsort [dict keys $leaf_flops]] 0]
    set pin [dict get $leaf_flops $name]
    set copy [odb::dbInst_create $block [$gate getMaster] ${leaf}_case]
    foreach term {ENA SE} {
      [$copy findITerm $term] connect [[$gate findITerm $term] getNet]
    }
    [$copy findITerm CLK] connect [$pin getNet]
    set target [odb::dbNet_create $block ${leaf}_case_gclk]
    $target setSigType CLOCK
    [$copy findITerm GCLK] connect $target
    $copy setLocation {*}[[$pin getInst] getLocation]
    $copy setPlacementStatus PLACED
  }
  default {
    puts "Error: unknown CASE_KIND $kind"
    exit 1
  }
}

write_case $name $pin $target
