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
#
# The delay and trim cells are LVT, like the tree's buffers and the
# partitions' repeaters. An RVT HB4xp67 chain is 2.05 times as slow at SS as
# at FF, against about 1.7 for the LVT buffers, so in run 28 the top's
# registers reached their pins 299 to 422 ps later at SS than at FF, and
# skew through the hierarchy was 133.8 ps at FF. HB4xp67 in LVT takes 1.83.
set cts(balance_clock)     core_clk
set cts(balance_quantile)  0.9
set cts(balance_tolerance) 30.0
set cts(delay_cell)        HB4xp67_ASAP7_75t_L
set cts(delay_step)        65.0
set cts(trim_cell)         BUFx2_ASAP7_75t_L
set cts(trim_step)         14.0
set cts(leaf_cell)         BUFx8_ASAP7_75t_R
set cts(leaf_step)         36.0

# Band widths of the chains' serpentine order after the tree, in um
set cts(scan_leaf_band)    20.0
set cts(scan_flop_band)    5.0

# Each partition's clock gate is a sink of the register tree, wherever the
# placer put it, and its net then runs up to 350 um to the partition's pin
# through the buffers that the tree's net repair adds. In run 23's tree the
# partitions' pins arrived at 469 to 750 ps at SS (u_tile_0 behind six
# BUFx4f to BUFx24 wire buffers), so their registers, 400.9 ps further in,
# spread from 870 to 1,150 ps against a target of 748 for the top's. After
# the tree, the partitions' gates move to a hub beside the clock port's
# buffer, in line with the port, fed from the port's net by a buffer of
# their own, and each gate
# drives its partition's pin through repeaters at most cts(block_step) um
# apart, along the spine and then across it to the pin, the first of them
# beside the gate. On run 23's tree, BUFx16f every 100 um brought
# u_tile_0's pin to 506.7 ps (BUFx12 every 70 um: 569.7; BUFx24 every 120
# um: 528.6). The balancing then delays the nearer partitions behind their
# last repeater, and its target is raised to the latest partition where
# that lies above the quantile.
set cts(block_hub_buffer)  BUFx12_ASAP7_75t_L
set cts(block_repeater)    BUFx16f_ASAP7_75t_L
set cts(block_step)        100.0
set cts(block_pin_offset)  2.0

# Driver of a net's signal, or NULL
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc inst_location {inst} {
  lassign [$inst getLocation] x y
  return [list [microns $x] [microns $y]]
}

# Point at distance `along` on the path from (x0, y0) that runs in x first
# and then in y to (x1, y1)
proc path_point {x0 y0 x1 y1 along} {
  set dx [expr {abs($x1 - $x0)}]
  if {$along <= $dx} {
    return [list [expr {$x0 + ($x1 > $x0 ? $along : -$along)}] $y0]
  }
  set rest [expr {$along - $dx}]
  return [list $x1 [expr {$y0 + ($y1 > $y0 ? $rest : -$rest)}]]
}

# The hub: the port's net and a point in line with the port, which stands
# in the middle channel, at the height of the port's buffer; the placer
# left that buffer up to 70 um aside (run 22).
proc block_hub {port} {
  set block [block]
  set root_net [[$block findBTerm $port] getNet]
  set port_buffer NULL
  foreach iterm [$root_net getITerms] {
    if {[$iterm isInputSignal]} {
      set port_buffer [$iterm getInst]
    }
  }
  if {$port_buffer eq "NULL"} {
    error "block clock: no buffer on port $port"
  }
  set port_box [[$block findBTerm $port] getBBox]
  set hub_x [microns [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
  set hub_y [expr {[lindex [inst_location $port_buffer] 1] + 4.0}]
  return [list $root_net $hub_x $hub_y]
}

# Each partition with its clock gate, any buffers between them removed
proc block_gates {port} {
  global design
  set gates {}
  set removed 0
  foreach inst [sort_by_name [macro_insts]] {
    if {[[$inst getMaster] getName] ni $design(blocks)} continue
    set pin_iterm [$inst findITerm $port]
    set net [$pin_iterm getNet]
    set chain {}
    while {1} {
      set driver [net_driver $net]
      if {$driver eq "NULL"} {
        error "block clock: [$inst getName]/$port has no clock gate ahead of it"
      }
      set ahead [$driver getInst]
      set master [[$ahead getMaster] getName]
      if {[string match ICG* $master]} break
      if {![regexp {^(BUF|HB)} $master]} {
        error "block clock: $master [$ahead getName] ahead of [$inst getName]/$port"
      }
      lappend chain $ahead
      set net [[$ahead findITerm A] getNet]
    }
    set gate_net [[$ahead findITerm GCLK] getNet]
    $pin_iterm disconnect
    $pin_iterm connect $gate_net
    foreach buffer $chain {
      set out_net [[$buffer findITerm Y] getNet]
      odb::dbInst_destroy $buffer
      if {![llength [$out_net getITerms]] && ![llength [$out_net getBTerms]]} {
        odb::dbNet_destroy $out_net
      }
      incr removed
    }
    lappend gates [list $inst $ahead]
  }
  if {$removed} {
    puts "block clock: $removed buffers removed between the gates and the partitions"
  }
  return $gates
}

# Before the tree: the partitions' gates and the registers that drive their
# enables move to the hub, and the gates leave the clock net, so that the
# tree builder puts the enable registers on a leaf at the hub and leaves
# the gates to the trunks. With the gates moved only after the tree, their
# enable registers stayed where the placer had put them, up to 300 um
# away, and two enables missed by 56.6 and 46.3 ps (trial on run 22's
# placement).
proc detach_macro_clocks {port} {
  global cts
  set cts(macro_pins) {}
  lassign [block_hub $port] root_net hub_x hub_y
  set index 0
  foreach entry [block_gates $port] {
    set gate [lindex $entry 1]
    set x [expr {$hub_x + 2.0 * ($index % 4) - 3.0}]
    set y [expr {$hub_y + ($index < 4 ? 2.0 : -2.0)}]
    $gate setLocation [dbu $x] [dbu $y]
    $gate setPlacementStatus PLACED
    [$gate findITerm CLK] disconnect
    # The enable register has only QN, so an inverter may stand between.
    set step [expr {$index < 4 ? 2.0 : -2.0}]
    set driver [net_driver [[$gate findITerm ENA] getNet]]
    while {1} {
      if {$driver eq "NULL"} {
        error "block clock: [$gate getName] has no enable register"
      }
      set ahead [$driver getInst]
      set y [expr {$y + $step}]
      $ahead setLocation [dbu $x] [dbu $y]
      $ahead setPlacementStatus PLACED
      if {[$ahead findITerm CLK] ne "NULL"} break
      if {![regexp {^(BUF|INV)} [[$ahead getMaster] getName]]} {
        error "block clock: [[$ahead getMaster] getName] [$ahead getName] ahead of [$gate getName]/ENA"
      }
      set driver [net_driver [[$ahead findITerm A] getNet]]
    }
    incr index
  }
  puts "block clock: $index gates and their enable registers at the hub"
}

proc trunk_block_clocks {port} {
  global cts design
  lassign [block_hub $port] root_net hub_x hub_y
  set gates [block_gates $port]

  # The gates on a buffer of their own from the port's net
  set clock_pins {}
  foreach entry $gates {
    set gate [lindex $entry 1]
    set clock_iterm [$gate findITerm CLK]
    if {[$clock_iterm getNet] ne "NULL"} {
      $clock_iterm disconnect
    }
    $clock_iterm connect $root_net
    lappend clock_pins [get_pins [$gate getName]/CLK]
  }
  insert_buffer -buffer_cell $cts(block_hub_buffer) -load_pins $clock_pins \
    -location [list $hub_x $hub_y] -buffer_name block_clock_hub -net_name block_clock_hub_net

  # Repeaters from each gate to its partition's pin
  set offset $cts(block_pin_offset)
  set repeaters 0
  foreach entry $gates index [lsearch -all $gates *] {
    lassign $entry inst gate
    set box [[$inst findITerm $port] getBBox]
    set pin_x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set pin_y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set body [$inst getBBox]
    if {[dbu $pin_y] - [$body yMin] < [$body yMax] - [dbu $pin_y]} {
      set pin_y [expr {[microns [$body yMin]] - $offset}]
    } else {
      set pin_y [expr {[microns [$body yMax]] + $offset}]
    }
    lassign [inst_location $gate] gate_x gate_y
    set length [expr {abs($pin_x - $gate_x) + abs($pin_y - $gate_y)}]
    set between [expr {max(0, int(ceil($length / $cts(block_step))) - 1)}]
    set spacing [expr {$length / ($between + 1)}]
    # insert_buffer appends a number to the names it is given, so each new
    # repeater is found as the driver of the pin that it took over.
    set load [$inst findITerm $port]
    # The last repeater stands beside the gate, whose ICGx1 would otherwise
    # drive a whole step of wire.
    for {set k 0} {$k <= $between + 1} {incr k} {
      if {$k == 0} {
        set point [list $pin_x $pin_y]
      } elseif {$k <= $between} {
        set point [path_point $gate_x $gate_y $pin_x $pin_y [expr {($between + 1 - $k) * $spacing}]]
      } else {
        set point [path_point $gate_x $gate_y $pin_x $pin_y 2.0]
      }
      insert_buffer -buffer_cell $cts(block_repeater) \
        -load_pins [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]] \
        -location $point -buffer_name block_clock_repeater_${index}_$k \
        -net_name block_clock_net_${index}_$k
      set load [[[net_driver [$load getNet]] getInst] findITerm A]
      incr repeaters
    }
    puts [format "block clock: %s gate at the hub, %.0f um to the pin, %d repeaters" \
      [$inst getName] $length [expr {$between + 2}]]
  }
  puts "block clock: $repeaters repeaters"
}

# The balancing target is the quantile of all arrivals, raised to the
# latest partition's registers where they lie above it, since no cell can
# bring a partition earlier.
proc raise_balance_quantile {} {
  global cts design
  set insertion [block_insertion]
  set arrivals {}
  set latest_block 0.0
  foreach pin [all_registers -clock $cts(balance_clock) -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {[get_property [get_cells -of_objects $pin] ref_name] in $design(blocks)} {
      set arrival [expr {$arrival + $insertion}]
      set latest_block [expr {max($latest_block, $arrival)}]
    }
    lappend arrivals $arrival
  }
  set sorted [lsort -real $arrivals]
  set below [llength [lsearch -all -exact -real [lmap a $sorted {expr {$a <= $latest_block}}] 1]]
  set quantile [expr {double(max(0, $below - 1)) / ([llength $sorted] - 1)}]
  puts [format "balance: latest partition %.1f ps, quantile %.3f, set %.3f" \
    $latest_block $quantile $cts(balance_quantile)]
  if {$quantile > $cts(balance_quantile)} {
    set cts(balance_quantile) $quantile
  }
}

# The hook after the tree: the top has no SRAM clock pins to attach, so it
# builds the partitions' clock trunks, balances latencies and orders the
# chains there.
proc attach_macro_clocks {port} {
  trunk_block_clocks $port
  read_built_constraints -placement
  estimate_parasitics -placement
  foreach inst [sort_by_name [macro_insts]] {
    puts [format "block clock: %s pin at %.1f ps" [$inst getName] \
      [get_property [get_pins [$inst getName]/$port] arrival_max_rise]]
  }
  raise_balance_quantile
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
