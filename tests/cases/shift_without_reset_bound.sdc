# Bad input for the constraint check: the scan shift mode without the reset
# ports' bound, which leaves the test-mode reset paths untimed (ps, fF).
# Made from the shift constraints by deleting that one set_max_delay.

# clocks
# Both clocks come from the tester at 10 ns.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Chains shift and the tester drives the resets past the synchronizers.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM models have a typical view only, so their delays get 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x256]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x32]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x32]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set apb_edge [at_mean_arrival pclk]

# host streams, the switch core abuts
set host_inputs [get_ports {host_tx_tdata* host_tx_tkeep* host_tx_tlast host_tx_tvalid host_rx_tready}]
set host_outputs [get_ports {host_tx_tready host_rx_tdata* host_rx_tkeep* host_rx_tlast host_rx_tuser host_rx_tvalid}]
set_input_delay {*}$core_edge -max 380 $host_inputs
set_input_delay {*}$core_edge -min 0 $host_inputs
set_output_delay {*}$core_edge -max 380 $host_outputs
set_output_delay {*}$core_edge -min 0 $host_outputs

# line streams and fade status, the FEC framer is across the die
set line_inputs [get_ports {line_rx_data* line_rx_last line_rx_valid line_tx_ready fade_active}]
set line_outputs [get_ports {line_tx_data* line_tx_last line_tx_valid line_rx_ready}]
set_input_delay {*}$core_edge -max 470 $line_inputs
set_input_delay {*}$core_edge -min 0 $line_inputs
set_output_delay {*}$core_edge -max 470 $line_outputs
set_output_delay {*}$core_edge -min 0 $line_outputs

# APB
set apb_inputs [get_ports {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata* apb_pstrb*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb_edge -max 4500 $apb_inputs
set_input_delay {*}$apb_edge -min 0 $apb_inputs
# The tester strobes no APB output while shifting, so they get the shift
# budget of the other ports. With the functional 4.5 ns, the reset bound above
# could not hold the reset gating of apb_pready (route-01: -3.95 ns).
set_output_delay {*}$apb_edge -max 380 $apb_outputs
set_output_delay {*}$apb_edge -min 0 $apb_outputs

# scan ports, chain 15 on pclk and the others on clk
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_edge -max 3000 $core_scan_inputs
set_input_delay {*}$core_edge -min 0 $core_scan_inputs
set_output_delay {*}$core_edge -max 3000 $core_scan_outputs
set_output_delay {*}$core_edge -min 0 $core_scan_outputs
set_input_delay {*}$apb_edge -max 3000 [get_ports {scan_in[15]}]
set_input_delay {*}$apb_edge -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$apb_edge -max 3000 [get_ports {scan_out[15]}]
set_output_delay {*}$apb_edge -min 0 [get_ports {scan_out[15]}]

# resets
# In shift test_mode takes the resets past the synchronizers, so a reset
# reaches some registers' D pins, and the reset gating of the valid and ready
# outputs, straight from its port. As in the functional mode the resets are
# asynchronous inputs with no input delay, and every path from them keeps the
# one-cycle bound, counted from the port. An input delay at the clocks' mean
# arrival had started these paths at the tree's latency while the bound
# ignores it at the capture end (route-02: 714 ps of the 943 gone before the
# first gate, rst_n to line_tx_valid at -659 ps).
# Hold is meaningless for an asynchronous assertion.
set_false_path -hold -from [get_ports {rst_n presetn}]

# clock crossings
# The settings and snapshot crossings keep their functional bound. No chain
# crosses between the clocks, and the tester drives them from separate sources.
set to_core [get_pins {u_apb_regs/u_set_request_sync.stage1*/D u_apb_regs/u_snap_request_sync.stage1*/D u_apb_regs/cfg_*/D}]
set to_apb [get_pins {u_apb_regs/u_set_ack_sync.stage1*/D u_apb_regs/u_snap_ack_sync.stage1*/D u_apb_regs/prdata_q*/D}]
set_max_delay 943 -ignore_clock_latency -from [get_clocks pclk] -to $to_core
set_max_delay 943 -ignore_clock_latency -from [get_clocks clk] -to $to_apb
# No hold relation exists between the two tester clocks on these paths.
set_false_path -hold -from [get_clocks pclk] -to $to_core
set_false_path -hold -from [get_clocks clk] -to $to_apb
