# Back-end settings

# Corners
# The trunk's two largest buffers are SLVT, so that library joins the LVT and RVT ones.
set clock_lef $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
lappend slow_libs {*}[glob $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_SLVT_SS_nldm_*.lib*]
set fast_libs [lmap lib $slow_libs { string map {_SS_ _FF_} $lib }]
set typical_libs [lmap lib $slow_libs { string map {_SS_ _TT_} $lib }]

# Ports
set port_buffer BUFx4_ASAP7_75t_R

# Clocks
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set clock_buffers {BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L}
set clock_gate_cell ICGx8DC_ASAP7_75t_L
set clock_wire_layer M5
set clock_trunk_layers M5-M7
set clock_leaf_size 32
set clock_leaf_diameter 50
set clock_max_slew 55
set clock_max_skew 45
set macro_clock_buffer BUFx4f_ASAP7_75t_L
set macro_clock_stages 3
set macro_clock_sizes {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L
  BUFx12f_ASAP7_75t_L BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4f_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R}
set macro_clock_lead 15
# Routed leads further than this from the middle of the window, within 5 ps of an edge or outside, are
# trimmed again
set macro_clock_routed_tolerance 10
# SRAM clock drivers, judged before routing 10 ps under the clock-path limit
set macro_clock_max_slew 70

# Repair
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
  HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set setup_margin 10
set hold_margin 12
set hold_buffer_percent 10

# Routing
# Extraction of the routed wires reads setup about 20 ps worse than the global routes, so the repair on the
# global routes aims that much higher than the one after the tree
set route_setup_margin 30
# Access window of each port pin, kept free of other nets' vias on the layers beside the pin's: the pin
# and a stretch of a wide spacing and a via behind it, and a track on each side
set pin_window_depth 0.3
set pin_window_side 0.048
set pin_window_layers {M3 M4 M5 M6 M7}
set route_layer_adjustments {M2 0.5 M3 0.4 M4 0.3 M5 0.3 M6 0.2 M7 0.2}
set route_congestion_iterations 100
set route_end_iteration 64
set route_seed 1

# Eco
set eco_rounds 2
# Hold on the extracted routes is kept 11 ps clear, since sign-off reads it within a picosecond or two
set eco_hold_margin 11

# Finish
set filler_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set rc_rules $platform_dir/rcx_patterns.rules
set spef_corners {slow typical fast}

# Views
set handoff_sdc constraints/mauve_rmw_func.sdc
