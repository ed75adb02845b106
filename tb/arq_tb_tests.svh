// Test programs of walpole_arq_tb, included into the bench module

  int workload_blocks = 66000;

  function automatic int blocks_of(int length);
    return (length + PAYLOAD_BYTES - 1) / PAYLOAD_BYTES;
  endfunction

  task automatic queue_traffic(int blocks_a, int blocks_b, int max_length);
    int total;
    int length;
    total = 0;
    while (total < blocks_a) begin
      length = random_length(max_length);
      send_a(length);
      total += blocks_of(length);
    end
    total = 0;
    while (total < blocks_b) begin
      length = random_length(max_length);
      send_b(length);
      total += blocks_of(length);
    end
  endtask

  task automatic wait_restart(int limit, string what);
    int waited;
    waited = 0;
    while (dut_restarting && waited < limit) begin
      wait_cycles(8);
      waited += 8;
    end
    if (dut_restarting) begin
      fail($sformatf("%s: restart not completed after %0d cycles", what, limit));
    end
  endtask

  // no reissue without loss
  // A loss-free line gives no NACK, and every acknowledge returns well within the timeout.
  task automatic check_no_reissue(string what);
    logic [31:0] data;
    if (tx_reissues != 0 || u_far.rx_rejected != 0 || u_far.sent_reissue != 0) begin
      fail($sformatf("%s: without loss, %0d reissues on line_tx, %0d duplicates at the far end and %0d far-end reissues",
                     what, tx_reissues, u_far.rx_rejected, u_far.sent_reissue));
    end
    apb_write(REG_SNAPSHOT, 1);
    apb_check(REG_COUNTER + 12'd12, 0, $sformatf("%s: counter 3 (reissues)", what));
    apb_check(REG_COUNTER + 12'd20, 0, $sformatf("%s: counter 5 (timer expiries)", what));
    apb_check(REG_COUNTER + 12'd32, 0, $sformatf("%s: counter 8 (rejected data blocks)", what));
  endtask

  // sustained full-rate traffic in both directions
  task automatic test_workload();
    longint duration;
    real tx_figure;
    real rx_figure;
    void'($value$plusargs("blocks=%d", workload_blocks));
    u_src_a.gap_permille = 0;
    u_src_b.gap_permille = 0;
    host_rx_ready_permille = 1000;
    for (int total = 0; total < workload_blocks; ) begin
      int length;
      length = (random_range(3) == 0) ? 9600 : ((random_range(1) == 0) ? 1500 : random_range(9600, 1));
      send_a(length);
      total += blocks_of(length);
    end
    for (int total = 0; total < workload_blocks; ) begin
      int length;
      length = (random_range(3) == 0) ? 9600 : ((random_range(1) == 0) ? 1500 : random_range(9600, 1));
      send_b(length);
      total += blocks_of(length);
    end
    duration = longint'(workload_blocks) * 4 * 8 / 10 - 2000;
    measure_from = cycle + 2000;
    measure_to = measure_from + duration;
    drain(workload_blocks * 8 + 20000, "workload");
    if (measure_tx_blocks == 0 || measure_rx_blocks == 0) begin
      fail("workload: no blocks in the measurement window");
    end else begin
      tx_figure = real'(duration) / real'(measure_tx_blocks);
      rx_figure = real'(duration) / real'(measure_rx_blocks);
      note($sformatf("workload: %0d cycles, line_tx %0d blocks (%0d data), line_rx %0d blocks (%0d data)",
                     duration, measure_tx_blocks, measure_tx_data, measure_rx_blocks, measure_rx_data));
      if (measure_tx_data > 0 && measure_rx_data > 0) begin
        note($sformatf("workload: data only, %.3f cycles per block on line_tx and %.3f on line_rx",
                       real'(duration) / real'(measure_tx_data), real'(duration) / real'(measure_rx_data)));
      end
      $display("FIGURE tx_cycles_per_block %.3f", tx_figure);
      $display("FIGURE rx_cycles_per_block %.3f", rx_figure);
    end
    note($sformatf("workload: sequence numbers wrapped %0d times on line_tx and %0d times on line_rx", tx_wraps, rx_wraps));
    if (workload_blocks > 65536 && (tx_wraps == 0 || rx_wraps == 0)) begin
      fail("workload: sequence numbers did not wrap in both directions");
    end
    check_no_reissue("workload");
  endtask

  // frame lengths through both realigners
  task automatic test_frames();
    int special [7] = '{119, 120, 121, 240, 241, 1500, 9600};
    u_src_a.gap_permille = 150;
    u_src_b.gap_permille = 150;
    host_rx_ready_permille = 800;
    for (int length = 1; length <= 600; length++) begin
      send_a(length);
      send_b(601 - length);
    end
    foreach (special[i]) begin
      send_a(special[i]);
      send_b(special[i]);
    end
    // a sparse tkeep closes the frame at that beat
    send_a(200, 2);
    send_a(64, 0);
    send_a(1500, 20);
    drain(120000, "frames");
    check_no_reissue("frames");
  endtask

  // loss, gap pattern, burst, damage, duplicates and out-of-window blocks
  task automatic test_loss();
    logic [15:0] first;
    logic [15:0] burst;
    logic [15:0] seq;
    int wrong;
    int expected;
    block_t blk;

    // gap pattern: ack 100 with only 101 and 105 received
    for (int i = 0; i < 100; i++) begin
      send_b(1 + i);
    end
    drain(20000, "loss: first 100 blocks");
    if (u_far.tx_write != 16'd100) begin
      fail($sformatf("loss: far end at sequence %0d, expected 100", u_far.tx_write));
    end
    u_line_in.drop_seq = '{16'd100, 16'd102, 16'd103, 16'd104};
    gap_ack = 16'd100;
    gap_count = 6;
    gap_bits = 64'b100010;
    gap_result = -1;
    gap_probe = 1;
    send_b(720);
    drain(20000, "loss: gap pattern");
    if (gap_result < 0) begin
      fail("loss: no control block reported ack 100 with count 6");
      gap_probe = 0;
    end

    // one loss, then a burst of 100
    settle(400, 20000);
    first = next_new_seq;
    burst = first + 16'd200;
    u_line_out.drop_seq.push_back(first + 16'd20);
    for (int i = 0; i < 100; i++) begin
      u_line_out.drop_seq.push_back(burst + 16'(i));
    end
    for (int i = 0; i < 65536; i++) begin
      tx_sends[i] = 0;
    end
    for (int i = 0; i < 46; i++) begin
      send_a(1500);
    end
    drain(40000, "loss: burst");
    wrong = 0;
    for (int i = 0; i < 46 * 13; i++) begin
      seq = first + 16'(i);
      expected = (i == 20 || (i >= 200 && i < 300)) ? 2 : 1;
      if (tx_sends[seq] != expected) begin
        wrong++;
        if (wrong <= 5) begin
          fail($sformatf("loss: block %0d sent %0d times, expected %0d", seq, tx_sends[seq], expected));
        end
      end
    end
    note($sformatf("loss: burst of 100 recovered, %0d blocks with a wrong send count", wrong));

    // random loss, damage and misplaced last in both directions
    u_line_out.loss_permille = 15;
    u_line_in.loss_permille = 15;
    u_line_out.control_loss_permille = 60;
    u_line_in.control_loss_permille = 60;
    u_line_out.damage_permille = 10;
    u_line_in.damage_permille = 10;
    u_line_out.misplace_permille = 4;
    u_line_in.misplace_permille = 4;
    u_src_a.gap_permille = 100;
    u_src_b.gap_permille = 100;
    queue_traffic(1500, 1500, 3000);
    drain(80000, "loss: random");
    u_line_out.loss_permille = 0;
    u_line_in.loss_permille = 0;
    u_line_out.control_loss_permille = 0;
    u_line_in.control_loss_permille = 0;
    u_line_out.damage_permille = 0;
    u_line_in.damage_permille = 0;
    u_line_out.misplace_permille = 0;
    u_line_in.misplace_permille = 0;

    // duplicates, out-of-window blocks and a damaged header towards the design
    settle(400, 20000);
    for (int i = 0; i < 40; i++) begin
      send_b(1500);
    end
    for (int i = 0; i < 12; i++) begin
      wait_cycles(150);
      while (u_line_in.beat_index != 0) begin
        wait_cycles(1);
      end
      case (i % 3)
        0: begin
          blk = u_far.tx_store[int'(u_far.tx_base - 16'd3) % 1024];
          u_line_in.inject(blk);
        end
        1: begin
          blk = u_far.tx_store[int'(u_far.tx_base) % 1024];
          blk[31:16] = u_far.tx_send + 16'(window_blocks + 5 * i);
          u_line_in.inject(block_seal(blk));
        end
        default: begin
          blk = u_far.tx_store[int'(u_far.tx_send - 16'd1) % 1024];
          blk[31:16] = blk[31:16] - 16'd2;
          u_line_in.inject(blk);
        end
      endcase
    end
    drain(40000, "loss: duplicates");
  endtask

  // NACK to reissue latency on an idle line
  task automatic test_latency();
    logic [15:0] first;
    block_t nack;
    int worst;
    int behind;
    apb_write(REG_TIMEOUT, 32'hFFFF);
    send_a(300);
    drain(20000, "latency: warm-up");
    settle(500, 20000);
    u_far.quiet = 1;
    worst = 0;
    behind = 0;
    for (int trial = 0; trial < 8; trial++) begin
      first = next_new_seq;
      send_a(200);
      while (tx_sends[first + 16'd1] == 0 || seq_known[first + 16'd1] == 0) begin
        wait_cycles(1);
      end
      wait_cycles(60 + trial);
      nack = control_block(1'b0, first, first + 16'(window_blocks), 2, u_far.tx_base, u_far.epoch, dut_epoch);
      nack[129] = 1'b1;
      nack = block_seal(nack);
      probe_block = nack;
      probe_armed = 1;
      latency_seq = first;
      latency_result = -1;
      latency_armed = 1;
      u_line_in.inject(nack);
      for (int i = 0; i < 300 && latency_result < 0; i++) begin
        wait_cycles(1);
      end
      // a control block due every acknowledge interval can take the slot ahead of the reissue
      assert (latency_result >= 0 && latency_result <= 14 + 4 * latency_ahead)
        else $error("NACK to reissue latency %0d cycles with %0d blocks ahead in trial %0d", latency_result, latency_ahead, trial);
      note($sformatf("latency: trial %0d, NACK landed %0d cycles after the last send, reissue after %0d cycles, %0d blocks ahead",
                     trial, 60 + trial, latency_result, latency_ahead));
      if (latency_ahead > 0) begin
        behind++;
      end else if (latency_result > worst) begin
        worst = latency_result;
      end
      latency_armed = 0;
      nack = block_seal(control_block(1'b0, first + 16'd2, first + 16'd2 + 16'(window_blocks), 0, u_far.tx_base, u_far.epoch, dut_epoch));
      u_line_in.inject(nack);
      wait_cycles(50 + 3 * trial);
    end
    note($sformatf("latency: worst %0d cycles with nothing ahead, %0d of 8 trials behind another block", worst, behind));
    u_far.quiet = 0;
    drain(20000, "latency");
    test_nack_order();
    test_ack_during_reissue();
    test_timer_tail();
  endtask

  // Many NACKs in one control block over a full window that wraps the slot range. Every
  // NACKed block is reissued once, oldest first, and each waits at most 14 cycles plus one
  // 4-cycle slot for every block that went on the line after the NACK ahead of it. Selectively
  // acknowledged blocks never go out again, and a second NACK of the whole window finds every
  // block acknowledged or held off.
  task automatic test_nack_order();
    logic [15:0] base;
    block_t nack;
    int fill;
    int blocks;
    int expected;
    int wrong;
    int late;
    int waited;
    longint ahead;
    longint limit;
    apb_write(REG_TIMEOUT, 32'hFFFF);
    apb_write(REG_HOLDOFF, 32'hFFFF);

    // slots follow the sequence from 0 after reset, so this puts base 40 slots before the end
    settle(400, 20000);
    fill = (window_blocks - 40 - int'(next_new_seq) % window_blocks + window_blocks) % window_blocks;
    while (fill > 0) begin
      blocks = fill > 64 ? 64 : fill;
      send_a(blocks * PAYLOAD_BYTES);
      fill -= blocks;
    end
    drain(20000, "nack order: fill");
    settle(400, 20000);

    // a full window that the far end does not acknowledge
    u_far.quiet = 1;
    wait_cycles(200);
    base = next_new_seq;
    for (int i = 0; i < window_blocks / 64; i++) begin
      send_a(64 * PAYLOAD_BYTES);
    end
    waited = 0;
    while (next_new_seq != base + 16'(window_blocks) && waited < 8000) begin
      wait_cycles(8);
      waited += 8;
    end
    settle(100, 4000);
    if (next_new_seq != base + 16'(window_blocks)) begin
      fail($sformatf("nack order: %0d of %0d blocks sent", seq_diff(next_new_seq, base), window_blocks));
    end

    // every eighth block acknowledged, the rest NACKed
    nack = control_block(1'b0, base, base + 16'(window_blocks), window_blocks, u_far.tx_base, u_far.epoch, dut_epoch);
    expected = 0;
    for (int i = 0; i < window_blocks; i++) begin
      nack[128 + i] = (i % 8 == 7);
      expected += (i % 8 == 7) ? 0 : 1;
    end
    nack = block_seal(nack);
    logged_seq.delete();
    logged_start.delete();
    logged_first.delete();
    logged_blocks.delete();
    send_logging = 1;
    probe_block = nack;
    probe_armed = 1;
    latency_nack_time = -1;
    u_line_in.inject(nack);
    waited = 0;
    while (logged_seq.size() < expected && waited < 8 * window_blocks + 400) begin
      wait_cycles(8);
      waited += 8;
    end
    wait_cycles(100);
    wrong = 0;
    late = 0;
    for (int k = 0; k < logged_seq.size(); k++) begin
      int i;
      // offset of the k-th NACKed block
      i = k + k / 7;
      ahead = logged_blocks[k] - 1 - nack_tx_blocks;
      limit = latency_nack_time + 14 + 4 * ahead;
      if (logged_first[k] || logged_seq[k] != base + 16'(i)) begin
        wrong++;
        if (wrong <= 4) begin
          fail($sformatf("nack order: reissue %0d is block %0d, expected %0d", k, logged_seq[k], base + 16'(i)));
        end
      end else if (logged_start[k] > limit) begin
        late++;
        if (late <= 4) begin
          fail($sformatf("nack order: reissue %0d (block %0d) started %0d cycles after the NACK, bound %0d",
                         k, logged_seq[k], logged_start[k] - latency_nack_time, 14 + 4 * ahead));
        end
      end
    end
    if (logged_seq.size() != expected) begin
      fail($sformatf("nack order: %0d reissues for %0d NACKed blocks", logged_seq.size(), expected));
    end else if (wrong == 0 && late == 0) begin
      note($sformatf("nack order: %0d reissues in order, the last %0d cycles after the NACK",
                     expected, logged_start[expected - 1] - latency_nack_time));
    end

    // the whole window NACKed again
    logged_seq.delete();
    logged_start.delete();
    logged_first.delete();
    logged_blocks.delete();
    nack = control_block(1'b0, base, base + 16'(window_blocks), window_blocks, u_far.tx_base, u_far.epoch, dut_epoch);
    u_line_in.inject(block_seal(nack));
    wait_cycles(600);
    send_logging = 0;
    if (logged_seq.size() != 0) begin
      fail($sformatf("nack order: block %0d sent again, acknowledged or held off", logged_seq[0]));
    end

    u_far.quiet = 0;
    drain(20000, "nack order");
    settle(400, 20000);
    apb_write(REG_TIMEOUT, 256);
    apb_write(REG_HOLDOFF, 80);
  endtask

  // Selective acknowledges that land while a NACKed window is being reissued. With line_tx
  // ready, reissues leave at one decision every 4 cycles and each starts on line_tx 6 cycles after
  // its decision, so we know the arbiter's next decisions. Each control block acknowledges the one
  // block that the scan offers in the cycle of its commit, 3 cycles after a decision, and its count
  // ends the report range just past that block. The recheck must turn that offer down. Every
  // block that stays unacknowledged is reissued once, oldest first.
  task automatic test_ack_during_reissue();
    logic [15:0] base;
    block_t nack;
    block_t blk;
    bit acked [];
    int sends [];
    int last;
    int offset;
    int controls;
    int seen;
    int target;
    int ahead;
    int inject_delay;
    longint decision;
    longint injected;
    int waited;
    int wrong;
    int previous;
    apb_write(REG_TIMEOUT, 32'hFFFF);
    apb_write(REG_HOLDOFF, 32'hFFFF);
    settle(400, 20000);

    // a full window that the far end does not acknowledge
    u_far.quiet = 1;
    wait_cycles(200);
    base = next_new_seq;
    for (int i = 0; i < window_blocks / 64; i++) begin
      send_a(64 * PAYLOAD_BYTES);
    end
    waited = 0;
    while (next_new_seq != base + 16'(window_blocks) && waited < 8000) begin
      wait_cycles(8);
      waited += 8;
    end
    settle(100, 4000);
    if (next_new_seq != base + 16'(window_blocks)) begin
      fail($sformatf("ack during reissue: %0d of %0d blocks sent", seq_diff(next_new_seq, base), window_blocks));
    end

    // the whole window NACKed
    acked = new[window_blocks];
    sends = new[window_blocks];
    acked_at.delete();
    ack_watch = 1;
    ack_watch_exact = 1;
    logged_seq.delete();
    logged_start.delete();
    logged_first.delete();
    logged_blocks.delete();
    send_logging = 1;
    nack = control_block(1'b0, base, base + 16'(window_blocks), window_blocks, u_far.tx_base, u_far.epoch, dut_epoch);
    u_line_in.inject(block_seal(nack));
    waited = 0;
    while (logged_seq.size() == 0 && waited < 200) begin
      wait_cycles(1);
      waited++;
    end

    // one acknowledge for each slot offer
    controls = 0;
    inject_delay = 4;
    target = 0;
    while (logged_seq.size() > 0 && target < window_blocks) begin
      seen = logged_seq.size();
      waited = 0;
      while (logged_seq.size() == seen && waited < 100) begin
        wait_cycles(1);
        waited++;
      end
      if (logged_seq.size() == seen) begin
        break;
      end
      last = seq_diff(logged_seq[logged_seq.size() - 1], base);
      decision = logged_start[logged_start.size() - 1] - 6;

      // the commit lands 2 cycles after the last beat, which the line takes inject_delay to deliver
      ahead = 1;
      while (decision + 4 * ahead + 1 - inject_delay <= cycle) begin
        ahead++;
      end
      target = last;
      for (int k = 0; k <= ahead && target < window_blocks; k++) begin
        target++;
        while (target < window_blocks && acked[target]) begin
          target++;
        end
      end
      if (target >= window_blocks) begin
        break;
      end
      while (cycle < decision + 4 * ahead + 1 - inject_delay) begin
        wait_cycles(1);
      end
      acked[target] = 1;
      blk = control_block(1'b0, base, base + 16'(window_blocks), target + 1, u_far.tx_base, u_far.epoch, dut_epoch);
      for (int i = 0; i <= target; i++) begin
        blk[128 + i] = acked[i];
      end
      injected = cycle;
      u_line_in.inject(block_seal(blk));
      controls++;

      // wait for the decisions after the commit
      waited = 0;
      while (!acked_at.exists(base + 16'(target)) && waited < 100) begin
        wait_cycles(1);
        waited++;
      end
      if (!acked_at.exists(base + 16'(target))) begin
        fail($sformatf("ack during reissue: control block %0d not seen at line_rx", controls));
        break;
      end
      inject_delay = int'(acked_at[base + 16'(target)] - injected);
      while (logged_start[logged_start.size() - 1] < acked_at[base + 16'(target)] + 10 && waited < 200) begin
        wait_cycles(1);
        waited++;
      end
    end
    wait_cycles(300);
    send_logging = 0;
    ack_watch = 0;

    // each unacknowledged block once, in order
    wrong = 0;
    previous = -1;
    for (int k = 0; k < logged_seq.size(); k++) begin
      offset = seq_diff(logged_seq[k], base);
      if (logged_first[k] || offset >= window_blocks || offset <= previous) begin
        wrong++;
        if (wrong <= 4) begin
          fail($sformatf("ack during reissue: reissue %0d is block %0d after block %0d", k, logged_seq[k], base + 16'(previous)));
        end
      end else begin
        sends[offset]++;
        previous = offset;
      end
    end
    for (int i = 0; i < window_blocks; i++) begin
      if (!acked[i] && sends[i] != 1) begin
        wrong++;
        if (wrong <= 4) begin
          fail($sformatf("ack during reissue: unacknowledged block %0d reissued %0d times", base + 16'(i), sends[i]));
        end
      end
    end
    if (!ack_watch_exact) begin
      fail("ack during reissue: line_tx was not ready throughout");
    end
    note($sformatf("ack during reissue: %0d control blocks acknowledged %0d blocks, %0d reissues",
                   controls, acked_at.size(), logged_seq.size()));

    u_far.quiet = 0;
    drain(20000, "ack during reissue");
    settle(400, 20000);
    apb_write(REG_TIMEOUT, 256);
    apb_write(REG_HOLDOFF, 80);
  endtask

  // Tail losses that only the timer recovers: the last block of a 32-block burst is lost and
  // nothing follows it. Bursts of 32 put the lost block in every 32-slot group in turn. The
  // reissue starts no earlier than TIMEOUT units of 16 cycles after the block's send. The
  // margin above that allows one unit of time resolution, one missed poll and 16 cycles from
  // the expiry to the line.
  localparam int TIMER_TIMEOUT = 24;
  localparam int TIMER_MARGIN = 48;

  task automatic test_timer_tail();
    logic [31:0] data;
    int expiries_before;
    int reissues_before;
    int trials;
    int low;
    int high;
    int waited;
    trials = window_blocks / 32;
    low = 16 * TIMER_TIMEOUT;
    high = low + TIMER_MARGIN;
    u_far.ack_interval_slots = 8;
    apb_write(REG_TIMEOUT, TIMER_TIMEOUT);
    settle(400, 20000);
    apb_write(REG_SNAPSHOT, 1);
    apb_read(REG_COUNTER + 12'd12, data);
    reissues_before = int'(data);
    apb_read(REG_COUNTER + 12'd20, data);
    expiries_before = int'(data);
    for (int trial = 0; trial < trials; trial++) begin
      settle(200, 20000);
      wait_cycles(random_range(15));
      timer_seq = next_new_seq + 16'd31;
      timer_gap = -1;
      timer_armed = 1;
      u_line_out.drop_seq.push_back(timer_seq);
      send_a(32 * PAYLOAD_BYTES);
      waited = 0;
      while (timer_gap < 0 && waited < low + 2000) begin
        wait_cycles(8);
        waited += 8;
      end
      timer_armed = 0;
      if (timer_gap < 0) begin
        fail($sformatf("timer: block %0d not reissued within %0d cycles of its send", timer_seq, low + 2000));
      end else if (timer_gap < low || timer_gap > high) begin
        fail($sformatf("timer: block %0d reissued %0d cycles after its send, expected %0d to %0d",
                       timer_seq, timer_gap, low, high));
      end else begin
        note($sformatf("timer: block %0d reissued %0d cycles after its send", timer_seq, timer_gap));
      end
    end
    drain(20000, "timer");
    settle(400, 20000);
    apb_write(REG_SNAPSHOT, 1);
    apb_check(REG_COUNTER + 12'd20, expiries_before + trials, "timer: counter 5 (timer expiries)");
    apb_check(REG_COUNTER + 12'd12, reissues_before + trials, "timer: counter 3 (reissues)");
    apb_write(REG_TIMEOUT, 256);
    u_far.ack_interval_slots = 64;
  endtask

  // receive backpressure, line backpressure and a full window
  task automatic test_backpressure();
    int sent_before;
    int low_cycles;
    u_src_b.gap_permille = 0;
    for (int i = 0; i < 160; i++) begin
      send_b(1500);
    end
    wait_cycles(600);
    host_rx_hold = 1;
    wait_cycles(3000);
    sent_before = u_far.sent_first;
    wait_cycles(200);
    if (u_far.sent_first != sent_before) begin
      fail("backpressure: far end still sending new blocks with host_rx_tready held low");
    end
    host_rx_hold = 0;
    wait_cycles(1000);
    if (u_far.sent_first == sent_before) begin
      fail("backpressure: far end window did not reopen after host_rx_tready returned");
    end
    drain(60000, "backpressure: host_rx held");

    // random backpressure everywhere
    u_line_out.ready_permille = 500;
    u_line_in.ready_permille = 700;
    host_rx_ready_permille = 500;
    u_src_a.gap_permille = 300;
    u_src_b.gap_permille = 300;
    queue_traffic(800, 800, 9600);
    drain(80000, "backpressure: random");
    u_line_out.ready_permille = 1000;
    u_line_in.ready_permille = 1000;
    host_rx_ready_permille = 1000;
    u_src_a.gap_permille = 0;
    u_src_b.gap_permille = 0;

    // line_tx blocked until the window is full
    settle(400, 20000);
    u_line_out.ready_permille = 0;
    for (int i = 0; i < window_blocks / 10 + 20; i++) begin
      send_a(1200);
    end
    low_cycles = 0;
    for (int i = 0; i < 4000; i++) begin
      wait_cycles(1);
      low_cycles = host_tx_tready ? 0 : low_cycles + 1;
    end
    if (low_cycles < 400) begin
      fail("backpressure: host_tx_tready still high with line_tx blocked and the window full");
    end
    u_line_out.ready_permille = 1000;
    drain(60000, "backpressure: window full");
  endtask

  // fades in mid-traffic
  task automatic test_fade();
    u_src_a.gap_permille = 50;
    u_src_b.gap_permille = 50;
    queue_traffic(3000, 3000, 9600);
    for (int i = 0; i < 14; i++) begin
      int length;
      wait_cycles(random_range(1500, 200));
      // start in mid-block on line_tx, or end in mid-block on the far end's line
      @(negedge clk);
      if (i % 2 == 0) begin
        for (int w = 0; w < 400 && !(tx_beats == 1 || tx_beats == 2); w++) begin
          @(negedge clk);
        end
      end
      length = (i % 3 == 0) ? random_range(6, 1) : ((i % 3 == 1) ? random_range(120, 10) : random_range(1200, 300));
      fade = 1'b1;
      repeat (length) @(negedge clk);
      if (i % 2 == 1) begin
        for (int w = 0; w < 400 && !(u_line_in.beat_index == 1 || u_line_in.beat_index == 2); w++) begin
          @(negedge clk);
        end
      end
      fade = 1'b0;
    end
    drain(80000, "fade");
    note($sformatf("fade: latest block start %0d cycles into a fade", fade_start_worst));
  endtask

  // core reset right after a given number of beats of a frame or block have moved on one stream
  // The reset takes effect at the first edge after rst_n falls, and a beat that moves at that
  // edge still counts. rst_n therefore falls in the cycle of the beat that makes the number up.
  task automatic reset_at_beat(int stream, int position);
    int beat;
    int next;
    bit done;
    bit aligned;
    bit moving;
    bit last;
    int waited;
    beat = 0;
    done = 0;
    aligned = 0;
    waited = 0;
    while (!done && waited < 20000) begin
      // read at the falling edge what moves at the next rising edge
      @(negedge clk);
      waited++;
      case (stream)
        0: begin
          moving = host_tx_tvalid && host_tx_tready;
          last = host_tx_tlast;
        end
        1: begin
          moving = host_rx_tvalid && host_rx_tready;
          last = host_rx_tlast;
        end
        2: begin
          moving = line_tx_valid && line_tx_ready;
          last = line_tx_last;
        end
        default: begin
          moving = line_rx_valid && line_rx_ready;
          last = line_rx_last;
        end
      endcase
      if (moving) begin
        next = last ? 0 : beat + 1;
        done = aligned && next == position && (position > 0 || last);
        if (!done) begin
          @(posedge clk);
          beat = next;
          aligned = aligned || last;
        end
      end
    end
    if (!done) begin
      fail($sformatf("reset_core: stream %0d never reached beat %0d", stream, position));
      far_state_note();
    end
    #(0.25);
    rst_n = 1'b0;
    #(40.0 + 5.0 * real'(position));
    rst_n = 1'b1;
  endtask

  task automatic test_reset_core();
    logic [31:0] data;
    bit error;
    u_src_a.gap_permille = 100;
    u_src_b.gap_permille = 100;
    host_rx_ready_permille = 700;

    // every beat position of each stream
    for (int stream = 0; stream < 4; stream++) begin
      for (int position = 0; position < (stream < 2 ? 5 : 4); position++) begin
        if (u_src_a.pending() < 10 || u_src_b.pending() < 10) begin
          queue_traffic(200, 200, 1500);
        end
        reset_at_beat(stream, position);
        wait_restart(4000, $sformatf("reset_core: stream %0d beat %0d", stream, position));
        wait_cycles(random_range(400, 100));
      end
    end
    drain(40000, "reset_core: beat positions");

    // in mid-traffic with the enables idle
    send_a(1500);
    send_b(1500);
    while (u_src_a.pending() != 0 || u_src_b.pending() != 0) begin
      wait_cycles(1);
    end
    settle(40, 4000, 1);
    core_reset(40.0);
    wait_restart(4000, "reset_core: idle enables");
    send_a(600);
    send_a(600);
    drain(20000, "reset_core: idle enables");

    // random times and lengths, with an access in the first cycle after release
    queue_traffic(2500, 2500, 9600);
    for (int i = 0; i < 6; i++) begin
      wait_cycles(random_range(2500, 300));
      core_reset(40.0 + real'(random_range(200)), 0.1 + 0.1 * real'(random_range(7)));
      @(posedge pclk);
      u_apb.read(REG_STATUS, data, error);
      note($sformatf("reset_core: STATUS %h right after release", data));
      wait_restart(4000, "reset_core: random");
    end
    drain(40000, "reset_core: random");

    // both resets at their minimum length from a random state
    queue_traffic(600, 600, 3000);
    wait_cycles(random_range(2000, 500));
    both_reset(40.0);
    wait_restart(4000, "reset_core: both");
    settings_check(window_blocks, 256, 144, 64, "reset_core: both");
    drain(60000, "reset_core: both");
  endtask

  // settings across resets
  task automatic write_settings(int window);
    apb_write(REG_WINDOW, window);
    apb_write(REG_TIMEOUT, 300);
    apb_write(REG_HOLDOFF, 90);
    apb_write(REG_ACK_INTERVAL, 20);
  endtask

  task automatic test_reset_apb();
    logic [31:0] data;
    bit error;
    int waits;
    u_src_a.gap_permille = 0;

    write_settings(37);
    settings_check(37, 300, 90, 20, "reset_apb: written");
    check_window(37, "reset_apb: written");

    // APB reset alone
    apb_reset(40.0);
    settings_check(window_blocks, 256, 144, 64, "reset_apb: after presetn");
    check_window(window_blocks, "reset_apb: after presetn");

    // reads waiting across the release of presetn
    for (int k = 0; k < 3; k++) begin
      fork
        apb_reset(40.0, 0.5 + 3.0 * real'(k));
        begin
          #(12.0 + 7.0 * real'(k));
          apb_check(REG_ID, 32'h5741_5251, "reset_apb: read across the release of presetn");
        end
      join
    end

    // core reset alone
    write_settings(41);
    core_reset(40.0);
    wait_restart(4000, "reset_apb: core reset");
    settings_check(41, 300, 90, 20, "reset_apb: after rst_n");
    check_window(41, "reset_apb: after rst_n");

    // APB reset alone in mid-traffic
    queue_traffic(600, 600, 3000);
    wait_cycles(1500);
    apb_reset(40.0);
    apb_read(REG_WINDOW, data);
    drain(40000, "reset_apb: mid-traffic");

    // length of a settings transfer
    u_apb.write(REG_WINDOW, 30, error);
    waits = u_apb.last_wait;
    note($sformatf("reset_apb: settings write takes %0d wait states", waits));

    // each reset in each cycle of a settings transfer
    for (int k = 0; k <= waits + 2; k++) begin
      for (int which = 0; which < 3; which++) begin
        int value;
        string name;
        value = 20 + k;
        name = (which == 0) ? "APB" : ((which == 1) ? "core" : "both");
        fork
          u_apb.write(REG_WINDOW, value, error);
          begin
            repeat (k + 1) @(posedge pclk);
            case (which)
              0: apb_reset(40.0, 0.5);
              1: core_reset(40.0);
              default: both_reset(40.0);
            endcase
          end
        join
        wait_restart(4000, "reset_apb: reset in a transfer");
        apb_read(REG_WINDOW, data);
        if (which == 1 && data != value) begin
          fail($sformatf("reset_apb: WINDOW reads %0d after a core reset in cycle %0d of its write", data, k));
        end
        if (which != 1 && data != value && data != window_blocks) begin
          fail($sformatf("reset_apb: WINDOW reads %0d after %s resets in cycle %0d of its write", data, name, k));
        end
        check_window(int'(data), $sformatf("reset_apb: %s reset in cycle %0d", name, k));
      end
    end

    // each reset in each cycle of a counter transfer
    u_apb.write(REG_SNAPSHOT, 1, error);
    waits = u_apb.last_wait;
    note($sformatf("reset_apb: snapshot write takes %0d wait states", waits));
    for (int k = 0; k <= waits + 2; k++) begin
      for (int which = 0; which < 3; which++) begin
        fork
          u_apb.write(REG_SNAPSHOT, 1, error);
          begin
            repeat (k + 1) @(posedge pclk);
            case (which)
              0: apb_reset(40.0, 0.5);
              1: core_reset(40.0);
              default: both_reset(40.0);
            endcase
          end
        join
        wait_restart(4000, "reset_apb: reset in a snapshot");
        apb_write(REG_SNAPSHOT, 1);
        apb_read(REG_COUNTER, data);
      end
    end
    send_a(500);
    send_b(500);
    drain(40000, "reset_apb");
  endtask

  // far-end restarts
  task automatic test_restart();
    logic [15:0] first;
    int aborted;
    int stale;
    int beats;
    int sent;
    u_src_a.gap_permille = 0;
    u_src_b.gap_permille = 0;

    // (a) stale control blocks in flight across a core reset
    queue_traffic(800, 800, 1500);
    wait_cycles(1500);
    stale = rx_good_controls;
    core_reset(40.0);
    wait_restart(4000, "restart: stale control");
    note($sformatf("restart: %0d control blocks reached the design during its restart", rx_good_controls - stale));
    drain(40000, "restart: stale control");

    // (b) selectively acknowledged blocks resent after the far end's reset
    settle(500, 20000);
    first = next_new_seq;
    u_line_out.drop_seq.push_back(first);
    u_line_out.drop_seq.push_back(first);
    send_a(1200);
    wait_cycles(500);
    far_reset_pulse(12);
    drain(40000, "restart: selective acknowledges");

    // (c) far-end reset during a partly delivered frame
    settle(500, 20000);
    aborted = u_chk_b.frames_aborted;
    beats = u_chk_b.beats;
    sent = u_far.sent_first;
    send_b(9600);
    while (u_chk_b.beats < beats + 10 || u_far.sent_first < sent + 30) begin
      wait_cycles(1);
    end
    wait_cycles(60);
    far_reset_pulse(12);
    wait_cycles(1500);
    if (u_chk_b.frames_aborted != aborted + 1) begin
      fail($sformatf("restart: %0d aborted frames on host_rx after the far-end reset, expected 1", u_chk_b.frames_aborted - aborted));
    end
    drain(40000, "restart: aborted frame");

    // (d) design reset with the far end's base in mid-frame
    for (int attempt = 0; attempt < 4; attempt++) begin
      settle(500, 20000);
      send_b(9600);
      send_b(9600);
      wait_cycles(450 + 70 * attempt);
      core_reset(40.0);
      wait_restart(4000, "restart: mid-frame base");
      wait_cycles(400);
      drain(40000, "restart: mid-frame base");
      note($sformatf("restart: far-end base in mid-frame at the restart: %0b", u_far.restart_base_mid_frame));
      if (u_far.restart_base_mid_frame) begin
        break;
      end
    end
    if (!u_far.restart_base_mid_frame) begin
      fail("restart: the far end's base was never in mid-frame, case not reached");
    end

    // random far-end and design resets in traffic
    queue_traffic(2000, 2000, 9600);
    for (int i = 0; i < 6; i++) begin
      wait_cycles(random_range(2000, 300));
      if (i % 2 == 0) begin
        far_reset_pulse(random_range(60, 5));
      end else begin
        core_reset(40.0 + real'(random_range(100)));
      end
    end
    drain(40000, "restart: random");
  endtask

  // window settings and the sequence wrap
  task automatic test_window();
    check_window(window_blocks, "window: default");
    apb_write(REG_WINDOW, 1);
    queue_traffic(12, 30, 600);
    drain(30000, "window: WINDOW 1");
    apb_write(REG_WINDOW, 7);
    u_line_out.loss_permille = 20;
    queue_traffic(100, 60, 1500);
    drain(30000, "window: WINDOW 7");
    u_line_out.loss_permille = 0;
    apb_write(REG_WINDOW, window_blocks);
    u_far.tx_window = 64;
    queue_traffic(300, 800, 3000);
    drain(60000, "window: far window 64");
    u_far.tx_window = window_blocks;
  endtask

  // registers and counters
  int counter_value [13];

  task automatic test_apb();
    logic [31:0] data;
    block_t blk;
    int bad_blocks;
    int good_controls;
    int good_data;
    int delivered;
    int dropped_host;
    int frames_in;
    int waited;
    int tx_controls_before;
    int tx_controls_after;
    int rx_controls_before;
    int rx_controls_after;

    settings_check(window_blocks, 256, 144, 64, "apb: defaults");
    apb_check(REG_STATUS, 0, "apb: STATUS");
    apb_check(REG_ID | 12'h003, 32'h5741_5251, "apb: paddr[1:0] ignored");

    // byte strobes
    apb_write(REG_WINDOW, 32'h0000_0064);
    apb_write(REG_WINDOW, 32'h0000_0101, 0, 4'b0001);
    apb_check(REG_WINDOW, 32'h0000_0001, "apb: strobe byte 0");
    apb_write(REG_WINDOW, 32'h0000_0100, 0, 4'b0010);
    apb_check(REG_WINDOW, 32'h0000_0101, "apb: strobe byte 1");
    apb_write(REG_TIMEOUT, 32'h0000_1234);
    apb_write(REG_HOLDOFF, 32'h0000_0002);
    apb_write(REG_ACK_INTERVAL, 32'h0000_0001);
    settings_check(257, 32'h1234, 2, 1, "apb: written");

    // values out of range, unmapped and read-only addresses
    apb_write(REG_WINDOW, 0, 1);
    apb_write(REG_WINDOW, window_blocks + 1, 1);
    apb_write(REG_TIMEOUT, 0, 1);
    apb_write(REG_HOLDOFF, 1, 1);
    apb_write(REG_ACK_INTERVAL, 0, 1);
    settings_check(257, 32'h1234, 2, 1, "apb: after rejected writes");
    apb_write(REG_ID, 1, 1);
    apb_write(REG_PARAMS, 1, 1);
    apb_write(REG_STATUS, 1, 1);
    apb_write(REG_COUNTER, 1, 1);
    apb_write(12'h008, 1, 1);
    apb_write(12'h028, 1, 1);
    apb_read(12'h00C, data, 1);
    apb_read(12'h03C, data, 1);
    apb_read(REG_COUNTER + 12'd52, data, 1);
    apb_read(12'hFFC, data, 1);
    apb_check(REG_ID, 32'h5741_5251, "apb: ID after write");
    apb_write(REG_WINDOW, window_blocks);
    apb_write(REG_TIMEOUT, 256);
    apb_write(REG_HOLDOFF, 80);
    apb_write(REG_ACK_INTERVAL, 64);

    // counters after known traffic, with damaged and duplicate blocks towards the design
    frames_in = 0;
    for (int i = 0; i < 120; i++) begin
      send_a(1 + 37 * i);
      send_b(1 + 41 * i);
    end
    drain(60000, "apb: traffic");
    settle(500, 20000);
    blk = u_far.tx_store[int'(u_far.tx_base - 16'd2) % 1024];
    u_line_in.inject(blk);
    blk[300] = !blk[300];
    u_line_in.inject(blk);
    u_line_in.inject(blk, 3);
    settle(500, 20000);

    // snapshot right after a control block on line_tx
    // A control block goes every acknowledge interval, and the design counts it a few cycles
    // away from the monitors. Right after one has left, none is due for the length of the
    // write. Counters 4 and 9 must lie between the monitors' counts before and after it.
    tx_controls_before = tx_controls;
    waited = 0;
    while (tx_controls == tx_controls_before && waited < 8 * 64) begin
      wait_cycles(1);
      waited++;
    end
    if (tx_controls == tx_controls_before) begin
      fail("apb: no control block on line_tx for two acknowledge intervals");
    end
    tx_controls_before = tx_controls;
    rx_controls_before = rx_good_controls;
    apb_write(REG_SNAPSHOT, 1);
    tx_controls_after = tx_controls;
    rx_controls_after = rx_good_controls;
    for (int n = 0; n < 13; n++) begin
      apb_read(REG_COUNTER + 12'(4 * n), data);
      counter_value[n] = int'(data);
    end
    note($sformatf("apb: counters %p", counter_value));
    note($sformatf("apb: control blocks around the snapshot: %0d to %0d on line_tx, %0d to %0d on line_rx",
                   tx_controls_before, tx_controls_after, rx_controls_before, rx_controls_after));
    if (counter_value[0] + counter_value[1] != u_src_a.frames_sent) begin
      fail($sformatf("apb: counters 0 and 1 sum to %0d, host_tx took %0d frames", counter_value[0] + counter_value[1], u_src_a.frames_sent));
    end
    if (counter_value[2] != tx_first_sends) begin
      fail($sformatf("apb: counter 2 is %0d, %0d data blocks sent first", counter_value[2], tx_first_sends));
    end
    if (counter_value[3] != tx_reissues) begin
      fail($sformatf("apb: counter 3 is %0d, %0d reissues", counter_value[3], tx_reissues));
    end
    if (counter_value[4] < tx_controls_before || counter_value[4] > tx_controls_after) begin
      fail($sformatf("apb: counter 4 is %0d, %0d control blocks before the snapshot and %0d after",
                     counter_value[4], tx_controls_before, tx_controls_after));
    end
    if (counter_value[5] != 0) begin
      fail($sformatf("apb: counter 5 is %0d timer expiries without loss", counter_value[5]));
    end
    if (counter_value[6] != rx_good_data - 1) begin
      fail($sformatf("apb: counter 6 is %0d, %0d good data blocks of which 1 duplicate", counter_value[6], rx_good_data));
    end
    if (counter_value[7] != rx_bad_blocks) begin
      fail($sformatf("apb: counter 7 is %0d, %0d bad blocks", counter_value[7], rx_bad_blocks));
    end
    if (counter_value[8] != 1) begin
      fail($sformatf("apb: counter 8 is %0d, expected 1 duplicate", counter_value[8]));
    end
    if (counter_value[9] < rx_controls_before || counter_value[9] > rx_controls_after) begin
      fail($sformatf("apb: counter 9 is %0d, %0d good control blocks before the snapshot and %0d after",
                     counter_value[9], rx_controls_before, rx_controls_after));
    end
    if (counter_value[10] != u_chk_b.frames_good) begin
      fail($sformatf("apb: counter 10 is %0d, %0d frames delivered", counter_value[10], u_chk_b.frames_good));
    end
    if (counter_value[11] != 0) begin
      fail($sformatf("apb: counter 11 is %0d without an abort", counter_value[11]));
    end

    // core registers during and after a core reset
    fork
      core_reset(2000.0);
      begin
        #(300.0);
        apb_read(REG_COUNTER, data, 1);
        apb_read(REG_SNAPSHOT, data, 1);
        apb_read(REG_STATUS, data);
        if (data[0] != 1'b1) begin
          fail($sformatf("apb: STATUS %h during a core reset", data));
        end
        apb_write(REG_ACK_INTERVAL, 32);
        apb_check(REG_ACK_INTERVAL, 32, "apb: write during a core reset");
      end
    join
    wait_restart(4000, "apb: core reset");
    apb_check(REG_COUNTER, 0, "apb: counter before the first snapshot");
    apb_check(REG_STATUS, 0, "apb: STATUS after the core reset");
    apb_write(REG_SNAPSHOT, 1);
    send_a(100);
    send_b(100);
    drain(20000, "apb");
  endtask

  // Idle with everything acknowledged: no data block on line_tx, and one control block every
  // acknowledge interval. The spacing of their first beats lies from 4*ACK_INTERVAL - 4 to
  // 4*ACK_INTERVAL + 2*(N+5) + 12 cycles. The interval is counted in slots of 4 cycles, and the
  // slot count may start in the slot of the commit, hence the 4 below. Above, the due flag is
  // registered, the decision waits for a read sequence or the slot phase (up to 4 cycles) and a
  // design may wait up to two builds for a snapshot that meets the age rule. Every such block
  // reports the same state: count 0, ack at the far end's next block, no restart flag.
  task automatic test_idle();
    int interval;
    int low;
    int high;
    int controls;
    int window;
    longint prev;
    longint spacing;
    longint data_before;
    apb_write(REG_TIMEOUT, 16);
    queue_traffic(300, 300, 3000);
    drain(40000, "idle: traffic");
    settle(1500, 30000);
    read_ack_interval_task();
    interval = ack_interval_read;
    low = 4 * interval - 4;
    high = 4 * interval + 2 * build_cycles() + 12;
    window = 16 * 16 * 12;
    prev = last_ctl_start;
    data_before = tx_data_blocks;
    controls = 0;
    for (int i = 0; i < window; i++) begin
      @(posedge clk);
      if (tx_data_blocks != data_before) begin
        fail("idle: data block on line_tx with everything acknowledged");
        break;
      end
      if (last_ctl_start != prev) begin
        spacing = last_ctl_start - prev;
        controls++;
        if (prev >= 0 && (spacing < low || spacing > high)) begin
          fail($sformatf("idle: control blocks started on line_tx %0d cycles apart (cycles %0d and %0d), expected %0d to %0d",
                         spacing, prev, last_ctl_start, low, high));
        end
        if (ctl_count(last_dut_control) != 0 || hdr_restart(last_dut_control) || ctl_ack(last_dut_control) != u_far.tx_send) begin
          fail($sformatf("idle: control block with ack %0d count %0d restart %0b, expected ack %0d count 0 without the flag",
                         ctl_ack(last_dut_control), ctl_count(last_dut_control), hdr_restart(last_dut_control), u_far.tx_send));
        end
        prev = last_ctl_start;
      end
      if (prev < 0 || cycle - prev > longint'(high + 4)) begin
        fail($sformatf("idle: no control block on line_tx from cycle %0d to cycle %0d, expected one every %0d to %0d cycles (ACK_INTERVAL %0d)",
                       prev, cycle, low, high, interval));
        break;
      end
    end
    note($sformatf("idle: %0d control blocks and %0d data blocks on line_tx in %0d idle cycles", controls, tx_data_blocks - data_before, window));
    send_a(3000);
    send_b(3000);
    drain(20000, "idle: after");
  endtask

  // short run for the depth check
  task automatic test_depth();
    int special [7] = '{119, 120, 121, 240, 241, 1500, 9600};
    foreach (special[i]) begin
      send_a(special[i]);
      send_b(special[i]);
    end
    drain(40000, "depth: frames");
    check_window(window_blocks, "depth");
    // the first control block without the restart flag, at every depth
    settle(400, 20000);
    restart_clear_check("depth: restart");
    send_a(1500);
    send_b(1500);
    drain(20000, "depth: after the restart");
  endtask

  // ---------------------------------------------------------------------------------------------
  // Control blocks: stale snapshots, the clear of the restart flag, and control blocks lost on the
  // line. N = WINDOW_BLOCKS/64 and a build takes N + 5 cycles (build_cycles()). ACK_INTERVAL is
  // in slots of 4 cycles.

  int ack_interval_read;

  task automatic read_ack_interval_task();
    logic [31:0] data;
    apb_read(REG_ACK_INTERVAL, data);
    ack_interval_read = int'(data[15:0]);
  endtask

  // far host frames of exactly `blocks` blocks in all
  task automatic send_b_blocks(int blocks);
    while (blocks > 0) begin
      send_b((blocks > 80 ? 80 : blocks) * PAYLOAD_BYTES);
      blocks -= blocks > 80 ? 80 : blocks;
    end
  endtask

  task automatic send_a_blocks(int blocks);
    while (blocks > 0) begin
      send_a((blocks > 80 ? 80 : blocks) * PAYLOAD_BYTES);
      blocks -= blocks > 80 ? 80 : blocks;
    end
  endtask

  task automatic wait_for_far_send(logic [15:0] seq, int limit);
    int waited;
    waited = 0;
    while (u_far.tx_send != seq && waited < limit) begin
      wait_cycles(1);
      waited++;
    end
  endtask

  task automatic age_note(string what);
    note($sformatf("%s: age rule checked on %0d control blocks, largest distance of its ack behind the in-order blocks at line_rx %0d; %0d new gaps, %0d reported (latest %0d cycles after the revealing block, bound %0d), %0d filled before a report",
                   what, age_checked, age_worst_lag, gaps_found, gaps_reported, gap_worst, gap_bound(), gaps_void));
    if (age_stalled) begin
      fail($sformatf("%s: line_tx_ready fell during the age check", what));
    end
  endtask

  // Case B: line_tx_ready low while block q arrives, q+1 is lost and q+2 to q+2+k arrive. After
  // line_tx_ready rises, a control block that reports q+1 missing starts on line_tx within
  // 2*(N+5)+40 cycles: the blocks committed during the stall go first (at most two fit in the
  // beat buffer), then one build at most before a control block with a snapshot after the gap.
  task automatic gap_during_stall(int k);
    logic [15:0] q;
    longint stall_start;
    longint rise;
    int bound;
    bound = gap_bound();
    settle(400, 20000);
    q = u_far.tx_write;
    if (u_far.tx_write != u_far.tx_send || u_src_b.pending() != 0) begin
      fail($sformatf("ctl_stale: far end not idle before the stall with k %0d", k));
    end
    u_line_in.drop_seq.push_back(q + 16'd1);
    u_line_out.ready_permille = 0;
    wait_cycles(2);
    stall_start = cycle;
    report_probe_seq = q + 16'd1;
    report_probe_start = -1;
    report_probe_on = 1;
    send_b_blocks(k + 3);
    wait_for_far_send(q + 16'(k + 3), 2000);
    wait_cycles(line_delay + 40);
    while (cycle < stall_start + 300) begin
      wait_cycles(1);
    end
    u_line_out.ready_permille = 1000;
    while (!line_tx_ready) begin
      wait_cycles(1);
    end
    rise = cycle;
    wait_cycles(bound + 20);
    report_probe_on = 0;
    if (report_probe_start < 0) begin
      fail($sformatf("ctl_stale: gap during a line_tx stall, k %0d: no control block reported block %0d missing within %0d cycles of the rise of line_tx_ready (cycle %0d); last design control block started in cycle %0d with ack %0d count %0d",
                     k, q + 16'd1, bound + 20, rise, last_ctl_start, ctl_ack(last_dut_control), ctl_count(last_dut_control)));
    end else if (report_probe_start - rise > bound) begin
      fail($sformatf("ctl_stale: gap during a line_tx stall, k %0d: block %0d first reported missing by a control block started %0d cycles after the rise of line_tx_ready, bound %0d",
                     k, q + 16'd1, report_probe_start - rise, bound));
    end else begin
      note($sformatf("ctl_stale: gap during a line_tx stall, k %0d: block %0d reported missing %0d cycles after the rise of line_tx_ready",
                     k, q + 16'd1, report_probe_start - rise));
    end
    drain(20000, $sformatf("ctl_stale: gap during a stall, k %0d", k));
  endtask

  // Case A: far-end restart while the design receives at full rate, lossless. The far end is
  // reset at a block boundary of its line output, so that its restart block follows its last data
  // blocks on the line. The age rule is checked on the way. The design echoes the new epoch
  // within one acknowledge interval plus 2*(N+5)+20 cycles of the restart block's last beat at
  // line_rx: a control block commits at least once an interval, the first one committed 2*(N+5)
  // cycles after the echo was recorded carries it, and 6 cycles take it to line_tx. Then the far
  // end leaves restart and data moves again. Returns 0 when the link is left stuck.
  task automatic far_restart_in_traffic(string what, output bit alive);
    int interval;
    int bound;
    int sent;
    longint reset_time;
    longint c;
    logic [7:0] epoch_before;
    read_ack_interval_task();
    interval = ack_interval_read;
    bound = 4 * interval + 2 * build_cycles() + 20;
    alive = 0;
    settle(400, 20000);
    rxm_start(u_far.tx_send);
    age_check_on = 1;
    sent = u_far.sent_first;
    send_a_blocks(400);
    send_b_blocks(400);
    for (int i = 0; i < 4000 && u_far.sent_first < sent + 150; i++) begin
      wait_cycles(1);
    end
    // right after a design control block starts on line_tx
    reset_time = last_ctl_start;
    for (int i = 0; i < 4 * interval + 100 && last_ctl_start == reset_time; i++) begin
      wait_cycles(1);
    end
    // the far end's last beat of a block moves at the next edge
    @(negedge clk);
    for (int i = 0; i < 100 && !(far_tx_valid && far_tx_ready && far_tx_last); i++) begin
      @(negedge clk);
    end
    age_note($sformatf("%s: before the far-end restart", what));
    rxm_stop();
    epoch_before = u_far.epoch;
    reset_time = cycle;
    far_reset_pulse(12);
    while (far_restart_time <= reset_time && cycle < reset_time + 2000) begin
      wait_cycles(1);
    end
    if (far_restart_time <= reset_time || far_restart_epoch == epoch_before) begin
      fail($sformatf("%s: no restart block from the far end at line_rx", what));
      return;
    end
    c = far_restart_time;
    echo_probe_epoch = far_restart_epoch;
    echo_probe_start = -1;
    echo_probe_on = 1;
    while (echo_probe_start < 0 && cycle < c + bound + 8) begin
      wait_cycles(1);
    end
    echo_probe_on = 0;
    if (echo_probe_start < 0 || echo_probe_start - c > bound) begin
      while (echo_probe_start < 0 && cycle < c + 4000) begin
        wait_cycles(8);
      end
      fail($sformatf("%s, ACK_INTERVAL %0d: no control block with echo %0d started on line_tx within %0d cycles of the far end's restart block at line_rx (last beat in cycle %0d); %s; last design control block started in cycle %0d with echo %0d",
                     what, interval, far_restart_epoch, bound, c,
                     echo_probe_start < 0 ? "none within 4000 cycles" : $sformatf("the first started %0d cycles after", echo_probe_start - c),
                     last_ctl_start, ctl_echo(last_dut_control)));
      if (echo_probe_start < 0) begin
        far_state_note();
        return;
      end
    end else begin
      note($sformatf("%s, ACK_INTERVAL %0d: echo %0d on line_tx %0d cycles after the far end's restart block, bound %0d",
                     what, interval, far_restart_epoch, echo_probe_start - c, bound));
    end
    while (u_far.restart_flag && cycle < echo_probe_start + 4 * interval + 200) begin
      wait_cycles(1);
    end
    if (u_far.restart_flag) begin
      fail($sformatf("%s: the far end did not leave restart after the design echoed its epoch", what));
      far_state_note();
      return;
    end
    drain(40000, what);
    alive = 1;
  endtask

  // Defect 1: control blocks built from stale receive state.
  task automatic test_ctl_stale();
    bit alive;
    int ks [6] = '{12, 13, 17, 28, 29, 33};
    u_src_a.gap_permille = 0;
    u_src_b.gap_permille = 0;
    host_rx_ready_permille = 1000;

    // (1) a gap that arrives while line_tx is stalled, k blocks behind the gap
    foreach (ks[i]) begin
      gap_during_stall(ks[i]);
    end

    // (2) random traffic at full rate with 2% loss both ways: every new gap reported in time,
    // and the age rule on every control block
    settle(400, 20000);
    rxm_start(u_far.tx_send);
    age_check_on = 1;
    gap_check_on = 1;
    u_line_in.loss_permille = 20;
    u_line_out.loss_permille = 20;
    queue_traffic(1000, 1000, 9600);
    drain(40000, "ctl_stale: 2% loss");
    u_line_in.loss_permille = 0;
    u_line_out.loss_permille = 0;
    age_note("ctl_stale: 2% loss");
    if (gaps_found < 5) begin
      fail($sformatf("ctl_stale: only %0d gaps with 2%% loss, case not reached", gaps_found));
    end
    rxm_stop();

    // (3) Case A: far-end restarts in traffic, with control blocks every 4 slots, where they
    // follow each other closely, and at the default interval
    apb_write(REG_ACK_INTERVAL, 4);
    far_restart_in_traffic("ctl_stale: far-end restart 1", alive);
    apb_write(REG_ACK_INTERVAL, 64);
    if (!alive) begin
      return;
    end
    far_restart_in_traffic("ctl_stale: far-end restart 2", alive);
  endtask

  // Defect 2: the first control block without the restart flag. After a core reset of the
  // design, the far end answers its restart block with a block that echoes the epoch, whose last
  // beat is at line_rx in cycle c. The first control block without the flag is built after the
  // clear and starts on line_tx within (N+5)+20 cycles of c: one build, the registered due flag,
  // the decision and 6 cycles to line_tx. When another control block is on its way at c (one
  // starts on line_tx from c-3 to c+8, so it was committed by c+2 or is still going out), it
  // goes first and the builder may be one build further behind: 2*(N+5)+20.
  task automatic restart_clear_check(string what);
    longint c;
    int bound;
    bit on_way;
    int interval;
    read_ack_interval_task();
    interval = ack_interval_read;
    dut_clear_time = -1;
    plain_probe_start = -1;
    plain_probe_on = 0;
    core_reset(40.0);
    plain_probe_on = 1;
    wait_restart(4000, what);
    if (dut_restarting) begin
      plain_probe_on = 0;
      return;
    end
    c = dut_clear_time;
    while (plain_probe_start < 0 && cycle < c + 4 * interval + 300) begin
      wait_cycles(1);
    end
    plain_probe_on = 0;
    on_way = 0;
    foreach (ctl_starts[i]) begin
      if (ctl_starts[i] >= c - 3 && ctl_starts[i] <= c + 8) begin
        on_way = 1;
      end
    end
    bound = (on_way ? 2 : 1) * build_cycles() + 20;
    if (plain_probe_start < 0) begin
      fail($sformatf("%s: no control block without the restart flag within %0d cycles of the block that cleared the flag (last beat at line_rx in cycle %0d)",
                     what, 4 * interval + 300, c));
    end else if (plain_probe_start - c > bound) begin
      fail($sformatf("%s: ACK_INTERVAL %0d: the first control block without the restart flag started on line_tx %0d cycles after the block that cleared the flag reached line_rx (cycle %0d), bound %0d%s",
                     what, interval, plain_probe_start - c, c, bound, on_way ? " with a control block on its way" : ""));
    end else begin
      note($sformatf("%s: ACK_INTERVAL %0d: first control block without the restart flag %0d cycles after the clear, bound %0d",
                     what, interval, plain_probe_start - c, bound));
    end
  endtask

  task automatic test_restart_clear();
    int intervals [3] = '{74, 152, 260};
    foreach (intervals[i]) begin
      apb_write(REG_ACK_INTERVAL, intervals[i]);
      queue_traffic(100, 100, 1500);
      drain(20000, "restart_clear: traffic");
      // long enough for the last acknowledge of that traffic, so that the far end holds nothing
      settle(4 * intervals[i] + 400, 20000);
      restart_clear_check($sformatf("restart_clear %0d", intervals[i]));
      send_a(1500);
      send_b(1500);
      drain(20000, $sformatf("restart_clear %0d: after", intervals[i]));
    end
    apb_write(REG_ACK_INTERVAL, 64);
  endtask

  // Defect 3: the only block that echoes a far end's new epoch is lost. The far end leaves
  // restart within two acknowledge intervals plus 2*(N+5)+40 cycles of the loss (the last beat of
  // the damaged block on line_tx): the next control block is due one interval after the lost one,
  // a build and the pipeline, and the line delay; the second interval is the margin for a design
  // that counts the interval from a later block.
  task automatic echo_loss_case(string what, bit traffic);
    int interval;
    int bound;
    int damaged;
    logic [7:0] e;
    longint loss;
    longint wait_end;
    read_ack_interval_task();
    interval = ack_interval_read;
    bound = 8 * interval + 2 * build_cycles() + 40;
    settle(400, 20000);
    if (traffic) begin
      queue_traffic(400, 400, 3000);
      wait_cycles(700);
    end
    far_reset_pulse(12);
    wait_cycles(2);
    e = u_far.epoch;
    damaged = u_line_out.controls_damaged;
    u_line_out.damage_match_mask = 112'hFF << 104 | 112'h1;
    u_line_out.damage_match_value = 112'(e) << 104 | 112'h1;
    u_line_out.damage_match_left = 1;
    echo_probe_epoch = e;
    echo_probe_start = -1;
    echo_probe_on = 1;
    wait_end = cycle + 4 * interval + 2 * build_cycles() + 400;
    while (u_line_out.controls_damaged == damaged && cycle < wait_end) begin
      wait_cycles(1);
    end
    echo_probe_on = 0;
    u_line_out.damage_match_left = 0;
    if (u_line_out.controls_damaged == damaged) begin
      fail($sformatf("%s: the design sent no control block with echo %0d within %0d cycles of the far end's reset", what, e, 4 * interval + 2 * build_cycles() + 400));
      far_state_note();
      return;
    end
    loss = cycle + 3;
    while (u_far.restart_flag && cycle < loss + bound + 1) begin
      wait_cycles(1);
    end
    if (u_far.restart_flag) begin
      fail($sformatf("%s: the far end is still in restart %0d cycles after the loss of the only control block with echo %0d (last beat on line_tx in cycle %0d), bound %0d; last design control block started in cycle %0d with echo %0d",
                     what, cycle - loss, e, loss, bound, last_ctl_start, ctl_echo(last_dut_control)));
      far_state_note();
      return;
    end
    note($sformatf("%s: the far end left restart %0d cycles after the loss of the block with echo %0d, bound %0d", what, cycle - loss, e, bound));
    queue_traffic(200, 200, 3000);
    drain(40000, what);
  endtask

  task automatic test_echo_loss();
    u_src_a.gap_permille = 0;
    u_src_b.gap_permille = 0;
    apb_write(REG_ACK_INTERVAL, 24);
    u_far.ack_interval_slots = 24;
    echo_loss_case("echo_loss: idle, ACK_INTERVAL 24", 0);
    apb_write(REG_ACK_INTERVAL, 64);
    u_far.ack_interval_slots = 64;
    echo_loss_case("echo_loss: in traffic", 1);
  endtask

  // Defect 4: a credit update lost on the line. The new limit reaches the far end within one
  // acknowledge interval plus 2*(N+5)+40 cycles after the line delivers again: the last damaged
  // control block was committed before that, the next one is due one interval after it, and the
  // rest is the due flags, the decision, 9 cycles to its last beat on line_tx and the line delay
  // of 40 cycles.

  // the far end blocked by the limit with everything acknowledged and more to send
  task automatic wait_far_blocked(string what, output bit blocked);
    int steady;
    int waited;
    steady = 0;
    waited = 0;
    while (steady < 200 && waited < 12000) begin
      wait_cycles(1);
      waited++;
      if (u_far.tx_base == u_far.tx_send && u_far.tx_limit == u_far.tx_send && u_far.tx_write != u_far.tx_send) begin
        steady++;
      end else begin
        steady = 0;
      end
    end
    blocked = steady >= 200;
    if (!blocked) begin
      fail($sformatf("%s: the far end was not blocked by the limit with every block acknowledged", what));
      far_state_note();
    end
  endtask

  task automatic limit_check(string what, longint from, logic [15:0] old_limit, output bit good);
    int interval;
    int bound;
    logic [15:0] expected;
    read_ack_interval_task();
    interval = ack_interval_read;
    bound = 4 * interval + 2 * build_cycles() + 40;
    expected = u_far.tx_send + 16'(window_blocks);
    while (u_far.tx_limit == old_limit && cycle < from + bound + 1) begin
      wait_cycles(1);
    end
    good = 0;
    if (u_far.tx_limit == old_limit) begin
      fail($sformatf("%s: the far end still holds limit %0d %0d cycles after the line delivers again (cycle %0d), new limit %0d expected within %0d",
                     what, old_limit, cycle - from, from, expected, bound));
      far_state_note();
    end else if (u_far.tx_limit != expected) begin
      fail($sformatf("%s: the far end took limit %0d, expected %0d", what, u_far.tx_limit, expected));
    end else begin
      good = 1;
      note($sformatf("%s: new limit %0d at the far end %0d cycles after the line delivers again, bound %0d", what, expected, cycle - from, bound));
    end
  endtask

  task automatic test_credit_loss();
    int interval;
    int quiet;
    int damaged;
    bit ok;
    longint from;
    logic [15:0] old_limit;
    read_ack_interval_task();
    interval = ack_interval_read;
    u_src_b.gap_permille = 0;

    // (1) credit updates lost while the design drains a full window to its host
    settle(400, 20000);
    host_rx_hold = 1;
    send_b_blocks(window_blocks + 160);
    wait_far_blocked("credit_loss: drain", ok);
    if (ok) begin
      old_limit = u_far.tx_limit;
      u_line_out.damage_controls = 1;
      host_rx_hold = 0;
      quiet = 0;
      for (int i = 0; i < 20000 && quiet < 200; i++) begin
        wait_cycles(1);
        quiet = host_rx_tvalid ? 0 : quiet + 1;
      end
      wait_cycles(4 * interval);
      u_line_out.damage_controls = 0;
      from = cycle;
      note($sformatf("credit_loss: drain: %0d control blocks damaged", u_line_out.controls_damaged));
      limit_check("credit_loss: drain", from, old_limit, ok);
    end
    host_rx_hold = 0;
    u_line_out.damage_controls = 0;
    if (!ok) begin
      // a core reset of the design brings the limit back, so that the second case can run
      core_reset(40.0);
      wait_restart(4000, "credit_loss: recovery");
    end
    drain(40000, "credit_loss: drain");

    // (2) the first credit after a restart of the design is lost
    settle(400, 20000);
    host_rx_hold = 1;
    send_b_blocks(window_blocks + 160);
    wait_far_blocked("credit_loss: restart", ok);
    if (!ok) begin
      return;
    end
    old_limit = u_far.tx_limit;
    core_reset(40.0);
    damaged = u_line_out.controls_damaged;
    u_line_out.damage_match_mask = 112'h3;
    u_line_out.damage_match_value = 112'h1;
    u_line_out.damage_match_left = 1;
    host_rx_hold = 0;
    wait_restart(4000, "credit_loss: restart");
    for (int i = 0; i < 4 * interval + 400 && u_line_out.controls_damaged == damaged; i++) begin
      wait_cycles(1);
    end
    u_line_out.damage_match_left = 0;
    if (u_line_out.controls_damaged == damaged) begin
      fail("credit_loss: restart: no control block without the restart flag after the clear");
      return;
    end
    from = cycle + 3;
    limit_check("credit_loss: first credit after a restart", from, old_limit, ok);
    if (!ok) begin
      return;
    end
    drain(40000, "credit_loss: restart");
  endtask
