# MAUVE-RMW functional mode

set clk_period 909
set hclk_period 2500
source constraints/mauve_rmw_clocks.sdc

# Hold scan shift off
set_case_analysis 0 [get_ports scan_en]

# Scan ports carry no data here. They stay timed, with most of the period given to the block, because a chain
# end can lie across the die from its port.
set scan_delay 100
source constraints/mauve_rmw_ports.sdc
