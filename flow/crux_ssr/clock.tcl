# ----------------------------------------------------------------------------
# clock.tcl : crux_ssr clock tree settings
# ----------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------

# The tree is routed on M4 to M7 and estimated on M5 (19 ohm/um), not at
# the platform's 51 ohm/um.
set cts(wire_layer)        M5
set cts(root_buffer)       BUFx12_ASAP7_75t_L
set cts(buffers)           {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set cts(cluster_size)      16
set cts(cluster_diameter)  20

# Each partition's clock pin is a sink whose views carry the partition's
# own insertion delay, which the tree builder balances against the top's
# registers.
set cts(static_ports)      {scan_en test_mode}

# ---------------------------------------------------------------------------
# Repair after the tree
# ---------------------------------------------------------------------------

set cts(corners)           {slow fast}
set cts(setup_margin)      0.0
set cts(hold_margin)       6.0
set cts(repair_tns)        100
set cts(hold_cells)        {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
