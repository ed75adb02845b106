# One mode's constraints on a placed database: every query matches, every endpoint is timed
source flow/common.tcl

read_libraries
read_db $::env(CHECK_ODB)
read_constraints $::env(CHECK_SDC)

# OpenSTA passes no clock edge through an ICG whose test enable is held at 1,
# which leaves every gated register untimed in shift. For this check alone the
# gates' test enables are released, so that only real gaps remain.
set handle [open $::env(CHECK_SDC)]
set scan_enable_held [regexp -line {^set_case_analysis 1 \[get_ports scan_en\]} [read $handle]]
close $handle
set gates [get_cells -quiet -filter "ref_name =~ ICG*" -hierarchical *]
if {$scan_enable_held && [llength $gates] > 0} {
  set_case_analysis 0 [get_pins -of_objects $gates -filter "name == SE"]
}

# check_setup lists an endpoint whose only paths come from an input without
# an input delay, even where a set_max_delay bounds them (in shift, the reset
# ports through the test-mode bypass). Such an endpoint counts as timed when
# report_checks finds a path to it; any endpoint that no check and no path
# delay reaches fails.
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set text [sta::redirect_string_end]
set untimed {}
set bounded 0
foreach line [split $text "\n"] {
  if {![regexp {^\s+(\S+)\s*$} $line -> name]} {
    continue
  }
  set objects [get_pins -quiet $name]
  if {[llength $objects] == 0} {
    set objects [get_ports -quiet $name]
  }
  if {[llength $objects] == 0} {
    error "check_setup listed $name, which names no pin or port"
  }
  sta::redirect_string_begin
  report_checks -to $objects -format end
  set paths [sta::redirect_string_end]
  if {[string match "*No paths found*" $paths]} {
    lappend untimed $name
  } else {
    incr bounded
  }
}
if {[llength $untimed]} {
  puts [join $untimed "\n"]
  error "[llength $untimed] unconstrained endpoints"
}
puts "$::env(CHECK_SDC): every object found, no unconstrained endpoint\
  ($bounded timed by a path delay alone)"
