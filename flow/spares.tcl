# Spare cells

source flow/open.tcl
open_stage global_place

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set pitch [expr {round($spare_pitch * $dbu)}]
# Plan to a reach shortened by the margin, which covers the offset of each cell's centre and the cluster's
# spread on legalization, since the final layout is judged centre to centre
set reach [expr {round(($spare_reach - $spare_reach_margin) * $dbu)}]
set report_dir $flow_dir/spares
file mkdir $report_dir

# Keep the grid's clusters clear of the SRAMs, their halos and the channels between them, and the clusters
# added for reach clear of the halos
set sram_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend sram_boxes [$inst getBBox] }
}

proc in_keepout {x y clearance} {
  global sram_boxes macro_halo dbu
  set margin [expr {round(($macro_halo + $clearance) * $dbu)}]
  foreach box $sram_boxes {
    if {$x >= [$box xMin] - $margin && $x <= [$box xMax] + $margin && $y >= [$box yMin] - $margin && \
        $y <= [$box yMax] + $margin} { return 1 }
  }
  return 0
}

proc tile_of {x y} {
  global core pitch
  list [expr {($x - [$core xMin]) / $pitch}] [expr {($y - [$core yMin]) / $pitch}]
}

# Count the placed logic in each tile of the grid, and find the fabric's flip-flops
set logic_count 0
set tile_logic [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || [string match TAPCELL* [$master getName]]} continue
  incr logic_count
  lassign [$inst getLocation] x y
  dict incr tile_logic [tile_of $x $y]
}
proc flops_on {clock} {
  set found {}
  foreach cell [all_registers -clock $clock -edge_triggered] {
    set inst [[ord::get_db_block] findInst [get_full_name $cell]]
    if {$inst ne "NULL" && ![[$inst getMaster] isBlock]} { lappend found $inst }
  }
  return $found
}
set core_flops [flops_on clk]
set fabric_flops [flops_on hclk]
puts "logic cells: $logic_count; flip-flops: [llength $core_flops] on clk, [llength $fabric_flops] on hclk"

# Put a cluster at the centre of every tile that holds enough logic to be changed, clear of the keep-outs
set clusters {}
set columns [expr {([$core xMax] - [$core xMin]) / $pitch + 1}]
set rows [expr {([$core yMax] - [$core yMin]) / $pitch + 1}]
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {[$core xMin] + $column * $pitch + $pitch / 2}]
    set y [expr {[$core yMin] + $row * $pitch + $pitch / 2}]
    if {$x > [$core xMax] || $y > [$core yMax] || [in_keepout $x $y $spare_macro_clearance]} continue
    if {![dict exists $tile_logic [list $column $row]]} continue
    if {[dict get $tile_logic [list $column $row]] < $spare_tile_min_logic} continue
    lappend clusters [list $x $y [dict get $tile_logic [list $column $row]]]
  }
}
puts "grid clusters: [llength $clusters] at a pitch of $spare_pitch um"

proc manhattan {inst cluster} {
  lassign [$inst getLocation] x y
  expr {abs($x - [lindex $cluster 0]) + abs($y - [lindex $cluster 1])}
}

proc nearest {inst} {
  global clusters
  set best 1e18
  foreach cluster $clusters { set best [expr {min($best, [manhattan $inst $cluster])}] }
  return $best
}

# Add a cluster beside each flip-flop that the grid leaves out of reach, at the nearest point clear of the
# halos, searched outward in steps of one micron. A flip-flop in a gap between SRAMs may find none within
# the reach, and is then listed with the distance that it gets.
set step $dbu
set beyond {}
foreach inst [concat $core_flops $fabric_flops] {
  if {[nearest $inst] <= $reach} continue
  lassign [$inst getLocation] x y
  set placed 0
  for {set distance 0} {$distance <= 3 * $reach && !$placed} {incr distance $step} {
    foreach {dx dy} [list 0 0 2 0 -2 0 0 2 0 -2 1 1 1 -1 -1 1 -1 -1] {
      set cx [expr {$x + $dx * $distance / 2}]
      set cy [expr {$y + $dy * $distance / 2}]
      if {$cx < [$core xMin] || $cx > [$core xMax] || $cy < [$core yMin] || $cy > [$core yMax]} continue
      if {[in_keepout $cx $cy 0]} continue
      lappend clusters [list $cx $cy [dict get $tile_logic [tile_of $x $y]]]
      if {$distance > $reach} { lappend beyond [format "%s %.1f um" [$inst getName] [expr {double($distance) / $dbu}]] }
      set placed 1
      break
    }
  }
  if {!$placed} { error "no room for a spare cluster near [$inst getName]" }
}
foreach line $beyond { puts "beyond the reach: $line" }
puts "clusters after the reach check: [llength $clusters]"

# Give a cluster a fabric flip-flop where hclk logic is within reach
set fabric [lmap cluster $clusters {
  set near 0
  foreach inst $fabric_flops {
    if {[manhattan $inst $cluster] <= $reach} { set near 1; break }
  }
  set near
}]

# Fill the budget, which counts every cell that the stage adds, ties included: a set of gates for every
# cluster, then a second set in the busiest tiles
set set_size 0
foreach {type master count} $spare_gates { incr set_size $count }
set budget [expr {int($spare_budget_percent / 100.0 * $logic_count)}]
set sets [lrepeat [llength $clusters] 1]
set total 0
foreach near $fabric {
  incr total [expr {1 + $set_size + $spare_core_flops + $near * $spare_fabric_flops}]
}
set busiest [lsort -integer -decreasing -indices [lmap cluster $clusters { lindex $cluster 2 }]]
foreach index $busiest {
  if {$total + $set_size > $budget} break
  lset sets $index 2
  incr total $set_size
}

# Number the clusters from south-west to north-east
set order [lsort -integer -indices [lmap cluster $clusters { expr {[lindex $cluster 1] / $pitch * 1000000 + [lindex $cluster 0]} }]]

# Create, tie and place each cluster's cells in a block of rows around its point
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set tie_master [[ord::get_db] findMaster $spare_tie]
set clock_nets [dict create clk [[$block findBTerm clk] getNet] hclk [[$block findBTerm hclk] getNet]]
set scan_enable_net [[$block findBTerm $scan_enable] getNet]
set listing [open $report_dir/spares.tsv w]
puts $listing "name\tcluster\ttype\tmaster\tclock"
set summary [open $report_dir/clusters.tsv w]
puts $summary "cluster\tx_um\ty_um\ttile_logic\tsets\tfabric_flop"
set number 0
set spare_count 0
foreach index $order {
  lassign [lindex $clusters $index] x y load
  set cluster [format "c%03d" $number]
  incr number

  set cells {}
  for {set copy 0} {$copy < [lindex $sets $index]} {incr copy} {
    foreach {type master count} $spare_gates {
      for {set k 0} {$k < $count} {incr k} { lappend cells [list $type $master ""] }
    }
  }
  for {set k 0} {$k < $spare_core_flops} {incr k} { lappend cells [list ff_clk $spare_flop clk] }
  set near [lindex $fabric $index]
  if {$near} {
    for {set k 0} {$k < $spare_fabric_flops} {incr k} { lappend cells [list ff_hclk $spare_flop hclk] }
  }

  set tie [odb::dbInst_create $block $tie_master spare_${cluster}_tie]
  set tie_net [odb::dbNet_create $block spare_${cluster}_low]
  [$tie findITerm L] connect $tie_net
  set placed [list $tie]

  set counts [dict create]
  foreach cell $cells {
    lassign $cell type master clock
    set k [expr {[dict exists $counts $type] ? [dict get $counts $type] : 0}]
    dict set counts $type [expr {$k + 1}]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] spare_${cluster}_${type}_$k]
    # Tie every input low. A flip-flop takes its clock's port net for the tree builder and the scan
    # enable, and its scan input comes with the chains.
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set pin [[$iterm getMTerm] getName]
      if {$clock ne "" && $pin eq "CLK"} {
        $iterm connect [dict get $clock_nets $clock]
      } elseif {$clock ne "" && $pin eq "SE"} {
        $iterm connect $scan_enable_net
      } elseif {$clock eq "" || $pin ne "SI"} {
        $iterm connect $tie_net
      }
    }
    puts $listing "[$inst getName]\t$cluster\t$type\t$master\t$clock"
    lappend placed $inst
    incr spare_count
  }
  puts $summary [format "%s\t%.2f\t%.2f\t%d\t%d\t%d" $cluster [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
    $load [lindex $sets $index] $near]

  # Rows of at most the cluster width, alternating above and below the point
  set width_limit [expr {round($spare_cluster_width * $dbu)}]
  set base_y [expr {[$core yMin] + ($y - [$core yMin]) / $row_height * $row_height}]
  set start_x [expr {[$core xMin] + ($x - $width_limit / 2 - [$core xMin]) / $site_width * $site_width}]
  set cursor $start_x
  set band 0
  foreach inst $placed {
    set width [[$inst getMaster] getWidth]
    if {$cursor + $width > $start_x + $width_limit} {
      incr band
      set cursor $start_x
    }
    set offset [expr {($band + 1) / 2 * ($band % 2 ? 1 : -1)}]
    $inst setLocation $cursor [expr {$base_y + $offset * $row_height}]
    $inst setPlacementStatus PLACED
    set cursor [expr {$cursor + $width}]
  }
}
close $listing
close $summary
puts "spare cells: $spare_count and $number ties in $number clusters, budget $budget ($spare_budget_percent% of\
  $logic_count logic cells)"

# Legalize, then hold the gates and ties where they are. The flip-flops stay movable, for the clock tree.
detailed_placement
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  if {[string match SDFH* [[$inst getMaster] getName]]} continue
  $inst setPlacementStatus FIRM
  $inst setDoNotTouch 1
}
foreach net [$block getNets] {
  if {[string match spare_* [$net getName]]} { $net setDoNotTouch 1 }
}
check_placement -verbose
global_connect

save_stage spares
