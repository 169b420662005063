# CLOCKS
create_clock -name core_clk -period 1000 [get_ports clk]
create_clock -name axi_clk -period 2000 [get_ports aclk]
set_clock_groups -asynchronous -group [get_clocks core_clk] -group [get_clocks axi_clk]

# MODE
set_case_analysis 0 [get_ports scan_en]

# PORTS
set_input_delay -clock core_clk -max 300 [get_ports {ready address* wdata*}]
set_input_delay -clock core_clk -min 0 [get_ports {ready address* wdata*}]
set_max_delay 1000 -from [get_ports rst_n]
