# Walpole-ARQ timing repair after the clock tree, at SS for setup and at both corners for hold
source flow/common.tcl

read_corner_libraries
read_db $::env(CTS_DIR)/$design.odb

# Port budgets now count from the built tree's mean arrival.
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_parasitic_model
apply_dont_use
set out_dir $::env(CTS_REPAIR_DIR)

set block [ord::get_db_block]
source flow/scan_reorder.tcl

estimate_parasitics -placement
align_port_references
report_tns -digits 1
report_worst_slack -min -digits 1

set_test_controls free
repair_design
set_test_controls func
repair_timing -setup -setup_margin 0 -repair_tns $::env(CTS_REPAIR_TNS_PCT) \
  -max_passes $::env(CTS_REPAIR_PASSES)
set_test_controls free
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS)
set_test_controls func
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS)

detailed_placement -max_displacement {2000 400}
check_placement -verbose
global_connect
estimate_parasitics -placement

report_checks -path_delay max -group_path_count 5 -corner slow -format full_clock_expanded \
  -fields {fanout cap slew} -digits 1 > $out_dir/timing.txt
report_checks -path_delay min -group_path_count 5 -corner fast -format full_clock_expanded \
  -digits 1 >> $out_dir/timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $out_dir/timing.txt
report_clock_skew -setup -digits 1 > $out_dir/skew.txt
report_clock_skew -hold -digits 1 >> $out_dir/skew.txt
write_stage_summary $out_dir/summary.txt

write_db $out_dir/$design.odb
