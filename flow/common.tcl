# Shared set-up of the OpenROAD stages

set design $::env(DESIGN_NAME)

proc read_libraries {} {
  foreach lib [concat $::env(SLOW_LIB_FILES) $::env(MACRO_LIBS)] {
    read_liberty $lib
  }
}

proc read_physical_views {} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(SC_LEFS) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
  }
}

# placement timing at SS with the platform's wire estimates
proc set_parasitic_model {} {
  source $::env(SET_RC_TCL)
  set_wire_rc -clock -layer M5
}

proc um {value} {
  return [ord::microns_to_dbu $value]
}

proc dbu_um {value} {
  return [ord::dbu_to_microns $value]
}

# The unit of an instance is its top-level instance name.
proc unit_of {name} {
  set first [lindex [split $name "/."] 0]
  if {[string match u_* $first]} {
    return $first
  }
  return top
}

proc write_summary {path lines} {
  set handle [open $path w]
  puts $handle [join $lines "\n"]
  close $handle
}

# Read an SDC whose every object query must match something.
proc read_constraints {path} {
  set queries {get_pins get_ports get_cells get_clocks get_lib_cells get_nets}
  foreach query $queries {
    rename ::$query ::unchecked_$query
    proc ::$query {args} [format {
      set found [::unchecked_%1$s {*}$args]
      if {[llength $found] == 0} {
        error "%1$s $args matches nothing"
      }
      return $found
    } $query]
  }
  foreach command {set_input_delay set_output_delay} {
    rename ::$command ::recorded_$command
    proc ::$command {args} [format {
      lappend ::port_delay_calls [list %1$s $args]
      return [::recorded_%1$s {*}$args]
    } $command]
  }
  set ::port_delay_calls {}
  set failed [catch {read_sdc $path} message]
  foreach query $queries {
    rename ::$query {}
    rename ::unchecked_$query ::$query
  }
  foreach command {set_input_delay set_output_delay} {
    rename ::$command {}
    rename ::recorded_$command ::$command
  }
  if {$failed} {
    error "$path: $message"
  }
}

# Port budgets as sign-off counts them
# The constraints count the port budgets from the register nearest the mean
# clock arrival. With both corners loaded that is one register for both,
# while sign-off loads one corner at a time and takes the nearest at each.
# We shift every maximum delay by the gap at SS between the two choices and
# every minimum delay by the gap at FF, so that setup at SS and hold at FF see
# the budgets that sign-off will. Call it once parasitics are loaded.
proc align_port_references {} {
  set offsets [dict create]
  foreach key [array names ::clock_arrival::chosen] {
    lassign [split $key ,] clock
    set chosen $::clock_arrival::chosen($key)
    lassign [::clock_arrival::measure $clock] name pins means
    set nearest [dict create]
    dict for {pin corners} $pins {
      set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
      if {![dict exists $rising $name]} {
        continue
      }
      dict for {corner time} [dict get $rising $name] {
        set off [expr {abs($time - [dict get $means $corner])}]
        if {![dict exists $nearest $corner] || $off < [lindex [dict get $nearest $corner] 0]} {
          dict set nearest $corner [list $off $pin]
        }
      }
    }
    # Setup sees the late arrival at the reference and hold the early one.
    foreach {corner side} {slow max fast min} {
      set pin [lindex [dict get $nearest $corner] 1]
      set label [sta::get_full_name $pin]
      set key [list $name $corner rise]
      set time [dict get [::clock_arrival::edges [lindex [$pin vertices] 0] rise $side] $key]
      set chosen_time [dict get [::clock_arrival::edges [lindex [$chosen vertices] 0] rise $side] $key]
      set shift [sta::time_sta_ui [expr {$time - $chosen_time}]]
      dict set offsets $chosen $side $shift
      puts [format "port budgets of %s at %s: %s, %+.1f from %s" $name $corner $label \
        $shift [sta::get_full_name $chosen]]
    }
  }

  foreach call $::port_delay_calls {
    lassign $call command arguments
    set reference [lindex $arguments [expr {[lsearch -exact $arguments -reference_pin] + 1}]]
    if {[lsearch -exact $arguments -reference_pin] < 0 || ![dict exists $offsets $reference]} {
      continue
    }
    set sides {}
    foreach side {max min} {
      if {[lsearch -exact $arguments -$side] >= 0} {
        lappend sides $side
      }
    }
    if {![llength $sides]} {
      set sides {max min}
    }
    set flags [lsearch -all -inline -not -regexp [lrange $arguments 0 end-2] {^-(max|min)$}]
    set delay [lindex $arguments end-1]
    set ports [lindex $arguments end]
    foreach side $sides {
      set shift [dict get $offsets $reference $side]
      if {$command eq "set_output_delay"} {
        set shift [expr {-$shift}]
      }
      $command {*}$flags -$side [expr {$delay + $shift}] $ports
    }
  }
}

# Fail on any endpoint without a timing check.
proc check_constrained {} {
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints
  set text [sta::redirect_string_end]
  if {[regexp -line {^Warning: There (?:is|are) (\d+) unconstrained endpoints?} $text -> count]} {
    puts $text
    error "$count unconstrained endpoints"
  }
}

# Both sign-off corners for clock tree, hold repair and routing; the SRAMs
# have one view, which serves at each.
proc read_corner_libraries {} {
  define_corners slow fast
  foreach lib [concat $::env(SLOW_LIB_FILES) $::env(MACRO_LIBS)] {
    read_liberty -corner slow $lib
  }
  foreach lib [concat $::env(FAST_LIB_FILES) $::env(MACRO_LIBS)] {
    read_liberty -corner fast $lib
  }
}

proc apply_dont_use {} {
  foreach pattern $::env(DONT_USE_CELLS) {
    set_dont_use [get_lib_cells */$pattern]
  }
  # The scan flops were swapped in by the flow itself, so the resizer may size
  # them, but not into SLVT, since the kit update bans every SLVT flop.
  unset_dont_use [get_lib_cells */SDFH*]
  set_dont_use [get_lib_cells */SDFH*_SL]
}

proc write_stage_summary {path} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_area [expr {[dbu_um [$core dx]] * [dbu_um [$core dy]]}]
  set cells 0
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[dbu_um [$master getWidth]] * [dbu_um [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    if {[$master getType] eq "CORE_SPACER"} {
      continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {![string match TAPCELL* [$master getName]]} {
      incr cells
    }
  }
  set summary {}
  foreach corner {slow fast} {
    lappend summary [format "setup_wns_ps_%s %.1f" $corner [worst_slack -max -corner $corner]]
    lappend summary [format "setup_tns_ps_%s %.1f" $corner [total_negative_slack -max -corner $corner]]
    lappend summary [format "hold_wns_ps_%s %.1f" $corner [worst_slack -min -corner $corner]]
    lappend summary [format "hold_tns_ps_%s %.1f" $corner [total_negative_slack -min -corner $corner]]
  }
  lappend summary "cells $cells"
  lappend summary [format "cell_area_um2 %.1f" $cell_area]
  lappend summary [format "utilization_pct %.2f" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
  write_summary $path $summary
  puts [join $summary "\n"]
}

# Test controls for the flow's repairs. With them free, the electrical repair
# builds the scan enable's buffer tree and hold repair sees the chains' paths,
# which functional mode holds off. Shift mode by case analysis would not do
# for hold, since OpenSTA then passes no clock through the gates' test enable.
proc set_test_controls {mode} {
  set ports [get_ports {scan_en test_mode}]
  unset_case_analysis $ports
  switch $mode {
    func {
      set_case_analysis 0 $ports
    }
    shift {
      set_case_analysis 1 $ports
    }
  }
}
