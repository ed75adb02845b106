// Handshake outputs that the cone check must accept
module handshake_good (
  input  logic clk,
  input  logic rst_n,
  input  logic presetn,
  input  logic test_mode,
  input  logic scan_en,
  input  logic host_tx_tvalid,
  input  logic host_rx_tready,
  output logic host_tx_tready,
  output logic host_rx_tvalid,
  output logic line_tx_valid,
  output logic line_rx_ready
);

  logic stage1;
  logic stage2;
  logic reset;
  logic ready_q;
  logic valid_q;
  logic spare_q;
  logic line_q;
  logic line_clk;
  logic power_q;
  logic power_reset_n;

  // The synchronizer keeps its asynchronous clear, since it reaches the
  // handshakes only through the D input of the reset register.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  always_ff @(posedge clk) begin
    reset <= test_mode ? ~rst_n : ~stage2;
  end

  // registered handshakes
  always_ff @(posedge clk) begin
    if (reset) begin
      ready_q <= 1'b0;
      valid_q <= 1'b0;
      spare_q <= 1'b0;
    end else begin
      ready_q <= ~host_tx_tvalid;
      valid_q <= host_rx_tready;
      spare_q <= valid_q & ~host_rx_tready;
    end
  end

  // power-on gate, cleared only while both resets are low
  assign power_reset_n = rst_n | presetn;

  always_ff @(posedge clk or negedge power_reset_n) begin
    if (!power_reset_n) begin
      power_q <= 1'b0;
    end else begin
      power_q <= 1'b1;
    end
  end

  assign host_tx_tready = ready_q & ~reset & (test_mode ? power_reset_n : power_q);
  assign host_rx_tvalid = valid_q | spare_q;

  // flop on a gated clk
  arq_clock_gate u_line_gate (
    .clk(clk),
    .enable(host_tx_tvalid),
    .test_enable(scan_en),
    .gated_clk(line_clk)
  );

  always_ff @(posedge line_clk) begin
    line_q <= ~reset;
  end

  assign line_tx_valid = line_q;
  assign line_rx_ready = ~line_q;

endmodule
