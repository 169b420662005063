# CLOCK
# The speed grade sets the core period, and CORE_PERIOD (ps) overrides it
set core_period 888.9
if {[info exists ::env(CORE_PERIOD)]} { set core_period $::env(CORE_PERIOD) }
create_clock -name core_clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# MODE
# Scan shift is timed in its own mode.
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
set data_inputs [all_inputs -no_clocks]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# SPINE INTERFACE
# Budgets count from the mean clock arrival at the tile's registers and are
# shares of the period, so that the spine and the tile both shrink with it.
# Inputs come from spine registers up to two tile widths away, outputs end at
# spine registers behind the request queue, retire lane and scheduler logic.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max [expr {0.35 * $core_period}] $data_inputs
set_input_delay {*}$outside -min 20 $data_inputs
# Results pass the return mux and cross up to two tile widths after the bank's
# result register, so they take the spine's larger share.
set_input_delay {*}$outside -max [expr {0.47 * $core_period}] [get_ports res_*]
set_output_delay {*}$outside -max [expr {0.60 * $core_period}] [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
