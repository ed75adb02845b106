// Four-state run: both resets from power-up with unknown data inputs
`timescale 1ns/1ps
module reset_tb;

  localparam real CLK_HALF = 0.4715;
  localparam real PCLK_HALF = 5.0;
  localparam real RESET_LENGTH = 40.0;

  // Ten thousand core cycles cover two timer periods at the default TIMEOUT.
  integer run_cycles;

  reg clk = 1'b0;
  reg pclk = 1'b0;
  reg rst_n = 1'bx;
  reg presetn = 1'bx;

  wire [15:0] scan_out;
  wire host_tx_tready;
  wire [255:0] host_rx_tdata;
  wire [31:0] host_rx_tkeep;
  wire host_rx_tlast;
  wire host_rx_tuser;
  wire host_rx_tvalid;
  wire [255:0] line_tx_data;
  wire line_tx_last;
  wire line_tx_valid;
  wire line_rx_ready;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;

  always #(CLK_HALF) clk = ~clk;
  always #(PCLK_HALF) pclk = ~pclk;

  // data inputs unknown, valid inputs low, ready inputs high
  walpole_arq dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in({16{1'bx}}),
    .scan_out(scan_out),
    .host_tx_tdata({256{1'bx}}),
    .host_tx_tkeep({32{1'bx}}),
    .host_tx_tlast(1'bx),
    .host_tx_tvalid(1'b0),
    .host_tx_tready(host_tx_tready),
    .host_rx_tdata(host_rx_tdata),
    .host_rx_tkeep(host_rx_tkeep),
    .host_rx_tlast(host_rx_tlast),
    .host_rx_tuser(host_rx_tuser),
    .host_rx_tvalid(host_rx_tvalid),
    .host_rx_tready(1'b1),
    .line_tx_data(line_tx_data),
    .line_tx_last(line_tx_last),
    .line_tx_valid(line_tx_valid),
    .line_tx_ready(1'b1),
    .line_rx_data({256{1'bx}}),
    .line_rx_last(1'bx),
    .line_rx_valid(1'b0),
    .line_rx_ready(line_rx_ready),
    .fade_active(1'b0),
    .apb_paddr({12{1'bx}}),
    .apb_psel(1'b0),
    .apb_penable(1'bx),
    .apb_pwrite(1'bx),
    .apb_pwdata({32{1'bx}}),
    .apb_pstrb({4{1'bx}}),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr)
  );

  // Ports that no transfer may pass in reset, then every control output.
  wire [4:0] handshakes = {host_tx_tready, host_rx_tvalid, line_tx_valid, line_rx_ready, apb_pready};
  wire [8:0] controls = {handshakes, host_rx_tlast, host_rx_tuser, line_tx_last, apb_pslverr};
  reg [8*16-1:0] names [0:8];
  integer unknown [0:8];
  real first_unknown [0:8];
  integer busy_handshake = 0;
  integer samples = 0;
  integer blocks = 0;
  reg released = 1'b0;
  integer bit_index;
  integer errors;

  initial begin
    names[8] = "host_tx_tready";
    names[7] = "host_rx_tvalid";
    names[6] = "line_tx_valid";
    names[5] = "line_rx_ready";
    names[4] = "apb_pready";
    names[3] = "host_rx_tlast";
    names[2] = "host_rx_tuser";
    names[1] = "line_tx_last";
    names[0] = "apb_pslverr";
    for (bit_index = 0; bit_index < 9; bit_index = bit_index + 1) begin
      unknown[bit_index] = 0;
      first_unknown[bit_index] = -1;
    end
  end

  task sample;
    begin
      samples = samples + 1;
      for (bit_index = 0; bit_index < 9; bit_index = bit_index + 1) begin
        if ((released || bit_index >= 4) && controls[bit_index] !== 1'b0 && controls[bit_index] !== 1'b1) begin
          if (unknown[bit_index] == 0) begin
            first_unknown[bit_index] = $realtime;
          end
          unknown[bit_index] = unknown[bit_index] + 1;
        end
      end
      if (!released && handshakes !== 5'b0) begin
        busy_handshake = busy_handshake + 1;
      end
    end
  endtask

  // sampled at each rising edge of either clock, before the flops change
  always @(posedge clk) begin
    if ($realtime > 1.0) begin
      sample;
    end
    if (released && line_tx_valid === 1'b1 && line_tx_last === 1'b1) begin
      blocks = blocks + 1;
    end
  end

  always @(posedge pclk) begin
    if ($realtime > 1.0) begin
      sample;
    end
  end

  initial begin
    if (!$value$plusargs("cycles=%d", run_cycles)) begin
      run_cycles = 10000;
    end

    // The reset pins come up unknown and then assert, so that the
    // synchronizer flops see an edge.
    #0.1;
    rst_n = 1'b0;
    presetn = 1'b0;
    #(RESET_LENGTH + 0.2);
    rst_n = 1'b1;
    presetn = 1'b1;
    released = 1'b1;
    repeat (run_cycles) @(posedge clk);
    #0.1;

    errors = busy_handshake;
    $display("both resets %0.1f ns, then %0d core cycles, %0d samples, %0d blocks sent on line_tx",
      RESET_LENGTH, run_cycles, samples, blocks);
    $display("samples in reset with a handshake output not low: %0d", busy_handshake);
    $display("scan_out, not checked outside shift: %b", scan_out);
    for (bit_index = 8; bit_index >= 0; bit_index = bit_index - 1) begin
      $display("%0s: %0d unknown samples%0s", names[bit_index], unknown[bit_index],
        unknown[bit_index] ? $sformatf(", first at %0.3f ns", first_unknown[bit_index]) : "");
      errors = errors + unknown[bit_index];
    end
    $display("RESET %s", errors ? "FAIL" : "PASS");
    $finish;
  end

endmodule
