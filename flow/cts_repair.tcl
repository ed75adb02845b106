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

# port buffers
# Sign-off asks for a buffer or an inverter between each switching port and
# the logic. Most outputs already come from a flop's inverter, so the new
# buffer comes out again wherever its input net holds only buffers and
# inverters. Note that remove_buffers with an empty list removes every buffer.
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] 1
}
buffer_ports -inputs -outputs -buffer_cell $::env(PORT_BUFFER_CELL)
set port_buffers {}
set spare {}
foreach inst [$block getInsts] {
  if {[dict exists $cells_before [$inst getName]]} {
    continue
  }
  set input [$inst findITerm A]
  set net [$input getNet]
  set plain 1
  foreach iterm [$net getITerms] {
    set view [lindex [get_lib_cells -quiet */[[[$iterm getInst] getMaster] getName]] 0]
    if {$iterm ne $input && ($view eq "" || !([$view is_buffer] || [$view is_inverter]))} {
      set plain 0
    }
  }
  if {$plain && ![llength [$net getBTerms]]} {
    lappend spare [$inst getName]
  } else {
    lappend port_buffers [$inst getName]
  }
}
if {[llength $spare]} {
  remove_buffers {*}$spare
}
puts "port buffers: [llength $port_buffers] kept, [llength $spare] behind an inverter or buffer removed"

estimate_parasitics -placement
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
