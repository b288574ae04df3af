# ----------------------------------------------------------------------------
# eco_targets.tcl : crux_ssr's named repairs on the routed top
# ----------------------------------------------------------------------------
# Read by flow/stages/eco_targets.tcl. Each entry has its reason from the
# sign-off reports or the flat timing of run 31's finished top (RTL
# be670f4), the layout that the third ECO round (eco3) made.

# Clock leaves split: sign-off's clocks check read 86.8 ps of clock-pin slew
# at TT against 60 on 11 pins, all on four leaf nets whose 12 to 16
# registers lie along 30 to 131 um of one row side (the latency balancing's
# last buffers clock_delay_17416824 and clock_delay_14516795, BUFx24,
# clock_delay_12516775, BUFx8, and the tree's clkbuf_3_0_0__48534_,
# BUFx24): the wire, not the driver, sets the slew. The flow's own timing
# reads these pins at 63 to 89 ps at the slow corner, above the typical
# corner's figures; every leaf over 55 ps there is split, which leaves room
# for the reroute.
set eco(leaf_split_slew) 55.0

# Leaves split in cascade rather than in parallel. Split in parallel, the
# far half of clknet_3_0_0__48534_ lost the long wire's delay and came 30
# ps early in the flow's timing, and u_setup.g_value[7]'s register, which
# it captures, read -12.2 ps of setup. Split in cascade, the other leaves
# kept their near halves on the wire out to the repeater: sign-off read
# 68.1 ps at TT on u_broadcast.credits[17] and 64.6 ps on
# u_drain_seq.bands_drained[0], and the far half of clock_delay_net_12516771
# came 33 ps late, which put u_ingress.second_valid_q 75.7 ps after the port
# registers' mean (run 32's first layout, sign-off's clocks check alone).
set eco(leaf_cascade) {clknet_3_0_0__48534_}

# Clock path trims: sign-off's clocks check read the port registers of
# core_clk at SS with 62.3 ps of skew against 58.8: 53 registers over, all
# u_ingress.hold_* (the input holding registers of the surfel port), 0.1 to
# 3.5 ps over, at 831.9 to 835.3 ps against a mean of 773.0 ps. They hang
# below the clock gate _88850_, whose latency balancing chain is four
# HB4xp67 and five BUFx2. One HB4xp67 of the chain taken to HB3xp67 moves
# the 84 registers 15.7 ps earlier in the flow's timing at the slow corner.
set eco(clock_trims) {
  {clock_delay_7416724 HB3xp67_ASAP7_75t_L}
}

# Hold pads relieved: the earlier capture costs the same 15.7 ps of setup on
# the paths from surfel_data into those registers (u_ingress.hold_position[7]
# read +18.1 ps in the flow and +20.0 ps at sign-off, +1.6 ps in the flat
# timing with its derates), whose hold pads leave 48 to 108 ps of hold slack
# at the fast corner (two HB4xp67 on hold_position[7]'s path). The pads on
# the worst setup path of each such register with under 60 ps of setup take
# the smallest size that keeps its hold slack at 30 ps or more.
set eco(relieve_registers)  {u_ingress.hold_*}
set eco(relieve_setup)      60.0
set eco(relieve_hold)       30.0
set eco(relieve_hold_floor) 10.0

# Hold pads at partition input pins: the flat timing through the
# partitions (scripts/flat_timing.py) read -2.3 ps of hold at FF in both
# modes on six inputs of u_tile_3 from u_broadcast.splat_data (worst
# u_tile_3/u_ingress.data[124], -2.3, -10.0 ps in all), where the top's
# timing with the partition's Liberty view reads +6.7 ps: the partition
# pin's hold arc does not carry the spread of the partition's own clock
# tree below its pin. Each gets an HB1xp67 in front of the pin on the top's
# side.
set eco(pin_hold_pad)  HB1xp67_ASAP7_75t_R
set eco(pin_hold_pads) {
  u_tile_3/splat_data[124]
  u_tile_3/splat_data[122]
  u_tile_3/splat_data[1]
  u_tile_3/splat_data[22]
  u_tile_3/splat_data[130]
  u_tile_3/splat_data[20]
}

# Registers whose latest clock arrival the round reports against the port
# registers' mean
set eco(report_registers) {u_ingress.hold_*}

# Sizes that a split leaf's two drivers may take (flow/stages/eco_targets.tcl
# picks the one that keeps the leaf's mean arrival)
set eco(leaf_sizes) {BUFx4f BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
