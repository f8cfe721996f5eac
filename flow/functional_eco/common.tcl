# ECO session helpers

set eco_dir $::env(ECO_DIR)
set block_dbu {}

proc eco_block {} { ord::get_db_block }

proc dbu {} {
  global block_dbu
  if {$block_dbu eq ""} { set block_dbu [[eco_block] getDbUnitsPerMicron] }
  return $block_dbu
}

# Standard cells of the rows, without taps and fill
proc is_logic {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} { return 0 }
  set name [$master getName]
  expr {![string match TAPCELL* $name] && ![string match FILLER* $name] && ![string match DECAP* $name]}
}

proc is_flop {inst} { string match SDFH* [[$inst getMaster] getName] }

proc output_iterms {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { lappend found $iterm }
  }
  return $found
}

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc load_count {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr count }
  }
  return $count
}

proc pin_center {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc inst_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Trace a clock pin back through buffers and clock gates: the port, the first clock gate met, and the leaf net
proc clock_source {iterm} {
  set gate ""
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] { return [list [$bterm getName] $gate] }
    set driver [driver_iterm $net]
    if {$driver eq ""} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      if {$gate eq ""} { set gate [$inst getName] }
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match BUF* $master] || [string match INV* $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  list "" $gate
}

# Keep unchanged cells where they are while the placer legalizes the rest
proc lock_cells {movable} {
  set locked {}
  foreach inst [[eco_block] getInsts] {
    if {[dict exists $movable [$inst getName]]} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}

proc unlock_cells {locked} {
  foreach inst $locked { $inst setPlacementStatus PLACED }
}

proc legalize {movable} {
  set locked [lock_cells $movable]
  puts "detailed placement: [dict size $movable] cells free, [llength $locked] locked"
  detailed_placement
  unlock_cells $locked
}

# Find the next flip-flop of a chain, or its output port, behind a QN net and the buffers and inverter pairs
# that repair put on the scan path
proc next_in_chain {net} {
  set queue [list $net]
  set seen {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} { return [list port [$bterm getName]] }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_flop $inst] && [[$iterm getMTerm] getName] eq "SI"} { return [list flop $inst] }
      if {[regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} { lappend queue [[lindex [output_iterms $inst] 0] getNet] }
    }
  }
  return {}
}

# Follow each scan chain from its input port to its output port
proc scan_chains {} {
  set chains {}
  foreach bterm [[eco_block] getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} continue
    set members {}
    set end ""
    set next [next_in_chain [$bterm getNet]]
    while {[llength $next] && [lindex $next 0] eq "flop"} {
      set inst [lindex $next 1]
      if {[llength $members] > 30000} break
      lappend members $inst
      set next [next_in_chain [[$inst findITerm QN] getNet]]
    }
    if {[llength $next]} { set end [lindex $next 1] }
    dict set chains $chain [list $members $end]
  }
  return $chains
}

# Print each chain's length and its end, and fail if a chain breaks, ends on a first stage or leaves a flip-flop out
proc check_chains {report} {
  global sync_first_stage
  set channel [open $report w]
  set on_chain 0
  set failures 0
  set chains [scan_chains]
  foreach chain [lsort -integer [dict keys $chains]] {
    lassign [dict get $chains $chain] members end
    set last [expr {[llength $members] ? [[lindex $members end] getName] : ""}]
    set status ok
    if {$end ne "scan_out\[$chain\]"} { set status "broken"; incr failures }
    if {[string match $sync_first_stage $last]} { set status "ends on a first stage"; incr failures }
    puts $channel [format "chain %2d  %5d flip-flops  last %s  %s" $chain [llength $members] $last $status]
    incr on_chain [llength $members]
  }
  set flops 0
  foreach inst [[eco_block] getInsts] {
    if {[is_flop $inst]} { incr flops }
  }
  puts $channel "flip-flops on chains: $on_chain of $flops"
  close $channel
  puts [string trim [read [set channel [open $report]]][close $channel]]
  if {$on_chain != $flops} { incr failures }
  return $failures
}

# Worst setup slack at the slow corner and hold at the fast one, extracted with the flow's rules
proc extract_and_report {label spef} {
  global rc_rules
  extract_parasitics -ext_model_file $rc_rules
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  report_stage $label
}
