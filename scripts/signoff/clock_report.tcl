# Clock insertion delay, skew and macro clock arrival

set script clock_report
source [file join [file dirname [info script]] read_layout.tcl]

set limit_insertion_ps [expr {[info exists ::env(CLOCK_MAX_INSERTION_PS)] ? $::env(CLOCK_MAX_INSERTION_PS) : 350.0}]
set limit_skew_ps [expr {[info exists ::env(CLOCK_MAX_SKEW_PS)] ? $::env(CLOCK_MAX_SKEW_PS) : 80.0}]
set macro_count [expr {[info exists ::env(CHECK_MACRO_COUNT)] ? $::env(CHECK_MACRO_COUNT) : 17}]
set window_early_ps 0.0
set window_late_ps 30.0
set window_corner SS

hold_back_gate_case_analysis
lassign [read_timing_view $script] mode corner
foreach item $::held_back {
  puts "$script: case analysis $item reaches clock gate enables and is left out"
}
set report_path [check_setting $script CHECK_REPORT]
set scale [ps_per_unit]

# Late (max) arrival of a rising edge at a pin, in ps
proc clock_arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    return ""
  }
  return [expr {$value * $::scale}]
}

proc pin_has_clock {pin clock_name} {
  foreach clock [get_property $pin clocks] {
    if {[get_name $clock] eq $clock_name} {
      return 1
    }
  }
  return 0
}

# Macros and their clock pins, from the layout
set macro_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set cell [sta::find_instance $name]
  if {$cell eq "NULL" || $cell eq ""} {
    check_fail $script "macro $name not found in the timing graph"
  }
  set clock_pin ""
  foreach pin [get_pins -of_objects $cell -filter "direction==input"] {
    if {[get_property $pin is_register_clock]} {
      set clock_pin $pin
    }
  }
  if {$clock_pin eq ""} {
    check_fail $script "macro $name has no clock pin"
  }
  lappend macro_pins $clock_pin
}
puts "$script: [llength $macro_pins] macros"
if {[llength $macro_pins] != $macro_count} {
  check_fail $script "found [llength $macro_pins] macros, expected $macro_count"
}

# Flip-flop clock pins of one clock, macros excluded
proc flop_clock_pins {clock_name} {
  set pins {}
  foreach pin [all_registers -clock $clock_name -edge_triggered -clock_pins] {
    set master [[sta::sta_to_db_inst [sta::Pin_instance $pin]] getMaster]
    if {![$master isBlock]} {
      lappend pins $pin
    }
  }
  return $pins
}

# Insertion delay and skew over a list of sink pins
proc sink_summary {pins} {
  set low ""
  set high ""
  set low_pin ""
  set high_pin ""
  set missing 0
  foreach pin $pins {
    set arrival [clock_arrival $pin]
    if {$arrival eq ""} {
      incr missing
      continue
    }
    if {$low eq "" || $arrival < $low} {
      set low $arrival
      set low_pin [get_full_name $pin]
    }
    if {$high eq "" || $arrival > $high} {
      set high $arrival
      set high_pin [get_full_name $pin]
    }
  }
  return [list $low $high $low_pin $high_pin $missing]
}

set lines {}
lappend lines "Clock report, mode $mode, corner $corner: late (max) rising arrival, the constraints' derates, this corner's parasitics alone"
lappend lines "Layout $::env(CHECK_DEF)"
lappend lines "Parasitics $::env(CHECK_SPEF)"
foreach item $::held_back {
  lappend lines "Case analysis $item left out, as it reaches clock gate enables"
}
lappend lines ""
set failures {}

# Core clock over flip-flops and macro clock pins
if {[get_clocks -quiet clk] eq ""} {
  check_fail $script "no clock clk in mode $mode"
}
set clk_flops [flop_clock_pins clk]
puts "$script: clk reaches [llength $clk_flops] flip-flops"
if {[llength $clk_flops] == 0} {
  check_fail $script "clk reaches no flip-flop"
}
foreach pin $macro_pins {
  if {![pin_has_clock $pin clk]} {
    check_fail $script "clk does not reach [get_full_name $pin]"
  }
}
lassign [sink_summary [concat $clk_flops $macro_pins]] low high low_pin high_pin missing
if {$missing > 0 || $low eq ""} {
  check_fail $script "$missing clk sinks have no clock arrival"
}
set clk_insertion $high
set clk_skew [expr {$high - $low}]
lassign [sink_summary $clk_flops] flop_low flop_high
lassign [sink_summary $macro_pins] macro_low macro_high
lappend lines [format "clk sinks %d (%d flip-flops, %d macro clock pins)" \
  [expr {[llength $clk_flops] + [llength $macro_pins]}] [llength $clk_flops] [llength $macro_pins]]
lappend lines [format "clk insertion delay %.1f ps (limit %.1f) at %s" $clk_insertion $limit_insertion_ps $high_pin]
lappend lines [format "clk earliest sink %.1f ps at %s" $low $low_pin]
lappend lines [format "clk skew %.1f ps (limit %.1f)" $clk_skew $limit_skew_ps]
lappend lines [format "clk flip-flops %.1f to %.1f ps, macro clock pins %.1f to %.1f ps" \
  $flop_low $flop_high $macro_low $macro_high]

# Hold every corner to the limits, which the specification states at SS
if {$clk_insertion > $limit_insertion_ps} {
  lappend failures [format "clk insertion %.1f ps over %.1f" $clk_insertion $limit_insertion_ps]
}
if {$clk_skew > $limit_skew_ps} {
  lappend failures [format "clk skew %.1f ps over %.1f" $clk_skew $limit_skew_ps]
}

# Fabric clock, reported only
if {[get_clocks -quiet hclk] ne ""} {
  set hclk_flops [flop_clock_pins hclk]
  lassign [sink_summary $hclk_flops] low high low_pin high_pin missing
  if {$missing > 0 || $low eq ""} {
    check_fail $script "hclk flip-flops without clock arrival ($missing)"
  }
  lappend lines [format "hclk flip-flops %d, insertion delay %.1f ps, skew %.1f ps, earliest at %s, latest at %s" \
    [llength $hclk_flops] $high [expr {$high - $low}] $low_pin $high_pin]

  # The same without the spare flip-flops, which stand in clusters away from the fabric logic
  set logic_flops [lmap pin $hclk_flops { expr {[string match spare_* [get_full_name $pin]] ? [continue] : $pin} }]
  lassign [sink_summary $logic_flops] low high low_pin high_pin missing
  lappend lines [format "hclk logic flip-flops %d (spares left out), insertion delay %.1f ps, skew %.1f ps" \
    [llength $logic_flops] $high [expr {$high - $low}]]
} else {
  check_fail $script "no clock hclk in mode $mode"
}

# Each macro clock pin against the flip-flops that drive its inputs
lappend lines ""
lappend lines [format "Macro clock arrival against driving flip-flops (flip-flop minus macro, the earliest wanted %.0f to %.0f ps at %s)" \
  $window_early_ps $window_late_ps $window_corner]
lappend lines [format "%-40s %8s %6s %8s %8s %8s  %s" macro arrival flops min mean max window]
set outside 0
set outside_names {}
foreach clock_pin $macro_pins {
  set macro_arrival [clock_arrival $clock_pin]
  set cell [sta::Pin_instance $clock_pin]
  set inputs {}
  foreach pin [get_pins -of_objects $cell -filter "direction==input"] {
    if {![get_property $pin is_register_clock]} {
      lappend inputs $pin
    }
  }
  set drivers {}
  foreach start [get_fanin -to $inputs -startpoints_only -flat] {
    if {[get_property $start is_port] || ![get_property $start is_register_clock]} {
      continue
    }
    set driver [sta::Pin_instance $start]
    if {[[[sta::sta_to_db_inst $driver] getMaster] isBlock]} {
      continue
    }
    foreach pin [get_pins -of_objects $driver -filter "direction==input"] {
      if {[get_property $pin is_register_clock] && [pin_has_clock $pin clk]} {
        dict set drivers [get_full_name $pin] $pin
      }
    }
  }
  set name [get_full_name $cell]
  if {[dict size $drivers] == 0} {
    lappend lines [format "%-40s %8.1f %6d %8s %8s %8s  %s" $name $macro_arrival 0 - - - "no clk flip-flop"]
    continue
  }
  set low ""
  set high ""
  set total 0.0
  dict for {driver_name pin} $drivers {
    set driver_arrival [clock_arrival $pin]
    if {$driver_arrival eq ""} {
      check_fail $script "no clock arrival at $driver_name"
    }
    set difference [expr {$driver_arrival - $macro_arrival}]
    set total [expr {$total + $difference}]
    if {$low eq "" || $difference < $low} {
      set low $difference
    }
    if {$high eq "" || $difference > $high} {
      set high $difference
    }
  }
  set mean [expr {$total / [dict size $drivers]}]
  set verdict inside
  if {$low < $window_early_ps || $low > $window_late_ps} {
    set verdict outside
    incr outside
    lappend outside_names $name
  }
  lappend lines [format "%-40s %8.1f %6d %8.1f %8.1f %8.1f  %s" \
    $name $macro_arrival [dict size $drivers] $low $mean $high $verdict]
}
lappend lines [format "%d of %d macros outside the wanted window (reported, not judged)" $outside [llength $macro_pins]]
lappend lines [format "Macros outside the window: %s" [expr {[llength $outside_names] ? [join $outside_names {, }] : "none"}]]

# Verdict
lappend lines ""
if {[llength $failures] == 0} {
  set verdict [format "PASS mode %s corner %s: clk insertion %.1f ps, skew %.1f ps" $mode $corner $clk_insertion $clk_skew]
} else {
  set verdict "FAIL mode $mode corner $corner: [join $failures {, }]"
}
lappend lines $verdict
file mkdir [file dirname $report_path]
set channel [open $report_path w]
puts $channel [join $lines "\n"]
close $channel
puts [join $lines "\n"]
puts "$script: report in $report_path"
puts "$script: $verdict"
if {[llength $failures] > 0} {
  exit 1
}
exit 0
