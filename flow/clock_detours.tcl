# Walpole-ARQ clock net detours and clock arrival spread after global routing
source flow/common.tcl

read_corner_libraries
read_db $::env(PROBE_ODB)
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_parasitic_model
set block [ord::get_db_block]
set out $::env(PROBE_OUT)

if {![grt::have_routes]} {
  error "no global routes in $::env(PROBE_ODB)"
}
report_wire_length -summary -global_route

# pin positions
proc pin_points {net} {
  set points {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    lappend points [list $x $y]
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] found x y
    lappend points [list $x $y]
  }
  return $points
}

proc hpwl {points} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# Rectilinear minimum spanning tree, at most 1.5 times the Steiner length.
proc spanning_length {points} {
  set count [llength $points]
  if {$count < 2} {
    return 0
  }
  set inside [lrepeat $count 0]
  set distance [lrepeat $count 1e30]
  lset distance 0 0
  set total 0
  for {set step 0} {$step < $count} {incr step} {
    set best -1
    for {set index 0} {$index < $count} {incr index} {
      if {![lindex $inside $index] && ($best < 0 || [lindex $distance $index] < [lindex $distance $best])} {
        set best $index
      }
    }
    lset inside $best 1
    set total [expr {$total + [lindex $distance $best]}]
    lassign [lindex $points $best] bx by
    for {set index 0} {$index < $count} {incr index} {
      if {[lindex $inside $index]} {
        continue
      }
      lassign [lindex $points $index] x y
      set length [expr {abs($x - $bx) + abs($y - $by)}]
      if {$length < [lindex $distance $index]} {
        lset distance $index $length
      }
    }
  }
  return $total
}

# Global route length by layer, from the guides of the net. A guide box runs
# along the layer's preferred direction; boxes one gcell long are via landings.
set gcell [expr {[lindex [[$block getGCellGrid] getGridX] 1] - [lindex [[$block getGCellGrid] getGridX] 0]}]
proc guide_lengths {net} {
  global gcell
  set lengths [dict create]
  set seen [dict create]
  foreach guide [$net getGuides] {
    set layer [$guide getLayer]
    set box [$guide getBox]
    set key [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[dict exists $seen $key]} {
      continue
    }
    dict set seen $key 1
    if {[$layer getDirection] eq "HORIZONTAL"} {
      set length [expr {[$box dx] - $gcell}]
    } else {
      set length [expr {[$box dy] - $gcell}]
    }
    if {$length > 0} {
      dict incr lengths [$layer getName] $length
    }
  }
  return $lengths
}

set rows {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} {
    continue
  }
  set points [pin_points $net]
  if {[llength $points] < 2} {
    continue
  }
  set half [dbu_um [hpwl $points]]
  set tree [dbu_um [spanning_length $points]]
  set layers [guide_lengths $net]
  set routed 0.0
  set by_layer {}
  foreach layer [lsort [dict keys $layers]] {
    set length [dbu_um [dict get $layers $layer]]
    set routed [expr {$routed + $length}]
    lappend by_layer [format "%s:%.1f" $layer $length]
  }
  set ratio [expr {$half > 0 ? $routed / $half : 0}]
  set tree_ratio [expr {$tree > 0 ? $routed / $tree : 0}]
  lappend rows [list [$net getName] [llength $points] $half $tree $routed $ratio $tree_ratio [join $by_layer " "]]
}
set rows [lsort -real -decreasing -index 5 $rows]

set handle [open $out.nets.txt w]
puts $handle [format "%-48s %5s %8s %8s %8s %6s %6s  %s" net pins hpwl_um rmst_um route_um r_hpwl r_rmst layers_um]
foreach row $rows {
  lassign $row name pins half tree routed ratio tree_ratio by_layer
  puts $handle [format "%-48s %5d %8.1f %8.1f %8.1f %6.2f %6.2f  %s" $name $pins $half $tree $routed $ratio $tree_ratio $by_layer]
}
close $handle

set summary {}
foreach limit {1.3 2.0} {
  set over_hpwl 0
  set over_tree 0
  set long_count 0
  set long_hpwl 0
  set long_tree 0
  foreach row $rows {
    set long [expr {[lindex $row 3] >= 10}]
    incr long_count $long
    if {[lindex $row 5] > $limit} {
      incr over_hpwl
      incr long_hpwl $long
    }
    if {[lindex $row 6] > $limit} {
      incr over_tree
      incr long_tree $long
    }
  }
  lappend summary "clock nets over ${limit}x hpwl: $over_hpwl of [llength $rows] (of $long_count with 10 um or more: $long_hpwl)"
  lappend summary "clock nets over ${limit}x spanning tree: $over_tree of [llength $rows] (of $long_count with 10 um or more: $long_tree)"
}
set total_route 0.0
set total_half 0.0
set total_tree 0.0
foreach row $rows {
  set total_half [expr {$total_half + [lindex $row 2]}]
  set total_tree [expr {$total_tree + [lindex $row 3]}]
  set total_route [expr {$total_route + [lindex $row 4]}]
}
lappend summary [format "clock nets hpwl %.0f um, spanning tree %.0f um, guides %.0f um" $total_half $total_tree $total_route]
set long_rows_clock {}
foreach row $rows {
  if {[lindex $row 3] >= 10} {
    lappend long_rows_clock $row
  }
}
lappend summary "worst ten by routed/hpwl, nets of 10 um or more:"
foreach row [lrange $long_rows_clock 0 9] {
  lassign $row name pins half tree routed ratio tree_ratio by_layer
  lappend summary [format "  %-44s %3d pins %6.1f hpwl %6.1f rmst %6.1f route %5.2fx %5.2fx  %s" \
    $name $pins $half $tree $routed $ratio $tree_ratio $by_layer]
}
set by_tree [lsort -real -decreasing -index 6 $long_rows_clock]
lappend summary "worst ten by routed/spanning tree, nets of 10 um or more:"
foreach row [lrange $by_tree 0 9] {
  lassign $row name pins half tree routed ratio tree_ratio by_layer
  lappend summary [format "  %-44s %3d pins %6.1f hpwl %6.1f rmst %6.1f route %5.2fx %5.2fx  %s" \
    $name $pins $half $tree $routed $ratio $tree_ratio $by_layer]
}

# long signal nets, for comparison
set long_rows {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
    continue
  }
  set points [pin_points $net]
  if {[llength $points] < 2 || [llength $points] > 40 || [dbu_um [hpwl $points]] < 40} {
    continue
  }
  set tree [dbu_um [spanning_length $points]]
  set routed 0.0
  dict for {layer length} [guide_lengths $net] {
    set routed [expr {$routed + [dbu_um $length]}]
  }
  lappend long_rows [list [$net getName] [llength $points] $tree $routed [expr {$routed / $tree}]]
}
set over13 0
set over20 0
foreach row $long_rows {
  if {[lindex $row 4] > 1.3} {
    incr over13
  }
  if {[lindex $row 4] > 2.0} {
    incr over20
  }
}
lappend summary "signal nets of 40 um hpwl or more (up to 40 pins): [llength $long_rows], over 1.3x spanning tree $over13, over 2x $over20"
set long_rows [lsort -real -decreasing -index 4 $long_rows]
foreach row [lrange $long_rows 0 4] {
  lassign $row name pins tree routed ratio
  lappend summary [format "  %-44s %3d pins %6.1f rmst %6.1f route %5.2fx" $name $pins $tree $routed $ratio]
}
set clock_long 0
set clock_long_over 0
foreach row $rows {
  if {[lindex $row 2] >= 40} {
    incr clock_long
    if {[lindex $row 6] > 1.3} {
      incr clock_long_over
    }
  }
}
lappend summary "clock nets of 40 um hpwl or more: $clock_long, over 1.3x spanning tree $clock_long_over"

# clock arrivals
# Late arrivals are read at SS and early ones at FF, the sides that setup at
# SS and hold at FF see.
estimate_parasitics -global_routing
# Ports with budgets in func, the scan ports among them: sign-off counts the
# registers behind scan_in and scan_out as port registers too.
proc budget_ports {ports} {
  set names {}
  foreach port $ports {
    if {[regexp {^(host_|line_|fade_|scan_)} [get_full_name $port]]} {
      lappend names $port
    }
  }
  return $names
}
# Keyed by the database's instance, since STA's names and the database's
# differ in the escapes of bus indices.
set port_registers [dict create]
foreach pin [concat [get_fanout -from [budget_ports [all_inputs]] -endpoints_only -flat] \
    [get_fanin -to [budget_ports [all_outputs]] -startpoints_only -flat]] {
  dict set port_registers [sta::sta_to_db_inst [$pin instance]] 1
}

# Rising arrival at a clock pin, per corner: the latest of the max paths and
# the earliest of the min paths.
proc rise_arrivals {pin} {
  set vertex [lindex [$pin vertices] 0]
  set result [dict create]
  foreach {side pick} {max max min min} {
    set iterator [$vertex path_iterator rise $side]
    while {[$iterator has_next]} {
      set path [$iterator next]
      set corner [lindex [$path tag] 1]
      set time [expr {[$path arrival] * 1e12}]
      set key $side,$corner
      if {![dict exists $result $key] || [tcl::mathfunc::$pick $time [dict get $result $key]] == $time} {
        dict set result $key $time
      }
    }
    $iterator finish
  }
  return $result
}

worst_slack -max
set sinks {}
foreach pin [all_registers -clock_pins -clock clk] {
  set db_pin [sta::sta_to_db_pin $pin]
  set inst [$db_pin getInst]
  if {[[$inst getMaster] isBlock]} {
    set group sram
  } elseif {[dict exists $port_registers $inst]} {
    set group port
  } else {
    set group flop
  }
  set times [rise_arrivals $pin]
  if {![dict exists $times max,slow] || ![dict exists $times min,fast]} {
    error "no clock arrival at [get_full_name $pin]"
  }
  lappend sinks [list [get_full_name $pin] $group [dict get $times max,slow] [dict get $times min,fast] [[$db_pin getNet] getName]]
}

# offsets from the mean of the flops that are not port registers
set means {}
foreach {index corner} {2 slow 3 fast} {
  set sum 0.0
  set count 0
  foreach sink $sinks {
    if {[lindex $sink 1] eq "flop"} {
      set sum [expr {$sum + [lindex $sink $index]}]
      incr count
    }
  }
  dict set means $corner [expr {$sum / $count}]
}
lappend summary [format "clk sinks %d, flop mean %.1f ps at SS (late), %.1f ps at FF (early)" \
  [llength $sinks] [dict get $means slow] [dict get $means fast]]
lappend summary [format "  %-6s %6s  %28s  %28s" group count "SS late min/max/spread" "FF early min/max/spread"]
foreach group {flop port sram all} {
  set line ""
  foreach {index corner} {2 slow 3 fast} {
    set values {}
    foreach sink $sinks {
      if {$group eq "all" || [lindex $sink 1] eq $group} {
        lappend values [expr {[lindex $sink $index] - [dict get $means $corner]}]
      }
    }
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    append line [format "  %+8.1f %+8.1f %8.1f" $low $high [expr {$high - $low}]]
  }
  lappend summary [format "  %-6s %6d%s" $group [llength $values] $line]
}
set late [lsort -real -decreasing -index 3 $sinks]
lappend summary "latest ten at FF against the flop mean:"
foreach sink [lrange $late 0 9] {
  lassign $sink name group slow fast net
  lappend summary [format "  %-56s %-4s %+7.1f SS %+7.1f FF  %s" $name $group \
    [expr {$slow - [dict get $means slow]}] [expr {$fast - [dict get $means fast]}] $net]
}

set handle [open $out.sinks.txt w]
foreach sink $late {
  lassign $sink name group slow fast net
  puts $handle [format "%-60s %-4s %8.1f %8.1f %+7.1f %+7.1f  %s" $name $group $slow $fast \
    [expr {$slow - [dict get $means slow]}] [expr {$fast - [dict get $means fast]}] $net]
}
close $handle

write_summary $out.summary.txt $summary
puts [join $summary "\n"]
