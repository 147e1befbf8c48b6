# A copy of a layout without the read gate of mclk0 and without register gates
# on the ungated lclk branch. Where the layout has such a gate, its sinks move
# up onto its clock net and the gate goes. With the gates required,
# checks/clocks.tcl and the region map must fail on it.
source [file join [file dirname [file normalize [info script]]] ../../flow/read_layout.tcl]
read_layout $::env(CASE_SOURCE)
set block [ord::get_db_block]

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
  puts "$name removed, $moved pins moved onto [$above getName]"
}

# Read gate of mclk0
set read_gate [$block findInst u_queue0.u_read.u_read_gate.u_icg]
if {$read_gate eq "NULL"} {
  puts "u_queue0.u_read.u_read_gate.u_icg is absent already"
} else {
  remove_gate $read_gate
}

# Gates on the ungated branch, below its buffers
set root [$block findInst lclk_ungated_root]
if {$root eq "NULL"} {
  puts "Error: no lclk_ungated_root"
  exit 1
}
set gates {}
set nets [list [[$root findITerm Y] getNet]]
while {[llength $nets]} {
  set next {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal]} {
        continue
      } elseif {[string match BUF* [[$inst getMaster] getName]]} {
        lappend next [[$inst findITerm Y] getNet]
      } elseif {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gates $inst
      }
    }
  }
  set nets $next
}
puts "[llength $gates] gates on the ungated branch"
foreach gate $gates {
  remove_gate $gate
}
write_def $::env(CASE_DEF)
