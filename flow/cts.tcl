# Walpole-ARQ clock trees for clk and pclk, with split clock gates and early SRAMs
source flow/common.tcl

read_corner_libraries
read_db $::env(PLACE_DIR)/$design.odb
read_constraints $::env(SDC_FILE)
set_parasitic_model
apply_dont_use
set out_dir $::env(CTS_DIR)
set block [ord::get_db_block]

# clock gate split
# A gate above a thousand flops sits under a deep subtree of its own, so its
# clock pin arrives some 300 ps before its flops' and its enable path loses
# that much. We clone each large gate so that every copy drives one compact
# group of at most CTS_GATE_SINKS flops within CTS_GATE_DIRECT_UM, and the
# tree balances the copies.
proc half_perimeter {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  return [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
}

# A group is halved while it holds more than limit flops, or more than a
# quarter of that and spreads wider than reach, so that one gate can drive it.
proc split_groups {sinks limit reach} {
  if {[llength $sinks] <= $limit && ([llength $sinks] <= $limit / 4 || [half_perimeter $sinks] <= $reach)} {
    return [list $sinks]
  }
  set xs {}
  set ys {}
  foreach sink $sinks {
    lassign [[$sink getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set keyed {}
  foreach sink $sinks {
    lappend keyed [list [lindex [[$sink getInst] getLocation] $axis] $sink]
  }
  set keyed [lsort -integer -index 0 $keyed]
  set half [expr {[llength $keyed] / 2}]
  set low {}
  set high {}
  foreach entry [lrange $keyed 0 [expr {$half - 1}]] {
    lappend low [lindex $entry 1]
  }
  foreach entry [lrange $keyed $half end] {
    lappend high [lindex $entry 1]
  }
  return [concat [split_groups $low $limit $reach] [split_groups $high $limit $reach]]
}

proc group_centre {sinks} {
  set sum_x 0
  set sum_y 0
  foreach sink $sinks {
    lassign [[$sink getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]]
}

set clones 0
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
foreach gate $gates {
  set gated_net [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "CLK"} {
      if {$iterm ne [$gate findITerm GCLK]} {
        lappend sinks $iterm
      }
    }
  }
  set groups [split_groups $sinks $::env(CTS_GATE_SINKS) [um $::env(CTS_GATE_DIRECT_UM)]]
  if {[llength $groups] == 1} {
    continue
  }
  $gate setLocation {*}[group_centre [lindex $groups 0]]
  set index 0
  foreach group [lrange $groups 1 end] {
    incr index
    set name "[$gate getName]_split$index"
    set clone [odb::dbInst_create $block [$gate getMaster] $name]
    foreach pin {CLK ENA SE} {
      [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set clone_net [odb::dbNet_create $block "[$gated_net getName]_split$index"]
    $clone_net setSigType CLOCK
    [$clone findITerm GCLK] connect $clone_net
    foreach sink $group {
      $sink disconnect
      $sink connect $clone_net
    }
    $clone setLocation {*}[group_centre $group]
    $clone setPlacementStatus PLACED
    incr clones
  }
}
puts "[llength $gates] clock gates, $clones copies added"
detailed_placement -max_displacement {2000 400}

# The builder puts clock gates and SRAMs on a tree of their own, as macros.
# Its stock clusters reach 168 um, and one leaf then drove gates that far
# apart with 180 ps of wire, so the clusters are kept to the flops' size.
repair_clock_inverters
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUF) -buf_list $::env(CTS_BUF_LIST) \
  -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -macro_clustering_size $::env(CTS_GATE_CLUSTER_SIZE) \
  -macro_clustering_max_diameter $::env(CTS_GATE_CLUSTER_DIAMETER) \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) {*}$::env(CTS_EXTRA_ARGS)

# clock gates drive their flops
# The builder gives every gated net a tree of its own, two or three buffer
# levels even for 30 flops in a 13 um box, so on route-05 each gate copy's
# clock pin arrived 81 to 111 ps (SS) before its flops and its enable paths
# lost that much. Where a gate's flops lie within CTS_GATE_DIRECT_UM, we
# remove those buffers and swap the gate for CTS_GATE_CELL, which drives the
# flops alone. The flops then arrive early, and the balancing below delays
# the gate's clock input instead, which the enable paths do not see.
proc gate_subtree {gate} {
  set buffers {}
  set loads {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[string match BUF* [$master getName]]} {
          lappend buffers $inst
          set output [[$inst findITerm Y] getNet]
          if {$output ne "NULL"} {
            lappend next $output
          }
        } elseif {[$master isBlock] || [string match ICG* [$master getName]]} {
          return {}
        } else {
          lappend loads $iterm
        }
      }
    }
    set nets $next
  }
  return [list $buffers $loads]
}

set gate_master [[ord::get_db] findMaster $::env(CTS_GATE_CELL)]
if {$gate_master eq "NULL"} {
  error "CTS_GATE_CELL $::env(CTS_GATE_CELL) is not in the libraries"
}
set direct_gates 0
set removed_buffers 0
set gate_report {}
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
foreach gate $gates {
  set subtree [gate_subtree $gate]
  if {![llength $subtree]} {
    lappend gate_report "  [$gate getName] keeps its tree: more than buffers below"
    continue
  }
  lassign $subtree buffers loads
  if {![llength $buffers] || ![llength $loads]} {
    continue
  }
  set spread [half_perimeter $loads]
  if {$spread > [um $::env(CTS_GATE_DIRECT_UM)]} {
    lappend gate_report [format "  %s keeps its tree: %d loads over %.1f um" [$gate getName] \
      [llength $loads] [dbu_um $spread]]
    continue
  }
  set gated_net [[$gate findITerm GCLK] getNet]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $gated_net
  }
  foreach buffer $buffers {
    set output [[$buffer findITerm Y] getNet]
    foreach iterm [$buffer getITerms] {
      $iterm disconnect
    }
    if {$output ne "NULL"} {
      odb::dbNet_destroy $output
    }
    odb::dbInst_destroy $buffer
    incr removed_buffers
  }
  $gate swapMaster $gate_master
  incr direct_gates
}
set gate_report [linsert $gate_report 0 "$direct_gates of [llength $gates] clock gates drive their flops as\
$::env(CTS_GATE_CELL), $removed_buffers tree buffers removed"]
puts [join $gate_report "\n"]

# flops on branches
# Now and then the builder leaves a flop on a net that also feeds its
# buffers, where the slew is the branch's (rebuild-02:
# u_tx_segmenter/done_return at 75 ps at TT). Such a flop gets a buffer of
# its own beside it.
set branch_cell [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) end]]
set branches {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set feeds_buffers 0
  set flops {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[string match BUF* [$master getName]]} {
      set output [[$iterm getInst] findITerm Y]
      if {[$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
        set feeds_buffers 1
      }
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![$master isBlock] && ![string match ICG* [$master getName]]} {
      lappend flops $iterm
    }
  }
  if {$feeds_buffers && [llength $flops]} {
    lappend branches $net $flops
  }
}
set branch_buffers 0
foreach {net flops} $branches {
  foreach iterm $flops {
    set name "clkbranch_[incr branch_buffers]"
    set buffer [odb::dbInst_create $block $branch_cell $name]
    set leaf [odb::dbNet_create $block "${name}_net"]
    $leaf setSigType CLOCK
    $iterm disconnect
    $iterm connect $leaf
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $leaf
    $buffer setLocation {*}[[$iterm getInst] getLocation]
    $buffer setPlacementStatus PLACED
  }
}
lappend gate_report "$branch_buffers flops on branch nets get a buffer of their own"
puts [lindex $gate_report end]

detailed_placement -max_displacement {2000 400}
check_placement -verbose
global_connect

# flop arrivals balanced
# The builder balances the clock gates' own pins, not the flops behind them,
# and its delay buffers overshoot: in route-01 the flops' arrivals at SS
# spread from 487 to 714 ps, by clock gate, and that spread cost setup, the
# hold buffers and the port registers' skew. We walk the built tree from the
# root down, and where every flop below a buffer or gate arrives more than
# CTS_BALANCE_PS before a target, its input gets delay buffers. The target is
# a high percentile of the first arrivals, so that the port registers in the
# late branches stay near the mean.
# Late branches stay: moving their inputs up the tree loaded the upper nets
# and made every branch below them later still.
set_propagated_clock [all_clocks]

proc is_tree_cell {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match BUF* $master] || [string match ICG* $master]}]
}

proc tree_input {inst} {
  set pin [$inst findITerm A]
  if {$pin eq "NULL"} {
    set pin [$inst findITerm CLK]
  }
  return $pin
}

# parent of each tree cell, and the latest flop below it
proc flop_arrivals {} {
  estimate_parasitics -placement
  set parent {}
  set below {}
  set all {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    set latency [expr {[dict get $corners slow] * 1e12}]
    lappend all $latency
    set net [[sta::sta_to_db_pin $pin] getNet]
    set child ""
    for {set level 0} {$level < 60} {incr level} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![is_tree_cell [$driver getInst]]} {
        break
      }
      set inst [$driver getInst]
      if {$child ne ""} {
        dict set parent $child $inst
      }
      if {![dict exists $below $inst] || [dict get $below $inst] < $latency} {
        dict set below $inst $latency
      }
      set child $inst
      set net [[tree_input $inst] getNet]
    }
  }
  set all [lsort -real $all]
  set rank [expr {[llength $all] * $::env(CTS_BALANCE_TARGET_PCT) / 100}]
  return [list [lindex $all $rank] [lindex $all 0] [lindex $all end] $parent $below]
}

proc depth {inst parent} {
  set depth 0
  while {[dict exists $parent $inst]} {
    set inst [dict get $parent $inst]
    incr depth
  }
  return $depth
}

set block [ord::get_db_block]
set delay_cell [[ord::get_db] findMaster $::env(CTS_DELAY_BUF)]
set delays 0
set report $gate_report
for {set round 0} {$round < $::env(CTS_BALANCE_ROUNDS)} {incr round} {
  lassign [flop_arrivals] percentile earliest latest parent below
  if {$round == 0} {
    set target $percentile
  }
  lappend report [format "round %d: flops from %.0f to %.0f ps, target %.0f" \
    $round $earliest $latest $target]
  puts [lindex $report end]

  set ranked {}
  dict for {inst latest_below} $below {
    lappend ranked [list [depth $inst $parent] $inst]
  }
  set chosen {}
  set early 0
  foreach entry [lsort -integer -index 0 $ranked] {
    set inst [lindex $entry 1]
    set above $inst
    set taken 0
    while {[dict exists $parent $above]} {
      set above [dict get $parent $above]
      if {[dict exists $chosen $above]} {
        set taken 1
        break
      }
    }
    if {$taken} {
      continue
    }
    set gap [expr {$target - [dict get $below $inst]}]
    set pin [tree_input $inst]
    set net [$pin getNet]
    if {$gap > $::env(CTS_BALANCE_PS)} {
      set count [expr {min(4, max(1, int($gap / $::env(CTS_DELAY_BUF_PS))))}]
      for {set index 0} {$index < $count} {incr index} {
        set name "clkdelay_[incr delays]"
        set buffer [odb::dbInst_create $block $delay_cell $name]
        set delayed [odb::dbNet_create $block "${name}_net"]
        $delayed setSigType CLOCK
        $pin disconnect
        $pin connect $delayed
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $delayed
        $buffer setLocation {*}[$inst getLocation]
        $buffer setPlacementStatus PLACED
        set net [[$buffer findITerm A] getNet]
        set pin [$buffer findITerm A]
      }
      dict set chosen $inst 1
      incr early
    }
  }
  lappend report "  $early inputs delayed"
  puts [lindex $report end]
  if {$early == 0} {
    break
  }
  detailed_placement -max_displacement {2000 400}
}
lappend report "$delays delay buffers"

source flow/cts_ports.tcl
lappend report {*}$port_report
detailed_placement -max_displacement {2000 400}
global_connect

# SRAM clock arrival
# The SRAMs stay where the builder put them, near the flops' mean, and their
# write pins get hold buffers in the channels. Climbing each SRAM's clock pin
# up the tree to clock it 40 ps early, as route-01 did, loaded the upper nets
# that the transmit banks share: in the next tree the banks ended 740 to
# 780 ps against a flops' mean of 696 ps, and flops below them 900 ps.
estimate_parasitics -placement
set mean [mean_clock_arrival clk slow]
dict for {pin corners} [dict get [::clock_arrival::latencies] clk] {
  set macro [sta::sta_to_db_inst [$pin instance]]
  if {[[$macro getMaster] isBlock]} {
    lappend report [format "%s %.0f ps, flops' mean %.0f ps" [$macro getName] \
      [expr {[dict get $corners slow] * 1e12}] $mean]
  }
}

# gate clock pins against their flops, at SS
proc gate_loads {pin} {
  set loads {}
  foreach load [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
    set cell [get_cells -of_objects $load]
    if {[string match BUF* [get_property $cell ref_name]]} {
      lappend loads {*}[gate_loads [get_pins -of_objects $cell -filter "direction == output"]]
    } else {
      lappend loads $load
    }
  }
  return $loads
}

proc slow_arrival {pin} {
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $arrivals clk slow]} {
    return ""
  }
  return [expr {[dict get $arrivals clk slow] * 1e12}]
}

set depths {}
foreach output [get_pins -hierarchical */GCLK] {
  set gate_clock [slow_arrival [get_pins -of_objects [get_cells -of_objects $output] -filter "name == CLK"]]
  set sum 0.0
  set count 0
  foreach load [gate_loads $output] {
    set arrival [slow_arrival $load]
    if {$arrival ne ""} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  if {$gate_clock ne "" && $count} {
    lappend depths [expr {$sum / $count - $gate_clock}]
  }
}
if {![llength $depths]} {
  error "no clock gate with timed loads on clk"
}
set depths [lsort -real $depths]
lappend report [format "%d gates on clk: flops %.0f to %.0f ps after the gate's clock pin, median %.0f" \
  [llength $depths] [lindex $depths 0] [lindex $depths end] [lindex $depths [expr {[llength $depths] / 2}]]]
write_summary $out_dir/balance.txt $report

estimate_parasitics -placement
report_clock_skew -setup -digits 1 > $out_dir/skew.txt
report_clock_skew -hold -digits 1 >> $out_dir/skew.txt
report_clock_min_period >> $out_dir/skew.txt
write_db $out_dir/$design.odb
