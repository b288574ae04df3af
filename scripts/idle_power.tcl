# ----------------------------------------------------------------------------
# idle_power.tcl : OpenSTA power of each activity window
# ----------------------------------------------------------------------------

set results [open $power(results) w]
if {[catch {

  # -------------------------------------------------------------------------
  # Design
  # -------------------------------------------------------------------------

  foreach lib $power(libs) {
    read_liberty $lib
  }
  foreach netlist $power(netlists) {
    read_verilog $netlist
  }
  link_design $power(top)

  # Driver pins without parasitics, less those on no net such as CTS dummy loads
  if {$power(spef) ne ""} {
    read_spef $power(spef)
    report_parasitic_annotation -report_unannotated > $power(work)/parasitics.rpt
    set stream [open $power(work)/parasitics.rpt]
    set unextracted 0
    foreach line [split [read $stream] \n] {
      set name [string trim $line]
      if {$name eq "" || [string match "Found *" $name]} {
        continue
      }
      set pin [get_pins -quiet $name]
      if {$pin eq "" || [$pin net] ne "NULL"} {
        incr unextracted
      }
    }
    close $stream
    puts $results [list parasitics $unextracted]
  }

  # Clocks are virtual. OpenSTA gives every pin of a real clock network the
  # clock's own rate, whatever the activity file says, so a tile clock that
  # the top has stopped would still count in full.
  set_cmd_units -time ns -capacitance pF
  foreach {clock period} $power(clocks) {
    create_clock -name $clock -period $period
  }
  set_driving_cell -lib_cell $power(driver) -pin Y [all_inputs]
  set_load $power(load_pf) [all_outputs]

  set macros {}
  foreach instance [get_cells *] {
    if {[get_property $instance ref_name] in $power(macros)} {
      lappend macros $instance
    }
  }
  puts $results [list cells [llength [get_cells *]] macros [llength $macros]]

  # Pins on a net, of cells with a Liberty view, and the ports
  set connected [get_ports *]
  foreach instance [get_cells *] {
    if {[$instance liberty_cell] eq "NULL"} {
      continue
    }
    foreach pin [get_pins -quiet -of_objects $instance] {
      if {![$pin is_pwr_gnd] && [$pin net] ne "NULL"} {
        lappend connected $pin
      }
    }
  }

  # -------------------------------------------------------------------------
  # Windows
  # -------------------------------------------------------------------------

  foreach {window instance saif} $power(runs) {
    set stem $power(work)/$window.$instance
    read_saif -scope $power(scope) $saif
    array unset origins
    array set origins {saif 0 clock 0 constant 0}
    set missing [open $stem.unannotated.txt w]
    foreach pin $connected {
      set origin [lindex [get_property $pin activity] 2]
      if {![info exists origins($origin)]} {
        set origins($origin) 0
      }
      incr origins($origin)
      if {$origin ni {saif constant}} {
        puts $missing "[get_full_name $pin] $origin"
      }
    }
    close $missing
    report_power -format json -digits 6 > $stem.power.json

    set macro_total 0.0
    foreach macro $macros {
      set macro_total [expr {$macro_total + [lindex [sta::instance_power $macro [sta::cmd_scene]] 3]}]
    }
    puts $results [list run $window $instance $macro_total [llength $connected] {*}[array get origins]]
    flush $results
  }

} error]} {
  puts $results [list error [string map {\n " "} $error]]
  close $results
  exit 1
}
puts $results done
close $results
