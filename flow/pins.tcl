# Pin placement

source flow/open.tcl
open_stage macros

# Give every signal port the pin shape that the frozen table holds for it
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set table [open flow/pins_frozen.tsv]
set placed 0
foreach line [split [read $table] \n] {
  if {$line eq "" || [string index $line 0] eq "#"} continue
  lassign [split $line \t] name layer x0 y0 x1 y1 status
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { error "the frozen pin $name is no port of the netlist" }
  foreach old [$bterm getBPins] { odb::dbBPin_destroy $old }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [$tech findLayer $layer] {*}[lmap value [list $x0 $y0 $x1 $y1] { expr {round($value * $dbu)} }]
  $bpin setPlacementStatus [expr {$status eq "FIXED" ? "FIRM" : "PLACED"}]
  incr placed
}
close $table

# Every signal port must have come from the table
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[llength [$bterm getBPins]] == 0} { error "port [$bterm getName] has no frozen pin" }
}
puts "pins: $placed placed from the frozen table"

save_stage pins
