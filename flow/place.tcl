# Walpole-ARQ placement repair: electrical and setup repair at SS, detailed placement, reports
source flow/common.tcl

read_libraries
read_db $::env(GLOBAL_DIR)/$design.odb
read_constraints $::env(SDC_FILE)
set_parasitic_model
set out_dir $::env(PLACE_DIR)
set block [ord::get_db_block]

apply_dont_use

# worst paths with their depth and units
proc report_worst_paths {path count} {
  set lines {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
    set start [get_full_name [get_property $path_end startpoint]]
    set end [get_full_name [get_property $path_end endpoint]]
    set cells {}
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} {
        continue
      }
      set name [get_full_name [$pin instance]]
      if {[lsearch -exact $cells $name] < 0} {
        lappend cells $name
      }
    }
    lappend lines [format "%8.1f  depth %2d  %-32s %s -> %s" [get_property $path_end slack] \
      [expr {[llength $cells] - 1}] "[unit_of $start] -> [unit_of $end]" $start $end]
  }
  write_summary $path $lines
  return $lines
}

# output gates at their pins
# Global placement weighs wire length alone. The gates of the stream
# handshakes also read the power-on and port reset synchronizers, which sit by
# the reset pins, so it drew them there: in rebuild-06 the gate of
# line_tx_valid sat 200 um south of its pin and of its register, and the path
# missed by 94 ps at placement. The combinational cells whose outputs reach
# only such a port move to the pin, just inside the core; detailed placement
# legalizes them below.
proc port_cone {bterm} {
  set cone [dict create]
  set todo [list [$bterm getNet]]
  while {[llength $todo]} {
    set net [lindex $todo 0]
    set todo [lrange $todo 1 end]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [dict exists $cone $driver]} {
      continue
    }
    set master [$driver getMaster]
    if {[$master isSequential] || [$master isBlock]} {
      continue
    }
    set own 1
    foreach out [$driver getITerms] {
      if {![$out isOutputSignal] || [$out getNet] eq "NULL"} {
        continue
      }
      foreach other [[$out getNet] getBTerms] {
        if {$other ne $bterm} {
          set own 0
        }
      }
      foreach load [[$out getNet] getITerms] {
        if {![$load isOutputSignal] && ![dict exists $cone [$load getInst]]} {
          set own 0
        }
      }
    }
    if {!$own} {
      continue
    }
    dict set cone $driver 1
    foreach in [$driver getITerms] {
      if {[$in isInputSignal] && [$in getNet] ne "NULL"} {
        lappend todo [$in getNet]
      }
    }
  }
  return [dict keys $cone]
}
set core [$block getCoreArea]
foreach port_name $::env(PLACE_PORT_CONES) {
  set bterm [$block findBTerm $port_name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "no port $port_name to place its gates at"
  }
  lassign [$bterm getFirstPinLocation] found pin_x pin_y
  if {!$found} {
    error "port $port_name has no placed pin"
  }
  set cone [port_cone $bterm]
  foreach inst $cone {
    set master [$inst getMaster]
    set x [expr {min(max($pin_x, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max($pin_y, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  puts "port gates: [llength $cone] cells of $port_name moved to its pin"
}

# repair
estimate_parasitics -placement
set_test_controls free
repair_design
set_test_controls func
report_worst_paths $out_dir/worst_paths_before_repair.txt 3000
report_tns -digits 1
# Setup repair is bounded: with the RTL's deepest paths near twice the period
# an open-ended run did not finish its first pass in ten minutes.
if {$::env(PLACE_REPAIR_TIMING)} {
  repair_timing -setup -setup_margin 0 -repair_tns $::env(PLACE_REPAIR_TNS_PCT) \
    -max_passes $::env(PLACE_REPAIR_PASSES)
}
# Repair buffers on long nets can land over a macro, 40 um from the nearest
# row, beyond the legalizer's default reach (DPL-0036 on 52 cells).
detailed_placement -max_displacement {2000 400}
check_placement -verbose
global_connect
estimate_parasitics -placement

# reports
set report_file $out_dir/timing.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} \
  -digits 1 > $report_file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_file

set core [$block getCoreArea]
set core_area [expr {[dbu_um [$core dx]] * [dbu_um [$core dy]]}]
set cells 0
set taps 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[dbu_um [$master getWidth]] * [dbu_um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[string match TAPCELL* [$master getName]]} {
    incr taps
  } else {
    incr cells
  }
}
set summary {}
lappend summary [format "setup_wns_ps %.1f" [worst_slack -max]]
lappend summary [format "setup_tns_ps %.1f" [total_negative_slack -max]]
lappend summary "cells $cells"
lappend summary "taps $taps"
lappend summary [format "cell_area_um2 %.1f" $cell_area]
lappend summary [format "utilization_pct %.2f" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
write_summary $out_dir/summary.txt $summary
puts [join $summary "\n"]
puts [join [lrange [report_worst_paths $out_dir/worst_paths.txt 200] 0 9] "\n"]

write_db $out_dir/$design.odb
write_def $out_dir/$design.def
