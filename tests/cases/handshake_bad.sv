// Handshake outputs that the cone check must reject, one fault each
module handshake_bad (
  input  logic clk,
  input  logic pclk,
  input  logic rst_n,
  input  logic enable,
  input  logic host_tx_tvalid,
  input  logic host_rx_tready,
  output logic host_tx_tready,
  output logic host_rx_tvalid,
  output logic line_tx_valid,
  output logic line_rx_ready
);

  logic ready_q;
  logic cleared_q;
  logic valid_q;
  logic open_q;
  logic slow_q;
  logic slow_clk;

  // flop and an asynchronously cleared flop
  always_ff @(posedge clk) begin
    ready_q <= ~host_tx_tvalid;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cleared_q <= 1'b0;
    end else begin
      cleared_q <= 1'b1;
    end
  end

  assign host_tx_tready = ready_q & cleared_q;

  // input port in the cone
  always_ff @(posedge clk) begin
    valid_q <= host_rx_tready;
  end

  assign host_rx_tvalid = valid_q & enable;

  // latch
  always_latch begin
    if (clk) begin
      open_q = enable;
    end
  end

  assign line_tx_valid = open_q;

  // flop on a gated pclk
  arq_clock_gate u_slow_gate (
    .clk(pclk),
    .enable(enable),
    .test_enable(1'b0),
    .gated_clk(slow_clk)
  );

  always_ff @(posedge slow_clk) begin
    slow_q <= host_tx_tvalid;
  end

  assign line_rx_ready = slow_q;

endmodule
