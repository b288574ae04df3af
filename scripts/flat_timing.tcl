# ----------------------------------------------------------------------------
# flat_timing.tcl : top and partition copies timed flat in sta
# ----------------------------------------------------------------------------

source build/kit/kit.tcl

set out      $::env(FLAT_OUT)
set started  [clock milliseconds]

file mkdir $out
set results [open $out/results.txt w]

proc record {args} {
  puts $::results [join $args " "]
  flush $::results
}

proc elapsed {} {
  return [format %.1f [expr {([clock milliseconds] - $::started) / 1000.0}]]
}

record run $::env(SIGNOFF_MODE) $::env(FLAT_CORNER) [sta::thread_count]

# ---------------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------------

# The kit's Liberty has timing groups on output pins, harmless and many.
suppress_msg 1212

# Standard cells come first: the session takes its units (ps, fF) from the
# first library read, and the macro views are in ns and pF.
set kit_corner [dict get {slow SS fast FF} $::env(FLAT_CORNER)]
foreach vt {LVT RVT} {
  foreach lib $kit(libs,$kit_corner,$vt) {
    read_liberty $lib
  }
}
foreach macro $kit(macros) {
  read_liberty $kit(lib,$macro)
}

# ---------------------------------------------------------------------------
# Netlists
# ---------------------------------------------------------------------------

read_verilog $::env(FLAT_BLOCK_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design $::env(FLAT_TOP)

# Cells and masters by copy
set copies [lmap cell [get_cells -filter "ref_name == $::env(FLAT_BLOCK)" *] {get_full_name $cell}]
set leaf_cells [get_cells -hierarchical -filter "is_hierarchical == 0" *]
set per_copy [dict create]
set per_master [dict create]
foreach cell $leaf_cells {
  dict incr per_copy [lindex [split [get_full_name $cell] /] 0]
  dict incr per_master [get_property $cell ref_name]
}
foreach copy $copies {
  record copy $copy [expr {[dict exists $per_copy $copy] ? [dict get $per_copy $copy] : 0}]
}
record cells [llength $leaf_cells]

# Masters left as black boxes
dict for {master count} $per_master {
  if {![llength [get_lib_cells -quiet */$master]]} {
    record black_box $master $count
  }
}

set macro_cells [get_cells -hierarchical -filter "is_memory == 1" *]
record macros [llength $macro_cells]
record time netlists [elapsed]

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------

if {$::env(FLAT_TOP_SPEF) eq ""} {
  record spef top none
} else {
  read_spef $::env(FLAT_TOP_SPEF)
  record spef top $::env(FLAT_TOP_SPEF)
}
foreach copy $copies {
  read_spef -path $copy $::env(FLAT_BLOCK_SPEF)
  record spef $copy $::env(FLAT_BLOCK_SPEF)
}

# Unannotated drivers
report_parasitic_annotation -report_unannotated > $out/annotation.rpt
set listing [open $out/annotation.rpt]
set kind ""
while {[gets $listing line] >= 0} {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count kind]} {
    record annotation [lindex $kind 0] $count
    continue
  }
  if {[string match "  *" $line]} continue
  set name [string trim $line]
  if {$::env(FLAT_TOP_SPEF) eq "" && [lindex [split $name /] 0] ni $copies} continue
  if {$kind eq "partially unannotated"} {
    record missing partially $name
    continue
  }

  # The list also holds drivers with no load, such as unused SRAM output
  # bits. A port's pin has no net in sta, so the port's name finds it.
  if {[llength [get_ports -quiet $name]]} {
    set net [get_nets -quiet $name]
  } elseif {[set pin [sta::find_pin $name]] ne "NULL"} {
    set net [$pin net]
  } else {
    record unresolved $name
    continue
  }
  if {$net ne "NULL" && [llength $net]
      && ([llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
          || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]])} {
    record missing unannotated $name
  } else {
    record unconnected $name
  }
}
close $listing
record time parasitics [elapsed]

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------

# An ICG whose SE is held at 1 passes no rising edge in OpenSTA, which
# leaves its registers unclocked in shift mode. Such SE pins are held at 0
# right after the SDC's case analysis, before the SDC takes its reference
# register from the clock arrivals; the clock arc through the gate is the
# same either way.
set clock_gate_tests [get_pins -quiet -of_objects \
  [get_cells -hierarchical -filter "ref_name =~ ICG*" *] -filter "lib_pin_name == SE"]
set opened_gates 0

# Each case analysis brings a fresh propagation of constants, so the pins
# are gathered first and held in one call.
proc open_clock_gates {} {
  set held {}
  foreach pin $::clock_gate_tests {
    if {[sta::pin_sim_logic_value $pin] eq "1"} {
      lappend held $pin
    }
  }
  if {[llength $held]} {
    set_case_analysis_sdc 0 $held
    incr ::opened_gates [llength $held]
  }
}

rename set_case_analysis set_case_analysis_sdc
proc set_case_analysis {args} {
  set_case_analysis_sdc {*}$args
  open_clock_gates
}

# SDC, with every warning kept
set ::clock_tree_built 1
set sdc_warnings {}
rename ::sta::sta_warn ::sta::sta_warn_plain
proc ::sta::sta_warn {id message} {
  lappend ::sdc_warnings "STA-$id $message"
  ::sta::sta_warn_plain $id $message
}
read_sdc $::env(FLAT_TOP_SDC)
rename ::sta::sta_warn {}
rename ::sta::sta_warn_plain ::sta::sta_warn
foreach warning $sdc_warnings {
  record sdc_warning $warning
}
record opened_gates $opened_gates
record time constraints [elapsed]

# Propagated clocks
foreach sdc_clock [all_clocks] {
  if {![get_property $sdc_clock is_propagated]} {
    set_propagated_clock $sdc_clock
  }
}

# Sign-off derates
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# The memory macros have a typical view only.
set typical_only [get_lib_cells [lmap macro $kit(macros) {string cat */ $macro}]]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late  1.10 -cell_delay $typical_only

# ---------------------------------------------------------------------------
# Slack
# ---------------------------------------------------------------------------

foreach {check side} {setup max hold min} {
  set worst [lindex [find_timing_paths -path_delay $side -sort_by_slack] 0]
  set endpoint [expr {[llength $worst] ? [get_full_name [get_property $worst endpoint]] : "none"}]
  record $check [sta::worst_slack -$side] [sta::total_negative_slack -$side] \
    [sta::endpoint_violation_count $side] $endpoint
  report_checks -path_delay $side -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap} -digits 1 > $out/$check.rpt
}
record time slack [elapsed]

# ---------------------------------------------------------------------------
# Clock arrivals
# ---------------------------------------------------------------------------

# Launching or capturing edge; none for a clock gate
proc active_edge {vertex} {
  set active ""
  set edges [$vertex out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] ni {"Reg Clk to Q" "Latch En to Q" setup hold combinational}} continue
    if {[sta::is_clock [$edge to_pin]]} {
      set active ""
      break
    }
    set active [[lindex [$edge timing_arcs] 0] from_edge_name]
  }
  $edges finish
  return $active
}

# Earliest or latest latency by clock, in ps
proc latencies {vertex edge side} {
  set found {}
  set paths [$vertex path_iterator $edge $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (prop|ideal)\)} [$path tag] -> name mark kind]} {
      dict set found unread [$path tag]
      continue
    }
    set source_edge [expr {$mark eq "^" ? "rise" : "fall"}]
    set time [sta::time_sta_ui [expr {[$path arrival] - [[sta::find_clock $name] time $source_edge]}]]
    if {[dict exists $found $name]} {
      set time [tcl::mathfunc::$side $time [dict get $found $name]]
    }
    dict set found $name $time
  }
  $paths finish
  return $found
}

# Register and SRAM clock pins
set sinks {}
set macro_names [lmap cell $macro_cells {get_full_name $cell}]
foreach pin [all_registers -clock_pins] {
  if {[file dirname [get_full_name $pin]] ni $macro_names} {
    lappend sinks register $pin
  }
}

# A write clock has checks but no clock-to-output arc, so all_registers
# leaves it out; the SRAMs' clock pins come from their Liberty view.
foreach cell $macro_cells {
  foreach pin [get_pins -of_objects $cell -filter "is_clock == 1"] {
    lappend sinks macro $pin
  }
}

# Arrival at each pin
set clock      $::env(FLAT_CLOCK)
set arrivals   [open $out/latency.txt w]
set counted    0
set unclocked  0
set elsewhere  0
foreach {group pin} $sinks {
  set name [get_full_name $pin]
  set vertex [lindex [$pin vertices] 0]
  set edge [active_edge $vertex]
  if {$edge eq ""} {
    record edgeless $group $name
    continue
  }
  set early [latencies $vertex $edge min]
  set late [latencies $vertex $edge max]
  if {[dict exists $late unread] || [dict exists $early unread]} {
    record unread_tag $name
  } elseif {[dict exists $late $clock] && [dict exists $early $clock]} {
    puts $arrivals [format "%s %s %.2f %.2f" $group $name [dict get $early $clock] [dict get $late $clock]]
    incr counted
  } elseif {[dict size $late]} {
    incr elsewhere
  } else {
    record unclocked $group $name
    incr unclocked
  }
}
close $arrivals
record arrivals $counted $unclocked $elsewhere
record time arrivals [elapsed]

record done [elapsed]
close $results
