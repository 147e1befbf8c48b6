# Port slack of the block at one corner, flat from the layout or through its timing model

proc fail {message} {
  puts "FAIL  $message"
  exit 1
}

proc need {variable} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    fail "$variable is not set"
  }
  return $::env($variable)
}

proc need_file {file} {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
  return $file
}

set side [need VIEWS_TOP_SIDE]
set corner [need VIEWS_TOP_CORNER]
set sdc [need_file [need VIEWS_TOP_SDC]]
set report [need VIEWS_TOP_REPORT]
set clocks {lclk mclk0 mclk1 fclk}
file delete $report

# Design
switch $side {
  flat {
    set kit_dir [need PLATFORM_DIR]
    set layout [need_file [need VIEWS_TOP_LAYOUT]]
    set source $layout
    read_db $layout
    foreach lib [need VIEWS_TOP_LIBS] {
      read_liberty [need_file $lib]
    }
    # Read as the views are written: with the trees built, so that the port
    # budgets count from each clock's mean arrival.
    set ::clock_tree_built 1
  }
  view {
    set model [need_file [need VIEWS_TOP_MODEL]]
    set source $model
    read_liberty $model
    # The driving cell of the block's constraints needs its kit library.
    foreach lib [need VIEWS_TOP_LIBS] {
      read_liberty [need_file $lib]
    }
    read_verilog [need_file [need VIEWS_TOP_WRAPPER]]
    link_design [need VIEWS_TOP_DESIGN]
    if {[llength [get_cells *]] != 1} {
      fail "$corner the wrapper holds [llength [get_cells *]] instances, not one"
    }
    set block [get_cells *]
    set master [get_property $block ref_name]
    if {[llength [get_lib_cells -quiet */$master]] == 0} {
      fail "$corner the wrapper's $master has no timing model"
    }
  }
  default {
    fail "unknown side $side"
  }
}

# Constraints
# The block's own file, applied at the wrapper's ports of the same names. Its
# messages are kept, since a name that the layout lacks only warns. In the
# wrapper the crossings' internal pins name nothing, and the timer then drops
# those exceptions, which the model leaves out too.
if {[info commands tee] ne ""} {
  set failed [catch {tee -variable text -quiet [list read_sdc $sdc]} message]
} else {
  sta::redirect_string_begin
  set failed [catch {read_sdc $sdc} message]
  set text [sta::redirect_string_end]
}
if {$failed} {
  fail "$corner $side $sdc: $message"
}
set missing [regexp -all -inline -line {^.*not found.*$} $text]
if {$side eq "flat" && [llength $missing]} {
  fail "$corner $sdc names what the layout lacks: [lindex $missing 0]"
}
foreach clock $clocks {
  if {[llength [get_clocks -quiet $clock]] == 0} {
    fail "$corner $side has no clock $clock"
  }
}
# In the wrapper the clocks must be propagated too, although no cell stands
# between port and pin. An ideal clock places the model's internal registers at
# the ideal edge and takes the model's tree delay off its pin, so every port
# moved by that delay (250 ps at SS on lclk).
set_propagated_clock [all_clocks]

# The budget's reference pin of each clock, chosen as the constraints chose it,
# before the wires are extracted
if {$side eq "flat"} {
  set references {}
  foreach clock $clocks {
    set words [at_mean_arrival $clock]
    set at [lsearch -exact $words -reference_pin]
    if {$at < 0} {
      fail "$corner no reference pin for $clock: the layout has no clock tree"
    }
    dict set references $clock [lindex $words $at+1]
  }

  # Parasitics, extracted as the views are
  source [file join [file dirname [file normalize [info script]]] ../flow/settings.tcl]
  source $kit_dir/setRC.tcl
  foreach {layer resistance} $upper_layer_resistance {
    set_layer_rc -layer $layer -resistance $resistance
  }
  extract_parasitics -for_timing -ext_model_file $kit_dir/rcx_patterns.rules

  # A top's flop on a port path shares no clock buffer with the block, and the
  # model carries no reconvergence credit, so the flat timing takes none either.
  # With it, an output would earn credit for the block's trunk in common with
  # the reference pin.
  set sta_crpr_enabled 0
}

# Ports
proc worst {paths} {
  set slack ""
  set worst_path ""
  foreach path $paths {
    set value [get_property $path slack]
    if {![string is double -strict $value] || abs($value) > 1e6} {
      continue
    }
    if {$slack eq "" || $value < $slack} {
      set slack $value
      set worst_path $path
    }
  }
  return [list $slack $worst_path]
}

set channel [open $report w]
puts $channel "# $side $corner [file normalize $source] [clock format [file mtime $source] -format {%Y-%m-%dT%H:%M:%S}]"
set supplies {}
if {$side eq "flat"} {
  foreach term [[ord::get_db_block] getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} {
      lappend supplies [$term getName]
    }
  }
}
set count 0
foreach port [lsort [lmap object [get_ports *] {get_full_name $object}]] {
  if {$port in $clocks || $port in $supplies} {
    continue
  }
  set object [get_ports $port]
  set direction [get_property $object direction]
  if {$direction eq "input"} {
    set from [list -from $object]
    set direction in
  } else {
    set from [list -to $object]
    set direction out
  }
  puts $channel "port $direction $port"
  incr count
  foreach {check delay} {setup max hold min} {
    set paths [find_timing_paths {*}$from -path_delay $delay -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    lassign [worst $paths] slack path
    if {$slack eq ""} {
      puts $channel "slack $check $port none"
      continue
    }
    set edge [expr {$direction eq "in" ? "startpoint" : "endpoint"}]
    set inside [expr {$direction eq "in" ? "endpoint" : "startpoint"}]
    set clock [get_property [get_property $path ${edge}_clock] name]
    set pin [get_full_name [get_property $path $inside]]
    puts $channel [format "slack %s %s %.3f %s %s" $check $port $slack $clock $pin]
  }
}

# Budget offsets: where the reference pin's clock arrives, late and early
if {$side eq "flat"} {
  foreach clock $clocks {
    set pin [get_pins [dict get $references $clock]]
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    foreach value [list $late $early] {
      if {![string is double -strict $value] || abs($value) > 1e6} {
        fail "$corner no clock arrival at [get_full_name $pin]"
      }
    }
    puts $channel [format "reference %s %s %.3f %.3f" $clock [get_full_name $pin] $late $early]
  }
}
puts $channel "end"
close $channel
puts "$corner $side: $count ports written to $report"
