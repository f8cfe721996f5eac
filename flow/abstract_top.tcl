# Pin access of the abstract from a test top

source flow/config.tcl
set abstract_lef $::env(ACCESS_LEF)
set access_dir $::env(ACCESS_DIR)
file mkdir $access_dir

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $abstract_lef
read_verilog $::env(ACCESS_VERILOG)
link_design abstract_top

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set macro [$block findInst u_block]
set macro_width [expr {[[$macro getMaster] getWidth] / double($dbu)}]
set macro_height [expr {[[$macro getMaster] getHeight] / double($dbu)}]

# Floorplan: the block with a margin all round. The margin is a multiple of 0.192 um, the common pitch of
# M4 to M7, so the block's pins stay on the top's tracks.
set margin 19.2
set die_width [expr {$macro_width + 2 * $margin}]
set die_height [expr {$macro_height + 2 * $margin}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 1.08 1.08 [expr {$die_width - 1.08}] [expr {$die_height - 1.08}]] -site $site
source $platform_dir/openRoad/make_tracks.tcl
# FIRM is the database's name for a DEF FIXED placement
place_inst -name u_block -origin [list $margin $margin] -status FIRM
place_pin -pin_name clk -layer M7 -location [list [expr {$die_width / 2}] $die_height] -pin_size {0.032 0.2} \
  -force_to_die_boundary
puts [format "access: die %.3f x %.3f um, block at (%.1f, %.1f)" $die_width $die_height $margin $margin]

# Put each register just outside its pin, stacking outward where pins crowd a row or column
set row_height 0.27
set block_box [$macro getBBox]
set stacks [dict create]
set placed 0
foreach iterm [$macro getITerms] {
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  set register ""
  foreach other [$net getITerms] {
    if {[$other getInst] ne $macro} { set register [$other getInst] }
  }
  if {$register eq ""} { error "access: no register on [$net getName]" }
  set pin_box [$iterm getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
  if {[$pin_box xMin] == [$block_box xMin]} {
    set edge west
    set key [list $edge [expr {int($y / $row_height)}]]
  } elseif {[$pin_box xMax] == [$block_box xMax]} {
    set edge east
    set key [list $edge [expr {int($y / $row_height)}]]
  } elseif {[$pin_box yMin] == [$block_box yMin]} {
    set edge south
    set key [list $edge [expr {int($x / 1.3)}]]
  } elseif {[$pin_box yMax] == [$block_box yMax]} {
    set edge north
    set key [list $edge [expr {int($x / 1.3)}]]
  } else {
    error "access: pin [[$iterm getMTerm] getName] is not on an edge of the block"
  }
  set depth [expr {[dict exists $stacks $key] ? [dict get $stacks $key] : 0}]
  dict set stacks $key [expr {$depth + 1}]
  switch $edge {
    west { set location [list [expr {$margin - 3.0 - 1.3 * $depth}] $y] }
    east { set location [list [expr {$margin + $macro_width + 2.0 + 1.3 * $depth}] $y] }
    south { set location [list $x [expr {$margin - 2.0 - 2 * $row_height * $depth}]] }
    north { set location [list $x [expr {$margin + $macro_height + 2.0 + 2 * $row_height * $depth}]] }
  }
  place_inst -name [$register getName] -location $location
  incr placed
}
detailed_placement
check_placement
puts "access: $placed registers placed beside their pins"

# Pin access of the block, counted before routing. A failed step is reported, and the counts still follow.
set_routing_layers -signal M2-M7
set route_errors {}
if {[catch {pin_access} message]} {
  lappend route_errors "pin access: $message"
}
set pins 0
set reached 0
set blocked {}
foreach iterm [$macro getITerms] {
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  incr pins
  if {[llength [$iterm getAccessPoints]]} {
    incr reached
  } else {
    lappend blocked [[$iterm getMTerm] getName]
  }
}
puts "access: pins with access points $reached of $pins"
if {[llength $blocked]} {
  puts "access: no access point at [llength $blocked] pins, first [lrange $blocked 0 4]"
}

# Route globally and in detail on M2 to M7
set violations -1
if {[catch {global_route -congestion_iterations 50 -verbose} message]} {
  lappend route_errors "global route: $message"
} elseif {[catch {detailed_route -output_drc $access_dir/drc.rpt \
    -droute_end_iter 64 -verbose 1} message]} {
  lappend route_errors "detailed route: $message"
} else {
  set violations [detailed_route_num_drvs]
}

# Count the routed nets: every signal net with two or more pins and a wire
set nets 0
set routed 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  incr nets
  if {[$net getWire] ne "NULL"} { incr routed }
}
puts "access: nets routed $routed of $nets, unrouted [expr {$nets - $routed}]"
puts "access: DRC violations [expr {$violations < 0 ? "not counted" : $violations}]"
write_def $access_dir/abstract_top.def

# Verdict
set faults $route_errors
if {$pins == 0} { lappend faults "no signal pins on the block" }
if {$reached != $pins} { lappend faults "[expr {$pins - $reached}] pins without access" }
if {$routed != $nets} { lappend faults "[expr {$nets - $routed}] nets unrouted" }
if {$violations != 0} { lappend faults "DRC violations $violations" }
if {[llength $faults]} {
  puts "access: FAIL [join $faults {, }]"
  exit 1
}
puts "access: PASS $reached of $pins pins with access points, $routed of $nets nets routed, 0 DRC violations"
