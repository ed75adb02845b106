// Segmenter and retransmit buffer joined as in the top, for unit timing
module arq_txd_pair #(
  parameter int WINDOW_BLOCKS = 512
) (
  input  logic                             clk,
  input  logic                             core_reset,
  input  logic                             port_reset,
  input  logic                             power_on_reset,
  input  logic                             scan_en,

  input  logic [255:0]                     host_tx_tdata,
  input  logic [31:0]                      host_tx_tkeep,
  input  logic                             host_tx_tlast,
  input  logic                             host_tx_tvalid,
  output logic                             host_tx_tready,

  input  logic [15:0]                      cfg_window,
  input  logic [15:0]                      tx_base_seq,
  output logic [15:0]                      tx_write_seq,

  input  logic                             txr_valid,
  input  logic [$clog2(WINDOW_BLOCKS)-1:0] txr_slot,
  input  logic [1:0]                       txr_beat,
  output logic                             txr_data_valid,
  output logic [255:0]                     txr_data,

  input  logic                             txaw_valid,
  input  logic [$clog2(WINDOW_BLOCKS)-1:0] txaw_slot,
  input  logic [31:0]                      txaw_data,

  input  logic                             txtr_valid,
  input  logic [$clog2(WINDOW_BLOCKS)-1:0] txtr_slot,
  output logic                             txtr_ready,
  output logic                             txtr_data_valid,
  output logic [31:0]                      txtr_data,

  output logic                             ev_frame_accepted,
  output logic                             ev_frame_dropped
);

  localparam int SLOT_W = $clog2(WINDOW_BLOCKS);

  logic              txw_valid;
  logic [3:0]        txw_bank;
  logic [7:0]        txw_row;
  logic [255:0]      txw_data;
  logic              txw_credit;
  logic              txdw_valid;
  logic [SLOT_W-1:0] txdw_slot;
  logic [31:0]       txdw_data;
  logic              txdw_done;

  arq_tx_segmenter #(.WINDOW_BLOCKS(WINDOW_BLOCKS)) u_tx_segmenter (
    .clk(clk),
    .core_reset(core_reset),
    .port_reset(port_reset),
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
    .ev_frame_accepted(ev_frame_accepted),
    .ev_frame_dropped(ev_frame_dropped)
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

endmodule
