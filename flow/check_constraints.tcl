# Constraint check

source flow/open.tcl
read_db $flow_dir/place/place.odb
set sdc $::env(MODE_SDC)

# Count queries that match nothing while the mode's constraints are read
set ::unmatched 0
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query checked_$query
  proc $query {args} [format {
    set found [checked_%1$s {*}$args]
    if {[llength $found] == 0} {
      incr ::unmatched
      puts "matches nothing: %1$s $args"
    }
    return $found
  } $query]
}
read_sdc $sdc
source $platform_dir/setRC.tcl

# List unconstrained endpoints, missing port delays, unclocked registers and loops
set report $flow_dir/checks/[file rootname [file tail $sdc]].check_setup.txt
file mkdir [file dirname $report]
check_setup -verbose -unconstrained_endpoints > $report
set findings [string trim [read [set channel [open $report]]][close $channel]]
puts $findings

# Report placed setup slack in this mode, before the clock tree
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1

if {$::unmatched > 0 || $findings ne ""} {
  error "constraint check failed for $sdc: $::unmatched queries match nothing, check_setup [expr {$findings eq "" ? "clean" : "not clean"}]"
}
puts "constraint check passed for $sdc"
