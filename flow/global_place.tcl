# Global placement

source flow/open.tcl
open_stage scan

global_placement -timing_driven -density $place_density -random_seed $place_seed

save_stage global_place
