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
