# ----------------------------------------------------------------------------
# eco_targets.tcl : named repairs on a routed database, for eco_route.tcl
# ----------------------------------------------------------------------------
#
# The ECO rounds of flow/stages/eco.tcl repair what the route's timing
# reports show. This round makes the repairs that only the sign-off
# reports and the flat timing through the partitions show, each named by
# the level in flow/$level/eco_targets.tcl with its reason:
#
#   1. clock leaves whose register clock pins exceed the level's clock slew
#      are split in two, each half behind a driver of its own;
#   2. cells of a clock path take the sizes that the level gives, to move
#      the arrival of the registers below them;
#   3. hold pads on the data paths into registers whose setup slack the
#      trims of step 2 have taken take the smallest size that keeps their
#      hold slack;
#   4. partition input pins that the level names get a hold pad in front.
#
# Its result goes to eco_route.tcl as any round's does.

source flow/lib/openroad.tcl
source flow/lib/checks.tcl
source flow/lib/clock.tcl
source flow/lib/wires.tcl
source flow/$level/clock.tcl
source flow/$level/eco.tcl

# The procedures and settings of the ECO rounds (flow/stages/eco.tcl), not
# its steps: each complete command of that file that defines a procedure or
# sets an element of eco() or cts() is evaluated here.
proc load_eco_procedures {path} {
  set stream [open $path]
  set command ""
  while {[gets $stream line] >= 0} {
    append command $line "\n"
    if {![info complete $command]} continue
    if {[regexp {^\s*proc\s} $command] || [regexp {^\s*set\s+(eco|cts)\(} $command]} {
      uplevel #0 $command
    }
    set command ""
  }
  close $stream
}
load_eco_procedures flow/stages/eco.tcl
source flow/$level/eco_targets.tcl

set source    [expr {[info exists ::env(ECO_SOURCE)] ? $::env(ECO_SOURCE) : "eco3"}]
set eco_stage [expr {[info exists ::env(ECO_STAGE)] ? $::env(ECO_STAGE) : "eco4"}]
# A targeted round: cells go to spots clear of clock wires (place_clear).
set targeted   1
set pad_prefix ${eco_stage}_hold_pad

start_session $cts(corners)
load_stage $source
set_dont_use $synth(dont_use)
set_layers
source $kit(setrc)
set_wire_rc -clock -layer $cts(wire_layer)
estimate_parasitics -placement
read_extracted_constraints
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

set before [dict create]
foreach net [[block] getNets] {
  dict set before [$net getName] [net_pins $net]
}
set places [dict create]
foreach inst [[block] getInsts] {
  dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

proc db_inst {name} {
  # The database keeps the netlist's escapes in hierarchical names.
  set inst [[block] findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    error "eco targets: no instance $name"
  }
  return $inst
}

proc iterm_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc centre_of {iterms} {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    lassign [iterm_centre $iterm] ix iy
    set x [expr {$x + $ix}]
    set y [expr {$y + $iy}]
  }
  return [list [expr {round($x / [llength $iterms])}] [expr {round($y / [llength $iterms])}]]
}

# ---------------------------------------------------------------------------
# 1. Clock leaves split
# ---------------------------------------------------------------------------

# The leaf nets whose register clock pins exceed the level's slew at the
# slow corner (which reads above the typical corner that sign-off bounds).
proc slow_leaves {limit} {
  set leaves [dict create]
  foreach pin [all_registers -clock_pins] {
    if {[block_pin_slew $pin] <= $limit} continue
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    dict set leaves [$net getName] $net
  }
  return [dict values $leaves]
}

# The sinks are ordered along the longer side of their bounding box and
# split in two halves. Split in parallel, the half farther from the driver
# moves behind a copy of the driver on the driver's input net, placed clear
# of clock wires at that half's centre, and the driver moves to the centre
# of the half it keeps, so that no wire of the leaf runs its old length. A
# leaf that the level names in eco(leaf_cascade) is split in cascade
# instead: the repeater hangs on the leaf net itself and the driver stays,
# so the far half keeps the part of the long wire's delay that the repeater
# replaces. The split returns each new or moved driver with its half's
# mean late arrival before the split.
proc split_leaf {net index} {
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {![regexp {^BUF} $master] || [llength $sinks] < 4} {
    puts "eco targets: leaf [$net getName] driven by [$inst getName] ($master) with [llength $sinks] sinks left as it is"
    return {}
  }
  set xs {}
  set ys {}
  foreach iterm $sinks {
    lassign [iterm_centre $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set keyed {}
  foreach iterm $sinks {
    lappend keyed [list [lindex [iterm_centre $iterm] $axis] $iterm]
  }
  set keyed [lsort -integer -index 0 $keyed]
  set half [expr {[llength $keyed] / 2}]
  set low {}
  set high {}
  foreach item [lrange $keyed 0 [expr {$half - 1}]] {
    lappend low [lindex $item 1]
  }
  foreach item [lrange $keyed $half end] {
    lappend high [lindex $item 1]
  }
  set at [lindex [iterm_centre $driver] $axis]
  set low_far [expr {abs([lindex [centre_of $low] $axis] - $at)}]
  set high_far [expr {abs([lindex [centre_of $high] $axis] - $at)}]
  if {$low_far > $high_far} {
    set far $low
    set near $high
  } else {
    set far $high
    set near $low
  }
  set targets {}
  foreach half [list $far $near] {
    set pins {}
    foreach iterm $half {
      lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
    lappend targets [mean_arrival $pins]
  }
  lassign $targets far_target near_target
  set cascade [expr {[$net getName] in $::eco(leaf_cascade)}]
  set input [[$inst findITerm A] getNet]
  set block [block]
  set copy [odb::dbInst_create $block [$inst getMaster] ${::eco_stage}_leaf_$index]
  set leaf [odb::dbNet_create $block ${::eco_stage}_leaf_net_$index]
  $leaf setSigType CLOCK
  [$copy findITerm Y] connect $leaf
  foreach iterm $far {
    $iterm disconnect
    $iterm connect $leaf
  }
  if {$cascade} {
    [$copy findITerm A] connect $net
  } else {
    [$copy findITerm A] connect $input
  }
  set copy_off [place_clear $copy {*}[centre_of $far]]
  if {$cascade} {
    puts [format "eco targets: leaf %s (%s, %d sinks): %d sinks behind repeater %s in cascade, %.1f um from their centre" \
      [$net getName] $master [llength $sinks] [llength $far] [$copy getName] $copy_off]
    return [list [list $copy $far_target]]
  }
  set driver_off [place_clear $inst {*}[centre_of $near]]
  puts [format "eco targets: leaf %s (%s, %d sinks): %d sinks behind %s in parallel, %.1f um from their centre; %s %.1f um from its half's centre" \
    [$net getName] $master [llength $sinks] [llength $far] [$copy getName] $copy_off [$inst getName] $driver_off]
  return [list [list $copy $far_target] [list $inst $near_target]]
}

proc sink_pins {inst} {
  set net [[$inst findITerm Y] getNet]
  return [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"]
}

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

# Each new or moved driver then takes the size whose registers' mean late
# arrival lies nearest their mean before the split, among the sizes that
# keep their clock pins within the slew.
proc size_leaf_driver {inst target limit} {
  global eco
  set name [$inst getName]
  set was [[$inst getMaster] getName]
  regexp {_(ASAP7_.*)$} $was -> suffix
  set pins [sink_pins $inst]
  set best $was
  set best_off ""
  foreach size $eco(leaf_sizes) {
    set master ${size}_$suffix
    if {[[ord::get_db] findMaster $master] eq "NULL"} continue
    replace_cell $name $master
    if {[leaf_pins_worst $pins] > $limit} continue
    set off [expr {abs([mean_arrival $pins] - $target)}]
    if {$best_off eq "" || $off < $best_off} {
      set best $master
      set best_off $off
    }
  }
  replace_cell $name $best
  puts [format "eco targets: %s %s -> %s, mean arrival %.1f ps against %.1f ps, slew %.1f ps" \
    $name $was $best [mean_arrival $pins] $target [leaf_pins_worst $pins]]
}

proc leaf_slews {nets} {
  set worst 0.0
  foreach net $nets {
    foreach pin [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"] {
      set worst [expr {max($worst, [block_pin_slew $pin])}]
    }
  }
  return $worst
}

set split_nets {}
set leaves [slow_leaves $eco(leaf_split_slew)]
puts "eco targets: [llength $leaves] clock leaves over $eco(leaf_split_slew) ps at the slow corner"
set index 0
set splits {}
foreach net $leaves {
  set drivers [split_leaf $net $index]
  if {[llength $drivers]} {
    lappend split_nets $net [[block] findNet ${eco_stage}_leaf_net_$index]
    lappend splits {*}$drivers
    incr index
  }
}

# ---------------------------------------------------------------------------
# 2. Clock path trims
# ---------------------------------------------------------------------------

foreach trim $eco(clock_trims) {
  lassign $trim name master
  set inst [db_inst $name]
  set was [[$inst getMaster] getName]
  replace_cell [$inst getName] $master
  puts "eco targets: clock path cell $name $was -> $master"
}

retime_changed_nets
foreach split $splits {
  size_leaf_driver {*}$split $eco(leaf_split_slew)
}
puts [format "eco targets: split leaves now %.1f ps at the worst clock pin" [leaf_slews $split_nets]]

# ---------------------------------------------------------------------------
# 3. Hold pads made smaller where setup needs it
# ---------------------------------------------------------------------------

# Each register that the level names by pattern, with less setup slack than
# eco(relieve_setup), has the hold pads on its worst setup path tried at
# each smaller size in turn, from its launch on, until its setup slack
# reaches eco(relieve_setup); a size stays when the register's hold slack
# stays at least eco(relieve_hold) and the design's worst hold slack does
# not fall under the smaller of its value before and eco(relieve_hold_floor).
set pad_sizes {HB1xp67 HB2xp67 HB3xp67 HB4xp67}
proc relieve_pads {patterns} {
  global eco pad_sizes
  set floor [expr {min([worst_slack -min], $eco(relieve_hold_floor))}]
  set resized 0
  foreach pattern $patterns {
    foreach cell [get_cells -hierarchical $pattern] {
      set d [get_pins -quiet "[get_full_name $cell]/D"]
      if {![llength $d]} continue
      set setup [get_property $d slack_max]
      if {$setup >= $eco(relieve_setup)} continue
      set path [find_timing_paths -path_delay max -to $d -group_path_count 1]
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set inst [get_cells -of_objects $pin]
        set master [get_property $inst ref_name]
        if {![regexp {^(HB[1-4]xp67)_(.*)$} $master -> size suffix]} continue
        if {[get_property $pin direction] ne "output"} continue
        set name [get_full_name $inst]
        set at [lsearch $pad_sizes $size]
        set kept $master
        for {set k [expr {$at - 1}]} {$k >= 0} {incr k -1} {
          set trial [lindex $pad_sizes $k]_$suffix
          replace_cell $name $trial
          if {[get_property $d slack_min] < $eco(relieve_hold) || [worst_slack -min] < $floor} {
            replace_cell $name $kept
            break
          }
          set kept $trial
          if {[get_property $d slack_max] >= $eco(relieve_setup)} break
        }
        if {$kept ne $master} {
          puts [format "eco targets: %s: setup %.1f ps, pad %s %s -> %s, now setup %.1f ps, hold %.1f ps" \
            [get_full_name $cell] $setup $name $master $kept [get_property $d slack_max] [get_property $d slack_min]]
          incr resized
        }
        if {[get_property $d slack_max] >= $eco(relieve_setup)} break
      }
    }
  }
  puts "eco targets: $resized hold pads made smaller"
}
relieve_pads $eco(relieve_registers)

# ---------------------------------------------------------------------------
# 4. Hold pads at partition input pins
# ---------------------------------------------------------------------------

proc pad_pin {name master} {
  global cts
  set pin [get_pins $name]
  set setup [get_property $pin slack_max]
  if {$setup < $cts(hold_pad_setup)} {
    error [format "eco targets: %s has %.1f ps of setup slack, under %.1f ps, and is not padded" \
      $name $setup $cts(hold_pad_setup)]
  }
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  set block [block]
  set index [incr ::pin_pads]
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${::pad_prefix}_$index]
  set stub [odb::dbNet_create $block ${::pad_prefix}_net_$index]
  $iterm disconnect
  $iterm connect $stub
  [$cell findITerm A] connect $net
  [$cell findITerm Y] connect $stub
  set off [place_clear $cell {*}[iterm_centre $iterm]]
  puts [format "eco targets: %s, setup %.1f ps: %s %s, %.1f um from the pin" $name $setup $master [$cell getName] $off]
}
set pin_pads 0
foreach pin $eco(pin_hold_pads) {
  pad_pin $pin $eco(pin_hold_pad)
}

# ---------------------------------------------------------------------------
# Result
# ---------------------------------------------------------------------------

retime_changed_nets
set port_mean [port_register_mean core_clk]
puts [format "eco targets: split leaves %.1f ps at the worst clock pin, worst setup %.1f ps, worst hold %.1f ps" \
  [leaf_slews $split_nets] [worst_slack -max] [worst_slack -min]]
foreach pattern $eco(report_registers) {
  set latest 0.0
  foreach cell [get_cells -hierarchical $pattern] {
    set latest [expr {max($latest, [get_property [get_pins "[get_full_name $cell]/CLK"] arrival_max_rise])}]
  }
  puts [format "eco targets: %s latest clock arrival %.1f ps, %.1f ps after the port registers' mean" \
    $pattern $latest [expr {$latest - $port_mean}]]
}
if {[worst_slack -max] < 0.0 || [worst_slack -min] < 0.0} {
  report_checks -path_delay min_max -group_path_count 5 -format full_clock_expanded -digits 1
  error "eco targets: negative slack after the changes"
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

# As in every round: the nets whose pins changed, the nets of new, resized
# or moved cells, and the nets with wires over those cells lose their wires.
# A resized clock path cell stands among clock wires, so here a clock net
# may be a neighbour too; it is listed.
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
  if {![dict exists $dirty [$net getName]]} {
    if {[$net getSigType] eq "CLOCK"} {
      puts "eco targets: clock net [$net getName] has wires over a changed cell and is routed again"
    }
    dict set dirty [$net getName] $net
    incr neighbours
  }
}
puts "eco targets: $neighbours nets with wires over changed cells are routed again too"
set rewired 0
dict for {name net} $dirty {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rewired
  }
}
puts "eco targets: [llength $changed] cells new, resized or moved, $rewired nets unrouted"
global_connect

set stream [open $out/${eco_stage}_nets.txt w]
dict for {name net} $dirty {
  puts $stream $name
}
close $stream
save_stage ${eco_stage}_edit
write_def $out/${eco_stage}_edit.def
