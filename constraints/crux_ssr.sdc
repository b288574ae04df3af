# ----------------------------------------------------------------------------
# crux_ssr.sdc : top constraints for func and shift, in ps and fF
# ----------------------------------------------------------------------------

set mode [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "func"}]
if {$mode ni {func shift}} {
  error "crux_ssr.sdc: unknown mode $mode"
}

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

set core_period [dict get {func 1176.0 shift 10000.0} $mode]
set reg_period  [dict get {func 5000.0 shift 10000.0} $mode]

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name reg_clk  -period $reg_period  [get_ports reg_clk]
set_clock_uncertainty -setup 35.0 [get_clocks {core_clk reg_clk}]
set_clock_uncertainty -hold  8.0  [get_clocks {core_clk reg_clk}]

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------

# Scan enable and test mode are static in both modes: 0 in func, 1 in shift.
set test_value [dict get {func 0 shift 1} $mode]
set_case_analysis $test_value [get_ports {scan_en test_mode}]

# ---------------------------------------------------------------------------
# Environment
# ---------------------------------------------------------------------------

if {![info exists ::sdc_no_driver] || !$::sdc_no_driver} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5.0 [all_outputs]

# The partitions' timing views carry no slew limit on their pins, so the
# cells' own 320 ps limit is set on the whole design, where it binds only
# those pins, and repair buffers the broadcast nets into them.
set_max_transition 320.0 [current_design]

# ---------------------------------------------------------------------------
# Derates
# ---------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# ---------------------------------------------------------------------------
# Clock crossings and resets
# ---------------------------------------------------------------------------

# The register port crosses between core_clk and reg_clk only through
# synchronizers and data held behind them. Each crossing is bounded by one
# core_clk period, so held data settles before the synchronized qualifier
# can select it, and has no hold check between the unrelated clocks.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks core_clk] -to [get_clocks reg_clk]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]

# Both resets are asserted asynchronously into synchronizers of their own
# domain. A bound of one core_clk period keeps the release within a cycle
# at every synchronizer, and the asynchronous assertion needs no hold check.
set_max_delay -ignore_clock_latency $core_period -from [get_ports {core_rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n reg_rst_n}]

# ---------------------------------------------------------------------------
# Surfel and pixel links
# ---------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set reg_outside  [at_mean_arrival reg_clk]

set_input_delay  {*}$core_outside -max 530.0 [get_ports {surfel_valid surfel_data*}]
set_input_delay  {*}$core_outside -min 0.0   [get_ports {surfel_valid surfel_data*}]
set_output_delay {*}$core_outside -max 530.0 [get_ports surfel_ready]
set_output_delay {*}$core_outside -min 0.0   [get_ports surfel_ready]

set_input_delay  {*}$core_outside -max 470.0 [get_ports pixel_ready]
set_input_delay  {*}$core_outside -min 0.0   [get_ports pixel_ready]
set_output_delay {*}$core_outside -max 470.0 [get_ports {pixel_valid pixel_data*}]
set_output_delay {*}$core_outside -min 0.0   [get_ports {pixel_valid pixel_data*}]

# ---------------------------------------------------------------------------
# Register port
# ---------------------------------------------------------------------------

set_input_delay  {*}$reg_outside -max 2500.0 [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_input_delay  {*}$reg_outside -min 0.0    [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_output_delay {*}$reg_outside -max 2500.0 [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$reg_outside -min 0.0    [get_ports {reg_ack reg_rdata*}]

# ---------------------------------------------------------------------------
# Scan interface
# ---------------------------------------------------------------------------

# scan.tcl gives each clock chains of its own, in the order of the clock
# names, and reg_clk, with fewer than an eighth of the top's scan
# registers, gets one of the four, chain 3. Its ports are timed against
# reg_clk, so its scan input and scan output cross no clock.
set reg_chain        3
set core_scan_in     {}
set core_scan_out    {}
for {set chain 0} {$chain < 68} {incr chain} {
  if {$chain != $reg_chain} {
    lappend core_scan_in  "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
  }
}
set core_scan_budget [expr {0.30 * $core_period}]
set reg_scan_budget  [expr {0.30 * $reg_period}]

set_input_delay  {*}$core_outside -max $core_scan_budget [get_ports [concat $core_scan_in scan_en test_mode]]
set_input_delay  {*}$core_outside -min 0.0               [get_ports [concat $core_scan_in scan_en test_mode]]
set_output_delay {*}$core_outside -max $core_scan_budget [get_ports $core_scan_out]
set_output_delay {*}$core_outside -min 0.0               [get_ports $core_scan_out]

set_input_delay  {*}$reg_outside  -max $reg_scan_budget  [get_ports "scan_in\[$reg_chain\]"]
set_input_delay  {*}$reg_outside  -min 0.0               [get_ports "scan_in\[$reg_chain\]"]
set_output_delay {*}$reg_outside  -max $reg_scan_budget  [get_ports "scan_out\[$reg_chain\]"]
set_output_delay {*}$reg_outside  -min 0.0               [get_ports "scan_out\[$reg_chain\]"]
