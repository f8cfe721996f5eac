# Synthesis of mauve_rmw

set out_dir [lindex $argv 0]
set sources [lrange $argv 1 end]
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM

set_thread_count 8

# Read slow-corner cells, LVT first so that flip-flops come out in LVT
foreach vt {LVT RVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}

# Read the SRAMs last
foreach macro {fakeram7_64x256 fakeram7_256x32 fakeram7_128x64} {
  read_liberty $lib_dir/$macro.lib
}

# Keep flip-flops to DFFHQN, which has a scan twin, and leave scan cells and small drives to layout
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DFFASRHQN* DHLx* DLLx*}

# Keep every register by its name and polarity
set_reset_inputs {rst_n hresetn}
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Fix every value that the language leaves open when the design is read, so that the word-level
# reference below and the netlist agree on them
read_rtl -top mauve_rmw -undefined fixed {*}$sources
read_sdc -read_dir /opt/signoff constraints/mauve_rmw_func.sdc

# Keep the inner stages and the flat word-level reference for the equivalence check
synthesize -stages $out_dir/stages -words $out_dir/words.v

report_results
report_cell_usage > $out_dir/cell_usage.txt
report_design_area > $out_dir/area.txt
write_netlist $out_dir/mauve_rmw.v
