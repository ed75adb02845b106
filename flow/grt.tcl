# Walpole-ARQ global routing on M2 to M7, with repair on its parasitics
source flow/common.tcl

read_corner_libraries
read_db $::env(CTS_REPAIR_DIR)/$design.odb
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_parasitic_model
apply_dont_use
set out_dir $::env(GRT_DIR)

# Every third M7 track is already an obstruction, so M7 keeps its stock
# adjustment. M6 is the only horizontal layer over the SRAMs, whose
# obstructions cover M1 to M4, so it keeps a light one too. The lower layers
# carry the cells' pins and the SRAMs' channels.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Clock nets route at default spacing. With the tree's double-spacing rule the
# router, when congested, frees the rule one net at a time, each with another
# round of iterations.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}

pin_access
global_route -congestion_report_file $out_dir/congestion.rpt -allow_congestion -verbose \
  -congestion_iterations $::env(GRT_CONGESTION_ITERATIONS)
estimate_parasitics -global_routing
align_port_references
report_tns -digits 1
report_worst_slack -min -digits 1

# timing repair on global-route parasitics
# The electrical repair ran at the clock stage. Run again here on global-route
# parasitics it had not finished after 40 minutes at this size.
estimate_parasitics -global_routing
if {$::env(GRT_REPAIR_SETUP)} {
  repair_timing -setup -setup_margin 0 -repair_tns $::env(GRT_REPAIR_TNS_PCT) \
    -max_passes $::env(GRT_REPAIR_PASSES)
}
# Hold was repaired after the tree. Here, on global-route parasitics, hold
# repair reroutes each touched net and had not finished after 45 minutes.
if {$::env(GRT_REPAIR_HOLD)} {
  set_test_controls free
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS)
  set_test_controls func
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS)
}
global_route -start_incremental
detailed_placement -max_displacement {2000 400}
global_route -end_incremental -allow_congestion -congestion_report_file $out_dir/congestion_repair_timing.rpt

check_placement -verbose
global_connect
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 5 -corner slow -format full_clock_expanded \
  -fields {fanout cap slew} -digits 1 > $out_dir/timing.txt
report_checks -path_delay min -group_path_count 5 -corner fast -format full_clock_expanded \
  -digits 1 >> $out_dir/timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $out_dir/timing.txt
write_stage_summary $out_dir/summary.txt

write_db $out_dir/$design.odb
