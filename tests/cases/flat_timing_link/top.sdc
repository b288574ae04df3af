# ----------------------------------------------------------------------------
# top.sdc : flat_top constraints for func and shift, in ps and fF
# ----------------------------------------------------------------------------

set mode [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "func"}]
set core_period [dict get {func 1176.0 shift 10000.0} $mode]

create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 35.0 [get_clocks core_clk]
set_clock_uncertainty -hold  8.0  [get_clocks core_clk]

set_case_analysis [dict get {func 0 shift 1} $mode] [get_ports test_mode]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5.0 [all_outputs]

set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

set_input_delay  {*}$outside -max 400.0 [get_ports {enable d}]
set_input_delay  {*}$outside -min 0.0   [get_ports {enable d}]
set_output_delay {*}$outside -max 400.0 [get_ports q]
set_output_delay {*}$outside -min 0.0   [get_ports q]
