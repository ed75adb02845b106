// Slot arbiter: one block decision per slot, read sequencing and the line transmit stream
//
// When its read sequencer is free and the beat buffer has room for a whole
// block, the arbiter commits either the held control block or the window
// tracker's registered offer (oldest pending block, else the next new block).
// It then issues four beat reads, and a token for each beat follows the transmit
// buffer's three-cycle read latency so that control and data beats reach the
// beat buffer in commit order. The beat buffer feeds a skid register and the
// output register, whose clock gate is enabled straight from line_tx_ready.
module arq_slot_arbiter #(
  parameter int WINDOW_BLOCKS = 512,
  localparam int SLOT_W = $clog2(WINDOW_BLOCKS)
) (
  input  logic              clk,
  input  logic              core_reset,
  input  logic              rst_n,
  input  logic              presetn,
  input  logic              test_mode,
  input  logic              scan_en,
  input  logic [15:0]       cfg_ack_interval,

  // fade status
  input  logic              fade_active,
  output logic              fade,
  output logic              fade_end,

  // window tracker
  input  logic              restart_pending,
  input  logic              restart_heard,
  input  logic              pick_valid,
  input  logic              pick_reissue,
  input  logic [SLOT_W-1:0] pick_slot,
  output logic              pick_take,
  input  logic [15:0]       tx_time,

  // control builder
  input  logic              ctl_nack,
  input  logic              ctl_current,
  input  logic              ctl_ready,
  output logic              ctl_hold,
  output logic [1:0]        ctl_beat_sel,
  input  logic [255:0]      ctl_beat_data,
  output logic              ctl_sent,

  // transmit buffer
  output logic              txr_valid,
  output logic [SLOT_W-1:0] txr_slot,
  output logic [1:0]        txr_beat,
  input  logic              txr_data_valid,
  input  logic [255:0]      txr_data,
  output logic              txaw_valid,
  output logic [SLOT_W-1:0] txaw_slot,
  output logic [31:0]       txaw_data,

  // line transmit stream
  output logic [255:0]      line_tx_data,
  output logic              line_tx_last,
  output logic              line_tx_valid,
  input  logic              line_tx_ready,

  // events
  output logic              ev_block_new_sent,
  output logic              ev_block_reissued,
  output logic              ev_control_sent
);

  // local copy of the core reset, one register per unit
  logic unit_reset;

  always_ff @(posedge clk) begin
    unit_reset <= core_reset;
  end

  localparam int DEPTH = 8;
  localparam int READ_LATENCY = 3;

  // fade input register
  always_ff @(posedge clk) begin
    if (unit_reset) begin
      fade <= 1'b0;
      fade_end <= 1'b0;
    end else begin
      fade <= fade_active;
      fade_end <= fade & ~fade_active;
    end
  end

  // slots since the last control block
  logic [1:0]  slot_phase;
  logic [15:0] slots_since_control;
  logic        interval_due;
  logic        first_control;
  logic        fade_control;
  logic        restart_seen;
  logic        control_due;

  // decision
  logic       issue_active;
  logic [1:0] issue_beat;
  logic [3:0] reserved;
  logic       pop;
  logic       room;
  logic       decide;
  logic       control_claim;
  logic       control_busy;
  logic       control_go;
  logic       control_done;
  logic       hold;
  logic       commit_data;

  assign room = (reserved - {3'b000, pop}) <= 4'(DEPTH - 4);
  assign decide = (~issue_active | (issue_beat == 2'd3)) & room & ~fade & ~fade_end;
  assign control_claim = control_due & ctl_ready & ~control_busy & ~fade;
  assign control_go = decide & control_claim;
  assign pick_take = decide & ~control_go & ~fade_control;
  assign commit_data = pick_take & pick_valid;
  assign ctl_hold = hold;

  always_ff @(posedge clk) begin
    if (unit_reset) begin
      slot_phase <= '0;
      slots_since_control <= '0;
      interval_due <= 1'b0;
      control_due <= 1'b0;
      first_control <= 1'b1;
      fade_control <= 1'b0;
      restart_seen <= 1'b1;
    end else begin
      slot_phase <= slot_phase + 2'd1;
      // The due flags are registered so that the decision and the take behind
      // it start from flops. They stay stale for a cycle or two after a
      // control block commits, while control_busy blocks a new claim anyway.
      // A control block goes every acknowledge interval whatever the receive
      // state, which makes good a control block lost on the line.
      interval_due <= slots_since_control >= cfg_ack_interval;
      control_due <= (first_control & ctl_current) | fade_control | ctl_nack | interval_due;
      if (control_go) begin
        slots_since_control <= '0;
      end else if ((slot_phase == 2'd3) && !interval_due) begin
        slots_since_control <= slots_since_control + 16'd1;
      end
      // The far end holds no acknowledge or credit from us until the restart
      // flag clears, and a far end in restart waits for our echo, so after
      // either a block with the current restart fields goes at once.
      restart_seen <= restart_pending;
      if ((restart_seen & ~restart_pending) | restart_heard) begin
        first_control <= 1'b1;
      end else if (ctl_sent & ctl_current) begin
        first_control <= 1'b0;
      end
      if (fade_end) begin
        fade_control <= 1'b1;
      end else if (control_go) begin
        fade_control <= 1'b0;
      end
    end
  end

  // The builder may replace the held block in the cycle of the commit, and
  // the beats are read from the new one. From then on it is held until its
  // last beat has been read.
  always_ff @(posedge clk) begin
    if (unit_reset) begin
      hold <= 1'b0;
      control_busy <= 1'b0;
    end else begin
      hold <= control_go | (control_busy & ~control_done);
      if (control_go) begin
        control_busy <= 1'b1;
      end else if (control_done) begin
        control_busy <= 1'b0;
      end
    end
  end

  // events
  always_ff @(posedge clk) begin
    if (unit_reset) begin
      ctl_sent <= 1'b0;
      ev_control_sent <= 1'b0;
      ev_block_new_sent <= 1'b0;
      ev_block_reissued <= 1'b0;
    end else begin
      ctl_sent <= control_go;
      ev_control_sent <= control_go;
      ev_block_new_sent <= commit_data & ~pick_reissue;
      ev_block_reissued <= commit_data & pick_reissue;
    end
  end

  // read issue
  logic              issue_control;
  logic              issue_reissue;
  logic [SLOT_W-1:0] issue_slot;

  always_ff @(posedge clk) begin
    if (unit_reset) begin
      issue_active <= 1'b0;
      issue_beat <= '0;
      issue_control <= 1'b0;
      issue_reissue <= 1'b0;
      issue_slot <= '0;
    end else if (control_go | commit_data) begin
      issue_active <= 1'b1;
      issue_beat <= '0;
      issue_control <= control_go;
      issue_reissue <= pick_reissue;
      issue_slot <= pick_slot;
    end else if (issue_active) begin
      issue_beat <= issue_beat + 2'd1;
      if (issue_beat == 2'd3) begin
        issue_active <= 1'b0;
      end
    end
  end

  assign txr_valid = issue_active & ~issue_control;
  assign txr_slot = issue_slot;
  assign txr_beat = issue_beat;

  // beat tokens that follow the buffer's read latency
  logic [READ_LATENCY-1:0] token_valid;
  logic [READ_LATENCY-1:0] token_control;
  logic [READ_LATENCY-1:0] token_reissue;
  logic [1:0]              token_beat [READ_LATENCY];
  logic [SLOT_W-1:0]       token_slot [READ_LATENCY];

  always_ff @(posedge clk) begin
    if (unit_reset) begin
      token_valid <= '0;
      token_control <= '0;
      token_reissue <= '0;
      for (int k = 0; k < READ_LATENCY; k++) begin
        token_beat[k] <= '0;
        token_slot[k] <= '0;
      end
    end else begin
      token_valid <= {token_valid[READ_LATENCY-2:0], issue_active};
      token_control <= {token_control[READ_LATENCY-2:0], issue_control};
      token_reissue <= {token_reissue[READ_LATENCY-2:0], issue_reissue};
      token_beat[0] <= issue_beat;
      token_slot[0] <= issue_slot;
      for (int k = 1; k < READ_LATENCY; k++) begin
        token_beat[k] <= token_beat[k - 1];
        token_slot[k] <= token_slot[k - 1];
      end
    end
  end

  // beat arrival
  logic         arrive_control;
  logic         arrive_valid;
  logic [1:0]   arrive_beat;
  logic [256:0] arrive_entry;

  assign arrive_control = token_valid[READ_LATENCY-1] & token_control[READ_LATENCY-1];
  assign arrive_valid = arrive_control | txr_data_valid;
  assign arrive_beat = token_beat[READ_LATENCY-1];
  assign ctl_beat_sel = arrive_beat;
  assign control_done = arrive_control & (arrive_beat == 2'd3);
  assign arrive_entry = {arrive_beat == 2'd3, arrive_control ? ctl_beat_data : txr_data};

  // descriptor rewrite from the header beat of each data block
  always_ff @(posedge clk) begin
    if (unit_reset) begin
      txaw_valid <= 1'b0;
      txaw_slot <= '0;
      txaw_data <= '0;
    end else begin
      txaw_valid <= txr_data_valid & (arrive_beat == 2'd0);
      if (txr_data_valid & (arrive_beat == 2'd0)) begin
        txaw_slot <= token_slot[READ_LATENCY-1];
        txaw_data <= {tx_time, 6'b000000, token_reissue[READ_LATENCY-1], txr_data[arq_pkg::HDR_BYTES_MSB:arq_pkg::HDR_BYTES_LSB], txr_data[arq_pkg::HDR_EOF], txr_data[arq_pkg::HDR_SOF]};
      end
    end
  end

  // beat buffer
  logic [256:0] entries [DEPTH];
  logic [2:0]   write_pointer;
  logic [2:0]   read_pointer;
  logic [3:0]   count;
  logic [256:0] head;

  assign head = entries[read_pointer];

  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    logic entry_clk;

    arq_clock_gate u_entry_gate (
      .clk(clk),
      .enable((arrive_valid & (write_pointer == 3'(k))) | unit_reset),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    logic [256:0] entry;

    always_ff @(posedge entry_clk) begin
      if (unit_reset) begin
        entry <= '0;
      end else begin
        entry <= arrive_entry;
      end
    end

    assign entries[k] = entry;
  end

  always_ff @(posedge clk) begin
    if (unit_reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      reserved <= '0;
    end else begin
      if (arrive_valid) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 3'd1;
      end
      count <= count + {3'b000, arrive_valid} - {3'b000, pop};
      reserved <= reserved + ((control_go | commit_data) ? 4'd4 : 4'd0) - {3'b000, pop};
    end
  end

  // Skid and output registers. The beat buffer pops on registered state only,
  // and line_tx_ready reaches nothing but the load enables. The wide output
  // register loads through a clock gate, so that the ready input meets one
  // gate enable instead of a buffer tree to 257 data muxes.
  logic         skid_valid;
  logic [256:0] skid_entry;
  logic         output_valid;
  logic         output_load;
  logic         output_clk;

  assign pop = (count != 4'd0) & ~skid_valid;
  assign output_load = line_tx_ready | ~output_valid;

  always_ff @(posedge clk) begin
    if (unit_reset) begin
      output_valid <= 1'b0;
    end else if (output_load) begin
      output_valid <= skid_valid | pop;
    end
  end

  arq_clock_gate u_output_gate (
    .clk(clk),
    .enable(output_load | unit_reset),
    .test_enable(scan_en),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (unit_reset) begin
      line_tx_last <= 1'b0;
      line_tx_data <= '0;
    end else begin
      if (skid_valid) begin
        {line_tx_last, line_tx_data} <= skid_entry;
      end else begin
        {line_tx_last, line_tx_data} <= head;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (unit_reset) begin
      skid_valid <= 1'b0;
    end else if (output_load) begin
      skid_valid <= 1'b0;
    end else if (pop) begin
      skid_valid <= 1'b1;
    end
  end

  logic skid_clk;

  arq_clock_gate u_skid_gate (
    .clk(clk),
    .enable((pop & ~output_load) | unit_reset),
    .test_enable(scan_en),
    .gated_clk(skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    if (unit_reset) begin
      skid_entry <= '0;
    end else begin
      skid_entry <= head;
    end
  end

  // The valid gate has a reset synchronizer of its own, kept inside the unit
  // so that Yosys cannot merge it with the top's. The gate itself is a plain
  // register, so that the handshake changes only at a clk edge and the far
  // end and we agree on the last transfer before a reset.
  logic port_reset_n;
  logic port_open;

  arq_reset_sync u_port_reset (
    .clk(clk),
    .reset_n_in(rst_n),
    .test_mode(test_mode),
    .reset_n_out(port_reset_n)
  );

  always_ff @(posedge clk) begin
    port_open <= port_reset_n;
  end

  // power-on gate
  // Both resets low together, as at power-up, close the handshake at once.
  // Until the first clk edge port_open holds a random value.
  logic port_powered;

  arq_reset_sync u_port_power (
    .clk(clk),
    .reset_n_in(rst_n | presetn),
    .test_mode(test_mode),
    .reset_n_out(port_powered)
  );

  assign line_tx_valid = output_valid & port_open & port_powered;

endmodule
