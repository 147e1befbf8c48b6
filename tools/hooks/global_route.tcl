# Hold on the global routes: only the ends that miss the margin. The router
# would otherwise pad every end that meets hold narrowly, up to 0.6% of the
# area, while the repair on extracted wires after routing keeps a margin of
# its own.
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -hold_missed_only
set_dont_use $hold_cells
set hold_repaired 1
