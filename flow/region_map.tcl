# lclk sinks by region, for chip integration
source [file join [file dirname [info script]] common.tcl]

set layout $::env(REGION_MAP_DEF)
if {![file readable $layout]} {
  fail "cannot read $layout"
}
read_views
read_def $layout
set block [ord::get_db_block]
if {$block eq "NULL" || [$block findBTerm lclk] eq "NULL"} {
  fail "$layout holds no lclk pin"
}

# Walk down from the pin through repeaters and clock gates. The ungated branch
# is the ingress region.
set rows {}
set nets [list [[$block findBTerm lclk] getNet] {}]
while {[llength $nets]} {
  set next {}
  foreach {net gate} $nets {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set below $gate
      if {[is_repeater $inst]} {
        set output [[$inst findITerm Y] getNet]
      } elseif {[string match ICG* [[$inst getMaster] getName]] && $pin eq "CLK"} {
        set output [[$inst findITerm GCLK] getNet]
        set below [$inst getName]
      } elseif {$gate eq ""} {
        lappend rows [list [$inst getName] $pin ingress none]
        continue
      } elseif {[regexp {^u_gate_(\w+)\.u_icg$} $gate -> region] && $region in $lclk_regions} {
        lappend rows [list [$inst getName] $pin $region $gate]
        continue
      } else {
        fail "[$inst getName]/$pin is clocked through $gate, which is no region gate"
      }
      if {$output ne "NULL"} {
        lappend next $output $below
      }
    }
  }
  set nets $next
}

set regions {}
foreach row $rows {
  dict incr regions [lindex $row 2]
}
foreach region [concat ingress $lclk_regions] {
  if {![dict exists $regions $region]} {
    fail "lclk region $region has no sinks"
  }
  puts [format "%-8s %6d sinks" $region [dict get $regions $region]]
}

set channel [open $::env(REGION_MAP) w]
puts $channel "instance,pin,region,gate"
foreach row [lsort -index 0 $rows] {
  puts $channel [string map {\\ ""} [join $row ,]]
}
close $channel
puts "[llength $rows] lclk sinks written to $::env(REGION_MAP)"
