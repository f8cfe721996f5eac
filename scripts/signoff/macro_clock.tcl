# Macro clock arrival, lead and hold

set script macro_clock
source [file join [file dirname [info script]] read_layout.tcl]

set macro_count [expr {[info exists ::env(CHECK_MACRO_COUNT)] ? $::env(CHECK_MACRO_COUNT) : 17}]
set lead_min_ps [expr {[info exists ::env(MACRO_LEAD_MIN_PS)] ? $::env(MACRO_LEAD_MIN_PS) : 0.0}]
set lead_max_ps [expr {[info exists ::env(MACRO_LEAD_MAX_PS)] ? $::env(MACRO_LEAD_MAX_PS) : 30.0}]
set hold_min_ps [expr {[info exists ::env(MACRO_HOLD_MIN_PS)] ? $::env(MACRO_HOLD_MIN_PS) : 0.0}]
set hold_name_pattern [expr {[info exists ::env(HOLD_CELL_PATTERN)] ? $::env(HOLD_CELL_PATTERN) : "hold*"}]
set hold_master_pattern [expr {[info exists ::env(HOLD_MASTER_PATTERN)] ? $::env(HOLD_MASTER_PATTERN) : "HB*xp67_*"}]
set started [clock seconds]

# Port budgets count from the mean register clock arrival only once the tree is declared built, as in the
# flow's routed stages. Without it the port paths are timed from an ideal clock and miss the tree's latency.
set ::clock_tree_built 1
hold_back_gate_case_analysis
lassign [read_timing_view $script] mode corner
foreach item $::held_back {
  puts "$script: case analysis $item reaches clock gate enables and is left out"
}
set report_path [check_setting $script CHECK_REPORT]
if {[info exists ::env(CHECK_CSV)] && [string trim $::env(CHECK_CSV)] ne ""} {
  set csv_path [string trim $::env(CHECK_CSV)]
} else {
  set csv_path [file rootname $report_path].csv
}
set scale [ps_per_unit]
set judge_hold [expr {$corner eq "FF"}]
set lead_corner SS
set judge_lead [expr {$corner eq $lead_corner}]

# Late (max) arrival of the rising clock edge in ps
proc clock_arrival {pin} {
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $late] || abs($late) > 1e6} {
    check_fail $::script "cannot time [get_full_name $pin], it has no clock arrival"
  }
  return [expr {$late * $::scale}]
}

proc is_macro {cell} {
  return [[[sta::sta_to_db_inst $cell] getMaster] isBlock]
}

proc clk_clock_pins {cell} {
  set pins {}
  foreach pin [get_pins -of_objects $cell -filter "direction==input"] {
    if {![get_property $pin is_register_clock]} {
      continue
    }
    foreach clock [get_property $pin clocks] {
      if {[get_name $clock] eq "clk"} {
        lappend pins $pin
        break
      }
    }
  }
  return $pins
}

# Smallest, mean and largest arrival of flip-flop clock pins, relative to a reference
proc arrival_spread {pins reference} {
  set low ""
  set high ""
  set total 0.0
  foreach pin $pins {
    set difference [expr {[clock_arrival $pin] - $reference}]
    set total [expr {$total + $difference}]
    if {$low eq "" || $difference < $low} {
      set low $difference
    }
    if {$high eq "" || $difference > $high} {
      set high $difference
    }
  }
  return [list $low [expr {$total / [llength $pins]}] $high]
}

proc is_hold_cell {cell} {
  return [expr {[string match $::hold_name_pattern [get_name $cell]]
    || [string match $::hold_master_pattern [get_property $cell ref_name]]}]
}

# Hold-fix cells among a set of cells, recorded by name for the totals
proc hold_cells {cells total_name} {
  upvar #0 $total_name total
  set count 0
  set area 0.0
  foreach cell $cells {
    if {![is_hold_cell $cell]} {
      continue
    }
    set cell_area [master_area [[sta::sta_to_db_inst $cell] getMaster]]
    incr count
    set area [expr {$area + $cell_area}]
    dict set total [get_full_name $cell] $cell_area
  }
  return [list $count $area]
}

# Worst hold slack in ps over pins, or "" when none is timed
proc worst_pin_hold {pins} {
  set worst ""
  set where ""
  foreach pin $pins {
    set slack [get_property $pin slack_min]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
      continue
    }
    set slack [expr {$slack * $::scale}]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set where [get_full_name $pin]
    }
  }
  return [list $worst $where]
}

# Macros and their clock pins, from the layout
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set cell [sta::find_instance [$inst getName]]
  if {$cell eq "NULL" || $cell eq ""} {
    check_fail $script "macro [$inst getName] not found in the timing graph"
  }
  dict set macros [get_full_name $cell] $cell
}
puts "$script: [dict size $macros] macros"
if {[dict size $macros] == 0} {
  check_fail $script "no macro in $::env(CHECK_DEF)"
}
if {[dict size $macros] != $macro_count} {
  check_fail $script "found [dict size $macros] macros, expected $macro_count"
}
if {[get_clocks -quiet clk] eq ""} {
  check_fail $script "no clock clk in mode $mode"
}

# Hold-fix cells of the whole layout, for scale
set design_hold_count 0
set design_hold_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  if {[instance_kind $inst] ne "cell"} {
    continue
  }
  set master [$inst getMaster]
  if {[string match $hold_name_pattern [$inst getName]] || [string match $hold_master_pattern [$master getName]]} {
    incr design_hold_count
    set design_hold_area [expr {$design_hold_area + [master_area $master]}]
  }
}
puts [format "%s: %d hold-fix cells in the layout, %.1f um2 (names %s, masters %s)" \
  $script $design_hold_count $design_hold_area $hold_name_pattern $hold_master_pattern]

# Measure each macro
set rows {}
set hold_in_total [dict create]
set hold_out_total [dict create]
foreach name [lsort -dictionary [dict keys $macros]] {
  set cell [dict get $macros $name]
  set clock_pins [clk_clock_pins $cell]
  if {[llength $clock_pins] != 1} {
    check_fail $script "$name has [llength $clock_pins] clk clock pins, expected one"
  }
  set clock_pin [lindex $clock_pins 0]
  set arrival [clock_arrival $clock_pin]
  set early [expr {[get_property $clock_pin arrival_min_rise] * $scale}]
  set late [expr {[get_property $clock_pin arrival_max_rise] * $scale}]
  set inputs [get_pins -of_objects $cell -filter "direction==input&&is_register_clock==0"]
  set outputs [get_pins -of_objects $cell -filter "direction==output"]

  # Launching flip-flops, other macros and ports kept apart
  set launch [dict create]
  set macro_starts 0
  set port_starts 0
  foreach start [get_fanin -to $inputs -startpoints_only -flat] {
    if {[get_property $start is_port]} {
      incr port_starts
      continue
    }
    if {![get_property $start is_register_clock]} {
      continue
    }
    set driver [sta::Pin_instance $start]
    if {[is_macro $driver]} {
      incr macro_starts
      continue
    }
    foreach pin [clk_clock_pins $driver] {
      dict set launch [get_full_name $pin] $pin
    }
  }
  if {[dict size $launch] == 0} {
    check_fail $script "no clk flip-flop drives the inputs of $name"
  }
  lassign [arrival_spread [dict values $launch] $arrival] launch_low launch_mean launch_high

  # Capturing flip-flops
  set capture [dict create]
  set macro_ends 0
  set port_ends 0
  foreach end [get_fanout -from $outputs -endpoints_only -flat] {
    if {[get_property $end is_port]} {
      incr port_ends
      continue
    }
    set receiver [sta::Pin_instance $end]
    if {[is_macro $receiver]} {
      incr macro_ends
      continue
    }
    foreach pin [clk_clock_pins $receiver] {
      dict set capture [get_full_name $pin] $pin
    }
  }
  if {[dict size $capture] == 0} {
    check_fail $script "no clk flip-flop captures the outputs of $name"
  }
  lassign [arrival_spread [dict values $capture] $arrival] capture_low capture_mean capture_high

  # Hold slack into the macro and out of it
  lassign [worst_pin_hold $inputs] hold_in hold_in_pin
  if {$hold_in eq ""} {
    check_fail $script "cannot time the inputs of $name for hold"
  }
  set paths [find_timing_paths -from $clock_pin -path_delay min -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    check_fail $script "cannot time the outputs of $name for hold"
  }
  set hold_out ""
  foreach path $paths {
    set slack [expr {[get_property $path slack] * $scale}]
    if {$hold_out eq "" || $slack < $hold_out} {
      set hold_out $slack
      set hold_out_pin [get_full_name [get_property $path endpoint]]
    }
  }

  # Hold-fix cells between the flip-flops and the macro pins
  lassign [hold_cells [get_fanin -to $inputs -flat -only_cells] hold_in_total] hold_in_count hold_in_area
  lassign [hold_cells [get_fanout -from $outputs -flat -only_cells] hold_out_total] hold_out_count hold_out_area

  set lead $launch_low
  set inside [expr {$lead >= $lead_min_ps && $lead <= $lead_max_ps}]
  dict set rows $name [dict create master [get_property $cell ref_name] arrival $arrival early $early late $late \
    launch [dict size $launch] launch_low $launch_low launch_mean $launch_mean launch_high $launch_high \
    macro_starts $macro_starts port_starts $port_starts \
    capture [dict size $capture] capture_low $capture_low capture_mean $capture_mean capture_high $capture_high \
    macro_ends $macro_ends port_ends $port_ends lead $lead inside $inside \
    hold_in $hold_in hold_in_pin $hold_in_pin hold_out $hold_out hold_out_pin $hold_out_pin \
    hold_in_count $hold_in_count hold_in_area $hold_in_area hold_out_count $hold_out_count hold_out_area $hold_out_area]
  puts [format "%s: %-32s lead %6.1f ps, %4d launching and %4d capturing flip-flops, hold %6.1f in, %6.1f out" \
    $script $name $lead [dict size $launch] [dict size $capture] $hold_in $hold_out]
}

# Worst figures over all macros
set lead_middle [expr {($lead_min_ps + $lead_max_ps) / 2.0}]
set lowest_lead ""
set highest_lead ""
set worst_lead ""
set outside {}
set worst_in ""
set worst_out ""
dict for {name row} $rows {
  dict with row {
    if {$lowest_lead eq "" || $lead < $lowest_lead} {
      set lowest_lead $lead
      set lowest_lead_macro $name
    }
    if {$highest_lead eq "" || $lead > $highest_lead} {
      set highest_lead $lead
      set highest_lead_macro $name
    }
    if {$worst_lead eq "" || abs($lead - $lead_middle) > abs($worst_lead - $lead_middle)} {
      set worst_lead $lead
      set worst_lead_macro $name
    }
    if {!$inside} {
      lappend outside $name
    }
    if {$worst_in eq "" || $hold_in < $worst_in} {
      set worst_in $hold_in
      set worst_in_pin $hold_in_pin
    }
    if {$worst_out eq "" || $hold_out < $worst_out} {
      set worst_out $hold_out
      set worst_out_pin $hold_out_pin
    }
  }
}
set in_count [dict size $hold_in_total]
set in_area [tcl::mathop::+ 0.0 {*}[dict values $hold_in_total]]
set out_count [dict size $hold_out_total]
set out_area [tcl::mathop::+ 0.0 {*}[dict values $hold_out_total]]

# Report table
set lines {}
lappend lines "Macro clock arrival and hold, mode $mode, corner $corner: late (max) rising arrival, the constraints' derates, this corner's parasitics alone"
lappend lines "Written by scripts/signoff/macro_clock.tcl"
lappend lines "Layout $::env(CHECK_DEF)"
lappend lines "Constraints $::env(CHECK_SDC)"
lappend lines "Parasitics $::env(CHECK_SPEF)"
foreach item $::held_back {
  lappend lines "Case analysis $item left out, as it reaches clock gate enables"
}
lappend lines ""
lappend lines "Arrivals are late rising clk edges in ps. Launching (into the macro) and capturing (out of it)"
lappend lines "flip-flops are given as flip-flop minus macro pin. The lead is the earliest launching flip-flop minus"
lappend lines [format "the pin, wanted %.0f to %.0f ps at %s (at other corners for information). Hold slack is the worst min-delay" \
  $lead_min_ps $lead_max_ps $lead_corner]
lappend lines "slack into the macro's data pins and from its clock pin to any endpoint. Hold-fix cells are instances"
lappend lines "named $hold_name_pattern or of master $hold_master_pattern in the fan-in of the data pins or the fan-out of the outputs."
if {!$judge_hold} {
  lappend lines "Hold slack at $corner is reported, not judged."
}
lappend lines ""
set header [format "%-32s %7s | %5s %6s %6s %6s | %5s %6s %6s %6s | %6s %-6s | %7s %7s | %4s %6s %4s %6s" \
  macro pin launch min mean max capt min mean max lead window "hold in" "out" n_in um2 n_out um2]
lappend lines $header
lappend lines [string repeat - [string length $header]]
dict for {name row} $rows {
  dict with row {
    lappend lines [format "%-32s %7.1f | %5d %6.1f %6.1f %6.1f | %5d %6.1f %6.1f %6.1f | %6.1f %-6s | %7.1f %7.1f | %4d %6.2f %4d %6.2f" \
      $name $arrival $launch $launch_low $launch_mean $launch_high $capture $capture_low $capture_mean $capture_high \
      $lead [expr {$inside ? "inside" : $judge_lead ? "outside" : "info"}] $hold_in $hold_out \
      $hold_in_count $hold_in_area $hold_out_count $hold_out_area]
  }
}
lappend lines ""

# Paths to and from other macros and ports, which have no flip-flop to compare
dict for {name row} $rows {
  dict with row {
    if {$macro_starts + $port_starts + $macro_ends + $port_ends > 0} {
      lappend lines [format "%s: inputs also from %d macro and %d port startpoints, outputs also to %d macro and %d port endpoints" \
        $name $macro_starts $port_starts $macro_ends $port_ends]
    }
  }
}
lappend lines [format "Worst hold into a macro %.1f ps at %s" $worst_in $worst_in_pin]
lappend lines [format "Worst hold out of a macro %.1f ps at %s" $worst_out $worst_out_pin]
lappend lines [format "Hold-fix cells on macro paths %d in (%.2f um2), %d out (%.2f um2), of %d in the layout (%.1f um2)" \
  $in_count $in_area $out_count $out_area $design_hold_count $design_hold_area]
if {$judge_lead} {
  foreach name $outside {
    lappend lines [format "FAIL mode %s corner %s: %s lead %.1f ps outside %.0f to %.0f ps" \
      $mode $corner $name [dict get $rows $name lead] $lead_min_ps $lead_max_ps]
  }
}

# Summary and verdict
set summary [format "SUMMARY mode %s corner %s: late arrival, lead %.1f (%s) to %.1f ps (%s), worst %.1f ps at %s, outside %.0f to %.0f ps%s: %s, worst hold %.1f ps in, %.1f ps out%s, hold-fix cells %d in (%.2f um2), %d out (%.2f um2)" \
  $mode $corner $lowest_lead $lowest_lead_macro $highest_lead $highest_lead_macro $worst_lead $worst_lead_macro \
  $lead_min_ps $lead_max_ps [expr {$judge_lead ? "" : " (for information)"}] \
  [expr {[llength $outside] ? [join $outside {, }] : "none"}] $worst_in $worst_out \
  [expr {$judge_hold ? "" : " (not judged)"}] $in_count $in_area $out_count $out_area]
lappend lines $summary
set failures {}
if {$judge_hold && $worst_in < $hold_min_ps} {
  lappend failures [format "hold into %s %.1f ps below %.1f" $worst_in_pin $worst_in $hold_min_ps]
}
if {$judge_lead && [llength $outside]} {
  lappend failures [format "%d macro clock leads outside %.0f to %.0f ps (%s)" [llength $outside] $lead_min_ps \
    $lead_max_ps [join $outside {, }]]
}
if {$judge_hold && $worst_out < $hold_min_ps} {
  lappend failures [format "hold from a macro to %s %.1f ps below %.1f" $worst_out_pin $worst_out $hold_min_ps]
}
if {[llength $failures] == 0} {
  set verdict [format "PASS mode %s corner %s: %d macros timed, %d with the lead outside the window" \
    $mode $corner [dict size $rows] [llength $outside]]
} else {
  set verdict "FAIL mode $mode corner $corner: [join $failures {, }]"
}
lappend lines $verdict
lappend lines [format "Run time %d s" [expr {[clock seconds] - $started}]]

# Write the report and the CSV
file mkdir [file dirname $report_path] [file dirname $csv_path]
set channel [open $report_path w]
puts $channel [join $lines "\n"]
close $channel
set channel [open $csv_path w]
puts $channel "# Written by scripts/signoff/macro_clock.tcl from $::env(CHECK_DEF), $::env(CHECK_SPEF)"
set columns {master arrival early late launch launch_low launch_mean launch_high lead inside \
  capture capture_low capture_mean capture_high hold_in hold_out hold_in_count hold_in_area hold_out_count hold_out_area \
  macro_starts port_starts macro_ends port_ends}
puts $channel [join [concat mode corner macro $columns] ,]
dict for {name row} $rows {
  set fields [list $mode $corner $name]
  foreach column $columns {
    set value [dict get $row $column]
    if {[string is double -strict $value] && ![string is integer -strict $value]} {
      set value [format %.2f $value]
    }
    lappend fields $value
  }
  puts $channel [join $fields ,]
}
close $channel

puts [join $lines "\n"]
puts "$script: report in $report_path, table in $csv_path"
puts "$script: $verdict"
if {[llength $failures] > 0} {
  exit 1
}
exit 0
