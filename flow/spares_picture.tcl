# Picture of the spare clusters on the final layout

source flow/config.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $sram_lefs] { read_lef $lef }
read_lef $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_def $::env(BACKEND_DIR)/final/mauve_rmw.def

# Highlight the spare gates, the core clock's spare flip-flops and the fabric's, in three groups
set counts {0 0 0}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name] || [string match *_tie $name]} continue
  set group [expr {[string match *_ff_hclk_* $name] ? 2 : [string match *_ff_clk_* $name] ? 1 : 0}]
  gui::highlight_inst $name $group
  lset counts $group [expr {[lindex $counts $group] + 1}]
}
puts "shown: [lindex $counts 0] spare gates, [lindex $counts 1] clk and [lindex $counts 2] hclk spare flip-flops"
if {[lindex $counts 0] == 0} { error "no spare cell found in the final layout" }

# Show the SRAMs, the cells and the highlights, without wires, supply grid or fill
set controls {}
foreach group {Power Ground Signal Clock} {
  lappend controls -display_option [list Nets/$group false]
}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  lappend controls -display_option [list Layers/$layer false]
}
lappend controls -display_option [list Instances/Physical/Welltap false]
lappend controls -display_option [list "Instances/Physical/Fill cell" false]
lappend controls -display_option [list "Misc/Instances/Names" false]
save_image -resolution 0.25 {*}$controls [file normalize $::env(PICTURE)]
