# Scan chains

source flow/open.tcl
open_stage spares

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Trace a clock pin back through clock gates and buffers to its port
proc clock_port {iterm} {
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set iterm ""
    foreach input {CLK A} {
      set found [$inst findITerm $input]
      if {$found ne "NULL"} { set iterm $found; break }
    }
    if {$iterm eq ""} { return "" }
  }
}

# Sort the scan flip-flops by clock
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set port [clock_port [$inst findITerm CLK]]
  if {$port ni {clk hclk}} { error "scan flip-flop [$inst getName] has no clock from a port" }
  dict lappend flops $port $inst
}
dict for {port insts} $flops { puts "scan flip-flops on $port: [llength $insts]" }

# Order a chain from south to north in bands, alternating direction from band to band
proc band_order {insts band} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {int($y / $band)}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}

# Split the core flip-flops into vertical stripes of equal count, one chain each, and give the fabric its own
set core_chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  if {$chain != $scan_fabric_chain} { lappend core_chains $chain }
}
set core_flops [lmap inst [dict get $flops clk] { list [lindex [$inst getLocation] 0] $inst }]
set core_flops [lmap entry [lsort -integer -index 0 $core_flops] { lindex $entry 1 }]
set per_chain [expr {int(ceil([llength $core_flops] / double([llength $core_chains])))}]
set chains [dict create]
set band [expr {int(10.0 * $dbu)}]
foreach chain $core_chains {
  set first [expr {[lsearch $core_chains $chain] * $per_chain}]
  dict set chains $chain [band_order [lrange $core_flops $first [expr {$first + $per_chain - 1}]] $band]
}
set fabric_flops {}
if {[dict exists $flops hclk]} { set fabric_flops [dict get $flops hclk] }
dict set chains $scan_fabric_chain [band_order $fabric_flops $band]

# Keep a synchronizer's first stage off the end of a chain, since its output would then reach a port
dict for {chain members} $chains {
  if {[llength $members] > 1 && [string match $sync_first_stage [[lindex $members end] getName]]} {
    set index [expr {[llength $members] - 2}]
    while {$index >= 0 && [string match $sync_first_stage [[lindex $members $index] getName]]} { incr index -1 }
    set members [concat [lrange $members 0 $index-1] [lrange $members $index+1 end] [list [lindex $members $index]]]
    dict set chains $chain $members
  }
}

# Stitch each chain from scan_in to scan_out; a buffer drives the port in place of the constant
set buffer_master [[ord::get_db] findMaster $scan_out_buffer]
dict for {chain members} $chains {
  set in_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set previous $in_net
  foreach inst $members {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]

    # Give a spare flip-flop, whose output is open, a net for the chain
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block [$inst getName]_scan]
      [$inst findITerm QN] connect $previous
    }
  }
  set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  foreach iterm [$out_net getITerms] {
    set driver [$iterm getInst]
    $iterm disconnect
    set used [lmap term [$driver getITerms] { expr {[$term isOutputSignal] && [$term getNet] ne "NULL"} }]
    if {1 ni $used} { odb::dbInst_destroy $driver }
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net
  lassign [[$block findBTerm "scan_out\[$chain\]"] getFirstPinLocation] found x y
  $buffer setLocation $x [expr {max($y, [[$block getCoreArea] yMin])}]
  $buffer setPlacementStatus PLACED
  puts "scan chain $chain: [llength $members] flip-flops, last [[lindex $members end] getName]"
}

# Remove tie cells that held only the scan outputs
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  set net [[lindex [lmap term [$inst getITerms] { if {[$term isOutputSignal]} { set term } else continue }] 0] getNet]
  if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
    odb::dbInst_destroy $inst
  }
}
global_connect

# Buffer the scan enable and the other heavy nets
estimate_parasitics -placement
repair_design
report_net $scan_enable

save_stage scan_stitch
