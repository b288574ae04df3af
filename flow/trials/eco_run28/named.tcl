# ----------------------------------------------------------------------------
# named.tcl : run 24's clock moves and run 26's repeaters, for eco.tcl
# ----------------------------------------------------------------------------

# The ECO rounds of runs 25 to 28 on run 24's routed top made these named
# changes, each from that layout's reports. They are not part of the build:
# run 29's layout is another one. Sourced after flow/crux_ssr/eco.tcl, they
# give its lists the values that the flow of commit 8f1291d had.

# Two registers missed sign-off's clocks check in run 24, with and without
# the ECO, each alone among thousands:
# - u_setup.g_value[3].g_context[3].g_register.data[0] stands 63 um east
#   of its leaf buffer (clkbuf_4_4_0__48303_, at 234 um; the register at
#   297 um), and its clock pin read 60.8 ps of slew at TT, against 60. It
#   moves to the nearest leaf of the same gate.
# - The core reset synchronizer's output register u_core_rst_sync.sync_rst_n
#   drives ports and shares a leaf with the u_clock_ctrl enable registers,
#   which the tree delays so that their gates' enables meet the gates'
#   early clock point: its clock arrived at 828.7 ps at SS, against a mean
#   of 759.0 ps over the 3,637 port registers, and port skew was 69.6 ps
#   against 58.8. Both stages of the synchronizer move to the leaf of the
#   same root, within 60 um, whose registers' mean arrival lies nearest the
#   port registers' mean, so that the synchronizer keeps one clock.
set cts(clock_moves) {
  {nearest  {u_setup.g_value[3].g_context[3].g_register.data[0]$_DFF_P_}}
  {port_mean {u_core_rst_sync.first_stage$_DFF_PN0_ u_core_rst_sync.sync_rst_n$_DFF_PN0_}}
}

# The abstracts' input pins carry no slew limit, so neither the repairs nor
# sign-off see the transition at a partition pin; the flat timing does.
# Each net here has its reason from that report.
# - u_broadcast.splat_data[885]: run 26's flat timing read -141.5 ps at SS
#   to u_tile_7/u_ingress.data[54] and -80.6 ps to u_tile_6's, the only
#   setup misses at the top. Its INVx4 at (468, 196) drives the two
#   partition pins at x = 681 um over 307 um of wire, 209 um of it on M2
#   and M3; the pins read 1,172 and 1,105 ps of transition, and the first
#   hold cell inside (hold9374, HB4xp67) takes 829 ps. Two repeaters split
#   the wire in three.
set eco(block_repeater) BUFx4_ASAP7_75t_R
set eco(repeater_nets) {
  {{u_broadcast.splat_data[885]} 2}
}
