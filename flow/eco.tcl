# Walpole-ARQ timing and electrical ECO on the routed database
#
# Detailed routing leaves the slew, capacitance and hold misses that only
# routed wires show (route-01: 1,065 slew pins and 1,338 hold endpoints at
# sign-off, after repairs that had seen placement and global-route wires
# only). This stage times the routed database before fill with its extracted
# SPEF, repairs it, legalizes only the new and resized cells, updates the
# global routes of the nets it touched and routes the block again in detail.
# Nets that a repair changes are estimated from placement until they are
# routed; with global-route estimates each hold buffer rerouted its net, and
# hold repair on route-01 had not finished in 16 minutes.
source flow/common.tcl

read_corner_libraries
read_db $::env(DRT_DIR)/${design}_routed.odb
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_parasitic_model
apply_dont_use
set out_dir $::env(ECO_DIR)
set block [ord::get_db_block]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Each net's pins and each cell's master and place, to find what the repairs
# touch.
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

# The first estimate loads the global routes that the database keeps, which
# the incremental routing below starts from. The second makes placement the
# estimate for changed nets, and the SPEF then times every routed net.
estimate_parasitics -global_routing
estimate_parasitics -placement
read_spef -corner slow $out_dir/${design}_routed.spef
read_spef -corner fast $out_dir/${design}_routed.spef
puts "before the ECO"
report_tns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -violators > $out_dir/electrical_before.txt

global_route -start_incremental

# Sign-off wants a buffer between each switching port and the logic, and the
# flow's repairs had left 28 ports of route-01 straight on logic (the APB
# address, the resets, some scan ports).
set cells_before_ports [llength [$block getInsts]]
buffer_ports -buffer_cell $::env(ECO_PORT_BUFFER)
set port_buffers [expr {[llength [$block getInsts]] - $cells_before_ports}]
puts "ECO: $port_buffers port buffers"

# Slew and capacitance, then setup, with the test controls free. Free, the
# setup repair also sees the shift mode's reset bypass, whose paths from the
# reset ports keep the 943 ps bound; route-01 missed it by 134 ps there,
# since every earlier repair held the controls at 0.
set_test_controls free
# Free, the reset bypass also reaches the valid and ready outputs, which the
# functional constraints bound at 943 ps from the reset ports. Only shift mode
# has those paths, and it gives them the ports' own budget, so the repairs
# here leave them out.
set_false_path -from [get_ports {rst_n presetn}] -to [all_outputs]
repair_design -slew_margin $::env(ECO_SLEW_MARGIN_PCT) -cap_margin $::env(ECO_SLEW_MARGIN_PCT)

# No buffer removal on the routed database: on route-01 a setup repair that
# removed eight buffers left the worst path at -249 ps, from -83 ps.
repair_timing -setup -setup_margin 0 -repair_tns 100 -max_passes $::env(ECO_REPAIR_PASSES) \
  -skip_buffer_removal

# hold, free and then in functional mode, as after the tree
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS)
set_test_controls func
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS)

# Only new and resized cells move: the others are locked around the
# legalization and placed again after it.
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

# nets that the ECO touched
set touched_cells 0
set touched {}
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
puts "ECO: $touched_cells cells new, resized or moved, [dict size $touched] nets touched"

# Every signal net loses its wires and is routed again from its guides. On
# route-01 a detailed route that kept the other nets' wires stopped with
# DRT-1231, a pin without access point, on a net that the ECO had not touched.
set rerouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}

detailed_route -output_drc $out_dir/route_drc.rpt -or_seed 1 -drc_report_iter_step 5 -verbose 1 \
  -droute_end_iter $::env(DRT_END_ITERATION)
write_db $out_dir/${design}_routed.odb

filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

estimate_parasitics -global_routing
puts "after the ECO, on global-route estimates"
report_checks -path_delay max -group_path_count 5 -corner slow -format full_clock_expanded \
  -fields {fanout cap slew} -digits 1 > $out_dir/timing.txt
report_checks -path_delay min -group_path_count 5 -corner fast -format full_clock_expanded \
  -digits 1 >> $out_dir/timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $out_dir/timing.txt
write_summary $out_dir/eco.txt [list "port_buffers $port_buffers" "cells_touched $touched_cells" \
  "nets_touched [dict size $touched]" "wires_destroyed $rerouted"]
write_stage_summary $out_dir/summary.txt

# The database and DEF are written before any extraction, which would drop
# the router's patches.
write_db $out_dir/$design.odb
write_def $out_dir/$design.def
