# ----------------------------------------------------------------------------
# cts.tcl : clock tree and post-tree repair
# ----------------------------------------------------------------------------
source flow/lib/openroad.tcl
source flow/lib/checks.tcl
source flow/lib/clock.tcl
source flow/$level/clock.tcl

start_session $cts(corners)
load_stage place
read_constraints
set_layers
set_dont_use $synth(dont_use)
set clock_port [lindex $design(clocks) 0]

# ---------------------------------------------------------------------------
# Static nets
# ---------------------------------------------------------------------------

# The SDC puts them back when it is read after the tree.
unset_case_analysis [get_ports $cts(static_ports)]
estimate_parasitics -placement
repair_design
detailed_placement

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------

detach_macro_clocks $clock_port
set_wire_rc -clock -layer $cts(wire_layer)
repair_clock_inverters
set tree_options [expr {[info exists cts(tree_options)] ? $cts(tree_options) : {}}]
clock_tree_synthesis -root_buf $cts(root_buffer) -buf_list $cts(buffers) \
  -sink_clustering_enable -sink_clustering_size $cts(cluster_size) \
  -sink_clustering_max_diameter $cts(cluster_diameter) -balance_levels -repair_clock_nets \
  {*}$tree_options
buffer_trunk_sinks [lindex $cts(buffers) 0] [expr {[info exists cts(leaf_reach)] ? $cts(leaf_reach) : {}}]
attach_macro_clocks $clock_port
report_cts
detailed_placement

# ---------------------------------------------------------------------------
# Timing repair
# ---------------------------------------------------------------------------

read_built_constraints -placement
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
repair_timing -setup -setup_margin $cts(setup_margin) -repair_tns $cts(repair_tns)
unset_dont_use $cts(hold_cells)
repair_timing -hold -hold_margin $cts(hold_margin)
set_dont_use $cts(hold_cells)
detailed_placement
global_connect

# ---------------------------------------------------------------------------
# Checks and results
# ---------------------------------------------------------------------------

estimate_parasitics -placement
check_placement -verbose
report_stage cts
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
  -digits 1 >> [stage_path cts rpt]
report_worst_slack -min -digits 1
report_figures cts
report_clock_figures cts
flow_checks cts
save_stage cts
