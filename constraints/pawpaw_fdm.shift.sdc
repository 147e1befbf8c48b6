# Pawpaw-FDM, scan shift mode

# Clocks
# Every clock shifts at 100 MHz.
create_clock -name lclk -period 10000 [get_ports lclk]
create_clock -name mclk0 -period 10000 [get_ports mclk0]
create_clock -name mclk1 -period 10000 [get_ports mclk1]
create_clock -name fclk -period 10000 [get_ports fclk]

# Test mode
# Scan shift is on, so the flops load from their scan inputs and the region gates
# pass the clock through their test enable.
set_case_analysis 1 [get_ports scan_en]

set here [file dirname [info script]]
source $here/pawpaw_fdm.common.sdc
source /opt/signoff/sdc.tcl

# Every port at half the period of its clock
set lclk_mean [at_mean_arrival lclk]
set_input_delay {*}$lclk_mean -max 5000 [get_ports {link_rx_valid link_rx_first link_rx_data[*] io_ready cache_*_ready}]
set_input_delay {*}$lclk_mean -min 0 [get_ports {link_rx_valid link_rx_first link_rx_data[*] io_ready cache_*_ready}]
set_output_delay {*}$lclk_mean -max 5000 [get_ports {link_rx_ready link_crd_* io_valid io_first io_last io_data[*] cache_*_valid cache_data_first cache_data_last cache_*_hdr[*] cache_data[*]}]
set_output_delay {*}$lclk_mean -min 0 [get_ports {link_rx_ready link_crd_* io_valid io_first io_last io_data[*] cache_*_valid cache_data_first cache_data_last cache_*_hdr[*] cache_data[*]}]

set mclk0_mean [at_mean_arrival mclk0]
set_input_delay {*}$mclk0_mean -max 5000 [get_ports mc0_ready]
set_input_delay {*}$mclk0_mean -min 0 [get_ports mc0_ready]
set_output_delay {*}$mclk0_mean -max 5000 [get_ports {mc0_valid mc0_first mc0_last mc0_hdr[*] mc0_data[*]}]
set_output_delay {*}$mclk0_mean -min 0 [get_ports {mc0_valid mc0_first mc0_last mc0_hdr[*] mc0_data[*]}]

set mclk1_mean [at_mean_arrival mclk1]
set_input_delay {*}$mclk1_mean -max 5000 [get_ports mc1_ready]
set_input_delay {*}$mclk1_mean -min 0 [get_ports mc1_ready]
set_output_delay {*}$mclk1_mean -max 5000 [get_ports {mc1_valid mc1_first mc1_last mc1_hdr[*] mc1_data[*]}]
set_output_delay {*}$mclk1_mean -min 0 [get_ports {mc1_valid mc1_first mc1_last mc1_hdr[*] mc1_data[*]}]

set fclk_mean [at_mean_arrival fclk]
set_input_delay {*}$fclk_mean -max 5000 [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set_input_delay {*}$fclk_mean -min 0 [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set_output_delay {*}$fclk_mean -max 5000 [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_output_delay {*}$fclk_mean -min 0 [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]

# Scan chains, each on the clock of its flops
source $here/scan_chains.tcl
foreach clock {lclk mclk0 mclk1 fclk} {
  set mean [at_mean_arrival $clock]
  set_input_delay {*}$mean -max 5000 [get_ports $scan_in($clock)]
  set_input_delay {*}$mean -min 0 [get_ports $scan_in($clock)]
  set_output_delay {*}$mean -max 5000 [get_ports $scan_out($clock)]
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
