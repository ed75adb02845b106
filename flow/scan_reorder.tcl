# Scan chain reorder by clock leaf, after the clock tree

# SI pins and scan_out ports reached from a net through buffers and inverters,
# each with its count of inverters on the way
proc scan_reach {net {inverted 0}} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index]} {
      lappend found [list port $index $inverted]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDFH* $master] && $pin eq "SI"} {
      lappend found [list flop $inst $inverted]
    } elseif {[regexp {^(BUF|HB|INV)} $master] && $pin eq "A"} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend found {*}[scan_reach $output [expr {$inverted + [string match INV* $master]}]]
      }
    }
  }
  return $found
}

# {cells inversions} of a chain from its scan_in to its scan_out port
proc trace_chain {index} {
  set net [[[ord::get_db_block] findBTerm "scan_in\[$index\]"] getNet]
  set cells {}
  set inversions 0
  set seen {}
  while {1} {
    if {$net eq "NULL"} {
      error "scan chain $index is open after [llength $cells] cells"
    }
    set found [scan_reach $net]
    if {[llength $found] != 1} {
      error "scan chain $index has [llength $found] scan loads after [llength $cells] cells"
    }
    lassign [lindex $found 0] kind target inverted
    incr inversions $inverted
    if {$kind eq "port"} {
      if {$target != $index} {
        error "scan chain $index reaches scan_out\[$target\]"
      }
      return [list $cells $inversions]
    }
    if {[dict exists $seen $target]} {
      error "scan chain $index loops at [$target getName]"
    }
    dict set seen $target 1
    lappend cells $target
    incr inversions
    set net [[$target findITerm QN] getNet]
  }
}

# the clock net ahead of a clock net's buffer or gate, NULL at the port
proc clock_parent {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return [[$driver findITerm CLK] getNet]
    }
    if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      return [[$driver findITerm A] getNet]
    }
  }
  return NULL
}

proc clock_port {net} {
  while {[set parent [clock_parent $net]] ne "NULL"} {
    set net $parent
  }
  set ports [$net getBTerms]
  if {[llength $ports] != 1} {
    return ""
  }
  return [[lindex $ports 0] getName]
}

# A first synchronizer stage takes its D straight from a flop of the other clock.
proc first_sync_stage {inst} {
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  set clock [clock_port [[$inst findITerm CLK] getNet]]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    if {[regexp {^(SDFH|DFF)} [[$driver getMaster] getName]]
        && [clock_port [[$driver findITerm CLK] getNet]] ne $clock} {
      return 1
    }
  }
  return 0
}

# existing chains
set scan_ports {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
    lappend scan_ports $index
  }
}
set scan_ports [lsort -integer $scan_ports]
if {[llength $scan_ports] == 0} {
  error "no scan_in ports"
}

set scan_flop_count 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flop_count
  }
}

set domain_chains [dict create]
set domain_flops [dict create]
set chained 0
foreach index $scan_ports {
  set cells [lindex [trace_chain $index] 0]
  set clock ""
  foreach cell $cells {
    set cell_clock [clock_port [[$cell findITerm CLK] getNet]]
    if {$cell_clock eq ""} {
      error "scan flop [$cell getName] has no clock port at the root of its tree"
    }
    if {$clock eq ""} {
      set clock $cell_clock
    } elseif {$cell_clock ne $clock} {
      error "scan chain $index mixes $clock and $cell_clock at [$cell getName]"
    }
  }
  if {$clock eq ""} {
    error "scan chain $index is empty"
  }
  dict lappend domain_chains $clock $index
  dict lappend domain_flops $clock {*}$cells
  incr chained [llength $cells]
}
if {$chained != $scan_flop_count} {
  error "the chains hold $chained scan flops of $scan_flop_count"
}

# clock arrivals at SS
estimate_parasitics -placement
worst_slack -max
foreach clock [dict keys $domain_flops] {
  foreach cell [dict get $domain_flops $clock] {
    set pin [sta::find_pin "[$cell getName]/CLK"]
    dict for {name corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] {
      if {[dict exists $corners slow]} {
        set flop_arrival($cell) [expr {[dict get $corners slow] * 1e12}]
      }
    }
  }
}

# chain ends away from the mean
# A chain end is a port register, held within the port skew bar of its
# clock's mean arrival at SS and FF. The nearest flop to a scan pin can sit on
# a late branch (rebuild-05: u_counters/count[289], 80 ps late at the tree,
# 99 ps at sign-off), so such flops end no chain.
set ::off_mean [dict create]
set port_limit [expr {$::env(CTS_PORT_SKEW_PS) * 1e-12}]
foreach clock [dict keys $domain_flops] {
  lassign [::clock_arrival::measure $clock] clock_name clock_pins means
  foreach cell [dict get $domain_flops $clock] {
    set pin [sta::find_pin "[$cell getName]/CLK"]
    if {![dict exists $clock_pins $pin]} {
      continue
    }
    dict for {corner time} [dict get $clock_pins $pin] {
      if {abs($time - [dict get $means $corner]) > $port_limit} {
        dict set ::off_mean $cell 1
      }
    }
  }
}
puts "scan reorder: [dict size $::off_mean] scan flops more than $::env(CTS_PORT_SKEW_PS) ps from their clock's mean end no chain"

# clock tree above the scan flops
# Each tree node sums the arrivals of the flops below it and keeps their
# bounding box. A flop without an arrival of its own (a clock that the timer
# stops) is placed by its tree position alone.
array unset tree_children
array unset tree_flops
array unset tree_sum
array unset tree_count
array unset tree_parent
array unset tree_box
foreach clock [dict keys $domain_flops] {
  foreach cell [dict get $domain_flops $clock] {
    set net [[$cell findITerm CLK] getNet]
    lappend tree_flops($net) $cell
    set arrival [expr {[info exists flop_arrival($cell)] ? $flop_arrival($cell) : ""}]
    lassign [$cell getLocation] x y
    while {$net ne "NULL"} {
      if {$arrival ne ""} {
        set tree_sum($net) [expr {([info exists tree_sum($net)] ? $tree_sum($net) : 0.0) + $arrival}]
        incr tree_count($net)
      }
      if {[info exists tree_box($net)]} {
        lassign $tree_box($net) x_min y_min x_max y_max
        set tree_box($net) [list [expr {min($x_min, $x)}] [expr {min($y_min, $y)}] \
          [expr {max($x_max, $x)}] [expr {max($y_max, $y)}]]
      } else {
        set tree_box($net) [list $x $y $x $y]
      }
      if {[info exists tree_parent($net)]} {
        set parent $tree_parent($net)
      } else {
        set parent [clock_parent $net]
        set tree_parent($net) $parent
        if {$parent ne "NULL"} {
          lappend tree_children($parent) $net
        } else {
          set tree_root($clock) $net
        }
      }
      set net $parent
    }
  }
}

proc flops_arrival {cells} {
  global flop_arrival
  set sum 0.0
  set count 0
  foreach cell $cells {
    if {[info exists flop_arrival($cell)]} {
      set sum [expr {$sum + $flop_arrival($cell)}]
      incr count
    }
  }
  return [expr {$count > 0 ? $sum / $count : 0.0}]
}

proc flops_box {cells} {
  set xs {}
  set ys {}
  foreach cell $cells {
    lassign [$cell getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
    [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

proc box_distance {box x y} {
  lassign $box x_min y_min x_max y_max
  return [expr {max(0, $x_min - $x, $x - $x_max) + max(0, $y_min - $y, $y - $y_max)}]
}

proc cell_distance {from to} {
  lassign [$from getLocation] x1 y1
  lassign [$to getLocation] x2 y2
  return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

# Flops of one leaf from the nearest neighbour of the last one placed, then
# straightened by segment reversal; the path's far end stays free.
proc place_leaf {cells} {
  global walk_order walk_x walk_y
  set path {}
  set x $walk_x
  set y $walk_y
  while {[llength $cells] > 0} {
    set best 0
    set best_distance ""
    set position 0
    foreach cell $cells {
      lassign [$cell getLocation] cell_x cell_y
      set distance [expr {abs($cell_x - $x) + abs($cell_y - $y)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $position
        set best_distance $distance
      }
      incr position
    }
    set cell [lindex $cells $best]
    set cells [lreplace $cells $best $best]
    lappend path $cell
    lassign [$cell getLocation] x y
  }

  set last [expr {[llength $path] - 1}]
  set improved 1
  while {$improved} {
    set improved 0
    for {set first 0} {$first < $last} {incr first} {
      set head [lindex $path $first]
      if {$first == 0} {
        lassign [$head getLocation] head_x head_y
        set before_head [expr {abs($head_x - $walk_x) + abs($head_y - $walk_y)}]
      } else {
        set before_head [cell_distance [lindex $path [expr {$first - 1}]] $head]
      }
      for {set end [expr {$first + 1}]} {$end <= $last} {incr end} {
        set tail [lindex $path $end]
        if {$first == 0} {
          lassign [$tail getLocation] tail_x tail_y
          set after_head [expr {abs($tail_x - $walk_x) + abs($tail_y - $walk_y)}]
        } else {
          set after_head [cell_distance [lindex $path [expr {$first - 1}]] $tail]
        }
        set change [expr {$after_head - $before_head}]
        if {$end < $last} {
          set next [lindex $path [expr {$end + 1}]]
          set change [expr {$change + [cell_distance $head $next] - [cell_distance $tail $next]}]
        }
        if {$change < 0} {
          set path [concat [lrange $path 0 [expr {$first - 1}]] \
            [lreverse [lrange $path $first $end]] [lrange $path [expr {$end + 1}] end]]
          set improved 1
          break
        }
      }
      if {$improved} {
        break
      }
    }
  }

  lappend walk_order {*}$path
  lassign [[lindex $path end] getLocation] walk_x walk_y
}

# Walk the tree depth first, so that chain neighbours on different leaves
# share most of their clock path, and go down the latest branch first, so
# that a step between branches goes to an earlier clock and gains hold slack.
# Branches that arrive within the tolerance of the latest one left count as
# equal, and the nearest of them is taken, which keeps the shift wires short.
set arrival_tolerance_ps $::env(SCAN_REORDER_TOLERANCE_PS)
proc walk_tree {net} {
  global tree_children tree_flops tree_sum tree_count tree_box walk_x walk_y arrival_tolerance_ps
  set branches {}
  if {[info exists tree_flops($net)]} {
    lappend branches [list leaf [flops_arrival $tree_flops($net)] [flops_box $tree_flops($net)]]
  }
  if {[info exists tree_children($net)]} {
    foreach child $tree_children($net) {
      set arrival [expr {[info exists tree_count($child)] ? $tree_sum($child) / $tree_count($child) : 0.0}]
      lappend branches [list $child $arrival $tree_box($child)]
    }
  }
  while {[llength $branches] > 0} {
    set latest [tcl::mathfunc::max {*}[lmap branch $branches {lindex $branch 1}]]
    set best ""
    set best_distance ""
    set position 0
    foreach branch $branches {
      lassign $branch node arrival box
      if {$arrival >= $latest - $arrival_tolerance_ps} {
        set distance [box_distance $box $walk_x $walk_y]
        if {$best_distance eq "" || $distance < $best_distance} {
          set best $position
          set best_distance $distance
        }
      }
      incr position
    }
    set node [lindex $branches $best 0]
    set branches [lreplace $branches $best $best]
    if {$node eq "leaf"} {
      place_leaf $tree_flops($net)
    } else {
      walk_tree $node
    }
  }
}

# the free flop nearest a port, near the clock's mean, and for a chain end no first synchronizer stage
proc port_flop {cells taken port_name last} {
  set box [[[ord::get_db_block] findBTerm $port_name] getBBox]
  set skipped {}
  while {1} {
    set best ""
    set best_distance ""
    foreach cell $cells {
      if {[dict exists $taken $cell] || [dict exists $skipped $cell]} {
        continue
      }
      lassign [$cell getLocation] x y
      set distance [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $cell
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      error "no scan flop left to end a chain at $port_name"
    }
    if {![dict exists $::off_mean $best] && (!$last || ![first_sync_stage $best])} {
      return $best
    }
    dict set skipped $best 1
  }
}

# new chains
# Each chain starts on the free flop nearest its scan_in port, ends on the one
# nearest its scan_out port and takes an equal share of the walk between them.
# The port paths have only the host budget, which a chain ending in the north
# of the die cannot meet, while the long steps into and out of the share are
# flop to flop and have the whole cycle. A chain must not end on a first
# synchronizer stage, whose output would then also reach scan_out.
set new_chains {}
foreach clock [dict keys $domain_flops] {
  set walk_order {}
  set port_box [[$block findBTerm "scan_in\[[lindex [dict get $domain_chains $clock] 0]\]"] getBBox]
  set walk_x [$port_box xMin]
  set walk_y [$port_box yMin]
  walk_tree $tree_root($clock)
  if {[llength $walk_order] != [llength [dict get $domain_flops $clock]]} {
    error "the $clock tree walk reached [llength $walk_order] of [llength [dict get $domain_flops $clock]] scan flops"
  }

  set indices [dict get $domain_chains $clock]
  if {[llength $walk_order] < 3 * [llength $indices]} {
    error "$clock has [llength $walk_order] scan flops for [llength $indices] chains"
  }
  set taken [dict create]
  foreach index $indices {
    set head [port_flop $walk_order $taken "scan_in\[$index\]" 0]
    dict set taken $head 1
    set tail [port_flop $walk_order $taken "scan_out\[$index\]" 1]
    dict set taken $tail 1
    set chain_ends($index) [list $head $tail]
  }
  set shared {}
  foreach cell $walk_order {
    if {![dict exists $taken $cell]} {
      lappend shared $cell
    }
  }

  set count [llength $shared]
  set chains_here [llength $indices]
  for {set chain 0} {$chain < $chains_here} {incr chain} {
    set index [lindex $indices $chain]
    lassign $chain_ends($index) head tail
    set share [lrange $shared [expr {$chain * $count / $chains_here}] [expr {($chain + 1) * $count / $chains_here - 1}]]
    lappend new_chains [list $index $clock [concat [list $head] $share [list $tail]]]
  }
}

# restitch
# SI pins and scan_out ports leave their old nets first. Nets that are then
# left without loads lose their repair buffers, which the repair after this
# step puts back where the new shift wires need them.
set old_nets {}
foreach chain $new_chains {
  lassign $chain index clock cells
  foreach cell $cells {
    set si [$cell findITerm SI]
    if {[$si getNet] ne "NULL"} {
      dict set old_nets [[$si getNet] getName] 1
      $si disconnect
    }
  }
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set net [$scan_out getNet]
  if {$net ne "NULL"} {
    dict set old_nets [$net getName] 1
    $scan_out disconnect
    # The old net can live on with functional loads, and must then lose the port's name.
    if {[$net getName] eq [$scan_out getName]} {
      $net rename "scan_out_${index}_feed"
      dict unset old_nets [$scan_out getName]
      dict set old_nets [$net getName] 1
    }
  }
}

foreach chain $new_chains {
  lassign $chain index clock cells
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $previous
  }
  foreach cell $cells {
    [$cell findITerm SI] connect $previous
    set qn [$cell findITerm QN]
    set previous [$qn getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_net_[$cell getId]"]
      if {$previous eq "NULL"} {
        error "net scan_net_[$cell getId] already exists"
      }
      $qn connect $previous
    }
  }
  [$block findBTerm "scan_out\[$index\]"] connect $previous
}

# Remove the buffers and inverters that fed only old scan connections.
proc remove_unloaded {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 0
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      return 0
    }
    lappend drivers [$iterm getInst]
  }
  foreach driver $drivers {
    if {![regexp {^(BUF|HB|INV)} [[$driver getMaster] getName]]} {
      return 0
    }
  }
  set removed 0
  foreach driver $drivers {
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    incr removed
    if {$input ne "NULL"} {
      incr removed [remove_unloaded $input]
    }
  }
  odb::dbNet_destroy $net
  return $removed
}

set removed_buffers 0
foreach name [dict keys $old_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    incr removed_buffers [remove_unloaded $net]
  }
}

# trace the new chains and report them in the stitch's format
set report {}
set cell_lines {}
foreach chain [lsort -integer -index 0 $new_chains] {
  lassign $chain index clock cells
  lassign [trace_chain $index] traced inversions
  if {$traced ne $cells} {
    error "scan chain $index traces to [llength $traced] cells, not the [llength $cells] stitched"
  }
  lappend report [format "chain %d clock %s length %d inversions %d first %s last %s" $index $clock \
    [llength $cells] $inversions [[lindex $cells 0] getName] [[lindex $cells end] getName]]
  foreach cell $cells {
    lappend cell_lines "cell $index [$cell getName]"
  }
}
write_summary $out_dir/scan_chains.txt [concat $report $cell_lines]
puts [join $report "\n"]
puts "scan reorder: [llength $new_chains] chains, $chained flops, $removed_buffers buffers removed"
