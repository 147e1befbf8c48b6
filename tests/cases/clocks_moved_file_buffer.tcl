# A copy of a layout with the rclk leaf buffer of one register file on
# CASE_CLOCK moved 120 um away from it. That pin then arrives late, and
# checks/clocks.tcl must fail on the skew of CASE_CLOCK with that pin as the
# latest sink.
source [file join [file dirname [file normalize [info script]]] ../../flow/read_layout.tcl]
read_layout $::env(CASE_SOURCE)
set block [ord::get_db_block]
set clock $::env(CASE_CLOCK)

proc clock_port {net} {
  while {$net ne "NULL"} {
    foreach term [$net getBTerms] {
      if {[$term getIoType] eq "INPUT"} {
        return [$term getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# First register file on the clock, by name
set files {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    dict set files [$inst getName] $inst
  }
}
set pin ""
foreach name [lsort [dict keys $files]] {
  set iterm [[dict get $files $name] findITerm rclk]
  if {[$iterm getNet] ne "NULL" && [clock_port [$iterm getNet]] eq $clock} {
    set pin $iterm
    break
  }
}
if {$pin eq ""} {
  puts "Error: no register file's rclk is on $clock"
  exit 1
}

# Its leaf buffer must drive that pin alone.
set net [$pin getNet]
set leaf ""
foreach iterm [$net getITerms] {
  if {[$iterm isOutputSignal]} {
    set leaf [$iterm getInst]
  }
}
if {$leaf eq "" || ![string match BUF* [[$leaf getMaster] getName]] || [llength [$net getITerms]] != 2} {
  puts "Error: [$net getName] is not a leaf buffer's net with one sink"
  exit 1
}

# Toward the farther side of the die
source [file join [file dirname [file normalize [info script]]] clocks_move_far.tcl]
set name "[[$pin getInst] getName]/rclk"
puts "[$leaf getName], the leaf buffer of $name, moved by [move_far $leaf] um"
write_def $::env(CASE_DEF)
set channel [open $::env(CASE_PIN) w]
puts $channel $name
close $channel
