# Flow settings

# Platform
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef]
set sram_masters {fakeram7_64x256 fakeram7_256x32 fakeram7_128x64}
set sram_lefs [lmap master $sram_masters { file join $platform_dir lef $master.lef }]
set slow_libs {}
foreach vt {LVT RVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    lappend slow_libs {*}[glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}
foreach master $sram_masters { lappend slow_libs $platform_dir/lib/NLDM/$master.lib }
set site asap7sc7p5t
set thread_count 8
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHLx* DLLx* ICG* SDFL*}
set layout_sdc constraints/mauve_rmw_layout.sdc

# Floorplan
set core_utilization 0.48
set die_aspect [expr {4.0 / 3.0}]
set core_margin 2.16

# The outline followed the netlist until RTL freeze and is now fixed as {width height}. It was solved for
# 48% from the synthesis of the frozen RTL (14,731 um2 of cells with scan twins, 210 um2 of taps).
set die_size {318.546 238.950}
set scan_flop_masters {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}

# Macros
set macro_halo 2.16
set macro_channel_min 6.0
# SRAM pins lie on the M4 track pitch (0.048 um) counted from the macro origin, so each SRAM's y snaps to
# 2.16 um, a multiple of both that pitch and the row height. On the row height alone the north row lost pin access.
set macro_grid 2.16

# Pins
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5 M7}

# Power grid
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
set row_min_width 10.0
set rail_strap_width 0.12
set rail_strap_spacing 0.072
set rail_strap_pitch 5.4
set mesh_width 1.6
set mesh_pitch_m8 10.0
set mesh_pitch_m9 20.0
set macro_strap_width 0.408
set macro_strap_pitch 3.0

# Routing: M1 holds the cells' pins and rails, and M8 and M9 the power mesh
set signal_layers M2-M7
set clock_layers M4-M7

# Placement
set place_density 0.62
set place_seed 1
set place_setup_margin 0

# Spares
# Clusters stand on a grid whose pitch equals the reach less its margin, so that no point of a tile is
# further than the reach (Manhattan) from its cluster. The reach is the wire that a spare may add to a
# 1.1 GHz path, derived in the plan's section on spare cells.
set spare_reach 24.0
set spare_pitch 22.0
set spare_reach_margin 2.0
set spare_macro_clearance 3.0
# A tile with fewer logic cells gets no cluster of its own, only those that its flip-flops need for reach
set spare_tile_min_logic 50
set spare_cluster_width 4.32
# The tree, the repairs and the hold cells add about 9% to the cells counted at placement, so 1.1% of those
# is about 1% of the final layout
set spare_budget_percent 1.1
set spare_gates {
  inv INVx2_ASAP7_75t_R 3
  buf BUFx2_ASAP7_75t_R 1
  nand2 NAND2x1_ASAP7_75t_R 1
  nor2 NOR2x1_ASAP7_75t_R 1
  aoi21 AOI21x1_ASAP7_75t_R 1
  oai21 OAI21x1_ASAP7_75t_R 1
  xor2 XOR2x1_ASAP7_75t_R 1
  mux2 AO22x1_ASAP7_75t_R 1
}
set spare_flop SDFHx1_ASAP7_75t_R
set spare_core_flops 1
set spare_fabric_flops 1
set spare_tie TIELOx1_ASAP7_75t_R

# Scan
set scan_chains 16

# The fabric's own chain, which the constraints time on hclk
set scan_fabric_chain 15
set scan_enable scan_en
set scan_out_buffer BUFx2_ASAP7_75t_R
set sync_first_stage *first_stage*
