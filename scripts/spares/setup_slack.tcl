# Setup slack that a spare would have to spend

set script setup_slack
source [file join [file dirname [info script]] .. signoff read_layout.tcl]
lassign [read_timing_view $script] mode corner
set scale [ps_per_unit]
set bands {0 60 90 107 150}

# Register and macro data inputs, each with its worst setup slack. Output ports are left out, since their
# budgets count from the mean clock arrival, which only the sign-off command applies.
set ends [all_registers -data_pins]
foreach cell [get_cells -hier *u_macro] {
  foreach pin [get_pins -of_objects $cell -filter "direction==input"] {
    if {![get_property $pin is_register_clock]} { lappend ends $pin }
  }
}
set timed 0
set counts [dict create]
set units [dict create]
foreach pin $ends {
  set slack [get_property $pin slack_max]
  if {![string is double -strict $slack] || abs($slack) > 1e6} continue
  set slack [expr {$slack * $scale}]
  incr timed
  foreach band $bands {
    if {$slack < $band} {
      dict incr counts $band
      if {$band == 107} { dict incr units [lindex [split [get_full_name $pin] .] 0].[lindex [split [get_full_name $pin] .] 1] }
    }
  }
}
if {$timed == 0} { check_fail $script "no timed endpoint" }

puts "$script: mode $mode corner $corner, $timed timed endpoints"
foreach band $bands {
  puts [format "%s: under %3d ps of setup slack: %d" $script $band [expr {[dict exists $counts $band] ? [dict get $counts $band] : 0}]]
}
puts "$script: under 107 ps by unit:"
foreach {unit count} [lsort -stride 2 -index 1 -integer -decreasing $units] {
  puts [format "%s:   %-40s %d" $script $unit $count]
}
