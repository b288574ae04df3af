# ----------------------------------------------------------------------------
# clock.tcl : crux_tile clock tree settings and macro clock pins
# ----------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------

# The platform estimates clock wires at 51 ohm/um; the tree is routed on M4
# to M6, and M5 (19 ohm/um) stands for it.
set cts(wire_layer)        M5
set cts(root_buffer)       BUFx12_ASAP7_75t_L
set cts(buffers)           {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}

# Leaves of 24 registers over 40 um gave 88.7 ps of clock slew at the
# typical corner after routing, against a limit of 60.
set cts(cluster_size)      16
set cts(cluster_diameter)  20

# A leaf buffer further than this from its registers' centre, in um, gets
# a new one there (see buffer_trunk_sinks).
set cts(leaf_reach)        20.0

# A macro clock pin loads 25 fF, as much as a whole leaf of registers.
set cts(macro_buffer)      BUFx12_ASAP7_75t_L

# Scan enable and test mode are constants in both modes, so repair leaves
# their nets alone; they are freed for one electrical repair ahead of the tree.
set cts(static_ports)      {scan_en test_mode}

# ---------------------------------------------------------------------------
# Repair after the tree
# ---------------------------------------------------------------------------

# Hold inside the partition reads 4 to 6 ps worse in flat timing at the top
# than alone, so the block keeps that margin.
set cts(corners)           {slow fast}
set cts(setup_margin)      0.0
set cts(hold_margin)       6.0
set cts(repair_tns)        100

# Scan shift paths run register to register with no logic, and most of the
# hold repair is theirs: the platform's delay cells, barred with every *xp*
# cell, are freed for it.
set cts(hold_cells)        {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# ---------------------------------------------------------------------------
# Latency balancing
# ---------------------------------------------------------------------------

# The tree builder balances each gate's subtree on its own. Alone, on its
# own extraction at SS, run 22's partition registers spread 83.0 ps (353.5 to
# 436.5 ps), most of the 100 ps that skew through the hierarchy may take.
# After the SRAM pins are attached, the latencies are balanced as at the top
# (balance_latency in flow/lib/clock.tcl), with the same cells and steps: on
# run 23's placement the estimated spread went from 81.8 to 59.9 ps, with 46
# delay cells on 44 leaf nets.
set cts(balance_clock)     core_clk
set cts(balance_quantile)  0.9
set cts(balance_tolerance) 30.0
set cts(delay_cell)        HB4xp67_ASAP7_75t_R
set cts(delay_step)        87.0
set cts(trim_cell)         BUFx2_ASAP7_75t_R
set cts(trim_step)         18.0
set cts(leaf_cell)         BUFx8_ASAP7_75t_R
set cts(leaf_step)         36.0

# ---------------------------------------------------------------------------
# Macro clock pins
# ---------------------------------------------------------------------------

# The tree builder gives the SRAMs a macro tree of their own, clocked well
# apart from the registers they talk to. Their pins are taken off the clock
# net before the tree, and each pin then gets a buffer of its own beside the
# nearest leaf buffer of the ungated register tree, driven from that leaf's
# parent net. Hung on a leaf net directly, a macro slowed the leaf's
# registers by 150 ps and its own pin by 220 ps; with the buffer at the pin,
# the long wire slowed the parent net and its leaves by 60 ps.
proc detach_macro_clocks {port} {
  global cts
  set clock_net [[[block] findBTerm $port] getNet]
  set cts(macro_pins) {}
  foreach inst [macro_insts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne $clock_net} continue
      dict lappend cts(macro_pins) [$inst getName] [[$iterm getMTerm] getName]
      $iterm disconnect
    }
  }
  puts "clock pins detached: [llength [concat {*}[dict values $cts(macro_pins)]]]"
}

# Leaf buffers of the tree from the clock port down; an ICG ends a branch.
proc register_tree_leaves {port} {
  set leaves {}
  set front [list [[[block] findBTerm $port] getNet]]
  while {[llength $front]} {
    set next {}
    foreach net $front {
      set registers 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[string match BUF* [$master getName]]} {
          set output [[[$iterm getInst] findITerm Y] getNet]
          if {$output ne "NULL"} {
            lappend next $output
          }
        } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* [$master getName]]} {
          incr registers
        }
      }
      set driver [$net getFirstOutput]
      if {$registers && $driver ne "NULL"} {
        lappend leaves [$driver getInst]
      }
    }
    set front $next
  }
  return $leaves
}

proc attach_macro_clocks {port} {
  global cts
  set leaves [register_tree_leaves $port]
  set index 0
  dict for {inst_name pin_names} $cts(macro_pins) {
    set inst [[block] findInst $inst_name]
    foreach cell [get_cells -filter "ref_name == [[$inst getMaster] getName]"] {
      if {[sta::sta_to_db_inst $cell] eq $inst} {
        set sta_inst $cell
      }
    }
    foreach pin_name $pin_names {
      set iterm [$inst findITerm $pin_name]
      set box [$iterm getBBox]
      set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
      set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
      set best {}
      set best_distance {}
      foreach leaf $leaves {
        lassign [$leaf getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $leaf
          set best_distance $distance
        }
      }
      $iterm connect [[$best findITerm A] getNet]
      insert_buffer -buffer_cell $cts(macro_buffer) \
        -load_pins [get_pins -of_objects $sta_inst -filter "lib_pin_name == $pin_name"] \
        -location [list [microns [lindex [$best getLocation] 0]] [microns [lindex [$best getLocation] 1]]] \
        -buffer_name macro_clock_buffer_$index -net_name macro_clock_$index
      puts [format "clock pin %s/%s beside leaf %s, %.1f um away" \
        $inst_name $pin_name [$best getName] [microns $best_distance]]
      incr index
    }
  }
  read_built_constraints -placement
  balance_latency
}
