# ----------------------------------------------------------------------------
# route.tcl : global route with repair and antennas, then detailed route
# ----------------------------------------------------------------------------
source flow/lib/openroad.tcl
source flow/lib/checks.tcl
source flow/lib/clock.tcl
source flow/$level/clock.tcl

set step $::env(ROUTE_STEP)
start_session $cts(corners)

# ---------------------------------------------------------------------------
# Global route
# ---------------------------------------------------------------------------

if {$step eq "global"} {
  load_stage cts
  set_dont_use $synth(dont_use)
  read_built_constraints -placement
  set_layers
  set_global_routing_layer_adjustment $route(min_layer)-$route(max_layer) $route(adjustment)
  pin_access
  set congestion [expr {$route(allow_congestion) ? "-allow_congestion" : ""}]
  global_route -congestion_report_file $out/congestion.rpt \
    -congestion_iterations $route(congestion_iterations) -verbose {*}$congestion
  estimate_parasitics -global_routing
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1

  # Repair on global route parasitics
  set free_static [expr {[info exists cts(route_static_repair)] && $cts(route_static_repair)}]
  if {$free_static} {
    unset_case_analysis [get_ports $cts(static_ports)]
  }
  repair_design
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $out/congestion_repair.rpt {*}$congestion
  if {$free_static} {
    read_built_constraints -global_routing
  }
  estimate_parasitics -global_routing
  repair_timing -setup -setup_margin $cts(setup_margin) -repair_tns $cts(repair_tns)

  # Detailed routing took 8 ps from the worst hold path of the global
  # route's estimate, which left 9 endpoints short by up to 2 ps with the
  # tree's margin of 6; the margin here covers that loss as well.
  set hold_margin 15.0
  unset_dont_use $cts(hold_cells)
  repair_timing -hold -hold_margin $hold_margin
  set_dont_use $cts(hold_cells)
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $out/congestion_repair.rpt {*}$congestion
  global_connect

  # Antennas
  repair_antennas -jumper_only -iterations 5
  check_antennas -report_file $out/groute_antenna.rpt

  estimate_parasitics -global_routing
  check_placement -verbose
  report_stage groute
  report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
    -digits 1 >> [stage_path groute rpt]
  report_worst_slack -min -digits 1
  report_figures groute
  report_clock_figures groute
  flow_checks groute
  save_stage groute
  exit
}

# ---------------------------------------------------------------------------
# Detailed route
# ---------------------------------------------------------------------------

load_stage groute
set_dont_use $synth(dont_use)
read_built_constraints -placement
set_layers
# The recipe may pin its own thread count for this step, which at the top
# runs for hours while nothing else does.
if {[info exists ::env(ROUTE_THREADS)]} {
  set_thread_count $::env(ROUTE_THREADS)
}
# A report every other iteration shows where violations stay, so a stopped
# run still tells where they are.
detailed_route -output_drc $out/route_drc.rpt -drc_report_iter_step 2 -verbose 1
save_stage route
save_layout_image route

# Timing on extracted wires
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $out/route.spef
foreach corner $cts(corners) {
  read_spef -corner $corner $out/route.spef
}
report_stage route
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
  -digits 1 >> [stage_path route rpt]
report_worst_slack -min -digits 1
report_figures route
report_clock_figures route
