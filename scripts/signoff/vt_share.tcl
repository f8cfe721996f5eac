# SLVT share of standard cells

set script vt_share
source [file join [file dirname [info script]] read_layout.tcl]

set limit_pct [expr {[info exists ::env(VT_MAX_SLVT_PCT)] ? $::env(VT_MAX_SLVT_PCT) : 25.0}]

read_layout $script

# Count cells by the Vt suffix of their master
set counts [dict create R 0 L 0 SL 0]
set areas [dict create R 0.0 L 0.0 SL 0.0]
set unknown 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[instance_kind $inst] ne "cell"} {
    continue
  }
  set master [$inst getMaster]
  if {![regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
    if {$unknown < 5} {
      puts "$script: no Vt suffix on [$inst getName] ([$master getName])"
    }
    incr unknown
    continue
  }
  dict incr counts $vt
  dict set areas $vt [expr {[dict get $areas $vt] + [master_area $master]}]
}
if {$unknown > 0} {
  check_fail $script "$unknown cells without a Vt suffix"
}
set total [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
if {$total == 0} {
  check_fail $script "no standard cells in the layout"
}
set total_area [expr {[dict get $areas R] + [dict get $areas L] + [dict get $areas SL]}]

foreach {vt label} {R RVT L LVT SL SLVT} {
  puts [format "%s: %-5s %7d cells %6.2f%%, %9.1f um2 %6.2f%%" $script $label [dict get $counts $vt] \
    [expr {100.0 * [dict get $counts $vt] / $total}] [dict get $areas $vt] \
    [expr {100.0 * [dict get $areas $vt] / $total_area}]]
}
set share [expr {100.0 * [dict get $counts SL] / $total}]
if {$share > $limit_pct} {
  puts [format "%s: FAIL SLVT %.2f%% of %d standard cells, limit %.1f%%" $script $share $total $limit_pct]
  exit 1
}
puts [format "%s: PASS SLVT %.2f%% of %d standard cells, limit %.1f%%" $script $share $total $limit_pct]
exit 0
