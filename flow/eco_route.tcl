# Walpole-ARQ routing of a repair round's touched nets
#
# Only the nets that the round touched lose their wires, so every other net
# keeps the parasitics that the round timed it on. The installed detailed
# router can stop on a pin without access point on a net that the round did
# not touch, once it rips that net's kept wires (DRT-1231; rebuild-02 round 1
# on a flop's scan input, round 2 on a clock gate's clock input). Its error
# holds only the code, so flow/eco_route.sh takes the pin from the router's
# log, and runs this script again with the wires of that pin's net and of
# the signal nets of every cell within a row and a micron of it destroyed
# too. After the last try it destroys every signal wire.
source flow/common.tcl

# seconds since the route began, in the log, to show where its time goes
set route_start [clock seconds]
proc elapsed {step} {
  puts [format "elapsed: %s at %d s" $step [expr {[clock seconds] - $::route_start}]]
}

read_corner_libraries
read_db $::env(ROUTE_ROUND_DIR)/${design}_repaired.odb
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_parasitic_model
set out_dir $::env(ROUTE_DIR)
set block [ord::get_db_block]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

proc read_names {path} {
  set names {}
  if {[file exists $path]} {
    set handle [open $path]
    foreach line [split [read $handle] "\n"] {
      if {[string trim $line] ne ""} {
        lappend names [string trim $line]
      }
    }
    close $handle
  }
  return $names
}

set reroute [read_names $::env(ROUTE_ROUND_DIR)/touched_nets.txt]

# pins without access, named by earlier tries
# The pin's own net loses its wires whatever its kind, and so do the signal
# nets of every cell within a row and a micron of the pin's cell.
set margin_x [um 1.0]
set margin_y [um 0.27]
foreach pin [lsort -unique [read_names $out_dir/access_pins.txt]] {
  set inst [$block findInst [file dirname $pin]]
  if {$inst eq "NULL"} {
    error "cell of pin $pin without access does not exist"
  }
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $margin_x}]
  set x1 [expr {[$box xMax] + $margin_x}]
  set y0 [expr {[$box yMin] - $margin_y}]
  set y1 [expr {[$box yMax] + $margin_y}]
  set own [[$inst findITerm [file tail $pin]] getNet]
  if {$own ne "NULL"} {
    lappend reroute [$own getName]
  }
  set near 0
  foreach other [$block getInsts] {
    set other_box [$other getBBox]
    if {[$other_box xMax] <= $x0 || [$other_box xMin] >= $x1 || [$other_box yMax] <= $y0 || [$other_box yMin] >= $y1} {
      continue
    }
    incr near
    foreach iterm [$other getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        lappend reroute [$net getName]
      }
    }
  }
  puts "ECO route: $pin without access, $near cells around it"
}
set rerouted 0
if {$::env(ROUTE_ALL)} {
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
} else {
  foreach name [lsort -unique $reroute] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "net $name to route again does not exist"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr rerouted
    }
  }
}
puts "ECO route: $rerouted nets lose their wires"
elapsed "database read and wires destroyed"

if {[catch {detailed_route -output_drc $out_dir/route_drc.rpt -or_seed 1 -drc_report_iter_step 5 -verbose 1 \
    -droute_end_iter $::env(DRT_END_ITERATION)} message]} {
  # flow/eco_route.sh reads the pin from the router's own lines
  puts "ECO route: detailed route stopped: $message"
  exit 3
}
elapsed "detailed route"
write_db $out_dir/${design}_routed.odb

filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

elapsed "fill and checks"
estimate_parasitics -global_routing
puts "after the ECO round, on global-route estimates"
report_checks -path_delay max -group_path_count 5 -corner slow -format full_clock_expanded \
  -fields {fanout cap slew} -digits 1 > $out_dir/timing.txt
report_checks -path_delay min -group_path_count 5 -corner fast -format full_clock_expanded \
  -digits 1 >> $out_dir/timing.txt

# Nets apart from instance names, as after detailed routing; the names that
# the rounds give their own cells never collide, but the resizer's might.
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    if {[$block findNet ${name}_net] ne "NULL"} {
      error "net ${name}_net exists already"
    }
    $net rename ${name}_net
    incr renamed
  }
}
puts "ECO route: $renamed nets renamed"
write_summary $out_dir/route.txt [list "wires_destroyed $rerouted" "route_all $::env(ROUTE_ALL)" \
  "nets_renamed $renamed"]
write_stage_summary $out_dir/summary.txt

# The database and DEF are written before any extraction, which would drop
# the router's patches.
write_db $out_dir/$design.odb
write_def $out_dir/$design.def
elapsed "timing reports and database written"
