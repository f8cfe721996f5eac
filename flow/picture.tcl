# Picture of the placed design

source flow/config.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $sram_lefs] { read_lef $lef }
read_def $::env(FLOW_DIR)/place/place.def

# Leave the supply grid out so that the cells show
save_image -resolution 0.25 -display_option {Nets/Power false} -display_option {Nets/Ground false} runs/mauve_rmw_place.jpg
