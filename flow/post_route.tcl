# Walpole-ARQ repair of a routed database, one round
#
# The round times the routed block on its own extraction. Every net that the
# round changes is timed on its placement estimate merged into that
# extraction (flow/spef_merge.py), because a net estimated alone once a SPEF
# has been read keeps no parasitics at all. Those estimates, and the
# resizer's own, take the wire resistance and capacitance scaled by
# POST_ESTIMATE_R_SCALE and POST_ESTIMATE_C_SCALE, since such nets are routed
# around the wires that the round keeps. The clock tree is not touched.
# The round writes the repaired database and the nets to route again, or
# only clean.txt where nothing misses.
source flow/common.tcl

# seconds since the round began, in the log, to show where a round's time goes
set round_start [clock seconds]
proc elapsed {step} {
  puts [format "elapsed: %s at %d s" $step [expr {[clock seconds] - $::round_start}]]
}

read_corner_libraries
read_db $::env(ROUND_ODB)
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_parasitic_model
set scene [sta::cmd_scene]
set_wire_rc -signal \
  -resistance [sta::resistance_sta_ui [expr {[est::wire_signal_resistance $scene] * 1e-6 * $::env(POST_ESTIMATE_R_SCALE)}]] \
  -capacitance [sta::capacitance_sta_ui [expr {[est::wire_signal_capacitance $scene] * 1e-6 * $::env(POST_ESTIMATE_C_SCALE)}]]
puts [format "estimates of changed nets: %.4g ohm/um, %.4g fF/um" \
  [expr {[est::wire_signal_resistance $scene] * 1e-6}] [expr {[est::wire_signal_capacitance $scene] * 1e9}]]
apply_dont_use
set out_dir $::env(ROUND_DIR)
set prefix $::env(ROUND_PREFIX)
set block [ord::get_db_block]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc cell_state {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc pin_of {iterm} {
  return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc center_um {inst} {
  set box [$inst getBBox]
  return [list [expr {[dbu_um [expr {[$box xMin] + [$box xMax]}]] / 2}] \
    [expr {[dbu_um [expr {[$box yMin] + [$box yMax]}]] / 2}]]
}

# a buffer between a net and some of its loads
proc insert_buffer_at {net loads master name x y} {
  global block
  if {[$block findInst $name] ne "NULL"} {
    error "instance $name exists already: give the rounds another prefix"
  }
  set buffer [odb::dbInst_create $block $master $name]
  set out [odb::dbNet_create $block ${name}_net]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $out
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $out
  }
  $buffer setLocation [um $x] [um $y]
  $buffer setPlacementStatus PLACED
  return $buffer
}

elapsed "database and constraints read"
remove_fillers

set nets_before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  dict set nets_before [$net getName] [net_pins $net]
}
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [cell_state $inst]
}

# banned cells
# Each banned SLVT cell takes its LVT twin, or its RVT twin where the kit has
# no LVT one; the don't-use list does not apply, since it also holds the scan
# flops and clock gates that the design already has. A banned inverter (the
# smallest of its Vt) takes the smallest inverter of the same Vt that is
# neither banned nor on the don't-use list.
proc allowed {name banned} {
  if {[dict exists $banned $name]} {
    return 0
  }
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $name]} {
      return 0
    }
  }
  return 1
}

proc replacement_for {name banned} {
  set db [ord::get_db]
  if {![regexp {^([A-Z0-9]+?)(x[0-9p]\w*)_ASAP7_75t_([A-Z]+)$} $name -> function size vt]} {
    error "banned cell $name is not an ASAP7 cell name"
  }
  if {$vt eq "SL"} {
    foreach twin {L R} {
      set master [$db findMaster ${function}${size}_ASAP7_75t_$twin]
      if {$master ne "NULL" && ![dict exists $banned [$master getName]]} {
        return $master
      }
    }
  }
  set best "NULL"
  foreach lib [$db getLibs] {
    foreach master [$lib getMasters] {
      set candidate [$master getName]
      if {[regexp "^${function}x\\w*_ASAP7_75t_${vt}\$" $candidate] && [allowed $candidate $banned]
          && ($best eq "NULL" || [$master getWidth] < [$best getWidth])} {
        set best $master
      }
    }
  }
  if {$best eq "NULL"} {
    error "no allowed replacement for banned cell $name"
  }
  return $best
}

set banned_swapped 0
if {$::env(POST_BANNED_CELLS) ne ""} {
  set banned [dict create]
  set handle [open $::env(POST_BANNED_CELLS)]
  foreach line [split [read $handle] "\n"] {
    if {[string trim $line] ne ""} {
      dict set banned [string trim $line] 1
    }
  }
  close $handle
  if {![dict size $banned]} {
    error "$::env(POST_BANNED_CELLS) names no cell"
  }
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[dict exists $banned $name]} {
      set master [replacement_for $name $banned]
      if {![$inst swapMaster $master]} {
        error "[$inst getName]: $name could not be swapped for [$master getName]"
      }
      incr banned_swapped
    }
  }
  puts "$banned_swapped banned cells swapped"
}

# extraction, with the changed nets' estimates merged in
proc read_parasitics {} {
  global block nets_before out_dir
  set changed {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$net getName]
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]} {
      lappend changed $name
    }
  }
  if {![llength $changed]} {
    foreach corner {slow fast} {
      read_spef -corner $corner $::env(ROUND_SPEF)
    }
    elapsed "extraction read"
    return
  }
  write_summary $out_dir/changed_nets.txt $changed
  estimate_parasitics -placement -spef_file $out_dir/estimate.spef
  # Where both corners' estimates are the same bytes, so are their merged
  # files, and the first serves both.
  set merged ""
  foreach corner {slow fast} {
    if {$merged eq "" || [catch {exec cmp -s $out_dir/estimate_slow.spef $out_dir/estimate_$corner.spef}]} {
      puts [exec python3 flow/spef_merge.py --extracted $::env(ROUND_SPEF) \
        --estimate $out_dir/estimate_$corner.spef --nets $out_dir/changed_nets.txt \
        --out $out_dir/merged_$corner.spef]
      set merged $out_dir/merged_$corner.spef
    }
    read_spef -corner $corner $merged
  }
  sta::worst_slack_cmd max
  puts "[llength $changed] changed nets timed on their placement estimates"
  elapsed "[llength $changed] changed nets merged and timed"
}

# misses against sign-off's limits
proc slew_misses {limit_fraction} {
  global block
  set misses [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set driver [driver_of $net]
    if {$driver eq "" || [llength [$net getBTerms]]} {
      continue
    }
    set limit [expr {$limit_fraction * $::env(POST_SLEW_LIMIT_PS)}]
    set over {}
    foreach iterm [$net getITerms] {
      set slew [get_property [pin_of $iterm] slew_max]
      if {$slew ne "" && $slew > $limit} {
        lappend over $iterm
      }
    }
    if {[llength $over]} {
      dict set misses [$net getName] $over
    }
  }
  return $misses
}

proc figures {label} {
  global out_dir
  set_test_controls free
  set free_hold [worst_slack -min]
  set_test_controls func
  set lines [list \
    [format "%s setup_ps %.1f" $label [worst_slack -max -corner slow]] \
    [format "%s setup_tns_ps %.1f" $label [total_negative_slack -max -corner slow]] \
    [format "%s hold_ps %.1f" $label [worst_slack -min]] \
    [format "%s hold_free_controls_ps %.1f" $label $free_hold] \
    [format "%s slew_pins %d" $label [sta::max_slew_violation_count]] \
    [format "%s capacitance_pins %d" $label [sta::max_capacitance_violation_count]]]
  puts [join $lines "\n"]
  return $lines
}

# With the test controls free, the reset ports would reach the outputs
# through the scan path, which neither mode times.
set_false_path -from [get_ports {rst_n presetn}] -to [all_outputs]

estimate_parasitics -placement
read_parasitics
align_port_references
set report [figures before]
report_checks -path_delay max -group_path_count 20 -corner slow -format full_clock_expanded \
  -fields {fanout cap slew} -digits 1 > $out_dir/setup_before.txt
report_checks -path_delay min -group_path_count 20 -corner fast -format full_clock_expanded \
  -digits 1 > $out_dir/hold_before.txt
report_check_types -max_slew -max_capacitance -violators > $out_dir/electrical_before.txt

set clean [expr {$banned_swapped == 0 && [worst_slack -max -corner slow] >= $::env(POST_CLEAN_SETUP_PS)
  && [worst_slack -min] >= $::env(POST_CLEAN_HOLD_PS)
  && [lindex [lindex $report 3] 2] >= $::env(POST_CLEAN_HOLD_PS)
  && [lindex [lindex $report 4] 2] == 0 && [lindex [lindex $report 5] 2] == 0}]
if {$clean} {
  write_summary $out_dir/clean.txt $report
  puts "routed database meets the round's limits; nothing to repair"
  exit 0
}

global_route -start_incremental

# long wires
# A net whose loads see over POST_WIRE_SLEW_PCT of the slew limit gets a
# strong buffer right beside its driver for those loads. Splitting the wire
# halfway left the driver a long stub of its own (route-04: 372 ps at
# eco4_wire_10/A), and the resizer then timed that stub as a placement
# estimate that the route exceeded.
set wire_master [[ord::get_db] findMaster $::env(POST_WIRE_BUFFER)]
set wires_split 0
dict for {name over} [slew_misses [expr {$::env(POST_WIRE_SLEW_PCT) / 100.0}]] {
  set net [$block findNet $name]
  set driver [driver_of $net]
  set loads {}
  foreach iterm $over {
    if {$iterm ne $driver} {
      lappend loads $iterm
    }
  }
  if {![llength $loads]} {
    set loads [lsearch -all -inline -not -exact [$net getITerms] $driver]
  }
  lassign [center_um [$driver getInst]] x y
  insert_buffer_at $net $loads $wire_master ${prefix}_wire_[incr wires_split] $x $y
}
read_parasitics
puts "$wires_split wires buffered at their drivers"
elapsed "wires buffered"

# electrical and setup
# No buffer removal: on routed nets inside the incremental global route it
# stops with GRT-0703, and on route-01 a removal of eight buffers, timed
# without their nets' wires, took the worst path from -83 to -249 ps.
set_test_controls free
repair_design -slew_margin $::env(POST_SLEW_MARGIN_PCT) -cap_margin $::env(POST_SLEW_MARGIN_PCT)
elapsed "repair_design"
read_parasitics
set_test_controls func
for {set pass 1} {$pass <= $::env(POST_SETUP_ROUNDS)} {incr pass} {
  if {[worst_slack -max -corner slow] >= $::env(POST_SETUP_MARGIN_PS)} {
    break
  }
  repair_timing -setup -setup_margin $::env(POST_SETUP_MARGIN_PS) -repair_tns 100 \
    -max_passes $::env(POST_REPAIR_PASSES) -skip_buffer_removal
  read_parasitics
  puts [format "setup pass %d leaves %.1f ps" $pass [worst_slack -max -corner slow]]
  elapsed "setup pass $pass"
}

# surplus hold buffers
# A hold buffer on a path that misses setup comes out where the path's hold
# slack at its output covers the buffer's own delay at FF, taken as
# POST_HOLD_FAST_PCT of its delay at SS, with the hold margin to spare. Such
# buffers went in where an earlier repair counted the port budgets from
# another reference register than sign-off (route-04: ten of them ahead of
# u_rx_checker/beat_low_copy[84]). The hold repair below puts back what hold
# still needs.
set surplus {}
set fast_fraction [expr {$::env(POST_HOLD_FAST_PCT) / 100.0}]

# The hold buffers on each failing path with their delays at SS, all read
# before any hold slack, since a hold query leaves the setup paths stale.
set failing {}
foreach end [find_timing_paths -path_delay max -corner slow -group_path_count $::env(POST_SURPLUS_PATHS) \
    -endpoint_path_count 1 -slack_max 0] {
  set buffers {}
  set input_arrival ""
  foreach point [get_property $end points] {
    set name [get_full_name [get_property $point pin]]
    if {![regexp {^(.*/)?hold\d+/([AY])$} $name -> - pin_name]} {
      set input_arrival ""
    } elseif {$pin_name eq "A"} {
      set input_arrival [get_property $point arrival]
    } elseif {$input_arrival ne ""} {
      lappend buffers [list [file dirname $name] [expr {[get_property $point arrival] - $input_arrival}]]
      set input_arrival ""
    }
  }
  lappend failing $buffers
}
foreach buffers $failing {
  set spent 0.0
  foreach entry $buffers {
    lassign $entry name delay
    set inst [$block findInst $name]
    set out [[$inst findITerm Y] getNet]
    set delay [expr {$fast_fraction * $delay}]
    set hold [get_property [get_pins $name/Y] slack_min]
    if {[llength [$out getITerms]] == 2 && ![llength [$out getBTerms]] && [lsearch -exact $surplus $inst] < 0
        && $spent + $delay + $::env(POST_HOLD_MARGIN_PS) <= $hold} {
      lappend surplus $inst
      set spent [expr {$spent + $delay}]
    }
  }
}
foreach inst $surplus {
  set in [[$inst findITerm A] getNet]
  set out [[$inst findITerm Y] getNet]
  foreach iterm [$out getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $in
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out
}
if {[llength $surplus]} {
  read_parasitics
  repair_timing -setup -setup_margin $::env(POST_SETUP_MARGIN_PS) -repair_tns 100 \
    -max_passes $::env(POST_REPAIR_PASSES) -skip_buffer_removal
  read_parasitics
}
puts [format "%d surplus hold buffers removed, setup %.1f ps" [llength $surplus] [worst_slack -max -corner slow]]

# hold, shift paths too
for {set pass 1} {$pass <= 2} {incr pass} {
  set_test_controls free
  repair_timing -hold -hold_margin $::env(POST_HOLD_MARGIN_PS)
  set_test_controls func
  repair_timing -hold -hold_margin $::env(POST_HOLD_MARGIN_PS)
  read_parasitics
  puts [format "hold pass %d leaves %.1f ps" $pass [worst_slack -min]]
  elapsed "hold pass $pass"
}

# The hold repair judges its own buffers' nets without wires. An endpoint
# that still misses on the merged parasitics gets a delay buffer beside it.
set delay_master [[ord::get_db] findMaster $::env(CTS_DELAY_BUF)]
set hold_buffers 0
foreach mode {free func} {
  set_test_controls $mode
  sta::worst_slack_cmd min
  set misses {}
  foreach pin [all_registers -data_pins] {
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack < 0} {
      lappend misses $pin
    }
  }
  if {[llength $misses] > $::env(POST_HOLD_BUFFERS_MAX)} {
    error "[llength $misses] hold misses left with the test controls $mode, more than this step mends"
  }
  foreach pin $misses {
    set iterm [sta::sta_to_db_pin $pin]
    lassign [center_um [$iterm getInst]] x y
    insert_buffer_at [$iterm getNet] [list $iterm] $delay_master ${prefix}_hold_[incr hold_buffers] $x $y
  }
}
set_test_controls func
read_parasitics
lappend report {*}[figures after]
report_checks -path_delay max -group_path_count 20 -corner slow -format full_clock_expanded \
  -fields {fanout cap slew} -digits 1 > $out_dir/setup_after.txt
report_checks -path_delay min -group_path_count 20 -corner fast -format full_clock_expanded \
  -digits 1 > $out_dir/hold_after.txt
report_check_types -max_slew -max_capacitance -violators > $out_dir/electrical_after.txt

# legalization of new and resized cells only
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [cell_state $inst]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement -max_displacement {200 40}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
elapsed "detailed placement"

global_route -end_incremental -allow_congestion -congestion_report_file $out_dir/congestion.rpt

# nets to route again
set touched_cells 0
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [cell_state $inst]} {
    continue
  }
  incr touched_cells
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] 1
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]} {
    dict set touched $name 1
  }
}
write_summary $out_dir/touched_nets.txt [lsort [dict keys $touched]]
lappend report "banned_cells_swapped $banned_swapped" "wires_split $wires_split" "surplus_hold_buffers_removed [llength $surplus]" \
  "hold_delay_buffers $hold_buffers" \
  "cells_touched $touched_cells" "nets_touched [dict size $touched]"
write_summary $out_dir/repair.txt $report
write_stage_summary $out_dir/summary.txt
elapsed "incremental global route"
write_db $out_dir/${::design}_repaired.odb
elapsed "database written"
