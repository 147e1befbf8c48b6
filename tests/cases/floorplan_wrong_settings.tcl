# Deliberately wrong layout settings: signals routed onto M8, which carries only
# the power mesh. checks/floorplan.tcl must fail on them.
source flow/settings.tcl
set signal_layers M2-M8
