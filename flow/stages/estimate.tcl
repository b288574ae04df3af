# ----------------------------------------------------------------------------
# estimate.tcl : netlist and estimated parasitics of a tree database
# ----------------------------------------------------------------------------
source flow/lib/openroad.tcl
source flow/lib/clock.tcl
source flow/$level/clock.tcl

# The own checks can then read a level that is not routed yet. The SPEF
# holds the placement estimate, not an extraction.
start_session slow
load_stage cts
read_built_constraints -placement
estimate_parasitics -placement -spef_file [stage_path cts_estimate spef]
write_verilog -remove_cells {FILLER* TAPCELL*} [stage_path cts v]
