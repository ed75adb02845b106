// Core reset in mid-traffic with the clock gate enables idle, then a new frame
`timescale 1ns/1ps
module r6_tb;

  localparam real CLK_HALF = 0.4715;
  localparam real PCLK_HALF = 5.0;
  localparam real RESET_LENGTH = 40.0;
  localparam [7:0] FIRST_FILL = 8'hf1;
  localparam [7:0] SECOND_FILL = 8'hf2;
  localparam [7:0] CUT_FILL = 8'hf3;
  localparam [7:0] FAR_EPOCH = 8'h5a;

  reg clk = 1'b0;
  reg pclk = 1'b0;
  reg rst_n = 1'bx;
  reg presetn = 1'bx;

  reg [255:0] host_tx_tdata = {256{1'bx}};
  reg [31:0] host_tx_tkeep = {32{1'bx}};
  reg host_tx_tlast = 1'bx;
  reg host_tx_tvalid = 1'b0;
  reg line_tx_ready = 1'b1;
  reg [255:0] line_rx_data = {256{1'bx}};
  reg line_rx_last = 1'bx;
  reg line_rx_valid = 1'b0;
  reg fade_active = 1'b0;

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

  walpole_arq dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in({16{1'bx}}),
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
    .host_rx_tready(1'b1),
    .line_tx_data(line_tx_data),
    .line_tx_last(line_tx_last),
    .line_tx_valid(line_tx_valid),
    .line_tx_ready(line_tx_ready),
    .line_rx_data(line_rx_data),
    .line_rx_last(line_rx_last),
    .line_rx_valid(line_rx_valid),
    .line_rx_ready(line_rx_ready),
    .fade_active(fade_active),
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

  integer errors = 0;

  task fail(input [8*80-1:0] message);
    begin
      $display("ERROR at %0.3f ns: %0s", $realtime, message);
      errors = errors + 1;
    end
  endtask

  // CRC-32 of IEEE 802.3 over block bytes 0 to 123
  function [31:0] block_crc(input [1023:0] block);
    integer byte_index;
    integer bit_index;
    reg [31:0] crc;
    begin
      crc = 32'hffffffff;
      for (byte_index = 0; byte_index < 124; byte_index = byte_index + 1) begin
        crc = crc ^ {24'h0, block[8 * byte_index +: 8]};
        for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1) begin
          crc = crc[0] ? (crc >> 1) ^ 32'hedb88320 : crc >> 1;
        end
      end
      block_crc = ~crc;
    end
  endfunction

  // line_tx monitor
  reg [1023:0] tx_block;
  integer tx_beat = 0;
  integer resets_done = 0;
  integer control_blocks = 0;
  integer first_data [0:1];
  integer second_data = 0;
  integer first_seq_after = -1;
  reg last_restart = 1'b0;
  reg [7:0] last_epoch = 8'h00;

  initial begin
    first_data[0] = 0;
    first_data[1] = 0;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      tx_beat = 0;
    end else if (line_tx_valid === 1'b1 && line_tx_ready) begin
      tx_block[256 * tx_beat +: 256] = line_tx_data;
      if (line_tx_last !== (tx_beat == 3)) begin
        fail("line_tx_last not on the fourth beat");
      end
      tx_beat = (tx_beat + 1) % 4;
      if (tx_beat == 0) begin
        if (tx_block[0]) begin
          control_blocks = control_blocks + 1;
          last_restart = tx_block[1];
          last_epoch = tx_block[103:96];
        end else begin
          if (resets_done == 1 && first_seq_after < 0) begin
            first_seq_after = tx_block[31:16];
          end
          if (tx_block[511:256] === {32{FIRST_FILL}}) begin
            first_data[resets_done] = first_data[resets_done] + 1;
            $display("%0.3f ns: block %0d of the first frame sent", $realtime, tx_block[31:16]);
            if (resets_done == 1) begin
              fail("a block of the first frame was sent after the core reset");
            end
          end else if (tx_block[511:256] === {32{SECOND_FILL}}) begin
            second_data = second_data + 1;
            $display("%0.3f ns: block %0d of the second frame sent", $realtime, tx_block[31:16]);
          end else if (tx_block[511:256] === {32{CUT_FILL}}) begin
            fail("a block of the frame cut by the reset was sent");
          end else if (tx_block[511:256] !== {32{8'h00}}) begin
            fail("data block with unknown payload");
          end
        end
      end
    end
  end

  // control outputs: low in reset where a transfer could pass, never unknown
  wire [4:0] handshakes = {host_tx_tready, host_rx_tvalid, line_tx_valid, line_rx_ready, apb_pready};
  wire [8:0] controls = {handshakes, host_rx_tlast, host_rx_tuser, line_tx_last, apb_pslverr};
  integer unknown_samples = 0;
  integer busy_in_reset = 0;
  reg checking = 1'b0;

  always @(posedge clk) begin
    if (checking) begin
      if (^controls === 1'bx) begin
        unknown_samples = unknown_samples + 1;
        if (unknown_samples <= 3) begin
          $display("%0.3f ns: unknown control output, %b", $realtime, controls);
        end
      end
      if (!rst_n && handshakes !== 5'b0) begin
        busy_in_reset = busy_in_reset + 1;
      end
    end
  end

  task wait_control(input restart, output [7:0] epoch);
    integer cycles;
    integer seen;
    begin
      seen = control_blocks;
      cycles = 0;
      while ((control_blocks == seen || last_restart !== restart) && cycles < 3000) begin
        @(posedge clk);
        cycles = cycles + 1;
      end
      if (cycles == 3000) begin
        fail("no control block with the expected restart flag");
      end
      epoch = last_epoch;
    end
  endtask

  // one control block from the far end, restart flag clear, nothing received
  task send_control(input [7:0] echo);
    reg [1023:0] block;
    integer beat;
    begin
      block = {1024{1'b0}};
      block[0] = 1'b1;
      block[63:48] = 16'd512;
      block[103:96] = FAR_EPOCH;
      block[111:104] = echo;
      block[1023:992] = block_crc(block);
      for (beat = 0; beat < 4; beat = beat + 1) begin
        @(negedge clk);
        line_rx_valid = 1'b1;
        line_rx_data = block[256 * beat +: 256];
        line_rx_last = (beat == 3);
        @(posedge clk);
        while (line_rx_ready !== 1'b1) begin
          @(posedge clk);
        end
      end
      @(negedge clk);
      line_rx_valid = 1'b0;
      line_rx_data = {256{1'bx}};
      line_rx_last = 1'bx;
    end
  endtask

  // a two-beat frame of one fill byte
  task send_frame(input [7:0] fill);
    integer beat;
    begin
      for (beat = 0; beat < 2; beat = beat + 1) begin
        @(negedge clk);
        host_tx_tvalid = 1'b1;
        host_tx_tdata = {32{fill}};
        host_tx_tkeep = {32{1'b1}};
        host_tx_tlast = (beat == 1);
        @(posedge clk);
        while (host_tx_tready !== 1'b1) begin
          @(posedge clk);
        end
      end
      @(negedge clk);
      host_tx_tvalid = 1'b0;
      host_tx_tdata = {256{1'bx}};
      host_tx_tkeep = {32{1'bx}};
      host_tx_tlast = 1'bx;
    end
  endtask

  // The counts are polled here because a task argument would be a copy.
  task wait_data(input second);
    integer cycles;
    begin
      cycles = 0;
      while ((second ? second_data : first_data[0]) == 0 && cycles < 2000) begin
        @(posedge clk);
        cycles = cycles + 1;
      end
    end
  endtask

  reg [1023:0] sample;
  reg [7:0] epoch_before;
  reg [7:0] epoch_after;
  reg [7:0] epoch_unused;

  initial begin
    // CRC against the control block example of the test cases
    sample = {1024{1'b0}};
    sample[255:0] = 256'h0000000000000000000000000000001200000307045600050300012300000003;
    if (block_crc(sample) !== 32'hffa8ec1e) begin
      fail("CRC function does not match the test case");
    end

    // power-up, then bring the far end along
    #0.1;
    rst_n = 1'b0;
    presetn = 1'b0;
    #(RESET_LENGTH + 0.2);
    rst_n = 1'b1;
    presetn = 1'b1;
    checking = 1'b1;
    wait_control(1'b1, epoch_before);
    send_control(epoch_before);
    wait_control(1'b0, epoch_unused);

    // After power-up the segmenter drops the first frame it sees.
    send_frame(8'h00);

    // first frame out, no acknowledge
    send_frame(FIRST_FILL);
    wait_data(1'b0);
    if (first_data[0] != 1) begin
      fail("the first frame was not sent");
    end
    repeat (40) @(posedge clk);

    // Fade end marks the unacknowledged block pending. The fade returns at
    // once and the line stalls, so the block stays pending and its gate
    // enable is idle when the reset comes. The host has sent two beats of a
    // frame and offers the third in the cycle that the reset asserts.
    @(negedge clk);
    line_tx_ready = 1'b0;
    fade_active = 1'b1;
    repeat (20) @(negedge clk);
    fade_active = 1'b0;
    @(negedge clk);
    fade_active = 1'b1;
    repeat (20) @(negedge clk);
    host_tx_tvalid = 1'b1;
    host_tx_tdata = {32{CUT_FILL}};
    host_tx_tkeep = {32{1'b1}};
    host_tx_tlast = 1'b0;
    repeat (2) begin
      @(posedge clk);
      while (host_tx_tready !== 1'b1) begin
        @(posedge clk);
      end
    end
    @(negedge clk);
    host_tx_tvalid = 1'b0;
    repeat (20) @(negedge clk);
    host_tx_tvalid = 1'b1;

    #0.2;
    if (host_tx_tready !== 1'b1 || line_rx_ready !== 1'b1) begin
      fail("host_tx_tready or line_rx_ready is not high before the core reset");
    end
    rst_n = 1'b0;
    #1.0;
    if (handshakes !== 5'b0) begin
      fail("a handshake output is not low 1 ns into the core reset");
    end
    #(RESET_LENGTH - 1.0);
    rst_n = 1'b1;
    resets_done = 1;
    repeat (10) @(negedge clk);
    fade_active = 1'b0;
    line_tx_ready = 1'b1;

    // the rest of the cut frame, which is dropped
    @(posedge clk);
    while (host_tx_tready !== 1'b1) begin
      @(posedge clk);
    end
    @(negedge clk);
    host_tx_tlast = 1'b1;
    @(posedge clk);
    while (host_tx_tready !== 1'b1) begin
      @(posedge clk);
    end
    @(negedge clk);
    host_tx_tvalid = 1'b0;
    host_tx_tdata = {256{1'bx}};
    host_tx_tkeep = {32{1'bx}};
    host_tx_tlast = 1'bx;

    // restart, then a new frame
    wait_control(1'b1, epoch_after);
    if (epoch_after == epoch_before) begin
      fail("the restart epoch did not step");
    end
    send_control(epoch_after);
    wait_control(1'b0, epoch_unused);
    send_frame(SECOND_FILL);
    wait_data(1'b1);
    repeat (200) @(posedge clk);

    if (second_data != 1) begin
      fail("the second frame was not sent once");
    end
    if (first_seq_after != 0) begin
      fail("the first data block after the reset is not sequence 0");
    end
    $display("epochs %0d and %0d, %0d control blocks, first frame blocks %0d before and %0d after the reset",
      epoch_before, epoch_after, control_blocks, first_data[0], first_data[1]);
    $display("second frame blocks %0d, first sequence after the reset %0d", second_data, first_seq_after);
    $display("unknown control samples %0d, handshake outputs high in reset %0d", unknown_samples, busy_in_reset);
    errors = errors + unknown_samples + busy_in_reset;
    $display("R6 %s", errors ? "FAIL" : "PASS");
    $finish;
  end

endmodule
