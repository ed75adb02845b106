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

read_libraries
read_db $::env(WHATIF_ODB)
if {$::env(WHATIF_CLOCK_TREE)} {
  set ::clock_tree_built 1
}
read_constraints $::env(SDC_FILE)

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
lappend summary [format "%-9s %10s %12s %10s %s" rc wns_ps tns_ps failing signal_wire_scale]
set endpoints {}
set labels [expr {[info exists ::env(WHATIF_RUNS)] ? $::env(WHATIF_RUNS) : "platform updated"}]
foreach {label rc_file rules scale} $runs {
  if {[lsearch -exact $labels $label] < 0} {
    continue
  }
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
      extract_parasitics -ext_model_file $rules
    }
  }

  set wns [worst_slack -max]
  set tns [total_negative_slack -max]
  set failing [sta::endpoint_violation_count max]
  set scale_text "-"
  if {$parasitics eq "placement"} {
    set scale_text [format %.4f $scale]
  }
  lappend summary [format "%-9s %10.1f %12.1f %10d %s" $label $wns $tns $failing $scale_text]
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

write_summary $::env(WHATIF_REPORT) [concat $summary $endpoints]
puts [join [concat $summary $endpoints] "\n"]
