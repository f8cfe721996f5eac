# Global route, antennas and detailed route

source flow/backend_open.tcl
open_database $backend_dir/cts/cts.odb
set report_dir $backend_dir/route
file mkdir $report_dir

set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
unset_dont_use $hold_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# Stop here if an SRAM's pins miss the M4 tracks, since detailed routing then finds no way into them
set block [ord::get_db_block]
set m4_tracks {}
foreach y [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridY] { dict set m4_tracks $y 1 }
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin_box [[$inst findITerm clk] getBBox]
  if {![dict exists $m4_tracks [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]} {
    error "[$inst getName]: pins off the M4 tracks, so the SRAM must move onto the track grid"
  }
}

# Route globally, with room kept on the lower layers for pin access
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations $route_congestion_iterations -congestion_report_file $report_dir/congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage "global route"

# Repair on the routes' wires and route the changes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
buffer_bare_ports
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/congestion_repaired.rpt
estimate_parasitics -global_routing
report_checks -path_delay max -scenes slow -group_path_count 20 -fields {slew cap fanout} -digits 1 > $report_dir/setup_global.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -digits 1 > $report_dir/hold_global.rpt
report_stage "global route repaired"
report_cell_mix "global route repaired"
save_stage global_route

# Check antennas on the global routes
check_antennas -report_file $report_dir/antenna_global.rpt

# Route in detail
detailed_route -output_drc $report_dir/drc.rpt -droute_end_iter $route_end_iteration -or_seed $route_seed -verbose 1
check_antennas -report_file $report_dir/antenna.rpt
puts "detailed route: [detailed_route_num_drvs] violations"

save_stage route
