// Unit bench of arq_ctrl_builder: control blocks checked field by field and by CRC, with the build and NACK request rules
`timescale 1ns / 1ps

module ctrl_builder_tb #(
  parameter int WINDOW_BLOCKS = 512
);

  import arq_pkg::*;

  localparam int SLOT_W = $clog2(WINDOW_BLOCKS);
  localparam int BUILD_CYCLES = WINDOW_BLOCKS / 64 + 5;
  localparam int SETS = 16;

  typedef struct packed {
    logic [WINDOW_BLOCKS-1:0] received;
    logic [15:0]              ack;
    logic [SLOT_W-1:0]        ack_slot;
    logic [15:0]              count;
    logic [15:0]              deliver;
    logic [15:0]              tx_base;
    logic                     restart;
    logic [7:0]               epoch;
    logic [7:0]               echo;
  } state_t;

  // a snapshot as the model sees it: the state, the cycle it was taken and the request at that cycle
  typedef struct packed {
    state_t      state;
    logic [31:0] taken;
    logic        nack;
  } record_t;

  logic                     clk = 1'b0;
  logic                     core_reset = 1'b1;
  state_t                   drive = '0;
  logic                     gap_directed = 1'b0;
  logic                     gap_random = 1'b0;
  logic                     rx_gap;
  logic                     change_directed = 1'b0;
  logic                     change_random = 1'b0;
  logic                     restart_changed;
  logic                     ctl_ready;
  logic                     ctl_nack;
  logic                     ctl_current;
  logic                     ctl_hold = 1'b0;
  logic                     ctl_sent = 1'b0;
  logic [1:0]               ctl_beat_sel = '0;
  logic [255:0]             ctl_beat_data;

  assign rx_gap = gap_directed | gap_random;
  assign restart_changed = change_directed | change_random;

  arq_ctrl_builder #(.WINDOW_BLOCKS(WINDOW_BLOCKS)) dut (
    .clk(clk),
    .core_reset(core_reset),
    .scan_en(1'b0),
    .rx_ack_seq(drive.ack),
    .rx_ack_slot(drive.ack_slot),
    .rx_count(drive.count),
    .rx_deliver_seq(drive.deliver),
    .rx_received(drive.received),
    .rx_gap(rx_gap),
    .tx_base_seq(drive.tx_base),
    .restart_pending(drive.restart),
    .restart_changed(restart_changed),
    .local_epoch(drive.epoch),
    .far_epoch_echo(drive.echo),
    .ctl_ready(ctl_ready),
    .ctl_nack(ctl_nack),
    .ctl_current(ctl_current),
    .ctl_hold(ctl_hold),
    .ctl_sent(ctl_sent),
    .ctl_beat_sel(ctl_beat_sel),
    .ctl_beat_data(ctl_beat_data)
  );

  always #0.4715 clk = ~clk;

  int cycle = 0;
  int errors = 0;
  int blocks_checked = 0;
  int nack_blocks = 0;

  task automatic error(input string message);
    $display("ERROR at cycle %0d: %s", cycle, message);
    errors++;
  endtask

  state_t sets [SETS];

  function automatic logic [1023:0] expected_block(input state_t s);
    logic [1023:0] block;
    logic [31:0] crc;
    logic [WINDOW_BLOCKS-1:0] received;
    int slot;
    received = s.received;
    block = '0;
    block[HDR_TYPE] = 1'b1;
    block[HDR_RESTART] = s.restart;
    block[CTL_ACK_LSB +: 16] = s.ack;
    block[CTL_LIMIT_LSB +: 16] = s.deliver + 16'(WINDOW_BLOCKS);
    block[CTL_COUNT_LSB +: 16] = s.count;
    block[CTL_TX_BASE_LSB +: 16] = s.tx_base;
    block[CTL_EPOCH_LSB +: 8] = s.epoch;
    block[CTL_ECHO_LSB +: 8] = s.echo;
    for (int i = 0; i < WINDOW_BLOCKS; i++) begin
      slot = (int'(s.ack_slot) + i) % WINDOW_BLOCKS;
      if (i < int'(s.count)) begin
        block[CTL_BITMAP_LSB + i] = received[slot];
      end
    end
    crc = CRC_INIT;
    crc = crc32_beat(crc, block[255:0]);
    crc = crc32_beat(crc, block[511:256]);
    crc = crc32_beat(crc, block[767:512]);
    crc = crc32_last_beat(crc, block[1023:768]);
    block[1023:992] = ~crc;
    return block;
  endfunction

  function automatic state_t random_state(input int kind);
    state_t s;
    logic [WINDOW_BLOCKS-1:0] received;
    for (int w = 0; w < WINDOW_BLOCKS; w += 32) begin
      received[w +: 32] = $urandom;
    end
    s.received = received;
    s.ack = 16'($urandom);
    s.ack_slot = SLOT_W'($urandom_range(0, WINDOW_BLOCKS - 1));
    s.deliver = 16'($urandom);
    s.tx_base = 16'($urandom);
    s.restart = 1'($urandom);
    s.epoch = 8'($urandom);
    s.echo = 8'($urandom);
    case (kind)
      0: s.count = 16'd0;
      1: s.count = 16'(WINDOW_BLOCKS);
      2: s.count = 16'($urandom_range(1, 70));
      default: s.count = 16'($urandom_range(0, WINDOW_BLOCKS));
    endcase
    if (kind == 4) begin
      s.ack_slot = SLOT_W'(WINDOW_BLOCKS - 1);
    end
    if (kind == 5) begin
      s.ack_slot = SLOT_W'(64 * $urandom_range(0, WINDOW_BLOCKS / 64 - 1) + 63);
    end
    return s;
  endfunction

  task automatic apply_set(input int v);
    drive = sets[v];
  endtask

  // Moving state: new receive state every cycle, with ack set to the cycle number, so that a held
  // block names the cycle of its snapshot. The restart fields are left to the stimulus.
  bit moving = 1'b0;
  bit random_gaps = 1'b0;
  bit random_changes = 1'b0;

  always @(negedge clk) begin
    state_t s;
    if (moving) begin
      s = random_state($urandom_range(0, 5));
      s.ack = 16'(cycle);
      s.restart = drive.restart;
      s.epoch = drive.epoch;
      s.echo = drive.echo;
      drive = s;
    end
    gap_random = random_gaps && ($urandom_range(0, 15) == 0);
    change_random = random_changes && ($urandom_range(0, 127) == 0);
  end

  // cycle model of the builder
  localparam logic [3:0] COMMIT_STEP = 4'(BUILD_CYCLES);

  logic [3:0] model_step = '0;
  bit         model_refresh = 1'b0;
  bit         model_ready = 1'b0;
  bit         model_request = 1'b0;
  record_t    model_work = '0;
  record_t    model_held = '0;
  int         last_gap = -1000000;
  bit         model_unit_reset = 1'b0;
  bit         model_live = 1'b0;
  int         model_errors = 0;

  task automatic model_mismatch(input string name, input logic got, input logic want);
    if (got !== want) begin
      model_errors++;
      if (model_errors <= 20) begin
        error($sformatf("%s is %b, the build and request rules give %b", name, got, want));
      end else begin
        errors++;
      end
    end
  endtask

  always @(posedge clk) begin
    bit load;
    bit commit;
    bit covered;
    bit request_next;
    if (model_live) begin
      model_mismatch("ctl_ready", ctl_ready, model_ready);
      model_mismatch("ctl_nack", ctl_nack, model_request & model_held.nack);
      model_mismatch("ctl_current", ctl_current,
                     (model_held.state.restart == drive.restart) && (model_held.state.echo == drive.echo));
    end

    if (model_unit_reset) begin
      model_step = 4'hF;
      model_refresh = 1'b0;
      model_ready = 1'b0;
      model_request = 1'b0;
      model_work = '0;
      model_work.taken = cycle;
      model_held = '0;
      model_held.taken = cycle;
      last_gap = -1000000;
      model_live = 1'b1;
    end else begin
      load = (model_step == 4'd0) || (model_step == COMMIT_STEP) || model_refresh;
      commit = (model_step == COMMIT_STEP) && !ctl_hold;
      covered = ctl_sent && !rx_gap && (last_gap < int'(model_held.taken));
      request_next = rx_gap || (model_request && !covered);
      if (commit) begin
        model_held = model_work;
      end
      if (load) begin
        model_work.state = drive;
        model_work.taken = cycle;
        model_work.nack = model_request;
      end
      if (commit) begin
        model_ready = 1'b1;
      end else if (ctl_sent) begin
        model_ready = 1'b0;
      end
      model_request = request_next;
      if (rx_gap) begin
        last_gap = cycle;
      end
      model_refresh = restart_changed;
      model_step = load ? 4'd1 : model_step + 4'd1;
    end
    model_unit_reset = core_reset;
    cycle++;
  end

  function automatic void check_field(input string label, input string field, input logic [31:0] got, input logic [31:0] want);
    if (got !== want) begin
      $display("ERROR %s: %s is %h, expected %h", label, field, got, want);
      errors++;
    end
  endfunction

  function automatic void check_block(input string label, input logic [1023:0] got, input logic [1023:0] want);
    check_field(label, "header", 32'(got[31:0]), 32'(want[31:0]));
    check_field(label, "ack", 32'(got[CTL_ACK_LSB +: 16]), 32'(want[CTL_ACK_LSB +: 16]));
    check_field(label, "limit", 32'(got[CTL_LIMIT_LSB +: 16]), 32'(want[CTL_LIMIT_LSB +: 16]));
    check_field(label, "count", 32'(got[CTL_COUNT_LSB +: 16]), 32'(want[CTL_COUNT_LSB +: 16]));
    check_field(label, "tx_base", 32'(got[CTL_TX_BASE_LSB +: 16]), 32'(want[CTL_TX_BASE_LSB +: 16]));
    check_field(label, "epoch", 32'(got[CTL_EPOCH_LSB +: 8]), 32'(want[CTL_EPOCH_LSB +: 8]));
    check_field(label, "echo", 32'(got[CTL_ECHO_LSB +: 8]), 32'(want[CTL_ECHO_LSB +: 8]));
    check_field(label, "zero 127:112", 32'(got[127:112]), 32'd0);
    for (int w = 0; w < WINDOW_BLOCKS; w += 32) begin
      check_field(label, $sformatf("bitmap %0d", w), got[CTL_BITMAP_LSB + w +: 32], want[CTL_BITMAP_LSB + w +: 32]);
    end
    for (int w = CTL_BITMAP_LSB + WINDOW_BLOCKS; w < 992; w += 32) begin
      check_field(label, $sformatf("zero %0d", w), got[w +: 32], 32'd0);
    end
    check_field(label, "crc", got[1023:992], want[1023:992]);
  endfunction

  task automatic wait_cycle(input int k);
    while (cycle < k) @(negedge clk);
  endtask

  task automatic read_beat_0(output logic [255:0] beat);
    ctl_beat_sel = 2'd0;
    #0.1;
    beat = ctl_beat_data;
  endtask

  // Sends the held block as the arbiter does: the go decision in this cycle, ctl_sent and ctl_hold
  // from the next one, the four beats read under the hold and read once more at its end.
  task automatic send_held(input string label, input int hold_cycles, output logic [1023:0] got);
    logic [1023:0] again;
    if (!ctl_ready) begin
      error($sformatf("%s: ctl_ready low at the decision", label));
    end
    nack_blocks += int'(ctl_nack);
    @(negedge clk);
    ctl_hold = 1'b1;
    ctl_sent = 1'b1;
    for (int c = 0; c < hold_cycles; c++) begin
      if (c < 4) begin
        ctl_beat_sel = 2'(c);
        #0.1;
        got[256*c +: 256] = ctl_beat_data;
      end
      if (c == 1 && ctl_ready) begin
        error($sformatf("%s: ctl_ready still high in the cycle after ctl_sent", label));
      end else if (c > 1 && ctl_ready) begin
        error($sformatf("%s: a block was committed under ctl_hold", label));
      end
      @(negedge clk);
      ctl_sent = 1'b0;
    end
    for (int beat = 0; beat < 4; beat++) begin
      ctl_beat_sel = 2'(beat);
      #0.1;
      again[256*beat +: 256] = ctl_beat_data;
    end
    if (again !== got) begin
      error($sformatf("%s: held block changed under ctl_hold", label));
    end
    if (got !== expected_block(model_held.state)) begin
      error($sformatf("%s: block sent is not the snapshot of cycle %0d", label, model_held.taken));
    end
    ctl_hold = 1'b0;
    blocks_checked++;
  endtask

  // Waits for a block and sends it, then checks it against set want_set or, for -1, the model's snapshot.
  task automatic read_and_check(input string label, input int want_set);
    logic [1023:0] got;
    logic [1023:0] want;
    int waited = 0;
    while (!ctl_ready && waited < 8 * BUILD_CYCLES) begin
      @(negedge clk);
      waited++;
    end
    if (!ctl_ready) begin
      error($sformatf("%s: no block ready", label));
    end
    if (want_set >= 0) begin
      want = expected_block(sets[want_set]);
    end
    send_held(label, 4, got);
    if (want_set < 0) begin
      want = expected_block(model_held.state);
    end
    check_block(label, got, want);
  endtask

  // Waits for ctl_ready to rise after a send and returns the cycle of the commit.
  task automatic wait_commit(input string label, input int limit, output int commit_cycle);
    int start = cycle;
    while (!ctl_ready && cycle <= start + limit) @(negedge clk);
    if (!ctl_ready) begin
      error($sformatf("%s: no block within %0d cycles", label, limit));
    end
    commit_cycle = cycle - 1;
  endtask

  task automatic gap_at(input int k);
    wait_cycle(k);
    gap_directed = 1'b1;
    @(negedge clk);
    gap_directed = 1'b0;
  endtask

  task automatic expect_nack_at(input int k, input bit want, input string what);
    wait_cycle(k);
    if (ctl_nack !== want) begin
      error($sformatf("ctl_nack %b: %s", ctl_nack, what));
    end
  endtask

  task automatic send_at(input int k, input string label);
    logic [1023:0] got;
    wait_cycle(k);
    send_held(label, 4, got);
  endtask

  // No request pending and the held block snapshotted after the last one was cleared.
  task automatic quiet();
    logic [1023:0] got;
    random_gaps = 1'b0;
    repeat (2 * BUILD_CYCLES + 2) @(negedge clk);
    send_held("quiet", 4, got);
    repeat (2 * BUILD_CYCLES + 2) @(negedge clk);
    if (ctl_nack) begin
      error("ctl_nack high with no gap for two builds");
    end
  endtask

  task automatic settle();
    repeat (2 * BUILD_CYCLES + 1) @(negedge clk);
  endtask

  initial begin
    int first_ready;
    int v;
    int commit;
    int change;
    logic [1023:0] got;
    logic [1023:0] held;
    logic [255:0] beat;
    logic         old_restart;

    for (int s = 0; s < SETS; s++) begin
      sets[s] = random_state(s % 6);
    end

    // first block after reset
    apply_set(0);
    repeat (5) @(negedge clk);
    if (ctl_ready) begin
      error("ctl_ready high in reset");
    end
    // counted in clk edges from the first edge that samples core_reset low
    core_reset = 1'b0;
    first_ready = -1;
    while (!ctl_ready && first_ready < 100) begin
      @(negedge clk);
      first_ready++;
    end
    $display("first block ready %0d cycles after reset", first_ready);
    if (first_ready > BUILD_CYCLES + 2) begin
      error($sformatf("first block took %0d cycles", first_ready));
    end
    read_and_check("after reset", 0);

    // one set at a time, every count kind
    for (int s = 1; s < SETS; s++) begin
      apply_set(s);
      settle();
      read_and_check($sformatf("set %0d", s), s);
    end

    // frozen under ctl_hold, the builds that finish meanwhile dropped
    apply_set(3);
    settle();
    apply_set(4);
    send_held("held", 3 * BUILD_CYCLES, got);
    check_block("held", got, expected_block(sets[3]));
    settle();
    read_and_check("released", 4);

    // random hold pulses while the state moves, with gaps and restart changes
    v = 4;
    random_gaps = 1'b1;
    random_changes = 1'b1;
    for (int round = 0; round < 300; round++) begin
      if ($urandom_range(0, 3) == 0) begin
        v = (v + 1) % SETS;
        sets[v] = random_state($urandom_range(0, 5));
        apply_set(v);
      end
      repeat ($urandom_range(0, 2 * BUILD_CYCLES)) @(negedge clk);
      read_and_check($sformatf("round %0d", round), -1);
    end
    random_changes = 1'b0;
    random_gaps = 1'b0;

    // The block that finishes under a long hold is dropped, so the first one after the release
    // is exactly one build old at its commit.
    moving = 1'b1;
    settle();
    send_held("long hold", 3 * BUILD_CYCLES, got);
    change = cycle;
    wait_commit("after the long hold", BUILD_CYCLES, commit);
    read_beat_0(beat);
    if (commit < change || commit >= change + BUILD_CYCLES) begin
      error($sformatf("hold released in cycle %0d, first commit in cycle %0d", change, commit));
    end
    if (beat[CTL_ACK_LSB +: 16] != 16'(commit - BUILD_CYCLES)) begin
      error($sformatf("block finished under ctl_hold was kept: committed in cycle %0d with the snapshot of cycle %0d",
                      commit, beat[CTL_ACK_LSB +: 16]));
    end

    // restart_changed restarts the build one cycle later, so the first block with the new restart
    // fields carries the receive state from after the change
    send_held("before the restart change", 4, got);
    wait_commit("before the restart change", BUILD_CYCLES, commit);
    send_held("before the restart change", 4, got);
    change = commit + 8;
    wait_cycle(change);
    if (!ctl_current) begin
      error("ctl_current low before the restart fields change");
    end
    old_restart = drive.restart;
    change_directed = 1'b1;
    drive.restart = ~old_restart;
    drive.echo = drive.echo + 8'd17;
    #0.1;
    if (ctl_current) begin
      error("ctl_current high with the restart fields changed");
    end
    @(negedge clk);
    change_directed = 1'b0;
    wait_commit("after restart_changed", 2 * BUILD_CYCLES, commit);
    read_beat_0(beat);
    if (commit != change + 1 + BUILD_CYCLES) begin
      error($sformatf("restart_changed in cycle %0d, next commit in cycle %0d, expected %0d",
                      change, commit, change + 1 + BUILD_CYCLES));
    end
    if (beat[HDR_RESTART] != ~old_restart || beat[CTL_ECHO_LSB +: 8] != drive.echo) begin
      error("block after restart_changed lacks the new restart fields");
    end
    if (beat[CTL_ACK_LSB +: 16] != 16'(change + 1)) begin
      error($sformatf("block after restart_changed in cycle %0d has the receive state of cycle %0d",
                      change, beat[CTL_ACK_LSB +: 16]));
    end
    if (!ctl_current) begin
      error("ctl_current low with a block of the current restart fields");
    end

    // ctl_current follows the echo alone as well
    drive.echo = drive.echo + 8'd1;
    #0.1;
    if (ctl_current) begin
      error("ctl_current high with a stale echo");
    end
    settle();
    if (!ctl_current) begin
      error("ctl_current low after a block with the current echo");
    end

    // NACK request: a block snapshotted before the gap does not clear it, one snapshotted after does
    quiet();
    send_held("gap before", 4, got);
    wait_commit("gap before", BUILD_CYCLES, commit);
    gap_at(commit + 1);
    expect_nack_at(commit + BUILD_CYCLES + 1, 1'b0, "block snapshotted before the gap");
    send_at(commit + BUILD_CYCLES + 1, "snapshot before the gap");
    expect_nack_at(commit + 2 * BUILD_CYCLES + 1, 1'b1, "request cleared by a block snapshotted before its gap");
    send_at(commit + 2 * BUILD_CYCLES + 1, "snapshot after the gap");
    expect_nack_at(commit + 2 * BUILD_CYCLES + 3, 1'b0, "request kept after a block snapshotted after its gap was sent");
    expect_nack_at(commit + 3 * BUILD_CYCLES + 1, 1'b0, "held block snapshotted while the request was set, but the request is cleared");

    // a block snapshotted in the gap cycle itself does not clear it
    quiet();
    send_held("gap at the load", 4, got);
    wait_commit("gap at the load", BUILD_CYCLES, commit);
    gap_at(commit + BUILD_CYCLES);
    expect_nack_at(commit + 2 * BUILD_CYCLES + 1, 1'b0, "block snapshotted in the gap cycle");
    send_at(commit + 2 * BUILD_CYCLES + 1, "snapshot in the gap cycle");
    expect_nack_at(commit + 3 * BUILD_CYCLES + 1, 1'b1, "request cleared by a block snapshotted in its gap cycle");
    send_at(commit + 3 * BUILD_CYCLES + 1, "snapshot after the gap cycle");
    expect_nack_at(commit + 3 * BUILD_CYCLES + 3, 1'b0, "request kept after a block snapshotted after its gap was sent");

    // With a new gap after the held block's snapshot, that block still goes as a NACK, and the
    // request stays until a block snapshotted after the last gap is sent.
    quiet();
    send_held("gaps keep coming", 4, got);
    wait_commit("gaps keep coming", BUILD_CYCLES, commit);
    gap_at(commit + 1);
    expect_nack_at(commit + 2 * BUILD_CYCLES + 1, 1'b1, "no NACK for a block snapshotted after the gap");
    gap_at(commit + 2 * BUILD_CYCLES + 1);
    expect_nack_at(commit + 2 * BUILD_CYCLES + 2, 1'b1, "NACK dropped by a gap after the held block's snapshot");
    send_at(commit + 2 * BUILD_CYCLES + 2, "first NACK");
    expect_nack_at(commit + 3 * BUILD_CYCLES + 1, 1'b1, "request cleared with a gap after the sent snapshot");
    send_at(commit + 3 * BUILD_CYCLES + 1, "second NACK");
    expect_nack_at(commit + 4 * BUILD_CYCLES + 1, 1'b1, "request cleared with a gap after the sent snapshot");
    send_at(commit + 4 * BUILD_CYCLES + 1, "third NACK");
    expect_nack_at(commit + 4 * BUILD_CYCLES + 3, 1'b0, "request kept after a block snapshotted after every gap was sent");
    moving = 1'b0;

    // reset in mid-build
    apply_set(7);
    repeat (BUILD_CYCLES / 2) @(negedge clk);
    core_reset = 1'b1;
    @(negedge clk);
    @(negedge clk);
    if (ctl_ready) begin
      error("ctl_ready high in reset");
    end
    core_reset = 1'b0;
    settle();
    read_and_check("after mid-build reset", 7);

    $display("%0d blocks checked, %0d of them sent with ctl_nack, %0d errors", blocks_checked, nack_blocks, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #200000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
