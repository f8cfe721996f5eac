# ECO edit: new cones, dead gates, placement, clocks and scan

source flow/backend_open.tcl
source flow/functional_eco/common.tcl
open_database $::env(ECO_START)
source $eco_dir/patch/patch.tcl
set report_dir $eco_dir/edit
file mkdir $report_dir

set block [eco_block]
set db [ord::get_db]
set_dont_use $dont_use_cells

# Remove the fill
remove_fillers

# Find the layout net of each leaf of the patch, and create the new nets
set layout_nets {}
set leaf_nets {}
set new_nets {}
foreach entry $patch_nets {
  lassign $entry net kind first second
  switch $kind {
    new {
      if {[$block findNet $first] ne "NULL"} { error "net $first is already in the layout" }
      set layout_net [odb::dbNet_create $block $first]
      dict set new_nets [$layout_net getName] 1
    }
    port {
      set layout_net [[$block findBTerm $first] getNet]
      # Take the port buffer's output where there is one, as the rest of the logic does
      foreach iterm [$layout_net getITerms] {
        if {[string match port_buffer* [[$iterm getInst] getName]]} {
          set layout_net [[lindex [output_iterms [$iterm getInst]] 0] getNet]
          break
        }
      }
    }
    register - sram {
      set inst [$block findInst $first]
      if {$inst eq "NULL"} { error "patch leaf $first is not in the layout" }
      set iterm [$inst findITerm $second]
      set layout_net [$iterm getNet]
      if {$layout_net eq "NULL"} {
        set layout_net [odb::dbNet_create $block ${patch_prefix}_[regsub -all {[^A-Za-z0-9_]} $net _]]
        $iterm connect $layout_net
      }
    }
    default { error "unknown net kind $kind" }
  }
  dict set layout_nets $net $layout_net
  if {$kind ne "new"} { dict set leaf_nets [$layout_net getName] 1 }
}
puts "patch nets: [dict size $new_nets] new, [dict size $leaf_nets] from the layout"

# Create the gates of the patch
set new_insts {}
foreach entry $patch_gates {
  lassign $entry name master pins
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  if {$inst eq "NULL"} { error "cannot create $name ($master)" }
  foreach {pin net} $pins { [$inst findITerm $pin] connect [dict get $layout_nets $net] }
  dict set new_insts $name $inst
}

# Create the new flip-flops as their scan twins, under the names of the new synthesis
set new_flops {}
foreach entry $patch_registers {
  lassign $entry name master clock gate pins
  set scan_master ""
  foreach {flop scan} $scan_flop_masters {
    if {[string match ${flop}_* $master]} { set scan_master [string map [list $flop $scan] $master] }
  }
  if {$scan_master eq ""} { error "$master has no scan twin" }
  set inst [odb::dbInst_create $block [$db findMaster $scan_master] $name]
  if {$inst eq "NULL"} { error "cannot create flip-flop $name" }
  foreach {pin net} $pins { [$inst findITerm $pin] connect [dict get $layout_nets $net] }
  dict set new_insts $name $inst
  lappend new_flops [list $inst $clock $gate]
}
puts "patch cells: [llength $patch_gates] gates, [llength $new_flops] flip-flops"

# Move each changed endpoint onto the patch, keeping the old net for the sweep
set old_nets {}
set port_buffers 0
foreach entry $patch_endpoints {
  lassign $entry kind name pin net
  set patch_net [dict get $layout_nets $net]
  if {$kind eq "input"} {
    set iterm [[$block findInst $name] findITerm $pin]
  } else {
    # An output port takes the patch through its buffer; a port without one gets a buffer
    set port_net [[$block findBTerm $name] getNet]
    set driver [driver_iterm $port_net]
    if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      set iterm [[$driver getInst] findITerm A]
    } else {
      if {$driver ne ""} {
        $driver disconnect
        dict set old_nets [$port_net getName] $port_net
      }
      set buffer [odb::dbInst_create $block [$db findMaster $port_buffer] ${patch_prefix}_port_buffer_$port_buffers]
      incr port_buffers
      [$buffer findITerm Y] connect $port_net
      set iterm [$buffer findITerm A]
      dict set new_insts [$buffer getName] $buffer
    }
  }
  # Port buffers are dont_touch: free them for the reconnection only
  set endpoint_inst [$iterm getInst]
  set kept [$endpoint_inst isDoNotTouch]
  $endpoint_inst setDoNotTouch 0
  set old_net [$iterm getNet]
  if {$old_net ne "NULL"} {
    $iterm disconnect
    dict set old_nets [$old_net getName] $old_net
  }
  $iterm connect $patch_net
  $endpoint_inst setDoNotTouch $kept
}
puts "endpoints moved onto the patch: [llength $patch_endpoints], port buffers added: $port_buffers"

# Remove the flip-flops that the new RTL drops, and close their chain links
set removed_cells {}
foreach name $patch_removed {
  set inst [$block findInst $name]
  set previous [[$inst findITerm SI] getNet]
  set next [[$inst findITerm QN] getNet]
  foreach iterm [$next getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI" && [is_flop [$iterm getInst]]} {
      $iterm disconnect
      $iterm connect $previous
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set old_nets [$net getName] $net }
  }
  lappend removed_cells $name
  odb::dbInst_destroy $inst
}

# Sweep the gates left without loads, repair buffers of the old cones included. The work list holds net
# names, since a net can be destroyed while it still waits there.
set work [dict keys $old_nets]
set touched_nets {}
while {[llength $work]} {
  set net [$block findNet [lindex $work end]]
  set work [lrange $work 0 end-1]
  if {$net eq "NULL"} continue
  dict set touched_nets [$net getName] 1
  if {[load_count $net] > 0} continue
  set driver [driver_iterm $net]
  if {$driver eq ""} {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} { odb::dbNet_destroy $net }
    continue
  }
  set inst [$driver getInst]
  if {[is_flop $inst] || ![is_logic $inst] || [dict exists $new_insts [$inst getName]]} continue
  set used 0
  foreach iterm [output_iterms $inst] {
    if {[$iterm getNet] ne "NULL" && [load_count [$iterm getNet]] > 0} { set used 1 }
  }
  if {$used} continue
  set inputs {}
  foreach iterm [$inst getITerms] {
    set input_net [$iterm getNet]
    if {$input_net ne "NULL" && ![$input_net isSpecial] && [$iterm isInputSignal]} { lappend inputs [$input_net getName] }
  }
  set outputs [lmap iterm [output_iterms $inst] { $iterm getNet }]
  lappend removed_cells [$inst getName]
  odb::dbInst_destroy $inst
  foreach output $outputs {
    if {$output ne "NULL" && [llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
      odb::dbNet_destroy $output
    }
  }
  lappend work {*}$inputs
}
puts "dead gates swept: [llength $removed_cells]"

# Place each new cell at the centre of the pins it connects to, a few rounds so that cells inside the patch settle
set placed {}
for {set round 0} {$round < 4} {incr round} {
  dict for {name inst} $new_insts {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [[$iterm getMTerm] getName] in {CLK SE SI}} continue
      set others [expr {[$iterm isOutputSignal] ? [$net getITerms] : [list [driver_iterm $net]]}]
      foreach other $others {
        if {$other eq "" || $other eq $iterm} continue
        set other_inst [$other getInst]
        if {[dict exists $new_insts [$other_inst getName]] && ![dict exists $placed [$other_inst getName]]} continue
        if {[$other_inst getPlacementStatus] eq "NONE"} continue
        lassign [pin_center $other] x y
        incr sum_x $x
        incr sum_y $y
        incr count
      }
      if {[$iterm isInputSignal] && [driver_iterm $net] eq ""} {
        foreach bterm [$net getBTerms] {
          lassign [$bterm getFirstPinLocation] found x y
          if {$found} { incr sum_x $x; incr sum_y $y; incr count }
        }
      }
    }
    if {$count == 0} continue
    set core [$block getCoreArea]
    set x [expr {min(max($sum_x / $count, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
    set y [expr {min(max($sum_y / $count, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict set placed $name 1
  }
}
if {[dict size $placed] != [dict size $new_insts]} {
  error "[expr {[dict size $new_insts] - [dict size $placed]}] new cells found no pin to place them by"
}

# Index the flip-flops of the layout by clock port and clock gate, for the clock and scan links
set flops_by_domain {}
set leaf_source {}
foreach inst [$block getInsts] {
  if {![is_flop $inst] || [dict exists $new_insts [$inst getName]]} continue
  set leaf [[$inst findITerm CLK] getNet]
  if {$leaf eq "NULL"} continue
  if {![dict exists $leaf_source [$leaf getName]]} {
    dict set leaf_source [$leaf getName] [clock_source [$inst findITerm CLK]]
  }
  dict lappend flops_by_domain [dict get $leaf_source [$leaf getName]] $inst
}

proc nearest_flop {candidates inst} {
  lassign [inst_center $inst] x y
  set best ""
  set best_distance 1e18
  foreach candidate $candidates {
    lassign [inst_center $candidate] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$distance < $best_distance} { set best $candidate; set best_distance $distance }
  }
  return $best
}

# Clock each new flip-flop from the nearest leaf of its own clock, and put it on the chain of its nearest
# neighbour, just ahead of that neighbour. A new flip-flop then never ends a chain, and no end moves.
set clock_report [open $report_dir/clock_scan.txt w]
foreach entry $new_flops {
  lassign $entry inst clock gate
  set key [list $clock $gate]
  if {![dict exists $flops_by_domain $key]} { error "no clock leaf of $clock [expr {$gate eq {} ? {} : "behind $gate"}]" }
  set neighbour [nearest_flop [dict get $flops_by_domain $key] $inst]
  set leaf [[$neighbour findITerm CLK] getNet]
  [$inst findITerm CLK] connect $leaf
  dict set touched_nets [$leaf getName] 1

  set scan_in [$neighbour findITerm SI]
  set previous [$scan_in getNet]
  $scan_in disconnect
  [$inst findITerm SI] connect $previous
  $scan_in connect [[$inst findITerm QN] getNet]
  [$inst findITerm SE] connect [[$neighbour findITerm SE] getNet]
  foreach net [list $previous [[$inst findITerm QN] getNet] [[$neighbour findITerm SE] getNet]] {
    dict set touched_nets [$net getName] 1
  }
  puts $clock_report "[$inst getName]: clock $clock leaf [$leaf getName], scan ahead of [$neighbour getName]"
}
close $clock_report
global_connect

# Legalize the new cells with every other cell locked
legalize $new_insts
check_placement -verbose

# List the nets whose pins changed or moved, for the router
foreach name [dict keys $leaf_nets] { dict set touched_nets $name 1 }
dict for {name inst} $new_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched_nets [$net getName] 1 }
  }
}
set channel [open $report_dir/touched_nets.txt w]
foreach name [lsort [dict keys $touched_nets]] {
  if {[$block findNet $name] ne "NULL"} { puts $channel $name }
}
close $channel
set channel [open $report_dir/removed_cells.txt w]
puts $channel [join $removed_cells \n]
close $channel
puts "nets to route again: [dict size $touched_nets]"

# Check the chains: full scan, no broken chain, no first stage at an end
if {[check_chains $report_dir/chains.txt] > 0} { error "scan chains are not whole" }

save_stage edit
