# Clock tree and timing repair

source flow/backend_open.tcl
source flow/clock_arrivals.tcl
source tools/backend_hooks.tcl
open_database $::env(PLACE_DB)
set report_dir $backend_dir/cts
file mkdir $report_dir

set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# Buffer the ports that meet logic gates directly
buffer_bare_ports

# Give each SRAM clock pin a short chain of buffers of its own beside the pin. Left alone, the tree builder
# gives the SRAMs a macro tree that reaches them long before their flip-flops, and thousands of inputs then
# need hold repair. Behind the chain each SRAM is balanced as a branch of the register tree, and bypassing
# part of the chain after the build moves the pin ahead of its flip-flops.
set dbu [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster $macro_clock_buffer]
set index 0
foreach inst [sram_instances] {
  set clock_pin [$inst findITerm clk]
  set clock_net [$clock_pin getNet]
  $clock_pin disconnect
  set pin_box [$clock_pin getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set box [$inst getBBox]
  if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
    set x [expr {[$box xMin] - 4 * $dbu}]
  } else {
    set x [expr {[$box xMax] + 2 * $dbu}]
  }
  for {set stage 0} {$stage < $macro_clock_stages} {incr stage} {
    set buffer [odb::dbInst_create $block $buffer_master sram_clock_buffer_${index}_$stage]
    set net [odb::dbNet_create $block sram_clock_${index}_$stage]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $clock_net
    [$buffer findITerm Y] connect $net
    $buffer setLocation $x $pin_y
    $buffer setPlacementStatus PLACED
    set clock_net $net
  }
  $clock_pin connect $clock_net
  incr index
}
detailed_placement

# Swap the clock gates for the strongest one. Each gate drives a branch of about 65 flip-flops, and the weak
# gate of the netlist costs the whole tree a level.
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst swapMaster [[ord::get_db] findMaster $clock_gate_cell]
  }
}

# Build the register tree, priced with the trunk layer's wire
set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_size $clock_leaf_size -sink_clustering_max_diameter $clock_leaf_diameter \
  {*}[tree_limits $clock_max_skew $clock_max_slew]
report_cts -out_file $report_dir/tree.rpt

# Time the tree and move the port budgets onto it
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Trim each SRAM against the flip-flops that drive it. The buffers between its pin and the register tree
# stand beside the pin, each driving the next alone, so bypassing some of them or resizing the last moves
# the pin in steps, while the tree nets change only by the difference in one buffer's input load. The lead is read as it is judged, on the late
# arrival at the slow corner, and the choice nearest the middle of the window is kept, so that routing has
# room on both sides. The fast corner's lead must only stay inside the window.
proc sram_chain {inst} {
  set chain {}
  set net [[$inst findITerm clk] getNet]
  while {[llength [$net getITerms]] == 2} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![string match BUFx* [[$driver getMaster] getName]]} break
    lappend chain $driver
    set net [[$driver findITerm A] getNet]
  }
  return $chain
}

# Score a choice: a corner whose lead leaves the window counts far more than the slow lead's distance from the
# middle
proc sram_lead_miss {inst first} {
  global macro_clock_lead macro_clock_max_slew
  estimate_parasitics -placement
  set outside 0
  set miss 0.0

  # Refuse a driver whose edge at the pin, estimated before routing, leaves no margin under the clock-path limit
  set pin [sram_clock_pin $inst]
  foreach slew_pin [concat $pin [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]] {
    if {[get_property $slew_pin slew_max] > $macro_clock_max_slew} { incr outside 10 }
  }
  foreach corner {slow fast} {
    set lead [expr {[dict get $first $corner] - [late_clock_arrival [sram_clock_pin $inst] clk $corner]}]
    if {$lead < 0 || $lead > 2 * $macro_clock_lead} { incr outside }
    if {$corner eq "slow"} { set miss [expr {abs($lead - $macro_clock_lead)}] }
  }
  expr {100.0 * $outside + $miss}
}

proc try_sram_option {inst first pin net last size} {
  $pin disconnect
  $pin connect $net
  $last swapMaster [[ord::get_db] findMaster $size]
  sram_lead_miss $inst $first
}

proc trim_sram_clock {inst} {
  global macro_clock_sizes
  # Take the driving flip-flops' first late arrival once, since trimming moves the SRAM's pin and the
  # sinks that share its tree net by a picosecond at most
  set launch [sram_driver_clock_pins $inst clk]
  set first {}
  foreach corner {slow fast} {
    dict set first $corner [tcl::mathfunc::min {*}[lmap pin $launch { late_clock_arrival $pin clk $corner }]]
  }
  set pin [$inst findITerm clk]
  set chain [sram_chain $inst]
  set nets [list [$pin getNet]]
  foreach buffer [lrange $chain 0 end-1] { lappend nets [[$buffer findITerm A] getNet] }

  # Try every number of buffers to bypass with every size of the one then driving the pin
  set best_miss 1e9
  for {set bypass 0} {$bypass < [llength $chain]} {incr bypass} {
    set buffer [lindex $chain $bypass]
    set master [$buffer getMaster]
    foreach size $macro_clock_sizes {
      set miss [try_sram_option $inst $first $pin [lindex $nets $bypass] $buffer $size]
      if {$miss < $best_miss} { set best_bypass $bypass; set best_size $size; set best_miss $miss }
    }
    $buffer swapMaster $master
  }
  set net [lindex $nets $best_bypass]
  set last [lindex $chain $best_bypass]
  set best_miss [try_sram_option $inst $first $pin $net $last $best_size]

  # Trim further with the size of the buffer ahead of it
  set ahead [lindex $chain [expr {$best_bypass + 1}]]
  if {$ahead ne "" && $best_miss > 1.0} {
    set best_ahead [[$ahead getMaster] getName]
    foreach size $macro_clock_sizes {
      $ahead swapMaster [[ord::get_db] findMaster $size]
      set miss [sram_lead_miss $inst $first]
      if {$miss < $best_miss} { set best_ahead $size; set best_miss $miss }
    }
    $ahead swapMaster [[ord::get_db] findMaster $best_ahead]
  }

  # Remove the bypassed buffers
  foreach buffer [lrange $chain 0 [expr {$best_bypass - 1}]] {
    set output [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
  }
  puts [format "%s: %d of %d buffers bypassed, %s, %s" [$inst getName] $best_bypass [llength $chain] $best_size \
    [expr {$best_miss >= 1000 ? "over the slew target" : $best_miss < 100 ? [format "%.1f ps off the lead" $best_miss] : "out of the window"}]]
}

foreach inst [sram_instances] {
  trim_sram_clock $inst
}
detailed_placement
estimate_parasitics -placement

# Keep the trunk, the tree nets that feed no register, on the upper layers
set trunk {}
set nets [list [[$block findBTerm clk] getNet]]
for {set i 0} {$i < [llength $nets]} {incr i} {
  set net [lindex $nets $i]
  set feeds_register 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[string match BUFx* [$master getName]] || [string match ICG* [$master getName]]} {
      set output [[$iterm getInst] findITerm [expr {[string match ICG* [$master getName]] ? "GCLK" : "Y"}]]
      if {[$output getNet] ne "NULL"} { lappend nets [$output getNet] }
    } else {
      set feeds_register 1
    }
  }
  if {!$feeds_register} { lappend trunk [get_nets [$net getName]] }
}
route_trunk $trunk $clock_trunk_layers
report_clock_arrivals clk {slow fast} $report_dir/clock_arrivals.rpt
report_stage "clock tree"

# Repair setup at the slow corner, then hold at the fast one with the delay cells freed
repair_design
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
buffer_bare_ports
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_clock_arrivals clk {slow fast} $report_dir/clock_arrivals.rpt
report_checks -path_delay max -scenes slow -group_path_count 20 -fields {slew cap fanout} -digits 1 > $report_dir/setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -digits 1 > $report_dir/hold.rpt
report_stage "after repair"
report_cell_mix "after repair"

save_stage cts
