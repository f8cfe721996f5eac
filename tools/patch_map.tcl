# Mapping of an ECO patch onto the spare cell types

set out_file [lindex $argv 0]
set source [lindex $argv 1]
set allowed [lrange $argv 2 end]
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM

set_thread_count 1

# Read the RVT cells, the Vt of every spare
foreach group {INVBUF SIMPLE AO OA} {
  read_liberty [glob $lib_dir/asap7sc7p5t_${group}_RVT_SS_nldm_*.lib*]
}

# Bar every cell but the spare types
set_dont_use -quiet {*}
unset_dont_use $allowed

read_rtl -top mauve_rmw_patch $source

# Build for the fewest cells, since each takes a spare
synthesize -goal area
report_cell_usage
write_netlist $out_file
