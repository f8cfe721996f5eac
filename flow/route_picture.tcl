# Picture of the routed design

source flow/config.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $sram_lefs] { read_lef $lef }
read_lef $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_def $::env(BACKEND_DIR)/final/mauve_rmw.def

# Leave the supply grid and fill out so that the signal routes show
save_image -resolution 0.8 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option [list "Instances/Physical/Fill cell" false] runs/mauve_rmw_route.png
