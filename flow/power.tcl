# Taps and power grid

source flow/open.tcl
open_stage pins

# Cut rows round the SRAMs and place taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width

# Connect supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2, rail straps on M5, mesh on M8 and M9. Vias through V6 and V8 get a wider cut pitch
# to keep the cut spacing.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $rail_strap_width -spacing $rail_strap_spacing -pitch $rail_strap_pitch -offset 0.3
foreach {layer pitch} [list M8 $mesh_pitch_m8 M9 $mesh_pitch_m9] {
  add_pdn_stripe -grid core -layer $layer -width $mesh_width -pitch $pitch -spacing [expr {$pitch / 2 - $mesh_width}] \
    -offset [expr {$pitch / 4}]
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# Five rows of cuts keep each via stack's M6 pad under the 0.64 um width limit of M6.W.2
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.114 -max_rows 5
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Straps down to the SRAMs' M4 pins
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_masters -halo [lrepeat 4 $macro_halo]
add_pdn_stripe -grid sram -layer M5 -width $macro_strap_width -pitch $macro_strap_pitch -offset [expr {$macro_strap_pitch / 2}]
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M8} -cut_pitch 0.114 -max_rows 5

pdngen

source flow/check_supply.tcl
save_stage power
