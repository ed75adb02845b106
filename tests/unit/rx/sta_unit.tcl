# Register-to-register timing of one synthesized receive unit at the slow corner, fanout buffered, without wires
set kit_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach lef {asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef fakeram7_256x256.lef fakeram7_256x32.lef} {
  read_lef $lef_dir/$lef
}
foreach lib [glob $::env(LIB_DIR)/*.lib] {
  read_liberty $lib
}
read_liberty $kit_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
read_liberty $kit_dir/fakeram7_256x256.lib
read_liberty $kit_dir/fakeram7_256x32.lib
read_verilog $::env(NETLIST)
link_design $::env(UNIT)

create_clock -name clk -period 943 [get_ports clk]
set_clock_uncertainty 28 [get_clocks clk]
set_input_delay 100 -clock clk [delete_from_list [all_inputs] [get_ports clk]]
set_output_delay 100 -clock clk [all_outputs]
set_load 2 [all_outputs]
set_false_path -from [get_ports core_reset]

source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_max_fanout 12 [current_design]
repair_design -buffer_gain 4.0
repair_timing -setup -skip_pin_swap

report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay max -fields {fanout} -digits 1
report_wns
report_design_area
