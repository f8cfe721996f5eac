# ECO repair: setup, hold and slew on the touched paths

source flow/backend_open.tcl
source flow/functional_eco/common.tcl
source tools/eco_hooks.tcl
open_database $eco_dir/route/route.odb
set report_dir $eco_dir/repair
file mkdir $report_dir
set block [eco_block]

set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
unset_dont_use $hold_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

foreach corner {slow fast} {
  read_spef -corner $corner $eco_dir/route/extracted.spef
}
report_stage "eco routed"

# Note each cell's master and place and each net's pins, to find what a repair round changed
proc layout_state {} {
  set cells {}
  foreach inst [[eco_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  set nets {}
  foreach net [[eco_block] getNets] {
    if {[$net isSpecial]} continue
    set pins [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
    dict set nets [$net getName] [lsort $pins]
  }
  list $cells $nets
}

# Repair the misses, legalize only the new and resized cells, and route the nets whose pins changed or moved.
# The flow's margins for a routed database apply: setup to 0 and hold to the eco margin.
for {set round 1} {$round <= $eco_rounds} {incr round} {
  set setup_before [worst_slack slow max]
  if {$setup_before >= 0 && [worst_slack fast min] >= 0} break
  lassign [layout_state] cells_before nets_before
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin 0 {*}[eco_setup_args]
  repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $hold_buffer_percent {*}[eco_hold_args]
  buffer_bare_ports

  set movable {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name] || [lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} {
      dict set movable $name $inst
    }
  }
  legalize $movable

  # Destroy the wires of the nets that changed, before the incremental route closes
  lassign [layout_state] cells_after nets_after
  set changed {}
  dict for {name pins} $nets_after {
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} { dict set changed $name 1 }
  }
  dict for {name state} $cells_after {
    if {[dict exists $cells_before $name] && [lrange [dict get $cells_before $name] 1 2] eq [lrange $state 1 2]} continue
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { dict set changed [$net getName] 1 }
    }
  }
  foreach name [dict keys $changed] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  puts "repair round $round: [dict size $movable] cells new or resized, [dict size $changed] nets to route again"
  global_route -end_incremental -congestion_report_file $report_dir/congestion_$round.rpt
  detailed_route -output_drc $report_dir/drc.rpt -droute_end_iter $route_end_iteration -or_seed $route_seed -verbose 1
  puts "repair round $round: [detailed_route_num_drvs] violations"
  extract_and_report "repair round $round" $report_dir/extracted.spef
  if {[worst_slack fast min] >= 0 && [worst_slack slow max] < $setup_before + 1.0} break
}
check_antennas -report_file $report_dir/antenna.rpt

report_checks -path_delay max -scenes slow -group_path_count 20 -fields {slew cap fanout} -digits 1 > $report_dir/setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -digits 1 > $report_dir/hold.rpt
report_cell_mix "repair"
save_stage repair
