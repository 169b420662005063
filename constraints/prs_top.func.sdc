# CLOCKS
# The speed grade sets the core period. A run can time the same layout at
# another grade through CORE_PERIOD (ps). The AXI clock is the core clock
# divided by two, rising with every other core edge.
set core_period 888.9
if {[info exists ::env(CORE_PERIOD)]} { set core_period $::env(CORE_PERIOD) }
set axi_period [expr {2 * $core_period}]
create_clock -name core_clk -period $core_period [get_ports clk]
create_clock -name axi_clk -period $axi_period -waveform [list 0 $core_period] [get_ports s_axi_aclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM views are typical only, so their cells get 10% either way
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# MODE
# scan_en is held low in functional use and changes only in shift, which is
# timed in its own mode, so it has no functional budget
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]
set_load 20 [get_ports hv*]

source /opt/signoff/sdc.tcl
set core_ref [at_mean_arrival core_clk]
set axi_ref [at_mean_arrival axi_clk]

# RECEIVE BUS
set rx_ports [get_ports rx_*]
set_input_delay {*}$core_ref -max 376 $rx_ports
set_input_delay {*}$core_ref -min 0 $rx_ports

# HEADER VECTORS
set hv_ports [get_ports hv*]
set_output_delay {*}$core_ref -max 424 $hv_ports
set_output_delay {*}$core_ref -min 0 $hv_ports

# AXI4-LITE
set axi_inputs [get_ports {s_axi_aw* s_axi_w* s_axi_b* s_axi_ar* s_axi_r* s_axi_aresetn} -filter "direction == input"]
set axi_outputs [get_ports {s_axi_aw* s_axi_w* s_axi_b* s_axi_ar* s_axi_r*} -filter "direction == output"]
set_input_delay {*}$axi_ref -max 941 $axi_inputs
set_input_delay {*}$axi_ref -min 0 $axi_inputs
set_output_delay {*}$axi_ref -max 941 $axi_outputs
set_output_delay {*}$axi_ref -min 0 $axi_outputs

# TEST AND STATUS
set test_inputs [get_ports {test_mode scan_in*}]
set test_outputs [get_ports {mbist_done mbist_fail scan_out*}]
set_input_delay {*}$core_ref -max 470 $test_inputs
set_input_delay {*}$core_ref -min 0 $test_inputs
# The layout's repair frees scan_en and checks its hold from this minimum, as in shift
set_input_delay {*}$core_ref -min 0 [get_ports scan_en]
set_output_delay {*}$core_ref -max 470 $test_outputs
set_output_delay {*}$core_ref -min 0 $test_outputs

# Functional mode holds scan_en at 0, so no register captures scan_in. The
# equivalence proofs of the tile and the top, both run with scan_en at 0, show
# that no register's next state depends on it. Its hold checks stay, and so
# does the bound on the chain into the AXI registers, which crosses clocks.
set_false_path -setup -from [get_ports scan_in*] -to [get_clocks core_clk]

# CORE RESET
# rst_n is asynchronous and enters reset_sync only at the first stage's D pin, on
# both edges of the reset. The second stage absorbs any arrival, so the path is
# bounded to one core period and hold is not checked. It takes no input delay,
# since one counted from the mean clock arrival would add the tree's latency to a
# path that the bound already takes without it. The synchronized reset, and the
# forced clock-gate enables and SRAM inputs behind it, launch from the second
# stage's clock edge and are timed as paths of core_clk.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
