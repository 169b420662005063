# CLOCKS
create_clock -name core_clk -period 10000 [get_ports clk]
create_clock -name axi_clk -period 10000 [get_ports s_axi_aclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM views are typical only, so their cells get 10% either way
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# MODE
# scan_en is timed here as data, with no case analysis. It falls after the last
# shift edge and must reach every scan mux and clock-gate test enable before the
# capture edge, and rise again before the next shift, so it has the same budget
# as the other test inputs. The capture edge times the functional paths at 10 ns.

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core_ref [at_mean_arrival core_clk]
set axi_ref [at_mean_arrival axi_clk]

# PORTS
set data_inputs [get_ports -filter "direction == input" {rx_* test_mode scan_en scan_in*}]
set_input_delay {*}$core_ref -max 3000 $data_inputs
set_input_delay {*}$core_ref -min 0 $data_inputs
set data_outputs [get_ports -filter "direction == output" {hv* mbist_* scan_out*}]
set_output_delay {*}$core_ref -max 3000 $data_outputs
set_output_delay {*}$core_ref -min 0 $data_outputs

set axi_inputs [get_ports -filter "direction == input" {s_axi_aw* s_axi_w* s_axi_b* s_axi_ar* s_axi_r* s_axi_aresetn}]
set axi_outputs [get_ports -filter "direction == output" {s_axi_aw* s_axi_w* s_axi_b* s_axi_ar* s_axi_r*}]
set_input_delay {*}$axi_ref -max 3000 $axi_inputs
set_input_delay {*}$axi_ref -min 0 $axi_inputs
set_output_delay {*}$axi_ref -max 3000 $axi_outputs
set_output_delay {*}$axi_ref -min 0 $axi_outputs

# CORE RESET
# rst_n is asynchronous and enters reset_sync only at the first stage's D pin,
# whose second stage absorbs any arrival, so the path is bounded and hold is not
# checked. The bound is one functional core period, which CORE_PERIOD (ps)
# overrides as in the functional constraints.
set core_period 888.9
if {[info exists ::env(CORE_PERIOD)]} { set core_period $::env(CORE_PERIOD) }
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
