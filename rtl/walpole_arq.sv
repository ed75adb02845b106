// Walpole-ARQ top: unit wiring, reset synchronizers and scan ports
module walpole_arq #(
  parameter int WINDOW_BLOCKS = 512
) (
  // clocks, resets and test
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  // host transmit stream
  input  logic [255:0] host_tx_tdata,
  input  logic [31:0]  host_tx_tkeep,
  input  logic         host_tx_tlast,
  input  logic         host_tx_tvalid,
  output logic         host_tx_tready,

  // host receive stream
  output logic [255:0] host_rx_tdata,
  output logic [31:0]  host_rx_tkeep,
  output logic         host_rx_tlast,
  output logic         host_rx_tuser,
  output logic         host_rx_tvalid,
  input  logic         host_rx_tready,

  // line transmit stream
  output logic [255:0] line_tx_data,
  output logic         line_tx_last,
  output logic         line_tx_valid,
  input  logic         line_tx_ready,

  // line receive stream
  input  logic [255:0] line_rx_data,
  input  logic         line_rx_last,
  input  logic         line_rx_valid,
  output logic         line_rx_ready,

  // fade status
  input  logic         fade_active,

  // APB
  input  logic [11:0]  apb_paddr,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [31:0]  apb_pwdata,
  input  logic [3:0]   apb_pstrb,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr
);

  localparam int SLOT_W = $clog2(WINDOW_BLOCKS);
  localparam int EVENTS = 13;

  // resets
  logic core_reset_n;
  logic apb_reset_n;
  logic apb_reset_n_clk;
  logic core_reset_n_pclk;
  logic port_reset_west;
  logic core_reset;
  logic apb_reset;
  logic apb_reset_clk;
  logic core_reset_pclk;

  arq_reset_sync u_core_reset_sync (
    .clk(clk),
    .reset_n_in(rst_n),
    .test_mode(test_mode),
    .reset_n_out(core_reset_n)
  );

  // The host handshakes take the core reset from a synchronizer of their own
  // at the west edge, so that the gating stays next to its pins. The line
  // handshakes have one each inside the slot arbiter and the checker.
  logic port_reset_west_n;

  arq_reset_sync u_port_reset_west (
    .clk(clk),
    .reset_n_in(rst_n),
    .test_mode(test_mode),
    .reset_n_out(port_reset_west_n)
  );

  // Both resets low together, as at power-up, close the host handshakes at
  // once. Until the first clk edge the registered gates hold random values.
  logic power_reset_n;
  logic port_powered_west;

  assign power_reset_n = rst_n | presetn;

  arq_reset_sync u_port_power_west (
    .clk(clk),
    .reset_n_in(power_reset_n),
    .test_mode(test_mode),
    .reset_n_out(port_powered_west)
  );

  arq_reset_sync u_apb_reset_sync (
    .clk(pclk),
    .reset_n_in(presetn),
    .test_mode(test_mode),
    .reset_n_out(apb_reset_n)
  );

  arq_reset_sync u_apb_reset_to_core (
    .clk(clk),
    .reset_n_in(presetn),
    .test_mode(test_mode),
    .reset_n_out(apb_reset_n_clk)
  );

  arq_reset_sync u_core_reset_to_apb (
    .clk(pclk),
    .reset_n_in(rst_n),
    .test_mode(test_mode),
    .reset_n_out(core_reset_n_pclk)
  );

  assign port_reset_west = ~port_reset_west_n;
  assign apb_reset = ~apb_reset_n;
  assign apb_reset_clk = ~apb_reset_n_clk;
  assign core_reset_pclk = ~core_reset_n_pclk;

  // core reset distribution
  // The units take a registered copy, and each unit registers it once more,
  // which keeps the wide reset trees off the paths into their logic. The
  // ports are released first, while every ready and valid register is clear.
  always_ff @(posedge clk) begin
    core_reset <= ~core_reset_n;
  end

  // both resets together act as power-up
  logic power_on_reset;

  assign power_on_reset = apb_reset_clk & core_reset;

  // scan chains are stitched in the layout
  assign scan_out = '0;

  // settings in force
  logic [15:0] cfg_window;
  logic [15:0] cfg_timeout;
  logic [15:0] cfg_holdoff;
  logic [15:0] cfg_ack_interval;

  // transmit data path
  logic [15:0]        tx_write_seq;
  logic [15:0]        tx_base_seq;
  logic               txw_valid;
  logic [3:0]         txw_bank;
  logic [7:0]         txw_row;
  logic [255:0]       txw_data;
  logic               txw_credit;
  logic               txdw_valid;
  logic [SLOT_W-1:0]  txdw_slot;
  logic [31:0]        txdw_data;
  logic               txdw_done;
  logic               txr_valid;
  logic [SLOT_W-1:0]  txr_slot;
  logic [1:0]         txr_beat;
  logic               txr_data_valid;
  logic [255:0]       txr_data;
  logic               txaw_valid;
  logic [SLOT_W-1:0]  txaw_slot;
  logic [31:0]        txaw_data;
  logic               txtr_valid;
  logic [SLOT_W-1:0]  txtr_slot;
  logic               txtr_ready;
  logic               txtr_data_valid;
  logic [31:0]        txtr_data;

  // transmit control
  logic               restart_pending;
  logic [7:0]         local_epoch;
  logic [7:0]         far_epoch_echo;
  logic               rx_resync_armed;
  logic [15:0]        rx_resync_seq;
  logic               ctl_ready;
  logic               ctl_hold;
  logic [1:0]         ctl_beat_sel;
  logic [255:0]       ctl_beat_data;
  logic               ctl_sent;
  logic               ctl_nack;
  logic               ctl_current;
  logic               restart_changed;
  logic               restart_heard;
  logic               rx_gap;

  // receive stream towards the window tracker
  logic               rx_beat_valid;
  logic [1:0]         rx_beat_index;
  logic [255:0]       rx_beat_data;
  logic               rx_block_good;

  // receive state towards the control builder
  logic [15:0]              rx_ack_seq;
  logic [SLOT_W-1:0]        rx_ack_slot;
  logic [15:0]              rx_count;
  logic [15:0]              rx_deliver_seq;
  logic [WINDOW_BLOCKS-1:0] rx_received;

  // decision interface between the window tracker and the slot arbiter
  logic               pick_valid;
  logic               pick_reissue;
  logic [SLOT_W-1:0]  pick_slot;
  logic               pick_take;
  logic [15:0]        tx_time;
  logic               fade;
  logic               fade_end;

  // receive path internals
  localparam int RX_BANK_W = $clog2(WINDOW_BLOCKS / 64);
  logic               rx_synced;
  logic [SLOT_W:0]    rx_slot_base;
  logic               rxw_open;
  logic               rxw_valid;
  logic [SLOT_W:0]    rxw_slot;
  logic [1:0]         rxw_beat;
  logic [255:0]       rxw_data;
  logic               rxdw_valid;
  logic [SLOT_W-1:0]  rxdw_slot;
  logic [31:0]        rxdw_data;
  logic               rx_done_valid;
  logic [15:0]        rx_done_seq;
  logic [SLOT_W-1:0]  rx_done_slot;
  logic               rxr_valid;
  logic [RX_BANK_W-1:0] rxr_bank;
  logic [7:0]         rxr_row;
  logic               rxr_ready;
  logic               rxr_data_valid;
  logic [255:0]       rxr_data;
  logic               rxdr_valid;
  logic [SLOT_W-1:0]  rxdr_slot;
  logic               rxdr_ready;
  logic               rxdr_data_valid;
  logic [31:0]        rxdr_data;
  logic               rx_free;

  // events
  logic [EVENTS-1:0]  events;
  logic [EVENTS*32-1:0] counter_values;

  arq_tx_segmenter #(.WINDOW_BLOCKS(WINDOW_BLOCKS)) u_tx_segmenter (
    .clk(clk),
    .core_reset(core_reset),
    .port_reset(port_reset_west),
    .port_powered(port_powered_west),
    .power_on_reset(power_on_reset),
    .scan_en(scan_en),
    .host_tx_tdata(host_tx_tdata),
    .host_tx_tkeep(host_tx_tkeep),
    .host_tx_tlast(host_tx_tlast),
    .host_tx_tvalid(host_tx_tvalid),
    .host_tx_tready(host_tx_tready),
    .cfg_window(cfg_window),
    .tx_base_seq(tx_base_seq),
    .tx_write_seq(tx_write_seq),
    .txw_valid(txw_valid),
    .txw_bank(txw_bank),
    .txw_row(txw_row),
    .txw_data(txw_data),
    .txw_credit(txw_credit),
    .txdw_valid(txdw_valid),
    .txdw_slot(txdw_slot),
    .txdw_data(txdw_data),
    .txdw_done(txdw_done),
    .ev_frame_accepted(events[0]),
    .ev_frame_dropped(events[1])
  );

  arq_tx_buffer #(.WINDOW_BLOCKS(WINDOW_BLOCKS)) u_tx_buffer (
    .clk(clk),
    .core_reset(core_reset),
    .scan_en(scan_en),
    .txw_valid(txw_valid),
    .txw_bank(txw_bank),
    .txw_row(txw_row),
    .txw_data(txw_data),
    .txw_credit(txw_credit),
    .txdw_valid(txdw_valid),
    .txdw_slot(txdw_slot),
    .txdw_data(txdw_data),
    .txdw_done(txdw_done),
    .txr_valid(txr_valid),
    .txr_slot(txr_slot),
    .txr_beat(txr_beat),
    .txr_data_valid(txr_data_valid),
    .txr_data(txr_data),
    .txaw_valid(txaw_valid),
    .txaw_slot(txaw_slot),
    .txaw_data(txaw_data),
    .txtr_valid(txtr_valid),
    .txtr_slot(txtr_slot),
    .txtr_ready(txtr_ready),
    .txtr_data_valid(txtr_data_valid),
    .txtr_data(txtr_data)
  );

  arq_window_tracker #(.WINDOW_BLOCKS(WINDOW_BLOCKS)) u_window_tracker (
    .clk(clk),
    .core_reset(core_reset),
    .power_on_reset(power_on_reset),
    .scan_en(scan_en),
    .cfg_window(cfg_window),
    .cfg_timeout(cfg_timeout),
    .cfg_holdoff(cfg_holdoff),
    .tx_write_seq(tx_write_seq),
    .tx_base_seq(tx_base_seq),
    .rx_beat_valid(rx_beat_valid),
    .rx_beat_index(rx_beat_index),
    .rx_beat_data(rx_beat_data),
    .rx_block_good(rx_block_good),
    .txtr_valid(txtr_valid),
    .txtr_slot(txtr_slot),
    .txtr_ready(txtr_ready),
    .txtr_data_valid(txtr_data_valid),
    .txtr_data(txtr_data),
    .pick_valid(pick_valid),
    .pick_reissue(pick_reissue),
    .pick_slot(pick_slot),
    .pick_take(pick_take),
    .tx_time(tx_time),
    .fade(fade),
    .fade_end(fade_end),
    .restart_pending(restart_pending),
    .local_epoch(local_epoch),
    .far_epoch_echo(far_epoch_echo),
    .rx_resync_armed(rx_resync_armed),
    .rx_resync_seq(rx_resync_seq),
    .restart_changed(restart_changed),
    .restart_heard(restart_heard),
    .ev_timer_expiry(events[5]),
    .ev_far_restart(events[12])
  );

  arq_slot_arbiter #(.WINDOW_BLOCKS(WINDOW_BLOCKS)) u_slot_arbiter (
    .clk(clk),
    .core_reset(core_reset),
    .rst_n(rst_n),
    .presetn(presetn),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .cfg_ack_interval(cfg_ack_interval),
    .fade_active(fade_active),
    .fade(fade),
    .fade_end(fade_end),
    .restart_pending(restart_pending),
    .restart_heard(restart_heard),
    .pick_valid(pick_valid),
    .pick_reissue(pick_reissue),
    .pick_slot(pick_slot),
    .pick_take(pick_take),
    .tx_time(tx_time),
    .ctl_nack(ctl_nack),
    .ctl_current(ctl_current),
    .ctl_ready(ctl_ready),
    .ctl_hold(ctl_hold),
    .ctl_beat_sel(ctl_beat_sel),
    .ctl_beat_data(ctl_beat_data),
    .ctl_sent(ctl_sent),
    .txr_valid(txr_valid),
    .txr_slot(txr_slot),
    .txr_beat(txr_beat),
    .txr_data_valid(txr_data_valid),
    .txr_data(txr_data),
    .txaw_valid(txaw_valid),
    .txaw_slot(txaw_slot),
    .txaw_data(txaw_data),
    .line_tx_data(line_tx_data),
    .line_tx_last(line_tx_last),
    .line_tx_valid(line_tx_valid),
    .line_tx_ready(line_tx_ready),
    .ev_block_new_sent(events[2]),
    .ev_block_reissued(events[3]),
    .ev_control_sent(events[4])
  );

  arq_ctrl_builder #(.WINDOW_BLOCKS(WINDOW_BLOCKS)) u_ctrl_builder (
    .clk(clk),
    .core_reset(core_reset),
    .scan_en(scan_en),
    .rx_ack_seq(rx_ack_seq),
    .rx_ack_slot(rx_ack_slot),
    .rx_count(rx_count),
    .rx_deliver_seq(rx_deliver_seq),
    .rx_received(rx_received),
    .rx_gap(rx_gap),
    .tx_base_seq(tx_base_seq),
    .restart_pending(restart_pending),
    .restart_changed(restart_changed),
    .local_epoch(local_epoch),
    .far_epoch_echo(far_epoch_echo),
    .ctl_ready(ctl_ready),
    .ctl_nack(ctl_nack),
    .ctl_current(ctl_current),
    .ctl_hold(ctl_hold),
    .ctl_sent(ctl_sent),
    .ctl_beat_sel(ctl_beat_sel),
    .ctl_beat_data(ctl_beat_data)
  );

  arq_rx_checker #(.WINDOW_BLOCKS(WINDOW_BLOCKS)) u_rx_checker (
    .clk(clk),
    .core_reset(core_reset),
    .rst_n(rst_n),
    .presetn(presetn),
    .test_mode(test_mode),
    .line_rx_data(line_rx_data),
    .line_rx_last(line_rx_last),
    .line_rx_valid(line_rx_valid),
    .line_rx_ready(line_rx_ready),
    .rx_beat_valid(rx_beat_valid),
    .rx_beat_index(rx_beat_index),
    .rx_beat_data(rx_beat_data),
    .rx_block_good(rx_block_good),
    .rx_resync_armed(rx_resync_armed),
    .rx_resync_good(rx_block_good),
    .rx_synced(rx_synced),
    .rx_deliver_seq(rx_deliver_seq),
    .rx_slot_base(rx_slot_base),
    .rx_received(rx_received),
    .rxw_open(rxw_open),
    .rxw_valid(rxw_valid),
    .rxw_slot(rxw_slot),
    .rxw_beat(rxw_beat),
    .rxw_data(rxw_data),
    .rxdw_valid(rxdw_valid),
    .rxdw_slot(rxdw_slot),
    .rxdw_data(rxdw_data),
    .rx_done_valid(rx_done_valid),
    .rx_done_seq(rx_done_seq),
    .rx_done_slot(rx_done_slot),
    .ev_block_accepted(events[6]),
    .ev_crc_error(events[7]),
    .ev_block_rejected(events[8]),
    .ev_control_accepted(events[9])
  );

  arq_rx_buffer #(.WINDOW_BLOCKS(WINDOW_BLOCKS)) u_rx_buffer (
    .clk(clk),
    .core_reset(core_reset),
    .scan_en(scan_en),
    .rxw_open(rxw_open),
    .rxw_valid(rxw_valid),
    .rxw_slot(rxw_slot),
    .rxw_beat(rxw_beat),
    .rxw_data(rxw_data),
    .rxdw_valid(rxdw_valid),
    .rxdw_slot(rxdw_slot),
    .rxdw_data(rxdw_data),
    .rxr_valid(rxr_valid),
    .rxr_bank(rxr_bank),
    .rxr_row(rxr_row),
    .rxr_ready(rxr_ready),
    .rxr_data_valid(rxr_data_valid),
    .rxr_data(rxr_data),
    .rxdr_valid(rxdr_valid),
    .rxdr_slot(rxdr_slot),
    .rxdr_ready(rxdr_ready),
    .rxdr_data_valid(rxdr_data_valid),
    .rxdr_data(rxdr_data)
  );

  arq_rx_tracker #(.WINDOW_BLOCKS(WINDOW_BLOCKS)) u_rx_tracker (
    .clk(clk),
    .core_reset(core_reset),
    .rx_resync_armed(rx_resync_armed),
    .rx_resync_good(rx_block_good),
    .rx_resync_base(rx_resync_seq),
    .rx_done_valid(rx_done_valid),
    .rx_done_seq(rx_done_seq),
    .rx_done_slot(rx_done_slot),
    .rx_free(rx_free),
    .rx_synced(rx_synced),
    .rx_ack_seq(rx_ack_seq),
    .rx_ack_slot(rx_ack_slot),
    .rx_count(rx_count),
    .rx_deliver_seq(rx_deliver_seq),
    .rx_slot_base(rx_slot_base),
    .rx_received(rx_received),
    .rx_gap(rx_gap)
  );

  arq_rx_deliver #(.WINDOW_BLOCKS(WINDOW_BLOCKS)) u_rx_deliver (
    .clk(clk),
    .core_reset(core_reset),
    .port_reset(port_reset_west),
    .port_powered(port_powered_west),
    .scan_en(scan_en),
    .rx_resync_armed(rx_resync_armed),
    .rx_resync_good(rx_block_good),
    .rx_resync_base(rx_resync_seq),
    .rx_ack_seq(rx_ack_seq),
    .rx_free(rx_free),
    .rxr_valid(rxr_valid),
    .rxr_bank(rxr_bank),
    .rxr_row(rxr_row),
    .rxr_ready(rxr_ready),
    .rxr_data_valid(rxr_data_valid),
    .rxr_data(rxr_data),
    .rxdr_valid(rxdr_valid),
    .rxdr_slot(rxdr_slot),
    .rxdr_ready(rxdr_ready),
    .rxdr_data_valid(rxdr_data_valid),
    .rxdr_data(rxdr_data),
    .host_rx_tdata(host_rx_tdata),
    .host_rx_tkeep(host_rx_tkeep),
    .host_rx_tlast(host_rx_tlast),
    .host_rx_tuser(host_rx_tuser),
    .host_rx_tvalid(host_rx_tvalid),
    .host_rx_tready(host_rx_tready),
    .ev_frame_delivered(events[10]),
    .ev_frame_aborted(events[11])
  );

  arq_counters #(.EVENTS(EVENTS)) u_counters (
    .clk(clk),
    .core_reset(core_reset),
    .events(events),
    .counter_values(counter_values)
  );

  arq_apb_regs #(.WINDOW_BLOCKS(WINDOW_BLOCKS), .EVENTS(EVENTS)) u_apb_regs (
    .pclk(pclk),
    .apb_reset(apb_reset),
    .core_reset_pclk(core_reset_pclk),
    .clk(clk),
    .core_reset(core_reset),
    .apb_reset_clk(apb_reset_clk),
    .apb_paddr(apb_paddr),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_pwdata(apb_pwdata),
    .apb_pstrb(apb_pstrb),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .counter_values(counter_values),
    .cfg_window(cfg_window),
    .cfg_timeout(cfg_timeout),
    .cfg_holdoff(cfg_holdoff),
    .cfg_ack_interval(cfg_ack_interval)
  );

endmodule
