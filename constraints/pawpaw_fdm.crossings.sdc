# Clock-domain crossings and asynchronous inputs, shared by both modes
#
# The patterns rest on the unit instance names and on the first flop of fdm_sync
# being named stage1. A renamed register leaves a bound that matches nothing,
# which sign-off fails. Each bound is one lclk period, which keeps the bits of a
# Gray pointer within a period of each other.

# Reset pins
# Each reset pin is asynchronous and enters its own domain through a synchronizer.
set_max_delay 900 -ignore_clock_latency -from [get_ports *_rst_n] -to [get_pins u_*_reset.u_sync.stage1*/D]
# An asynchronous pin has no hold relation to any clock.
set_false_path -hold -from [get_ports *_rst_n] -to [get_pins u_*_reset.u_sync.stage1*/D]

# Channel queue 0, lclk to mclk0
# The Gray write pointer and the flush handshake cross through synchronizers.
set_max_delay 900 -ignore_clock_latency -from [get_clocks lclk] -to [get_pins u_queue0.u_read.u_*_sync.stage1*/D]
# lclk and mclk0 are unrelated, so these paths have no hold relation.
set_false_path -hold -from [get_clocks lclk] -to [get_pins u_queue0.u_read.u_*_sync.stage1*/D]

# Channel queue 0, mclk0 to lclk
# The Gray read pointer and the flush handshake cross through synchronizers.
set_max_delay 900 -ignore_clock_latency -from [get_clocks mclk0] -to [get_pins u_queue0.u_write.u_*_sync.stage1*/D]
# mclk0 and lclk are unrelated, so these paths have no hold relation.
set_false_path -hold -from [get_clocks mclk0] -to [get_pins u_queue0.u_write.u_*_sync.stage1*/D]

# Channel queue 1, lclk to mclk1
# The Gray write pointer and the flush handshake cross through synchronizers.
set_max_delay 900 -ignore_clock_latency -from [get_clocks lclk] -to [get_pins u_queue1.u_read.u_*_sync.stage1*/D]
# lclk and mclk1 are unrelated, so these paths have no hold relation.
set_false_path -hold -from [get_clocks lclk] -to [get_pins u_queue1.u_read.u_*_sync.stage1*/D]

# Channel queue 1, mclk1 to lclk
# The Gray read pointer and the flush handshake cross through synchronizers.
set_max_delay 900 -ignore_clock_latency -from [get_clocks mclk1] -to [get_pins u_queue1.u_write.u_*_sync.stage1*/D]
# mclk1 and lclk are unrelated, so these paths have no hold relation.
set_false_path -hold -from [get_clocks mclk1] -to [get_pins u_queue1.u_write.u_*_sync.stage1*/D]

# Register access, fclk to lclk
# The request crosses through a synchronizer.
set_max_delay 900 -ignore_clock_latency -from [get_clocks fclk] -to [get_pins u_reg_bank.*.stage1*/D]
# fclk and lclk are unrelated, so these paths have no hold relation.
set_false_path -hold -from [get_clocks fclk] -to [get_pins u_reg_bank.*.stage1*/D]
# Address, direction and write data stay unchanged from before the request rises
# until after the acknowledge is seen, so lclk samples them only when stable.
set_max_delay 900 -ignore_clock_latency -from [get_cells {u_regs.reg_addr* u_regs.reg_write* u_regs.reg_wdata*}] -to [get_clocks lclk]
# The held request data has no hold relation to lclk.
set_false_path -hold -from [get_cells {u_regs.reg_addr* u_regs.reg_write* u_regs.reg_wdata*}] -to [get_clocks lclk]

# Register access and reset flags, lclk, mclk0 and mclk1 to fclk
# The acknowledge and the synchronized resets of the other domains cross
# through synchronizers.
set_max_delay 900 -ignore_clock_latency -from [get_clocks {lclk mclk0 mclk1}] -to [get_pins u_regs.*.stage1*/D]
# None of these clocks is related to fclk, so there is no hold relation.
set_false_path -hold -from [get_clocks {lclk mclk0 mclk1}] -to [get_pins u_regs.*.stage1*/D]
# Read data and outcome are loaded with the acknowledge and stay unchanged until
# the next request, which fclk raises only after it has taken them.
set_max_delay 900 -ignore_clock_latency -from [get_cells {u_reg_bank.reg_rdata* u_reg_bank.reg_error*}] -to [get_clocks fclk]
# The held read data has no hold relation to fclk.
set_false_path -hold -from [get_cells {u_reg_bank.reg_rdata* u_reg_bank.reg_error*}] -to [get_clocks fclk]
