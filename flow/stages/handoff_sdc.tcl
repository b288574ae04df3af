# ----------------------------------------------------------------------------
# handoff_sdc.tcl : one mode's constraints written for the hand-off
# ----------------------------------------------------------------------------
source flow/lib/openroad.tcl

set mode $::env(SIGNOFF_MODE)
set source [expr {[info exists ::env(SDC_SOURCE)] ? $::env(SDC_SOURCE) : "final"}]
set corners [dict keys $corner_kit]

start_session $corners
load_stage $source

# The port budgets are measured from the registers' clock arrival, so the
# parasitics come first.
if {$source eq "final"} {
  foreach corner $corners {
    read_spef -corner $corner [stage_path final spef]
  }
} else {
  source $kit(setrc)
  estimate_parasitics -placement
}
set ::clock_tree_built 1
read_constraints

# ---------------------------------------------------------------------------
# Timing as read
# ---------------------------------------------------------------------------

check_setup
foreach corner $corners {
  foreach side {max min} {
    puts "worst $side slack at $corner"
    report_checks -path_delay $side -scenes $corner -format slack_only -digits 1
  }
}

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------

set sdc_path $out/$design(top)_$mode.sdc
write_sdc -no_timestamp -digits 4 $sdc_path

# The file carries no units, and a session takes its units from the first
# Liberty read (the memory macros' is in ns), so a units check goes under
# current_design, with the mean clock arrivals.
set notes [list "set_units -time ps -capacitance fF" \
  "# Port delays count from the clock arrival at their reference pin." \
  "# Mean register clock arrival (ps):"]
foreach clock $design(clocks) {
  set arrivals {}
  foreach corner $corners {
    lappend arrivals [format "%s %.1f" $corner [mean_clock_arrival $clock $corner]]
  }
  lappend notes "#   $clock  [join $arrivals {  }]"
}

set stream [open $sdc_path]
set text [read $stream]
close $stream
regsub {(current_design \S+\n)} $text "\\1[join $notes \n]\n" text
set stream [open $sdc_path w]
puts -nonewline $stream $text
close $stream
puts "constraints: $sdc_path"
