# Timing repair on the extracted routes

source flow/backend_open.tcl
source flow/clock_arrivals.tcl
source tools/backend_hooks.tcl
open_database $backend_dir/route/route.odb
set report_dir $backend_dir/eco
file mkdir $report_dir

set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
unset_dont_use $hold_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

proc extract_corners {} {
  global rc_rules report_dir
  extract_parasitics -ext_model_file $rc_rules
  write_spef $report_dir/extracted.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $report_dir/extracted.spef
  }
}

extract_corners
report_stage "routed"
report_clock_arrivals clk {slow fast} $report_dir/clock_arrivals_routed.rpt

# Trim the SRAM clock pins that routing moved near an edge of the window or out of it. Routing speeds the
# tree's branches up unevenly, so a lead set before routing can drift by 10 ps or more. The buffer that
# drives each such pin is resized to bring its lead at the slow corner nearest the middle, with the lead at
# the fast corner inside the window and the edge at the pin and at the buffer's output under the slew that
# the tree stage allows, and its wires are routed again.
proc routed_lead {inst corner} {
  set drivers [sram_driver_clock_pins $inst clk]
  set first [tcl::mathfunc::min {*}[lmap pin $drivers { late_clock_arrival $pin clk $corner }]]
  expr {$first - [late_clock_arrival [sram_clock_pin $inst] clk $corner]}
}

# Worst transition at the SRAM's clock pin and at the output of its driver
proc pin_slew {inst driver} {
  set pins [list [sram_clock_pin $inst] [get_pins [get_full_name [get_cells [$driver getName]]]/Y]]
  tcl::mathfunc::max {*}[lmap pin $pins { get_property $pin slew_max }]
}

# The buffer that drives the SRAM's clock pin and nothing else
proc pin_driver {inst} {
  set net [[$inst findITerm clk] getNet]
  if {[llength [$net getITerms]] != 2} { return "" }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

set trims {}
foreach inst [sram_instances] {
  set lead [routed_lead $inst slow]
  if {abs($lead - $macro_clock_lead) <= $macro_clock_routed_tolerance} continue
  set driver [pin_driver $inst]
  if {$driver eq "" || ![string match BUFx* [[$driver getMaster] getName]]} {
    puts "[$inst getName]: lead $lead ps, no buffer of its own to trim"
    continue
  }
  set original [[$driver getMaster] getName]
  set best_size $original
  set best_miss [expr {abs($lead - $macro_clock_lead)}]
  foreach size $macro_clock_sizes {
    $driver swapMaster [[ord::get_db] findMaster $size]
    set slow_lead [routed_lead $inst slow]
    set fast_lead [routed_lead $inst fast]
    if {$fast_lead < 0 || $fast_lead > 2 * $macro_clock_lead} continue
    if {[pin_slew $inst $driver] > $macro_clock_max_slew} continue
    set miss [expr {abs($slow_lead - $macro_clock_lead)}]
    if {$miss < $best_miss} { set best_size $size; set best_miss $miss }
  }
  $driver swapMaster [[ord::get_db] findMaster $original]
  puts [format "%s: routed lead %.1f ps, %s from %s to %s, %.1f ps from the middle" [$inst getName] $lead \
    [$driver getName] $original $best_size $best_miss]
  if {$best_size ne $original} { lappend trims $driver $best_size }
}
set trimmed [dict keys $trims]
if {[llength $trimmed]} {
  global_route -start_incremental
  dict for {driver size} $trims { $driver swapMaster [[ord::get_db] findMaster $size] }
  detailed_placement
  global_route -end_incremental
  detailed_route -droute_end_iter $route_end_iteration -or_seed $route_seed -verbose 1
  puts "sram trim: [llength $trimmed] buffers resized, [detailed_route_num_drvs] violations"
  extract_corners
  report_stage "sram trim"
  foreach inst [sram_instances] {
    set driver [pin_driver $inst]
    if {$driver in $trimmed} {
      puts [format "%s: routed and trimmed, lead %.1f ps, transition %.1f ps" [$inst getName] \
        [routed_lead $inst slow] [pin_slew $inst $driver]]
    }
  }
} else {
  puts "sram trim: no buffer resized"
}
report_clock_arrivals clk {slow fast} $report_dir/clock_arrivals_trimmed.rpt

# Mend the last setup misses and the hold ends under the margin, then route what changed. Stop once hold
# meets the margin and a round no longer gains setup slack.
for {set round 1} {$round <= $eco_rounds} {incr round} {
  set setup_before [worst_slack slow max]
  if {$setup_before >= 0 && [worst_slack fast min] >= $eco_hold_margin} break
  global_route -start_incremental
  repair_timing -setup -setup_margin 0
  repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $hold_buffer_percent {*}[routed_hold_args]
  buffer_bare_ports
  detailed_placement
  global_route -end_incremental
  detailed_route -droute_end_iter $route_end_iteration -or_seed $route_seed -verbose 1
  puts "eco round $round: [detailed_route_num_drvs] violations"
  extract_corners
  report_stage "eco round $round"
  if {[worst_slack fast min] >= $eco_hold_margin && [worst_slack slow max] < $setup_before + 1.0} break
}

report_checks -path_delay max -scenes slow -group_path_count 20 -fields {slew cap fanout} -digits 1 > $report_dir/setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -digits 1 > $report_dir/hold.rpt
report_cell_mix "eco"
save_stage eco
