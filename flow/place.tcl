# Detailed placement

source flow/open.tcl
open_stage scan_stitch

detailed_placement
optimize_mirroring

# Size and buffer the last long paths on placement wires
# Cones are neither rebuilt nor cloned, so the placed netlist stays close to the synthesized one for the
# equivalence proof.
estimate_parasitics -placement
repair_timing -setup -setup_margin $place_setup_margin -skip_pin_swap -skip_gate_cloning
detailed_placement
check_placement -verbose

# Report placed timing at the slow corner, before the clock tree
estimate_parasitics -placement
set report_dir $flow_dir/place
file mkdir $report_dir
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $report_dir/setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $report_dir/hold.rpt
report_worst_slack -max -digits 1
report_tns -digits 1
report_design_area

save_stage place
write_verilog $flow_dir/place/mauve_rmw.v
