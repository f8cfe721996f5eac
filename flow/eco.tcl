# Timing repair on the extracted routes

source flow/backend_open.tcl
open_database $backend_dir/route/route.odb
set report_dir $backend_dir/eco
file mkdir $report_dir

set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
unset_dont_use $hold_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

proc extract_corners {} {
  global rc_rules report_dir
  extract_parasitics -ext_model_file $rc_rules
  write_spef $report_dir/extracted.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $report_dir/extracted.spef
  }
}

extract_corners
report_stage "routed"

# Mend the last setup and hold misses, then route what changed. Stop once hold is met and a round
# no longer gains setup slack.
for {set round 1} {$round <= $eco_rounds} {incr round} {
  set setup_before [worst_slack slow max]
  if {$setup_before >= 0 && [worst_slack fast min] >= 0} break
  global_route -start_incremental
  repair_timing -setup -setup_margin 0
  repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $hold_buffer_percent
  buffer_bare_ports
  detailed_placement
  global_route -end_incremental
  detailed_route -droute_end_iter $route_end_iteration -or_seed $route_seed -verbose 1
  puts "eco round $round: [detailed_route_num_drvs] violations"
  extract_corners
  report_stage "eco round $round"
  if {[worst_slack fast min] >= 0 && [worst_slack slow max] < $setup_before + 1.0} break
}

report_checks -path_delay max -scenes slow -group_path_count 20 -fields {slew cap fanout} -digits 1 > $report_dir/setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -digits 1 > $report_dir/hold.rpt
report_cell_mix "eco"
save_stage eco
