# Picture of the used spares and their new wires

source flow/config.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $sram_lefs] { read_lef $lef }
read_lef $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
set eco_dir $::env(ECO_DIR)
read_def $eco_dir/final/mauve_rmw.def

proc read_lines {path} {
  set channel [open $path]
  set lines [split [string trim [read $channel]] \n]
  close $channel
  return $lines
}

# Draw the rerouted nets as the only clock-type nets, since the display groups nets by type, and highlight the
# used spares, gates and flip-flop apart. The types change for this picture only.
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} { $net setSigType SIGNAL }
}
set nets 0
foreach name [read_lines $eco_dir/rewire/route_nets.txt] {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "rerouted net $name is not in the final layout" }
  $net setSigType CLOCK
  incr nets
}
set cells 0
set area {1e9 1e9 -1e9 -1e9}
foreach line [read_lines $eco_dir/spare/edit.txt] {
  if {[lindex $line 0] ne "free"} continue
  set name [lindex $line 1]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "used spare $name is not in the final layout" }
  gui::highlight_inst $name [expr {[string match *_ff_* $name] ? 1 : 0}]
  incr cells
  set box [$inst getBBox]
  lassign $area x0 y0 x1 y1
  set area [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
    [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
}
puts "shown: $nets nets, $cells spares"
if {$cells == 0} { error "no used spare found in the final layout" }

# Show the SRAMs, the used spares and the rerouted wires: no other cells, supply grid, wires or fill
set controls {}
foreach group {Power Ground Signal} {
  lappend controls -display_option [list Nets/$group false]
}
foreach layer {M1 M8 M9} {
  lappend controls -display_option [list Layers/$layer false]
}
foreach kind {Combinational Sequential "Clock tree/Buffer/Inverter" "Clock tree/Clock gate"} {
  lappend controls -display_option [list "Instances/StdCells/$kind" false]
}
lappend controls -display_option [list Instances/Physical/Welltap false]
lappend controls -display_option [list "Instances/Physical/Fill cell" false]
lappend controls -display_option [list "Misc/Instances/Names" false]

# Frame the used spares and the pins they reach with a margin of 15 um
set dbu [$block getDbUnitsPerMicron]
foreach name [read_lines $eco_dir/rewire/route_nets.txt] {
  set net [$block findNet $name]
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lassign $area x0 y0 x1 y1
    set area [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
      [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
  }
}
lassign $area x0 y0 x1 y1
set frame [list [expr {$x0 / $dbu - 15}] [expr {$y0 / $dbu - 15}] [expr {$x1 / $dbu + 15}] [expr {$y1 / $dbu + 15}]]
set resolution [expr {max(([lindex $frame 2] - [lindex $frame 0]), ([lindex $frame 3] - [lindex $frame 1])) / 700.0}]
save_image -area $frame -resolution $resolution {*}$controls [file normalize $::env(PICTURE)]
