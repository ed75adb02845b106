// Smoke bench of the transmit segmenter and retransmit buffer
`timescale 1ns/1ps
module arq_txd_tb #(
  parameter int WINDOW_BLOCKS = 512
);

  localparam int SLOT_W = $clog2(WINDOW_BLOCKS);
  localparam int ACK_LAG = 24;

  logic clk = 1'b0;
  logic core_reset = 1'b1;
  logic power_on_reset = 1'b1;

  always @(negedge core_reset) begin
    power_on_reset = 1'b0;
  end
  logic scan_en = 1'b0;

  always #0.5 clk = ~clk;

  // host stream
  logic [255:0] host_tx_tdata = '0;
  logic [31:0]  host_tx_tkeep = '0;
  logic         host_tx_tlast = 1'b0;
  logic         host_tx_tvalid = 1'b0;
  logic         host_tx_tready;

  logic [15:0] cfg_window = 16'(WINDOW_BLOCKS);
  logic [15:0] tx_base_seq = '0;
  logic [15:0] tx_write_seq;

  logic               txw_valid;
  logic [3:0]         txw_bank;
  logic [7:0]         txw_row;
  logic [255:0]       txw_data;
  logic               txw_credit;
  logic               txdw_valid;
  logic [SLOT_W-1:0]  txdw_slot;
  logic [31:0]        txdw_data;
  logic               txdw_done;
  logic               txr_valid = 1'b0;
  logic [SLOT_W-1:0]  txr_slot = '0;
  logic [1:0]         txr_beat = '0;
  logic               txr_data_valid;
  logic [255:0]       txr_data;
  logic               txaw_valid = 1'b0;
  logic [SLOT_W-1:0]  txaw_slot = '0;
  logic [31:0]        txaw_data = '0;
  logic               txtr_valid = 1'b0;
  logic [SLOT_W-1:0]  txtr_slot = '0;
  logic               txtr_ready;
  logic               txtr_data_valid;
  logic [31:0]        txtr_data;
  logic               ev_frame_accepted;
  logic               ev_frame_dropped;

  arq_tx_segmenter #(.WINDOW_BLOCKS(WINDOW_BLOCKS)) u_segmenter (
    .clk(clk),
    .core_reset(core_reset),
    .port_reset(core_reset),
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

  arq_tx_buffer #(.WINDOW_BLOCKS(WINDOW_BLOCKS)) u_buffer (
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

  int errors = 0;
  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // beats waiting for the host driver
  logic [255:0] beat_data [$];
  logic [31:0]  beat_keep [$];
  logic         beat_last [$];
  int           gap_percent = 0;
  logic         driver_fire = 1'b0;
  logic         timer_accept = 1'b0;

  // handshakes as seen at the clock edge
  always @(posedge clk) begin
    driver_fire <= host_tx_tvalid & host_tx_tready;
    timer_accept <= txtr_valid & txtr_ready;
  end

  // reference segmentation of accepted beats
  byte unsigned frame_bytes [$];
  logic [1023:0] expected_block [int];
  logic [31:0]   expected_descriptor [int];
  int            expected_blocks = 0;
  int            frame_blocks = 0;
  int            frames_expected = 0;
  int            drops_expected = 0;
  logic          ref_dropping = 1'b1;

  function automatic logic [31:0] block_crc(input logic [1023:0] block);
    logic [31:0] crc;
    crc = arq_pkg::CRC_INIT;
    crc = arq_pkg::crc32_beat(crc, block[255:0]);
    crc = arq_pkg::crc32_beat(crc, block[511:256]);
    crc = arq_pkg::crc32_beat(crc, block[767:512]);
    crc = arq_pkg::crc32_last_beat(crc, block[1023:768]);
    return ~crc;
  endfunction

  // Builds block number frame_blocks of the open frame from byte 120*frame_blocks.
  task automatic make_block(input int count, input bit eof);
    logic [1023:0] block;
    int seq;
    block = '0;
    seq = expected_blocks;
    block[arq_pkg::HDR_SOF] = (frame_blocks == 0);
    block[arq_pkg::HDR_EOF] = eof;
    block[arq_pkg::HDR_BYTES_MSB:arq_pkg::HDR_BYTES_LSB] = 7'(count);
    block[arq_pkg::HDR_SEQ_MSB:arq_pkg::HDR_SEQ_LSB] = 16'(seq);
    for (int p = 0; p < count; p++) begin
      block[8 * (4 + p) +: 8] = frame_bytes[120 * frame_blocks + p];
    end
    block[1023:992] = block_crc(block);
    expected_block[seq] = block;
    expected_descriptor[seq] = {23'h0, 7'(count), eof, frame_blocks == 0};
    expected_blocks++;
    frame_blocks++;
  endtask

  task automatic reference_beat(input logic [255:0] data, input logic [31:0] keep, input logic last);
    int taken;
    bit frame_end;
    taken = 0;
    while (taken < 32 && keep[taken]) begin
      taken++;
    end
    frame_end = last || taken < 32;
    if (ref_dropping) begin
      if (frame_end) begin
        ref_dropping = 1'b0;
        drops_expected++;
      end
      return;
    end
    for (int i = 0; i < taken; i++) begin
      frame_bytes.push_back(data[8 * i +: 8]);
    end
    while (frame_bytes.size() > 120 * (frame_blocks + 1)) begin
      make_block(120, 1'b0);
    end
    if (frame_end) begin
      if (frame_bytes.size() > 120 * frame_blocks) begin
        make_block(frame_bytes.size() - 120 * frame_blocks, 1'b1);
      end
      if (frame_bytes.size() > 0) begin
        frames_expected++;
      end
      frame_bytes.delete();
      frame_blocks = 0;
    end
  endtask

  // host driver
  always @(negedge clk) begin
    if (driver_fire) begin
      reference_beat(beat_data[0], beat_keep[0], beat_last[0]);
      void'(beat_data.pop_front());
      void'(beat_keep.pop_front());
      void'(beat_last.pop_front());
    end
    if (host_tx_tvalid && !driver_fire) begin
      host_tx_tvalid = 1'b1;
    end else if (beat_data.size() > 0 && $urandom_range(99) >= gap_percent) begin
      host_tx_tvalid = 1'b1;
      host_tx_tdata = beat_data[0];
      host_tx_tkeep = beat_keep[0];
      host_tx_tlast = beat_last[0];
    end else begin
      host_tx_tvalid = 1'b0;
      host_tx_tdata = {8{$urandom()}};
      host_tx_tkeep = $urandom();
      host_tx_tlast = 1'($urandom());
    end
  end

  task automatic queue_beat(input logic [255:0] data, input logic [31:0] keep, input logic last);
    beat_data.push_back(data);
    beat_keep.push_back(keep);
    beat_last.push_back(last);
  endtask

  task automatic queue_frame(input int length);
    logic [255:0] data;
    int left;
    left = length;
    while (left > 0) begin
      for (int i = 0; i < 32; i++) begin
        data[8 * i +: 8] = 8'($urandom());
      end
      if (left > 32) begin
        queue_beat(data, '1, 1'b0);
      end else begin
        queue_beat(data, 32'((64'd1 << left) - 1), 1'b1);
      end
      left -= 32;
    end
  endtask

  // reader: one block of four beats at a time, new blocks first
  int           checked = 0;
  int           blocks_read = 0;
  int           reread_percent = 0;
  int           read_seq = 0;
  int           read_beat = 4;
  logic [255:0] read_expect [4];
  logic         read_expect_valid [4];
  int           reads_done = 0;
  bit           reader_enable = 1'b1;
  bit           hold_base = 1'b0;

  function automatic logic [SLOT_W-1:0] slot_of(input int seq);
    return SLOT_W'(seq % WINDOW_BLOCKS);
  endfunction

  always @(negedge clk) begin
    if (core_reset) begin
      txr_valid = 1'b0;
      read_beat = 4;
      for (int i = 0; i < 4; i++) begin
        read_expect_valid[i] = 1'b0;
      end
    end else begin
      if (txr_data_valid !== read_expect_valid[2]) begin
        $display("ERROR cycle %0d: txr_data_valid %b, expected %b", cycle, txr_data_valid, read_expect_valid[2]);
        errors++;
      end else if (txr_data_valid && txr_data !== read_expect[2]) begin
        $display("ERROR cycle %0d: read data\n  got %h\n  exp %h", cycle, txr_data, read_expect[2]);
        errors++;
      end else if (txr_data_valid) begin
        reads_done++;
      end
      for (int i = 3; i > 0; i--) begin
        read_expect[i] = read_expect[i - 1];
        read_expect_valid[i] = read_expect_valid[i - 1];
      end
      if (read_beat == 4 && reader_enable) begin
        if (checked < 32'(tx_write_seq) && ($urandom_range(99) >= reread_percent || checked <= 32'(tx_base_seq))) begin
          read_seq = checked;
          checked++;
          read_beat = 0;
        end else if (checked > 32'(tx_base_seq) && $urandom_range(99) < reread_percent) begin
          read_seq = $urandom_range(checked - 1, 32'(tx_base_seq));
          // Half the rereads go to the bank of the block being written.
          if ($urandom_range(1) == 0 && 32'(tx_write_seq) - WINDOW_BLOCKS / 64 >= 32'(tx_base_seq)
              && 32'(tx_write_seq) >= WINDOW_BLOCKS / 64) begin
            read_seq = 32'(tx_write_seq) - WINDOW_BLOCKS / 64;
          end
          read_beat = 0;
        end
      end
      if (read_beat < 4) begin
        txr_valid = 1'b1;
        txr_slot = slot_of(read_seq);
        txr_beat = 2'(read_beat);
        read_expect[0] = expected_block[read_seq][256 * read_beat +: 256];
        read_expect_valid[0] = 1'b1;
        read_beat++;
        if (read_beat == 4) begin
          blocks_read++;
        end
      end else begin
        txr_valid = 1'b0;
        txr_slot = SLOT_W'($urandom());
        read_expect_valid[0] = 1'b0;
      end
      if (!hold_base && checked > ACK_LAG && 32'(tx_base_seq) < checked - ACK_LAG) begin
        tx_base_seq = 16'(checked - ACK_LAG);
      end
    end
  end

  // descriptor checks through the timer port and rewrites at send
  int  descriptor_seq = 0;
  int  timer_seq = 0;
  bit  timer_rewritten = 1'b0;
  bit  timer_check = 1'b0;
  int  descriptors_done = 0;

  function automatic logic [31:0] rewrite_word(input int seq);
    return {16'(seq * 7), 6'h0, 1'b1, expected_descriptor[seq][8:0]};
  endfunction

  always @(negedge clk) begin
    if (core_reset) begin
      txtr_valid = 1'b0;
      txaw_valid = 1'b0;
      timer_check = 1'b0;
    end else begin
      if (timer_check) begin
        logic [31:0] expect_word;
        expect_word = timer_rewritten ? rewrite_word(timer_seq) : expected_descriptor[timer_seq];
        if (!txtr_data_valid || txtr_data !== expect_word) begin
          $display("ERROR cycle %0d: descriptor of %0d is %h, expected %h", cycle, timer_seq, txtr_data, expect_word);
          errors++;
        end
        descriptors_done++;
        timer_check = 1'b0;
        txaw_valid = !timer_rewritten;
        txaw_slot = slot_of(timer_seq);
        txaw_data = rewrite_word(timer_seq);
      end else begin
        txaw_valid = 1'b0;
        txaw_slot = SLOT_W'($urandom());
      end
      if (timer_accept) begin
        txtr_valid = 1'b0;
        timer_check = 1'b1;
      end else if (!txtr_valid && !timer_check && !txaw_valid) begin
        if (descriptor_seq < 32'(tx_write_seq) && descriptor_seq < checked) begin
          timer_seq = descriptor_seq;
          timer_rewritten = 1'b0;
          descriptor_seq++;
          txtr_valid = 1'b1;
        end else if (descriptor_seq > 32'(tx_base_seq) && $urandom_range(3) == 0) begin
          timer_seq = $urandom_range(descriptor_seq - 1, 32'(tx_base_seq));
          timer_rewritten = 1'b1;
          txtr_valid = 1'b1;
        end
        txtr_slot = slot_of(timer_seq);
      end
    end
  end

  // window limit, events
  int frames_seen = 0;
  int drops_seen = 0;
  int queue_full_cycles = 0;
  int descriptors_full_cycles = 0;
  int beats_out = 0;
  int descriptors_out = 0;

  always @(negedge clk) begin
    if (!core_reset) begin
      if (16'(tx_write_seq - tx_base_seq) > cfg_window) begin
        $display("ERROR cycle %0d: write %0d base %0d beyond window %0d", cycle, tx_write_seq, tx_base_seq, cfg_window);
        errors++;
      end
      frames_seen += 32'(ev_frame_accepted);
      drops_seen += 32'(ev_frame_dropped);
    end
  end

  // The buffer has room for three beats and two descriptors. The credit
  // returns are sampled at the clock edge, where the segmenter takes them.
  always @(posedge clk) begin
    if (!core_reset) begin
      beats_out += 32'(txw_valid) - 32'(txw_credit);
      descriptors_out += 32'(txdw_valid) - 32'(txdw_done);
      if (beats_out < 0 || beats_out > 3 || descriptors_out < 0 || descriptors_out > 2) begin
        $display("ERROR cycle %0d: %0d beats and %0d descriptors in the buffer", cycle, beats_out, descriptors_out);
        errors++;
      end
      if (txdw_valid && !(txw_valid && txw_row[1:0] == 2'd3 && 32'(txw_bank) == 32'(txdw_slot) % (WINDOW_BLOCKS / 64))) begin
        $display("ERROR cycle %0d: descriptor of slot %0d without its last beat", cycle, txdw_slot);
        errors++;
      end
      queue_full_cycles += 32'(beats_out == 3);
      descriptors_full_cycles += 32'(descriptors_out == 2);
    end
  end

  task automatic wait_drained(input int limit);
    int start;
    start = cycle;
    while ((beat_data.size() > 0 || host_tx_tvalid || checked < expected_blocks || 32'(tx_write_seq) < expected_blocks
            || descriptor_seq < expected_blocks) && cycle - start < limit) begin
      @(negedge clk);
    end
    repeat (20) @(negedge clk);
    if (beat_data.size() > 0 || checked != expected_blocks || 32'(tx_write_seq) != expected_blocks) begin
      $display("ERROR cycle %0d: stuck with %0d beats queued, %0d of %0d blocks checked, write %0d",
               cycle, beat_data.size(), checked, expected_blocks, tx_write_seq);
      errors++;
    end
  endtask

  task automatic apply_reset();
    @(posedge clk);
    #0.2;
    core_reset = 1'b1;
    repeat (4) @(posedge clk);
    #0.2;
    beats_out = 0;
    descriptors_out = 0;
    expected_block.delete();
    expected_descriptor.delete();
    expected_blocks = 0;
    frame_blocks = 0;
    frame_bytes.delete();
    ref_dropping = 1'b1;
    checked = 0;
    descriptor_seq = 0;
    tx_base_seq = '0;
    core_reset = 1'b0;
  endtask

  initial begin
    int start_cycle;
    int start_blocks;
    logic [31:0] check_crc;
    int boundary_lengths [9] = '{119, 120, 121, 240, 241, 480, 481, 1500, 9600};

    check_crc = ~arq_pkg::crc32_bytes(arq_pkg::CRC_INIT, 256'h393837363534333231, 9);
    if (check_crc !== 32'hCBF43926) begin
      $display("ERROR: package CRC of 123456789 is %h", check_crc);
      errors++;
    end

    repeat (3) @(negedge clk);
    core_reset = 1'b0;

    // the first frame after reset is dropped
    queue_frame(200);
    wait_drained(2000);

    // frames of 1 to 600 bytes with host gaps and rereads that collide on banks
    gap_percent = 20;
    reread_percent = 30;
    for (int length = 1; length <= 600; length++) begin
      queue_frame(length);
    end
    wait_drained(400000);
    $display("lengths 1..600 done: %0d blocks, %0d reads, %0d descriptors", expected_blocks, reads_done, descriptors_done);

    // A slow host lets the reader catch up, so a new block is read as soon as
    // it counts as written while rereads keep its bank busy.
    gap_percent = 80;
    reread_percent = 75;
    for (int i = 0; i < 200; i++) begin
      queue_frame($urandom_range(400, 1));
    end
    wait_drained(400000);

    // boundary lengths
    foreach (boundary_lengths[i]) begin
      queue_frame(boundary_lengths[i]);
    end
    wait_drained(100000);

    // tkeep cases: cut by a sparse beat, closing empty beats, an empty frame
    queue_beat({8{32'h11111111}}, '1, 1'b0);
    queue_beat({8{32'h22222222}}, 32'h0000_ffff, 1'b0);
    queue_beat({8{32'h33333333}}, '1, 1'b0);
    queue_beat({8{32'h44444444}}, 32'h0000_00f0, 1'b1);
    for (int i = 0; i < 15; i++) begin
      queue_beat({8{$urandom()}}, '1, 1'b0);
    end
    queue_beat({8{32'h55555555}}, '0, 1'b1);
    for (int i = 0; i < 3; i++) begin
      queue_beat({8{$urandom()}}, '1, 1'b0);
    end
    queue_beat({8{32'h66666666}}, 32'h0000_00fe, 1'b0);
    queue_beat({8{32'h77777777}}, '0, 1'b1);
    queue_frame(33);
    wait_drained(20000);

    // window full: the writer stops at the window while nothing is acknowledged
    hold_base = 1'b1;
    reader_enable = 1'b0;
    cfg_window = 16'd40;
    gap_percent = 0;
    reread_percent = 0;
    for (int i = 0; i < 60; i++) begin
      queue_frame(120);
    end
    repeat (600) @(negedge clk);
    if (16'(tx_write_seq - tx_base_seq) != cfg_window || host_tx_tready) begin
      $display("ERROR: window stop at write %0d base %0d ready %b", tx_write_seq, tx_base_seq, host_tx_tready);
      errors++;
    end
    hold_base = 1'b0;
    reader_enable = 1'b1;
    cfg_window = 16'(WINDOW_BLOCKS);
    wait_drained(20000);

    // sustained rate with long frames
    for (int i = 0; i < 6; i++) begin
      queue_frame(9600);
    end
    repeat (100) @(negedge clk);
    start_cycle = cycle;
    start_blocks = 32'(tx_write_seq);
    repeat (1200) @(negedge clk);
    $display("FIGURE tx_cycles_per_block %0.3f", real'(cycle - start_cycle) / real'(32'(tx_write_seq) - start_blocks));
    if (real'(cycle - start_cycle) / real'(32'(tx_write_seq) - start_blocks) > 4.05) begin
      $display("ERROR: sustained rate below one block per four cycles");
      errors++;
    end
    wait_drained(20000);

    // core reset in mid-frame: the tail is dropped and numbering restarts
    gap_percent = 10;
    reread_percent = 20;
    queue_frame(700);
    queue_frame(300);
    repeat (12) @(negedge clk);
    apply_reset();
    queue_frame(250);
    queue_frame(1);
    wait_drained(20000);

    if (frames_seen != frames_expected || drops_seen != drops_expected) begin
      $display("ERROR: frames %0d of %0d, drops %0d of %0d", frames_seen, frames_expected, drops_seen, drops_expected);
      errors++;
    end
    $display("window %0d: %0d reads, %0d descriptors, %0d frames, %0d drops, %0d cycles with the write queue and %0d with the descriptors full",
             WINDOW_BLOCKS, reads_done, descriptors_done, frames_seen, drops_seen, queue_full_cycles, descriptors_full_cycles);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL with %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2000000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
