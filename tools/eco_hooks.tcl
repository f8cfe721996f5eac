# Router hooks for the ECO stages

# laypnr's repair_timing moves cells along late paths and pads hold ends that already meet the margin. An ECO
# keeps the cells it did not touch in place and mends only the ends that miss.
proc eco_setup_args {} {
  list -skip_cell_moves
}

proc eco_hold_args {} {
  list -skip_cell_moves -hold_missed_only
}
