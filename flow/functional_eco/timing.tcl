# Worst slack of a final database in one mode, on the flow's parasitics

source flow/backend_open.tcl
source flow/functional_eco/common.tcl
set label $::env(TIMING_LABEL)
read_db $::env(TIMING_DB)
if {[[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL] eq "NULL"} { read_lef $clock_lef }

# Read the mode's constraints behind the built tree, and the parasitics of the slow and fast corners
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner [file dirname $::env(TIMING_DB)]/mauve_rmw_$corner.spef
}

# Print the worst slacks and the chains
set report $::env(TIMING_REPORT)
set channel [open $report w]
puts $channel [format "%s setup %.1f ps (slow) hold %.1f ps (fast)" $label [worst_slack slow max] [worst_slack fast min]]
close $channel
report_checks -path_delay max -scenes slow -digits 1 > [file rootname $report]_setup.rpt
report_checks -path_delay min -scenes fast -digits 1 > [file rootname $report]_hold.rpt
if {[info exists ::env(TIMING_CHAINS)]} { check_chains $::env(TIMING_CHAINS) }
puts [read [set channel [open $report]]][close $channel]
