# Metal-only ECO: final database, netlists and parasitics

source flow/backend_open.tcl
source flow/functional_eco/common.tcl
source flow/clock_arrivals.tcl
set final_dir $eco_dir/final
file mkdir $final_dir

# Read the spliced layout, with the SLVT clock buffers' cells
read_lef $clock_lef
read_def $eco_dir/splice/mauve_rmw.def
set block [eco_block]
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# Mark the unused spares and every tie net dont_touch again, as in the start layout
set used {}
set channel [open $eco_dir/spare/edit.txt]
foreach line [split [string trim [read $channel]] \n] {
  if {[lindex $line 0] eq "free"} { dict set used [lindex $line 1] 1 }
}
close $channel
set kept 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name] || [dict exists $used $name]} continue
  if {[string match *_ff_* $name]} continue
  $inst setDoNotTouch 1
  incr kept
}
foreach net [$block getNets] {
  if {[string match spare_*_low [$net getName]]} { $net setDoNotTouch 1 }
}
puts "spares: [dict size $used] used, $kept unused gates and ties kept dont_touch"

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

# Report the final timing, clock tree, chains and cells
report_checks -path_delay max -scenes slow -group_path_count 20 -fields {slew cap fanout} -digits 1 > $final_dir/setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -digits 1 > $final_dir/hold.rpt
report_clock_arrivals clk {slow fast} $final_dir/clock_arrivals.rpt
if {[check_chains $final_dir/chains.txt] > 0} { error "scan chains are not whole" }
report_stage "final"
report_cell_mix "final"
