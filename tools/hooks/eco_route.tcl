# Markers and loose wire ends left by the router on the change's nets
finish_route
set wiring_faults [check_wiring]
if {$wiring_faults} {
  fail "$wiring_faults wiring faults after the change's route"
}
