// Unit bench of the window tracker and slot arbiter
`timescale 1ns/1ps
module txc_tb;

  parameter int WINDOW_BLOCKS = 512;
  localparam int SLOT_W = $clog2(WINDOW_BLOCKS);
  localparam int BUILD_CYCLES = WINDOW_BLOCKS / 64 + 5;
  // A control block due at once starts on the line within a build after the restart change, one
  // slot, the read latency and two blocks ahead of it in the beat buffer.
  localparam int CONTROL_LATENCY = BUILD_CYCLES + 24;

  logic clk = 1'b0;
  always #0.5 clk = ~clk;

  int cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR at cycle %0d: %s", cycle, message);
  endtask

  // stimulus
  logic         core_reset = 1'b1;
  logic         power_on_reset = 1'b1;
  logic [15:0]  cfg_window = 16'(WINDOW_BLOCKS);
  logic [15:0]  cfg_timeout = 16'd256;
  logic [15:0]  cfg_holdoff = 16'd80;
  logic [15:0]  cfg_ack_interval = 16'd64;
  logic         rx_beat_valid = 1'b0;
  logic [1:0]   rx_beat_index = '0;
  logic [255:0] rx_beat_data = '0;
  logic         rx_block_good = 1'b0;
  logic         fade_active = 1'b0;
  logic         line_tx_ready = 1'b1;
  logic         nack_request = 1'b0;
  int           write_target = 0;
  bit           random_ready = 0;

  // units under test and their wiring
  logic [15:0]        tx_write_seq = '0;
  logic [15:0]        tx_base_seq;
  logic               txtr_valid;
  logic [SLOT_W-1:0]  txtr_slot;
  logic               txtr_ready = 1'b1;
  logic               txtr_data_valid;
  logic [31:0]        txtr_data;
  logic               txr_valid;
  logic [SLOT_W-1:0]  txr_slot;
  logic [1:0]         txr_beat;
  logic               txr_data_valid;
  logic [255:0]       txr_data;
  logic               txaw_valid;
  logic [SLOT_W-1:0]  txaw_slot;
  logic [31:0]        txaw_data;
  logic               pick_valid;
  logic               pick_reissue;
  logic [SLOT_W-1:0]  pick_slot;
  logic               pick_take;
  logic [15:0]        tx_time;
  logic               fade;
  logic               fade_end;
  logic               restart_pending;
  logic [7:0]         local_epoch;
  logic [7:0]         far_epoch_echo;
  logic               rx_resync_armed;
  logic [15:0]        rx_resync_base;
  logic               rx_resync = 1'b0;
  logic [15:0]        rx_resync_seq = '0;
  logic               restart_changed;
  logic               restart_heard;
  logic               ev_timer_expiry;
  logic               ev_far_restart;
  logic               ctl_ready = 1'b0;
  logic               ctl_nack;
  logic               ctl_current;
  logic               ctl_hold;
  logic [1:0]         ctl_beat_sel;
  logic [255:0]       ctl_beat_data;
  logic               ctl_sent;
  logic [255:0]       line_tx_data;
  logic               line_tx_last;
  logic               line_tx_valid;
  logic               ev_block_new_sent;
  logic               ev_block_reissued;
  logic               ev_control_sent;

  arq_window_tracker #(.WINDOW_BLOCKS(WINDOW_BLOCKS)) u_tracker (
    .clk(clk),
    .core_reset(core_reset),
    .power_on_reset(power_on_reset),
    .scan_en(1'b0),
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
    .rx_resync_seq(rx_resync_base),
    .restart_changed(restart_changed),
    .restart_heard(restart_heard),
    .ev_timer_expiry(ev_timer_expiry),
    .ev_far_restart(ev_far_restart)
  );

  arq_slot_arbiter #(.WINDOW_BLOCKS(WINDOW_BLOCKS)) u_arbiter (
    .clk(clk),
    .core_reset(core_reset),
    .rst_n(~core_reset),
    .test_mode(1'b0),
    .scan_en(1'b0),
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
    .ev_block_new_sent(ev_block_new_sent),
    .ev_block_reissued(ev_block_reissued),
    .ev_control_sent(ev_control_sent)
  );

  // block contents: every beat carries its sequence number and beat index
  function automatic logic [255:0] data_beat(input logic [15:0] seq, input int beat);
    logic [255:0] value;
    value = {8{seq, 16'(beat)}};
    if (beat == 0) begin
      value[31:0] = {seq, 5'b00000, 7'd120, 1'b1, 1'b1, 1'b0, 1'b0};
    end
    return value;
  endfunction

  // segmenter and transmit buffer model
  logic [255:0] bank [WINDOW_BLOCKS][4];
  logic [31:0]  descriptor [WINDOW_BLOCKS];
  logic [2:0]               read_valid = '0;
  logic [SLOT_W-1:0]        read_slot [3];
  logic [1:0]               read_beat [3];
  logic [1:0]               timer_read = '0;
  logic [SLOT_W-1:0]        timer_read_slot [2];

  always @(posedge clk) begin
    if (core_reset) begin
      tx_write_seq <= '0;
    end else if ((int'(tx_write_seq) < write_target) && (16'(tx_write_seq - tx_base_seq) < cfg_window)) begin
      for (int b = 0; b < 4; b++) begin
        bank[int'(tx_write_seq) % WINDOW_BLOCKS][b] <= data_beat(tx_write_seq, b);
      end
      descriptor[int'(tx_write_seq) % WINDOW_BLOCKS] <= 32'h0000_01E3;
      tx_write_seq <= tx_write_seq + 16'd1;
    end
    read_valid <= {read_valid[1:0], txr_valid};
    read_slot[0] <= txr_slot;
    read_beat[0] <= txr_beat;
    read_slot[1] <= read_slot[0];
    read_beat[1] <= read_beat[0];
    read_slot[2] <= read_slot[1];
    read_beat[2] <= read_beat[1];
    timer_read <= {timer_read[0], txtr_valid & txtr_ready};
    timer_read_slot[0] <= txtr_slot;
    timer_read_slot[1] <= timer_read_slot[0];
    if (txaw_valid) begin
      descriptor[txaw_slot] <= txaw_data;
    end
  end

  assign txr_data_valid = read_valid[2];
  assign txr_data = bank[read_slot[2]][read_beat[2]];
  assign txtr_data_valid = timer_read[1];
  assign txtr_data = descriptor[timer_read_slot[1]];

  // Control builder model. Builds of BUILD_CYCLES follow each other, a build that finishes under
  // ctl_hold is dropped, and restart_changed restarts the build one cycle later. Each block carries
  // a tag that numbers its build, with the restart flag and echo of its snapshot.
  logic [15:0] ctl_snapshot = 16'h0;
  logic        held_restart = 1'b0;
  logic [7:0]  held_echo = '0;
  logic [15:0] work_tag = 16'h0;
  logic        work_restart = 1'b0;
  logic [7:0]  work_echo = '0;
  int          build_age = 0;
  bit          build_refresh = 1'b0;
  logic [255:0] control_beat_0;

  always_comb begin
    control_beat_0 = '0;
    control_beat_0[0] = 1'b1;
    control_beat_0[1] = held_restart;
    control_beat_0[47:32] = ctl_snapshot;
    control_beat_0[111:104] = held_echo;
  end

  assign ctl_beat_data = (ctl_beat_sel == 2'd0) ? control_beat_0 : {8{ctl_snapshot, 14'b0, ctl_beat_sel}};
  assign ctl_current = (held_restart == restart_pending) && (held_echo == far_epoch_echo);
  assign ctl_nack = nack_request;

  always @(posedge clk) begin
    if (ctl_sent) begin
      nack_request <= 1'b0;
    end
    if (core_reset) begin
      ctl_ready <= 1'b0;
      held_restart <= 1'b0;
      held_echo <= '0;
      build_age <= 0;
      build_refresh <= 1'b1;
    end else begin
      build_refresh <= restart_changed;
      if (build_age == BUILD_CYCLES && !ctl_hold) begin
        ctl_ready <= 1'b1;
        ctl_snapshot <= work_tag;
        held_restart <= work_restart;
        held_echo <= work_echo;
      end else if (ctl_sent) begin
        ctl_ready <= 1'b0;
      end
      if (build_age == BUILD_CYCLES || build_refresh) begin
        build_age <= 1;
        work_tag <= work_tag + 16'd1;
        work_restart <= restart_pending;
        work_echo <= far_epoch_echo;
      end else begin
        build_age <= build_age + 1;
      end
    end
  end

  // The arbiter holds the builder from the cycle after the commit to the line until the last
  // beat is read, which is seven cycles with four reads and the three-cycle read latency.
  bit hold_seen = 1'b0;
  int hold_length = 0;

  always @(posedge clk) begin
    if (!core_reset) begin
      if (ctl_hold && !hold_seen && !ctl_sent) fail("ctl_hold rose without a control block committed");
      if (ctl_sent && !ctl_hold) fail("ctl_hold low in the cycle of ctl_sent");
      if (!ctl_hold && hold_seen && hold_length != 7) fail($sformatf("ctl_hold high for %0d cycles, expected 7", hold_length));
    end
    hold_length = ctl_hold ? hold_length + 1 : 0;
    hold_seen = ctl_hold;
  end

  // restart pulses of the window tracker
  int changed_pulses = 0;
  int heard_pulses = 0;

  always @(posedge clk) begin
    if (restart_changed) changed_pulses++;
    if (restart_heard) heard_pulses++;
    if (rx_resync && !restart_changed) fail("receive resync without restart_changed");
  end

  // line monitor
  typedef struct {
    int          first_cycle;
    bit          control;
    logic [15:0] seq;
    bit          restart;
    logic [7:0]  echo;
  } sent_t;

  sent_t       sent_log [$];
  int          beat_count = 0;
  sent_t       current;
  logic [15:0] current_tag;

  always @(posedge clk) begin
    if (random_ready) begin
      line_tx_ready <= ($urandom_range(0, 3) != 0);
    end
    if (!core_reset && line_tx_valid && line_tx_ready) begin
      if (line_tx_last != (beat_count == 3)) begin
        fail("last is not on the fourth beat");
      end
      if (beat_count == 0) begin
        current.first_cycle = cycle;
        current.control = line_tx_data[0];
        current.seq = line_tx_data[31:16];
        current.restart = line_tx_data[1];
        current.echo = line_tx_data[111:104];
        current_tag = line_tx_data[0] ? line_tx_data[47:32] : line_tx_data[31:16];
        sent_log.push_back(current);
      end else if (current.control) begin
        if (line_tx_data != {8{current_tag, 14'b0, 2'(beat_count)}}) begin
          fail("control block beats from two snapshots");
        end
      end else if (line_tx_data != data_beat(current.seq, beat_count)) begin
        fail($sformatf("data block %0d beat %0d corrupted", current.seq, beat_count));
      end
      beat_count = (beat_count + 1) % 4;
    end
    if (core_reset) begin
      beat_count = 0;
    end
  end

  // far-end control block, one beat a cycle, as the checker presents it, with
  // the CRC verdict registered one cycle after beat 3
  int beat_3_cycle;
  bit corrupt = 0;
  bit crc_ok = 0;
  bit chain = 0;

  always @(posedge clk) begin
    rx_block_good <= rx_beat_valid && (rx_beat_index == 2'd3) && crc_ok;
  end

  task automatic send_control(input logic [15:0] ack, input logic [15:0] count, input logic [15:0] limit, input logic [15:0] tx_base, input logic [7:0] epoch, input logic [7:0] echo, input logic restart, input logic [WINDOW_BLOCKS-1:0] bitmap);
    logic [1023:0] block;
    block = '0;
    block[0] = 1'b1;
    block[1] = restart;
    block[47:32] = ack;
    block[63:48] = limit;
    block[79:64] = count;
    block[95:80] = tx_base;
    block[103:96] = epoch;
    block[111:104] = echo;
    block[128 +: WINDOW_BLOCKS] = bitmap;
    for (int b = 0; b < 4; b++) begin
      @(posedge clk);
      #0.1;
      rx_beat_valid = 1'b1;
      rx_beat_index = 2'(b);
      rx_beat_data = block[256 * b +: 256];
      crc_ok = (b == 3) && !corrupt;
      if (b == 3) begin
        beat_3_cycle = cycle;
      end
    end
    // a chained block follows at once, its beat 0 meeting this block's commit
    if (!chain) begin
      @(posedge clk);
      #0.1;
      rx_beat_valid = 1'b0;
    end
  endtask

  // acknowledge of everything below ack, with a bitmap of received blocks
  task automatic report(input logic [15:0] ack, input logic [15:0] highest, input logic [WINDOW_BLOCKS-1:0] received);
    logic [15:0] count;
    count = (highest >= ack) ? highest - ack + 16'd1 : 16'd0;
    send_control(ack, count, ack + 16'(WINDOW_BLOCKS), 16'd0, 8'd1, local_epoch, 1'b0, received);
  endtask

  task automatic wait_cycles(input int n);
    repeat (n) @(posedge clk);
    #0.1;
  endtask

  // start cycle of the first control block after cycle from_cycle with the given restart fields
  function automatic int first_control_after(input int from_cycle, input bit restart, input logic [7:0] echo);
    for (int k = 0; k < sent_log.size(); k++) begin
      if (sent_log[k].control && sent_log[k].first_cycle > from_cycle && sent_log[k].restart == restart && sent_log[k].echo == echo) begin
        return sent_log[k].first_cycle;
      end
    end
    return 1000000;
  endfunction

  // Control blocks go every acknowledge interval, so the data checks below skip them.
  function automatic int nth_data(input int from_index, input int n);
    int seen = 0;
    for (int k = from_index; k < sent_log.size(); k++) begin
      if (!sent_log[k].control) begin
        if (seen == n) return k;
        seen++;
      end
    end
    return -1;
  endfunction

  function automatic logic [15:0] data_seq(input int from_index, input int n);
    int k = nth_data(from_index, n);
    return (k < 0) ? 16'hFFFF : sent_log[k].seq;
  endfunction

  function automatic int count_sent(input bit control, input int from_index);
    int n = 0;
    for (int k = from_index; k < sent_log.size(); k++) begin
      if (sent_log[k].control == control) begin
        n++;
      end
    end
    return n;
  endfunction

  // event counters
  int new_sent = 0;
  int reissued = 0;
  int control_sent = 0;
  int timer_expiries = 0;
  int far_restarts = 0;
  int resyncs = 0;

  // the receive units' resync register
  always @(posedge clk) begin
    rx_resync <= rx_resync_armed && rx_block_good;
    if (rx_resync_armed && rx_block_good) rx_resync_seq <= rx_resync_base;
  end

  always @(posedge clk) begin
    if (ev_block_new_sent) new_sent++;
    if (ev_block_reissued) reissued++;
    if (ev_control_sent) control_sent++;
    if (ev_timer_expiry) timer_expiries++;
    if (ev_far_restart) far_restarts++;
    if (rx_resync) resyncs++;
  end

  // fade: no block may start on the line more than 6 cycles after the pin rises
  int fade_rise_cycle = -1;

  always @(posedge clk) begin
    if (fade_active && fade_rise_cycle < 0) begin
      fade_rise_cycle = cycle;
    end
    if (!fade_active) begin
      fade_rise_cycle = -1;
    end
    if (fade_rise_cycle >= 0 && line_tx_valid && line_tx_ready && beat_count == 0 && cycle > fade_rise_cycle + 6) begin
      fail("block started during a fade");
    end
  end

  initial begin
    logic [WINDOW_BLOCKS-1:0] bitmap;
    int mark;
    int latency;
    int worst_latency;
    int first;
    int last;
    int blocks;
    int wrap_ack;
    int mark_cycle;

    // reset: the first control block is due at once, data waits for the echo
    write_target = 20;
    wait_cycles(5);
    power_on_reset = 1'b0;
    core_reset = 1'b0;
    wait_cycles(40);
    if (local_epoch != 8'd1) fail("epoch did not step to 1");
    if (!restart_pending) fail("restart flag not set after reset");
    if (count_sent(1'b1, 0) < 1) fail("no control block after reset");
    if (count_sent(1'b0, 0) != 0) fail("data block sent while restart pending");

    // a block without our echo leaves the receiver waiting, the echo clears the
    // restart flag and resynchronizes it, credit opens and 20 blocks go out
    send_control(16'd0, 16'd0, 16'd40, 16'd90, 8'd9, 8'd0, 1'b0, '0);
    wait_cycles(2);
    if (resyncs != 0 || !restart_pending) fail("block without the echo resynchronized the receiver");
    if (changed_pulses != 0 || heard_pulses != 0) fail("restart pulses for a block without the echo or the restart flag");
    mark = sent_log.size();
    send_control(16'd0, 16'd0, 16'd40, 16'd100, 8'd9, 8'd1, 1'b0, '0);
    wait_cycles(2);
    if (resyncs != 1 || rx_resync_seq != 16'd100) fail("echo did not resynchronize the receiver");
    if (restart_pending) fail("restart flag not cleared by the echo");
    if (changed_pulses != 1 || heard_pulses != 0) fail($sformatf("%0d restart_changed and %0d restart_heard pulses at the clear, expected 1 and 0", changed_pulses, heard_pulses));
    mark_cycle = beat_3_cycle;
    wait_cycles(120);
    latency = first_control_after(mark_cycle, 1'b0, 8'd9) - mark_cycle;
    $display("first block without the restart flag %0d cycles after the echo", latency);
    if (latency > CONTROL_LATENCY) fail("no control block at once after the restart flag cleared");
    for (int k = mark; k < sent_log.size(); k++) begin
      if (sent_log[k].control && sent_log[k].first_cycle > mark_cycle) begin
        if (sent_log[k].restart) fail("first control block after the clear still carries the restart flag");
        break;
      end
    end
    if (new_sent != 20) fail($sformatf("%0d new blocks sent, expected 20", new_sent));
    for (int k = 0; k < 20; k++) begin
      if (data_seq(mark, k) != 16'(k)) fail("new blocks out of order");
    end

    // NACK-to-reissue latency, the NACK landing at four offsets
    worst_latency = 0;
    for (int phase = 0; phase < 4; phase++) begin
      bitmap = '0;
      bitmap[1] = 1'b1;
      wait_cycles(phase);
      mark = sent_log.size();
      report(16'(5 + 2 * phase), 16'(6 + 2 * phase), bitmap);
      wait_cycles(30);
      if (count_sent(1'b0, mark) != 1 || data_seq(mark, 0) != 16'(5 + 2 * phase)) begin
        fail($sformatf("NACK of %0d not reissued exactly once", 5 + 2 * phase));
      end else begin
        // a control block ahead on the line adds one slot
        latency = sent_log[nth_data(mark, 0)].first_cycle - (beat_3_cycle - 1) - 4 * (nth_data(mark, 0) - mark);
        $display("NACK latency, offset %0d: %0d cycles", phase, latency);
        if (latency > worst_latency) worst_latency = latency;
      end
      wait_cycles(7);
    end
    if (worst_latency > 14) fail("NACK-to-reissue latency above 14");
    $display("FIGURE nack_latency_cycles %0d", worst_latency);

    // a control block that fails its CRC changes nothing
    mark = sent_log.size();
    bitmap = '0;
    bitmap[1] = 1'b1;
    corrupt = 1;
    report(16'd12, 16'd13, bitmap);
    corrupt = 0;
    wait_cycles(30);
    if (count_sent(1'b0, mark) != 0 || tx_base_seq != 16'd11) fail("control block with a CRC error was applied");

    // hold-off: the same NACK again right after the reissue is ignored
    mark = sent_log.size();
    bitmap = '0;
    bitmap[1] = 1'b1;
    report(16'd11, 16'd12, bitmap);
    wait_cycles(40);
    if (count_sent(1'b0, mark) != 0) fail("NACK within the hold-off caused a reissue");

    // after one whole hold-off setting (80 units of 16 cycles) the NACK counts again
    wait_cycles(1300);
    report(16'd11, 16'd12, bitmap);
    wait_cycles(30);
    if (count_sent(1'b0, mark) != 1 || data_seq(mark, 0) != 16'd11) fail("NACK after the hold-off did not cause a reissue");

    // order: with the line stalled, a control block, two pending and two new blocks
    // become due together behind two blocks already in the beat buffer
    line_tx_ready = 1'b0;
    mark = sent_log.size();
    write_target = 22;
    wait_cycles(20);
    bitmap = '0;
    bitmap[2] = 1'b1;
    report(16'd13, 16'd15, bitmap);
    nack_request = 1'b1;
    write_target = 24;
    wait_cycles(20);
    line_tx_ready = 1'b1;
    wait_cycles(60);
    if (sent_log.size() < mark + 7) begin
      fail("order test sent too few blocks");
    end else begin
      if (sent_log[mark].seq != 16'd20 || sent_log[mark + 1].seq != 16'd21) fail("blocks in the beat buffer not sent first");
      if (!sent_log[mark + 2].control) fail("control block did not go first");
      if (sent_log[mark + 3].seq != 16'd13 || sent_log[mark + 4].seq != 16'd14) fail("pending blocks not next, oldest first");
      if (sent_log[mark + 5].seq != 16'd22 || sent_log[mark + 6].seq != 16'd23) fail("new blocks not last");
    end

    // timer: nothing acknowledged, the base block is reissued after the timeout
    cfg_timeout = 16'd8;
    mark = reissued;
    wait_cycles(400);
    if (timer_expiries == 0 || reissued == mark) fail("timer did not reissue the base block");
    cfg_timeout = 16'd256;
    report(16'd24, 16'd0, '0);
    wait_cycles(40);
    if (tx_base_seq != 16'd24) fail("cumulative acknowledge did not move base");

    // back to back: the second block is decoded against the base that the
    // first one sets in the same cycle, and only 27 is reissued
    write_target = 30;
    wait_cycles(60);
    mark = sent_log.size();
    bitmap = '0;
    bitmap[1] = 1'b1;
    bitmap[2] = 1'b1;
    chain = 1;
    report(16'd26, 16'd0, '0);
    chain = 0;
    report(16'd27, 16'd29, bitmap);
    wait_cycles(40);
    if (tx_base_seq != 16'd27) fail("back-to-back acknowledge did not move base to 27");
    if (count_sent(1'b0, mark) != 1 || data_seq(mark, 0) != 16'd27) fail("back-to-back NACK of 27 not reissued exactly once");
    report(16'd30, 16'd0, '0);
    wait_cycles(20);
    if (tx_base_seq != 16'd30) fail("acknowledge after the back-to-back pair did not move base");

    // throughput: full-rate new data with control blocks both ways
    write_target = 24 + 400;
    cfg_ack_interval = 16'd16;
    mark = sent_log.size();
    for (int k = 0; k < 30; k++) begin
      report(16'd24 + 16'(8 * k), 16'd0, '0);
      wait_cycles(40);
    end
    wait_cycles(600);
    first = mark + 10;
    last = sent_log.size() - 10;
    blocks = last - first;
    $display("throughput: %0d blocks in %0d cycles, %0.3f cycles per block", blocks, sent_log[last].first_cycle - sent_log[first].first_cycle, real'(sent_log[last].first_cycle - sent_log[first].first_cycle) / real'(blocks));
    if (sent_log[last].first_cycle - sent_log[first].first_cycle > 4 * blocks) fail("throughput below one block per 4 cycles");
    report(16'd424, 16'd0, '0);
    wait_cycles(40);

    // fade: nothing during the fade, then a control block and the unacked blocks
    write_target = 440;
    wait_cycles(80);
    fade_active = 1'b1;
    wait_cycles(100);
    mark = sent_log.size();
    fade_active = 1'b0;
    wait_cycles(150);
    if (!sent_log[mark].control) fail("control block did not go first after the fade");
    if (count_sent(1'b0, mark) != 16 || data_seq(mark, 0) != 16'd424) fail("fade end did not resend the unacked blocks from base");

    // far-end restart: every held block is resent, the receiver resynchronizes and our echo of the
    // new epoch goes at once (a long acknowledge interval keeps interval blocks out of the way)
    cfg_ack_interval = 16'd200;
    mark = sent_log.size();
    send_control(16'd0, 16'd0, 16'd0, 16'd777, 8'd5, 8'd0, 1'b1, '0);
    mark_cycle = beat_3_cycle;
    wait_cycles(150);
    if (far_restarts != 1 || resyncs != 2 || rx_resync_seq != 16'd777) fail("far restart not detected");
    if (count_sent(1'b0, mark) != 16) fail("far restart did not resend the held blocks");
    if (changed_pulses != 2 || heard_pulses != 1) fail($sformatf("%0d restart_changed and %0d restart_heard pulses after the far restart, expected 2 and 1", changed_pulses, heard_pulses));
    latency = first_control_after(mark_cycle, 1'b0, 8'd5) - mark_cycle;
    $display("echo of the far restart %0d cycles after its block", latency);
    if (latency > CONTROL_LATENCY) fail("echo of a far-end restart not sent at once");

    // the far end repeats its restart block: no resync, but our echo goes again at once
    wait_cycles(10);
    mark = sent_log.size();
    send_control(16'd0, 16'd0, 16'd0, 16'd777, 8'd5, 8'd0, 1'b1, '0);
    mark_cycle = beat_3_cycle;
    wait_cycles(60);
    if (far_restarts != 1 || resyncs != 2) fail("repeated restart block taken as a new restart");
    if (changed_pulses != 2 || heard_pulses != 2) fail($sformatf("%0d restart_changed and %0d restart_heard pulses after the repeated restart, expected 2 and 2", changed_pulses, heard_pulses));
    latency = first_control_after(mark_cycle, 1'b0, 8'd5) - mark_cycle;
    $display("echo of the repeated restart %0d cycles after its block", latency);
    if (latency > CONTROL_LATENCY) fail("echo of a repeated far-end restart not sent at once");
    cfg_ack_interval = 16'd16;

    // line back-pressure with random ready
    report(16'd440, 16'd0, '0);
    write_target = 640;
    random_ready = 1;
    wait_cycles(2000);
    random_ready = 0;
    line_tx_ready = 1'b1;
    wait_cycles(50);
    if (new_sent != 640) fail($sformatf("%0d new blocks sent after back-pressure, expected 640", new_sent));

    // NACKs on both sides of the slot wrap go out oldest first (the sequence
    // numbers held here cross a wrap at 512 and 576 only)
    wrap_ack = WINDOW_BLOCKS * (640 / WINDOW_BLOCKS) - 12;
    if (wrap_ack >= 452) begin
      bitmap = '1;
      bitmap[0] = 1'b0;
      bitmap[5] = 1'b0;
      bitmap[15] = 1'b0;
      mark = sent_log.size();
      report(16'(wrap_ack), 16'(wrap_ack + 19), bitmap);
      wait_cycles(40);
      if (count_sent(1'b0, mark) != 3 || data_seq(mark, 0) != 16'(wrap_ack) || data_seq(mark, 1) != 16'(wrap_ack + 5) || data_seq(mark, 2) != 16'(wrap_ack + 15)) begin
        fail("NACKs across the slot wrap not reissued in order");
      end
    end
    report(16'd640, 16'd0, '0);
    wait_cycles(20);
    if (tx_base_seq != 16'd640) fail("acknowledge across the slot wrap did not move base");

    // idle link: with nothing else due a control block still goes every acknowledge interval
    cfg_ack_interval = 16'd8;
    wait_cycles(100);
    mark = sent_log.size();
    wait_cycles(800);
    if (count_sent(1'b0, mark) != 0) fail("data block sent on the idle link");
    blocks = count_sent(1'b1, mark);
    $display("idle link: %0d control blocks in 800 cycles", blocks);
    if (blocks < 800 / (4 * 8 + 8) - 1) fail($sformatf("%0d control blocks on the idle link in 800 cycles", blocks));
    for (int k = mark + 1; k < sent_log.size(); k++) begin
      latency = sent_log[k].first_cycle - sent_log[k - 1].first_cycle;
      if (latency < 4 * 8 || latency > 4 * 8 + 8) fail($sformatf("idle control blocks %0d cycles apart, interval 8 slots", latency));
    end
    cfg_ack_interval = 16'd64;

    // core reset alone: valid drops at once, the epoch steps, the restart runs again
    // A control block waits on the stalled line when the reset comes. The valid gate is a
    // register, so valid falls at the first edge of the reset.
    line_tx_ready = 1'b0;
    nack_request = 1'b1;
    wait_cycles(30);
    if (!line_tx_valid) fail("no block waiting on the stalled line before the reset");
    core_reset = 1'b1;
    wait_cycles(1);
    if (line_tx_valid) fail("line_tx_valid high in reset");
    line_tx_ready = 1'b1;
    wait_cycles(5);
    core_reset = 1'b0;
    write_target = 0;
    wait_cycles(40);
    if (local_epoch != 8'd2 || !restart_pending) fail("core reset did not step the epoch");
    if (count_sent(1'b0, sent_log.size() - 1) != 0 || !sent_log[sent_log.size() - 1].control) fail("no control block first after the core reset");

    // a stale echo keeps the restart flag, the right one clears it and resynchronizes once
    send_control(16'd0, 16'd0, 16'd40, 16'd55, 8'd5, 8'd1, 1'b0, '0);
    wait_cycles(4);
    if (!restart_pending || resyncs != 2) fail("stale echo handled wrongly");
    send_control(16'd0, 16'd0, 16'd40, 16'd56, 8'd5, 8'd2, 1'b0, '0);
    wait_cycles(4);
    if (restart_pending || resyncs != 3 || rx_resync_seq != 16'd56) fail("echo of the new epoch did not clear the restart flag");
    if (changed_pulses != 3 || heard_pulses != 2) fail($sformatf("%0d restart_changed and %0d restart_heard pulses after the second clear, expected 3 and 2", changed_pulses, heard_pulses));

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #200000;
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
