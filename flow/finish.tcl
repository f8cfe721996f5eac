# Fill, final database, netlist and parasitics

source flow/backend_open.tcl
source flow/clock_arrivals.tcl
open_database $backend_dir/eco/eco.odb
set final_dir $backend_dir/final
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

# Extract once and write it for each corner, since the kit has one set of extraction rules
extract_parasitics -ext_model_file $rc_rules
foreach corner $spef_corners {
  write_spef $final_dir/mauve_rmw_$corner.spef
}
foreach corner {slow fast} {
  read_spef -corner $corner $final_dir/mauve_rmw_$corner.spef
}
write_sdc $final_dir/mauve_rmw.sdc

# Report the final timing, clock tree and cells
report_checks -path_delay max -scenes slow -group_path_count 20 -fields {slew cap fanout} -digits 1 > $final_dir/setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -digits 1 > $final_dir/hold.rpt
report_clock_arrivals clk {slow fast} $final_dir/clock_arrivals.rpt
report_stage "final"
report_cell_mix "final"
