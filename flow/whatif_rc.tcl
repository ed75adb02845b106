# Walpole-ARQ kit update what-if: setup at SS with the platform's RC and with the updated RC
source flow/common.tcl

set parasitics $::env(WHATIF_PARASITICS)
if {[lsearch -exact {placement global_routing extraction} $parasitics] < 0} {
  error "WHATIF_PARASITICS is '$parasitics', expected placement, global_routing or extraction"
}
set kit_dir $::env(KIT_UPDATE_DIR)
foreach path [list $::env(WHATIF_ODB) $::env(SET_RC_TCL) $kit_dir/setRC.tcl $kit_dir/rcx_patterns.rules] {
  if {![file readable $path]} {
    error "$path is missing"
  }
}

set report_dir [file dirname $::env(WHATIF_REPORT)]
if {![file isdirectory $report_dir] || ![file writable $report_dir]} {
  error "cannot write the report or the SPEF in $report_dir"
}

read_libraries
read_db $::env(WHATIF_ODB)
if {$::env(WHATIF_CLOCK_TREE)} {
  set ::clock_tree_built 1
}

# clocks as built, recovery and gated-clock checks on
proc constrain {} {
  read_constraints $::env(SDC_FILE)
  if {$::env(WHATIF_CLOCK_TREE)} {
    foreach clock [all_clocks] {
      if {![$clock is_virtual]} {
        set_propagated_clock $clock
      }
    }
  }
  sta::set_analysis_type_cmd on_chip_variation
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1
}

# Extraction takes the cut resistances from the technology, in ohms, while
# setRC.tcl gives them in kohms for the estimates.
proc set_cut_resistances {rc_file} {
  set handle [open $rc_file]
  set text [read $handle]
  close $handle
  set cuts [regexp -all -inline -line {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $text]
  if {[llength $cuts] == 0} {
    error "$rc_file gives no via resistance"
  }
  foreach {line via kohms} $cuts {
    set layer [[ord::get_db_tech] findLayer $via]
    if {$layer eq "NULL"} {
      error "$rc_file names $via, which the technology lacks"
    }
    $layer setResistance [expr {$kohms * 1000.0}]
  }
}

# Fail on a routed net whose driver the timer holds no parasitics for.
proc check_annotation {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $text -> bare]
      || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    error "cannot read report_parasitic_annotation"
  }
  set listed {}
  foreach line [split $text "\n"] {
    dict set listed [string map {\\ {}} [string trim $line]] 1
  }
  set routed 0
  set missing {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    incr routed
    foreach term [concat [$net getITerms] [$net getBTerms]] {
      if {[dict exists $listed [string map {\\ {}} [$term getName]]]} {
        lappend missing [$net getName]
        break
      }
    }
  }
  if {$routed == 0 || [llength $missing] > 0} {
    error "[llength $missing] of $routed routed nets have no parasitics in the timer, such as [lrange $missing 0 2]"
  }
  return [list $routed [expr {$bare + $partial}]]
}

# The placement estimate takes signal wires from set_wire_rc, which the kit
# update leaves alone. We scale its capacitance by the rise of the mean layer
# capacitance over the routing layers, so that placement shows the update too.
proc read_rc_file {rc_file} {
  set first [string range $::env(MIN_ROUTING_LAYER) 1 end]
  set last [string range $::env(MAX_ROUTING_LAYER) 1 end]
  set sum 0.0
  set count 0
  set handle [open $rc_file]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {set_layer_rc\s+-layer\s+M(\d+)\s.*-capacitance\s+(\S+)} $line -> layer capacitance]
        && $layer >= $first && $layer <= $last} {
      set sum [expr {$sum + $capacitance}]
      incr count
    }
    regexp {set_wire_rc\s+-signal\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $line -> resistance capacitance_signal
  }
  close $handle
  if {$count != $last - $first + 1 || ![info exists resistance]} {
    error "$rc_file lacks a layer of M$first to M$last or the signal wire RC"
  }
  return [list [expr {$sum / $count}] $resistance $capacitance_signal]
}

lassign [read_rc_file $::env(SET_RC_TCL)] platform_mean signal_resistance signal_capacitance
lassign [read_rc_file $kit_dir/setRC.tcl] updated_mean
set runs [list \
  platform $::env(SET_RC_TCL) $::env(PLATFORM_DIR)/rcx_patterns.rules 1.0 \
  updated $kit_dir/setRC.tcl $kit_dir/rcx_patterns.rules [expr {$updated_mean / $platform_mean}]]

if {$parasitics ne "extraction"} {
  constrain
}

# Global routes are not kept in the database, so we route once here with the
# flow's layers. Extraction of a database without wires would time bare pins.
if {$parasitics eq "global_routing" && ![grt::have_routes]} {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -congestion_iterations 100
  set routed_here 1
}
if {$parasitics eq "extraction"} {
  set routed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
      incr routed
      break
    }
  }
  if {$routed == 0} {
    error "$::env(WHATIF_ODB) has no routed wires to extract"
  }
  define_process_corner -ext_model_index 0 X
}

set summary [list "database $::env(WHATIF_ODB)" "parasitics $parasitics" ""]
if {[info exists routed_here]} {
  set summary [linsert $summary 2 "global routes made by this run, the database had none"]
}
lappend summary [format "%-9s %10s %12s %8s %9s %s" rc wns_ps tns_ps failing endpoints signal_wire_scale]
set notes {}
set endpoints {}
set labels [expr {[info exists ::env(WHATIF_RUNS)] ? $::env(WHATIF_RUNS) : "platform updated"}]
foreach {label rc_file rules scale} $runs {
  if {[lsearch -exact $labels $label] < 0} {
    continue
  }
  set start [clock seconds]
  source $rc_file
  set_wire_rc -clock -layer M5
  if {$parasitics eq "placement"} {
    set_wire_rc -signal -resistance $signal_resistance -capacitance [expr {$signal_capacitance * $scale}]
  }

  switch $parasitics {
    placement {
      estimate_parasitics -placement
    }
    global_routing {
      estimate_parasitics -global_routing
    }
    extraction {
      set_cut_resistances $rc_file
      extract_parasitics -ext_model_file $rules

      # The timer sees extracted parasitics only through a SPEF. We read it
      # ahead of the constraints, so that at_mean_arrival measures the tree
      # with its wires.
      set spef $report_dir/whatif_rc_$label.spef
      file delete $spef
      if {[catch {write_spef $spef} message] || ![file exists $spef] || [file size $spef] == 0} {
        file delete $spef
        error "cannot write $spef $message"
      }
      set failed [catch {read_spef $spef} message]
      file delete $spef
      if {$failed} {
        error "cannot read $spef: $message"
      }
      if {![info exists constrained]} {
        constrain
        set constrained 1
      }
      lassign [check_annotation] routed_nets unannotated
      lappend notes "$label RC: $routed_nets routed nets annotated, $unannotated drivers of unwired nets without parasitics"
    }
  }

  set wns [worst_slack -max]
  set tns [total_negative_slack -max]
  foreach {name value} [list WNS $wns TNS $tns] {
    if {[catch {expr {abs($value) < 1e6}} finite] || !$finite} {
      error "$label RC gives a $name of '$value' ps"
    }
  }
  set failing [sta::endpoint_violation_count max]
  set scale_text "-"
  if {$parasitics eq "placement"} {
    set scale_text [format %.4f $scale]
  }
  lappend summary [format "%-9s %10.1f %12.1f %8d %9d %s" $label $wns $tns $failing [sta::endpoint_count] $scale_text]
  lappend notes [format "%s RC took %d s" $label [expr {[clock seconds] - $start}]]
  lappend endpoints "" "worst endpoints, $label RC" [format "%8s  %-60s %s" slack_ps endpoint startpoint]
  set worst {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 10 -endpoint_path_count 1] {
    lappend worst [list [get_property $path_end slack] [get_full_name [get_property $path_end endpoint]] \
      [get_full_name [get_property $path_end startpoint]]]
  }
  foreach item [lrange [lsort -real -index 0 $worst] 0 9] {
    lappend endpoints [format "%8.1f  %-60s %s" {*}$item]
  }
}

set lines [concat $summary "" $notes $endpoints]
write_summary $::env(WHATIF_REPORT) $lines
puts [join $lines "\n"]
