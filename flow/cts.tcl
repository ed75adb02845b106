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
# group of at most CTS_GATE_SINKS flops, and the tree balances the copies.
proc split_groups {sinks limit} {
  if {[llength $sinks] <= $limit} {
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
  return [concat [split_groups $low $limit] [split_groups $high $limit]]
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
  set groups [split_groups $sinks $::env(CTS_GATE_SINKS)]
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
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) -repair_clock_nets {*}$::env(CTS_EXTRA_ARGS)

detailed_placement -max_displacement {2000 400}
check_placement -verbose
global_connect

# SRAM clock arrival
# The SRAMs' reads take 218 ps and their write pins hold for 50 ps, so an SRAM
# is best clocked a little ahead of its flops, where its write pins need no
# hold buffers and its reads gain the time. The builder puts them near the
# flops' mean, so each SRAM's pin climbs the tree, one buffer at a time,
# until it arrives at least CTS_SRAM_EARLY_PS before the mean.
set_propagated_clock [all_clocks]
proc sram_latencies {} {
  estimate_parasitics -placement
  set found {}
  dict for {pin corners} [dict get [::clock_arrival::latencies] clk] {
    set macro [sta::sta_to_db_inst [$pin instance]]
    if {[[$macro getMaster] isBlock]} {
      dict set found $macro [expr {[dict get $corners slow] * 1e12}]
    }
  }
  return $found
}

for {set round 0} {$round < 4} {incr round} {
  set mean [mean_clock_arrival clk slow]
  set moved 0
  dict for {macro latency} [sram_latencies] {
    puts [format "round %d %s %.0f ps, flops' mean %.0f ps" $round [$macro getName] $latency $mean]
    if {$latency <= $mean - $::env(CTS_SRAM_EARLY_PS)} {
      continue
    }
    set pin [$macro findITerm clk]
    set net [$pin getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set buffer [$driver getInst]
    $pin connect [[$buffer findITerm A] getNet]
    incr moved
    if {[llength [$net getITerms]] == 1} {
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $net
    }
  }
  if {$moved == 0} {
    break
  }
}

estimate_parasitics -placement
report_clock_skew -setup -digits 1 > $out_dir/skew.txt
report_clock_skew -hold -digits 1 >> $out_dir/skew.txt
report_clock_min_period >> $out_dir/skew.txt
write_db $out_dir/$design.odb
