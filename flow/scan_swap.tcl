# Scan flops in place of plain ones
source [file join [file dirname [info script]] common.tcl]

open_stage 2_5_taps

# Each DFFHQN or DFFLQN becomes the SDFH or SDFL of the same drive and flavour.
# Both keep QN with the same function, so the logic is unchanged. The odb API
# cannot swap masters whose pins differ, so each flop is made anew under its own
# name and takes over the old one's nets.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  fail "scan_en has no net"
}

set swapped 0
set left {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(DFF[HL]QN)(x\d+_ASAP7_75t_\w+)$} $name -> kind tail]} {
    if {[string match DFF* $name]} {
      lappend left [$inst getName]
    }
    continue
  }
  set master [$db findMaster "[dict get $scan_swaps $kind]$tail"]
  if {$master eq "NULL"} {
    fail "no scan twin of $name"
  }
  set inst_name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $master $inst_name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
if {[llength $left]} {
  fail "flops without a scan twin: [lrange $left 0 9]"
}
puts "$swapped flops now scan flops"

# Register clock gates
# Synthesis ties the test enable of the gates it infers low. In shift mode
# every gate must pass the clock, so each test enable moves to scan_en, and
# tie cells left without a load go.
set moved 0
set ties {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set test_enable [$inst findITerm SE]
  set net [$test_enable getNet]
  if {$net eq $scan_enable} {
    continue
  }
  if {$net ne "NULL"} {
    lassign [net_driver $net] kind driver
    if {$kind eq "cell"} {
      lappend ties $driver
    }
    $test_enable disconnect
  }
  $test_enable connect $scan_enable
  incr moved
}
foreach tie [lsort -unique $ties] {
  set net [[lindex [$tie getITerms] 0] getNet]
  foreach iterm [$tie getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
    }
  }
  if {$net eq "NULL" || [llength [$net getITerms]] == 1} {
    odb::dbInst_destroy $tie
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
  }
}
puts "$moved clock gates now take scan_en as test enable"
global_connect

save_stage 2_6_scan_swap
