# ECO route: the touched nets only

source flow/backend_open.tcl
source flow/functional_eco/common.tcl
open_database $eco_dir/edit/edit.odb
set report_dir $eco_dir/route
file mkdir $report_dir
set block [eco_block]

set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

# Take the wires off every net whose pins changed or moved, inside an incremental global route, so that
# only those nets get new guides and the rest keep their wires
set channel [open $eco_dir/edit/touched_nets.txt]
set touched [split [string trim [read $channel]] \n]
close $channel
global_route -start_incremental
set destroyed 0
foreach name $touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "touched net $name is not in the database" }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "wires destroyed: $destroyed of [llength $touched] touched nets"
global_route -end_incremental -congestion_report_file $report_dir/congestion.rpt

# Route in detail, then check antennas
detailed_route -output_drc $report_dir/drc.rpt -droute_end_iter $route_end_iteration -or_seed $route_seed -verbose 1
puts "detailed route: [detailed_route_num_drvs] violations"
check_antennas -report_file $report_dir/antenna.rpt

extract_and_report "eco routed" $report_dir/extracted.spef
save_stage route
