# ----------------------------------------------------------------------------
# eco_route.tcl : routes the nets that the ECO left without wires
# ----------------------------------------------------------------------------
source flow/lib/openroad.tcl
source flow/lib/clock.tcl
source flow/lib/wires.tcl
source flow/$level/clock.tcl

# The edited design comes as DEF with the unrouted nets' names (eco.tcl).
# Read from the database instead, the router crashed while it wrote its
# access points back.
set eco_stage [expr {[info exists ::env(ECO_STAGE)] ? $::env(ECO_STAGE) : "eco"}]
start_session $cts(corners)
read_physical
read_def $out/${eco_stage}_edit.def
# DEF carries no core area, and read back the core became the bounding box
# of the rows (77,755 um2 at run 24's top against 262,886). The floorplan's
# core is the die less the level's core margin.
if {![info exists fp(core_margin)]} {
  error "eco: the level sets no fp(core_margin) to restore its core area from"
}
set die [[block] getDieArea]
set margin [expr {round($fp(core_margin) * [[block] getDbUnitsPerMicron])}]
set core [odb::Rect]
$core init [expr {[$die xMin] + $margin}] [expr {[$die yMin] + $margin}] \
  [expr {[$die xMax] - $margin}] [expr {[$die yMax] - $margin}]
[block] setCoreArea $core
# Nor does it carry the supply connection rules, which are the grid stage's
# (flow/stages/pdn.tcl); without them the finish stage left its fillers'
# supply pins unconnected (ODB-0378).
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_dont_use $synth(dont_use)
set_layers

set dirty [dict create]
set stream [open $out/${eco_stage}_nets.txt]
foreach name [split [string trim [read $stream]] "\n"] {
  if {$name eq ""} continue
  set net [[block] findNet $name]
  if {$net eq "NULL"} {
    error "eco: net $name of ${eco_stage}_nets.txt is not in the design"
  }
  dict set dirty $name $net
}
close $stream

# ---------------------------------------------------------------------------
# Detailed route of the unrouted nets alone
# ---------------------------------------------------------------------------

# The router's first three passes visit the whole die even when only a few
# nets lack wires: run 22's partition trial took 30 minutes a pass for two
# changed cells, and run 21's top ECO was still at 1,356 violations after
# 42 minutes. Every net that keeps its wires is therefore held as a special
# net for the route, with a copy of its wire's shapes as special wiring,
# which the routers read as fixed metal and do not route; any guides that
# it has are dropped, since the router refuses guides on a special net
# (DRT-0218). Its own wire is detached from it meanwhile: run 24's first
# full ECO route ended clean, but some held nets had lost their wires when
# the router wrote its results back. After the route the copies go, each
# held net is a plain net again and gets its own wire back.
proc hold_routed_nets {dirty} {
  set held {}
  foreach net [[block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[dict exists $dirty [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set swire [odb::dbSWire_create $net ROUTED]
    # Shapes are copied as drawn (STRIPE): an unshaped box would be
    # extended by half its width. The router's patches come too
    # (flow/lib/wires.tcl).
    foreach shape [wire_shapes $wire] {
      if {[lindex $shape 0] eq "via"} {
        lassign $shape kind via x y
        odb::dbSBox_create $swire $via $x $y STRIPE
      } else {
        lassign $shape kind layer rect
        odb::dbSBox_create $swire $layer {*}$rect STRIPE
      }
      incr ::held_shapes
    }
    $net clearGuides
    $net setSpecial
    $wire detach
    lappend held [list $net $wire]
  }
  return $held
}

proc release_held_nets {held} {
  set written {}
  foreach pair $held {
    lassign $pair net wire
    $net destroySWires
    $net clearSpecial
    if {[$net getWire] ne "NULL"} {
      lappend written $net
      odb::dbWire_destroy [$net getWire]
    }
    $wire attach $net
  }
  # A wire that the router wrote for a held net is only its copy of the
  # held shapes; the net keeps its own.
  puts "eco: the router wrote wires for [llength $written] held nets, which were dropped"
}

# The wire length of the held nets before and after the route must agree.
proc held_wire_length {held} {
  set length 0
  foreach pair $held {
    set length [expr {$length + [[lindex $pair 1] length]}]
  }
  return $length
}

# The router's report: the number of violations and the signal nets that
# it names
proc router_violations {path} {
  if {![file exists $path]} {
    error "eco: the router wrote no report $path"
  }
  set stream [open $path]
  set text [read $stream]
  close $stream
  set count [llength [regexp -all -inline -line {^violation type:} $text]]
  set nets {}
  foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
    if {$name ni $nets && $name ni {VDD VSS}} {
      lappend nets $name
    }
  }
  return [list $count $nets]
}

# Rounds. The held wires cannot move, so where a changed cell's pin or a
# new wire's only way lies under them, a few violations stay that no
# further pass removes: run 25's first attempt went from 11,665 violations
# after the first pass to 24 after the fifth, and its stubborn-tile passes
# (six minutes each) then left 24. Each round therefore ends after its
# sixth pass; the next unroutes the nets that the router's report names,
# held ones too, and routes them alone with everything else held, until
# no violation is left or the rounds run out.
set rounds 4
set round 1
set to_route $dirty
while {1} {
  set ::held_shapes 0
  set held [hold_routed_nets $to_route]
  set held_length [held_wire_length $held]
  puts "eco: round $round, [llength $held] nets held with their wires ($::held_shapes shapes), [dict size $to_route] nets to route"
  # The global route sees the held wires as blockages and routes only the
  # nets left, which are few: congestion does not stop it, and the detailed
  # route may leave a guide where it must.
  global_route -allow_congestion -congestion_report_file $out/congestion_${eco_stage}_$round.rpt
  detailed_route -output_drc $out/${eco_stage}_drc.rpt -droute_end_iter 6 -verbose 1
  release_held_nets $held
  if {[held_wire_length $held] != $held_length} {
    error "eco: the held nets' wire length changed in the route"
  }
  set unrouted {}
  dict for {name net} $to_route {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
      lappend unrouted $name
    }
  }
  if {[llength $unrouted]} {
    error "eco: nets left without wires: [join $unrouted { }]"
  }
  lassign [router_violations $out/${eco_stage}_drc.rpt] violations named
  puts "eco: round $round left $violations router violations, naming [llength $named] signal nets"
  if {$violations == 0 || $round >= $rounds} break
  set to_route [dict create]
  foreach name $named {
    set net [[block] findNet $name]
    if {$net eq "NULL"} {
      error "eco: the router's report names $name, which is not in the design"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    dict set to_route $name $net
  }
  if {![dict size $to_route]} {
    error "eco: $violations router violations name no signal net, see $out/${eco_stage}_drc.rpt"
  }
  # As in the ECO stage, the nets whose wires pass over the named nets'
  # cells are routed again with them. Run 27's second round routed its 24
  # named nets alone, and the router stopped on DRT-0218 (guide not
  # connected to the design) after warnings of pins not covered by a guide,
  # such as _72266_/Y of _38081_. Held wires over those pins are the
  # suspected cause, not an established one; no second round has run
  # since this change.
  set cells {}
  dict for {name net} $to_route {
    foreach iterm [$net getITerms] {
      if {![[[$iterm getInst] getMaster] isBlock]} {
        lappend cells [[$iterm getInst] getName]
      }
    }
  }
  set neighbours 0
  foreach net [nets_over_cells [lsort -unique $cells] {M1 M2 M3} 0.2] {
    if {[dict exists $to_route [$net getName]]} continue
    odb::dbWire_destroy [$net getWire]
    dict set to_route [$net getName] $net
    incr neighbours
  }
  puts "eco: $neighbours nets with wires over the named nets' cells are routed again too"
  incr round
}

# The database is saved either way, for a look at what is left; the stage
# fails while the router reports a violation.
save_stage $eco_stage
if {$violations > 0} {
  error "eco: $violations router violations left after $round rounds, see $out/${eco_stage}_drc.rpt"
}

# ---------------------------------------------------------------------------
# Timing on extracted wires
# ---------------------------------------------------------------------------

read_built_constraints -placement
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef [stage_path $eco_stage spef]
foreach corner $cts(corners) {
  read_spef -corner $corner [stage_path $eco_stage spef]
}
report_stage $eco_stage
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
  -digits 1 >> [stage_path $eco_stage rpt]
report_worst_slack -min -digits 1
report_figures $eco_stage
