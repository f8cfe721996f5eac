# MAUVE-RMW scan shift mode

set clk_period 10000
set hclk_period 10000
source constraints/mauve_rmw_clocks.sdc

# Hold scan shift on
set_case_analysis 1 [get_ports scan_en]

set scan_delay 2500
source constraints/mauve_rmw_ports.sdc
