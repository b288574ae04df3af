# ----------------------------------------------------------------------------
# eco.tcl : crux_ssr's own steps in the ECO on the routed database
# ----------------------------------------------------------------------------

# Sizes tried, in order, for a gate that drives a partition's clock pin, and
# the slew that its partition pin may have at the slow corner (the sign-off
# limit on clock pins is 60 ps at the typical corner).
set cts(block_gate_sizes)  {ICGx1_ASAP7_75t_R ICGx2_ASAP7_75t_R ICGx3_ASAP7_75t_R ICGx4_ASAP7_75t_R ICGx5_ASAP7_75t_R}
set cts(block_pin_slew)    60.0
set cts(block_repeater)    BUFx12_ASAP7_75t_L

proc block_pin_slew {pin} {
  return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}

# Each gate whose output drives a partition's clock pin takes the first size
# that meets the slew there, or the largest.
proc level_size_block_gates {} {
  global cts design
  set repeaters 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} continue
    set pins {}
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] getName] in $design(blocks)} {
        lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      }
    }
    if {![llength $pins]} continue
    set name [$inst getName]
    set before [[$inst getMaster] getName]
    set worst 0.0
    foreach pin $pins {set worst [expr {max($worst, [block_pin_slew $pin])}]}
    set start $worst
    foreach size $cts(block_gate_sizes) {
      replace_cell $name $size
      set worst 0.0
      foreach pin $pins {set worst [expr {max($worst, [block_pin_slew $pin])}]}
      if {$worst <= $cts(block_pin_slew)} break
    }
    puts [format "block gate %s: %s %.1f ps -> %s %.1f ps" $name $before $start \
      [[$inst getMaster] getName] $worst]

    # In run 19 even ICGx5 left 70 to 143 ps at the partition pins, over
    # wires of up to 300 um. A repeater at the pin then drives only the stub.
    # It is made in odb, since insert_buffer refuses the extracted
    # parasitics (EST-0104).
    if {$worst > $cts(block_pin_slew)} {
      set block [ord::get_db_block]
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cts(block_repeater)] \
        block_clock_repeater_$repeaters]
      set stub [odb::dbNet_create $block block_clock_repeater_net_$repeaters]
      $stub setSigType CLOCK
      set box [[sta::sta_to_db_pin [lindex $pins 0]] getBBox]
      foreach pin $pins {
        set iterm [sta::sta_to_db_pin $pin]
        $iterm disconnect
        $iterm connect $stub
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $stub
      $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
      $buffer setPlacementStatus PLACED
      puts [format "block gate %s: repeater %s at the partition pin" $name $cts(block_repeater)]
      incr repeaters
    }
  }
}

# ---------------------------------------------------------------------------
# Buffers that drive register clock pins
# ---------------------------------------------------------------------------

# Run 29's route left 17 register clock pins over 60 ps at TT (35 over 60 ps
# at SS), on the nets of three BUFx8 that end the latency balancing's
# chains and of one BUFx12 of the tree, each with up to 16 registers. Each
# buffer whose register clock pins exceed the level's clock slew at the
# slow corner takes the first size that brings them within it, or the
# largest.
set cts(leaf_sizes)        {BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set cts(leaf_pin_slew)     60.0

proc leaf_pins_worst {pins} {
  set worst 0.0
  foreach pin $pins {
    set worst [expr {max($worst, [block_pin_slew $pin])}]
  }
  return $worst
}

proc level_size_leaf_drivers {} {
  global cts
  set drivers [dict create]
  foreach pin [all_registers -clock_pins] {
    if {[block_pin_slew $pin] <= $cts(leaf_pin_slew)} continue
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        dict set drivers [[$iterm getInst] getName] [get_full_name [get_nets -of_objects $pin]]
      }
    }
  }
  set resized 0
  dict for {name net_name} $drivers {
    set inst [[ord::get_db_block] findInst $name]
    set before [[$inst getMaster] getName]
    if {![string match BUF* $before]} {
      puts "leaf driver $name: $before left as it is"
      continue
    }
    set pins [get_pins -of_objects [get_nets $net_name] -filter "direction == input"]
    set start [leaf_pins_worst $pins]
    set worst $start
    foreach size $cts(leaf_sizes) {
      replace_cell $name $size
      set worst [leaf_pins_worst $pins]
      if {$worst <= $cts(leaf_pin_slew)} break
    }
    puts [format "leaf driver %s on %s: %s %.1f ps -> %s %.1f ps" $name $net_name $before $start \
      [[$inst getMaster] getName] $worst]
    incr resized
  }
  return $resized
}

# ---------------------------------------------------------------------------
# Clock pins moved to another leaf of their own clock domain
# ---------------------------------------------------------------------------

# Each entry names the registers to move with its rule, nearest (the nearest
# leaf of the same gate) or port_mean (the leaf of the same root whose mean
# arrival lies nearest the port registers' mean), and has its reason from
# the routed layout's own reports. Run 29's layout has none yet.
set cts(clock_moves) {}
set cts(clock_move_reach) 60.0

# The net that a clock net descends from through buffers and inverters, and
# the number of inversions on the way
proc clock_domain {net} {
  set inversions 0
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        break
      }
    }
    if {$driver eq ""} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|HB|INV)} $master]} break
    if {[string match INV* $master]} {
      incr inversions
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} break
  }
  return [list [$net getName] [expr {$inversions % 2}]]
}

proc leaf_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Register clock pins on a net
proc clock_pins_of {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] ne "CLK"} continue
    if {[regexp {^(DFF|SDF)} [[[$iterm getInst] getMaster] getName]]} {
      lappend pins $iterm
    }
  }
  return $pins
}

proc iterm_arrival {iterm} {
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  return [get_property $pin arrival_max_rise]
}

# Mean late arrival over the top's registers of one clock that a port
# reaches through logic or that reach a port (a walk through the netlist,
# which stops at registers and partitions). Ports without a budget on that
# clock are left out: the clocks, the resets (max delay only), and scan
# enable, test mode and the scan chains' ends, which each mode holds by case
# analysis or which shift alone times.
set cts(port_mean_skip) {core_clk reg_clk core_rst_n reg_rst_n scan_en test_mode scan_in* scan_out*}
proc is_register {inst} {
  return [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]
}

proc port_register_mean {clock} {
  global cts
  set block [ord::get_db_block]
  set registers [dict create]
  set seen [dict create]
  set front {}
  foreach bterm [$block getBTerms] {
    set skip 0
    foreach pattern $cts(port_mean_skip) {
      if {[string match $pattern [$bterm getName]]} {
        set skip 1
      }
    }
    if {$skip || [$bterm getNet] eq "NULL"} continue
    if {[$bterm getSigType] in {POWER GROUND}} continue
    lappend front [list [$bterm getNet] [$bterm getIoType]]
  }
  while {[llength $front]} {
    set next {}
    foreach item $front {
      lassign $item net direction
      if {[dict exists $seen "[$net getName] $direction"]} continue
      dict set seen "[$net getName] $direction" 1
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} continue
        if {$direction eq "INPUT" && [$iterm isInputSignal]} {
          if {[is_register $inst]} {
            dict set registers [$inst getName] $inst
            continue
          }
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
              lappend next [list [$out getNet] INPUT]
            }
          }
        } elseif {$direction eq "OUTPUT" && [$iterm isOutputSignal]} {
          if {[is_register $inst]} {
            dict set registers [$inst getName] $inst
            continue
          }
          foreach in [$inst getITerms] {
            if {[$in isInputSignal] && [$in getNet] ne "NULL" && \
                [$in getSigType] ni {POWER GROUND}} {
              lappend next [list [$in getNet] OUTPUT]
            }
          }
        }
      }
    }
    set front $next
  }
  set total 0.0
  set count 0
  dict for {name inst} $registers {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
    set pin [get_pins "[$inst getName]/CLK"]
    if {[get_full_name [get_property $pin clocks]] ne $clock} continue
    set total [expr {$total + [iterm_arrival $clock_pin]}]
    incr count
  }
  if {!$count} {
    error "clock moves: no port register found"
  }
  puts [format "clock moves: %d port registers of %s, mean arrival %.1f ps" $count $clock [expr {$total / $count}]]
  return [expr {$total / $count}]
}

proc level_move_clock_pins {} {
  global cts
  set block [ord::get_db_block]
  set reach [expr {round($cts(clock_move_reach) * [$block getDbUnitsPerMicron])}]
  set mean ""
  set plan {}
  foreach move $cts(clock_moves) {
    lassign $move rule names
    set iterms {}
    foreach name $names {
      # The database keeps the netlist's escapes in hierarchical names.
      set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
      if {$inst eq "NULL"} {
        error "clock moves: no register $name"
      }
      lappend iterms [$inst findITerm CLK]
    }
    set old [[lindex $iterms 0] getNet]
    foreach iterm $iterms {
      if {[$iterm getNet] ne $old} {
        error "clock moves: the registers of one move sit on different leaves"
      }
    }
    set domain [clock_domain $old]
    lassign [[[lindex $iterms 0] getInst] getLocation] x y
    set best ""
    set best_score ""
    if {$rule eq "port_mean" && $mean eq ""} {
      set clock_pin [get_pins "[[[lindex $iterms 0] getInst] getName]/CLK"]
      set mean [port_register_mean [get_full_name [get_property $clock_pin clocks]]]
    }
    foreach inst [$block getInsts] {
      if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} continue
      lassign [$inst getLocation] ix iy
      set distance [expr {abs($ix - $x) + abs($iy - $y)}]
      if {$distance > $reach} continue
      set net [[$inst findITerm Y] getNet]
      if {$net eq "NULL" || $net eq $old} continue
      set pins [clock_pins_of $net]
      if {![llength $pins]} continue
      if {[clock_domain $net] ne $domain} continue
      if {$rule eq "nearest"} {
        set score $distance
      } else {
        set total 0.0
        foreach pin $pins {
          set total [expr {$total + [iterm_arrival $pin]}]
        }
        set score [expr {abs($total / [llength $pins] - $mean)}]
      }
      if {$best eq "" || $score < $best_score} {
        set best $net
        set best_score $score
      }
    }
    if {$best eq ""} {
      error "clock moves: no other leaf of [lindex $domain 0] within $cts(clock_move_reach) um of [lindex $names 0]"
    }
    set driver [leaf_driver $best]
    puts [format "clock moves: %s from %s (%.1f ps) to %s of %s (%s, score %s)" \
      [join $names ", "] [$old getName] [iterm_arrival [lindex $iterms 0]] [$best getName] \
      [$driver getName] $rule $best_score]
    lappend plan [list $iterms $best]
  }
  # The moves are made once all are chosen, on the timing of the routed
  # database; the caller then times the changed nets again.
  set ::clock_moved {}
  foreach step $plan {
    lassign $step iterms net
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $net
      lappend ::clock_moved "[[$iterm getInst] getName]/CLK"
    }
  }
  return [llength $plan]
}

# ---------------------------------------------------------------------------
# Repeaters on nets into partitions (targeted rounds)
# ---------------------------------------------------------------------------

# Each net here gets repeaters evenly on the line from its driver to its
# loads' centre, with its reason from the flat timing of the routed layout.
# Run 29's layout has none yet.
set eco(block_repeater) BUFx4_ASAP7_75t_R
set eco(repeater_nets)  {}
proc level_repeaters {} {
  global eco
  foreach entry $eco(repeater_nets) {
    lassign $entry name count
    add_repeaters $name $count $eco(block_repeater)
  }
}
