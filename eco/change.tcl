# QUEUE_STATUS bits 3 and 4 on release 1.2's spare cells, sourced by the ECO stage
#
# Each queue's flushing term is built again from named flops next to its
# handshake, because synthesis keeps register names and not logic nets. All
# flops here are scan flops with only QN, so every tap reads the inverted
# register. The lclk reset appears once, in the gating of the read, which is
# why the terms leave it out: the read data register loads 0 in reset anyway.

set block [ord::get_db_block]

# Registers by name, without the escapes and the suffix that synthesis adds
set registers {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  regsub {\$.*$} $name {} name
  if {[$inst findITerm QN] ne "NULL"} {
    dict set registers $name $inst
  }
}

proc register_pin {register pin} {
  global registers
  if {![dict exists $registers $register]} {
    fail "no register $register in the database"
  }
  set iterm [[dict get $registers $register] findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    fail "register $register has no connected pin $pin"
  }
  return $iterm
}

# Spare groups and their centres
set spare_groups {}
foreach inst [$block getInsts] {
  if {[regexp {^(spare_\d+_\d+)_(\w+)$} [$inst getName] -> group role]} {
    dict set spare_groups $group $role $inst
  }
}
if {[dict size $spare_groups] == 0} {
  fail "the database holds no spare groups"
}
proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set group_centres {}
dict for {group roles} $spare_groups {
  set points [lmap inst [dict values $roles] {centre $inst}]
  set count [llength $points]
  dict set group_centres $group [list \
    [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / $count}] \
    [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / $count}]]
}

# The free group with the least summed distance to a list of points
set groups_taken {}
proc nearest_group {points} {
  global group_centres groups_taken
  set best ""
  dict for {group xy} $group_centres {
    if {$group in $groups_taken} {
      continue
    }
    set distance 0
    foreach point $points {
      incr distance [expr {abs([lindex $point 0] - [lindex $xy 0]) + abs([lindex $point 1] - [lindex $xy 1])}]
    }
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $group $distance]
    }
  }
  if {$best eq ""} {
    fail "no free spare group left"
  }
  lappend groups_taken [lindex $best 0]
  return [lindex $best 0]
}

# Taps
set flush_registers {
  own_0 u_flush.own[0] own_1 u_flush.own[1] own_2 u_flush.own[2]
  answer_0 u_flush.answer[0] answer_1 u_flush.answer[1] request u_flush_sync.stage2[2]
}
set bank_registers {
  address_0 u_regs.reg_addr[0] address_1 u_regs.reg_addr[1] address_2 u_regs.reg_addr[2]
  address_3 u_regs.reg_addr[3] address_4 u_regs.reg_addr[4] write u_regs.reg_write
  request u_reg_bank.u_req_sync.stage2 acknowledge u_reg_bank.reg_ack reset u_lclk_reset.u_sync.stage2
}
set taps {}
set tap_cells {}
foreach queue {0 1} {
  foreach {signal register} $flush_registers {
    set iterm [register_pin u_queue$queue.u_write.$register QN]
    dict set taps queue${queue}_$signal [$iterm getNet]
    dict set tap_cells queue${queue}_$signal [$iterm getInst]
  }
}
foreach {signal register} $bank_registers {
  set iterm [register_pin $register QN]
  dict set taps $signal [$iterm getNet]
  dict set tap_cells $signal [$iterm getInst]
}
set read_data_pins {}
foreach bit {3 4} {
  dict set read_data_pins $bit [register_pin u_reg_bank.reg_rdata\[$bit\] D]
}

# Groups along each route: a term's gates next to its handshake, the decode
# next to the address and reset registers, the merge next to the read data
# register, and a repeater halfway between each term and the merge.
set places {}
foreach queue {0 1} {
  set points {}
  foreach {signal register} $flush_registers {
    lappend points [centre [dict get $tap_cells queue${queue}_$signal]]
  }
  dict set places term$queue [nearest_group $points]
}
set points {}
foreach {signal register} $bank_registers {
  lappend points [centre [dict get $tap_cells $signal]]
}
dict set places decode [nearest_group $points]
dict set places merge [nearest_group [lmap pin [dict values $read_data_pins] {centre [$pin getInst]}]]
foreach queue {0 1} {
  set from [dict get $group_centres [dict get $places term$queue]]
  set to [dict get $group_centres [dict get $places merge]]
  dict set places repeater$queue [nearest_group [list [list \
    [expr {([lindex $from 0] + [lindex $to 0]) / 2}] [expr {([lindex $from 1] + [lindex $to 1]) / 2}]]]]
}

# Shapes of a net's wire as layer and box, vias by name
proc wire_shapes {net} {
  set shapes {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $shapes
  }
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      lappend shapes [list via [$via getName] {*}[$shape getViaXY]]
    } else {
      lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return $shapes
}

proc layers_of {shapes} {
  lsort -unique [lmap shape $shapes {
    expr {[lindex $shape 0] eq "via" ? [lindex $shape 1] : [lindex $shape 0]}
  }]
}

# The lclk reset is tapped on the net of its tree that lies nearest the
# merge group and has wire on M1 to M5 only, because the router draws a net
# with wire outside the change's layers anew. The walk follows buffers and
# inverters from the reset register and keeps the polarity.
set merge_xy [dict get $group_centres [dict get $places merge]]
set reset_tap ""
set pending [list [list [dict get $taps reset] 1]]
while {[llength $pending]} {
  set pending [lassign $pending entry]
  lassign $entry net high
  if {[lsearch -regexp [layers_of [wire_shapes $net]] {^(M[6-9]|VIA[5-9])}] < 0} {
    set distance ""
    foreach iterm [$net getITerms] {
      lassign [centre [$iterm getInst]] x y
      set d [expr {abs($x - [lindex $merge_xy 0]) + abs($y - [lindex $merge_xy 1])}]
      if {$distance eq "" || $d < $distance} {
        set distance $d
      }
    }
    if {$reset_tap eq "" || $distance < [lindex $reset_tap 2]} {
      set reset_tap [list $net $high $distance]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {![regexp {^(BUF|INV|HB)} [$master getName] -> kind]} {
      continue
    }
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend pending [list [$output getNet] [expr {$kind eq "INV" ? !$high : $high}]]
      }
    }
  }
}
if {$reset_tap eq ""} {
  fail "no net of the lclk reset tree has wire on M1 to M5 only"
}
lassign $reset_tap reset_net reset_high
dict set taps reset $reset_net
puts [format "lclk reset tapped on %s (%s), %.1f um from the merge group" [$reset_net getName] \
  [expr {$reset_high ? "active high" : "active low"}] [expr {[lindex $reset_tap 2] / double([$block getDbUnitsPerMicron])}]]

# Cells: place, role, output net, then input pin and signal pairs. A signal
# is a tap, a new net of this table, or an old read data net. Pins left out
# stay on their group's tie.
set gates {}
foreach queue {0 1} {
  set term eco_queue${queue}_flush
  lappend gates {*}[subst {
    term$queue nand2_0 ${term}_own_01   {A queue${queue}_own_0 B queue${queue}_own_1}
    term$queue nand2_1 ${term}_own_2    {A queue${queue}_own_2 B queue${queue}_answer_0}
    term$queue nor2_0  ${term}_idle_a   {A ${term}_own_01 B ${term}_own_2}
    term$queue oa21    ${term}_idle_b   {A1 queue${queue}_answer_1 A2 queue${queue}_answer_1 B queue${queue}_request}
    term$queue ao21    ${term}_idle     {A1 ${term}_idle_a A2 ${term}_idle_b}
    term$queue inv_0   ${term}          {A ${term}_idle}
    term$queue buf     ${term}_wire     {A ${term}}
    repeater$queue buf ${term}_repeated {A ${term}_wire}
  }]
}
# The read data register holds its value through a mux on its D input, not a
# clock gate, so the status term is gated by the access strobe as well.
lappend gates {*}[subst {
  decode nand2_0 eco_status_address_43  {A address_4 B address_3}
  decode nand2_1 eco_status_address_1w  {A address_1 B write}
  decode nor2_0  eco_status_address_20  {A address_2 B address_0}
  decode nor2_1  eco_status_address_low {A eco_status_address_43 B eco_status_address_1w}
  decode ao21    eco_status_address     {A1 eco_status_address_low A2 eco_status_address_20}
  decode inv_0   eco_status_request     {A request}
  decode oa21    eco_status_access      {A1 eco_status_request A2 eco_status_request B acknowledge}
  decode mux     eco_status_access_read {A1 eco_status_address A2 eco_status_access}
}]
if {$reset_high} {
  lappend gates \
    merge inv_1   eco_status_idle {A eco_status_access_read} \
    merge nor2_0  eco_status_read {A eco_status_idle B reset}
} else {
  lappend gates \
    merge nand2_0 eco_status_idle {A eco_status_access_read B reset} \
    merge inv_1   eco_status_read {A eco_status_idle}
}
lappend gates \
  merge ao21 eco_read_data_3 {A1 eco_status_read A2 eco_queue0_flush_repeated B read_data_3} \
  merge mux  eco_read_data_4 {A1 eco_status_read A2 eco_queue1_flush_repeated B1 read_data_4 B2 read_data_4}

# Netlist edit
# Old read data nets lose their register pin and feed the merge instead. Every
# touched net is recorded with its kind: new, tapped (gains pins only) or
# rewired (loses a pin, so its wire is routed again).
set touched {}
set spares_used {}
foreach bit {3 4} {
  set pin [dict get $read_data_pins $bit]
  set old_net [$pin getNet]
  dict set taps read_data_$bit $old_net
  dict set touched [$old_net getName] rewired
  $pin disconnect
}
foreach {place role output inputs} $gates {
  set group [dict get $places $place]
  if {![dict exists $spare_groups $group $role]} {
    fail "spare group $group has no $role"
  }
  set inst [dict get $spare_groups $group $role]
  $inst setDoNotTouch 0
  set net [$block findNet $output]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $output]
    dict set touched $output new
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $net
    }
  }
  foreach {pin signal} $inputs {
    set iterm [$inst findITerm $pin]
    set tie [$iterm getNet]
    if {$tie ne "NULL"} {
      $tie setDoNotTouch 0
      dict set touched [$tie getName] rewired
      $iterm disconnect
    }
    if {[dict exists $taps $signal]} {
      set source [dict get $taps $signal]
      if {![dict exists $touched [$source getName]]} {
        dict set touched [$source getName] tapped
      }
    } else {
      set source [$block findNet $signal]
      if {$source eq "NULL"} {
        set source [odb::dbNet_create $block $signal]
        dict set touched $signal new
      }
    }
    $iterm connect $source
  }
  $inst setDoNotTouch 1
  lappend spares_used [list [$inst getName] $group $role [[$inst getMaster] getName] $output]
}
foreach bit {3 4} {
  [dict get $read_data_pins $bit] connect [$block findNet eco_read_data_$bit]
}
