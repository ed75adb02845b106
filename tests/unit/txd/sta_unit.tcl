# Unplaced slow-corner timing of one synthesized transmit unit, fanout buffered, no wires
set platform $::env(FLOW_HOME)/platforms/asap7
set unit $::env(UNIT)
set unit_dir $::env(UNIT_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef {asap7sc7p5t_28_L_1x_220121a.lef fakeram7_256x256.lef fakeram7_256x32.lef} {
  read_lef $platform/lef/$lef
}
foreach lib [glob $::env(LIB_DIR)/*.lib] {
  read_liberty $lib
}
read_liberty $platform/lib/NLDM/fakeram7_256x256.lib
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib
read_verilog $unit_dir/$unit.v
link_design $unit

create_clock -name clk -period 943 [get_ports clk]
set_clock_uncertainty 28 [get_clocks clk]
set_input_delay 100 -clock clk [delete_from_list [all_inputs] [get_ports clk]]
set_output_delay 100 -clock clk [all_outputs]
set host_inputs [get_ports {host_tx_tdata* host_tx_tkeep* host_tx_tlast host_tx_tvalid}]
if {[llength $host_inputs] > 0} {
  set_input_delay 380 -clock clk $host_inputs
  set_output_delay 380 -clock clk [get_ports host_tx_tready]
}
set_load 2 [all_outputs]
set_false_path -from [get_ports {core_reset port_reset power_on_reset scan_en}]

source $platform/setRC.tcl
set_max_fanout 12 [current_design]
repair_design -buffer_gain 4.0

report_checks -path_delay max -group_path_count 40 -format end
report_checks -path_delay max -group_path_count 3 -fields {fanout net}
report_wns
report_tns
report_design_area

# worst paths with register names, for the depth summary
report_checks -path_delay max -group_path_count 400 -endpoint_path_count 1 -fields {net} > $unit_dir/$unit.paths.txt

# the groups named in the timing review, when both units are present
proc register_inputs {nets} {
  set pins {}
  foreach q [get_pins -of_objects [get_nets $nets] -filter "direction == output"] {
    set cell [get_cells -of_objects $q]
    if {[string match "DFF*" [get_property [get_lib_cells -of_objects $cell] name]]} {
      lappend pins [get_pins -of_objects $cell -filter "name == D"]
    }
  }
  return $pins
}

set descriptor_macros [get_cells -hierarchical -filter "ref_name == fakeram7_256x32"]
if {[llength $descriptor_macros] > 0 && [llength [get_nets -quiet u_tx_segmenter.txw_data*]] > 0} {
  puts "descriptor macro pins"
  report_checks -path_delay max -to [get_pins -of_objects $descriptor_macros -filter "direction == input"] -fields {net}
  puts "segmenter write register"
  report_checks -path_delay max -to [register_inputs {u_tx_segmenter.txw_data*}] -fields {net}
  if {[llength [get_nets -quiet u_tx_segmenter.credit_return]] > 0} {
    puts "returns from the buffer"
    report_checks -path_delay max -to [register_inputs {u_tx_segmenter.credit_return u_tx_segmenter.done_return}] -fields {net}
  }
  puts "segmenter pipeline advance"
  report_checks -path_delay max -to [register_inputs {u_tx_segmenter.bb_sof u_tx_segmenter.next_seq*}] -fields {net}
}
