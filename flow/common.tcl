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
  set failed [catch {read_sdc $path} message]
  foreach query $queries {
    rename ::$query {}
    rename ::unchecked_$query ::$query
  }
  if {$failed} {
    error "$path: $message"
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
