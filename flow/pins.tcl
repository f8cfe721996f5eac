# Pin placement

source flow/open.tcl
open_stage macros

# Keep the clock at the middle of the south edge and the rest in their edge groups
set pin_layer_vertical [lindex $pin_layers_vertical 0]
source $flow_dir/pins/pin_edges.tcl
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical -corner_avoidance 2.0

save_stage pins
