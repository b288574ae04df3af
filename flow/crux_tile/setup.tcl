# ----------------------------------------------------------------------------
# setup.tcl : crux_tile flow settings by stage
# ----------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------

set design(top)           crux_tile
set design(json)          designs/crux_tile.json
set design(sdc)           constraints/crux_tile.sdc
set design(macros)        {fakeregfile_128x64 fakeram_256x64}
set design(blocks)        {}
set design(clocks)        {core_clk}
set design(async_inputs)  {}

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

# The first flavour gives the flops, ties and buffers. ABC's speed script
# without Booth gave 49,900 cells and met 1,176 ps unplaced; Booth made
# 59,800 and the area script 82,200, neither faster.
set synth(vts)           {LVT RVT}
set synth(corner)        SS
set synth(period_ps)     1176
set synth(abc_script)    speed
set synth(booth)         0
set synth(dont_use)      {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}
set synth(icg)           ICGx1_ASAP7_75t_R
set synth(icg_pins)      ENA:CLK:GCLK
set synth(icg_test_pin)  SE
set synth(test_port)     test_mode
set synth(driver)        BUFx4_ASAP7_75t_R
set synth(load_ff)       5.0

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------

# Core outline from the first synthesis (49,868 cells):
#   standard cells                          6,366 um2
#   scan swap, 6,169 flops x 0.0729 um2      +450 um2
#   macros, 4 x 8.36 x 33.6 + 4 x 16.72 x 42  3,933 um2
#   core at 53%, (6,816 + 3,933) / 0.53     20,281 um2
#   2:1 outline, sqrt(20,281 / 2)            100.7 x 201.4 um
# The height is 372 rows (100.44 um), so that the core top, 1.08 um above
# the die's base, lies on a multiple of 2.16 um: the macros then stand flush
# with it and their M4 pins still fall on M4 tracks. The width is 3,720
# sites (200.88 um), giving 53.3%.
set fp(util_target)      0.53
set fp(util_tolerance)   0.03
set fp(core_width)       200.88
set fp(core_height)      100.44
set fp(core_margin)      1.08
set fp(site)             asap7sc7p5t
set fp(pin_edge)         bottom
set fp(pin_layer)        M5
set fp(pin_layer_other)  M4
set fp(macro_halo)       1.0
set fp(bank_pairs)       4
set fp(pair_gap)         2.16
set fp(pair_orient)      {fakeram_256x64 MY fakeregfile_128x64 R0}
set fp(tap_distance)     25
set fp(tap_halo)         {1.0 1.0}

# ---------------------------------------------------------------------------
# Power grid
# ---------------------------------------------------------------------------

set pdn(pin_layers)      {M6}
set pdn(rail_width)      0.018
set pdn(rail_pitch)      0.54
set pdn(m5_width)        0.12
set pdn(m5_spacing)      0.072
set pdn(m5_pitch)        5.4
set pdn(m5_offset)       1.5
set pdn(m6_width)        0.288
set pdn(m6_spacing)      0.096
set pdn(m6_pitch)        5.4
set pdn(m6_offset)       1.5
set pdn(macro_m5_pitch)  2.16
set pdn(macro_m5_offset) 1.08

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------

set route(min_layer)      M2
set route(max_layer)      M6
set route(min_clk_layer)  M4
set route(supply_layer)   M6
set route(adjustment)     0.25
set route(congestion_iterations) 50
set route(allow_congestion) 0

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

set scan(chains)         8
set scan(in_port)        scan_in
set scan(out_port)       scan_out
set scan(enable_port)    scan_en
set scan(skip_modules)   {reset_sync*}
set scan(sync_modules)   {reset_sync* sync_bit*}
set scan(inverter)       INVx1_ASAP7_75t_R
set scan(buffer)         BUFx2_ASAP7_75t_R
set scan(map)            {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3 DFFLQNx1 SDFLx1 DFFLQNx2 SDFLx2 DFFLQNx3 SDFLx3}

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

set place(density)       0.62
set place(pad)           1
set place(threads)       8
set place(setup_margin)  0.0
set place(corners)       {slow}
set place(port_buffer)   BUFx4_ASAP7_75t_R
set place(static_inputs) {scan_en test_mode}
