# Utilization, die and core size

set script utilization
source [file join [file dirname [info script]] read_layout.tcl]

set target_pct [expr {[info exists ::env(UTIL_TARGET_PCT)] ? $::env(UTIL_TARGET_PCT) : 48.0}]
set tolerance_pct [expr {[info exists ::env(UTIL_TOLERANCE_PCT)] ? $::env(UTIL_TOLERANCE_PCT) : 1.0}]
set stage [check_setting $script CHECK_STAGE]
if {[lsearch -exact {placed routed} $stage] < 0} {
  check_fail $script "CHECK_STAGE must be placed or routed, not $stage"
}

read_layout $script
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Die and core
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {double([$die dx]) / $units}]
set die_height [expr {double([$die dy]) / $units}]
set core_width [expr {double([$core dx]) / $units}]
set core_height [expr {double([$core dy]) / $units}]
if {$core_width <= 0 || $core_height <= 0} {
  check_fail $script "the layout has no core area"
}
puts [format "%s: die %.2f x %.2f um, core %.2f x %.2f um (%.0f um2, aspect %.3f)" $script \
  $die_width $die_height $core_width $core_height [expr {$core_width * $core_height}] \
  [expr {$core_width / $core_height}]]

# Area by kind, for the record
set area [dict create cell 0.0 tap 0.0 macro 0.0 fill 0.0 spare 0.0]
set count [dict create cell 0 tap 0 macro 0 fill 0 spare 0]
foreach inst [$block getInsts] {
  set kind [instance_kind $inst]
  dict set area $kind [expr {[dict get $area $kind] + [master_area [$inst getMaster]]}]
  dict incr count $kind
}
foreach kind {cell tap macro fill spare} {
  puts [format "%s: %-6s %7d instances %10.1f um2" $script $kind [dict get $count $kind] [dict get $area $kind]]
}
if {[dict get $count cell] == 0} {
  check_fail $script "no standard cells in the layout"
}

# Judge OpenROAD's own figure, as report_design_area prints it
report_design_area
set design_area [expr {[rsz::design_area] * 1e12}]
set utilization [expr {100.0 * [rsz::utilization]}]
set summary [format "utilization %.2f%% (%.0f um2 of cells, taps and macros), target %.1f%% +- %.1f at placement" \
  $utilization $design_area $target_pct $tolerance_pct]

# State the spares' share apart, on the area that OpenROAD's figure divides by
set spare_area [dict get $area spare]
if {$utilization > 0} {
  set used_area [expr {100.0 * $design_area / $utilization}]
  puts [format "%s: spares %d instances %.1f um2 (%.3f%% of the core), utilization %.2f%% with them and %.2f%% without" \
    $script [dict get $count spare] $spare_area [expr {100.0 * $spare_area / $used_area}] $utilization \
    [expr {100.0 * ($design_area - $spare_area) / $used_area}]]
}
if {$stage eq "routed"} {
  puts "$script: PASS $stage layout $summary (reported only)"
  exit 0
}
# A miss listed in the open items is printed as open; a listed figure that is met fails, so that its row goes
set pending_file [expr {[info exists ::env(CHECK_PENDING)] ? $::env(CHECK_PENDING) : "signoff/pending"}]
set open_reason ""
if {[file exists $pending_file]} {
  set handle [open $pending_file]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^utilization\s+(.*)$} $line -> reason]} {
      set open_reason $reason
    }
  }
  close $handle
}
set met [expr {abs($utilization - $target_pct) <= $tolerance_pct}]
if {$open_reason ne ""} {
  if {$met} {
    puts "$script: FAIL $stage layout $summary, listed as open but met, remove its row in $pending_file"
    exit 1
  }
  puts "$script: OPEN $stage layout $summary (open item: $open_reason)"
  exit 0
}
if {!$met} {
  puts "$script: FAIL $stage layout $summary"
  exit 1
}
puts "$script: PASS $stage layout $summary"
exit 0
