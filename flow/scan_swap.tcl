# Scan flip-flops

source flow/open.tcl
open_stage power

# Swap each flip-flop for its scan twin under the same name, with the scan enable on SE.
# SI stays open until the chains are stitched after global placement.
set block [ord::get_db_block]
set db [ord::get_db]
set enable_net [[$block findBTerm $scan_enable] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  set twin ""
  foreach {flop scan} $scan_flop_masters {
    if {[string match ${flop}_* $name]} { set twin [$db findMaster [string map [list $flop $scan] $name]] }
  }
  if {$twin eq ""} continue
  set inst_name [$inst getName]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  set nets {}
  foreach pin {CLK D QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $twin $inst_name]
  dict for {pin net} $nets { if {$net ne "NULL"} { [$scan_inst findITerm $pin] connect $net } }
  [$scan_inst findITerm SE] connect $enable_net
  if {$status ne "NONE"} {
    $scan_inst setOrient $orient
    $scan_inst setLocation {*}$location
    $scan_inst setPlacementStatus $status
  }
  incr swapped
}
puts "scan flip-flops: $swapped"
global_connect

save_stage scan
