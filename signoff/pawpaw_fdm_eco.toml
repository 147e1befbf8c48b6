include = ["signoff/pawpaw_fdm.limits.toml", "$bumps"]
name = "pawpaw_fdm_eco"
design = "build/eco/src/design.json"

[vars]
layout = "build/eco/layout"
bumps = "signoff/pawpaw_fdm.nobumps.toml"

# The patched RTL synthesized by release 1.2's script is the reference for
# equivalence. The layout is release 1.2's with the change in metal.
[files]
synth = "build/eco/synth/pawpaw_fdm.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

# Release 1.2's own goals
[[goal]]
figure = "synth_cells"
max = 60000

[[goal]]
figure = "die_area_um2"
max = 24600

# A metal-only change on the spare cells
[frozen]
start = "build/layout/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["M6", "M7", "M8", "M9", "V5", "V6", "V7", "V8"]
reason = "release 1.3 changes only M1 to M5 and V1 to V4 of release 1.2, which is taken as taped out"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# Every net that the change touches, and no other: 28 new nets, 21 tapped
# nets and 8 that lose a pin (two read data nets, six groups' ties)
[[goal]]
figure = "nets_rerouted"
min = 57
max = 57

# Power from the workload run's measured window
[power]
from_ns = "workload_from_ns"
to_ns = "workload_to_ns"

[[mode]]
name = "func"
sdc = ["constraints/pawpaw_fdm.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pawpaw_fdm.shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["rtl/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["rtl/macros/fakeregfile_64x64.v"]

# Crossings
# Shift mode only moves the stitched chains, each within one domain, so it needs
# no entry of its own.
[[crossing]]
scheme = "reset"
from = ["lclk_rst_n", "mclk0_rst_n", "mclk1_rst_n", "fclk_rst_n"]
modes = ["func"]
reason = "each reset pin is asynchronous and enters its own domain through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_queue*.u_write.write_gray*", "u_queue*.u_read.read_gray*"]
reason = "Gray-coded queue pointers, which advance by at most one entry a cycle"

[[crossing]]
scheme = "synchroniser"
from = ["u_queue*.u_write.u_flush.flush_*", "u_queue*.u_read.u_flush.flush_*"]
reason = "four-phase flush handshake between the two sides of a queue"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.reg_req*", "u_reg_bank.reg_ack*"]
reason = "request and acknowledge of a register access between fclk and lclk"

[[crossing]]
scheme = "synchroniser"
from = ["u_lclk_reset.u_sync.stage2*", "u_mclk0_reset.u_sync.stage2*", "u_mclk1_reset.u_sync.stage2*"]
to = ["u_regs.*"]
reason = "in-reset flags of lclk, mclk0 and mclk1, read by the register slave on fclk"

[[crossing]]
scheme = "qualified"
from = ["u_regs.reg_addr*", "u_regs.reg_write*", "u_regs.reg_wdata*", "u_reg_bank.reg_rdata*", "u_reg_bank.reg_error*"]
reason = "register address, data and outcome, held stable while the request or acknowledge is in flight"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "NONSEQ and SEQ both start a transfer and IDLE and BUSY both start none, so the slave reads only bit 1 of HTRANS"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
