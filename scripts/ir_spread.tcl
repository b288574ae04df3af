# ----------------------------------------------------------------------------
# ir_spread.tcl : top static IR with partition current spread
# ----------------------------------------------------------------------------

set out       $::env(IR_OUT)
set model     $::env(IR_MODEL)
set block_ref $::env(IR_BLOCK)
set supply    $::env(IR_SUPPLY)
set started   [clock milliseconds]

file mkdir $out
set results [open $out/results.txt w]

proc record {args} {
  puts $::results [join $args " "]
  flush $::results
}

proc elapsed {} {
  return [format %.1f [expr {([clock milliseconds] - $::started) / 1000.0}]]
}

# Box of a master pin in the top, for R0, MX, MY and R180 only
proc placed_box {inst box} {
  set bbox   [$inst getBBox]
  set width  [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set x1 [$box xMin]
  set y1 [$box yMin]
  set x2 [$box xMax]
  set y2 [$box yMax]
  switch [$inst getOrient] {
    R0      {}
    MX      { lassign [list [expr {$height - $y2}] [expr {$height - $y1}]] y1 y2 }
    MY      { lassign [list [expr {$width - $x2}] [expr {$width - $x1}]] x1 x2 }
    R180    {
      lassign [list [expr {$height - $y2}] [expr {$height - $y1}]] y1 y2
      lassign [list [expr {$width - $x2}] [expr {$width - $x1}]] x1 x2
    }
    default { error "[$inst getName] has orientation [$inst getOrient], not handled" }
  }
  set dx [$bbox xMin]
  set dy [$bbox yMin]
  return [list [expr {$x1 + $dx}] [expr {$y1 + $dy}] [expr {$x2 + $dx}] [expr {$y2 + $dy}]]
}

record run $model [elapsed]
set_thread_count $::env(IR_THREADS)
record threads [thread_count]

# ---------------------------------------------------------------------------
# Libraries and database
# ---------------------------------------------------------------------------

# The kit's Liberty has timing groups on output pins, harmless and many.
suppress_msg 1212

foreach lib $::env(IR_LIBS) {
  read_liberty $lib
  record liberty $lib
}
read_db $::env(IR_ODB)
record database $::env(IR_ODB) [elapsed]

set db    [ord::get_db]
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]

if {$::env(IR_SPEF) eq ""} {
  record spef none
} else {
  read_spef $::env(IR_SPEF)
  record spef $::env(IR_SPEF) [elapsed]
}

# ---------------------------------------------------------------------------
# Activity
# ---------------------------------------------------------------------------

# No SDC: the clocks of the design file give the default activity its
# period, so every other net toggles at OpenSTA's default input activity.
set_cmd_units -time ns
foreach {port period} $::env(IR_CLOCKS) {
  create_clock -name $port -period $period [get_ports $port]
  record clock $port $period
}
set_cmd_units -time ps

lassign [sta::design_power [sta::cmd_scene]] internal switching leakage total
record cell_power $internal $switching $leakage $total
record time power [elapsed]

# ---------------------------------------------------------------------------
# Supplies
# ---------------------------------------------------------------------------

set rails {}
foreach net [$block getNets] {
  switch [$net getSigType] {
    POWER   { set_pdnsim_net_voltage -net [$net getName] -voltage $supply }
    GROUND  { set_pdnsim_net_voltage -net [$net getName] -voltage 0 }
    default { continue }
  }
  lappend rails [$net getName]
  record rail [$net getName] [$net getSigType]
}

# ---------------------------------------------------------------------------
# Layer resistance
# ---------------------------------------------------------------------------

# The kit's tech LEF gives M8, M9 and V9 no resistance, and PSM stops on a
# layer at zero (PSM-0021). These take the values of the sign-off tool's
# table: M8 and M9 as M7 per square, V9 as V8 per cut.
set filled_ohms [dict create \
  M8  0.401 \
  M9  0.401 \
  V9  6.3 ]

foreach layer [$tech getLayers] {
  set type [$layer getType]
  if {$type ni {ROUTING CUT}} continue
  set name   [$layer getName]
  set ohms   [$layer getResistance]
  set origin tech
  if {$ohms == 0 && [dict exists $filled_ohms $name]} {
    $layer setResistance [dict get $filled_ohms $name]
    set ohms   [$layer getResistance]
    set origin filled
  }
  record resistance $name $type $ohms $origin
}

# ---------------------------------------------------------------------------
# Sources
# ---------------------------------------------------------------------------

# Each bump point becomes a box on its layer, and the box set becomes the
# rail's only pin: the solver feeds a net at all of its pins, so the
# existing pins turn into plain wires first.
set sources [dict create]
set listing [open $::env(IR_SOURCES)]
while {[gets $listing line] >= 0} {
  lassign $line rail layer_name x y size
  set half [expr {round($size * $dbu / 2.0)}]
  set cx   [expr {round($x * $dbu)}]
  set cy   [expr {round($y * $dbu)}]
  dict lappend sources $rail [list $layer_name [expr {$cx - $half}] [expr {$cy - $half}] \
                                               [expr {$cx + $half}] [expr {$cy + $half}]]
}
close $listing

foreach rail $rails {
  set net [$block findNet $rail]
  if {![dict exists $sources $rail]} {
    error "no bump sources for rail $rail"
  }
  set wire [odb::dbSWire_create $net ROUTED]
  set moved 0
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
        incr moved
      }
      odb::dbBPin_destroy $pin
    }
  }
  set port [lindex [$net getBTerms] 0]
  if {$port eq ""} {
    set port [odb::dbBTerm_create $net ir_spread_source]
  }
  set pin [odb::dbBPin_create $port]
  foreach source [dict get $sources $rail] {
    lassign $source layer_name x1 y1 x2 y2
    set layer [$tech findLayer $layer_name]
    if {$layer eq "NULL"} {
      error "source layer $layer_name is not in the tech"
    }
    odb::dbBox_create $pin $layer $x1 $y1 $x2 $y2
  }
  $pin setPlacementStatus FIRM
  record sources $rail [llength [dict get $sources $rail]] $moved
}

# ---------------------------------------------------------------------------
# Partitions
# ---------------------------------------------------------------------------

set tile_power [expr {double($::env(IR_TILE_POWER))}]
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $block_ref} {
    lappend partitions $inst
  }
}
if {![llength $partitions]} {
  error "no instance of $block_ref in [$block getName]"
}

# Supply pins of the partition master, in its own frame
foreach mterm [[[lindex $partitions 0] getMaster] getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} continue
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      record pin [$mterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
}

# Grid vias that land on each rail's partition pins, by bottom layer
set landings [dict create]
foreach rail $rails {
  foreach wire [[$block findNet $rail] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia]} continue
      set via [$box getBlockVia]
      set bottom [expr {$via eq "NULL" ? [[$box getTechVia] getBottomLayer] : [$via getBottomLayer]}]
      dict lappend landings $rail,[$bottom getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}

# Pin bars of every partition, with the vias on each
set bars [dict create]
foreach inst $partitions {
  set name [$inst getName]
  set sta_power [lindex [sta::instance_power [get_cells $name] [sta::cmd_scene]] 3]
  record partition $name [$inst getOrient] [$inst getPlacementStatus] $sta_power
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      record unconnected $name [$mterm getName]
      continue
    }
    set rail [$net getName]
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        lassign [placed_box $inst $box] x1 y1 x2 y2
        set vias 0
        if {[dict exists $landings $rail,[$layer getName]]} {
          foreach via [dict get $landings $rail,[$layer getName]] {
            lassign $via vx1 vy1 vx2 vy2
            if {$vx1 >= $x1 && $vx2 <= $x2 && $vy1 >= $y1 && $vy2 <= $y2} {
              incr vias
            }
          }
        }
        dict lappend bars $name,$rail [list [$layer getName] $x1 $y1 $x2 $y2]
        record bar $name $rail [$layer getName] $x1 $y1 $x2 $y2 $vias
      }
    }
  }
}

# ---------------------------------------------------------------------------
# Current model
# ---------------------------------------------------------------------------

if {$model eq "lumped"} {
  foreach inst $partitions {
    psm::set_inst_power $inst [sta::cmd_scene] $tile_power
    record lumped [$inst getName] $tile_power
  }
} else {
  set pitch [expr {round($::env(IR_PITCH) * $dbu)}]

  # Sink masters, one pin each on the bar layer
  set sink_lib [odb::dbLib_create $db ir_spread_sinks $tech]
  set masters [dict create]
  foreach rail $rails {
    set net    [$block findNet $rail]
    set sample [lindex [dict get $bars [[lindex $partitions 0] getName],$rail] 0]
    lassign $sample layer_name x1 y1 x2 y2
    set side   [expr {min($x2 - $x1, $y2 - $y1)}]
    set master [odb::dbMaster_create $sink_lib ir_spread_sink_$rail]
    $master setType CORE
    $master setWidth $side
    $master setHeight $side
    set mterm  [odb::dbMTerm_create $master $rail INOUT [$net getSigType]]
    set mpin   [odb::dbMPin_create $mterm]
    odb::dbBox_create $mpin [$tech findLayer $layer_name] 0 0 $side $side
    $master setFrozen
    dict set masters $rail [list $master $side]
  }

  # OpenSTA learns of masters only when a library is read; without this
  # notice it crashes on the first sink instance.
  $db triggerPostReadLef $tech $sink_lib

  foreach inst $partitions {
    set name [$inst getName]
    foreach rail $rails {
      set net [$block findNet $rail]
      lassign [dict get $masters $rail] master side

      # The partition's pins become wires of the rail, and the partition
      # leaves the rail so that PSM puts no lumped source on it.
      set wire [odb::dbSWire_create $net ROUTED]
      foreach bar [dict get $bars $name,$rail] {
        lassign $bar layer_name x1 y1 x2 y2
        odb::dbSBox_create $wire [$tech findLayer $layer_name] $x1 $y1 $x2 $y2 STRIPE
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getName] eq $rail} {
          $iterm disconnect
        }
      }

      # Sinks on each bar, centred on it at the pitch
      set points {}
      foreach bar [dict get $bars $name,$rail] {
        lassign $bar layer_name x1 y1 x2 y2
        set horizontal [expr {$x2 - $x1 >= $y2 - $y1}]
        set length     [expr {$horizontal ? $x2 - $x1 : $y2 - $y1}]
        set count      [expr {max(1, $length / $pitch)}]
        set first      [expr {($horizontal ? $x1 + $x2 : $y1 + $y2) / 2 - ($count - 1) * $pitch / 2}]
        for {set index 0} {$index < $count} {incr index} {
          set along [expr {$first + $index * $pitch}]
          if {$horizontal} {
            lappend points [list $along [expr {($y1 + $y2) / 2}]]
          } else {
            lappend points [list [expr {($x1 + $x2) / 2}] $along]
          }
        }
      }
      set watts [expr {$tile_power / [llength $points]}]
      set total 0.0
      set index 0
      foreach point $points {
        lassign $point cx cy
        set sink [odb::dbInst_create $block $master ir_spread_sink_${name}_${rail}_$index]
        $sink setLocation [expr {$cx - $side / 2}] [expr {$cy - $side / 2}]
        $sink setPlacementStatus FIRM
        [$sink findITerm $rail] connect $net
        psm::set_inst_power $sink [sta::cmd_scene] $watts
        set total [expr {$total + $watts}]
        incr index
      }
      record sinks $name $rail [llength $points] $watts $total
    }
  }
}
record time model [elapsed]

# ---------------------------------------------------------------------------
# Analysis
# ---------------------------------------------------------------------------

foreach rail $rails {
  analyze_power_grid -net $rail -voltage_file $out/$rail.voltage.csv \
    -enable_em -em_outfile $out/$rail.current.csv
  record analysed $rail [elapsed]
}

record done [elapsed]
close $results
