# ----------------------------------------------------------------------------
# clock.tcl : crux_ssr clock tree settings
# ----------------------------------------------------------------------------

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

# Each partition's clock pin is a sink whose views carry the partition's
# own insertion delay, which the tree builder balances against the top's
# registers.
set cts(static_ports)      {scan_en test_mode}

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
# each partition's clock pin. Every leaf net whose registers arrive early
# at the slow corner gets delay cells ahead of its loads, up to the 90th
# percentile of all arrivals. The steps are each cell's delay at the slow
# corner with the next stage as its load, and the last buffer drives the
# registers.
set cts(balance_clock)     core_clk
set cts(balance_quantile)  0.9
set cts(balance_tolerance) 30.0
set cts(delay_cell)        HB4xp67_ASAP7_75t_R
set cts(delay_step)        87.0
set cts(trim_cell)         BUFx2_ASAP7_75t_R
set cts(trim_step)         18.0
set cts(leaf_cell)         BUFx4_ASAP7_75t_R
set cts(leaf_step)         46.0

# The hook after the tree: the top has no SRAM clock pins to attach, so it
# balances latencies there.
proc attach_macro_clocks {port} {
  read_built_constraints -placement
  estimate_parasitics -placement
  balance_latency
}

proc block_insertion {} {
  global design
  set view [open build/[lindex $design(blocks) 0]/[lindex $design(blocks) 0]_slow.lib]
  set text [read $view]
  close $view
  if {![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> insertion]} {
    error "balance: no max_clock_tree_path in the partition's slow view"
  }
  return $insertion
}

proc balance_latency {} {
  global cts design
  set insertion [block_insertion]

  # Arrivals by leaf net
  set groups [dict create]
  set arrivals {}
  foreach pin [all_registers -clock $cts(balance_clock) -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {[get_property [get_cells -of_objects $pin] ref_name] in $design(blocks)} {
      set arrival [expr {$arrival + $insertion}]
    }
    dict lappend groups [get_full_name [get_nets -of_objects $pin]] [list $pin $arrival]
    lappend arrivals $arrival
  }
  set sorted [lsort -real $arrivals]
  set target [lindex $sorted [expr {int($cts(balance_quantile) * ([llength $sorted] - 1))}]]
  puts [format "balance: %d sinks on %d nets, %.1f to %.1f ps, target %.1f ps" \
    [llength $sorted] [dict size $groups] [lindex $sorted 0] [lindex $sorted end] $target]

  # Delay chains
  unset_dont_use $cts(delay_cell)
  set index 0
  set chains 0
  dict for {net members} $groups {
    set pins {}
    set total 0.0
    set x 0
    set y 0
    foreach member $members {
      lassign $member pin arrival
      lappend pins $pin
      set total [expr {$total + $arrival}]
      set box [[sta::sta_to_db_pin $pin] getBBox]
      incr x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set count [llength $pins]
    set deficit [expr {$target - $total / $count}]
    if {$deficit < $cts(balance_tolerance)} continue
    set location [list [microns [expr {$x / $count}]] [microns [expr {$y / $count}]]]

    set rest [expr {$deficit - $cts(leaf_step)}]
    set delays [expr {max(0, int(floor($rest / $cts(delay_step))))}]
    set rest [expr {$rest - $delays * $cts(delay_step)}]
    set trims [expr {max(0, int(round($rest / $cts(trim_step))))}]
    set cells [concat [lrepeat $delays $cts(delay_cell)] [lrepeat $trims $cts(trim_cell)] [list $cts(leaf_cell)]]
    foreach cell $cells {
      insert_buffer -buffer_cell $cell -load_pins $pins -location $location \
        -buffer_name clock_delay_$index -net_name clock_delay_net_$index
      incr index
    }
    incr chains
  }
  set_dont_use $cts(delay_cell)
  puts "balance: $index delay cells on $chains nets"
}
