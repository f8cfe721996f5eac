# Layout check

source flow/open.tcl
open_stage place

# Check that every SRAM sits inside the core, on the grid, in an allowed orientation and clear of the others
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set faults 0
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { puts "macro $name is not fixed"; incr faults }
  if {[$inst getOrient] ni {R0 MY MX R180}} { puts "macro $name is turned [$inst getOrient]"; incr faults }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "macro $name lies outside the core"
    incr faults
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} { puts "macro $name is off the manufacturing grid"; incr faults }
  foreach {other other_box} $boxes {
    if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax]
        && [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
      puts "macro $name overlaps $other"
      incr faults
    }
  }
  lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
puts "macros checked: [expr {[llength $boxes] / 2}], faults: $faults"
if {$faults > 0} { error "macro placement check failed" }

# Check the cells' legality
check_placement -verbose

# Check the supplies
source flow/check_supply.tcl
puts "layout check passed"
