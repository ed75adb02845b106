// Smoke bench of the receive path: checker, reassembly buffer, receive tracker and deliver unit
`timescale 1ns/1ps
module rx_path_tb #(
  parameter int WINDOW_BLOCKS = 512
);

  import arq_pkg::*;

  localparam int SLOT_W = $clog2(WINDOW_BLOCKS);
  localparam int BANK_W = $clog2(WINDOW_BLOCKS / 64);

  typedef logic [3:0][255:0] block_t;
  typedef byte unsigned frame_t [$];

  logic clk = 1'b0;
  logic core_reset = 1'b1;

  always #0.4715 clk = ~clk;

  // units
  logic [255:0]             line_rx_data = '0;
  logic                     line_rx_last = 1'b0;
  logic                     line_rx_valid = 1'b0;
  logic                     line_rx_ready;
  logic                     rx_beat_valid;
  logic [1:0]               rx_beat_index;
  logic [255:0]             rx_beat_data;
  logic                     rx_block_good;
  logic                     rx_resync = 1'b0;
  logic [15:0]              rx_resync_seq = '0;
  logic                     rx_synced;
  logic [15:0]              rx_ack_seq;
  logic [SLOT_W-1:0]        rx_ack_slot;
  logic [15:0]              rx_count;
  logic [15:0]              rx_deliver_seq;
  logic [SLOT_W:0]          rx_slot_base;
  logic [WINDOW_BLOCKS-1:0] rx_received;
  logic                     rx_gap;
  logic                     rxw_open;
  logic [SLOT_W:0]          rxw_slot;
  logic                     rxw_valid;
  logic [1:0]               rxw_beat;
  logic [255:0]             rxw_data;
  logic                     rxdw_valid;
  logic [SLOT_W-1:0]        rxdw_slot;
  logic [31:0]              rxdw_data;
  logic                     rx_done_valid;
  logic [15:0]              rx_done_seq;
  logic [SLOT_W-1:0]        rx_done_slot;
  logic                     rx_free;
  logic                     rxr_valid;
  logic [BANK_W-1:0]        rxr_bank;
  logic [7:0]               rxr_row;
  logic                     rxr_ready;
  logic                     rxr_data_valid;
  logic [255:0]             rxr_data;
  logic                     rxdr_valid;
  logic [SLOT_W-1:0]        rxdr_slot;
  logic                     rxdr_ready;
  logic                     rxdr_data_valid;
  logic [31:0]              rxdr_data;
  logic [255:0]             host_rx_tdata;
  logic [31:0]              host_rx_tkeep;
  logic                     host_rx_tlast;
  logic                     host_rx_tuser;
  logic                     host_rx_tvalid;
  logic                     host_rx_tready = 1'b1;
  logic [5:0]               events;

  arq_rx_checker #(.WINDOW_BLOCKS(WINDOW_BLOCKS)) u_checker (
    .clk(clk), .core_reset(core_reset), .rst_n(~core_reset), .test_mode(1'b0),
    .line_rx_data(line_rx_data), .line_rx_last(line_rx_last), .line_rx_valid(line_rx_valid),
    .line_rx_ready(line_rx_ready),
    .rx_beat_valid(rx_beat_valid), .rx_beat_index(rx_beat_index), .rx_beat_data(rx_beat_data),
    .rx_block_good(rx_block_good),
    .rx_resync_armed(rx_resync), .rx_resync_good(rx_resync), .rx_synced(rx_synced), .rx_deliver_seq(rx_deliver_seq),
    .rx_slot_base(rx_slot_base), .rx_received(rx_received),
    .rxw_open(rxw_open), .rxw_slot(rxw_slot), .rxw_valid(rxw_valid), .rxw_beat(rxw_beat),
    .rxw_data(rxw_data), .rxdw_valid(rxdw_valid), .rxdw_slot(rxdw_slot), .rxdw_data(rxdw_data),
    .rx_done_valid(rx_done_valid), .rx_done_seq(rx_done_seq), .rx_done_slot(rx_done_slot),
    .ev_block_accepted(events[0]), .ev_crc_error(events[1]), .ev_block_rejected(events[2]),
    .ev_control_accepted(events[3])
  );

  arq_rx_buffer #(.WINDOW_BLOCKS(WINDOW_BLOCKS)) u_buffer (
    .clk(clk), .core_reset(core_reset), .scan_en(1'b0),
    .rxw_open(rxw_open), .rxw_slot(rxw_slot), .rxw_valid(rxw_valid), .rxw_beat(rxw_beat),
    .rxw_data(rxw_data), .rxdw_valid(rxdw_valid), .rxdw_slot(rxdw_slot), .rxdw_data(rxdw_data),
    .rxr_valid(rxr_valid), .rxr_bank(rxr_bank), .rxr_row(rxr_row), .rxr_ready(rxr_ready),
    .rxr_data_valid(rxr_data_valid), .rxr_data(rxr_data),
    .rxdr_valid(rxdr_valid), .rxdr_slot(rxdr_slot), .rxdr_ready(rxdr_ready),
    .rxdr_data_valid(rxdr_data_valid), .rxdr_data(rxdr_data)
  );

  arq_rx_tracker #(.WINDOW_BLOCKS(WINDOW_BLOCKS)) u_tracker (
    .clk(clk), .core_reset(core_reset),
    .rx_resync_armed(rx_resync), .rx_resync_good(rx_resync), .rx_resync_base(rx_resync_seq),
    .rx_done_valid(rx_done_valid), .rx_done_seq(rx_done_seq), .rx_done_slot(rx_done_slot),
    .rx_free(rx_free),
    .rx_synced(rx_synced), .rx_ack_seq(rx_ack_seq), .rx_ack_slot(rx_ack_slot), .rx_count(rx_count),
    .rx_deliver_seq(rx_deliver_seq), .rx_slot_base(rx_slot_base), .rx_received(rx_received),
    .rx_gap(rx_gap)
  );

  arq_rx_deliver #(.WINDOW_BLOCKS(WINDOW_BLOCKS)) u_deliver (
    .clk(clk), .core_reset(core_reset), .port_reset(core_reset), .scan_en(1'b0),
    .rx_resync_armed(rx_resync), .rx_resync_good(rx_resync), .rx_resync_base(rx_resync_seq), .rx_ack_seq(rx_ack_seq), .rx_free(rx_free),
    .rxr_valid(rxr_valid), .rxr_bank(rxr_bank), .rxr_row(rxr_row), .rxr_ready(rxr_ready),
    .rxr_data_valid(rxr_data_valid), .rxr_data(rxr_data),
    .rxdr_valid(rxdr_valid), .rxdr_slot(rxdr_slot), .rxdr_ready(rxdr_ready),
    .rxdr_data_valid(rxdr_data_valid), .rxdr_data(rxdr_data),
    .host_rx_tdata(host_rx_tdata), .host_rx_tkeep(host_rx_tkeep), .host_rx_tlast(host_rx_tlast),
    .host_rx_tuser(host_rx_tuser), .host_rx_tvalid(host_rx_tvalid), .host_rx_tready(host_rx_tready),
    .ev_frame_delivered(events[4]), .ev_frame_aborted(events[5])
  );

  // far end
  block_t      blocks [$];
  logic [15:0] block_seq [$];
  frame_t      expected [$];
  logic [15:0] next_seq;
  int          frame_count = 0;
  int          errors = 0;
  bit          sent_good [int];

  function automatic byte unsigned frame_byte(int frame_id, int index);
    return 8'((frame_id * 37) ^ (index * 11) ^ (index >> 8));
  endfunction

  function automatic block_t seal(block_t beats);
    logic [31:0] crc;
    crc = crc32_beat(CRC_INIT, beats[0]);
    crc = crc32_beat(crc, beats[1]);
    crc = crc32_beat(crc, beats[2]);
    crc = crc32_last_beat(crc, beats[3]);
    beats[3][255:224] = ~crc;
    return beats;
  endfunction

  function automatic block_t make_block(logic [15:0] seq, bit sof, bit eof, bit control,
                                        frame_t payload, int first, int count);
    block_t beats;
    logic [31:0] header;
    for (int k = 0; k < 4; k++) beats[k] = '0;
    header = {seq, 5'd0, 7'(count), eof, sof, 1'b0, control};
    beats[0][31:0] = header;
    for (int i = 0; i < count; i++) begin
      beats[(4 + i) / 32][((4 + i) % 32) * 8 +: 8] = payload[first + i];
    end
    return seal(beats);
  endfunction

  task automatic add_frame(int length);
    frame_t payload;
    int blocks_needed;
    for (int f = 0; f < length; f++) payload.push_back(frame_byte(frame_count, f));
    blocks_needed = (length + 119) / 120;
    for (int b = 0; b < blocks_needed; b++) begin
      int count;
      count = (length - 120 * b > 120) ? 120 : length - 120 * b;
      blocks.push_back(make_block(next_seq, b == 0, b == blocks_needed - 1, 1'b0, payload, 120 * b, count));
      block_seq.push_back(next_seq);
      next_seq = next_seq + 16'd1;
    end
    expected.push_back(payload);
    frame_count++;
  endtask

  // line sender
  bit gaps = 1'b0;

  task automatic send_beats(block_t beats, int beat_count);
    for (int k = 0; k < beat_count; k++) begin
      line_rx_valid <= 1'b1;
      line_rx_data <= beats[k % 4];
      line_rx_last <= (k == beat_count - 1);
      @(posedge clk);
      if (!line_rx_ready) begin
        $display("ERROR: line_rx_ready low outside reset");
        errors++;
      end
      if (gaps && ($urandom % 4 == 0)) begin
        line_rx_valid <= 1'b0;
        @(posedge clk);
      end
    end
    line_rx_valid <= 1'b0;
    line_rx_last <= 1'b0;
  endtask

  // stay inside the receive window
  int window_margin = 4;

  task automatic wait_window(logic [15:0] seq);
    while (16'(seq - rx_deliver_seq) >= 16'(WINDOW_BLOCKS - window_margin)) @(posedge clk);
  endtask

  task automatic send_block(int index);
    wait_window(block_seq[index]);
    sent_good[int'(block_seq[index])] = 1'b1;
    send_beats(blocks[index], 4);
  endtask

  // host sink
  frame_t collected;
  int     delivered = 0;
  int     aborted = 0;
  int     beats_out = 0;
  bit     frame_begun = 1'b0;
  int     tready_percent = 100;
  longint last_beat_cycle = 0;
  longint cycle = 0;
  int     reset_edges = 0;

  // The valid gate is a register, so a transfer at the first edge of a reset still completes.
  always @(posedge clk) begin
    cycle <= cycle + 1;
    reset_edges = core_reset ? reset_edges + 1 : 0;
    if (core_reset) begin
      collected.delete();
      frame_begun = 1'b0;
      if (host_rx_tvalid && reset_edges > 1) begin
        $display("ERROR: host_rx_tvalid high in reset");
        errors++;
      end
    end
    if (host_rx_tvalid && host_rx_tready) begin
      beats_out++;
      last_beat_cycle = cycle;
      if (host_rx_tuser) begin
        if (!host_rx_tlast || host_rx_tkeep != '0) begin
          $display("ERROR: aborted beat without tlast or with tkeep");
          errors++;
        end
        aborted++;
        collected.delete();
        frame_begun = 1'b0;
        void'(expected.pop_front());
      end else begin
        if (!host_rx_tlast && host_rx_tkeep != '1) begin
          $display("ERROR: partial tkeep %h before tlast", host_rx_tkeep);
          errors++;
        end
        if (host_rx_tlast && ((host_rx_tkeep & (host_rx_tkeep + 32'd1)) != '0 || host_rx_tkeep == '0)) begin
          $display("ERROR: tkeep %h not contiguous from byte 0", host_rx_tkeep);
          errors++;
        end
        for (int k = 0; k < 32; k++) begin
          if (host_rx_tkeep[k]) collected.push_back(host_rx_tdata[k*8 +: 8]);
        end
        frame_begun = !host_rx_tlast;
        if (host_rx_tlast) begin
          if (expected.size() == 0) begin
            $display("ERROR: frame delivered with none expected");
            errors++;
          end else if (collected != expected[0]) begin
            $display("ERROR: frame %0d wrong: %0d bytes, %0d expected", delivered, collected.size(), expected[0].size());
            errors++;
            void'(expected.pop_front());
          end else begin
            void'(expected.pop_front());
          end
          delivered++;
          collected.delete();
        end
      end
    end
    host_rx_tready <= ($urandom % 100) < tready_percent;
  end

  // checks on the receive state
  int  event_count [6];
  bit  sender_done;

  always @(posedge clk) begin
    for (int e = 0; e < 6; e++) event_count[e] += int'(events[e]);
    if (!core_reset && rx_synced) begin
      if (16'(rx_ack_seq - rx_deliver_seq) > 16'(WINDOW_BLOCKS)) begin
        $display("ERROR: ack %0d beyond the window from %0d", rx_ack_seq, rx_deliver_seq);
        errors++;
      end
      if (cycle % 16 == 0) begin
        for (logic [15:0] s = rx_deliver_seq; s != rx_ack_seq; s++) begin
          if (!sent_good.exists(int'(s))) begin
            $display("ERROR: ack %0d claims block %0d that was never sent", rx_ack_seq, s);
            errors++;
            break;
          end
        end
      end
    end
  end

  // New gaps: rx_gap follows a good data block accepted beyond the highest one received, and in
  // the cycle after it the published ack and count reach that block.
  logic [15:0] gap_top = '0;
  logic [15:0] gap_block = '0;
  logic [15:0] gap_reported = '0;
  bit          gap_expected = 1'b0;
  bit          gap_cover_check = 1'b0;
  bit          gap_unit_reset = 1'b0;
  bit          gap_resync = 1'b0;
  logic [15:0] gap_resync_seq = '0;
  int          gap_count = 0;

  always @(posedge clk) begin
    logic [15:0] ahead;
    if (!gap_unit_reset) begin
      if (rx_gap !== gap_expected) begin
        $display("ERROR: rx_gap %b, expected %b", rx_gap, gap_expected);
        errors++;
      end
      if (gap_cover_check && !gap_resync && 16'(gap_reported - rx_ack_seq) >= rx_count) begin
        $display("ERROR: ack %0d and count %0d in the cycle after rx_gap do not reach block %0d",
                 rx_ack_seq, rx_count, gap_reported);
        errors++;
      end
    end
    gap_cover_check = rx_gap && !gap_resync;
    gap_reported = gap_block;
    if (rx_gap) gap_count++;

    gap_expected = 1'b0;
    if (gap_unit_reset) begin
      gap_top = '0;
    end else if (gap_resync) begin
      gap_top = gap_resync_seq;
    end else if (rx_done_valid) begin
      ahead = rx_done_seq - gap_top;
      if (!ahead[15]) begin
        gap_expected = ahead != 16'd0;
        gap_block = rx_done_seq;
        gap_top = rx_done_seq + 16'd1;
      end
    end
    gap_resync = rx_resync && !gap_unit_reset;
    gap_resync_seq = rx_resync_seq;
    gap_unit_reset = core_reset;
  end

  task automatic wait_delivered(int timeout);
    int waited = 0;
    while (expected.size() != 0 && waited < timeout) begin
      @(posedge clk);
      waited++;
    end
    if (expected.size() != 0) begin
      $display("ERROR: %0d frames not delivered", expected.size());
      errors++;
    end
  endtask

  task automatic resync(logic [15:0] seq);
    @(posedge clk);
    rx_resync <= 1'b1;
    rx_resync_seq <= seq;
    @(posedge clk);
    rx_resync <= 1'b0;
    @(posedge clk);
    next_seq = seq;
    blocks.delete();
    block_seq.delete();
    sent_good.delete();
  endtask

  int expect_crc_errors = 0;
  int expect_rejected = 0;
  int expect_control = 0;
  int lengths [] = '{1, 119, 120, 121, 240, 241, 1500, 32, 28, 29, 60, 92, 93, 360, 361};
  block_t spare;
  frame_t empty;
  frame_t tail;
  longint start_cycle;
  int throughput_blocks;
  real cycles_per_block;
  int gaps_before;

  initial begin
    repeat (5) @(posedge clk);
    core_reset <= 1'b0;
    repeat (3) @(posedge clk);

    // data before the first control block is dropped
    next_seq = 16'd7;
    add_frame(50);
    send_block(0);
    expect_rejected++;
    repeat (12) @(posedge clk);
    void'(expected.pop_front());

    // a good control block
    spare = make_block(16'd0, 1'b0, 1'b0, 1'b1, empty, 0, 0);
    send_beats(spare, 4);
    expect_control++;

    // sync just below the sequence number wrap
    resync(16'hFFF0);

    // directed lengths and random ones, with damaged, reordered and repeated blocks
    gaps = 1'b1;
    tready_percent = 70;
    foreach (lengths[i]) add_frame(lengths[i]);
    for (int i = 0; i < 25; i++) add_frame(1 + $urandom % 1600);

    for (int i = 0; i < blocks.size(); i++) begin
      int choice;
      choice = $urandom % 12;
      if (choice == 0) begin
        spare = blocks[i];
        spare[1][17] = ~spare[1][17];
        wait_window(block_seq[i]);
        send_beats(spare, 4);
        expect_crc_errors++;
        send_block(i);
      end else if (choice == 1 && i + 1 < blocks.size()) begin
        send_block(i + 1);
        send_block(i);
        i++;
      end else if (choice == 2) begin
        send_block(i);
        send_block(i);
        expect_rejected++;
      end else if (choice == 3) begin
        send_beats(blocks[i], 2);
        expect_crc_errors++;
        send_block(i);
      end else if (choice == 4) begin
        send_beats(blocks[i], 6);
        expect_crc_errors++;
        send_block(i);
      end else begin
        send_block(i);
      end
    end

    // a block beyond the window
    tail.push_back(8'h55);
    spare = make_block(next_seq + 16'(WINDOW_BLOCKS), 1'b1, 1'b1, 1'b0, tail, 0, 1);
    tail.delete();
    send_beats(spare, 4);
    expect_rejected++;
    wait_delivered(40000);
    if (gap_count == 0) begin
      $display("ERROR: no gap reported after reordered blocks");
      errors++;
    end

    // throughput with tready high: full-size single-block frames, then 1500-byte frames
    gaps = 1'b0;
    tready_percent = 100;
    repeat (20) @(posedge clk);
    blocks.delete();
    block_seq.delete();
    for (int i = 0; i < 200; i++) add_frame(120);
    for (int i = 0; i < 20; i++) add_frame(1500);
    throughput_blocks = blocks.size();
    start_cycle = cycle;
    gaps_before = gap_count;
    for (int i = 0; i < blocks.size(); i++) send_block(i);
    wait_delivered(20000);
    if (gap_count != gaps_before) begin
      $display("ERROR: %0d gaps reported for blocks sent in order", gap_count - gaps_before);
      errors++;
    end
    cycles_per_block = real'(last_beat_cycle - start_cycle) / real'(throughput_blocks);
    $display("FIGURE cycles_per_block %0.3f over %0d blocks", cycles_per_block, throughput_blocks);
    if (cycles_per_block > 4.1) begin
      $display("ERROR: receive path slower than one block per four cycles");
      errors++;
    end

    // resync in the middle of a delivered frame
    tready_percent = 50;
    blocks.delete();
    block_seq.delete();
    add_frame(600);
    for (int i = 0; i < 3; i++) send_block(i);
    while (!frame_begun) @(posedge clk);
    resync(16'h4000);
    while (aborted == 0) @(posedge clk);

    // a frame tail first, which must be dropped, then whole frames
    blocks.delete();
    block_seq.delete();
    tail.push_back(8'h11);
    tail.push_back(8'h22);
    blocks.push_back(make_block(16'h4000, 1'b0, 1'b1, 1'b0, tail, 0, 2));
    block_seq.push_back(16'h4000);
    next_seq = 16'h4001;
    add_frame(130);
    add_frame(7);
    for (int i = 0; i < blocks.size(); i++) send_block(i);
    wait_delivered(4000);

    // backlog: fill the whole window with tready low, then drain
    blocks.delete();
    block_seq.delete();
    while (blocks.size() < WINDOW_BLOCKS + 40) add_frame(1500);
    window_margin = 0;
    tready_percent = 0;
    sender_done = 1'b0;
    fork
      begin
        for (int i = 0; i < blocks.size(); i++) send_block(i);
        sender_done = 1'b1;
      end
    join_none
    repeat (6000) begin
      @(posedge clk);
      if (16'(rx_ack_seq - rx_deliver_seq) == 16'(WINDOW_BLOCKS)) break;
    end
    if (16'(rx_ack_seq - rx_deliver_seq) != 16'(WINDOW_BLOCKS) || rx_count != 16'd0) begin
      $display("ERROR: full window not acknowledged: ack %0d deliver %0d count %0d", rx_ack_seq, rx_deliver_seq, rx_count);
      errors++;
    end
    repeat (20) @(posedge clk);
    tready_percent = 100;
    start_cycle = cycle;
    while (!sender_done) @(posedge clk);
    wait_delivered(20000);
    $display("FIGURE drain_cycles_per_block %0.3f", real'(last_beat_cycle - start_cycle) / real'(WINDOW_BLOCKS + 40));

    // a long run in reverse order, so ack moves across several 64-slot groups at once
    window_margin = 4;
    blocks.delete();
    block_seq.delete();
    for (int i = 0; i < 8; i++) add_frame(1500);
    add_frame(3);
    add_frame(121);
    gaps_before = gap_count;
    for (int i = blocks.size() - 1; i > 0; i--) send_block(i);
    repeat (20) @(posedge clk);
    if (rx_count != 16'(blocks.size()) || rx_ack_seq != block_seq[0]) begin
      $display("ERROR: count %0d and ack %0d with only the first of %0d blocks missing", rx_count, rx_ack_seq, blocks.size());
      errors++;
    end
    send_block(0);
    wait_delivered(4000);
    if (rx_count != 16'd0 || rx_ack_seq != next_seq) begin
      $display("ERROR: count %0d and ack %0d after the run completed", rx_count, rx_ack_seq);
      errors++;
    end
    if (gap_count != gaps_before + 1) begin
      $display("ERROR: %0d gaps reported for a run in reverse order, expected 1", gap_count - gaps_before);
      errors++;
    end

    // core reset in the middle of a frame
    tready_percent = 60;
    window_margin = 4;
    blocks.delete();
    block_seq.delete();
    add_frame(900);
    fork
      for (int i = 0; i < blocks.size(); i++) send_block(i);
    join_none
    while (!frame_begun) @(posedge clk);
    core_reset <= 1'b1;
    @(posedge clk);
    #0.1;
    if (line_rx_ready) begin
      $display("ERROR: line_rx_ready high in reset");
      errors++;
    end
    disable fork;
    line_rx_valid <= 1'b0;
    repeat (4) @(posedge clk);
    core_reset <= 1'b0;
    expected.delete();
    repeat (3) @(posedge clk);
    resync(16'h0100);
    blocks.delete();
    block_seq.delete();
    add_frame(121);
    add_frame(240);
    for (int i = 0; i < blocks.size(); i++) send_block(i);
    wait_delivered(4000);
    repeat (12) @(posedge clk);
    if (rx_ack_seq != next_seq || rx_count != 16'd0) begin
      $display("ERROR: published ack %0d and count %0d after the reset, expected %0d and 0", rx_ack_seq, rx_count, next_seq);
      errors++;
    end

    // events
    repeat (10) @(posedge clk);
    if (event_count[1] != expect_crc_errors) begin
      $display("ERROR: crc error events %0d, expected %0d", event_count[1], expect_crc_errors);
      errors++;
    end
    if (event_count[2] != expect_rejected) begin
      $display("ERROR: rejected events %0d, expected %0d", event_count[2], expect_rejected);
      errors++;
    end
    if (event_count[3] != expect_control) begin
      $display("ERROR: control events %0d, expected %0d", event_count[3], expect_control);
      errors++;
    end
    if (event_count[4] != delivered || event_count[5] != 1 || aborted != 1) begin
      $display("ERROR: frame events %0d/%0d, delivered %0d aborted %0d", event_count[4], event_count[5], delivered, aborted);
      errors++;
    end
    $display("frames %0d, aborted %0d, blocks accepted %0d, crc errors %0d, rejected %0d, gaps %0d",
             delivered, aborted, event_count[0], event_count[1], event_count[2], gap_count);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

  initial begin
    #2000000;
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
