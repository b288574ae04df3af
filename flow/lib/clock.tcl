# ----------------------------------------------------------------------------
# clock.tcl : clock tree procedures shared by both levels
# ----------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Macro clock pins
# ---------------------------------------------------------------------------

# A level without SRAMs leaves every clock pin on the tree; crux_tile's
# clock.tcl replaces these two.
proc detach_macro_clocks {port} {
  global cts
  set cts(macro_pins) {}
}

proc attach_macro_clocks {port} {
}

# ---------------------------------------------------------------------------
# Registers on trunk nets
# ---------------------------------------------------------------------------

# The tree builder leaves a few registers on nets that also drive other
# tree buffers, with its dummy loads beside them. On run 20's partition,
# 5 u_eval.cd_s registers on such a net read 76 ps of clock-pin slew at the
# typical corner, against 60. Each such group gets a leaf buffer of its
# own at its centre, one level down like its neighbours' leaves.
#
# It also leaves leaves whose buffer legalization put far from their
# registers: on run 22's partition two BUFx12 leaves of u_eval.test_z stood
# 35 to 60 um from their 13 and 15 registers, which read up to 98.5 ps at
# the typical corner. A leaf net of registers only whose driver stands more
# than `reach` um (Manhattan) from their centre gets a leaf buffer there too.
proc buffer_trunk_sinks {leaf_buffer {reach {}}} {
  set index 0
  set moved 0
  foreach net [[block] getNets] {
    if {![string match clknet_* [$net getName]]} continue
    set buffers 0
    set pins {}
    set x 0
    set y 0
    set driver {}
    foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm ne "NULL" && [$iterm isOutputSignal]} {
        set box [$iterm getBBox]
        set driver [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
      if {$iterm eq "NULL" || ![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|CLKBUF)} $master]} {
        # The tree's dummy loads are buffers with no output net.
        set output [$inst findITerm Y]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          incr buffers
        }
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* $master]
                && ![[$inst getMaster] isBlock]} {
        lappend pins $pin
        set box [$iterm getBBox]
        incr x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr y [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
    if {![llength $pins]} continue
    set count [llength $pins]
    set cx [expr {$x / $count}]
    set cy [expr {$y / $count}]
    if {!$buffers} {
      if {$reach eq "" || ![llength $driver]} continue
      set distance [expr {abs([lindex $driver 0] - $cx) + abs([lindex $driver 1] - $cy)}]
      if {$distance <= $reach * [[block] getDbUnitsPerMicron]} continue
      set why [format "%.1f um from its driver" [microns $distance]]
    } else {
      set why "a trunk net"
    }
    insert_buffer -buffer_cell $leaf_buffer -load_pins $pins \
      -location [list [microns $cx] [microns $cy]] \
      -buffer_name clock_trunk_leaf_$index -net_name clock_trunk_leaf_net_$index
    puts "trunk sinks: $count registers on [$net getName] ($why) behind clock_trunk_leaf_$index"
    incr index
    incr moved $count
  }
  puts "trunk sinks: $moved registers on $index trunk or far leaf nets given leaf buffers"
}

# ---------------------------------------------------------------------------
# Constraints once the tree is built
# ---------------------------------------------------------------------------

# The SDC measures its port budgets from the registers' mean clock arrival,
# so parasitics are estimated before it is read. Reading it sources the
# platform's wire values again, and the clock layer is set after.
proc read_built_constraints {parasitics} {
  global kit cts
  source $kit(setrc)
  set_wire_rc -clock -layer $cts(wire_layer)
  estimate_parasitics $parasitics
  set ::clock_tree_built 1
  read_constraints
  set_wire_rc -clock -layer $cts(wire_layer)
}

# ---------------------------------------------------------------------------
# Latency balancing
# ---------------------------------------------------------------------------

# Settings, in each level's clock.tcl: cts(balance_clock),
# cts(balance_quantile), cts(balance_tolerance), and the delay, trim and
# leaf cells with their steps. A block's clock pin counts with the block's
# insertion delay from its slow view.
proc block_insertion {} {
  global design
  if {![llength $design(blocks)]} {
    return 0.0
  }
  set view [open build/[lindex $design(blocks) 0]/[lindex $design(blocks) 0]_slow.lib]
  set text [read $view]
  close $view
  if {![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> insertion]} {
    error "balance: no max_clock_tree_path in the partition's slow view"
  }
  return $insertion
}

# Register clock pins by net with their slow-corner arrivals, a partition's
# pin counted with its insertion delay
proc clock_sinks {insertion} {
  global cts design
  set groups [dict create]
  foreach pin [all_registers -clock $cts(balance_clock) -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {[get_property [get_cells -of_objects $pin] ref_name] in $design(blocks)} {
      set arrival [expr {$arrival + $insertion}]
    }
    dict lappend groups [get_full_name [get_nets -of_objects $pin]] [list $pin $arrival]
  }
  return $groups
}

# Clock nets below a gate, through buffers, inverters and nested gates
proc nets_below {inst} {
  set found {}
  set front [list [[$inst findITerm GCLK] getNet]]
  while {[llength $front]} {
    set next {}
    foreach net $front {
      if {$net eq "NULL"} continue
      lappend found [$net getName]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set sink [$iterm getInst]
        set master [[$sink getMaster] getName]
        if {[string match ICG* $master]} {
          lappend next [[$sink findITerm GCLK] getNet]
        } elseif {[regexp {^(BUF|HB|INV)} $master]} {
          lappend next [[$sink findITerm Y] getNet]
        }
      }
    }
    set front $next
  }
  return $found
}

# Delay cells for a deficit, the last cell sized to drive the leaf or not
proc delay_cells {deficit leaf} {
  global cts
  set rest [expr {$leaf ? $deficit - $cts(leaf_step) : $deficit}]
  set delays [expr {max(0, int(floor($rest / $cts(delay_step))))}]
  set rest [expr {$rest - $delays * $cts(delay_step)}]
  set trims [expr {max(0, int(round($rest / $cts(trim_step))))}]
  set cells [concat [lrepeat $delays $cts(delay_cell)] [lrepeat $trims $cts(trim_cell)]]
  if {$leaf} {
    lappend cells $cts(leaf_cell)
  }
  return $cells
}

proc balance_latency {} {
  global cts design
  set insertion [block_insertion]
  set groups [clock_sinks $insertion]
  set arrivals {}
  dict for {net members} $groups {
    foreach member $members {
      lappend arrivals [lindex $member 1]
    }
  }
  set sorted [lsort -real $arrivals]
  set target [lindex $sorted [expr {int($cts(balance_quantile) * ([llength $sorted] - 1))}]]
  puts [format "balance: %d sinks on %d nets, %.1f to %.1f ps, target %.1f ps" \
    [llength $sorted] [dict size $groups] [lindex $sorted 0] [lindex $sorted end] $target]
  unset_dont_use $cts(delay_cell)
  set index 0

  # Gates
  # A clock gate sits one subtree ahead of its registers, so its enable has
  # that much less time than a register's D. Delay goes ahead of the gates
  # first, outer gates before inner ones, and only the rest goes to the
  # leaves. Gates on one clock net share a chain, as long as their earliest
  # register allows, since a chain ahead of a gate runs in idle: in run 21
  # the tree builder's own chains took 1.78 of the top's 2.85 mW in idle.
  set gates {}
  foreach cell [get_cells -filter "ref_name =~ ICG*"] {
    set clock_pin [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
    lappend gates [list $cell $clock_pin [get_property $clock_pin arrival_max_rise]]
  }
  set gate_nets [dict create]
  foreach gate [lsort -real -index 2 $gates] {
    dict lappend gate_nets [get_full_name [get_nets -of_objects [lindex $gate 1]]] $gate
  }
  set shift [dict create]
  set delayed 0
  dict for {gate_net members} $gate_nets {
    set deficit {}
    set pins {}
    set below_all {}
    set x 0
    set y 0
    foreach gate $members {
      lassign $gate cell clock_pin
      set inst [sta::sta_to_db_inst $cell]
      set below [nets_below $inst]
      set latest {}
      foreach net $below {
        if {![dict exists $groups $net]} continue
        set moved [expr {[dict exists $shift $net] ? [dict get $shift $net] : 0.0}]
        foreach member [dict get $groups $net] {
          set arrival [expr {[lindex $member 1] + $moved}]
          if {$latest eq "" || $arrival > $latest} {
            set latest $arrival
          }
        }
      }
      if {$latest eq ""} continue
      if {$deficit eq "" || $target - $latest < $deficit} {
        set deficit [expr {$target - $latest}]
      }
      lappend pins $clock_pin
      lappend below_all {*}$below
      lassign [$inst getLocation] inst_x inst_y
      incr x $inst_x
      incr y $inst_y
    }
    if {$deficit eq "" || $deficit < $cts(balance_tolerance)} continue
    set count [llength $pins]
    set cells [delay_cells $deficit [expr {$count > 1}]]
    if {![llength $cells]} continue
    set location [list [microns [expr {$x / $count}]] [microns [expr {$y / $count}]]]
    foreach delay_cell $cells {
      insert_buffer -buffer_cell $delay_cell -load_pins $pins -location $location \
        -buffer_name clock_delay_$index -net_name clock_delay_net_$index
      incr index
    }
    set added [expr {[llength [lsearch -all $cells $cts(delay_cell)]] * $cts(delay_step) + \
      [llength [lsearch -all $cells $cts(trim_cell)]] * $cts(trim_step) + \
      [llength [lsearch -all $cells $cts(leaf_cell)]] * $cts(leaf_step)}]
    foreach net [lsort -unique $below_all] {
      dict set shift $net [expr {([dict exists $shift $net] ? [dict get $shift $net] : 0.0) + $added}]
    }
    incr delayed $count
  }
  puts "balance: $index delay cells ahead of $delayed gates"

  # Registers that launch gate enables are balanced like the rest. In run 21
  # the tree builder's delay chains put them at 1,160 to 1,268 ps at SS and
  # the gates at 972 to 1,186 ps, and one enable missed at global route.
  # Leaves
  estimate_parasitics -placement
  set groups [clock_sinks $insertion]
  set chains 0
  set start $index
  dict for {net members} $groups {
    set pins {}
    set total 0.0
    set x 0
    set y 0
    foreach member $members {
      lassign $member pin arrival
      lappend pins $pin
      set total [expr {$total + $arrival}]
      set box [[sta::sta_to_db_pin $pin] getBBox]
      incr x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set count [llength $pins]
    set deficit [expr {$target - $total / $count}]
    if {$deficit < $cts(balance_tolerance)} continue
    set location [list [microns [expr {$x / $count}]] [microns [expr {$y / $count}]]]
    foreach cell [delay_cells $deficit 1] {
      insert_buffer -buffer_cell $cell -load_pins $pins -location $location \
        -buffer_name clock_delay_$index -net_name clock_delay_net_$index
      incr index
    }
    incr chains
  }
  set_dont_use $cts(delay_cell)
  puts "balance: [expr {$index - $start}] delay cells on $chains leaf nets"
}

# ---------------------------------------------------------------------------
# Clock figures
# ---------------------------------------------------------------------------

proc report_clock_figures {stage} {
  global cts design
  set path [stage_path $stage clock.rpt]
  close [open $path w]
  set line $stage
  foreach corner $cts(corners) {
    set stream [open $path a]
    puts $stream "corner $corner"
    close $stream
    report_clock_skew -setup -scenes $corner -digits 1 >> $path
    report_clock_skew -hold -scenes $corner -digits 1 >> $path
    report_clock_latency -scenes $corner -digits 1 >> $path
    append line [format "  latency_%s_ps %6.1f" $corner \
      [mean_clock_arrival [lindex $design(clocks) 0] $corner]]
  }
  puts $line
  set stream [open $path a]
  puts $stream $line
  close $stream
  puts "report: $path"
}
