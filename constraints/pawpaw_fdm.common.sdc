# Shared by both modes; sourced after the clocks and the test mode are set

# Clock uncertainty
set_clock_uncertainty -setup 30 [get_clocks {lclk mclk0 mclk1}]
set_clock_uncertainty -setup 75 [get_clocks fclk]
set_clock_uncertainty -hold 10 [get_clocks {lclk mclk0 mclk1 fclk}]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The register files have a typical view only, so their arcs get twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64}]

# Port drive and load
# The block's timing views are written without the driving cell, since a
# timing model would count it into every arc and the top has its own drivers.
if {![info exists ::timing_view] || !$::timing_view} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]
