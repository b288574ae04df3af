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
#
# Each round of the route runs in a session of its own (see Rounds below):
# round 1 reads the ECO's DEF and net list, a later round the DEF and net
# list that the round before it wrote.
set eco_stage [expr {[info exists ::env(ECO_STAGE)] ? $::env(ECO_STAGE) : "eco"}]
set round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
if {$round == 1} {
  set round_def $out/${eco_stage}_edit.def
  set round_nets $out/${eco_stage}_nets.txt
} else {
  set round_def $out/${eco_stage}_round$round.def
  set round_nets $out/${eco_stage}_round${round}_nets.txt
}
start_session $cts(corners)
read_physical
read_def $round_def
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
set stream [open $round_nets]
foreach name [split [string trim [read $stream]] "\n"] {
  if {$name eq ""} continue
  set net [[block] findNet $name]
  if {$net eq "NULL"} {
    error "eco: net $name of [file tail $round_nets] is not in the design"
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

# Signal nets with a wire or via shape on a violation's layer within
# margin_um of it, from the router's report
proc nets_near_violations {path margin_um} {
  set stream [open $path]
  set text [read $stream]
  close $stream
  set scale [[block] getDbUnitsPerMicron]
  set areas {}
  foreach {match x0 y0 x1 y1 name} [regexp -all -inline \
      {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $text] {
    set layer [[ord::get_db_tech] findLayer $name]
    if {$layer eq "NULL" || [$layer getRoutingLevel] == 0} continue
    lappend areas [list [$layer getRoutingLevel] \
      [expr {round(($x0 - $margin_um) * $scale)}] [expr {round(($y0 - $margin_um) * $scale)}] \
      [expr {round(($x1 + $margin_um) * $scale)}] [expr {round(($y1 + $margin_um) * $scale)}]]
  }
  if {![llength $areas]} {
    error "eco: no violation box on a routing layer read from $path"
  }
  set found {}
  foreach net [[block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set hit 0
    foreach shape [wire_shapes $wire] {
      # A via counts on its bottom layer and the one above.
      if {[lindex $shape 0] eq "via"} {
        set bottom [[lindex $shape 4] getRoutingLevel]
        set levels [list $bottom [expr {$bottom + 1}]]
        set rect [lindex $shape 5]
      } else {
        set levels [list [[lindex $shape 1] getRoutingLevel]]
        set rect [lindex $shape 2]
      }
      lassign $rect sx0 sy0 sx1 sy1
      foreach area $areas {
        lassign $area level x0 y0 x1 y1
        if {$level in $levels && $sx0 < $x1 && $sx1 > $x0 && $sy0 < $y1 && $sy1 > $y0} {
          set hit 1
          break
        }
      }
      if {$hit} break
    }
    if {$hit} {
      lappend found $net
    }
  }
  return $found
}

# Rounds. The held wires cannot move, so where a changed cell's pin or a
# new wire's only way lies under them, a few violations can stay: run 25's
# first attempt went from 11,665 violations after the first pass to 24
# after the fifth and kept 24. The router's passes after the seventh
# still help, though: run 31's first round stood at 17 after its sixth and
# seventh passes and went to 5 after the eighth and 3 after the tenth.
# Each round therefore ends after its 21st pass; the next unroutes the
# nets that the router's report names, held ones too, and routes them
# alone with everything else held, until no violation is left or the
# rounds run out.
#
# A later round runs in a new session, which reads the design as this
# round leaves it from DEF. Run 27's and run 29's second rounds, run in the
# session of the first, stopped on DRT-0218 (guide not connected to the
# design) for hundreds of nets after a second global route in that
# session; a new session starts the global router from the database alone.
set rounds 4
set to_route $dirty
set ::held_shapes 0
set held [hold_routed_nets $to_route]
set held_length [held_wire_length $held]
puts "eco: round $round, [llength $held] nets held with their wires ($::held_shapes shapes), [dict size $to_route] nets to route"
# The global route sees the held wires as blockages and routes only the
# nets left, which are few: congestion does not stop it, and the detailed
# route may leave a guide where it must.
global_route -allow_congestion -congestion_report_file $out/congestion_${eco_stage}_$round.rpt
set round_drc $out/${eco_stage}_drc_$round.rpt
detailed_route -output_drc $round_drc -droute_end_iter 20 -verbose 1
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
lassign [router_violations $round_drc] violations named
file copy -force $round_drc $out/${eco_stage}_drc.rpt
puts "eco: round $round left $violations router violations, naming [llength $named] signal nets"

if {$violations > 0 && $round < $rounds} {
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
    error "eco: $violations router violations name no signal net, see $round_drc"
  }
  # The nets with shapes on a violation's layer within 0.3 um of it are
  # routed again with the named ones. Run 30's first try took instead every
  # net over the named nets' cells, and since three of its 18 named nets
  # were clock nets that was 2,697 nets: after three passes its second
  # round still had 1,730 violations, against 17 for the first round. A
  # margin of 1 um took 517 nets, 0.3 um 114.
  set neighbours 0
  foreach net [nets_near_violations $round_drc 0.3] {
    if {[dict exists $to_route [$net getName]]} continue
    odb::dbWire_destroy [$net getWire]
    dict set to_route [$net getName] $net
    incr neighbours
  }
  puts "eco: $neighbours nets with wires near the violations are routed again too"
  set next [expr {$round + 1}]
  set stream [open $out/${eco_stage}_round${next}_nets.txt w]
  dict for {name net} $to_route {
    puts $stream $name
  }
  close $stream
  write_def $out/${eco_stage}_round$next.def
  puts "eco: round $next runs in a new session"
  set ::env(ECO_ROUND) $next
  if {[catch {exec {*}[auto_execok openroad] -no_init -exit flow/stages/eco_route.tcl >@ stdout 2>@ stderr} message]} {
    puts $message
    exit 1
  }
  exit 0
}

# The database is saved either way, for a look at what is left; the stage
# fails while the router reports a violation.
save_stage $eco_stage
if {$violations > 0} {
  error "eco: $violations router violations left after $round rounds, see $round_drc"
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
