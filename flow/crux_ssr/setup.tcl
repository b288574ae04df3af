# ----------------------------------------------------------------------------
# setup.tcl : crux_ssr flow settings by stage
# ----------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------

set design(top)           crux_ssr
set design(json)          designs/crux_ssr.json
set design(sdc)           constraints/crux_ssr.sdc
set design(macros)        {}
set design(blocks)        {crux_tile}
set design(clocks)        {core_clk reg_clk}
set design(async_inputs)  {core_rst_n reg_rst_n}

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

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

# The outline follows from the placed tile (203.04 x 102.60 um):
#   width   2 x 6.048 + 4 x 203.04 + 3 x 11.664 = 859.248 um
#   height  2 x 6.48 + 2 x 102.60 + 90.72       = 308.880 um
# Tile columns start on multiples of 0.432 um, where the tile's M5 pins
# meet the top's M5 tracks, so the channels are 11.664 um rather than 12.
# The spine and edges are whole rows. A spine of 60.48 um overflowed at
# global route: up to 2,600 nets cross it west of the centre, against
# about 2,000 tracks on M4 and M6, so it grew by half.
set fp(columns)          4
set fp(edge_x)           6.048
set fp(edge_y)           6.48
set fp(channel)          11.664
set fp(spine)            90.72
set fp(core_margin)      1.08
set fp(site)             asap7sc7p5t
set fp(pin_layer)        M5
set fp(pin_layer_other)  M4
set fp(macro_halo)       1.0
set fp(tap_distance)     25
set fp(tap_halo)         {1.0 1.0}
set fp(scan_band)        5.0

# ---------------------------------------------------------------------------
# Power grid
# ---------------------------------------------------------------------------

# Bumps of each rail stand on a 40 um pitch, VDD and VSS 20 um apart, with
# an M9 strap under each bump column; the straps are the supply pins. M7 and
# M8 carry no signals here, so their straps are dense: run 21's M7 straps,
# one per net every 40 um and fed by M8 every 40 um, left each partition's
# M6 bars 20 um from a feed, and its drop rose from 6.0% to 10.5% and 14.3%.
# The M7 pairs repeat 12 times a tile pitch (214.704 um), so that a VSS and a
# VDD strap straddle every tile's centre line. The M7 width stays under M7's
# 0.64 um limit and off its 64 nm steps.
#
# The drop analysis feeds each partition's whole current into its M6 bars at
# the partition's centre line, so it flows up the nearest M7 strap and then
# along M8 to the bump column, up to 19 um away. With 1.6 um M8 straps every
# 10 um that path gave 2.50% on VDD and 2.41% on VSS against 1.7% (runs 22
# to 28). M8 and M9 straps are now as wide as the layers allow (2.0 um), and
# M8 repeats every 6 um, at its 1.0 um wide-metal spacing. The M9 centres and
# so the bump points stay where they were.
set pdn(pin_layers)      {M9}
set pdn(rail_width)      0.018
set pdn(rail_pitch)      0.54
set pdn(m7_width)        0.544
set pdn(m7_spacing)      1.0
set pdn(m7_pitch)        17.892
set pdn(m7_offset)       16.256
set pdn(m8_width)        2.0
set pdn(m8_spacing)      1.0
set pdn(m8_pitch)        6.0
set pdn(m8_offset)       2.0
set pdn(m9_width)        2.0
set pdn(m9_spacing)      18.0
set pdn(m9_pitch)        40.0
set pdn(m9_offset)       9.8
set pdn(stack_cuts)      4
set pdn(v6_pitch)        0.078
set pdn(v8_pitch)        0.114

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------

set route(min_layer)      M2
set route(max_layer)      M7
set route(min_clk_layer)  M4
set route(supply_layer)   M9

# With 0.25 the spine's horizontal layers overflowed by 28,000 at the first
# global route; with 0.10 by 7,300, while the whole die used 19%.
set route(adjustment)     0.10

# With the pins in the channels the first pass overflowed by 15,083, in the
# spine's middle and along the south partitions' pin rows, and 50 extra
# iterations ran for an hour twice over without clearing it. The global
# route is accepted with its overflow, and detailed routing is left to
# settle it; the spine's placement is the fix still to come.
set route(congestion_iterations) 10
set route(allow_congestion) 1

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

set scan(chains)         4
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

# At 0.62 the setup engine packed into the spine's middle, where the
# horizontal layers overflowed at global route.
set place(density)       0.50
set place(pad)           1
set place(threads)       8
set place(setup_margin)  0.0
set place(corners)       {slow}
set place(port_buffer)   BUFx4_ASAP7_75t_R
set place(static_inputs) {scan_en test_mode}
