# Markers and loose wire ends left by the router
finish_route
set wiring_faults [check_wiring]
if {$wiring_faults} {
  fail "$wiring_faults wiring faults after routing"
}
