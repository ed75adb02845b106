# Walpole-ARQ fourth ECO round on the routed database
#
# The third round's route is timed on its own extraction with the
# constraints read afresh, so that the port budgets count from the register
# that sign-off will find, and only data paths change: long wires, then
# setup and hold repairs timed as in the third round, on the extraction with
# the changed nets' placement estimates merged in. The clock is not touched.
source flow/common.tcl

read_corner_libraries
read_db $::env(ECO3_ROUTE_DIR)/$design.odb
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_parasitic_model
apply_dont_use
set out_dir $::env(ECO4_DIR)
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

estimate_parasitics -placement
read_spef -corner slow $::env(ECO4_EXTRACT_DIR)/$design.spef
read_spef -corner fast $::env(ECO4_EXTRACT_DIR)/$design.spef
puts "before the fourth ECO round"
report_tns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -violators > $out_dir/electrical_before.txt

global_route -start_incremental

proc reread_extraction {{corners {slow fast}}} {
  global block nets_before out_dir design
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
  write_summary $out_dir/changed_nets.txt $changed
  estimate_parasitics -placement -spef_file $out_dir/estimate.spef
  foreach corner $corners {
    puts [exec python3 flow/spef_merge.py --extracted $::env(ECO4_EXTRACT_DIR)/$design.spef \
      --estimate $out_dir/estimate_$corner.spef --nets $out_dir/changed_nets.txt \
      --out $out_dir/merged_$corner.spef]
    read_spef -corner $corner $out_dir/merged_$corner.spef
  }
  sta::worst_slack_cmd max
  puts "ECO4: [llength $changed] changed nets estimated from placement, corners $corners"
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}
proc center_um {inst} {
  set box [$inst getBBox]
  return [list [expr {[dbu_um [expr {[$box xMin] + [$box xMax]}]] / 2}] \
    [expr {[dbu_um [expr {[$box yMin] + [$box yMax]}]] / 2}]]
}
proc center_um {inst} {
  set box [$inst getBBox]
  return [list [expr {[dbu_um [expr {[$box xMin] + [$box xMax]}]] / 2}] \
    [expr {[dbu_um [expr {[$box yMin] + [$box yMax]}]] / 2}]]
}

# ---------------------------------------------------------------------------
# 1. Long wires, as in the third round

set slew_limit [expr {$::env(ECO4_SLEW_LIMIT_PS) * 1e-12}]
set slew_fraction [expr {$::env(ECO4_WIRE_SLEW_PCT) / 100.0}]
set wire_master [[ord::get_db] findMaster $::env(ECO4_WIRE_BUFFER)]
set split_nets [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  set driver [driver_of $net]
  if {$driver eq "" || [llength [$net getBTerms]]} {
    continue
  }
  set over {}
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver} {
      continue
    }
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew * 1e-12 > $slew_fraction * $slew_limit} {
      lappend over $iterm
    }
  }
  if {[llength $over]} {
    dict set split_nets [$net getName] $over
  }
}
set wires_split 0
dict for {name over} $split_nets {
  set net [$block findNet $name]
  set driver [driver_of $net]
  lassign [center_um [$driver getInst]] dx dy
  set xs {}
  set ys {}
  foreach iterm $over {
    lassign [center_um [$iterm getInst]] x y
    lappend xs $x
    lappend ys $y
  }
  set cx [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set cy [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set buffer_name eco4_wire_$wires_split
  set buffer [odb::dbInst_create $block $wire_master $buffer_name]
  set out [odb::dbNet_create $block ${buffer_name}_net]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $out
  foreach iterm $over {
    $iterm disconnect
    $iterm connect $out
  }
  $buffer setLocation [um [expr {($dx + $cx) / 2}]] [um [expr {($dy + $cy) / 2}]]
  $buffer setPlacementStatus PLACED
  incr wires_split
}
reread_extraction
puts "ECO4: $wires_split wires split by a buffer"
report_check_types -max_slew -max_capacitance -violators > $out_dir/electrical_split.txt

# ---------------------------------------------------------------------------
# 2. Repairs, with the test controls free as in the earlier rounds, each
# followed by the merged parasitics

set_test_controls free
set_false_path -from [get_ports {rst_n presetn}] -to [all_outputs]
repair_design -slew_margin $::env(ECO_SLEW_MARGIN_PCT) -cap_margin $::env(ECO_SLEW_MARGIN_PCT)
reread_extraction
for {set round 1} {$round <= $::env(ECO4_SETUP_ROUNDS)} {incr round} {
  if {[worst_slack -max] >= $::env(ECO4_SETUP_MARGIN_PS)} {
    break
  }
  repair_timing -setup -setup_margin $::env(ECO4_SETUP_MARGIN_PS) -repair_tns 100 \
    -max_passes $::env(ECO_REPAIR_PASSES) -skip_buffer_removal
  reread_extraction
  puts [format "ECO4: setup repair %d leaves %.1f ps on the merged parasitics" $round [worst_slack -max]]
}

# ports' minimum delays with room for sign-off's reference register, as in
# the third round
set hold_inputs {}
set hold_outputs {}
foreach port [all_inputs] {
  if {[regexp {^(host_|line_|fade_)|^scan_in\[([0-9]|1[0-4])\]$} [get_full_name $port]]} {
    lappend hold_inputs $port
  }
}
foreach port [all_outputs] {
  if {[regexp {^(host_|line_|fade_)|^scan_out\[([0-9]|1[0-4])\]$} [get_full_name $port]]} {
    lappend hold_outputs $port
  }
}
set extra $::env(ECO4_PORT_HOLD_EXTRA_PS)
foreach key [array names ::clock_arrival::chosen clk,*] {
  set reference $::clock_arrival::chosen($key)
  puts "ECO4: the port budgets count from [sta::get_full_name $reference]"
  set_input_delay -clock clk -reference_pin $reference -min [expr {-$extra}] $hold_inputs
  set_output_delay -clock clk -reference_pin $reference -min $extra $hold_outputs
}
for {set pass 1} {$pass <= 2} {incr pass} {
  set_test_controls free
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS)
  set_test_controls func
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS)
  reread_extraction
  puts [format "ECO4: hold pass %d leaves %.1f ps on the merged parasitics" $pass [worst_slack -min]]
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
  if {[llength $misses] > $::env(ECO4_HOLD_BUFFERS_MAX)} {
    error "[llength $misses] hold misses left in $mode, more than this step mends"
  }
  foreach pin $misses {
    set slack [get_property $pin slack_min]
    if {$slack >= 0} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    set inst [$iterm getInst]
    set name eco4_hold_$hold_buffers
    set buffer [odb::dbInst_create $block $delay_master $name]
    set buffer_net [odb::dbNet_create $block ${name}_net]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $buffer_net
    $iterm disconnect
    $iterm connect $buffer_net
    $buffer setLocation {*}[$inst getLocation]
    $buffer setPlacementStatus PLACED
    puts [format "ECO4: delay buffer at %s, %.1f ps of hold" [get_full_name $pin] $slack]
    incr hold_buffers
  }
}
set_test_controls func
if {$hold_buffers} {
  reread_extraction
}
puts "after the repairs, on the merged parasitics"
report_tns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -violators > $out_dir/electrical_after.txt

# Only new and resized cells move.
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

global_route -end_incremental -allow_congestion -congestion_report_file $out_dir/congestion.rpt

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
puts "ECO4: $touched_cells cells new, resized or moved, [dict size $touched] nets to route again"

write_summary $out_dir/eco.txt [list "wires_split $wires_split" "hold_delay_buffers $hold_buffers" \
  "cells_touched $touched_cells" "nets_touched [dict size $touched]"]
write_stage_summary $out_dir/summary.txt
write_db $out_dir/${design}_repaired.odb
