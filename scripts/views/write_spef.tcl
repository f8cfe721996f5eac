# Parasitics of the final layout

set script write_spef

proc spef_fail {message} {
  puts "$::script: FAIL $message"
  exit 1
}

foreach name {FLOW_HOME LAYOUT_DEF SPEF_DIR} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    spef_fail "$name is not set"
  }
}
source flow/config.tcl
source flow/backend_config.tcl
set def_path $::env(LAYOUT_DEF)
set spef_dir $::env(SPEF_DIR)

# Read the kit and the layout
foreach lef [concat [list $tech_lef $clock_lef] $cell_lefs $sram_lefs] {
  if {![file readable $lef]} {
    spef_fail "cannot read LEF $lef"
  }
  read_lef $lef
}
if {![file readable $def_path]} {
  spef_fail "cannot read LAYOUT_DEF ($def_path)"
}
puts "$script: reading $def_path"
read_def $def_path
set block [ord::get_db_block]
if {$block eq "NULL"} {
  spef_fail "no design in $def_path"
}

# Set the kit's via resistances in ohm on the cuts. The technology LEF leaves them at zero, and the sign-off
# extraction sets the same values.
set cut_resistances {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}
foreach {name ohms} $cut_resistances {
  set layer [[ord::get_db_tech] findLayer $name]
  if {$layer eq "NULL"} {
    spef_fail "no cut layer $name in the technology LEF"
  }
  $layer setResistance $ohms
}
puts "$script: cut resistances $cut_resistances"

# Extract with the kit's rules, one extraction for every corner
if {![file readable $rc_rules]} {
  spef_fail "cannot read the extraction rules $rc_rules"
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rc_rules

# Write one file per corner
file mkdir $spef_dir
foreach corner $spef_corners {
  set path $spef_dir/mauve_rmw_$corner.spef
  write_spef $path
  if {![file exists $path] || [file size $path] == 0} {
    spef_fail "nothing written to $path"
  }
  puts "$script: $corner corner in $path"
}
puts "$script: [llength [$block getNets]] nets, [llength $spef_corners] corners written"
