# MAUVE-RMW port budgets and crossings

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set fabric_outside [at_mean_arrival hclk]

# West ingress channels
set west_inputs [get_ports {wr_* rr_*}]
set_input_delay {*}$core_outside -max 410 $west_inputs
set_input_delay {*}$core_outside -min 0 $west_inputs

# West status outputs take the east output budget, because the tag pipeline samples them as it does the east write.
set west_outputs [get_ports {rmw_ready rmw_reread_*}]
set_output_delay {*}$core_outside -max 360 $west_outputs
set_output_delay {*}$core_outside -min 0 $west_outputs

# East data-array write and tag-store update
set east_outputs [get_ports {dw_* tu_*}]
set_output_delay {*}$core_outside -max 360 $east_outputs
set_output_delay {*}$core_outside -min 0 $east_outputs

# East abort
set east_inputs [get_ports {da_*}]
set_input_delay {*}$core_outside -max 455 $east_inputs
set_input_delay {*}$core_outside -min 0 $east_inputs

# South AHB-Lite slave
set ahb_inputs [get_ports {hsel haddr* htrans* hwrite hsize* hwdata* hready}]
set_input_delay {*}$fabric_outside -max 1250 $ahb_inputs
set_input_delay {*}$fabric_outside -min 0 $ahb_inputs
set ahb_outputs [get_ports {hreadyout hrdata* hresp}]
set_output_delay {*}$fabric_outside -max 1250 $ahb_outputs
set_output_delay {*}$fabric_outside -min 0 $ahb_outputs

# Resets are synchronous at the port. The core reset gets the west input budget and the fabric reset the AHB-Lite one,
# since the reset controller drives each from a register on its own clock.
set_input_delay {*}$core_outside -max 410 [get_ports rst_n]
set_input_delay {*}$core_outside -min 0 [get_ports rst_n]
set_input_delay {*}$fabric_outside -max 1250 [get_ports hresetn]
set_input_delay {*}$fabric_outside -min 0 [get_ports hresetn]

# BIST results are levels on the core clock and take the east output budget.
set bist_outputs [get_ports {bist_done bist_fail}]
set_output_delay {*}$core_outside -max 360 $bist_outputs
set_output_delay {*}$core_outside -min 0 $bist_outputs

# bist_start is asynchronous and enters a two-flop synchronizer, so only its wire to the first stage is bounded.
set_input_delay {*}$core_outside 0 [get_ports bist_start]
set_max_delay $clk_period -ignore_clock_latency -from [get_ports bist_start]
set_false_path -hold -from [get_ports bist_start]

# Scan chains 0 to 14 hold core flip-flops and chain 15 the fabric ones, so each scan port is timed on the clock of its chain.
set core_scan_inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
  scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
  scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_outside -max $scan_delay $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max $scan_delay $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$fabric_outside -max $scan_delay [get_ports {scan_in[15]}]
set_input_delay {*}$fabric_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$fabric_outside -max $scan_delay [get_ports {scan_out[15]}]
set_output_delay {*}$fabric_outside -min 0 [get_ports {scan_out[15]}]

# Configuration and counters cross by request and acknowledge through synchronizers, so each crossing is
# bounded to one core period and has no hold check.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
