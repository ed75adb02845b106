# Quick slow-corner timing of one unit netlist, unplaced, with ideal clocks
set top $::env(UNIT_TOP)
set build $::env(UNIT_BUILD)
set platform $::env(FLOW_HOME)/platforms/asap7

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
foreach group {SIMPLE AO OA INVBUF SEQ} {
  read_liberty $build/lib/${group}_LVT_SS.lib
}
read_verilog $build/$top.v
link_design $top

create_clock -name clk -period 943 [get_ports clk]
set_clock_uncertainty 28 [get_clocks clk]
set_input_delay 0 -clock clk [delete_from_list [all_inputs] [get_ports clk]]
set_output_delay 0 -clock clk [all_outputs]

# line ports carry the block's own budget
if {$top == "arq_slot_arbiter"} {
  set_input_delay 470 -clock clk [get_ports {line_tx_ready fade_active}]
  set_output_delay 470 -clock clk [get_ports {line_tx_data* line_tx_last line_tx_valid}]
}

source $platform/setRC.tcl
repair_design -buffer_gain 4.0

report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay max -fields {fanout} -digits 0
if {$top == "arq_window_tracker"} {
  report_checks -path_delay max -through [get_ports rx_block_good] -fields {fanout} -digits 0
  report_checks -path_delay max -to [get_ports {pick_valid pick_reissue pick_slot*}] -format end
} else {
  report_checks -path_delay max -through [get_ports line_tx_ready] -fields {fanout} -digits 0
}
report_wns
report_tns
