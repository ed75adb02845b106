// Walpole-ARQ top-level testbench
`ifndef ARQ_DUT
`define ARQ_DUT walpole_arq
`endif

module walpole_arq_tb;
  import arq_tb_pkg::*;

  // register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_PARAMS = 12'h004;
  localparam logic [11:0] REG_WINDOW = 12'h010;
  localparam logic [11:0] REG_TIMEOUT = 12'h014;
  localparam logic [11:0] REG_HOLDOFF = 12'h018;
  localparam logic [11:0] REG_ACK_INTERVAL = 12'h01C;
  localparam logic [11:0] REG_STATUS = 12'h020;
  localparam logic [11:0] REG_SNAPSHOT = 12'h024;
  localparam logic [11:0] REG_COUNTER = 12'h040;

  // clocks and resets
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;
  logic far_reset = 1'b1;
  logic fade = 1'b0;
  real period_ns = 0.943;
  real clk_high_ns = 0.472;
  real clk_low_ns = 0.471;

  // design ports
  logic [15:0]  scan_out;
  logic [255:0] host_tx_tdata;
  logic [31:0]  host_tx_tkeep;
  logic         host_tx_tlast;
  logic         host_tx_tvalid;
  logic         host_tx_tready;
  logic [255:0] host_rx_tdata;
  logic [31:0]  host_rx_tkeep;
  logic         host_rx_tlast;
  logic         host_rx_tuser;
  logic         host_rx_tvalid;
  logic         host_rx_tready = 1'b1;
  logic [255:0] line_tx_data;
  logic         line_tx_last;
  logic         line_tx_valid;
  logic         line_tx_ready;
  logic [255:0] line_rx_data;
  logic         line_rx_last;
  logic         line_rx_valid;
  logic         line_rx_ready;
  logic [11:0]  apb_paddr;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [31:0]  apb_pwdata;
  logic [3:0]   apb_pstrb;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;

  // far end ports
  logic [255:0] far_in_tdata;
  logic [31:0]  far_in_tkeep;
  logic         far_in_tlast;
  logic         far_in_tvalid;
  logic         far_in_tready;
  logic [255:0] far_out_tdata;
  logic [31:0]  far_out_tkeep;
  logic         far_out_tlast;
  logic         far_out_tuser;
  logic         far_out_tvalid;
  logic [255:0] far_tx_data;
  logic         far_tx_last;
  logic         far_tx_valid;
  logic         far_tx_ready;
  logic [255:0] far_rx_data;
  logic         far_rx_last;
  logic         far_rx_valid;
  logic         far_rx_ready;

  `ARQ_DUT dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(16'h0),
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
    .fade_active(fade),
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

  // host side of the design
  arq_host_source u_src_a (
    .clk(clk),
    .tdata(host_tx_tdata),
    .tkeep(host_tx_tkeep),
    .tlast(host_tx_tlast),
    .tvalid(host_tx_tvalid),
    .tready(host_tx_tready)
  );

  arq_frame_checker #(.NAME("host_rx")) u_chk_b (
    .clk(clk),
    .tdata(host_rx_tdata),
    .tkeep(host_rx_tkeep),
    .tlast(host_rx_tlast),
    .tuser(host_rx_tuser),
    .tvalid(host_rx_tvalid),
    .tready(host_rx_tready)
  );

  // line in both directions
  arq_line_delay u_line_out (
    .clk(clk),
    .fade(fade),
    .in_data(line_tx_data),
    .in_last(line_tx_last),
    .in_valid(line_tx_valid),
    .in_ready(line_tx_ready),
    .out_data(far_rx_data),
    .out_last(far_rx_last),
    .out_valid(far_rx_valid),
    .out_ready(far_rx_ready)
  );

  arq_line_delay u_line_in (
    .clk(clk),
    .fade(fade),
    .in_data(far_tx_data),
    .in_last(far_tx_last),
    .in_valid(far_tx_valid),
    .in_ready(far_tx_ready),
    .out_data(line_rx_data),
    .out_last(line_rx_last),
    .out_valid(line_rx_valid),
    .out_ready(line_rx_ready)
  );

  // far end and its host
  arq_far_end u_far (
    .clk(clk),
    .reset(far_reset),
    .fade(fade),
    .host_in_tdata(far_in_tdata),
    .host_in_tkeep(far_in_tkeep),
    .host_in_tlast(far_in_tlast),
    .host_in_tvalid(far_in_tvalid),
    .host_in_tready(far_in_tready),
    .host_out_tdata(far_out_tdata),
    .host_out_tkeep(far_out_tkeep),
    .host_out_tlast(far_out_tlast),
    .host_out_tuser(far_out_tuser),
    .host_out_tvalid(far_out_tvalid),
    .line_out_data(far_tx_data),
    .line_out_last(far_tx_last),
    .line_out_valid(far_tx_valid),
    .line_out_ready(far_tx_ready),
    .line_in_data(far_rx_data),
    .line_in_last(far_rx_last),
    .line_in_valid(far_rx_valid),
    .line_in_ready(far_rx_ready)
  );

  arq_host_source u_src_b (
    .clk(clk),
    .tdata(far_in_tdata),
    .tkeep(far_in_tkeep),
    .tlast(far_in_tlast),
    .tvalid(far_in_tvalid),
    .tready(far_in_tready)
  );

  arq_frame_checker #(.NAME("far_host")) u_chk_a (
    .clk(clk),
    .tdata(far_out_tdata),
    .tkeep(far_out_tkeep),
    .tlast(far_out_tlast),
    .tuser(far_out_tuser),
    .tvalid(far_out_tvalid),
    .tready(1'b1)
  );

  arq_apb_master u_apb (
    .pclk(pclk),
    .paddr(apb_paddr),
    .psel(apb_psel),
    .penable(apb_penable),
    .pwrite(apb_pwrite),
    .pwdata(apb_pwdata),
    .pstrb(apb_pstrb),
    .prdata(apb_prdata),
    .pready(apb_pready),
    .pslverr(apb_pslverr)
  );

  // bench state
  string  test = "workload";
  int     seed = 1;
  int     errors = 0;
  longint cycle = 0;
  longint watchdog_cycles = 400000;
  int     window_blocks = 512;
  int     line_delay = 40;
  int     next_a = 0;
  int     next_b = 0;
  int     host_rx_ready_permille = 1000;
  bit     host_rx_hold = 0;

  longint unsigned random_state = 1;
  longint unsigned ready_state = 1;

  function automatic int random_range(int maximum, int minimum = 0);
    return random_draw(random_state, maximum, minimum);
  endfunction

  task automatic fail(string text);
    errors++;
    if (errors <= 40) begin
      $display("ERROR t=%0t cycle %0d %s", $realtime, cycle, text);
    end
  endtask

  task automatic note(string text);
    $display("NOTE cycle %0d %s", cycle, text);
  endtask

  // clocks
  initial begin
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      clk_low_ns = real'($rtoi(period_ns * 500.0)) / 1000.0;
      clk_high_ns = period_ns - clk_low_ns;
    end
    forever begin
      #(clk_low_ns) clk = 1'b1;
      #(clk_high_ns) clk = 1'b0;
    end
  end

  initial begin
    #3.3;
    forever begin
      #5.0 pclk = 1'b1;
      #5.0 pclk = 1'b0;
    end
  end

  always @(posedge clk) begin
    cycle++;
    host_rx_tready <= !host_rx_hold && random_draw(ready_state, 999, 0) < host_rx_ready_permille;
    if (cycle > watchdog_cycles) begin
      $display("ERROR watchdog: test %s still running at cycle %0d", test, cycle);
      far_state_note();
      $display("BENCH FAIL");
      $finish;
    end
  end

  // no transfer from the second edge of a core reset
  // The stream handshakes are registered, so a transfer can still complete at the first edge after
  // rst_n falls. With both resets low, as at power-up, they are low at every edge, the first one
  // included, since the registered gates hold random values until then.
  int core_reset_edges = 0;
  int core_resets = 0;
  int first_edge_transfers = 0;
  int power_reset_edges = 0;

  always @(posedge clk) begin
    if (!rst_n && !presetn) begin
      power_reset_edges++;
      if (host_tx_tready !== 1'b0 || host_rx_tvalid !== 1'b0 || line_tx_valid !== 1'b0 || line_rx_ready !== 1'b0) begin
        fail($sformatf("handshake signal not low at an edge with both resets low: host_tx_tready %0b host_rx_tvalid %0b line_tx_valid %0b line_rx_ready %0b",
                       host_tx_tready, host_rx_tvalid, line_tx_valid, line_rx_ready));
      end
    end
    if (!rst_n) begin
      core_reset_edges++;
      if (core_reset_edges == 1) begin
        core_resets++;
        if ((host_tx_tvalid && host_tx_tready) || (host_rx_tvalid && host_rx_tready) ||
            (line_tx_valid && line_tx_ready) || (line_rx_valid && line_rx_ready)) begin
          first_edge_transfers++;
        end
      end
      if (core_reset_edges > 1 && (host_tx_tready || host_rx_tvalid || line_tx_valid || line_rx_ready)) begin
        fail($sformatf("handshake signal high at edge %0d of a core reset: host_tx_tready %0b host_rx_tvalid %0b line_tx_valid %0b line_rx_ready %0b",
                       core_reset_edges, host_tx_tready, host_rx_tvalid, line_tx_valid, line_rx_ready));
      end
    end else begin
      core_reset_edges = 0;
    end
  end

  always @(posedge pclk) begin
    if (!presetn && apb_pready) begin
      fail("apb_pready high in APB reset");
    end
  end

  // ports closed after a release
  // The release of rst_n passes the two-stage synchronizer, the registered core reset and the
  // unit copy of it, so the ready registers set at the fifth edge at the earliest. The port gates
  // open two edges sooner, so we check every edge up to the fifth, which closes the fourth whole
  // cycle after the release. The APB side has only the synchronizer and is checked to the third.
  localparam int CORE_RELEASE_EDGES = 5;
  int core_release_edges = CORE_RELEASE_EDGES;
  int core_resets_begun = 0;
  int core_releases_checked = 0;
  int apb_release_edges = 0;

  always @(negedge rst_n) begin
    core_resets_begun++;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      core_release_edges = 0;
    end else if (core_release_edges < CORE_RELEASE_EDGES) begin
      core_release_edges++;
      if (host_tx_tready || line_rx_ready) begin
        fail($sformatf("host_tx_tready %0b line_rx_ready %0b at edge %0d after the release of rst_n",
                       host_tx_tready, line_rx_ready, core_release_edges));
      end
      if (core_release_edges == CORE_RELEASE_EDGES) begin
        core_releases_checked++;
      end
    end
  end

  always @(posedge pclk) begin
    if (!presetn) begin
      apb_release_edges = 0;
    end else if (apb_release_edges < 3) begin
      apb_release_edges++;
      if (apb_pready) begin
        fail($sformatf("apb_pready at edge %0d after the release of presetn", apb_release_edges));
      end
    end
  end

  // valid held until the transfer
  // The first edge after rst_n falls still transfers, so a waiting beat must be held up to it. Only
  // from the second edge on may the reset withdraw it.
  logic         line_tx_stalled = 0;
  logic [256:0] line_tx_stalled_beat;
  logic         host_rx_stalled = 0;
  logic [289:0] host_rx_stalled_beat;
  bit           core_reset_before = 0;

  // Both resets low together withdraw a beat at once.
  always @(posedge clk) begin
    if (line_tx_stalled && !core_reset_before && (rst_n || presetn) && (!line_tx_valid || {line_tx_last, line_tx_data} != line_tx_stalled_beat)) begin
      fail("line_tx beat changed or withdrawn before line_tx_ready");
    end
    if (host_rx_stalled && !core_reset_before && (rst_n || presetn) && (!host_rx_tvalid || {host_rx_tlast, host_rx_tuser, host_rx_tkeep, host_rx_tdata} != host_rx_stalled_beat)) begin
      fail("host_rx beat changed or withdrawn before host_rx_tready");
    end
    line_tx_stalled <= line_tx_valid && !line_tx_ready;
    line_tx_stalled_beat <= {line_tx_last, line_tx_data};
    host_rx_stalled <= host_rx_tvalid && !host_rx_tready;
    host_rx_stalled_beat <= {host_rx_tlast, host_rx_tuser, host_rx_tkeep, host_rx_tdata};
    core_reset_before = !rst_n;
  end

  // line transmit monitor
  block_t      tx_block;
  int          tx_beats = 0;
  longint      tx_start = 0;
  longint      tx_blocks = 0;
  longint      tx_data_blocks = 0;
  int          tx_first_sends = 0;
  int          tx_reissues = 0;
  int          tx_controls = 0;
  int          tx_wraps = 0;
  int          rx_wraps = 0;
  int          tx_sends [65536];
  longint      tx_send_start [65536];
  bit          seq_known [65536];
  int          seq_to_id [65536];
  logic [15:0] next_new_seq = '0;
  int          last_decoded_id = 0;
  bit          dut_restarting = 1;
  bit          dut_epoch_known = 0;
  logic [7:0]  dut_epoch = '0;
  logic [7:0]  dut_epoch_before = '0;
  bit          epoch_may_repeat = 1;
  block_t      last_dut_control;
  longint      last_dut_control_time = 0;
  int          fade_edges = 0;
  int          tx_start_fade = 0;
  int          fade_start_worst = 0;
  int          fade_start_limit = 8;
  bit          fade_end_check = 0;
  longint      last_line_tx_time = 0;
  longint      last_line_tx_data_time = 0;

  // measurement window for the throughput figures
  longint      measure_from = -1;
  longint      measure_to = -1;
  longint      measure_tx_blocks = 0;
  longint      measure_tx_data = 0;
  longint      measure_rx_blocks = 0;
  longint      measure_rx_data = 0;

  // latency probe
  bit          latency_armed = 0;
  logic [15:0] latency_seq;
  longint      latency_nack_time = -1;
  int          latency_result = -1;
  int          latency_ahead = 0;

  // timer probe: cycles from the last send of one block to its reissue
  bit          timer_armed = 0;
  logic [15:0] timer_seq;
  longint      timer_gap = -1;

  // data sends in order, while logging
  bit          send_logging = 0;
  logic [15:0] logged_seq [$];
  longint      logged_start [$];
  bit          logged_first [$];
  longint      logged_blocks [$];
  longint      nack_tx_blocks = 0;

  // acknowledge watch: when each block was first acknowledged selectively at line_rx
  bit          ack_watch = 0;
  bit          ack_watch_exact = 0;
  longint      acked_at [logic [15:0]];

  // gap pattern probe
  bit          gap_probe = 0;
  logic [15:0] gap_ack;
  int          gap_count;
  longint      gap_bits;
  int          gap_result = -1;

  // Control block checks of the runs ctl_stale, restart_clear, echo_loss and credit_loss. A
  // control block build takes N + 5 cycles, N = WINDOW_BLOCKS/64.
  function automatic int build_cycles();
    return window_blocks / 64 + 5;
  endfunction

  // A new gap is reported within 2*(N+5)+40 cycles of the last beat of the block that reveals it:
  // the build that follows the gap and the one running when it was found, the registered due
  // flags, the decision and the 6 cycles from the commit to line_tx, with room for a block ahead.
  function automatic int gap_bound();
    return 2 * build_cycles() + 40;
  endfunction

  // Blocks that may be committed ahead of a control block in the age rule. With line_tx_ready
  // high throughout, a decision comes every 4 cycles and the beat buffer drains as fast as it
  // fills, so at most one block already committed can delay the control block.
  localparam int AGE_AHEAD = 1;

  // Receive model of the design at line_rx: the next expected sequence number (the ack that the
  // design should publish), the highest received beyond it, and the history of the expected
  // number by the cycle of the last beat that moved it. It holds only on a run without resyncs.
  bit          ctl_trace = 0;
  bit          rxm_on = 0;
  logic [15:0] rxm_expected = '0;
  logic [15:0] rxm_highest = '0;
  bit          rxm_beyond = 0;
  bit          rxm_got [65536];
  longint      rxm_hist_time [$];
  logic [15:0] rxm_hist_expected [$];
  logic [15:0] rxm_aged = '0;

  // new gaps still to be reported: the lowest missing sequence number and the cycle of the last
  // beat of the block that revealed the gap
  bit          gap_check_on = 0;
  logic [15:0] gap_open_seq [$];
  longint      gap_open_time [$];
  int          gaps_found = 0;
  int          gaps_reported = 0;
  int          gaps_void = 0;
  longint      gap_worst = 0;

  // age rule: every control block's ack covers the blocks that were in order at line_rx
  // 2*(N+5) + 19 + 4*AGE_AHEAD cycles before its first beat
  bit          age_check_on = 0;
  bit          age_stalled = 0;
  int          age_checked = 0;
  int          age_worst_lag = 0;

  // one sequence number that a control block must report missing (the gap during a stall)
  bit          report_probe_on = 0;
  logic [15:0] report_probe_seq;
  longint      report_probe_start = -1;

  // the far end's restarts as seen at line_rx, and the design's echo of them
  logic [7:0]  far_epoch_seen = '0;
  longint      far_restart_time = -1;
  logic [7:0]  far_restart_epoch = '0;
  bit          echo_probe_on = 0;
  logic [7:0]  echo_probe_epoch;
  longint      echo_probe_start = -1;
  block_t      echo_probe_block;

  // the clear of the design's restart flag and the first control block without the flag
  longint      dut_clear_time = -1;
  bit          plain_probe_on = 0;
  longint      plain_probe_start = -1;

  // first beats of the latest design control blocks and the latest data blocks on each line
  longint      ctl_starts [$];
  longint      last_ctl_start = -1;

  function automatic bit ctl_reports_missing(block_t blk, logic [15:0] seq);
    int d;
    d = seq_diff(seq, ctl_ack(blk));
    return d < ctl_count(blk) && !ctl_bit(blk, d);
  endfunction

  function automatic bit rxm_received(logic [15:0] seq);
    return rxm_got[seq] || seq_diff(seq, rxm_expected) >= 32768;
  endfunction

  task automatic rxm_start(logic [15:0] expected);
    for (int i = 0; i < 65536; i++) begin
      rxm_got[i] = 0;
    end
    rxm_expected = expected;
    rxm_highest = expected;
    rxm_beyond = 0;
    rxm_hist_time.delete();
    rxm_hist_expected.delete();
    rxm_aged = expected;
    gap_open_seq.delete();
    gap_open_time.delete();
    gaps_found = 0;
    gaps_reported = 0;
    gaps_void = 0;
    gap_worst = 0;
    age_checked = 0;
    age_worst_lag = 0;
    age_stalled = 0;
    rxm_on = 1;
  endtask

  task automatic rxm_stop();
    rxm_on = 0;
    gap_check_on = 0;
    age_check_on = 0;
    gap_open_seq.delete();
    gap_open_time.delete();
    rxm_hist_time.delete();
    rxm_hist_expected.delete();
  endtask

  // a good data block at line_rx, the same acceptance and gap rules as the far-end model
  task automatic rxm_data(logic [15:0] seq, longint at);
    int offset;
    bit gap;
    logic [15:0] missing;
    offset = seq_diff(seq, rxm_expected);
    if (offset >= window_blocks || rxm_got[seq]) begin
      return;
    end
    rxm_got[seq] = 1;
    gap = 0;
    missing = rxm_expected;
    if (offset > 0) begin
      if (!rxm_beyond) begin
        gap = 1;
        rxm_beyond = 1;
        rxm_highest = seq;
      end else if (seq_diff(seq, rxm_highest) > 0 && seq_diff(seq, rxm_highest) < 32768) begin
        if (seq_diff(seq, rxm_highest) > 1) begin
          gap = 1;
          missing = rxm_highest + 16'd1;
        end
        rxm_highest = seq;
      end
    end
    while (rxm_got[rxm_expected]) begin
      rxm_got[rxm_expected] = 0;
      if (rxm_beyond && rxm_expected == rxm_highest) begin
        rxm_beyond = 0;
      end
      rxm_expected = rxm_expected + 16'd1;
    end
    rxm_hist_time.push_back(at);
    rxm_hist_expected.push_back(rxm_expected);
    if (gap && gap_check_on) begin
      gap_open_seq.push_back(missing);
      gap_open_time.push_back(at);
      gaps_found++;
    end
  endtask

  // checks on each design control block, by the cycle of its first beat on line_tx
  task automatic control_checks(block_t blk, longint start);
    longint threshold;
    longint late;
    int i;
    if (ctl_trace) begin
      $display("TRACE cycle %0d control block started %0d: restart %0b ack %0d limit %0d count %0d tx_base %0d epoch %0d echo %0d",
               cycle, start, hdr_restart(blk), ctl_ack(blk), ctl_limit(blk), ctl_count(blk), ctl_tx_base(blk), ctl_epoch(blk), ctl_echo(blk));
    end
    ctl_starts.push_back(start);
    if (ctl_starts.size() > 16) begin
      void'(ctl_starts.pop_front());
    end
    last_ctl_start = start;
    if (gap_check_on) begin
      i = 0;
      while (i < gap_open_seq.size()) begin
        if (ctl_reports_missing(blk, gap_open_seq[i])) begin
          late = start - gap_open_time[i];
          if (late > gap_bound()) begin
            fail($sformatf("gap report: block %0d, missing since the block whose last beat was at line_rx in cycle %0d, first reported by the control block started on line_tx %0d cycles later, bound %0d",
                           gap_open_seq[i], gap_open_time[i], late, gap_bound()));
          end
          if (late > gap_worst) begin
            gap_worst = late;
          end
          gaps_reported++;
          gap_open_seq.delete(i);
          gap_open_time.delete(i);
        end else begin
          i++;
        end
      end
    end
    if (age_check_on && rxm_on && !hdr_restart(blk)) begin
      threshold = start - 2 * build_cycles() - 19 - 4 * AGE_AHEAD;
      while (rxm_hist_time.size() > 0 && rxm_hist_time[0] < threshold) begin
        rxm_aged = rxm_hist_expected.pop_front();
        void'(rxm_hist_time.pop_front());
      end
      age_checked++;
      if (seq_diff(ctl_ack(blk), rxm_aged) >= 32768) begin
        fail($sformatf("age rule: control block started on line_tx in cycle %0d has ack %0d, but every block below %0d had its last beat at line_rx before cycle %0d (%0d blocks behind)",
                       start, ctl_ack(blk), rxm_aged, threshold, seq_diff(rxm_aged, ctl_ack(blk))));
      end
      if (seq_diff(rxm_expected, ctl_ack(blk)) < 32768 && seq_diff(rxm_expected, ctl_ack(blk)) > age_worst_lag) begin
        age_worst_lag = seq_diff(rxm_expected, ctl_ack(blk));
      end
    end
    if (report_probe_on && report_probe_start < 0 && ctl_reports_missing(blk, report_probe_seq)) begin
      report_probe_start = start;
    end
    if (echo_probe_on && echo_probe_start < 0 && ctl_echo(blk) == echo_probe_epoch) begin
      echo_probe_start = start;
      echo_probe_block = blk;
    end
    if (plain_probe_on && plain_probe_start < 0 && !hdr_restart(blk)) begin
      plain_probe_start = start;
    end
  endtask

  // gaps past their deadline, and line_tx stalls during the age check
  always @(posedge clk) begin
    int i;
    if (age_check_on && line_tx_valid && !line_tx_ready) begin
      age_stalled = 1;
    end
    if (gap_check_on) begin
      i = 0;
      while (i < gap_open_seq.size()) begin
        if (rxm_received(gap_open_seq[i])) begin
          // the missing block arrived before any control block reported it
          gaps_void++;
          gap_open_seq.delete(i);
          gap_open_time.delete(i);
        end else if (cycle - gap_open_time[i] > longint'(gap_bound() + 4)) begin
          fail($sformatf("gap report: block %0d, missing since the block whose last beat was at line_rx in cycle %0d, not reported by any control block started on line_tx within %0d cycles; last design control block started in cycle %0d with ack %0d count %0d",
                         gap_open_seq[i], gap_open_time[i], gap_bound(), last_ctl_start, ctl_ack(last_dut_control), ctl_count(last_dut_control)));
          gap_open_seq.delete(i);
          gap_open_time.delete(i);
        end else begin
          i++;
        end
      end
    end
  end

  function automatic int decode_id(block_t blk);
    int low;
    int id;
    low = int'(blk[39:32]);
    if (hdr_bytes(blk) >= 2) begin
      id = int'(blk[47:32]);
    end else begin
      id = (last_decoded_id & 32'hFFFF_FF00) | low;
      if (id + 128 < last_decoded_id) begin
        id += 256;
      end
    end
    last_decoded_id = id;
    return id;
  endfunction

  task automatic tx_block_done(block_t blk, longint start, int start_fade);
    logic [15:0] seq;
    int count;
    bit first;
    tx_blocks++;
    last_line_tx_time = cycle;
    if (!hdr_control(blk) || !block_crc_good(blk)) begin
      last_line_tx_data_time = cycle;
    end
    if (measure_from >= 0 && start >= measure_from && start < measure_to) begin
      measure_tx_blocks++;
    end
    if (!block_crc_good(blk)) begin
      fail("line_tx block with a bad CRC");
      return;
    end
    if (start_fade > fade_start_limit) begin
      fail($sformatf("line_tx block started %0d cycles into a fade", start_fade));
    end
    if (start_fade > fade_start_worst) begin
      fade_start_worst = start_fade;
    end
    if (hdr_control(blk)) begin
      tx_controls++;
      count = ctl_count(blk);
      if (blk[31:2] != '0 || blk[127:112] != '0) begin
        fail($sformatf("control block header %h", blk[127:0]));
      end
      for (int i = count; i < BITMAP_BITS; i++) begin
        if (ctl_bit(blk, i)) begin
          fail($sformatf("control block bitmap bit %0d set at or above count %0d", i, count));
          break;
        end
      end
      if (count > window_blocks) begin
        fail($sformatf("control block count %0d beyond the window", count));
      end
      if (hdr_restart(blk)) begin
        if (ctl_epoch(blk) == 8'd0) begin
          fail("restart control block with epoch 0");
        end
        if (dut_restarting && !dut_epoch_known && !epoch_may_repeat && ctl_epoch(blk) == dut_epoch_before) begin
          fail($sformatf("epoch %0d did not step at the release of the core reset", ctl_epoch(blk)));
        end
        if (dut_epoch_known && ctl_epoch(blk) != dut_epoch) begin
          fail($sformatf("epoch changed from %0d to %0d without a reset", dut_epoch, ctl_epoch(blk)));
        end
        dut_epoch = ctl_epoch(blk);
        dut_epoch_known = 1;
      end else if (dut_restarting) begin
        fail("control block without the restart flag before the far end echoed the epoch");
      end
      last_dut_control = blk;
      last_dut_control_time = cycle;
      control_checks(blk, start);
      if (gap_probe && ctl_ack(blk) == gap_ack && count >= gap_count) begin
        gap_probe = 0;
        gap_result = 1;
        if (count != gap_count) begin
          fail($sformatf("gap pattern: count %0d, expected %0d", count, gap_count));
          gap_result = 0;
        end
        for (int i = 0; i < gap_count; i++) begin
          if (ctl_bit(blk, i) != gap_bits[i]) begin
            fail($sformatf("gap pattern: bit %0d is %0b", i, ctl_bit(blk, i)));
            gap_result = 0;
          end
        end
      end
      if (fade_end_check) begin
        fade_end_check = 0;
      end
    end else begin
      tx_data_blocks++;
      last_line_tx_data_time = cycle;
      seq = hdr_seq(blk);
      if (measure_from >= 0 && start >= measure_from && start < measure_to) begin
        measure_tx_data++;
      end
      if (blk[1] || blk[15:11] != '0 || hdr_bytes(blk) < 1 || hdr_bytes(blk) > PAYLOAD_BYTES) begin
        fail($sformatf("data block header %h", blk[31:0]));
      end
      for (int k = 4 + hdr_bytes(blk); k < 124; k++) begin
        if (blk[8*k +: 8] != 8'h00) begin
          fail($sformatf("data block %0d: byte %0d past the count is %h", seq, k, blk[8*k +: 8]));
          break;
        end
      end
      if (dut_restarting) begin
        fail($sformatf("data block %0d sent before the far end echoed the epoch", seq));
      end
      if (fade_end_check) begin
        fail("first block after a fade is not a control block");
        fade_end_check = 0;
      end
      if (!seq_known[seq]) begin
        if (seq != next_new_seq) begin
          fail($sformatf("new data block %0d out of order, expected %0d", seq, next_new_seq));
        end
        next_new_seq = seq + 16'd1;
        seq_known[seq] = 1;
        seq_known[seq + 16'd32768] = 0;
        if (seq == 16'hFFFF) begin
          tx_wraps++;
        end
        seq_to_id[seq] = hdr_sof(blk) ? decode_id(blk) : seq_to_id[16'(seq - 16'd1)];
        tx_first_sends++;
        first = 1;
      end else begin
        tx_reissues++;
        first = 0;
        // With line_tx ready throughout, a block starts on line_tx 6 cycles after the arbiter's
        // decision, and an acknowledge commits 2 cycles after its last beat at line_rx. A reissue
        // that starts 9 or more cycles after that beat was therefore decided after the commit.
        if (ack_watch && ack_watch_exact && acked_at.exists(seq) && start >= acked_at[seq] + 9) begin
          fail($sformatf("block %0d reissued %0d cycles after the control block that acknowledged it",
                         seq, start - acked_at[seq]));
        end
      end
      if (send_logging) begin
        logged_seq.push_back(seq);
        logged_start.push_back(start);
        logged_first.push_back(first);
        logged_blocks.push_back(tx_blocks);
      end
      if (timer_armed && seq == timer_seq && !first) begin
        timer_armed = 0;
        timer_gap = start - tx_send_start[seq];
      end
      tx_sends[seq]++;
      tx_send_start[seq] = start;
      if (latency_armed && seq == latency_seq) begin
        latency_armed = 0;
        latency_result = int'(start - latency_nack_time);
        latency_ahead = int'(tx_blocks - 1 - nack_tx_blocks);
      end
    end
  endtask

  always @(posedge clk) begin
    fade_edges = fade ? fade_edges + 1 : 0;
    if (line_tx_valid && !line_tx_ready) begin
      ack_watch_exact = 0;
    end
    if (line_tx_valid && line_tx_ready) begin
      if (tx_beats == 0) begin
        tx_start = cycle;
        tx_start_fade = fade_edges;
      end
      if (tx_beats < 4) begin
        tx_block[256*tx_beats +: 256] = line_tx_data;
      end
      tx_beats++;
      if (line_tx_last) begin
        if (tx_beats != 4) begin
          fail($sformatf("line_tx block of %0d beats", tx_beats));
        end else begin
          tx_block_done(tx_block, tx_start, tx_start_fade);
        end
        tx_beats = 0;
      end
    end
  end

  // line receive monitor
  block_t rx_block;
  int     rx_beats = 0;
  longint rx_start = 0;
  longint rx_blocks = 0;
  int     rx_good_controls = 0;
  int     rx_good_data = 0;
  int     rx_bad_blocks = 0;
  longint rx_last_time = 0;
  longint rx_last_data_time = 0;
  block_t probe_block;
  bit     probe_armed = 0;

  always @(posedge clk) begin
    if (line_rx_valid && line_rx_ready) begin
      if (rx_beats == 0) begin
        rx_start = cycle;
      end
      if (rx_beats < 4) begin
        rx_block[256*rx_beats +: 256] = line_rx_data;
      end
      rx_beats++;
      if (line_rx_last) begin
        rx_blocks++;
        rx_last_time = cycle;
        if (rx_beats != 4 || !block_crc_good(rx_block) || !hdr_control(rx_block)) begin
          rx_last_data_time = cycle;
        end
        if (measure_from >= 0 && rx_start >= measure_from && rx_start < measure_to) begin
          measure_rx_blocks++;
          if (!hdr_control(rx_block)) begin
            measure_rx_data++;
          end
        end
        if (rx_beats != 4 || !block_crc_good(rx_block) || !hdr_control(rx_block)) begin
          rx_last_data_time = cycle;
        end
        if (rx_beats != 4 || !block_crc_good(rx_block)) begin
          rx_bad_blocks++;
        end else if (hdr_control(rx_block)) begin
          rx_good_controls++;
          if (hdr_restart(rx_block) && ctl_epoch(rx_block) != far_epoch_seen) begin
            far_restart_time = cycle;
            far_restart_epoch = ctl_epoch(rx_block);
          end
          far_epoch_seen = ctl_epoch(rx_block);
          if (ack_watch) begin
            for (int i = 0; i < ctl_count(rx_block) && i < BITMAP_BITS; i++) begin
              if (ctl_bit(rx_block, i) && !acked_at.exists(ctl_ack(rx_block) + 16'(i))) begin
                acked_at[ctl_ack(rx_block) + 16'(i)] = cycle;
              end
            end
          end
          if (dut_restarting && dut_epoch_known && ctl_echo(rx_block) == dut_epoch) begin
            dut_restarting = 0;
            dut_clear_time = cycle;
          end
        end else begin
          rx_good_data++;
          if (rxm_on) begin
            rxm_data(hdr_seq(rx_block), cycle);
          end
          if (hdr_seq(rx_block) == 16'hFFFF) begin
            rx_wraps++;
          end
        end
        if (probe_armed && rx_beats == 4 && rx_block == probe_block) begin
          probe_armed = 0;
          latency_nack_time = cycle;
          nack_tx_blocks = tx_blocks;
        end
        rx_beats = 0;
      end
    end
  end

  // fade end: the first block must be a control block
  logic fade_before = 0;
  int   fade_length = 0;

  always @(posedge clk) begin
    if (fade) begin
      fade_length++;
    end
    if (fade_before && !fade) begin
      fade_end_check = fade_length >= 8;
      fade_length = 0;
    end
    fade_before = fade;
  end

  // far-end restart bookkeeping
  int far_restarts_seen = 0;
  int far_resyncs_seen = 0;
  bit far_own_reset = 0;

  always @(posedge clk) begin
    int boundary;
    if (u_far.restart_seen_count != far_restarts_seen) begin
      far_restarts_seen = u_far.restart_seen_count;
      u_chk_b.allow_loss_upto(u_far.restart_boundary);
      u_chk_b.allow_repeat_above(u_far.restart_boundary);
    end
    if (u_far.resync_count != far_resyncs_seen) begin
      far_resyncs_seen = u_far.resync_count;
      if (far_own_reset) begin
        far_own_reset = 0;
        boundary = seq_known[16'(u_far.resync_seq - 16'd1)] ? seq_to_id[16'(u_far.resync_seq - 16'd1)] : -1;
        u_chk_a.allow_loss_upto(boundary);
        u_chk_a.allow_repeat_above(boundary);
      end
    end
  end

  // stimulus helpers
  task automatic wait_cycles(int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic send_a(int length, int cut_beat = -1);
    u_src_a.push(next_a, length, cut_beat);
    if (cut_beat < 0) begin
      u_chk_a.expect_frame(next_a, 0, length);
    end else begin
      u_chk_a.expect_frame(next_a, 0, 32 * cut_beat + 4);
      u_chk_a.expect_frame(next_a, 32 * (cut_beat + 1), length - 32 * (cut_beat + 1));
    end
    next_a++;
  endtask

  task automatic send_b(int length);
    u_src_b.push(next_b, length);
    u_chk_b.expect_frame(next_b, 0, length);
    next_b++;
  endtask

  function automatic int random_length(int max_length);
    int pick;
    pick = random_range(99);
    if (pick < 30 || max_length <= 120) begin
      return random_range(max_length < 120 ? max_length : 120, 1);
    end
    if (pick < 80 || max_length <= 1500) begin
      return random_range(max_length < 1500 ? max_length : 1500, 121);
    end
    return random_range(max_length, 1501);
  endfunction

  function automatic bit all_delivered();
    return u_src_a.pending() == 0 && u_src_b.pending() == 0 && u_chk_a.required() == 0 && u_chk_b.required() == 0;
  endfunction

  task automatic drain(int limit, string what);
    int waited;
    waited = 0;
    while (!all_delivered() && waited < limit) begin
      wait_cycles(16);
      waited += 16;
    end
    if (!all_delivered()) begin
      fail($sformatf("%s: not delivered after %0d cycles: host_tx queue %0d, far host queue %0d, far_host still needs %0d, host_rx still needs %0d",
                     what, limit, u_src_a.pending(), u_src_b.pending(), u_chk_a.required(), u_chk_b.required()));
      far_state_note();
    end
  endtask

  task automatic far_state_note();
    note($sformatf("far end: base %0d send %0d write %0d limit %0d restart %0b expected %0d synced %0b; last design control block at cycle %0d: ack %0d limit %0d count %0d tx_base %0d restart %0b epoch %0d echo %0d",
                   u_far.tx_base, u_far.tx_send, u_far.tx_write, u_far.tx_limit, u_far.restart_flag, u_far.rx_expected, u_far.rx_synced,
                   last_dut_control_time, ctl_ack(last_dut_control), ctl_limit(last_dut_control), ctl_count(last_dut_control),
                   ctl_tx_base(last_dut_control), hdr_restart(last_dut_control), ctl_epoch(last_dut_control), ctl_echo(last_dut_control)));
  endtask

  // both lines quiet for a while
  // An idle link still carries a control block every acknowledge interval, so by default only data
  // blocks and bad blocks count. With any_block every block counts, which suits only quiet times
  // well below 4 * ACK_INTERVAL cycles.
  function automatic bit lines_quiet(int quiet_cycles, bit any_block);
    longint tx_time;
    longint rx_time;
    tx_time = any_block ? last_line_tx_time : last_line_tx_data_time;
    rx_time = any_block ? rx_last_time : rx_last_data_time;
    return cycle - tx_time >= quiet_cycles && cycle - rx_time >= quiet_cycles;
  endfunction

  task automatic settle(int quiet_cycles, int limit, bit any_block = 0);
    int waited;
    waited = 0;
    while (!lines_quiet(quiet_cycles, any_block) && waited < limit) begin
      wait_cycles(8);
      waited += 8;
    end
    for (int i = 0; i < 64 && (line_tx_valid || line_rx_valid || tx_beats != 0 || rx_beats != 0); i++) begin
      wait_cycles(1);
    end
  endtask

  // resets
  // Frames begun on host_tx before a core reset may be lost with the retransmit buffer. A core
  // reset alone drops only the rest of a frame that it cuts, so the next frame must arrive. With
  // both resets the segmenter drops up to the first end of frame, which is the next frame when
  // the reset fell between frames.
  task automatic core_reset_begin(bit with_apb);
    int next;
    u_chk_a.allow_loss_upto(u_src_a.begun_id);
    if (with_apb && !u_src_a.in_frame) begin
      next = u_src_a.next_id();
      u_chk_a.allow_loss_of(next < 0 ? next_a : next);
    end
    u_chk_b.drop_partial();
    dut_restarting = 1;
    dut_epoch_before = dut_epoch;
    dut_epoch_known = 0;
    epoch_may_repeat = with_apb;
    next_new_seq = '0;
    for (int i = 0; i < 65536; i++) begin
      seq_known[i] = 0;
    end
    tx_beats = 0;
  endtask

  // A core reset takes effect at the first edge after rst_n falls. Beats that move at that edge
  // still belong to the time before it, so we book the reset at the falling edge after it, once
  // every monitor has seen them. Both resets are asserted together when presetn is low by then.
  always @(negedge rst_n) begin
    @(posedge clk);
    @(negedge clk);
    core_reset_begin(!presetn);
  end

  task automatic core_reset(real length_ns, real phase_ns = 0.2);
    @(posedge clk);
    #(phase_ns);
    rst_n = 1'b0;
    #(length_ns);
    rst_n = 1'b1;
  endtask

  task automatic apb_reset(real length_ns, real phase_ns = 1.7);
    @(posedge pclk);
    #(phase_ns);
    presetn = 1'b0;
    #(length_ns);
    presetn = 1'b1;
  endtask

  task automatic both_reset(real length_ns);
    @(posedge clk);
    #(0.3);
    rst_n = 1'b0;
    presetn = 1'b0;
    #(length_ns);
    rst_n = 1'b1;
    presetn = 1'b1;
  endtask

  task automatic far_reset_pulse(int cycles);
    @(posedge clk);
    #0.1;
    far_reset = 1'b1;
    u_chk_a.drop_partial();
    u_chk_b.allow_loss_upto(u_src_b.begun_id);
    far_own_reset = 1;
    wait_cycles(cycles);
    far_reset <= 1'b0;
  endtask

  // APB
  task automatic apb_write(logic [11:0] address, logic [31:0] data, bit expect_error = 0, logic [3:0] strobe = 4'hF);
    bit error;
    u_apb.write(address, data, error, strobe);
    if (error != expect_error) begin
      fail($sformatf("APB write %h to %h: pslverr %0b, expected %0b", data, address, error, expect_error));
    end
  endtask

  task automatic apb_read(logic [11:0] address, output logic [31:0] data, input bit expect_error = 0);
    bit error;
    u_apb.read(address, data, error);
    if (error != expect_error) begin
      fail($sformatf("APB read of %h: pslverr %0b, expected %0b", address, error, expect_error));
    end
  endtask

  task automatic apb_check(logic [11:0] address, logic [31:0] value, string what);
    logic [31:0] data;
    apb_read(address, data);
    if (data != value) begin
      fail($sformatf("%s: %h reads %h, expected %h", what, address, data, value));
    end
  endtask

  task automatic settings_check(int window, int timeout, int holdoff, int interval, string what);
    apb_check(REG_WINDOW, window, what);
    apb_check(REG_TIMEOUT, timeout, what);
    apb_check(REG_HOLDOFF, holdoff, what);
    apb_check(REG_ACK_INTERVAL, interval, what);
  endtask

  // start-up
  task automatic power_up();
    for (int i = 0; i < 65536; i++) begin
      seq_known[i] = 0;
      tx_sends[i] = 0;
      seq_to_id[i] = 0;
    end
    // Both resets fall after time 0, so that their asynchronous assertion is an edge.
    #0.1;
    rst_n = 1'b0;
    presetn = 1'b0;
    far_reset = 1'b1;
    #100.0;
    presetn = 1'b1;
    #13.7;
    rst_n = 1'b1;
    wait_cycles(4);
    far_reset = 1'b0;
    wait_cycles(20);

    // the first frame after power-up counts as the frame after a core reset
    u_chk_a.allow_loss_of(next_a);
    send_a(64);
    while (u_src_a.pending() != 0) begin
      wait_cycles(4);
    end
  endtask

  task automatic read_params();
    logic [31:0] data;
    apb_check(REG_ID, 32'h5741_5251, "ID");
    apb_read(REG_PARAMS, data);
    if (data[15:0] < 384 || data[15:0] > 576 || data[5:0] != 0) begin
      fail($sformatf("PARAMS reads %h", data));
    end else begin
      window_blocks = int'(data[15:0]);
    end
  endtask

  // new blocks sent while the far end acknowledges nothing; the window must be empty on entry
  task automatic measure_window(input int expected, output int blocks);
    int sends_before;
    int quiet;
    send_a(40);
    wait_cycles(700);
    u_far.quiet = 1;
    wait_cycles(8);
    sends_before = tx_first_sends;
    for (int i = 0; i < expected + 16; i++) begin
      send_a(1 + (i % 100));
    end
    quiet = 0;
    while (quiet < 400) begin
      int last;
      last = tx_first_sends;
      wait_cycles(10);
      quiet = (tx_first_sends == last) ? quiet + 10 : 0;
    end
    blocks = tx_first_sends - sends_before;
    u_far.quiet = 0;
  endtask

  task automatic check_window(int expected, string what);
    int blocks;
    settle(400, 20000);
    measure_window(expected, blocks);
    if (blocks != expected) begin
      fail($sformatf("%s: segmenter took %0d blocks before the window closed, expected %0d", what, blocks, expected));
    end else begin
      note($sformatf("%s: window in force %0d", what, blocks));
    end
    drain(60000, what);
  endtask

  // tests
  `include "arq_tb_tests.svh"

  initial begin
        void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    ctl_trace = $test$plusargs("ctl_trace");
    random_state = random_start(seed, 0);
    ready_state = random_start(seed, 1);
    u_src_a.random_state = random_start(seed, 2);
    u_src_b.random_state = random_start(seed, 3);
    u_line_out.random_state = random_start(seed, 4);
    u_line_in.random_state = random_start(seed, 5);
    case (test)
      "workload": watchdog_cycles = 340000;
      "reset_core": watchdog_cycles = 140000;
      "reset_apb": watchdog_cycles = 120000;
      "restart": watchdog_cycles = 90000;
      "loss": watchdog_cycles = 150000;
      "idle": watchdog_cycles = 140000;
      "frames": watchdog_cycles = 120000;
      "window": watchdog_cycles = 120000;
      default: watchdog_cycles = 60000;
    endcase
    u_line_out.delay_cycles = line_delay;
    u_line_in.delay_cycles = line_delay;
    power_up();
    read_params();
    case (test)
      "workload": test_workload();
      "frames": begin
        test_frames();
        test_restart_clear();
      end
      "loss": begin
        test_loss();
        test_ctl_stale();
      end
      "latency": test_latency();
      "backpressure": test_backpressure();
      "fade": test_fade();
      "reset_core": test_reset_core();
      "reset_apb": test_reset_apb();
      "restart": test_restart();
      "window": begin
        test_window();
        test_echo_loss();
      end
      "apb": test_apb();
      "idle": begin
        test_idle();
        test_credit_loss();
      end
      "depth": test_depth();
      default: fail($sformatf("unknown test %s", test));
    endcase
    errors += u_chk_a.errors + u_chk_b.errors + u_apb.errors;
    note($sformatf("APB: %0d accesses, %0d without a wait state, longest wait %0d cycles", u_apb.accesses, u_apb.no_wait_accesses, u_apb.max_wait));
    note($sformatf("host_tx frames %0d, far host frames %0d (lost %0d, repeated %0d, aborted %0d), host_rx frames %0d (lost %0d, repeated %0d, aborted %0d)",
                   u_src_a.frames_sent, u_chk_a.frames_good, u_chk_a.frames_lost, u_chk_a.frames_repeated, u_chk_a.frames_aborted,
                   u_chk_b.frames_good, u_chk_b.frames_lost, u_chk_b.frames_repeated, u_chk_b.frames_aborted));
    note($sformatf("line_tx blocks %0d (data %0d, first sends %0d, reissued %0d, control %0d), line_rx blocks %0d (good data %0d, good control %0d, bad %0d)",
                   tx_blocks, tx_data_blocks, tx_first_sends, tx_reissues, tx_controls, rx_blocks, rx_good_data, rx_good_controls, rx_bad_blocks));
    note($sformatf("far end: sent %0d first, %0d reissued, %0d control, timer %0d; took %0d data, rejected %0d, bad %0d, control %0d, stale %0d, skipped %0d; frames out %0d, aborted %0d, restarts seen %0d",
                   u_far.sent_first, u_far.sent_reissue, u_far.sent_control, u_far.timer_expiries, u_far.rx_data_taken, u_far.rx_rejected,
                   u_far.rx_bad, u_far.rx_control, u_far.rx_stale, u_far.rx_skipped, u_far.frames_out, u_far.frames_aborted, u_far.far_restarts));
    note($sformatf("line out: %0d blocks, %0d lost, %0d damaged, %0d misplaced, %0d in fades; line in: %0d blocks, %0d lost, %0d damaged, %0d misplaced, %0d in fades, %0d injected",
                   u_line_out.blocks_in, u_line_out.blocks_lost, u_line_out.blocks_damaged, u_line_out.blocks_misplaced, u_line_out.blocks_faded,
                   u_line_in.blocks_in, u_line_in.blocks_lost, u_line_in.blocks_damaged, u_line_in.blocks_misplaced, u_line_in.blocks_faded,
                   u_line_in.blocks_injected));
    note($sformatf("payload bytes checked: %0d on the far host, %0d on host_rx; partial frames dropped after resets: %0d and %0d",
                   u_chk_a.bytes_good, u_chk_b.bytes_good, u_chk_a.partial_dropped, u_chk_b.partial_dropped));
    note($sformatf("core resets %0d, of which %0d with a transfer at the first edge; releases checked %0d; edges with both resets low %0d",
                   core_resets, first_edge_transfers, core_releases_checked, power_reset_edges));
    // A reset that no clk edge saw, or a release that the test ended inside, was never checked.
    if (core_releases_checked != core_resets_begun) begin
      fail($sformatf("%0d of %0d core resets had their release checked", core_releases_checked, core_resets_begun));
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
