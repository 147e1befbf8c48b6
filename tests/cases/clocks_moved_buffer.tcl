# A copy of a layout with the fclk leaf buffer of the most flops moved 120 um
# away from them. Its flops then arrive late, and checks/clocks.tcl must fail
# on the fclk skew.
source [file join [file dirname [file normalize [info script]]] ../../flow/read_layout.tcl]
read_layout $::env(CASE_SOURCE)
set block [ord::get_db_block]

# Leaf buffer of fclk
set leaf ""
set most 0
set nets [list [[$block findBTerm fclk] getNet]]
while {[llength $nets]} {
  set next {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        lappend next $output
        set flops [llength [lsearch -all [lmap pin [$output getITerms] {[$pin getMTerm] getName}] CLK]]
        if {$flops > $most} {
          set leaf $inst
          set most $flops
        }
      }
    }
  }
  set nets $next
}
if {$leaf eq ""} {
  puts "Error: no fclk buffer"
  exit 1
}

# Toward the farther side of the die
source [file join [file dirname [file normalize [info script]]] clocks_move_far.tcl]
puts "[$leaf getName], driving $most flops, moved by [move_far $leaf] um"
write_def $::env(CASE_DEF)
