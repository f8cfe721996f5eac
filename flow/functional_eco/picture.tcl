# Picture of the ECO on the final layout

source flow/config.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $sram_lefs] { read_lef $lef }
read_lef $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
set eco_dir $::env(ECO_DIR)
read_def $eco_dir/final/mauve_rmw.def

proc read_names {path} {
  set channel [open $path]
  set names [split [string trim [read $channel]] \n]
  close $channel
  return $names
}

# Draw the rerouted nets as the only clock-type nets, since the display groups nets by type, and highlight the
# added and resized cells. The types change for this picture only.
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} { $net setSigType SIGNAL }
}
set nets 0
foreach name [read_names $eco_dir/report/rerouted_nets.txt] {
  set net [$block findNet $name]
  if {$name eq "" || $net eq "NULL"} continue
  $net setSigType CLOCK
  incr nets
}
set cells 0
set area {1e9 1e9 -1e9 -1e9}
foreach {list group} {added_cells 0 resized_cells 1} {
  foreach name [read_names $eco_dir/report/$list.txt] {
    set inst [$block findInst $name]
    if {$name eq "" || $inst eq "NULL"} continue
    gui::highlight_inst $name $group
    incr cells
    set box [$inst getBBox]
    lassign $area x0 y0 x1 y1
    set area [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
      [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
  }
}
puts "shown: $nets nets, $cells cells"
if {$cells == 0} { error "no ECO cell found in the final layout" }

# Show the SRAMs, the highlighted cells and the rerouted wires: no other cells, supply grid, wires or fill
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
# Frame the ECO's cells with a margin of 10 um
set dbu [$block getDbUnitsPerMicron]
lassign $area x0 y0 x1 y1
set frame [list [expr {$x0 / $dbu - 10}] [expr {$y0 / $dbu - 10}] [expr {$x1 / $dbu + 10}] [expr {$y1 / $dbu + 10}]]
set resolution [expr {max(([lindex $frame 2] - [lindex $frame 0]), ([lindex $frame 3] - [lindex $frame 1])) / 600.0}]
save_image -area $frame -resolution $resolution {*}$controls [file normalize $::env(PICTURE)]
