// Two far-end models back to back, to check the model without the design
module arq_far_end_pair_tb;
  import arq_tb_pkg::*;

  logic clk = 1'b0;
  logic reset_a = 1'b1;
  logic reset_b = 1'b1;
  logic fade = 1'b0;
  longint cycle = 0;
  int errors = 0;
  int seed = 1;
  int next_a = 0;
  int next_b = 0;
  longint unsigned random_state = 1;

  function automatic int random_range(int maximum, int minimum = 0);
    return random_draw(random_state, maximum, minimum);
  endfunction

  logic [255:0] a_in_tdata, b_in_tdata, a_out_tdata, b_out_tdata;
  logic [31:0]  a_in_tkeep, b_in_tkeep, a_out_tkeep, b_out_tkeep;
  logic         a_in_tlast, b_in_tlast, a_out_tlast, b_out_tlast, a_out_tuser, b_out_tuser;
  logic         a_in_tvalid, b_in_tvalid, a_out_tvalid, b_out_tvalid, a_in_tready, b_in_tready;
  logic [255:0] a_tx_data, b_tx_data, a_rx_data, b_rx_data;
  logic         a_tx_last, b_tx_last, a_rx_last, b_rx_last;
  logic         a_tx_valid, b_tx_valid, a_rx_valid, b_rx_valid;
  logic         a_tx_ready, b_tx_ready, a_rx_ready, b_rx_ready;

  arq_far_end u_a (
    .clk(clk), .reset(reset_a), .fade(fade),
    .host_in_tdata(a_in_tdata), .host_in_tkeep(a_in_tkeep), .host_in_tlast(a_in_tlast), .host_in_tvalid(a_in_tvalid), .host_in_tready(a_in_tready),
    .host_out_tdata(a_out_tdata), .host_out_tkeep(a_out_tkeep), .host_out_tlast(a_out_tlast), .host_out_tuser(a_out_tuser), .host_out_tvalid(a_out_tvalid),
    .line_out_data(a_tx_data), .line_out_last(a_tx_last), .line_out_valid(a_tx_valid), .line_out_ready(a_tx_ready),
    .line_in_data(a_rx_data), .line_in_last(a_rx_last), .line_in_valid(a_rx_valid), .line_in_ready(a_rx_ready)
  );

  arq_far_end u_b (
    .clk(clk), .reset(reset_b), .fade(fade),
    .host_in_tdata(b_in_tdata), .host_in_tkeep(b_in_tkeep), .host_in_tlast(b_in_tlast), .host_in_tvalid(b_in_tvalid), .host_in_tready(b_in_tready),
    .host_out_tdata(b_out_tdata), .host_out_tkeep(b_out_tkeep), .host_out_tlast(b_out_tlast), .host_out_tuser(b_out_tuser), .host_out_tvalid(b_out_tvalid),
    .line_out_data(b_tx_data), .line_out_last(b_tx_last), .line_out_valid(b_tx_valid), .line_out_ready(b_tx_ready),
    .line_in_data(b_rx_data), .line_in_last(b_rx_last), .line_in_valid(b_rx_valid), .line_in_ready(b_rx_ready)
  );

  arq_line_delay u_ab (
    .clk(clk), .fade(fade),
    .in_data(a_tx_data), .in_last(a_tx_last), .in_valid(a_tx_valid), .in_ready(a_tx_ready),
    .out_data(b_rx_data), .out_last(b_rx_last), .out_valid(b_rx_valid), .out_ready(b_rx_ready)
  );

  arq_line_delay u_ba (
    .clk(clk), .fade(fade),
    .in_data(b_tx_data), .in_last(b_tx_last), .in_valid(b_tx_valid), .in_ready(b_tx_ready),
    .out_data(a_rx_data), .out_last(a_rx_last), .out_valid(a_rx_valid), .out_ready(a_rx_ready)
  );

  arq_host_source u_src_a (.clk(clk), .tdata(a_in_tdata), .tkeep(a_in_tkeep), .tlast(a_in_tlast), .tvalid(a_in_tvalid), .tready(a_in_tready));
  arq_host_source u_src_b (.clk(clk), .tdata(b_in_tdata), .tkeep(b_in_tkeep), .tlast(b_in_tlast), .tvalid(b_in_tvalid), .tready(b_in_tready));

  arq_frame_checker #(.NAME("a_to_b")) u_chk_ab (
    .clk(clk), .tdata(b_out_tdata), .tkeep(b_out_tkeep), .tlast(b_out_tlast), .tuser(b_out_tuser), .tvalid(b_out_tvalid), .tready(1'b1)
  );

  arq_frame_checker #(.NAME("b_to_a")) u_chk_ba (
    .clk(clk), .tdata(a_out_tdata), .tkeep(a_out_tkeep), .tlast(a_out_tlast), .tuser(a_out_tuser), .tvalid(a_out_tvalid), .tready(1'b1)
  );

  always #0.5 clk = !clk;

  always @(posedge clk) begin
    cycle++;
    if (cycle > 2000000) begin
      $display("ERROR watchdog");
      $display("BENCH FAIL");
      $finish;
    end
  end

  // restart bookkeeping
  int restarts_a = 0;
  int restarts_b = 0;

  always @(posedge clk) begin
    if (u_a.restart_seen_count != restarts_a) begin
      restarts_a = u_a.restart_seen_count;
      u_chk_ab.allow_loss_upto(u_a.restart_boundary);
      u_chk_ab.allow_repeat_above(u_a.restart_boundary);
    end
    if (u_b.restart_seen_count != restarts_b) begin
      restarts_b = u_b.restart_seen_count;
      u_chk_ba.allow_loss_upto(u_b.restart_boundary);
      u_chk_ba.allow_repeat_above(u_b.restart_boundary);
    end
  end

  task automatic send(int length);
    u_src_a.push(next_a, length);
    u_chk_ab.expect_frame(next_a, 0, length);
    next_a++;
    u_src_b.push(next_b, length);
    u_chk_ba.expect_frame(next_b, 0, length);
    next_b++;
  endtask

  task automatic reset_side(bit side);
    @(posedge clk);
    #0.1;
    if (side == 0) begin
      reset_a = 1'b1;
      u_chk_ba.drop_partial();
      u_chk_ab.allow_loss_upto(u_src_a.begun_id);
    end else begin
      reset_b = 1'b1;
      u_chk_ab.drop_partial();
      u_chk_ba.allow_loss_upto(u_src_b.begun_id);
    end
    repeat (random_range(30, 2)) @(posedge clk);
    reset_a <= 1'b0;
    reset_b <= 1'b0;
  endtask

  task automatic drain(int limit, string what);
    int waited;
    waited = 0;
    while ((u_src_a.pending() > 0 || u_src_b.pending() > 0 || u_chk_ab.required() > 0 || u_chk_ba.required() > 0) && waited < limit) begin
      repeat (16) @(posedge clk);
      waited += 16;
    end
    if (u_chk_ab.required() > 0 || u_chk_ba.required() > 0) begin
      errors++;
      $display("ERROR %s: frames missing, a_to_b %0d, b_to_a %0d", what, u_chk_ab.required(), u_chk_ba.required());
    end
  endtask

  initial begin
        void'($value$plusargs("seed=%d", seed));
    random_state = random_start(seed, 0);
    u_src_a.random_state = random_start(seed, 2);
    u_src_b.random_state = random_start(seed, 3);
    u_ab.random_state = random_start(seed, 4);
    u_ba.random_state = random_start(seed, 5);
    u_ab.delay_cycles = 100;
    u_ba.delay_cycles = 100;
    repeat (10) @(posedge clk);
    reset_a <= 1'b0;
    reset_b <= 1'b0;

    // clean traffic
    for (int length = 1; length <= 300; length++) begin
      send(length * 7);
    end
    drain(200000, "clean");
    $display("clean done at %0d: a sent %0d first %0d reissued, b sent %0d first %0d reissued", cycle,
             u_a.sent_first, u_a.sent_reissue, u_b.sent_first, u_b.sent_reissue);

    // loss, damage and fades
    u_ab.loss_permille = 30;
    u_ba.loss_permille = 30;
    u_ab.damage_permille = 10;
    u_ba.damage_permille = 10;
    u_ab.control_loss_permille = 100;
    u_ba.control_loss_permille = 100;
    u_ab.misplace_permille = 5;
    u_ba.misplace_permille = 5;
    for (int i = 0; i < 400; i++) begin
      send(random_range(3000, 1));
    end
    for (int i = 0; i < 6; i++) begin
      repeat (random_range(3000, 500)) @(posedge clk);
      fade <= 1'b1;
      repeat (random_range(600, 1)) @(posedge clk);
      fade <= 1'b0;
    end
    drain(400000, "loss");
    $display("loss done at %0d: a reissued %0d timer %0d, b reissued %0d timer %0d", cycle,
             u_a.sent_reissue, u_a.timer_expiries, u_b.sent_reissue, u_b.timer_expiries);
    u_ab.loss_permille = 0;
    u_ba.loss_permille = 0;
    u_ab.damage_permille = 0;
    u_ba.damage_permille = 0;
    u_ab.control_loss_permille = 0;
    u_ba.control_loss_permille = 0;
    u_ab.misplace_permille = 0;
    u_ba.misplace_permille = 0;

    // one-sided resets
    for (int i = 0; i < 300; i++) begin
      send(random_range(9600, 1));
    end
    for (int i = 0; i < 8; i++) begin
      repeat (random_range(4000, 300)) @(posedge clk);
      reset_side(i % 2);
    end
    drain(400000, "resets");
    $display("resets done at %0d: restarts seen a %0d b %0d, lost a_to_b %0d b_to_a %0d, repeated %0d %0d, aborted %0d %0d",
             cycle, u_a.far_restarts, u_b.far_restarts, u_chk_ab.frames_lost, u_chk_ba.frames_lost,
             u_chk_ab.frames_repeated, u_chk_ba.frames_repeated, u_chk_ab.frames_aborted, u_chk_ba.frames_aborted);

    errors += u_chk_ab.errors + u_chk_ba.errors;
    $display("frames a_to_b %0d, b_to_a %0d", u_chk_ab.frames_good, u_chk_ba.frames_good);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
