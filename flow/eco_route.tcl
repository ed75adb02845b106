# Walpole-ARQ routing of a repair round's touched nets
#
# Only the nets that the round touched lose their wires, so every other net
# keeps the parasitics that the round timed it on. A detailed route that kept
# the other wires once stopped on a pin without access on an untouched net
# (route-01, DRT-1231). The nets and instances that the router's error names
# are then written out, and flow/eco_route.sh runs this script again with
# their wires destroyed too; after the last try it destroys every signal wire.
source flow/common.tcl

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

set reroute [concat [read_names $::env(ROUTE_ROUND_DIR)/touched_nets.txt] [read_names $out_dir/access_nets.txt]]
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

if {[catch {detailed_route -output_drc $out_dir/route_drc.rpt -or_seed 1 -drc_report_iter_step 5 -verbose 1 \
    -droute_end_iter $::env(DRT_END_ITERATION)} message]} {
  # nets of the objects that the error names
  set nets {}
  foreach word [regsub -all {[,;:()'"]} $message " "] {
    set net [$block findNet $word]
    if {$net ne "NULL"} {
      lappend nets $word
      continue
    }
    set inst [$block findInst [file dirname $word]]
    if {$inst eq "NULL"} {
      set inst [$block findInst $word]
    }
    if {$inst ne "NULL"} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
          lappend nets [$net getName]
        }
      }
    }
  }
  puts "ECO route: detailed route stopped: $message"
  puts "ECO route: [llength $nets] nets named by the error"
  set handle [open $out_dir/access_nets.txt a]
  foreach name [lsort -unique $nets] {
    puts $handle $name
  }
  close $handle
  exit 3
}
write_db $out_dir/${design}_routed.odb

filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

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
