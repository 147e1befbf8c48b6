# A copy of a layout in which one flop of the ungated branch takes its clock
# from the trunk net of the decode gate. It is then behind no gate and not on
# the ungated branch, so it belongs to no lclk region, and both the region map
# and the clock check must fail on it.
source [file join [file dirname [file normalize [info script]]] ../../flow/read_layout.tcl]
read_layout $::env(CASE_SOURCE)
set block [ord::get_db_block]

# Flops of the ungated branch
set root [$block findInst lclk_ungated_root]
if {$root eq "NULL"} {
  puts "Error: no lclk_ungated_root"
  exit 1
}
set flops {}
set nets [list [[$root findITerm Y] getNet]]
while {[llength $nets]} {
  set next {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend next [[$inst findITerm Y] getNet]
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        dict set flops [$inst getName] $iterm
      }
    }
  }
  set nets $next
}
if {[dict size $flops] == 0} {
  puts "Error: the ungated branch reaches no flop"
  exit 1
}

set name [lindex [lsort [dict keys $flops]] 0]
set label "[string map {\\ ""} $name]/CLK"
set trunk [[[$block findInst u_gate_decode.u_icg] findITerm CLK] getNet]
set pin [dict get $flops $name]
$pin disconnect
$pin connect $trunk
puts "$label moved onto [$trunk getName]"
write_def $::env(CASE_DEF)
set channel [open $::env(CASE_PIN) w]
puts $channel $label
close $channel
