# ECO finish: fill, final database, netlists and parasitics

source flow/backend_open.tcl
source flow/functional_eco/common.tcl
source flow/clock_arrivals.tcl
open_database $eco_dir/repair/repair.odb
set final_dir $eco_dir/final
file mkdir $final_dir

set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# Fill every gap in the rows
filler_placement $filler_cells
global_connect
check_placement -verbose

# Write the layout before extraction, which drops the router's patches
write_db $final_dir/mauve_rmw.odb
write_def $final_dir/mauve_rmw.def
write_verilog $final_dir/mauve_rmw.v
write_verilog -include_pwr_gnd $final_dir/mauve_rmw_powered.v

# Extract once and write it for each corner, as the flow does
extract_parasitics -ext_model_file $rc_rules
foreach corner $spef_corners {
  write_spef $final_dir/mauve_rmw_$corner.spef
}
foreach corner {slow fast} {
  read_spef -corner $corner $final_dir/mauve_rmw_$corner.spef
}
write_sdc $final_dir/mauve_rmw.sdc

# Check the clock leaves that took new flip-flops against the clock-path transition limit of the
# constraints (80 ps), since the ECO adds no clock buffer
set leaves {}
set channel [open $eco_dir/edit/clock_scan.txt]
foreach line [split [string trim [read $channel]] \n] {
  if {[regexp { leaf (\S+),} $line -> leaf]} { dict set leaves $leaf 1 }
}
close $channel
set slew_failures 0
foreach leaf [dict keys $leaves] {
  set worst 0.0
  foreach pin [get_pins -of_objects [get_nets $leaf]] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  puts [format "clock leaf %s: %d pins, slowest edge %.1f ps" $leaf [llength [get_pins -of_objects [get_nets $leaf]]] $worst]
  if {$worst > 80.0} { incr slew_failures }
}
if {$slew_failures} { error "$slew_failures clock leaves over the clock-path transition limit" }

# Report the final timing, clock tree, chains and cells
report_checks -path_delay max -scenes slow -group_path_count 20 -fields {slew cap fanout} -digits 1 > $final_dir/setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -digits 1 > $final_dir/hold.rpt
report_clock_arrivals clk {slow fast} $final_dir/clock_arrivals.rpt
if {[check_chains $final_dir/chains.txt] > 0} { error "scan chains are not whole" }
report_stage "final"
report_cell_mix "final"
