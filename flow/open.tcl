# Stage entry and exit

source flow/config.tcl
set_thread_count $thread_count
set flow_dir $::env(FLOW_DIR)

read_lef $tech_lef
foreach lef [concat $cell_lefs $sram_lefs] { read_lef $lef }
foreach lib $slow_libs { read_liberty $lib }

proc open_stage {stage} {
  global flow_dir signal_layers clock_layers
  read_db $flow_dir/$stage/$stage.odb
  read_constraints
  set_routing_layers -signal $signal_layers -clock $clock_layers
}

proc open_netlist {netlist} {
  read_verilog $netlist
  link_design mauve_rmw
  read_constraints
}

# Constraints, wire values and the cells that repair may use. The platform gives M8 and M9 no resistance,
# so they take the extraction rules' values.
proc read_constraints {} {
  global layout_sdc platform_dir dont_use_cells
  read_sdc $layout_sdc
  source $platform_dir/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  set_dont_use $dont_use_cells
}

proc save_stage {stage} {
  global flow_dir
  file mkdir $flow_dir/$stage
  write_db $flow_dir/$stage/$stage.odb
  write_def $flow_dir/$stage/$stage.def
  puts "saved $stage"
}
