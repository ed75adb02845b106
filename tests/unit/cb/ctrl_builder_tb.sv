// Unit bench of arq_ctrl_builder: control blocks checked field by field and by CRC
`timescale 1ns / 1ps

module ctrl_builder_tb #(
  parameter int WINDOW_BLOCKS = 512
);

  import arq_pkg::*;

  localparam int SLOT_W = $clog2(WINDOW_BLOCKS);
  localparam int BUILD_CYCLES = WINDOW_BLOCKS / 64 + 5;
  localparam int SETS = 16;

  logic                     clk = 1'b0;
  logic                     core_reset = 1'b1;
  logic [15:0]              rx_ack_seq = '0;
  logic [SLOT_W-1:0]        rx_ack_slot = '0;
  logic [15:0]              rx_count = '0;
  logic [15:0]              rx_deliver_seq = '0;
  logic [WINDOW_BLOCKS-1:0] rx_received = '0;
  logic [3:0]               rx_version = '0;
  logic [15:0]              tx_base_seq = '0;
  logic                     restart_pending = 1'b0;
  logic [7:0]               local_epoch = '0;
  logic [7:0]               far_epoch_echo = '0;
  logic                     ctl_ready;
  logic                     ctl_hold = 1'b0;
  logic [1:0]               ctl_beat_sel = '0;
  logic [255:0]             ctl_beat_data;
  logic [3:0]               ctl_version;

  arq_ctrl_builder #(.WINDOW_BLOCKS(WINDOW_BLOCKS)) dut (
    .clk(clk),
    .core_reset(core_reset),
    .scan_en(1'b0),
    .rx_ack_seq(rx_ack_seq),
    .rx_ack_slot(rx_ack_slot),
    .rx_count(rx_count),
    .rx_deliver_seq(rx_deliver_seq),
    .rx_received(rx_received),
    .rx_version(rx_version),
    .tx_base_seq(tx_base_seq),
    .restart_pending(restart_pending),
    .local_epoch(local_epoch),
    .far_epoch_echo(far_epoch_echo),
    .ctl_ready(ctl_ready),
    .ctl_hold(ctl_hold),
    .ctl_beat_sel(ctl_beat_sel),
    .ctl_beat_data(ctl_beat_data),
    .ctl_version(ctl_version)
  );

  always #0.4715 clk = ~clk;

  int errors = 0;
  int blocks_checked = 0;

  // receive state sets, indexed by their version
  logic [15:0]              set_ack [SETS];
  logic [SLOT_W-1:0]        set_ack_slot [SETS];
  logic [15:0]              set_count [SETS];
  logic [15:0]              set_deliver [SETS];
  logic [WINDOW_BLOCKS-1:0] set_received [SETS];
  logic [15:0]              set_tx_base [SETS];
  logic                     set_restart [SETS];
  logic [7:0]               set_epoch [SETS];
  logic [7:0]               set_echo [SETS];

  function automatic logic [1023:0] expected_block(input int v);
    logic [1023:0] block;
    logic [31:0] crc;
    int slot;
    block = '0;
    block[HDR_TYPE] = 1'b1;
    block[HDR_RESTART] = set_restart[v];
    block[CTL_ACK_LSB +: 16] = set_ack[v];
    block[CTL_LIMIT_LSB +: 16] = set_deliver[v] + 16'(WINDOW_BLOCKS);
    block[CTL_COUNT_LSB +: 16] = set_count[v];
    block[CTL_TX_BASE_LSB +: 16] = set_tx_base[v];
    block[CTL_EPOCH_LSB +: 8] = set_epoch[v];
    block[CTL_ECHO_LSB +: 8] = set_echo[v];
    for (int i = 0; i < WINDOW_BLOCKS; i++) begin
      slot = (int'(set_ack_slot[v]) + i) % WINDOW_BLOCKS;
      if (i < int'(set_count[v])) begin
        block[CTL_BITMAP_LSB + i] = set_received[v][slot];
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

  function automatic void new_set(input int v, input int kind);
    logic [WINDOW_BLOCKS-1:0] received;
    for (int w = 0; w < WINDOW_BLOCKS; w += 32) begin
      received[w +: 32] = $urandom;
    end
    set_received[v] = received;
    set_ack[v] = 16'($urandom);
    set_ack_slot[v] = SLOT_W'($urandom_range(0, WINDOW_BLOCKS - 1));
    set_deliver[v] = 16'($urandom);
    set_tx_base[v] = 16'($urandom);
    set_restart[v] = 1'($urandom);
    set_epoch[v] = 8'($urandom);
    set_echo[v] = 8'($urandom);
    case (kind)
      0: set_count[v] = 16'd0;
      1: set_count[v] = 16'(WINDOW_BLOCKS);
      2: set_count[v] = 16'($urandom_range(1, 70));
      default: set_count[v] = 16'($urandom_range(0, WINDOW_BLOCKS));
    endcase
    if (kind == 4) begin
      set_ack_slot[v] = SLOT_W'(WINDOW_BLOCKS - 1);
    end
    if (kind == 5) begin
      set_ack_slot[v] = SLOT_W'(64 * $urandom_range(0, WINDOW_BLOCKS / 64 - 1) + 63);
    end
  endfunction

  task automatic apply_set(input int v);
    rx_ack_seq = set_ack[v];
    rx_ack_slot = set_ack_slot[v];
    rx_count = set_count[v];
    rx_deliver_seq = set_deliver[v];
    rx_received = set_received[v];
    rx_version = 4'(v);
    tx_base_seq = set_tx_base[v];
    restart_pending = set_restart[v];
    local_epoch = set_epoch[v];
    far_epoch_echo = set_echo[v];
  endtask

  // Reads the four beats under ctl_hold and compares them with the set named by ctl_version.
  task automatic read_and_check(input string label, input int want_version);
    logic [1023:0] got;
    logic [1023:0] want;
    int v;
    @(negedge clk);
    ctl_hold = 1'b1;
    if (!ctl_ready) begin
      $display("ERROR %s: ctl_ready low when reading", label);
      errors++;
    end
    v = int'(ctl_version);
    for (int beat = 0; beat < 4; beat++) begin
      ctl_beat_sel = 2'(beat);
      #0.1;
      got[256*beat +: 256] = ctl_beat_data;
      if (int'(ctl_version) != v) begin
        $display("ERROR %s: ctl_version moved under ctl_hold", label);
        errors++;
      end
      @(negedge clk);
    end
    ctl_hold = 1'b0;
    if (want_version >= 0 && v != want_version) begin
      $display("ERROR %s: ctl_version %0d, expected %0d", label, v, want_version);
      errors++;
    end
    want = expected_block(v);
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
    blocks_checked++;
  endtask

  function automatic void check_field(input string label, input string field, input logic [31:0] got, input logic [31:0] want);
    if (got !== want) begin
      $display("ERROR %s: %s is %h, expected %h", label, field, got, want);
      errors++;
    end
  endfunction

  task automatic settle();
    repeat (2 * BUILD_CYCLES + 1) @(negedge clk);
  endtask

  initial begin
    int first_ready;
    int v;
    for (int s = 0; s < SETS; s++) begin
      new_set(s, s % 6);
    end

    // first block after reset
    apply_set(0);
    repeat (5) @(negedge clk);
    if (ctl_ready) begin
      $display("ERROR: ctl_ready high in reset");
      errors++;
    end
    core_reset = 1'b0;
    first_ready = 0;
    while (!ctl_ready && first_ready < 100) begin
      @(negedge clk);
      first_ready++;
    end
    $display("first block ready %0d cycles after reset", first_ready);
    if (first_ready > BUILD_CYCLES + 2) begin
      $display("ERROR: first block took %0d cycles", first_ready);
      errors++;
    end
    read_and_check("after reset", 0);

    // one set at a time, every count kind
    for (int s = 1; s < SETS; s++) begin
      apply_set(s);
      settle();
      read_and_check($sformatf("set %0d", s), s);
    end

    // frozen under ctl_hold
    apply_set(3);
    settle();
    @(negedge clk);
    ctl_hold = 1'b1;
    apply_set(4);
    repeat (3 * BUILD_CYCLES) @(negedge clk);
    if (ctl_version != 4'd3) begin
      $display("ERROR: block changed under ctl_hold");
      errors++;
    end
    read_and_check("held", 3);
    settle();
    read_and_check("released", 4);

    // random hold pulses while the state moves
    v = 4;
    for (int round = 0; round < 300; round++) begin
      if ($urandom_range(0, 3) == 0) begin
        v = (v + 1) % SETS;
        new_set(v, $urandom_range(0, 5));
        apply_set(v);
      end
      repeat ($urandom_range(0, 2 * BUILD_CYCLES)) @(negedge clk);
      read_and_check($sformatf("round %0d", round), -1);
    end

    // reset in mid-build
    apply_set(7);
    repeat (BUILD_CYCLES / 2) @(negedge clk);
    core_reset = 1'b1;
    @(negedge clk);
    @(negedge clk);
    if (ctl_ready) begin
      $display("ERROR: ctl_ready high in reset");
      errors++;
    end
    core_reset = 1'b0;
    settle();
    read_and_check("after mid-build reset", 7);

    $display("%0d blocks checked, %0d errors", blocks_checked, errors);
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
