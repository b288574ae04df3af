# ----------------------------------------------------------------------------
# abstract.tcl : LEF and one corner's Liberty of a level
# ----------------------------------------------------------------------------
source flow/lib/openroad.tcl

# One corner a session: with several loaded, every view would carry the
# slow corner's clock-to-output.
set corner $::env(CORNER)
set source $::env(ABSTRACT_SOURCE)

start_session $corner
load_stage $source

# The views are written without a driving cell on the ports, which would
# otherwise be counted into every arc from the clock pin.
set ::sdc_no_driver 1
if {$source eq "final"} {
  read_spef [stage_path final spef]
  set ::clock_tree_built 1
  read_constraints
} else {
  read_constraints
  estimate_parasitics -placement
}
set_layers
report_clock_latency -digits 1

write_timing_model -library_name $design(top)_$corner $out/$design(top)_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/$design(top).lef
}
