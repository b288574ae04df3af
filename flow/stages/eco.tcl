# ----------------------------------------------------------------------------
# eco.tcl : timing repair on the routed database, for eco_route.tcl
# ----------------------------------------------------------------------------
source flow/lib/openroad.tcl
source flow/lib/checks.tcl
source flow/lib/clock.tcl
source flow/lib/wires.tcl
source flow/$level/clock.tcl
if {[file exists flow/$level/eco.tcl]} {
  source flow/$level/eco.tcl
}

# A round repairs a routed database: the first the route's, a later one the
# result of the round before.
set source    [expr {[info exists ::env(ECO_SOURCE)] ? $::env(ECO_SOURCE) : "route"}]
set eco_stage [expr {[info exists ::env(ECO_STAGE)] ? $::env(ECO_STAGE) : "eco"}]
# From the third round on, the round is targeted: no repair_design or
# repair_timing, whose changes are many and land anywhere, but single moves
# and repeaters, each placed clear of clock wires (below). Run 27's third
# round ran both repairs again; they changed 32 cells, 354 nets with wires
# over them were routed again, among them the clock net clknet_0__48304_,
# and the route kept 40 violations, 30 of them on that net.
set targeted [expr {$eco_stage ni {eco eco2}}]

# The SDC measures its port budgets from the register nearest the mean
# clock arrival, chosen with the parasitics loaded when it is read. Read
# after estimated parasitics, it chose another register than sign-off does
# on the extraction: run 22's partition read +2.9 ps of hold here and
# -2.7 ps at sign-off (scan_in[5] to drain_data[2] SI). The extraction is
# therefore read first.
proc read_extracted_constraints {} {
  global cts
  foreach corner $cts(corners) {
    read_spef -corner $corner [stage_path $::source spef]
  }
  set ::clock_tree_built 1
  read_constraints
}

start_session $cts(corners)
load_stage $source
set_dont_use $synth(dont_use)
set_layers
# The repairs estimate each net that they change from its placement; the
# extraction then replaces the estimates of all other nets. Without an
# estimate first, the repairs timed changed nets by wire load models
# (EST-0027), which the kit does not define, that is, with no wire at all.
source $kit(setrc)
set_wire_rc -clock -layer $cts(wire_layer)
estimate_parasitics -placement
read_extracted_constraints
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# ---------------------------------------------------------------------------
# Connections before the edits
# ---------------------------------------------------------------------------

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}

set before [dict create]
foreach net [[block] getNets] {
  dict set before [$net getName] [net_pins $net]
}
set places [dict create]
foreach inst [[block] getInsts] {
  dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

proc unchanged {inst} {
  global places
  set name [$inst getName]
  return [expr {[dict exists $places $name] && [dict get $places $name] eq \
    [list [[$inst getMaster] getName] [$inst getLocation]]}]
}

# The extraction still holds the wires of a net that a repair has split: in
# run 25's first round, repair_design put wire4097 on surfel_data[81], and
# the port net kept its whole routed load in the timing. The hold repair
# then read +13.2 ps to u_ingress.hold_ov[7] where the route gave -24.3 ps
# and sign-off -18.9 ps. In a later round, every net whose pins changed is
# therefore timed from its placement estimate, and the others from a copy
# of the extraction without it. The first round stays as run 25 made it,
# since the second starts from its routed result.
proc spef_without {in out names} {
  set drop [dict create]
  foreach name $names {
    dict set drop [string map {\\ {}} $name] 1
  }
  set source [open $in]
  set sink [open $out w]
  set ids [dict create]
  set skip 0
  set dropped 0
  while {[gets $source line] >= 0} {
    if {[string match {[*]D_NET *} $line]} {
      set id [lindex [split $line] 1]
      set name [expr {[dict exists $ids $id] ? [dict get $ids $id] : $id}]
      set skip [dict exists $drop [string map {\\ {}} $name]]
      incr dropped $skip
    } elseif {$skip} {
      if {$line eq "*END"} {
        set skip 0
      }
      continue
    } elseif {[regexp {^([*][0-9]+) (\S+)$} $line -> id name]} {
      dict set ids $id $name
    }
    if {!$skip} {
      puts $sink $line
    }
  }
  close $source
  close $sink
  return $dropped
}

proc retime_changed_nets {} {
  global before cts out source places
  set changed {}
  foreach net [[block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [net_pins $net]} {
      lappend changed $name
    }
  }
  # The nets of a moved cell change too.
  foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {![dict exists $places $name] || [lindex [dict get $places $name] 1] eq [$inst getLocation]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend changed [$net getName]
      }
    }
  }
  set changed [lsort -unique $changed]
  set dropped [spef_without [stage_path $source spef] $out/eco_retime.spef $changed]
  puts "eco: [llength $changed] nets with changed pins timed from placement, $dropped dropped from the extraction"
  estimate_parasitics -placement
  foreach corner $cts(corners) {
    read_spef -corner $corner $out/eco_retime.spef
  }
  set ::clock_tree_built 1
  read_constraints
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
}

# In a later round the hold repair is done by hand. repair_timing keeps the
# extraction of each net that it splits: in run 26's second round, hold15
# went onto surfel_data[81] with the port still timed at its whole routed
# load, and u_ingress.hold_ov[7] read +10.0 ps to the repair and -48.6 ps
# once the net was timed from placement; a second repair on the retimed
# nets resized three cells and left it there. Each endpoint under the
# margin instead gets a delay cell in front of its pin, placed at the pin,
# sized by the shortfall, and the nets are timed again, for up to four
# passes. An endpoint with less than 100 ps of setup slack is not padded.
set cts(hold_pads) {
  {15.0 HB1xp67_ASAP7_75t_R}
  {30.0 HB2xp67_ASAP7_75t_R}
  {50.0 HB3xp67_ASAP7_75t_R}
  {1e9  HB4xp67_ASAP7_75t_R}
}
set cts(hold_pad_setup) 100.0
# The pads of a targeted round are named after it, since the second
# round's names are taken.
set pad_prefix [expr {$targeted ? "${eco_stage}_hold_pad" : "hold_pad"}]

proc pad_hold_endpoints {margin} {
  global cts
  set block [block]
  set count 0
  for {set pass 1} {$pass <= 4} {incr pass} {
    set short {}
    foreach end [find_timing_paths -path_delay min -group_path_count 1000 \
                   -endpoint_path_count 1 -slack_max [expr {$margin / 2}]] {
      lappend short [list [get_full_name [get_property $end endpoint]] [get_property $end slack]]
    }
    puts "eco: hold pass $pass, [llength $short] endpoints under [expr {$margin / 2}] ps"
    if {![llength $short]} {
      return $count
    }
    foreach item $short {
      lassign $item name slack
      set pin [get_pins $name]
      set setup [get_property $pin slack_max]
      if {$setup < $cts(hold_pad_setup)} {
        puts [format "eco: %s, hold %.1f ps, setup %.1f ps: not padded" $name $slack $setup]
        continue
      }
      set shortfall [expr {$margin - $slack}]
      foreach pad $cts(hold_pads) {
        lassign $pad reach master
        if {$shortfall <= $reach} break
      }
      set iterm [sta::sta_to_db_pin $pin]
      set net [$iterm getNet]
      set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${::pad_prefix}_$count]
      set stub [odb::dbNet_create $block ${::pad_prefix}_net_$count]
      $iterm disconnect
      $iterm connect $stub
      [$cell findITerm A] connect $net
      [$cell findITerm Y] connect $stub
      set box [$iterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {$::targeted} {
        place_clear $cell $x $y
      } else {
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
      }
      puts [format "eco: %s, hold %.1f ps, setup %.1f ps: %s %s_%d" $name $slack $setup $master $::pad_prefix $count]
      incr count
    }
    retime_changed_nets
  }
  set worst [worst_slack -min]
  if {$worst < 0.0} {
    report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1
    error "eco: hold slack $worst ps left after the padding passes"
  }
  return $count
}

# ---------------------------------------------------------------------------
# Targeted rounds: placement clear of clock wires
# ---------------------------------------------------------------------------

# A cell that a targeted round adds or moves goes to the nearest free run
# of sites within the reach of its aim whose lower layers (M1 to M3, vias
# from them included) carry no clock wire within the margin. The clock
# nets then stay as routed, since no clock net is a neighbour to route
# again (below); the signal nets over the cell are routed again, as in
# every round.
set eco(clear_layers) {M1 M2 M3}
set eco(clear_margin) 0.3
set eco(clear_reach)  30.0
# The libraries' max_transition (ps), which sign-off's electrical check
# applies to every pin
set eco(slew_limit)   320.0

# The clock nets' shapes on those layers, in buckets of 10 um, read once
proc clock_shapes {} {
  global eco
  if {[info exists ::clock_buckets]} {
    return $::clock_buckets
  }
  set bucket [expr {10 * [[block] getDbUnitsPerMicron]}]
  set ::clock_buckets [dict create]
  set count 0
  foreach net [[block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach shape [wire_shapes $wire] {
      if {[lindex $shape 0] eq "via"} {
        set layer [[lindex $shape 4] getName]
        set rect [lindex $shape 5]
      } else {
        set layer [[lindex $shape 1] getName]
        set rect [lindex $shape 2]
      }
      if {$layer ni $eco(clear_layers)} continue
      lassign $rect x0 y0 x1 y1
      for {set i [expr {$x0 / $bucket}]} {$i <= $x1 / $bucket} {incr i} {
        for {set j [expr {$y0 / $bucket}]} {$j <= $y1 / $bucket} {incr j} {
          dict lappend ::clock_buckets "$i,$j" $rect
        }
      }
      incr count
    }
  }
  puts "eco: $count clock wire shapes on $eco(clear_layers)"
  return $::clock_buckets
}

# Places inst at the free run of sites nearest to x y (database units):
# one that no placed cell and no clock shape (with the margin) overlaps.
# Returns the distance from the aim in um.
proc place_clear {inst x y} {
  global eco
  set block [block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {round($eco(clear_reach) * $dbu)}]
  set margin [expr {round($eco(clear_margin) * $dbu)}]
  set wx0 [expr {$x - $reach}]
  set wx1 [expr {$x + $reach}]
  set wy0 [expr {$y - $reach}]
  set wy1 [expr {$y + $reach}]
  set obstacles {}
  foreach other [$block getInsts] {
    if {[$other getPlacementStatus] in {NONE UNPLACED}} continue
    if {[$other getName] eq [$inst getName]} continue
    set box [$other getBBox]
    if {[$box xMax] <= $wx0 || [$box xMin] >= $wx1 || [$box yMax] <= $wy0 || [$box yMin] >= $wy1} continue
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set bucket [expr {10 * $dbu}]
  set buckets [clock_shapes]
  set seen [dict create]
  for {set i [expr {$wx0 / $bucket - 1}]} {$i <= $wx1 / $bucket + 1} {incr i} {
    for {set j [expr {$wy0 / $bucket - 1}]} {$j <= $wy1 / $bucket + 1} {incr j} {
      if {![dict exists $buckets "$i,$j"]} continue
      foreach rect [dict get $buckets "$i,$j"] {
        if {[dict exists $seen $rect]} continue
        dict set seen $rect 1
        lassign $rect x0 y0 x1 y1
        lappend obstacles [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] \
          [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
      }
    }
  }
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set best {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set ry0 [$box yMin]
    set ry1 [$box yMax]
    if {$ry1 - $ry0 != $height} continue
    if {$ry1 <= $wy0 || $ry0 >= $wy1 || [$box xMax] <= $wx0 || [$box xMin] >= $wx1} continue
    set step [$row getSpacing]
    set origin [lindex [$row getOrigin] 0]
    set spans {}
    foreach o $obstacles {
      lassign $o ox0 oy0 ox1 oy1
      if {$oy1 <= $ry0 || $oy0 >= $ry1} continue
      lappend spans [list $ox0 $ox1]
    }
    set cursor [expr {max([$box xMin], $wx0)}]
    set end [expr {min([$box xMax], $wx1)}]
    lappend spans [list $end $end]
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span s0 s1
      if {$s0 > $cursor} {
        # gap from cursor to s0
        set g0 $cursor
        set g1 [expr {min($s0, $end)}]
        set aim [expr {min(max($x - $width / 2, $g0), $g1 - $width)}]
        set at [expr {$origin + (($aim - $origin + $step - 1) / $step) * $step}]
        if {$at + $width > $g1} {
          set at [expr {$origin + (($aim - $origin) / $step) * $step}]
        }
        if {$at >= $g0 && $at + $width <= $g1} {
          set distance [expr {abs($at + $width / 2 - $x) + abs(($ry0 + $ry1) / 2 - $y)}]
          if {![llength $best] || $distance < [lindex $best 0]} {
            set best [list $distance $at $ry0 [$row getOrient]]
          }
        }
      }
      set cursor [expr {max($cursor, $s1)}]
      if {$cursor >= $end} break
    }
  }
  if {![llength $best]} {
    error "eco: no free sites clear of clock wires within $eco(clear_reach) um of [$inst getName]"
  }
  lassign $best distance at_x at_y orient
  $inst setOrient $orient
  $inst setLocation $at_x $at_y
  $inst setPlacementStatus PLACED
  return [microns $distance]
}

# A buffer that stands far from its loads drives all of the wire itself. In
# run 26's second round, repair_design put wire14 (BUFx24) beside the
# buffer that it split, 80 to 120 um east of the 16 clock gates' SE pins
# on its net, and the rerouted net read up to 353.9 ps at SS (311.5 ps
# before the round, against 320). In a targeted round, the driving buffer
# or inverter of each signal net with two or more loads and a load pin over
# the slew limit moves to a clear spot nearest its loads' centre, when that
# lies more than the reach away. Nets into a partition are left to the
# repeaters below.
proc move_far_drivers {limit reach_um} {
  set reach [expr {$reach_um * [[block] getDbUnitsPerMicron]}]
  set moved 0
  foreach net [[block] getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK}} continue
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {$driver eq "" || [llength $loads] < 2} continue
    set block_load 0
    foreach iterm $loads {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        set block_load 1
      }
    }
    if {$block_load} continue
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
    set worst 0.0
    set x 0.0
    set y 0.0
    foreach iterm $loads {
      set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set worst [expr {max($worst, [get_property $pin slew_max])}]
      set box [$iterm getBBox]
      set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
      set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
    }
    if {$worst <= $limit} continue
    set x [expr {round($x / [llength $loads])}]
    set y [expr {round($y / [llength $loads])}]
    set box [$driver getBBox]
    set distance [expr {abs($x - ([$box xMin] + [$box xMax]) / 2) + abs($y - ([$box yMin] + [$box yMax]) / 2)}]
    if {$distance <= $reach} continue
    set off [place_clear $inst $x $y]
    puts [format "eco: %s (%s) on %s, slew %.1f ps, moved %.1f um to %.1f um from its %d loads' centre" \
      [$inst getName] [[$inst getMaster] getName] [$net getName] $worst [microns $distance] $off [llength $loads]]
    incr moved
  }
  return $moved
}

# Repeaters on one net, given by the level with its reason: count buffers
# evenly spaced on the line from the driver to the loads' centre, the last
# at the centre, each placed clear. The net keeps its driver; the last
# repeater drives the loads.
proc add_repeaters {name count master} {
  set block [block]
  set net [sta::sta_to_db_net [get_nets $name]]
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {$driver eq "" || ![llength $loads]} {
    error "eco: net $name has no driver or no load to repeat"
  }
  set x 0.0
  set y 0.0
  foreach iterm $loads {
    set box [$iterm getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
  }
  set x [expr {$x / [llength $loads]}]
  set y [expr {$y / [llength $loads]}]
  set box [$driver getBBox]
  set dx [expr {([$box xMin] + [$box xMax]) / 2}]
  set dy [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach iterm $loads {
    $iterm disconnect
  }
  set from $net
  for {set k 1} {$k <= $count} {incr k} {
    set index [incr ::repeaters]
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${::eco_stage}_repeater_$index]
    set to [odb::dbNet_create $block ${::eco_stage}_repeater_net_$index]
    [$cell findITerm A] connect $from
    [$cell findITerm Y] connect $to
    set ax [expr {round($dx + ($x - $dx) * $k / $count)}]
    set ay [expr {round($dy + ($y - $dy) * $k / $count)}]
    set off [place_clear $cell $ax $ay]
    puts [format "eco: %s: repeater %s (%s) %d of %d, %.1f um from its aim" \
      $name [$cell getName] $master $k $count $off]
    set from $to
  }
  foreach iterm $loads {
    $iterm connect $from
  }
}
set ::repeaters 0

# ---------------------------------------------------------------------------
# Clock gates that drive a partition's clock pin
# ---------------------------------------------------------------------------

# Each partition's clock gate stands near the clock root and drives the
# partition's pin over a long wire: at ICGx1 the route read up to 405 ps of
# slew at those pins at the slow corner. Each such gate takes the smallest
# size that brings its partition pin within the level's clock slew.
if {$source eq "route" && [info procs level_size_block_gates] ne ""} {
  level_size_block_gates
}

# Buffers whose register clock pins are over the level's clock slew take
# the smallest size that brings them within it. A resized cell's nets lose
# their extraction, so the estimates and the extraction are loaded afresh.
if {$source eq "route" && [info procs level_size_leaf_drivers] ne "" && [level_size_leaf_drivers]} {
  estimate_parasitics -placement
  read_extracted_constraints
}

# Single registers that the level moves to another leaf of their clock
# domain, each with its reason in the level's eco.tcl; the repairs below
# then see their new arrivals. Edited in the database, the nets lose their
# extracted parasitics, and the repairs stopped on that (EST-0104): the
# estimates and the extraction are loaded afresh, and the two nets of each
# move are timed from their placement estimates until the route.
if {$source eq "route" && [info procs level_move_clock_pins] ne "" && [level_move_clock_pins]} {
  estimate_parasitics -placement
  read_extracted_constraints
  foreach pin $::clock_moved {
    puts [format "clock moves: %s now at %.1f ps" $pin [get_property [get_pins $pin] arrival_max_rise]]
  }
}

# ---------------------------------------------------------------------------
# Static nets
# ---------------------------------------------------------------------------

# Scan enable and test mode are constants under each mode's case analysis,
# so the repairs after the tree never saw their slew (up to 575 ps at the
# clock gates' SE pins). As at the tree, their nets are repaired with the
# case analysis lifted, on the extraction (with placement estimates only
# for the nets that the repair changes, as below); the constraints are then
# read again, which restores the case analysis.
#
# The slew and capacitance limits are taken with a margin: the nets that
# the route rewires come back longer, since every other wire stands fixed
# (eco_route.tcl). In run 24's ECO, repair_design ended with no violation
# on its own figures, yet sign-off read 35 slew misses at SS and 6 at TT and
# FF, up to 417 ps against 320; rerouted nets had gained up to 53% of
# capacitance (u_broadcast.splat_data[857], 47.6 to 72.9 fF) or 24% of
# resistance (net12309, which put _86975_/A at 344 ps at TT).
set design_margin 20
if {!$targeted} {
  unset_case_analysis [get_ports $cts(static_ports)]
  repair_design -slew_margin $design_margin -cap_margin $design_margin
  set ::clock_tree_built 1
  read_constraints
  if {$source ne "route"} {
    retime_changed_nets
  }
}

# ---------------------------------------------------------------------------
# Repair on extracted parasitics
# ---------------------------------------------------------------------------

# The margins cover the change from these parasitics to the final
# extraction after rerouting. Run 24's ECO, with 5 ps each, ended at
# +6.0 ps of setup and +5.0 ps of hold on the repairs' own figures, and
# sign-off then read -10.6 ps (output pixel_data[97]) and -12.8 ps at SS
# (surfel_data[13] to u_ingress.second_color[13]): about 17 ps lost to the
# legalization (up to 56 um of displacement) and the reroute. Setup takes
# 20 ps (77 endpoints to repair in run 25). Hold takes 10: at 20 ps, 11,131
# endpoints were to be repaired (114 at 5 ps), the scan shift paths among
# them, which sign-off passes, and the buffers would have meant a route of
# thousands of nets.
set setup_margin 20.0
set hold_margin  10.0
if {$targeted} {
  # A targeted round: the moves and the level's repeaters, then hold pads
  # where the changed nets need them. The slew limit is the libraries'
  # max_transition, which sign-off's electrical check applies.
  move_far_drivers $eco(slew_limit) 20.0
  if {[info procs level_repeaters] ne ""} {
    level_repeaters
  }
  retime_changed_nets
  pad_hold_endpoints $hold_margin
  set worst [worst_slack -max]
  if {$worst < 0.0} {
    report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1
    error "eco: setup slack $worst ps after the targeted changes"
  }
} else {
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
  if {$source eq "route"} {
    unset_dont_use $cts(hold_cells)
    repair_timing -hold -hold_margin $hold_margin
    set_dont_use $cts(hold_cells)
  } else {
    retime_changed_nets
    pad_hold_endpoints $hold_margin
  }
}
# Unchanged cells are locked while the new and resized ones are legalized.
set locked {}
foreach inst [[block] getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [unchanged $inst]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# ---------------------------------------------------------------------------
# Reroute
# ---------------------------------------------------------------------------

# Every net whose pins changed, or whose cells were resized or moved, loses
# its wires and is routed again.
set dirty [dict create]
set changed {}
foreach inst [[block] getInsts] {
  if {[unchanged $inst]} continue
  lappend changed [$inst getName]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set dirty [$net getName] $net
    }
  }
}
foreach net [[block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [net_pins $net]} {
    dict set dirty $name $net
  }
}

set neighbours 0
foreach net [nets_over_cells $changed {M1 M2 M3} 0.2] {
  # A targeted round placed its cells clear of clock wires; one that the
  # legalization moved under one would route the clock net again.
  if {$targeted && [$net getSigType] eq "CLOCK"} {
    error "eco: clock net [$net getName] has wires over a changed cell"
  }
  if {![dict exists $dirty [$net getName]]} {
    dict set dirty [$net getName] $net
    incr neighbours
  }
}
puts "eco: $neighbours nets with wires over changed cells are routed again too"
set rewired 0
if {[info exists dirty]} {
  dict for {name net} $dirty {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr rewired
    }
  }
}
puts "eco: [llength $changed] cells new, resized or moved, $rewired nets unrouted"
global_connect

# ---------------------------------------------------------------------------
# Hand-off to the route
# ---------------------------------------------------------------------------

# The route runs in a session of its own that reads the edited design from
# DEF (eco_route.tcl): on the database read here, the router crashed while
# writing its access points back (dbITerm::setAccessPoint, on run 24's top).
# The unrouted nets' names go with the DEF; their global route is made
# there. An incremental global route in this session stopped the setup
# repair with GRT-0703 once the changed nets were estimated from placement.
if {![info exists dirty]} {
  set dirty [dict create]
}
set stream [open $out/${eco_stage}_nets.txt w]
dict for {name net} $dirty {
  puts $stream $name
}
close $stream
save_stage ${eco_stage}_edit
write_def $out/${eco_stage}_edit.def
