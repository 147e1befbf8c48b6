# A copy of a layout without the read gate of mclk0 and without register gates
# on the ungated lclk branch. Each gate goes, and whatever it clocked (flops,
# buffers and gates below it) moves up onto its clock net. With the gates
# required, checks/clocks.tcl and the region map must fail on it.
source [file join [file dirname [file normalize [info script]]] ../../flow/read_layout.tcl]
read_layout $::env(CASE_SOURCE)
set block [ord::get_db_block]
source [file join [file dirname [file normalize [info script]]] clock_cases.tcl]

proc remove_gate {gate} {
  set name [$gate getName]
  set above [[$gate findITerm CLK] getNet]
  set below [[$gate findITerm GCLK] getNet]
  set moved 0
  if {$below ne "NULL"} {
    foreach iterm [$below getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $above
        incr moved
      }
    }
  }
  odb::dbInst_destroy $gate
  if {$below ne "NULL"} {
    odb::dbNet_destroy $below
  }
  return $moved
}

# Read gate of mclk0
set name u_queue0.u_read.u_read_gate.u_icg
set read_gate [$block findInst $name]
if {$read_gate eq "NULL"} {
  puts "$name is absent already"
} else {
  set flops [dict size [flops_below [[$read_gate findITerm GCLK] getNet]]]
  set above [[[$read_gate findITerm CLK] getNet] getName]
  set moved [remove_gate $read_gate]
  puts "$name removed, $moved pins moved onto $above, $flops flops on them through buffers"
}

# Register gates on the ungated branch
set root [$block findInst lclk_ungated_root]
if {$root eq "NULL"} {
  puts "Error: no lclk_ungated_root"
  exit 1
}
set gates [gates_below [[$root findITerm Y] getNet]]
set flops 0
set moved 0
foreach gate $gates {
  incr flops [dict size [flops_below [[$gate findITerm GCLK] getNet]]]
  incr moved [remove_gate $gate]
}
puts "[llength $gates] gates on the ungated branch removed, $moved pins moved onto their clock nets,\
  $flops flops on them through buffers"

# None left below the moved trees
set left [llength [gates_below [[$root findITerm Y] getNet]]]
if {$left} {
  puts "Error: $left gates still on the ungated branch"
  exit 1
}
write_def $::env(CASE_DEF)
