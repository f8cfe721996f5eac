# MAUVE-RMW layout constraints

# Layout times the functional clocks with scan_en free, so that repair sees the shift paths and buffers scan_en.
set clk_period 909
set hclk_period 2500
source constraints/mauve_rmw_clocks.sdc
set scan_delay 100
source constraints/mauve_rmw_ports.sdc

# scan_en is held constant in both modes and is left free here only so that repair builds its buffer tree.
set_false_path -from [get_ports scan_en]
