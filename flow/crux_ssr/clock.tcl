# ----------------------------------------------------------------------------
# clock.tcl : crux_ssr clock tree settings
# ----------------------------------------------------------------------------

source flow/lib/scan.tcl
source flow/crux_ssr/floorplan.tcl

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------

# The tree is routed on M4 to M7 and estimated on M5 (19 ohm/um), not at
# the platform's 51 ohm/um.
set cts(wire_layer)        M5
set cts(root_buffer)       BUFx12_ASAP7_75t_L
set cts(buffers)           {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set cts(cluster_size)      16
set cts(cluster_diameter)  20

# The tree builder matched the register tree to the partitions' insertion
# delay with chains of BUFx12 delay buffers: 340 of them in run 21, up to 34
# in a row ahead of the top's registers (816 ps at SS), all running in idle.
# The balancing below does that work with delay cells instead.
set cts(tree_options)      {-no_insertion_delay}

# Each partition's clock pin is a sink whose views carry the partition's
# own insertion delay, which the tree builder balances against the top's
# registers.
set cts(static_ports)      {scan_en test_mode}

# In run 21 a BUFx24 drove 32 clock gates' SE pins across the die with 750 ps
# of slew at SS, against 320, since repair after the tree skips nets under
# case analysis. Global route's repair frees these nets as well.
set cts(route_static_repair) 1

# ---------------------------------------------------------------------------
# Repair after the tree
# ---------------------------------------------------------------------------

set cts(corners)           {slow fast}
set cts(setup_margin)      0.0
set cts(hold_margin)       6.0
set cts(repair_tns)        100
set cts(hold_cells)        {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# ---------------------------------------------------------------------------
# Latency balancing
# ---------------------------------------------------------------------------

# The tree builder leaves gated branches up to 300 ps ahead of free ones
# here, and the partitions' registers sit their own insertion delay behind
# each partition's clock pin. Delay cells go ahead of early clock gates and
# then ahead of the registers of early leaf nets, up to the 90th percentile
# of all arrivals at the slow corner. The steps are each cell's delay at the
# slow corner with the next stage as its load, and the last buffer of a
# leaf's chain drives the registers. In run 21 a BUFx4 there gave 87 ps of
# clock-pin slew at the typical corner on leaves of 12 registers, against 60.
set cts(balance_clock)     core_clk
set cts(balance_quantile)  0.9
set cts(balance_tolerance) 30.0
set cts(delay_cell)        HB4xp67_ASAP7_75t_R
set cts(delay_step)        87.0
set cts(trim_cell)         BUFx2_ASAP7_75t_R
set cts(trim_step)         18.0
set cts(leaf_cell)         BUFx8_ASAP7_75t_R
set cts(leaf_step)         36.0

# Band widths of the chains' serpentine order after the tree, in um
set cts(scan_leaf_band)    20.0
set cts(scan_flop_band)    5.0

# Each partition's clock gate stands near the clock root, and its net
# reaches the partition's pin over up to 350 um. In run 22 the tree's last
# repeater stood 169 um from u_tile_0's pin, which then read 405 ps of slew
# at SS (the limit is 320) and 771 ps of arrival. A repeater beside each
# partition's clock pin, on the spine side of the pin's edge, drives only the
# stub; it is placed before the latencies are balanced, so that the
# balancing counts it.
set cts(block_repeater)    BUFx12_ASAP7_75t_L
set cts(block_pin_offset)  2.0

proc repeat_block_clock_pins {port} {
  global cts design
  set block [ord::get_db_block]
  set index 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $design(blocks)} continue
    set iterm [$inst findITerm $port]
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set body [$inst getBBox]
    set offset [expr {round($cts(block_pin_offset) * [$block getDbUnitsPerMicron])}]
    if {$y - [$body yMin] < [$body yMax] - $y} {
      set y [expr {[$body yMin] - $offset}]
    } else {
      set y [expr {[$body yMax] + $offset}]
    }
    insert_buffer -buffer_cell $cts(block_repeater) \
      -load_pins [get_pins [$inst getName]/$port] -location [list [microns $x] [microns $y]] \
      -buffer_name block_clock_repeater_$index -net_name block_clock_net_$index
    incr index
  }
  puts "block clock: $index repeaters beside the partitions' clock pins"
}

# The hook after the tree: the top has no SRAM clock pins to attach, so it
# puts repeaters at the partitions' clock pins, balances latencies and
# orders the chains there.
proc attach_macro_clocks {port} {
  repeat_block_clock_pins $port
  read_built_constraints -placement
  estimate_parasitics -placement
  balance_latency
  order_scan_by_leaf
}

# ---------------------------------------------------------------------------
# Scan order by leaf
# ---------------------------------------------------------------------------

# Placement stitched each chain as a loop over a third of the spine before
# the tree existed. In run 15 that left hops of up to 140 um, which took
# 4,491 repair buffers, and neighbours on different leaves, whose shift
# paths took 7,001 hold buffers. After balancing, each chain is ordered
# again: leaf by leaf, leaves and then the flops within each leaf in a
# serpentine over bands of x. A chain keeps its flops, ends and length.
proc scan_driver {net} {
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return [list port $net]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      error "scan order: net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    if {[[$driver getMTerm] getName] eq "QN" && [$inst findITerm SI] ne "NULL"} {
      return [list flop $inst]
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1} {
      error "scan order: [$inst getName] on a chain is not a buffer"
    }
    set net [[lindex $inputs 0] getNet]
  }
  error "scan order: chain ends on an open net"
}

proc unloaded_buffers {nets} {
  set removed 0
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      if {[llength [$net getBTerms]]} continue
      set loads 0
      set driver NULL
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        } else {
          incr loads
        }
      }
      if {$loads || $driver eq "NULL"} continue
      set inst [$driver getInst]
      if {[$inst findITerm SI] ne "NULL"} continue
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend next [$iterm getNet]
        }
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
    }
    set nets [lsort -unique $next]
  }
  return $removed
}

proc order_scan_by_leaf {} {
  global out cts
  set block [block]
  set sync [read_name_list $out/sync_flops.txt]

  # Chains traced back from their end cells
  set previous [dict create]
  set heads [dict create]
  foreach inst [scan_flops] {
    lassign [scan_driver [[$inst findITerm SI] getNet]] kind source
    if {$kind eq "port"} {
      dict set heads $inst [[$inst findITerm SI] getNet]
    } else {
      dict set previous $inst $source
    }
  }
  set chains {}
  foreach end [$block getInsts] {
    if {![string match scan_out_end_* [$end getName]]} continue
    lassign [scan_driver [[$end findITerm A] getNet]] kind last
    if {$kind ne "flop"} {
      error "scan order: [$end getName] has no flop ahead of it"
    }
    set chain [list $last]
    while {[dict exists $previous [lindex $chain 0]]} {
      set chain [linsert $chain 0 [dict get $previous [lindex $chain 0]]]
    }
    if {![dict exists $heads [lindex $chain 0]]} {
      error "scan order: the chain into [$end getName] starts on no port"
    }
    lappend chains [list $end $chain]
  }

  # Leaves and their flops in serpentine order
  set stale {}
  set reordered 0
  foreach entry $chains {
    lassign $entry end chain
    set leaves [dict create]
    foreach inst $chain {
      dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
    }
    set centres {}
    dict for {leaf members} $leaves {
      set x 0
      set y 0
      foreach inst $members {
        lassign [inst_centre $inst] inst_x inst_y
        incr x $inst_x
        incr y $inst_y
      }
      lappend centres [list $members [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]]
    }
    set order {}
    foreach leaf [serpentine $centres $cts(scan_leaf_band)] {
      set flops {}
      foreach inst [lindex $leaf 0] {
        lappend flops [list $inst {*}[inst_centre $inst]]
      }
      foreach flop [serpentine $flops $cts(scan_flop_band)] {
        lappend order [lindex $flop 0]
      }
    }
    set order [end_off_synchronizers $order $sync]
    if {[llength $order] != [llength $chain]} {
      error "scan order: a chain changed length"
    }

    set source [dict get $heads [lindex $chain 0]]
    foreach inst $order {
      set input [$inst findITerm SI]
      lappend stale [$input getNet]
      $input disconnect
      $input connect $source
      set source [[$inst findITerm QN] getNet]
    }
    set input [$end findITerm A]
    lappend stale [$input getNet]
    $input disconnect
    $input connect $source
    incr reordered
    puts [format "scan order: %s, %d flops on %d leaves" [$end getName] [llength $order] [dict size $leaves]]
  }
  set removed [unloaded_buffers [lsort -unique $stale]]
  puts "scan order: $reordered chains reordered, $removed unloaded buffers removed"
}
