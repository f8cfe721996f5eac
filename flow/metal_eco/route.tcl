# Metal-only ECO: the changed nets routed among held wires

source flow/config.tcl
source flow/backend_config.tcl
set_thread_count $::env(THREADS)
set eco_dir $::env(ECO_DIR)
set report_dir $eco_dir/route
file mkdir $report_dir

# Every net but the changed ones is a special net here, so the router keeps its shapes as they are
read_lef $tech_lef
foreach lef [concat $cell_lefs $clock_lef $sram_lefs] { read_lef $lef }
read_def $report_dir/held.def
set block [ord::get_db_block]
set to_route 0
foreach net [$block getNets] {
  if {![$net isSpecial]} { incr to_route }
}
puts "nets to route: $to_route"

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations $route_congestion_iterations -congestion_report_file $report_dir/congestion.rpt -verbose

detailed_route -output_drc $report_dir/drc.rpt -droute_end_iter $route_end_iteration -or_seed $route_seed -verbose 1
puts "detailed route: [detailed_route_num_drvs] violations"
write_def $report_dir/routed.def
