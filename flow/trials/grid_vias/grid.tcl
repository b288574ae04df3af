# ----------------------------------------------------------------------------
# grid.tcl : top supply grid variants on a small die
# ----------------------------------------------------------------------------
set kit  $::env(KIT_ROOT)
set here flow/trials/grid_vias

read_lef $kit/lef/tech.lef
read_lef $kit/lef/cells_R.lef
read_lef $here/block.lef
read_verilog $here/design.v
link_design grid_trial
initialize_floorplan -die_area {0 0 50 30} -core_area {1.08 1.08 48.92 28.92} -site asap7sc7p5t
source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl
place_macro -macro_name u_blk -location {20 5.4} -orientation R0

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and M9 straps
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 4.4 -pitch 12 -offset 2
add_pdn_connect -grid core -layers {M1 M2}
define_pdn_grid -name tiles -voltage_domains CORE -macro -cells fakeblk

# Run 19: stacks from M2 and from the block's M6 bars straight to M9
if {$::env(VARIANT) eq "direct"} {
  add_pdn_connect -grid core -layers {M2 M9} -max_columns 4
  add_pdn_connect -grid tiles -layers {M6 M9}
}

# M7 under each M9 strap and M8 across, as in flow/crux_ssr/floorplan.tcl
if {$::env(VARIANT) eq "mesh"} {
  add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 5.456 -pitch 12 -offset 2.528
  add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 4.4 -pitch 12 -offset 2
  add_pdn_connect -grid core -layers {M2 M7} -max_columns 4 -cut_pitch 0.078
  add_pdn_connect -grid core -layers {M7 M8}
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114
  add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078
}

# Run 22: M7 pairs 1 um apart and dense M8, from flow/crux_ssr/setup.tcl
if {$::env(VARIANT) eq "pairs"} {
  add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 1.0 -pitch 6 -offset 2.528
  add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.4 -pitch 10 -offset 2.5
  add_pdn_connect -grid core -layers {M2 M7} -max_columns 4 -cut_pitch 0.078
  add_pdn_connect -grid core -layers {M7 M8}
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114
  add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078
}

pdngen
write_def $::env(OUT_DIR)/$::env(VARIANT).def
