# Port registers near the clock's mean arrival
#
# Sign-off holds every register that a host, line or fade port reaches within
# 5% of the period (47 ps) of the mean arrival at every corner, and the port
# budgets count from that mean. The balancing above only delays early
# branches, and some leaves along the west strip hang on long wires from the
# tree and arrive 90 ps late (route-02's tree). Port registers more than
# CTS_PORT_SKEW_PS from the mean at SS or FF therefore get a leaf of their
# own: for a late group it is fed from higher up the chain above their
# present leaf, for an early group through delay buffers, and every choice is
# timed before it is kept. Registers stay below their own clock gate.
# Sourced by flow/cts.tcl with the tree built and propagated.

set port_limit [expr {$::env(CTS_PORT_SKEW_PS) * 1e-12}]
set leaf_master [[ord::get_db] findMaster $::env(CTS_PORT_LEAF_BUFFER)]
set delay_master [[ord::get_db] findMaster $::env(CTS_DELAY_BUF)]

# port registers, by query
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
  dict set port_registers [sta::sta_to_db_inst [$pin instance]] 1
}

proc clock_offsets {pins means} {
  sta::worst_slack_cmd max
  set sums {slow 0.0 fast 0.0}
  foreach pin $pins {
    set arrivals [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk]
    foreach corner {slow fast} {
      dict set sums $corner [expr {[dict get $sums $corner] + [dict get $arrivals $corner] - [dict get $means $corner]}]
    }
  }
  return [list [expr {[dict get $sums slow] / [llength $pins]}] [expr {[dict get $sums fast] / [llength $pins]}]]
}

proc center_of {iterms} {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc new_clock_cell {master name x y} {
  set cell [odb::dbInst_create [ord::get_db_block] $master $name]
  set net [odb::dbNet_create [ord::get_db_block] ${name}_net]
  $net setSigType CLOCK
  [$cell findITerm Y] connect $net
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  return $cell
}

proc remove_cells {cells} {
  foreach cell $cells {
    set net [[$cell findITerm Y] getNet]
    foreach iterm [$cell getITerms] {
      $iterm disconnect
    }
    odb::dbNet_destroy $net
    odb::dbInst_destroy $cell
  }
}

# The leaf's input from a feed, through a repeater halfway where the feed is
# farther than the tree's buffer distance and through delay buffers; returns
# the cells added. A leaf is a new buffer or a clock gate that drives its
# flops itself.
proc feed_leaf {leaf prefix feed delays} {
  global leaf_master delay_master
  set added {}
  set input [$leaf findITerm A]
  if {$input eq "NULL"} {
    set input [$leaf findITerm CLK]
  }
  lassign [$leaf getLocation] x y
  $input disconnect
  set source $feed
  lassign [[[clock_driver $feed] getInst] getLocation] feed_x feed_y
  if {abs($feed_x - $x) + abs($feed_y - $y) > [um $::env(CTS_BUF_DISTANCE)]} {
    set repeater [new_clock_cell $leaf_master "${prefix}_repeater" \
      [expr {($feed_x + $x) / 2}] [expr {($feed_y + $y) / 2}]]
    [$repeater findITerm A] connect $source
    set source [[$repeater findITerm Y] getNet]
    lappend added $repeater
  }
  for {set index 1} {$index <= $delays} {incr index} {
    set delay [new_clock_cell $delay_master "${prefix}_delay$index" $x $y]
    [$delay findITerm A] connect $source
    set source [[$delay findITerm Y] getNet]
    lappend added $delay
  }
  $input connect $source
  estimate_parasitics -placement
  return $added
}

# Buffers left without loads above a gate that took another feed
proc remove_unloaded {net} {
  while {$net ne "NULL"} {
    set driver [clock_driver $net]
    if {$driver eq "" || [llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} {
      return
    }
    set buffer [$driver getInst]
    if {![string match BUF* [[$buffer getMaster] getName]]} {
      return
    }
    set above [[$buffer findITerm A] getNet]
    remove_cells [list $buffer]
    set net $above
  }
}

# late or early groups, by present leaf
estimate_parasitics -placement
lassign [::clock_arrival::measure clk] clock_name clock_pins means
set groups [dict create]
set port_pins [dict create]
dict for {pin corners} $clock_pins {
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {![dict exists $port_registers $inst]} {
    continue
  }
  dict lappend port_pins [[[sta::sta_to_db_pin $pin] getNet] getName] $pin
  set slow_offset [expr {[dict get $corners slow] - [dict get $means slow]}]
  set fast_offset [expr {[dict get $corners fast] - [dict get $means fast]}]
  if {max(abs($slow_offset), abs($fast_offset)) > $port_limit} {
    dict lappend groups [[[sta::sta_to_db_pin $pin] getNet] getName] $pin
  }
}

set port_report {}
set leaves 0
set gate_feeds 0
dict for {leaf_name pins} $groups {
  set iterms {}
  foreach pin $pins {
    lappend iterms [sta::sta_to_db_pin $pin]
  }
  # Flops on a gate that drives them all move with the gate's clock input.
  set net [$block findNet $leaf_name]
  set driver [clock_driver $net]
  set gate ""
  if {$driver ne "" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
    set gate [$driver getInst]
    set pins [dict get $port_pins $leaf_name]
    set net [[$gate findITerm CLK] getNet]
  }
  lassign [clock_offsets $pins $means] slow_before fast_before

  # feeds: the input nets of the buffers above the leaf, up to the gate
  set feeds {}
  if {$gate ne "" && [clock_driver $net] ne ""} {
    lappend feeds $net
  }
  while {1} {
    set driver [clock_driver $net]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
    if {[clock_driver $net] eq ""} {
      break
    }
    lappend feeds $net
  }
  if {![llength $feeds]} {
    continue
  }

  if {$gate ne ""} {
    set leaf $gate
    set prefix clkport_gate_[incr gate_feeds]
  } else {
    lassign [center_of $iterms] x y
    set leaf [new_clock_cell $leaf_master clkport_leaf_[incr leaves] $x $y]
    set prefix [$leaf getName]
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect [[$leaf findITerm Y] getNet]
    }
  }

  # A late group climbs the chain one feed at a time; an early group stays on
  # its own feed behind delay buffers. A feed farther than the tree's buffer
  # distance gets a repeater halfway.
  # Groups on a gate that drives its flops sat on the mean at SS and 20 to
  # 26 ps late at FF (cts-03), so the direction is taken from the middle of
  # the two offsets.
  set best ""
  set trials {}
  set late [expr {$slow_before + $fast_before > 0}]
  if {$late} {
    set choices {}
    foreach feed $feeds {
      lappend choices [list $feed 0]
    }
  } else {
    set count [expr {max(1, round(-($slow_before + $fast_before) / 2 * 1e12 / $::env(CTS_DELAY_BUF_PS)))}]
    set choices [list [list [lindex $feeds 0] [expr {$count - 1}]] [list [lindex $feeds 0] $count] \
      [list [lindex $feeds 0] [expr {$count + 1}]]]
  }
  set added {}
  foreach choice $choices {
    lassign $choice feed delays
    remove_cells $added
    set added [feed_leaf $leaf $prefix $feed $delays]
    lassign [clock_offsets $pins $means] slow_offset fast_offset
    set off [expr {max(abs($slow_offset), abs($fast_offset))}]
    lappend trials [format "%s+%d: %+.1f/%+.1f" [$feed getName] $delays [expr {$slow_offset * 1e12}] \
      [expr {$fast_offset * 1e12}]]
    if {$best eq "" || $off < [lindex $best 0]} {
      set best [list $off $feed $delays]
    }
    if {$late && $slow_offset < -$port_limit} {
      break
    }
  }

  # Between two feeds, the earlier one with delay buffers.
  if {[lindex $best 0] > $port_limit && $late && $slow_offset < -$port_limit} {
    foreach delays {1 2 3} {
      remove_cells $added
      set added [feed_leaf $leaf $prefix $feed $delays]
      lassign [clock_offsets $pins $means] slow_offset fast_offset
      set off [expr {max(abs($slow_offset), abs($fast_offset))}]
      lappend trials [format "%s+%d: %+.1f/%+.1f" [$feed getName] $delays [expr {$slow_offset * 1e12}] \
        [expr {$fast_offset * 1e12}]]
      if {$off < [lindex $best 0]} {
        set best [list $off $feed $delays]
      }
      if {$slow_offset > 0} {
        break
      }
    }
    set choice [list $feed $delays]
  }
  lassign $best off feed delays
  if {$choice ne [list $feed $delays]} {
    remove_cells $added
    feed_leaf $leaf $prefix $feed $delays
  }
  if {$gate ne "" && $feed ne [lindex $feeds 0]} {
    remove_unloaded [lindex $feeds 0]
  }
  lassign [clock_offsets $pins $means] slow_after fast_after
  lappend port_report [format "%s: %d port registers %+.1f/%+.1f ps at SS/FF, now %+.1f/%+.1f from %s (%s)" \
    $leaf_name [llength $pins] [expr {$slow_before * 1e12}] [expr {$fast_before * 1e12}] \
    [expr {$slow_after * 1e12}] [expr {$fast_after * 1e12}] [$feed getName] [join $trials ", "]]
  puts [lindex $port_report end]
}
lappend port_report "$leaves port register leaves, $gate_feeds clock gates fed again"
