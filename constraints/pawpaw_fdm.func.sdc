# Pawpaw-FDM, functional mode

# Clocks
# The region gates sit on lclk and their branches stay lclk, with no generated clocks.
create_clock -name lclk -period 900 [get_ports lclk]
create_clock -name mclk0 -period 1250 [get_ports mclk0]
create_clock -name mclk1 -period 1250 [get_ports mclk1]
create_clock -name fclk -period 2500 [get_ports fclk]

# Test mode
# Scan shift is off in functional mode, so the scan muxes and gate bypasses are
# held on their functional inputs.
set_case_analysis 0 [get_ports scan_en]

set here [file dirname [info script]]
source $here/pawpaw_fdm.common.sdc
source /opt/signoff/sdc.tcl

# Port margin
# The layout flow repairs the ports against their budgets less port_margin,
# because the Liberty models that the top times the block with take no
# reconvergence credit for the clock path that a port register shares with
# the reference register. Sign-off and the views read the budgets as they are.
set port_margin [expr {[info exists ::port_margin] ? $::port_margin : 0}]

# West edge, lclk: flit input and credit return
set lclk_mean [at_mean_arrival lclk]
set west_inputs [get_ports {link_rx_valid link_rx_first link_rx_data[*]}]
set west_outputs [get_ports {link_rx_ready link_crd_*}]
set_input_delay {*}$lclk_mean -max [expr {400 + $port_margin}] $west_inputs
set_input_delay {*}$lclk_mean -min 0 $west_inputs
set_output_delay {*}$lclk_mean -max [expr {450 + $port_margin}] $west_outputs
set_output_delay {*}$lclk_mean -min 0 $west_outputs

# North edge, lclk: CXL.io and cache streams
set north_inputs [get_ports {io_ready cache_*_ready}]
set north_outputs [get_ports {io_valid io_first io_last io_data[*] cache_*_valid cache_data_first cache_data_last cache_*_hdr[*] cache_data[*]}]
set_input_delay {*}$lclk_mean -max [expr {500 + $port_margin}] $north_inputs
set_input_delay {*}$lclk_mean -min 0 $north_inputs
set_output_delay {*}$lclk_mean -max [expr {500 + $port_margin}] $north_outputs
set_output_delay {*}$lclk_mean -min 0 $north_outputs

# East edge, mclk0: channel 0
set mclk0_mean [at_mean_arrival mclk0]
set_input_delay {*}$mclk0_mean -max [expr {500 + $port_margin}] [get_ports mc0_ready]
set_input_delay {*}$mclk0_mean -min 0 [get_ports mc0_ready]
set_output_delay {*}$mclk0_mean -max [expr {550 + $port_margin}] [get_ports {mc0_valid mc0_first mc0_last mc0_hdr[*] mc0_data[*]}]
set_output_delay {*}$mclk0_mean -min 0 [get_ports {mc0_valid mc0_first mc0_last mc0_hdr[*] mc0_data[*]}]

# East edge, mclk1: channel 1
set mclk1_mean [at_mean_arrival mclk1]
set_input_delay {*}$mclk1_mean -max [expr {500 + $port_margin}] [get_ports mc1_ready]
set_input_delay {*}$mclk1_mean -min 0 [get_ports mc1_ready]
set_output_delay {*}$mclk1_mean -max [expr {550 + $port_margin}] [get_ports {mc1_valid mc1_first mc1_last mc1_hdr[*] mc1_data[*]}]
set_output_delay {*}$mclk1_mean -min 0 [get_ports {mc1_valid mc1_first mc1_last mc1_hdr[*] mc1_data[*]}]

# South edge, fclk: AHB-Lite
set fclk_mean [at_mean_arrival fclk]
set south_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set south_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_input_delay {*}$fclk_mean -max [expr {1000 + $port_margin}] $south_inputs
set_input_delay {*}$fclk_mean -min 0 $south_inputs
set_output_delay {*}$fclk_mean -max [expr {1000 + $port_margin}] $south_outputs
set_output_delay {*}$fclk_mean -min 0 $south_outputs

# Scan chains, each on the clock of its flops at half the period
source $here/scan_chains.tcl
foreach clock {lclk mclk0 mclk1 fclk} {
  set mean [at_mean_arrival $clock]
  set half [expr {[get_property [get_clocks $clock] period] / 2}]
  set_input_delay {*}$mean -max $half [get_ports $scan_in($clock)]
  set_input_delay {*}$mean -min 0 [get_ports $scan_in($clock)]
  set_output_delay {*}$mean -max $half [get_ports $scan_out($clock)]
  set_output_delay {*}$mean -min 0 [get_ports $scan_out($clock)]
}

# Resets
# A reset pin has no timing relation to its clock, and the bound on its
# synchronizer in the crossings file is what times it. The zero delay only gives
# the pin its domain's clock, so that the timer counts the path as constrained.
foreach clock {lclk mclk0 mclk1 fclk} {
  set_input_delay {*}[at_mean_arrival $clock] 0 [get_ports ${clock}_rst_n]
}

source $here/pawpaw_fdm.crossings.sdc
