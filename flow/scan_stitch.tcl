# Scan stitch by location, after global placement

set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)
set pclk_chains $::env(SCAN_CHAINS_PCLK)
set clk_chains [expr {$chain_count - $pclk_chains}]

# clock root of a net, through clock gates and buffers
proc clock_root {net} {
  global clock_root_of
  if {[info exists clock_root_of($net)]} {
    return $clock_root_of($net)
  }
  set root ""
  foreach bterm [$net getBTerms] {
    set root [$bterm getName]
  }
  if {$root eq ""} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set driver [$iterm getInst]
      set master [[$driver getMaster] getName]
      if {[string match ICG* $master]} {
        set root [clock_root [[$driver findITerm CLK] getNet]]
      } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        set root [clock_root [[$driver findITerm A] getNet]]
      }
    }
  }
  set clock_root_of($net) $root
  return $root
}

proc clock_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  return [clock_root $net]
}

# A first synchronizer stage takes its D straight from a flop of the other clock.
proc first_stage {inst} {
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    if {[regexp {^(SDFH|DFF)} [[$driver getMaster] getName]] && [clock_of $driver] ne [clock_of $inst]} {
      return 1
    }
  }
  return 0
}

proc net_of {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# Remove the tie cells and buffers that only fed a port which the chain now drives.
proc remove_dead_driver {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0} {
    return
  }
  foreach driver $drivers {
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    foreach input $inputs {
      remove_dead_driver $input
    }
  }
  odb::dbNet_destroy $net
}

# collect the scan flops by clock
set flops(clk) {}
set flops(pclk) {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_of $inst]
  if {![info exists flops($clock)]} {
    error "scan flop [$inst getName] is clocked from '$clock', not clk or pclk"
  }
  lassign [$inst getLocation] x y
  lappend flops($clock) [list $inst $x $y]
}

# Each domain's flops follow a serpentine over vertical bands, up the even
# ones and down the odd ones, and each chain takes four bands. A chain so
# covers a column of the die and starts and ends at the south edge, where its
# ports are; horizontal bands left the upper chains' outputs 400 um from their
# ports. Chain 15 holds every pclk flop and the others share the clk flops.
proc serpentine {entries bands} {
  set by_x [lsort -integer -index 1 $entries]
  set count [llength $by_x]
  set order {}
  for {set band 0} {$band < $bands} {incr band} {
    set first [expr {$band * $count / $bands}]
    set last [expr {($band + 1) * $count / $bands - 1}]
    set column [lsort -integer -index 2 [lrange $by_x $first $last]]
    if {$band % 2} {
      set column [lreverse $column]
    }
    lappend order {*}$column
  }
  return $order
}

set chains {}
foreach {clock chains_here first_chain} [list clk $clk_chains 0 pclk $pclk_chains $clk_chains] {
  set order [serpentine $flops($clock) [expr {4 * $chains_here}]]
  set count [llength $order]
  for {set index 0} {$index < $chains_here} {incr index} {
    set first [expr {$index * $count / $chains_here}]
    set last [expr {($index + 1) * $count / $chains_here - 1}]
    set cells {}
    foreach entry [lrange $order $first $last] {
      lappend cells [lindex $entry 0]
    }
    # A chain must not end on a first synchronizer stage, whose output
    # would then also reach scan_out.
    for {set back [expr {[llength $cells] - 1}]} {$back > 0 && [first_stage [lindex $cells $back]]} {incr back -1} {}
    if {$back != [llength $cells] - 1} {
      set tail [lindex $cells $back]
      set cells [lreplace $cells $back $back]
      lappend cells $tail
    }
    lappend chains [list [expr {$first_chain + $index}] $clock $cells]
  }
}

# stitch
# SDFH has only QN, so every cell inverts the chain data. The report gives
# each chain's count of inversions for the test program.
set report {}
foreach chain [lsort -integer -index 0 $chains] {
  lassign $chain index clock cells
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $previous
  }
  foreach cell $cells {
    [$cell findITerm SI] connect $previous
    set previous [net_of [$cell findITerm QN] "scan_net_[$cell getId]"]
  }
  set old_net [$scan_out getNet]
  if {$old_net ne "NULL"} {
    $scan_out disconnect
    remove_dead_driver $old_net
  }
  $scan_out connect $previous

  set last [lindex $cells end]
  lappend report [format "chain %d clock %s length %d inversions %d first %s last %s" $index $clock \
    [llength $cells] [llength $cells] [[lindex $cells 0] getName] [$last getName]]
}
foreach chain [lsort -integer -index 0 $chains] {
  lassign $chain index clock cells
  foreach cell $cells {
    lappend report "cell $index [$cell getName]"
  }
}
write_summary $chain_dir/scan_chains.txt $report
puts [join [lrange $report 0 [expr {$chain_count - 1}]] "\n"]
