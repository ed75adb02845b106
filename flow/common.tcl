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
