# Hold-fix cell area as a share of standard-cell area

set script hold_buffers
source [file join [file dirname [info script]] read_layout.tcl]

set limit_pct [expr {[info exists ::env(HOLD_MAX_AREA_PCT)] ? $::env(HOLD_MAX_AREA_PCT) : 10.0}]
set pattern [expr {[info exists ::env(HOLD_CELL_PATTERN)] ? $::env(HOLD_CELL_PATTERN) : "hold*"}]

read_layout $script

# Sum cell area, and the part in hold-fix cells
puts "$script: hold-fix cells are instances named $pattern"
set cell_area 0.0
set cell_count 0
set hold_area 0.0
set hold_count 0
set hold_masters [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {[instance_kind $inst] ne "cell"} {
    continue
  }
  set master [$inst getMaster]
  set area [master_area $master]
  set cell_area [expr {$cell_area + $area}]
  incr cell_count
  if {[string match $pattern [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
    dict incr hold_masters [$master getName]
  }
}
if {$cell_count == 0} {
  check_fail $script "no standard cells in the layout"
}

# Naming must match something, or the share says nothing
if {$hold_count == 0} {
  check_fail $script "no instance matches $pattern, so hold-fix cells cannot be told apart"
}

set share [expr {100.0 * $hold_area / $cell_area}]
puts [format "%s: %d standard cells (fill, decap, taps and spares excluded), %.1f um2" $script $cell_count $cell_area]
puts [format "%s: %d hold-fix cells, %.1f um2" $script $hold_count $hold_area]
dict for {name count} $hold_masters {
  puts [format "%s:   %-28s %6d" $script $name $count]
}
if {$share > $limit_pct} {
  puts [format "%s: FAIL hold-fix cells %.2f%% of standard-cell area (%.1f of %.1f um2), limit %.2f%%" \
    $script $share $hold_area $cell_area $limit_pct]
  exit 1
}
puts [format "%s: PASS hold-fix cells %.2f%% of standard-cell area (%.1f of %.1f um2), limit %.2f%%" \
  $script $share $hold_area $cell_area $limit_pct]
exit 0
