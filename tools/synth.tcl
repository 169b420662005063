proc env_or {name {default ""}} {
  if {[info exists ::env($name)] && [string trim $::env($name)] ne ""} { return [string trim $::env($name)] }
  return $default
}

set top     $::env(SYNTH_TOP)
set out_dir $::env(SYNTH_OUT)
file mkdir $out_dir
set_thread_count [env_or THREADS 1]

# LIBRARIES
# The first library sets the units, so the standard cells come ahead of macros.
read_liberty {*}[env_or SYNTH_LIBS]
foreach lef [env_or SYNTH_LEFS] { read_lef $lef }

# Plain flops only, each with a scan twin (DFFHQN to SDFH), and no scan or gate cells of synthesis' own choice
set_dont_use [env_or SYNTH_DONT_USE]

# SOURCES
set read_args [list -top $top -ignore_assertions]
foreach box [env_or SYNTH_BLACKBOXES] { lappend read_args -blackbox $box }
read_rtl {*}$read_args {*}[env_or SYNTH_RTL]

# REGISTERS
# Registers keep their names and stored polarity so that the layout checks and the equivalence check pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_flatten_separator .
foreach module [env_or SYNTH_KEEP_MODULES] { set_keep_hierarchy $module }
set_tie_cells -per_port
set_layout_estimate -figures [list leak_price [env_or SYNTH_LEAK_PRICE 0.04]]

# CONSTRAINTS
read_sdc -read_dir [env_or SYNTH_SDC_DIR [file dirname $::env(SYNTH_SDC)]] $::env(SYNTH_SDC)

# BUILD
synthesize -effort [env_or SYNTH_EFFORT medium] -stages $out_dir/1_synth.stages

report_results > $out_dir/1_synth.results.rpt
report_cell_usage > $out_dir/1_synth.cells.rpt
report_checks -path_count 20 > $out_dir/1_synth.paths.rpt
report_self_check > $out_dir/1_synth.self_check.rpt
write_register_record -flat $out_dir/1_synth.registers.tsv
write_netlist -flat $out_dir/1_synth.v
