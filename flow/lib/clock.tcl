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
