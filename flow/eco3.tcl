# Walpole-ARQ third ECO round on the routed database
#
# The second round's database is timed on its own extraction, and only what
# sign-off of route-03 left is changed: the feed points of the three port
# register leaves that the second round added, the clock of the window
# tracker's gated branches whose registers miss setup and whose outgoing
# paths and hold have room, the long wires whose slew breaks the limit, the
# remaining setup misses and hold. The routing of this round keeps every
# wire that no edit touches (eco_route.tcl), so the nets that this script
# does not change keep the parasitics that it reads here.
source flow/common.tcl

read_corner_libraries
read_db $::env(NET_NAMES_DIR)/$design.odb
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_parasitic_model
apply_dont_use
set out_dir $::env(ECO3_DIR)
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

# Fill comes out so that new and resized cells find room; the routing stage
# puts it back.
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
read_spef -corner slow $::env(ECO3_EXTRACT_DIR)/$design.spef
read_spef -corner fast $::env(ECO3_EXTRACT_DIR)/$design.spef
puts "before the third ECO round"
report_tns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -violators > $out_dir/electrical_before.txt

global_route -start_incremental

# Nets whose pins change are estimated from placement until they are routed;
# every other net keeps its extraction. The timer holds one set of
# parasitics a corner, and a net estimated alone after the extraction has
# been read keeps none, so its wire reads as free: the second round's
# repairs and clock edits were judged that way. Here the placement estimate
# of every net is written out and merged into the extraction for the nets
# that changed, and the merged file is read in its place.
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
    puts [exec python3 flow/spef_merge.py --extracted $::env(ECO3_EXTRACT_DIR)/$design.spef \
      --estimate $out_dir/estimate_$corner.spef --nets $out_dir/changed_nets.txt \
      --out $out_dir/merged_$corner.spef]
    read_spef -corner $corner $out_dir/merged_$corner.spef
  }
  sta::worst_slack_cmd max
  puts "ECO3: [llength $changed] changed nets estimated from placement, corners $corners"
}

# ---------------------------------------------------------------------------
# Clock helpers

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
# the buffers between a clock net and the nearest clock gate or the port,
# nearest first
proc buffer_chain {net} {
  set chain {}
  while {1} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return [list $chain port]
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return [list $chain [$inst getName]]
    }
    lappend chain $inst
    set net [[$inst findITerm A] getNet]
  }
}
lassign [::clock_arrival::measure clk] clock_name clock_pins clock_means
set mean [dict get $clock_means slow]
set skew_limit [expr {$::env(ECO3_PORT_SKEW_PS) * 1e-12}]

set budget_ports {}
foreach port [concat [all_inputs] [all_outputs]] {
  if {[regexp {^(host_|line_|fade_)} [get_full_name $port]]} {
    lappend budget_ports $port
  }
}
# port registers: the registers that the budgeted ports reach through logic
set port_registers [dict create]
set budget_inputs {}
set budget_outputs {}
foreach port $budget_ports {
  if {[get_property $port direction] eq "input"} {
    lappend budget_inputs $port
  } else {
    lappend budget_outputs $port
  }
}
foreach pin [concat [get_fanout -from $budget_inputs -endpoints_only -flat] \
    [get_fanin -to $budget_outputs -startpoints_only -flat]] {
  if {[regexp {^(.*)/[A-Z]+$} [get_full_name $pin] -> name]} {
    dict set port_registers $name 1
  }
}

proc port_skew_misses {} {
  global clock_pins port_registers mean skew_limit
  set misses {}
  dict for {pin corners} $clock_pins {
    regexp {^(.*)/[A-Z]+$} [sta::get_full_name $pin] -> inst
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

# ---------------------------------------------------------------------------
# 1. Port register leaves
#
# The second round fed each late group of port registers from a repeater
# and a leaf buffer of its own. It judged the feed points with the new nets
# unannotated, since a net estimated alone after the extraction has been
# read keeps no parasitics, and routed they came 40 to 60 ps later than it
# had found. Those wires are now extracted, and only the repeater's input
# moves: up the buffer chain above it, through as many delay buffers beside
# the repeater as bring the registers nearest the mean. Each try is timed
# with the extraction read again, the changed nets estimated from placement.

set skew_before [llength [port_skew_misses]]
set late_leaves [dict create]
foreach miss [port_skew_misses] {
  set pin [lindex $miss 0]
  set leaf [[sta::sta_to_db_pin $pin] getNet]
  dict lappend late_leaves [$leaf getName] $pin
}
set delay_master [[ord::get_db] findMaster $::env(CTS_DELAY_BUF)]
set step [expr {$::env(ECO3_DELAY_STEP_PS) * 1e-12}]

# the repeater's input from a net through a number of delay buffers
proc feed_repeater {repeater tag net count} {
  global block delay_master
  set input [$repeater findITerm A]
  $input disconnect
  set index 0
  while {[set buffer [$block findInst ${tag}_$index]] ne "NULL"} {
    set buffer_net [$block findNet ${tag}_${index}_net]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $buffer_net
    incr index
  }
  set feed $net
  for {set index 0} {$index < $count} {incr index} {
    set buffer [odb::dbInst_create $block $delay_master ${tag}_$index]
    set buffer_net [odb::dbNet_create $block ${tag}_${index}_net]
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $buffer_net
    $buffer setLocation {*}[$repeater getLocation]
    $buffer setPlacementStatus PLACED
    set feed $buffer_net
  }
  $input connect $feed
}
# latest and earliest arrival against the mean
proc leaf_offsets {pins} {
  global mean
  set latest -1.0
  set earliest 1.0
  foreach pin $pins {
    set offset [expr {[slow_arrival $pin] - $mean}]
    set latest [expr {max($latest, $offset)}]
    set earliest [expr {min($earliest, $offset)}]
  }
  return [list $latest $earliest]
}

set leaf_list {}
dict for {leaf_name pins} $late_leaves {
  set leaf [$block findNet $leaf_name]
  set leaf_buffer [[driver_of $leaf] getInst]
  set repeater [[driver_of [[$leaf_buffer findITerm A] getNet]] getInst]
  if {![string match eco2_port_clk_* [$repeater getName]]} {
    puts "ECO3: [llength $pins] port registers on $leaf_name, which no repeater of the second round feeds"
    continue
  }
  set source [[$repeater findITerm A] getNet]
  set candidates [list $source]
  foreach inst [lindex [buffer_chain $source] 0] {
    set net [[$inst findITerm A] getNet]
    if {[driver_of $net] eq ""} {
      break
    }
    lappend candidates $net
  }
  # repeater, tag, registers, candidate sources, level, count, best
  lappend leaf_list [dict create repeater $repeater tag eco3_feed_[llength $leaf_list] pins $pins \
    candidates $candidates level [expr {min(1, [llength $candidates] - 1)}] count 0 \
    best {} best_off 1.0 done 0]
}

set leaves_moved [llength $leaf_list]
set feed_buffers 0
for {set try 1} {$try <= $::env(ECO3_FEED_TRIES) && [llength $leaf_list]} {incr try} {
  foreach leaf $leaf_list {
    dict with leaf {
      feed_repeater $repeater $tag [lindex $candidates $level] $count
    }
  }
  reread_extraction slow
  set pending 0
  set updated {}
  foreach leaf $leaf_list {
    dict with leaf {
      lassign [leaf_offsets $pins] latest earliest
      set off [expr {max(abs($latest), abs($earliest))}]
      set center [expr {($latest + $earliest) / 2}]
      puts [format "ECO3: try %d, %s from %s through %d delay buffers: %.1f to %.1f ps from the mean" \
        $try [$repeater getName] [[lindex $candidates $level] getName] $count \
        [expr {$earliest * 1e12}] [expr {$latest * 1e12}]]
      if {$off < $best_off} {
        set best [list $level $count]
        set best_off $off
      }
      if {$done} {
      } elseif {$center > $step / 2} {
        if {$count > 0} {
          set count [expr {max(0, $count - int(ceil($center / $step)))}]
        } elseif {$level < [llength $candidates] - 1} {
          incr level
        } else {
          set done 1
        }
      } elseif {$center < -$step / 2 && $count < $::env(ECO3_SKEW_MAX_BUFFERS)} {
        set count [expr {min($::env(ECO3_SKEW_MAX_BUFFERS), $count + int(round(-$center / $step)))}]
      } else {
        set done 1
      }
      if {[list $level $count] eq $best} {
        set done 1
      }
      if {!$done} {
        incr pending
      }
    }
    lappend updated $leaf
  }
  set leaf_list $updated
  if {!$pending} {
    break
  }
}
foreach leaf $leaf_list {
  dict with leaf {
    lassign $best level count
    feed_repeater $repeater $tag [lindex $candidates $level] $count
    incr feed_buffers $count
    puts [format "ECO3: %s fed from %s through %d delay buffers, %d port registers within %.1f ps of the mean" \
      [$repeater getName] [[lindex $candidates $level] getName] $count [llength $pins] \
      [expr {$best_off * 1e12}]]
  }
}
reread_extraction
set skew_after [llength [port_skew_misses]]
puts "ECO3: port registers over [expr {$skew_limit * 1e12}] ps from the mean: $skew_before before, $skew_after after"

# ---------------------------------------------------------------------------
# 2. Useful skew at clock gates
#
# Route-03 missed setup mostly at the window tracker's aligned registers,
# whose gated branches arrive about 60 ps before the registers that launch
# into them, while their own outgoing paths have over 340 ps to spare. Each
# gate whose registers miss setup gets delay buffers between its output and
# its tree, as many as its registers' setup wants with a margin, and never
# so many that their outgoing paths or the hold of their data inputs lose
# the margin. The scan inputs' hold is left to the hold repair below, since
# a delay buffer there costs no functional path. No gate that clocks a port
# register is delayed.

set margin [expr {$::env(ECO3_SETUP_MARGIN_PS) * 1e-12}]
set hold_margin [expr {$::env(ECO3_SKEW_HOLD_MARGIN_PS) * 1e-12}]
set fast_step [expr {$::env(ECO3_DELAY_STEP_FAST_PS) * 1e-12}]

proc ps {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}
# registers below each clock gate
set gate_registers [dict create]
dict for {pin corners} $clock_pins {
  set iterm [sta::sta_to_db_pin $pin]
  set gate [lindex [buffer_chain [$iterm getNet]] 1]
  if {$gate ne "port"} {
    dict lappend gate_registers $gate [$iterm getInst]
  }
}
proc register_slacks {insts} {
  set setup 1.0
  set out 1.0
  set hold 1.0
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set name [[$iterm getMTerm] getName]
      if {[$iterm getNet] eq "NULL" || $name ni {D QN Q}} {
        continue
      }
      set pin [sta::find_pin "[$inst getName]/$name"]
      set max [get_property $pin slack_max]
      set min [get_property $pin slack_min]
      if {$name eq "D"} {
        if {$max ne ""} {
          set setup [expr {min($setup, $max * 1e-12)}]
        }
        if {$min ne ""} {
          set hold [expr {min($hold, $min * 1e-12)}]
        }
      } elseif {$max ne ""} {
        set out [expr {min($out, $max * 1e-12)}]
      }
    }
  }
  return [list $setup $out $hold]
}
# the delay buffers between a gate and its tree
proc gate_delay {gate_name count} {
  global block delay_master
  set gate [$block findInst $gate_name]
  set gated_clock [$gate findITerm GCLK]
  set tag eco3_skew_[string map {/ _ . _ [ _ ] _} $gate_name]
  set tree_net [$gated_clock getNet]
  set index 0
  while {[set buffer [$block findInst ${tag}_$index]] ne "NULL"} {
    if {$index == 0} {
      set tree_net [[$buffer findITerm Y] getNet]
    }
    incr index
  }
  $gated_clock disconnect
  for {set index 0} {[set buffer [$block findInst ${tag}_$index]] ne "NULL"} {incr index} {
    set buffer_net [$block findNet ${tag}_${index}_net]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $buffer_net
  }
  set output $tree_net
  for {set index 0} {$index < $count} {incr index} {
    set buffer [odb::dbInst_create $block $delay_master ${tag}_$index]
    set buffer_net [odb::dbNet_create $block ${tag}_${index}_net]
    [$buffer findITerm Y] connect $output
    [$buffer findITerm A] connect $buffer_net
    $buffer setLocation {*}[$gate getLocation]
    $buffer setPlacementStatus PLACED
    set output $buffer_net
  }
  $gated_clock connect $output
}

# The constraints count the port budgets from the register that arrived
# nearest the mean when they were read. A gate above it keeps its clock, or
# every port's budget would move with the delay; on a first try of this round
# the budgets moved by about 30 ps, and the hold repair missed ten input
# paths that sign-off then saw.
set reference_gates {}
foreach key [array names ::clock_arrival::chosen clk,*] {
  set iterm [sta::sta_to_db_pin $::clock_arrival::chosen($key)]
  lappend reference_gates [lindex [buffer_chain [$iterm getNet]] 1]
  puts "ECO3: the port budgets count from [[$iterm getInst] getName]"
}

set skew_gates [dict create]
dict for {gate_name insts} $gate_registers {
  if {$gate_name in $reference_gates} {
    continue
  }
  set has_port 0
  foreach inst $insts {
    if {[dict exists $port_registers [$inst getName]]} {
      set has_port 1
    }
  }
  set gate [$block findInst $gate_name]
  if {$has_port || [$gate findITerm GCLK] eq "NULL"} {
    continue
  }
  lassign [register_slacks $insts] setup out hold
  if {$setup >= $margin} {
    continue
  }
  set want [expr {int(ceil(($margin - $setup) / $step))}]
  set room [expr {min(int(floor(($hold - $hold_margin) / $fast_step)), int(floor(($out - $margin) / $step)))}]
  set count [expr {min($want, $room, $::env(ECO3_SKEW_MAX_BUFFERS))}]
  puts "ECO3: $gate_name, [llength $insts] registers: setup [ps $setup], outgoing [ps $out],\
    data hold [ps $hold] ps; $want delay buffers wanted, room for $room"
  if {$count > 0} {
    gate_delay $gate_name $count
    dict set skew_gates $gate_name $count
  }
}
reread_extraction
# a buffer less wherever the margins broke
set fewer 0
dict for {gate_name count} $skew_gates {
  lassign [register_slacks [dict get $gate_registers $gate_name]] setup out hold
  puts "ECO3: $gate_name through $count delay buffers: setup [ps $setup], outgoing [ps $out], data hold [ps $hold] ps"
  if {$hold < $hold_margin || $out < $margin} {
    incr count -1
    gate_delay $gate_name $count
    dict set skew_gates $gate_name $count
    incr fewer
  }
}
if {$fewer} {
  reread_extraction
}
set skew_buffers [tcl::mathop::+ 0 {*}[dict values $skew_gates]]
puts "ECO3: [dict size $skew_gates] clock gates delayed by $skew_buffers buffers"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# ---------------------------------------------------------------------------
# 3. Long wires
#
# The transmit buffer's long-wire repeaters kept inputs with up to 487 ps of
# slew through both earlier rounds: a 130 um wire from a BUFx12f reads
# acceptable on the resizer's estimates, and the routed wire does not. The
# loads of a net that read over the slew margin on the extraction get a
# buffer of their own, halfway between the driver and them, which takes
# them off the driver's net. Capacitance is left to the repair below.

set slew_limit [expr {$::env(ECO3_SLEW_LIMIT_PS) * 1e-12}]
set slew_fraction [expr {$::env(ECO3_WIRE_SLEW_PCT) / 100.0}]
set wire_master [[ord::get_db] findMaster $::env(ECO3_WIRE_BUFFER)]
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
  set buffer_name eco3_wire_$wires_split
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
puts "ECO3: $wires_split wires split by a buffer"
report_check_types -max_slew -max_capacitance -violators > $out_dir/electrical_split.txt

# ---------------------------------------------------------------------------
# 4. Repairs, with the test controls free as in the earlier rounds, each
# setup repair followed by the extraction of the unchanged nets

set_test_controls free
set_false_path -from [get_ports {rst_n presetn}] -to [all_outputs]
repair_design -slew_margin $::env(ECO_SLEW_MARGIN_PCT) -cap_margin $::env(ECO_SLEW_MARGIN_PCT)
reread_extraction
for {set round 1} {$round <= $::env(ECO3_SETUP_ROUNDS)} {incr round} {
  if {[worst_slack -max] >= $::env(ECO3_SETUP_MARGIN_PS)} {
    break
  }
  repair_timing -setup -setup_margin $::env(ECO3_SETUP_MARGIN_PS) -repair_tns 100 \
    -max_passes $::env(ECO_REPAIR_PASSES) -skip_buffer_removal
  reread_extraction
  puts [format "ECO3: setup repair %d leaves %.1f ps on the extraction of unchanged nets" \
    $round [worst_slack -max]]
}

# Sign-off counts the port budgets from the register nearest the mean that
# it finds, which need not be the one that this session found: on the first
# try of this round another register, a few ps off at FF, made ten input
# paths miss hold by 10 ps. The hold repair therefore sees the ports' minimum
# delays moved by a few ps against hold.
set extra $::env(ECO3_PORT_HOLD_EXTRA_PS)
set hold_inputs $budget_inputs
set hold_outputs $budget_outputs
for {set chain 0} {$chain < 15} {incr chain} {
  lappend hold_inputs [get_ports "scan_in\[$chain\]"]
  lappend hold_outputs [get_ports "scan_out\[$chain\]"]
}
foreach key [array names ::clock_arrival::chosen clk,*] {
  set reference $::clock_arrival::chosen($key)
  set_input_delay -clock clk -reference_pin $reference -min [expr {-$extra}] $hold_inputs
  set_output_delay -clock clk -reference_pin $reference -min $extra $hold_outputs
}

# The hold repair sees its own buffers' nets without wires, so each pass is
# followed by the merged parasitics and a second pass on what they show.
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS)
set_test_controls func
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS)
reread_extraction
set_test_controls free
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS)
set_test_controls func
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS)
reread_extraction
lassign [::clock_arrival::measure clk] clock_name clock_pins clock_means
foreach key [array names ::clock_arrival::chosen clk,*] {
  set pin $::clock_arrival::chosen($key)
  puts [format "ECO3: the port budgets' register %s arrives %.1f ps from the clk mean at SS" \
    [sta::get_full_name $pin] [expr {([slow_arrival $pin] - [dict get $clock_means slow]) * 1e12}]]
}
puts "after the repairs, on placement estimates for the changed nets"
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

# nets for the routing stage to route again: every net whose pins changed or
# that reaches a cell that is new, resized or moved, and the nets of the
# router markers that route-03 left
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
foreach name $::env(ECO3_REROUTE_NETS) {
  if {[$block findNet $name] eq "NULL"} {
    error "net $name to route again does not exist"
  }
  dict set touched $name 1
}
write_summary $out_dir/touched_nets.txt [lsort [dict keys $touched]]
puts "ECO3: $touched_cells cells new, resized or moved, [dict size $touched] nets to route again"

write_summary $out_dir/eco.txt [list "port_leaves_moved $leaves_moved" "port_feed_buffers $feed_buffers" \
  "port_skew_misses_before $skew_before" "port_skew_misses_after $skew_after" \
  "clock_gates_delayed [dict size $skew_gates]" "clock_gate_delay_buffers $skew_buffers" \
  "wires_split $wires_split" "cells_touched $touched_cells" "nets_touched [dict size $touched]"]
write_stage_summary $out_dir/summary.txt
write_db $out_dir/${design}_repaired.odb
