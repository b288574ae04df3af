# ----------------------------------------------------------------------------
# wires.tcl : the shapes of a routed net's wire, the router's patches included
# ----------------------------------------------------------------------------

# The path iterator (dbWirePathItr) returns a wire's segments and vias, but
# not the rectangles that the detailed router adds as patches (RECT in DEF).
# Run 24's ECO route put a via on one that its held copy lacked, an M4 patch
# of u_broadcast.splat_data[664], and sign-off's lvs check found the short.
# The patches are read from the wire's encoding: the decoder gives each
# patch's layer and the point that it is drawn from, and the raw opcodes its
# four offsets, which the Tcl binding of dbWireDecoder::getRect cannot
# return. In the encoding (odb's dbWireCodec), a patch is opcode 14 with the
# first offset as its operand, followed by three operand words (opcode 11).
set ::wire_opcode_mask    0x1f
set ::wire_opcode_rect    14
set ::wire_opcode_operand 11

proc wire_patch_offsets {wire} {
  set offsets {}
  set count [$wire length]
  for {set i 0} {$i < $count} {incr i} {
    if {([$wire getOpcode $i] & $::wire_opcode_mask) != $::wire_opcode_rect} continue
    set patch [list [$wire getData $i]]
    for {set k 1} {$k <= 3} {incr k} {
      if {$i + $k >= $count || \
          ([$wire getOpcode [expr {$i + $k}]] & $::wire_opcode_mask) != $::wire_opcode_operand} {
        error "wires: patch at word $i of a wire is not followed by three operands"
      }
      lappend patch [$wire getData [expr {$i + $k}]]
    }
    lappend offsets $patch
    incr i 3
  }
  return $offsets
}

# Patches as {layer xMin yMin xMax yMax}, in database units
proc wire_patches {wire} {
  set offsets [wire_patch_offsets $wire]
  if {![llength $offsets]} {
    return {}
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set patches {}
  set x ""
  set y ""
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} break
    if {$opcode == $odb::dbWireDecoder_POINT} {
      lassign [$decoder getPoint] x y
    } elseif {$opcode == $odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint_ext] x y
    } elseif {$opcode == $odb::dbWireDecoder_RECT} {
      if {$x eq "" || [llength $patches] >= [llength $offsets]} {
        error "wires: a patch without a point, or more patches than the encoding holds"
      }
      lassign [lindex $offsets [llength $patches]] dx1 dy1 dx2 dy2
      set x1 [expr {$x + $dx1}]
      set y1 [expr {$y + $dy1}]
      set x2 [expr {$x + $dx2}]
      set y2 [expr {$y + $dy2}]
      lappend patches [list [$decoder getLayer] [expr {min($x1, $x2)}] [expr {min($y1, $y2)}] \
        [expr {max($x1, $x2)}] [expr {max($y1, $y2)}]]
    }
  }
  if {[llength $patches] != [llength $offsets]} {
    error "wires: the decoder gave [llength $patches] patches, the encoding holds [llength $offsets]"
  }
  return $patches
}

# Every shape of a wire: {via VIA X Y BOTTOM_LAYER {xMin yMin xMax yMax}} for
# a via, where VIA is a technology or a generated via, and
# {box LAYER {xMin yMin xMax yMax}} for a segment or a patch. Segments come
# as drawn: a box ends where the wire ends.
proc wire_shapes {wire} {
  set shapes {}
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  set path [odb::dbWirePath]
  set item [odb::dbWirePathShape]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $item]} {
      set shape [$item cget -shape]
      set box [$shape getBox]
      set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set point [$item cget -point]
        lappend shapes [list via $via [$point x] [$point y] [$via getBottomLayer] $rect]
      } else {
        lappend shapes [list box [$shape getTechLayer] $rect]
      }
    }
  }
  foreach patch [wire_patches $wire] {
    lassign $patch layer x1 y1 x2 y2
    lappend shapes [list box $layer [list $x1 $y1 $x2 $y2]]
  }
  return $shapes
}

# ---------------------------------------------------------------------------
# Nets over cells
# ---------------------------------------------------------------------------

# The ECO route holds every other wire as fixed metal (eco_route.tcl), so a
# changed cell whose pins lie under another net's wires could not be
# reached: run 24's first ECO route kept 14 violations (shorts and
# end-of-line spacing on M2 and M3) from its third pass on. The nets whose
# wires or vias on the lower layers pass over a changed cell are therefore
# routed again too (eco.tcl), with a margin round each cell for end-of-line
# spacing; the router's patches count. Cells are looked up in buckets of
# 5 um. Returns the nets found.
proc nets_over_cells {cells layers margin_um} {
  set bucket [expr {5 * [[block] getDbUnitsPerMicron]}]
  set margin [expr {round($margin_um * [[block] getDbUnitsPerMicron])}]
  set boxes [dict create]
  foreach name $cells {
    set inst [[block] findInst $name]
    if {$inst eq "NULL"} continue
    set box [$inst getBBox]
    set area [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    lassign $area x0 y0 x1 y1
    for {set i [expr {$x0 / $bucket}]} {$i <= $x1 / $bucket} {incr i} {
      for {set j [expr {$y0 / $bucket}]} {$j <= $y1 / $bucket} {incr j} {
        dict lappend boxes "$i,$j" $area
      }
    }
  }
  set found {}
  foreach net [[block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set hit 0
    foreach shape [wire_shapes $wire] {
      if {[lindex $shape 0] eq "via"} {
        set layer [[lindex $shape 4] getName]
        set rect [lindex $shape 5]
      } else {
        set layer [[lindex $shape 1] getName]
        set rect [lindex $shape 2]
      }
      if {$layer ni $layers} continue
      lassign $rect sx0 sy0 sx1 sy1
      for {set i [expr {$sx0 / $bucket}]} {!$hit && $i <= $sx1 / $bucket} {incr i} {
        for {set j [expr {$sy0 / $bucket}]} {!$hit && $j <= $sy1 / $bucket} {incr j} {
          if {![dict exists $boxes "$i,$j"]} continue
          foreach area [dict get $boxes "$i,$j"] {
            lassign $area x0 y0 x1 y1
            if {$sx0 < $x1 && $sx1 > $x0 && $sy0 < $y1 && $sy1 > $y0} {
              set hit 1
              break
            }
          }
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
