# Walpole-ARQ routing of the second ECO round
#
# As in the first round, every signal net is routed again from its guides,
# since a detailed route that kept the other wires stopped on a pin without
# access on an untouched net (route-01, DRT-1231).
source flow/common.tcl

read_corner_libraries
read_db $::env(ECO2_DIR)/${design}_repaired.odb
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_parasitic_model
set out_dir $::env(ECO2_ROUTE_DIR)
set block [ord::get_db_block]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set rerouted 0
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

detailed_route -output_drc $out_dir/route_drc.rpt -or_seed 1 -drc_report_iter_step 5 -verbose 1 \
  -droute_end_iter $::env(DRT_END_ITERATION)
write_db $out_dir/${design}_routed.odb

filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

estimate_parasitics -global_routing
puts "after the second ECO round, on global-route estimates"
report_checks -path_delay max -group_path_count 5 -corner slow -format full_clock_expanded \
  -fields {fanout cap slew} -digits 1 > $out_dir/timing.txt
report_checks -path_delay min -group_path_count 5 -corner fast -format full_clock_expanded \
  -digits 1 >> $out_dir/timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $out_dir/timing.txt
write_summary $out_dir/route.txt [list "wires_destroyed $rerouted"]
write_stage_summary $out_dir/summary.txt

# The database and DEF are written before any extraction, which would drop
# the router's patches.
write_db $out_dir/$design.odb
write_def $out_dir/$design.def
