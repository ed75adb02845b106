# Walpole-ARQ second ECO round on the routed database
#
# The first round repaired on the extraction of the first route, legalized
# and routed the whole block again, and its own estimate (-21 ps of setup)
# and sign-off (-71 ps) then parted (route-02). This round starts from that
# round's routed database, timed on its own extraction, so that it repairs
# what routing really left: the setup and hold misses, the slew and
# capacitance misses, the port registers that the clock tree reaches late,
# and the clock pins whose slew the routed wires raised.
#
# Clock edits come first, since they move the setup and hold of the
# registers they touch, and the repairs that follow see the new arrivals.
# Every net that an edit or a repair changes is estimated from placement
# until it is routed; the other nets keep their extracted parasitics.
source flow/common.tcl

read_corner_libraries
read_db $::env(ECO_DIR)/${design}_routed.odb
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_parasitic_model
apply_dont_use
set out_dir $::env(ECO2_DIR)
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

estimate_parasitics -global_routing
estimate_parasitics -placement
read_spef -corner slow $out_dir/${design}_routed.spef
read_spef -corner fast $out_dir/${design}_routed.spef
puts "before the second ECO round"
report_tns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -violators > $out_dir/electrical_before.txt

global_route -start_incremental

# ---------------------------------------------------------------------------
# Clock arrivals at the port registers and clock pin slew
#
# Sign-off holds every register that a host, line or fade port reaches
# through logic within 47 ps of the clock's mean arrival at SS, and the slew
# at every clock pin to 60 ps at TT. The arrivals come from the same helper
# that the constraints use for the port budgets.

set skew_limit [expr {$::env(ECO2_PORT_SKEW_PS) * 1e-12}]
set slew_limit $::env(ECO2_CLOCK_SLEW_PS)
set leaf_radius $::env(ECO2_LEAF_RADIUS_UM)
set leaf_fanout $::env(ECO2_LEAF_FANOUT)

proc slow_arrival {pin} {
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $arrivals clk slow]} {
    return ""
  }
  return [dict get $arrivals clk slow]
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
# The buffers between a clock net and the nearest clock gate or the clock
# port, nearest first. The register clock nets below one gate may swap
# registers; no register may leave its gate.
proc buffer_chain {net} {
  set chain {}
  while {1} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return [list $chain port]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![string match BUF* $master]} {
      return [list $chain [$inst getName]]
    }
    lappend chain $inst
    set net [[$inst findITerm A] getNet]
  }
}
proc gate_of {net} {
  global gate_cache
  set name [$net getName]
  if {![info exists gate_cache($name)]} {
    set gate_cache($name) [lindex [buffer_chain $net] 1]
  }
  return $gate_cache($name)
}
# Nets that the clock edits change are estimated from placement, as the
# repairs' nets are; the names are kept so that the estimates can be made
# again after the extraction is read once more.
set edited_nets [dict create]
proc clock_nets_estimated {nets} {
  global edited_nets
  # The timing graph first learns that new nets carry the clock, so that
  # they get the clock's wire model.
  sta::worst_slack_cmd max
  foreach net $nets {
    dict set edited_nets [$net getName] 1
    est::estimate_parasitic_net [sta::find_net [$net getName]]
  }
  # arrivals are read from the timing graph, which this brings up to date
  sta::worst_slack_cmd max
}
proc move_clock_pin {iterm net} {
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  clock_nets_estimated [list $old $net]
}

lassign [::clock_arrival::measure clk] clock_name clock_pins clock_means
set mean [dict get $clock_means slow]

# port registers: the registers that the budgeted ports reach through logic
set budget_inputs {}
foreach port [all_inputs] {
  if {[regexp {^(host_|line_|fade_)} [get_full_name $port]]} {
    lappend budget_inputs $port
  }
}
set budget_outputs {}
foreach port [all_outputs] {
  if {[regexp {^(host_|line_|fade_)} [get_full_name $port]]} {
    lappend budget_outputs $port
  }
}
set port_registers [dict create]
foreach pin [concat [get_fanout -from $budget_inputs -endpoints_only -flat] \
    [get_fanin -to $budget_outputs -startpoints_only -flat]] {
  if {[regexp {^(.*)/[A-Z]+$} [get_full_name $pin] -> name]} {
    dict set port_registers $name 1
  }
}

# register clock nets: each with its registers' mean arrival
proc leaf_nets {} {
  global clock_pins
  set leaves [dict create]
  dict for {pin corners} $clock_pins {
    set iterm [sta::sta_to_db_pin $pin]
    set arrival [slow_arrival $pin]
    if {$arrival ne ""} {
      dict lappend leaves [[$iterm getNet] getName] $arrival
    }
  }
  return $leaves
}
proc port_skew_misses {} {
  global clock_pins port_registers mean skew_limit
  set misses {}
  dict for {pin corners} $clock_pins {
    set name [sta::get_full_name $pin]
    regexp {^(.*)/[A-Z]+$} $name -> inst
    if {![dict exists $port_registers $inst]} {
      continue
    }
    set arrival [slow_arrival $pin]
    if {$arrival ne "" && abs($arrival - $mean) > $skew_limit} {
      lappend misses [list $pin [expr {$arrival - $mean}]]
    }
  }
  return $misses
}
proc clock_slew_misses {} {
  global clock_pins slew_limit
  set misses {}
  dict for {pin corners} $clock_pins {
    if {[get_property $pin slew_max] > $slew_limit} {
      lappend misses $pin
    }
  }
  return $misses
}

# A register moves to another register clock net below the same gate,
# within the radius, with room for it, whose registers arrive nearest the
# wanted time; only if that net is within the tolerance of it.
proc move_to_leaf {pin target tolerance leaves} {
  global block leaf_radius leaf_fanout
  set iterm [sta::sta_to_db_pin $pin]
  set inst [$iterm getInst]
  set own [$iterm getNet]
  set gate [gate_of $own]
  lassign [center_um $inst] x y
  set best ""
  set best_off $tolerance
  dict for {name arrivals} $leaves {
    set net [$block findNet $name]
    if {$net eq $own || [gate_of $net] ne $gate} {
      continue
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      continue
    }
    lassign [center_um [$driver getInst]] dx dy
    if {abs($dx - $x) + abs($dy - $y) > $leaf_radius} {
      continue
    }
    if {[llength [$net getITerms]] > $leaf_fanout} {
      continue
    }
    set average [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set off [expr {abs($average - $target)}]
    if {$off < $best_off} {
      set best $net
      set best_off $off
    }
  }
  if {$best eq ""} {
    return 0
  }
  move_clock_pin $iterm $best
  return 1
}

set skew_before [llength [port_skew_misses]]
set slew_before [llength [clock_slew_misses]]
puts "ECO2: $skew_before port registers over [expr {$skew_limit * 1e12}] ps from the mean,\
  $slew_before clock pins over $slew_limit ps"

# 1. clock pins over the slew limit: to a nearby leaf that arrives within the
# port bound of their own arrival, or else behind a buffer of their own beside
# their driver, which leaves the long wire to a strong driver and takes it
# off the driver's net; the repairs below take up the change
set slew_moves 0
set slew_buffers 0
set leaves [leaf_nets]
set buffer_master [[ord::get_db] findMaster $::env(ECO2_LEAF_BUFFER)]
foreach pin [clock_slew_misses] {
  set iterm [sta::sta_to_db_pin $pin]
  if {[dict exists $port_registers [[$iterm getInst] getName]]} {
    continue
  }
  if {[move_to_leaf $pin [slow_arrival $pin] $skew_limit $leaves]} {
    incr slew_moves
    continue
  }
  set net [$iterm getNet]
  set driver [driver_of $net]
  set buffer [odb::dbInst_create $block $buffer_master eco2_slew_clk_$slew_buffers]
  set out [odb::dbNet_create $block eco2_slew_clk_$slew_buffers]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $out
  $iterm disconnect
  $iterm connect $out
  $buffer setLocation {*}[[$driver getInst] getLocation]
  $buffer setPlacementStatus PLACED
  clock_nets_estimated [list $net $out]
  incr slew_buffers
}

# 2. port registers off the mean: to a nearby leaf near the mean
set leaf_moves 0
set leaves [leaf_nets]
foreach miss [port_skew_misses] {
  incr leaf_moves [move_to_leaf [lindex $miss 0] $mean 15e-12 $leaves]
}

# 3. port registers that no leaf near them serves: a leaf of their own,
# fed from the buffer chain above their present leaf at the point whose
# arrival brings them nearest the mean. A repeater midway carries the clock
# from that point, so that neither wire is long enough to break the clock
# slew. The other registers of the late leaves stay where they are, since
# moving the whole branch earlier takes their setup (route-02: -125 ps in a
# trial).
set new_leaves 0
set misses [port_skew_misses]
set groups [dict create]
foreach miss $misses {
  set pin [lindex $miss 0]
  dict lappend groups [[[sta::sta_to_db_pin $pin] getNet] getName] $pin
}
set repeater_master [[ord::get_db] findMaster $::env(ECO2_LEAF_REPEATER)]
dict for {leaf_name pins} $groups {
  set leaf [$block findNet $leaf_name]
  set iterms {}
  foreach pin $pins {
    lappend iterms [sta::sta_to_db_pin $pin]
  }
  lassign [buffer_chain $leaf] chain gate
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [center_um [$iterm getInst]] x y
    lappend xs $x
    lappend ys $y
  }
  set cx [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set cy [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set tag "eco2_port_clk_$new_leaves"
  set mid_net [odb::dbNet_create $block ${tag}_mid]
  set leaf_net [odb::dbNet_create $block $tag]
  set repeater [odb::dbInst_create $block $repeater_master ${tag}_repeater]
  set leaf_buffer [odb::dbInst_create $block $buffer_master ${tag}_leaf]
  set repeater_input [$repeater findITerm A]
  [$repeater findITerm Y] connect $mid_net
  [$leaf_buffer findITerm A] connect $mid_net
  [$leaf_buffer findITerm Y] connect $leaf_net
  $leaf_buffer setLocation [um $cx] [um $cy]
  $leaf_buffer setPlacementStatus PLACED
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $leaf_net
  }
  # each source: the input net of a buffer on the chain
  set best ""
  set best_off 1.0
  set source ""
  foreach inst $chain {
    set net [[$inst findITerm A] getNet]
    set driver [driver_of $net]
    if {$driver eq ""} {
      break
    }
    lassign [center_um [$driver getInst]] sx sy
    $repeater setLocation [um [expr {($sx + $cx) / 2}]] [um [expr {($sy + $cy) / 2}]]
    $repeater setPlacementStatus PLACED
    if {$source ne ""} {
      $repeater_input disconnect
      clock_nets_estimated [list $source]
    }
    $repeater_input connect $net
    set source $net
    clock_nets_estimated [list $net $mid_net $leaf_net $leaf]
    set off 0.0
    set latest -1.0
    foreach pin $pins {
      set arrival [slow_arrival $pin]
      set off [expr {max($off, abs($arrival - $mean))}]
      set latest [expr {max($latest, $arrival - $mean)}]
    }
    puts [format "ECO2: %s from %s, %.1f ps at most from the mean" $tag [$net getName] [expr {$off * 1e12}]]
    if {$off < $best_off} {
      set best $net
      set best_off $off
      set best_place [$repeater getLocation]
    }
    # higher up the chain they only come earlier
    if {$latest < -$skew_limit} {
      break
    }
  }
  $repeater_input disconnect
  $repeater_input connect $best
  $repeater setLocation {*}$best_place
  clock_nets_estimated [list $source $best $mid_net]
  puts [format "ECO2: %s: %d port registers of %s fed from %s, %.1f ps from the mean" \
    $tag [llength $iterms] $leaf_name [$best getName] [expr {$best_off * 1e12}]]
  incr new_leaves
}

# The trials above left estimates on every net of the chains that they
# tried. Every net is estimated again, and the extraction read once more
# without the nets whose pins have changed, which keep their estimates.
proc reread_extraction {} {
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
  puts [exec python3 flow/spef_drop_nets.py --spef $out_dir/${design}_routed.spef \
    --nets $out_dir/changed_nets.txt --out $out_dir/${design}_edited.spef]
  estimate_parasitics -placement
  read_spef -corner slow $out_dir/${design}_edited.spef
  read_spef -corner fast $out_dir/${design}_edited.spef
  sta::worst_slack_cmd max
  puts "ECO2: [llength $changed] changed nets estimated from placement"
}
reread_extraction

set skew_after [llength [port_skew_misses]]
set slew_after [llength [clock_slew_misses]]
puts "ECO2: $slew_moves clock pins and $leaf_moves port registers moved to other leaves,\
  $slew_buffers clock pins buffered, $new_leaves leaves added; $skew_after port registers and\
  $slew_after clock pins left over"

# ---------------------------------------------------------------------------
# Repairs, with the test controls free as in the first round. Setup is
# repaired to a margin, since the nets that change are timed on placement
# estimates until they are routed.
set_test_controls free
set_false_path -from [get_ports {rst_n presetn}] -to [all_outputs]
repair_design -slew_margin $::env(ECO_SLEW_MARGIN_PCT) -cap_margin $::env(ECO_SLEW_MARGIN_PCT)
# The resizer times the nets of every cell that it resizes on placement
# estimates, which read faster than their routed wires: in a first try of this
# round its repair reached -17 ps and the same netlist read -49 ps once the
# extraction of the unchanged nets was read again. So each repair is followed
# by that reading, and the repair runs again on what it shows.
for {set round 1} {$round <= $::env(ECO2_SETUP_ROUNDS)} {incr round} {
  repair_timing -setup -setup_margin $::env(ECO2_SETUP_MARGIN_PS) -repair_tns 100 \
    -max_passes $::env(ECO_REPAIR_PASSES) -skip_buffer_removal
  reread_extraction
  set wns [worst_slack -max]
  puts [format "ECO2: setup repair %d leaves %.1f ps on the extraction of unchanged nets" $round $wns]
  if {$wns >= 0} {
    break
  }
}

# 4. Useful skew for the setup misses that sizing left: a register whose own
# outgoing paths and whose hold have room gets its clock later by a chain of
# delay buffers beside it. Port registers keep their clock.
set delay_master [[ord::get_db] findMaster $::env(CTS_DELAY_BUF)]
set step [expr {$::env(ECO2_SKEW_STEP_PS) * 1e-12}]
set skewed 0
sta::worst_slack_cmd max
foreach pin [all_registers -data_pins] {
  if {[get_property $pin direction] ne "input"} {
    continue
  }
  set slack [get_property $pin slack_max]
  if {$slack eq "" || $slack >= 0} {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  set inst [$iterm getInst]
  if {[dict exists $port_registers [$inst getName]]} {
    continue
  }
  set clock [$inst findITerm CLK]
  set output [$inst findITerm QN]
  if {$clock eq "NULL" || $output eq "NULL" || [$clock getNet] eq "NULL"} {
    continue
  }
  set need [expr {(-$slack + $::env(ECO2_SETUP_MARGIN_PS)) * 1e-12}]
  set out_slack 1.0
  foreach out_pin [get_pins -of_objects [$pin instance] -filter "direction == output"] {
    set out_slack [expr {min($out_slack, [get_property $out_pin slack_max] * 1e-12)}]
  }
  set hold [expr {[get_property $pin slack_min] * 1e-12}]
  if {$out_slack < $need + 10e-12 || $hold < $need + 5e-12} {
    continue
  }
  set count [expr {int(ceil($need / $step))}]
  if {$count > $::env(ECO2_SKEW_MAX_BUFFERS)} {
    continue
  }
  set net [$clock getNet]
  set location [$inst getLocation]
  for {set i 0} {$i < $count} {incr i} {
    set name eco2_skew_${skewed}_$i
    set buffer [odb::dbInst_create $block $delay_master $name]
    set out [odb::dbNet_create $block $name]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
    set net $out
  }
  set old [$clock getNet]
  $clock disconnect
  $clock connect $net
  incr skewed
}
if {$skewed} {
  reread_extraction
}
puts "ECO2: $skewed registers clocked later for setup"
report_worst_slack -max -digits 1

repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS)
set_test_controls func
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS)
puts "after the repairs, on placement estimates for the changed nets"
report_tns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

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
puts "ECO2: $touched_cells cells new, resized or moved, [dict size $touched] nets touched"

# The routing of this round is a stage of its own (eco2_route.tcl), which
# starts from this database and its global routes.
write_summary $out_dir/eco.txt [list "clock_pins_moved_for_slew $slew_moves" \
  "clock_pins_buffered_for_slew $slew_buffers" "registers_clock_delayed $skewed" \
  "port_registers_moved $leaf_moves" "port_leaves_added $new_leaves" \
  "port_skew_misses_before $skew_before" "port_skew_misses_after $skew_after" \
  "clock_slew_misses_before $slew_before" "clock_slew_misses_after $slew_after" \
  "cells_touched $touched_cells" "nets_touched [dict size $touched]"]
write_stage_summary $out_dir/summary.txt
write_db $out_dir/${design}_repaired.odb
