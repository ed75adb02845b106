// Scan shift through every chain of the gate netlist
`timescale 1ns/1ps
module scan_tb;

  localparam real PERIOD = 10.0;
  localparam integer PATTERN = 96;
  localparam integer MAX_LENGTH = 4096;

  integer chain_length [0:15];
  integer chain_invert [0:15];
  `include "chains.vh"

  reg clk = 1'b0;
  reg pclk = 1'b0;
  reg scan_en = 1'b1;
  reg test_mode = 1'b1;
  reg [15:0] scan_in = 16'h0000;
  wire [15:0] scan_out;

  walpole_arq dut (
    .clk(clk),
    .rst_n(1'b1),
    .pclk(pclk),
    .presetn(1'b1),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .host_tx_tdata({256{1'b0}}),
    .host_tx_tkeep({32{1'b0}}),
    .host_tx_tlast(1'b0),
    .host_tx_tvalid(1'b0),
    .host_tx_tready(),
    .host_rx_tdata(),
    .host_rx_tkeep(),
    .host_rx_tlast(),
    .host_rx_tuser(),
    .host_rx_tvalid(),
    .host_rx_tready(1'b0),
    .line_tx_data(),
    .line_tx_last(),
    .line_tx_valid(),
    .line_tx_ready(1'b0),
    .line_rx_data({256{1'b0}}),
    .line_rx_last(1'b0),
    .line_rx_valid(1'b0),
    .line_rx_ready(),
    .fade_active(1'b0),
    .apb_paddr(12'h000),
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .apb_pwdata(32'h0),
    .apb_pstrb(4'h0),
    .apb_prdata(),
    .apb_pready(),
    .apb_pslverr()
  );

  // per chain: walking one, walking zero, then a random word of its own
  reg [PATTERN-1:0] pattern [0:15];
  integer chain;
  integer edges;
  integer longest;
  integer first_defined [0:15];
  integer errors [0:15];
  integer failed;
  reg expected;
  reg [63:0] word;
  integer seed;

  initial begin
    seed = 32'h5ca9;
    for (chain = 0; chain < 16; chain = chain + 1) begin
      word = {$random(seed), $random(seed)};
      pattern[chain] = {word, 16'hff7f, 16'h0080};
      first_defined[chain] = -1;
      errors[chain] = 0;
    end
  end

  // shift: scan_in changes on the falling edge, scan_out is sampled before the rising one
  initial begin
    #1;
    longest = 0;
    for (chain = 0; chain < 16; chain = chain + 1) begin
      if (chain_length[chain] > longest) begin
        longest = chain_length[chain];
      end
    end
    if (longest < 1 || longest > MAX_LENGTH) begin
      $display("SCAN FAIL: no usable chain table (longest %0d)", longest);
      $finish;
    end

    for (edges = 0; edges < longest + PATTERN + 4; edges = edges + 1) begin
      for (chain = 0; chain < 16; chain = chain + 1) begin
        scan_in[chain] = (edges < PATTERN) ? pattern[chain][edges] : 1'b0;
      end
      #(PERIOD / 2 - 1.0);
      for (chain = 0; chain < 16; chain = chain + 1) begin
        if (first_defined[chain] < 0 && scan_out[chain] !== 1'bx) begin
          first_defined[chain] = edges;
        end
        if (edges >= chain_length[chain] && edges < chain_length[chain] + PATTERN) begin
          expected = pattern[chain][edges - chain_length[chain]] ^ chain_invert[chain][0];
          if (scan_out[chain] !== expected) begin
            if (errors[chain] < 3) begin
              $display("chain %0d: after %0d edges scan_out is %b, expected %b", chain, edges, scan_out[chain], expected);
            end
            errors[chain] = errors[chain] + 1;
          end
        end
      end
      #1.0;
      clk = 1'b1;
      pclk = 1'b1;
      #(PERIOD / 2);
      clk = 1'b0;
      pclk = 1'b0;
    end

    // The flops start unknown, so the first defined bit shows the length.
    failed = 0;
    for (chain = 0; chain < 16; chain = chain + 1) begin
      if (first_defined[chain] != chain_length[chain]) begin
        errors[chain] = errors[chain] + 1;
      end
      $display("chain %0d length %0d invert %0d first defined after %0d edges, %0d errors: %s", chain,
        chain_length[chain], chain_invert[chain], first_defined[chain], errors[chain], errors[chain] ? "FAIL" : "pass");
      if (errors[chain]) begin
        failed = failed + 1;
      end
    end
    $display("SCAN %s: %0d of 16 chains failed", failed ? "FAIL" : "PASS", failed);
    $finish;
  end

endmodule
