# Slew on every clock tree pin against the SDC clock-path limit

set script clock_slew
source [file join [file dirname [info script]] read_layout.tcl]

# Record clock-path limits as the SDC sets them
set clock_limits [dict create]
rename ::set_max_transition ::sdc_set_max_transition
proc ::set_max_transition {args} {
  set flags {}
  set positional {}
  foreach word $args {
    if {[lsearch -exact {-clock_path -data_path -rise -fall} $word] >= 0} {
      lappend flags $word
    } else {
      lappend positional $word
    }
  }
  lassign $positional value objects
  set clock_path [expr {[lsearch $flags -clock_path] >= 0 || [lsearch $flags -data_path] < 0}]
  if {$clock_path && [string is double -strict $value]} {
    sta::parse_clk_cell_port_args $objects clocks cells ports
    foreach clock $clocks {
      set name [get_name $clock]
      set limit [expr {$value * [ps_per_unit]}]
      if {![dict exists $::clock_limits $name] || $limit < [dict get $::clock_limits $name]} {
        dict set ::clock_limits $name $limit
      }
    }
  }
  uplevel 1 [list ::sdc_set_max_transition {*}$args]
}

hold_back_gate_case_analysis
lassign [read_timing_view $script] mode corner
foreach item $::held_back {
  puts "$script: case analysis $item reaches clock gate enables and is left out"
}
set report_path [check_setting $script CHECK_REPORT]
set scale [ps_per_unit]
file mkdir [file dirname $report_path]

if {[dict size $clock_limits] == 0} {
  set verdict "FAIL mode $mode corner $corner: the SDC sets no clock-path transition limit"
  set channel [open $report_path w]
  puts $channel $verdict
  close $channel
  puts "$script: $verdict"
  exit 1
}

# Pins of one clock's tree, from its sources to the register clock pins
proc clock_tree_pins {clock} {
  set tree [dict create]
  set queue {}
  foreach source [get_property $clock sources] {
    dict set tree [get_full_name $source] $source
    lappend queue $source
  }
  while {[llength $queue] > 0} {
    set driver [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[get_property $driver is_port]} {
      set net [get_nets -quiet [get_full_name $driver]]
      if {$net eq ""} {
        check_fail $::script "no net on clock source [get_full_name $driver]"
      }
    } else {
      # Dummy loads of the tree builder leave their outputs open
      set net [get_nets -quiet -of_objects $driver]
      if {$net eq "" || $net eq "NULL"} {
        continue
      }
    }
    foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
      set name [get_full_name $load]
      if {[dict exists $tree $name]} {
        continue
      }
      dict set tree $name $load
      if {[get_property $load is_register_clock]} {
        continue
      }
      foreach output [get_pins -quiet -of_objects [sta::Pin_instance $load] -filter "direction==output"] {
        if {[llength [get_property $output clocks]] > 0 && ![dict exists $tree [get_full_name $output]]} {
          dict set tree [get_full_name $output] $output
          lappend queue $output
        }
      }
    }
  }
  return $tree
}

set lines {}
lappend lines "Clock tree slew, mode $mode, corner $corner"
lappend lines "Layout $::env(CHECK_DEF)"
lappend lines "Parasitics $::env(CHECK_SPEF)"
lappend lines ""
set total_pins 0
set total_over 0
set worst_text ""
set worst_margin ""
dict for {name limit} $clock_limits {
  set clock [get_clocks $name]
  set tree [clock_tree_pins $clock]
  set sinks 0
  set over {}
  set highest 0.0
  set highest_pin ""
  dict for {pin_name pin} $tree {
    if {[get_property $pin is_register_clock]} {
      incr sinks
    }
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
      check_fail $script "no slew at $pin_name"
    }
    set slew [expr {$slew * $scale}]
    if {$slew > $highest} {
      set highest $slew
      set highest_pin $pin_name
    }
    if {$slew > $limit} {
      lappend over [list $pin_name $slew]
    }
  }
  puts "$script: $name tree has [dict size $tree] pins, $sinks clock pins"
  if {$sinks == 0} {
    check_fail $script "the tree of $name reaches no register clock pin"
  }
  incr total_pins [dict size $tree]
  incr total_over [llength $over]
  lappend lines [format "%s: %d pins (%d register clock pins), limit %.1f ps, highest %.1f ps at %s, %d over" \
    $name [dict size $tree] $sinks $limit $highest $highest_pin [llength $over]]
  foreach entry [lrange [lsort -real -decreasing -index 1 $over] 0 19] {
    lappend lines [format "  over: %-60s %.1f ps" {*}$entry]
  }
  set margin [expr {$limit - $highest}]
  if {$worst_margin eq "" || $margin < $worst_margin} {
    set worst_margin $margin
    set worst_text [format "%s %.1f ps against %.1f" $name $highest $limit]
  }
}

# Verdict
lappend lines ""
if {$total_over == 0} {
  set verdict "PASS mode $mode corner $corner: $total_pins clock tree pins within their limit, highest $worst_text"
} else {
  set verdict "FAIL mode $mode corner $corner: $total_over of $total_pins clock tree pins over their limit, highest $worst_text"
}
lappend lines $verdict
set channel [open $report_path w]
puts $channel [join $lines "\n"]
close $channel
puts [join $lines "\n"]
puts "$script: report in $report_path"
puts "$script: $verdict"
exit [expr {$total_over > 0}]
