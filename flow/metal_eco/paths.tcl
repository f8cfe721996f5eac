# Metal-only ECO: setup and hold of the patch's paths

source flow/backend_open.tcl
source flow/functional_eco/common.tcl
read_db $::env(TIMING_DB)
if {[[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL] eq "NULL"} { read_lef $clock_lef }
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner [file dirname $::env(TIMING_DB)]/mauve_rmw_$corner.spef
}

proc worst_slack_through {pin corner side} {
  set worst 1e9
  foreach path [find_timing_paths -through [get_pins $pin] -scenes $corner -path_delay $side] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

proc worst_slack_through_port {port corner side} {
  set worst 1e9
  foreach path [find_timing_paths -from [get_ports $port] -scenes $corner -path_delay $side] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

# Each endpoint of the patch: worst setup at the slow corner and hold at the fast one, through its pin
set channel [open $::env(TIMING_ENDPOINTS)]
set endpoints [split [string trim [read $channel]] \n]
close $channel
set report [open $::env(TIMING_REPORT) w]
set details [file rootname $::env(TIMING_REPORT)]_paths.rpt
file delete $details
foreach line $endpoints {
  lassign $line label pin
  # A rerouted existing net is timed through its driver, which covers every load it feeds
  if {$label eq "net"} {
    set drivers [get_pins -quiet -of_objects [get_nets $pin] -filter "direction == output"]
    if {[llength $drivers] == 0} {
      set ports [get_ports -quiet $pin]
      if {[llength $ports] == 0} { error "rerouted net $pin has no driver" }
      set pin [get_full_name $ports]
      puts $report [format "%-12s %-58s setup %8.1f ps  hold %8.1f ps" $label $pin \
        [worst_slack_through_port $pin slow max] [worst_slack_through_port $pin fast min]]
      continue
    }
    set pin [get_full_name [lindex $drivers 0]]
  }
  puts $report [format "%-12s %-58s setup %8.1f ps  hold %8.1f ps" $label $pin \
    [worst_slack_through $pin slow max] [worst_slack_through $pin fast min]]
  report_checks -through [get_pins $pin] -path_delay max -scenes slow -digits 1 >> $details
  report_checks -through [get_pins $pin] -path_delay min -scenes fast -digits 1 >> $details
}
close $report
puts [read [set channel [open $::env(TIMING_REPORT)]]][close $channel]
