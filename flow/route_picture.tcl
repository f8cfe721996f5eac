# Picture of the routed design

source flow/config.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $sram_lefs] { read_lef $lef }
read_lef $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_def $::env(BACKEND_DIR)/final/mauve_rmw.def
set picture [expr {[info exists ::env(PICTURE)] ? $::env(PICTURE) : "runs/mauve_rmw_route.png"}]

# Show the SRAMs, the cells, the pins with their nets, and the clock trunk, on M4 to M7. The display
# groups nets by type, so the port nets are shown as one type and the clock nets that reach flip-flops as
# another, for this picture only.
set controls {}
foreach layer {M1 M2 M3 M8 M9} {
  lappend controls -display_option [list Layers/$layer false]
}
foreach group {Power Ground Signal} {
  lappend controls -display_option [list Nets/$group false]
}
lappend controls -display_option [list "Instances/Physical/Fill cell" false]
lappend controls -display_option [list "Misc/Instances/Names" false]

foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { $net setSigType ANALOG }
}

# Leave only the trunk, the tree nets that drive buffers alone, as clock nets
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match BUFx* [[[$iterm getInst] getMaster] getName]]} {
      $net setSigType SIGNAL
      break
    }
  }
}

save_image -resolution 0.25 {*}$controls [file normalize $picture]
