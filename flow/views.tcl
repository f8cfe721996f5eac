# Hand-off views

source flow/config.tcl
source flow/backend_config.tcl
set_thread_count $::env(THREADS)
set final_dir $::env(BACKEND_DIR)/final
set view_dir $::env(BACKEND_DIR)/views
set view $::env(VIEW)
file mkdir $view_dir

read_lef $tech_lef
foreach lef [concat $cell_lefs $sram_lefs] { read_lef $lef }

# Load one corner alone, since a session with several gives the fast view the slow clock-to-output
set corner_libs [dict create slow $slow_libs fast $fast_libs typical $typical_libs abstract $slow_libs]
foreach lib [dict get $corner_libs $view] { read_liberty $lib }
read_db $final_dir/mauve_rmw.odb
if {[[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL] eq "NULL"} {
  read_lef $clock_lef
}

set ::clock_tree_built 1
read_sdc $handoff_sdc
set_propagated_clock [all_clocks]
read_spef $final_dir/mauve_rmw_[expr {$view eq "abstract" ? "slow" : $view}].spef

if {$view eq "abstract"} {
  # Abstract, netlist, parasitics and constraints
  write_abstract_lef $view_dir/mauve_rmw.lef
  write_verilog $view_dir/mauve_rmw.v
  foreach corner $spef_corners {
    file copy -force $final_dir/mauve_rmw_$corner.spef $view_dir/mauve_rmw_$corner.spef
  }
  write_sdc $view_dir/mauve_rmw.sdc
} else {
  # Drop the port drivers, which the model would otherwise count into every arc
  set_drive 0 [all_inputs]
  write_timing_model -library_name mauve_rmw_$view $view_dir/mauve_rmw_$view.lib
}
puts "views: $view written"
