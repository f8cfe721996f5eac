# Floorplan

source flow/open.tcl
open_netlist $::env(NETLIST)

# Sum cell and macro area, taking each flip-flop at the area of its scan twin
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set db [ord::get_db]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  foreach {flop twin} $scan_flop_masters {
    if {[string match ${flop}_* $name]} {
      set master [$db findMaster [string map [list $flop $twin] $name]]
    }
  }
  set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "cells %.1f um2, macros %.1f um2" $cell_area $macro_area]

# Solve for a 4:3 die whose core holds the target utilization, with taps estimated per row
set tap [$db findMaster $tap_master]
set tap_area [expr {[$tap getWidth] * [$tap getHeight] / $dbu / $dbu}]
set row_height [expr {[[$tap getSite] getHeight] / $dbu}]
set site_width [expr {[[$tap getSite] getWidth] / $dbu}]
set taps_area 0.0
for {set pass 0} {$pass < 3} {incr pass} {
  set core_area [expr {($cell_area + $taps_area + $macro_area) / $core_utilization}]
  set a [expr {$die_aspect}]
  set m $core_margin
  set height [expr {(($a + 1) * 2 * $m + sqrt(pow(($a + 1) * 2 * $m, 2) - 4 * $a * (4 * $m * $m - $core_area))) / (2 * $a)}]
  set width [expr {$a * $height}]
  set rows [expr {($height - 2 * $m) / $row_height}]
  set taps_area [expr {$rows * (2 + ($width - 2 * $m) / (2.0 * $tap_distance)) * $tap_area}]
}

# Snap the core to whole sites and rows
set core_width [expr {round(($width - 2 * $m) / $site_width) * $site_width}]
set core_height [expr {round(($height - 2 * $m) / $row_height) * $row_height}]
if {[llength $die_size] == 2} {
  lassign $die_size die_width die_height
  set core_width [expr {$die_width - 2 * $m}]
  set core_height [expr {$die_height - 2 * $m}]
} else {
  set die_width [expr {$core_width + 2 * $m}]
  set die_height [expr {$core_height + 2 * $m}]
}
puts [format "die %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height $core_width $core_height]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $m $m [expr {$m + $core_width}] [expr {$m + $core_height}]] -site $site
source $platform_dir/openRoad/make_tracks.tcl

# Record the size for the freeze
file mkdir $flow_dir/floorplan
set record [open $flow_dir/floorplan/die_size.txt w]
puts $record [format "die_width %.3f\ndie_height %.3f\ncell_area %.1f\nmacro_area %.1f\ntap_area %.1f" \
  $die_width $die_height $cell_area $macro_area $taps_area]
close $record

save_stage floorplan
