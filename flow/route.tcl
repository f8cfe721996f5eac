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

# Keep other nets' vias out of the access window of each port pin: the layers beside the pin's are
# obstructed over the pin and a short stretch behind it. The abstract opens that window in its
# obstructions, so a wire of another net there would meet the top's wire to the pin.
set tech [ord::get_db_tech]
set die [$block getDieArea]
set depth [expr {round($pin_window_depth * [$block getDbUnitsPerMicron])}]
set side [expr {round($pin_window_side * [$block getDbUnitsPerMicron])}]
set windows 0
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
      if {$x0 <= [$die xMin]} {
        set window [list [$die xMin] [expr {$y0 - $side}] [expr {$x1 + $depth}] [expr {$y1 + $side}]]
      } elseif {$x1 >= [$die xMax]} {
        set window [list [expr {$x0 - $depth}] [expr {$y0 - $side}] [$die xMax] [expr {$y1 + $side}]]
      } elseif {$y0 <= [$die yMin]} {
        set window [list [expr {$x0 - $side}] [$die yMin] [expr {$x1 + $side}] [expr {$y1 + $depth}]]
      } else {
        set window [list [expr {$x0 - $side}] [expr {$y0 - $depth}] [expr {$x1 + $side}] [$die yMax]]
      }
      foreach level [list [expr {[$layer getRoutingLevel] - 1}] [expr {[$layer getRoutingLevel] + 1}]] {
        set neighbour [$tech findRoutingLayer $level]
        if {$neighbour eq "NULL" || [$neighbour getName] ni $pin_window_layers} continue
        odb::dbObstruction_create $block $neighbour {*}$window
        incr windows
      }
    }
  }
}
puts "pin windows: $windows obstructions beside [llength [$block getBTerms]] ports"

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
