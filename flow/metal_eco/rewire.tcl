# Metal-only ECO: spares rewired on the routed database

source flow/backend_open.tcl
source flow/functional_eco/common.tcl
open_database $::env(ECO_START)
set report_dir $eco_dir/rewire
file mkdir $report_dir
set block [eco_block]
set cells_before [llength [$block getInsts]]

# Read the edit that the assignment wrote
set freed {}
set connections {}
set route_nets {}
set channel [open $eco_dir/spare/edit.txt]
foreach line [split [string trim [read $channel]] \n] {
  switch -- [lindex $line 0] {
    free { lappend freed [lindex $line 1] }
    connect { lappend connections [lrange $line 1 end] }
    route { lappend route_nets [lindex $line 1] }
    default { error "edit line not understood: $line" }
  }
}
close $channel
puts "edit: [llength $freed] spares, [llength $connections] connections, [llength $route_nets] nets to route"

# Take dont_touch off the used spares and off the nets that the edit changes, tie nets included
foreach name $freed {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "spare $name is not in the database" }
  $inst setDoNotTouch 0
}
set tie_nets {}
foreach name $route_nets {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net isDoNotTouch]} {
    $net setDoNotTouch 0
    lappend tie_nets $net
  }
}

# Move each pin onto its patch net, creating the new nets
set created 0
foreach connection $connections {
  lassign $connection inst_name pin_name net_name kind
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} { error "instance $inst_name is not in the database" }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} { error "pin $inst_name/$pin_name does not exist" }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    if {$kind ne "new"} { error "net $net_name is not in the database" }
    set net [odb::dbNet_create $block $net_name]
    $net setSigType SIGNAL
    incr created
  }
  $iterm disconnect
  $iterm connect $net
}
puts "connected [llength $connections] pins, $created new nets"

# Keep the tie nets dont_touch, as the unused spares on them are
foreach net $tie_nets { $net setDoNotTouch 1 }

# Check every net that the edit touched: one driver, and a load unless it is a dead gate's output
set failures 0
foreach name $route_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "net $name is missing after the edit" }
  set drivers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { incr drivers }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { incr drivers }
  }
  if {$drivers != 1} {
    puts "net $name has $drivers drivers"
    incr failures
  }
  if {[load_count $net] == 0} { puts "net $name has no load" }
}
foreach name $freed {
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
      puts "input [$iterm getName] is floating"
      incr failures
    }
  }
}
if {$failures} { error "$failures faults in the edited nets" }
if {[llength [$block getInsts]] != $cells_before} { error "the edit changed the number of cells" }

# Take the wires off the nets to route
set destroyed 0
foreach name $route_nets {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "wires taken off: $destroyed of [llength $route_nets] nets"

set channel [open $report_dir/route_nets.txt w]
puts $channel [join $route_nets \n]
close $channel
write_db $report_dir/rewire.odb
write_def $report_dir/rewire.def
puts "rewire: done, $cells_before cells"
