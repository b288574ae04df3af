# ----------------------------------------------------------------------------
# eco.tcl : timing repair and reroute on the routed database
# ----------------------------------------------------------------------------
source flow/lib/openroad.tcl
source flow/lib/checks.tcl
source flow/lib/clock.tcl
source flow/$level/clock.tcl
if {[file exists flow/$level/eco.tcl]} {
  source flow/$level/eco.tcl
}

# The SDC measures its port budgets from the register nearest the mean
# clock arrival, chosen with the parasitics loaded when it is read. Read
# after estimated parasitics, it chose another register than sign-off does
# on the extraction: run 22's partition read +2.9 ps of hold here and
# -2.7 ps at sign-off (scan_in[5] to drain_data[2] SI). The extraction is
# therefore read first.
proc read_extracted_constraints {} {
  global cts
  foreach corner $cts(corners) {
    read_spef -corner $corner [stage_path route spef]
  }
  set ::clock_tree_built 1
  read_constraints
}

start_session $cts(corners)
load_stage route
set_dont_use $synth(dont_use)
set_layers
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

# ---------------------------------------------------------------------------
# Clock gates that drive a partition's clock pin
# ---------------------------------------------------------------------------

# Each partition's clock gate stands near the clock root and drives the
# partition's pin over a long wire: at ICGx1 the route read up to 405 ps of
# slew at those pins at the slow corner. Each such gate takes the smallest
# size that brings its partition pin within the level's clock slew.
global_route -start_incremental
if {[info procs level_size_block_gates] ne ""} {
  level_size_block_gates
}

# ---------------------------------------------------------------------------
# Static nets
# ---------------------------------------------------------------------------

# Scan enable and test mode are constants under each mode's case analysis,
# so the repairs after the tree never saw their slew (up to 575 ps at the
# clock gates' SE pins). As at the tree, their nets are repaired with the
# case analysis lifted, on placement estimates (repair_design does not
# take extracted parasitics); the constraints and extraction are then read
# again.
unset_case_analysis [get_ports $cts(static_ports)]
estimate_parasitics -placement
repair_design
read_extracted_constraints

# ---------------------------------------------------------------------------
# Repair on extracted parasitics
# ---------------------------------------------------------------------------

# The margins cover the change from these parasitics to the final
# extraction after rerouting.
set setup_margin 5.0
set hold_margin  5.0
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
unset_dont_use $cts(hold_cells)
repair_timing -hold -hold_margin $hold_margin
set_dont_use $cts(hold_cells)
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
global_route -end_incremental -congestion_report_file $out/congestion_eco.rpt
global_connect

# ---------------------------------------------------------------------------
# Detailed route
# ---------------------------------------------------------------------------

# The router can stop with DRT-1231 (a pin without an access point) on a
# cell that the ECO did not touch, as in run 19. The nets of each cell that
# the message names lose their wires too, and the route starts again.
proc unroute_named_cells {text} {
  set unrouted {}
  foreach {match name} [regexp -all -inline {(\S+)/[A-Za-z0-9_]+} [string map {\\ {}} $text]] {
    set inst [[block] findInst $name]
    if {$inst eq "NULL"} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        lappend unrouted [$net getName]
      }
    }
  }
  return $unrouted
}

proc last_router_error {} {
  set stream [open $::out/eco.log]
  set found ""
  foreach line [split [read $stream] "\n"] {
    if {[string match *DRT-1231* $line]} {
      set found $line
    }
  }
  close $stream
  return $found
}

set attempts 4
for {set attempt 1} {1} {incr attempt} {
  if {![catch {detailed_route -output_drc $out/eco_drc.rpt -verbose 1} message]} break
  set text "$message [last_router_error]"
  if {$attempt >= $attempts || ![string match *DRT-1231* $text]} {
    error "eco: detailed route failed after $attempt attempts: $message"
  }
  set unrouted [unroute_named_cells $text]
  if {![llength $unrouted]} {
    error "eco: DRT-1231 names no cell of the design: $text"
  }
  puts "eco: attempt $attempt stopped with DRT-1231, [llength $unrouted] nets unrouted: [join $unrouted { }]"
}
save_stage eco

# ---------------------------------------------------------------------------
# Timing on extracted wires
# ---------------------------------------------------------------------------

extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $out/eco.spef
foreach corner $cts(corners) {
  read_spef -corner $corner $out/eco.spef
}
report_stage eco
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
  -digits 1 >> [stage_path eco rpt]
report_worst_slack -min -digits 1
report_figures eco
