// Walpole-ARQ at a chosen window depth, for the depth check outside sign-off
module walpole_arq_depth (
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

  walpole_arq #(
    .WINDOW_BLOCKS(`ARQ_DEPTH)
  ) u_arq (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .host_tx_tdata(host_tx_tdata),
    .host_tx_tkeep(host_tx_tkeep),
    .host_tx_tlast(host_tx_tlast),
    .host_tx_tvalid(host_tx_tvalid),
    .host_tx_tready(host_tx_tready),
    .host_rx_tdata(host_rx_tdata),
    .host_rx_tkeep(host_rx_tkeep),
    .host_rx_tlast(host_rx_tlast),
    .host_rx_tuser(host_rx_tuser),
    .host_rx_tvalid(host_rx_tvalid),
    .host_rx_tready(host_rx_tready),
    .line_tx_data(line_tx_data),
    .line_tx_last(line_tx_last),
    .line_tx_valid(line_tx_valid),
    .line_tx_ready(line_tx_ready),
    .line_rx_data(line_rx_data),
    .line_rx_last(line_rx_last),
    .line_rx_valid(line_rx_valid),
    .line_rx_ready(line_rx_ready),
    .fade_active(fade_active),
    .apb_paddr(apb_paddr),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_pwdata(apb_pwdata),
    .apb_pstrb(apb_pstrb),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr)
  );

endmodule
