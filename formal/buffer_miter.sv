// Miter of mutant 110: one transmit segmenter feeding the original and the mutated transmit buffer
//
// The bound on tags_queued holds only for the beat stream that the segmenter
// writes, so the segmenter is part of the design under proof. Both buffers
// take the same segmenter, and the segmenter takes its credit and descriptor
// returns from the original. The miter checks that the mutated buffer returns
// exactly the same, so a segmenter of its own would see the same inputs.
module buffer_miter (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          power_on_reset,
  input  logic [255:0]  host_tx_tdata,
  input  logic [31:0]   host_tx_tkeep,
  input  logic          host_tx_tlast,
  input  logic          host_tx_tvalid,
  input  logic [15:0]   cfg_window,
  input  logic [15:0]   tx_base_seq,
  input  logic [255:0]  txw_data,
  input  logic [8:0]    txdw_slot,
  input  logic [31:0]   txdw_data,
  input  logic          txr_valid,
  input  logic [8:0]    txr_slot,
  input  logic [1:0]    txr_beat,
  input  logic          txaw_valid,
  input  logic [8:0]    txaw_slot,
  input  logic [31:0]   txaw_data,
  input  logic          txtr_valid,
  input  logic [8:0]    txtr_slot
);

  // functional mode
  logic test_mode;
  logic scan_en;

  assign test_mode = 1'b0;
  assign scan_en = 1'b0;

  // core and port resets as the top derives them
  logic core_reset_n;
  logic core_reset;
  logic port_reset_west_n;

  arq_reset_sync u_core_reset_sync (
    .clk(clk),
    .reset_n_in(rst_n),
    .test_mode(test_mode),
    .reset_n_out(core_reset_n)
  );

  arq_reset_sync u_port_reset_west (
    .clk(clk),
    .reset_n_in(rst_n),
    .test_mode(test_mode),
    .reset_n_out(port_reset_west_n)
  );

  always_ff @(posedge clk) begin
    core_reset <= ~core_reset_n;
  end

  // reset at the start
  // rst_n is low in the first cycle and free after it, so later resets in
  // mid-traffic are covered too. The checks start once a unit reset has gone
  // through, which is tracked by a copy of the units' own reset register.
  logic started = 1'b0;
  logic unit_reset;
  logic armed = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    unit_reset <= core_reset;
    armed <= armed | (started & unit_reset);
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // segmenter
  // Its write data, descriptor slot and descriptor data are left open, and
  // both buffers take free values in their place, because no control decision
  // in the segmenter depends on them. This keeps the CRC out of the proof.
  logic        txw_valid;
  logic [3:0]  txw_bank;
  logic [7:0]  txw_row;
  logic        txdw_valid;
  logic        gold_txw_credit;
  logic        gold_txdw_done;
  logic        host_tx_tready;
  logic [15:0] tx_write_seq;
  logic        ev_frame_accepted;
  logic        ev_frame_dropped;

  arq_tx_segmenter u_tx_segmenter (
    .clk(clk),
    .core_reset(core_reset),
    .port_reset(~port_reset_west_n),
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
    .txw_data(),
    .txw_credit(gold_txw_credit),
    .txdw_valid(txdw_valid),
    .txdw_slot(),
    .txdw_data(),
    .txdw_done(gold_txdw_done),
    .ev_frame_accepted(ev_frame_accepted),
    .ev_frame_dropped(ev_frame_dropped)
  );

  // both buffers
  logic         gold_txr_data_valid,  gate_txr_data_valid;
  logic [255:0] gold_txr_data,        gate_txr_data;
  logic         gold_txtr_ready,      gate_txtr_ready;
  logic         gold_txtr_data_valid, gate_txtr_data_valid;
  logic [31:0]  gold_txtr_data,       gate_txtr_data;
  logic         gate_txw_credit;
  logic         gate_txdw_done;

  arq_tx_buffer gold (
    .*,
    .txw_credit(gold_txw_credit),
    .txdw_done(gold_txdw_done),
    .txr_data_valid(gold_txr_data_valid),
    .txr_data(gold_txr_data),
    .txtr_ready(gold_txtr_ready),
    .txtr_data_valid(gold_txtr_data_valid),
    .txtr_data(gold_txtr_data)
  );

  arq_tx_buffer_mutant gate (
    .*,
    .txw_credit(gate_txw_credit),
    .txdw_done(gate_txdw_done),
    .txr_data_valid(gate_txr_data_valid),
    .txr_data(gate_txr_data),
    .txtr_ready(gate_txtr_ready),
    .txtr_data_valid(gate_txtr_data_valid),
    .txtr_data(gate_txtr_data)
  );

  // outputs
  always_comb begin
    if (armed) begin
      output_txw_credit: assert (gold_txw_credit == gate_txw_credit);
      output_txdw_done: assert (gold_txdw_done == gate_txdw_done);
      output_txr_data_valid: assert (gold_txr_data_valid == gate_txr_data_valid);
      output_txr_data: assert (gold_txr_data == gate_txr_data);
      output_txtr_ready: assert (gold_txtr_ready == gate_txtr_ready);
      output_txtr_data_valid: assert (gold_txtr_data_valid == gate_txtr_data_valid);
      output_txtr_data: assert (gold_txtr_data == gate_txtr_data);
    end
  end

  // SRAM cut points
  // Each pair of macros shares one free read value after a cycle in which it
  // was enabled, and the miter checks that the pair sees the same requests.
  // Two macros with the same requests from the same contents return the same
  // data, so this covers the real macros. After a cycle without enable the two
  // read values are free and independent.
  for (genvar m = 0; m < 8; m++) begin : g_bank_cut
    logic read;

    always_ff @(posedge clk) begin
      read <= gold.g_bank[m].u_sram.enable;
    end

    always_comb begin
      if (started & gold.read_out_select[m]) begin
        read_before_select: assert (read);
      end
      if (read) begin
        assume (gold.g_bank[m].u_sram.read_data == gate.g_bank[m].u_sram.read_data);
      end
      if (armed) begin
        same_enable: assert (gold.g_bank[m].u_sram.enable == gate.g_bank[m].u_sram.enable);
        if (gold.g_bank[m].u_sram.enable) begin
          same_write: assert (gold.g_bank[m].u_sram.write == gate.g_bank[m].u_sram.write);
          same_address: assert (gold.g_bank[m].u_sram.address == gate.g_bank[m].u_sram.address);
        end
        if (gold.g_bank[m].u_sram.enable & gold.g_bank[m].u_sram.write) begin
          same_write_data: assert (gold.g_bank[m].u_sram.write_data == gate.g_bank[m].u_sram.write_data);
        end
      end
    end
  end

  for (genvar d = 0; d < 2; d++) begin : g_descriptor_cut
    logic read;

    always_ff @(posedge clk) begin
      read <= gold.g_descriptor[d].u_sram.enable;
    end

    always_comb begin
      if (started & gold.timer_select[d]) begin
        read_before_select: assert (read);
      end
      if (read) begin
        assume (gold.g_descriptor[d].u_sram.read_data == gate.g_descriptor[d].u_sram.read_data);
      end
      if (armed) begin
        same_enable: assert (gold.g_descriptor[d].u_sram.enable == gate.g_descriptor[d].u_sram.enable);
        if (gold.g_descriptor[d].u_sram.enable) begin
          same_write: assert (gold.g_descriptor[d].u_sram.write == gate.g_descriptor[d].u_sram.write);
          same_address: assert (gold.g_descriptor[d].u_sram.address == gate.g_descriptor[d].u_sram.address);
        end
        if (gold.g_descriptor[d].u_sram.enable & gold.g_descriptor[d].u_sram.write) begin
          same_write_data: assert (gold.g_descriptor[d].u_sram.write_data == gate.g_descriptor[d].u_sram.write_data);
        end
      end
    end
  end

  // invariants for the induction
`define SEGMENTER u_tx_segmenter
`define SAME_BUFFER(label, name) label: assert (gold.name == gate.name);

  // Blocks reach the buffer as beats 1, 2, 0 and 3, with the descriptor on
  // beat 3. The order continues across blocks.
  function automatic logic [1:0] beat_after(input logic [1:0] beat);
    case (beat)
      2'd1: beat_after = 2'd2;
      2'd2: beat_after = 2'd0;
      2'd0: beat_after = 2'd3;
      default: beat_after = 2'd1;
    endcase
  endfunction

  // beat number of the segmenter's next buffer write
  logic [1:0] next_beat;

  always_comb begin
    if (`SEGMENTER.p_valid & `SEGMENTER.p_last) begin
      next_beat = 2'd3;
    end else if (`SEGMENTER.bb_valid) begin
      next_beat = (`SEGMENTER.bb_beat == 2'd3) ? 2'd0 : (`SEGMENTER.bb_beat == 2'd0) ? 2'd1 : `SEGMENTER.bb_beat;
    end else begin
      next_beat = (`SEGMENTER.beat_index == 2'd3) ? 2'd0 : (`SEGMENTER.beat_index == 2'd0) ? 2'd1 : `SEGMENTER.beat_index;
    end
  end

  // write queue of the original buffer
  logic [2:0] queue_valid;
  logic [2:0] queue_tag;
  logic [1:0] queue_beat [3];
  logic [1:0] newest_beat;
  logic [2:0] queued;
  logic [2:0] tags;
  logic [2:0] credits_held;

  always_comb begin
    queue_valid = gold.queue_valid;
    queue_tag = gold.queue_tag;
    for (int q = 0; q < 3; q++) begin
      queue_beat[q] = gold.queue_row[q][1:0];
    end
    newest_beat = queue_valid[2] ? queue_beat[2] : queue_valid[1] ? queue_beat[1] : queue_beat[0];
    queued = 3'(queue_valid[0]) + 3'(queue_valid[1]) + 3'(queue_valid[2]);
    tags = 3'(queue_valid[0] & queue_tag[0]) + 3'(queue_valid[1] & queue_tag[1]) + 3'(queue_valid[2] & queue_tag[2]);
    credits_held = 3'(`SEGMENTER.credits) + 3'(`SEGMENTER.credit_return) + 3'(`SEGMENTER.txw_valid) + queued;
  end

  always_comb begin
    armed_after_start: assert (started | ~armed);
    if (started) begin
      segmenter_reset: assert (`SEGMENTER.unit_reset == unit_reset);
      gold_buffer_reset: assert (gold.unit_reset == unit_reset);
      gate_buffer_reset: assert (gate.unit_reset == unit_reset);
    end
  end

  // segmenter pipeline
  always_comb begin
    if (armed) begin
      if (`SEGMENTER.bb_valid) begin
        gearbox_beat: assert (`SEGMENTER.bb_beat == `SEGMENTER.beat_index - 2'd1);
        gearbox_last: assert (`SEGMENTER.bb_last == (`SEGMENTER.bb_beat == 2'd3));
      end
      if (`SEGMENTER.p_valid) begin
        partial_last: assert (`SEGMENTER.p_last == (`SEGMENTER.p_beat == 2'd3));
      end
      if (`SEGMENTER.p_valid & `SEGMENTER.p_last & `SEGMENTER.bb_valid) begin
        header_after_last: assert (`SEGMENTER.bb_beat == 2'd0);
      end
      if (`SEGMENTER.p_valid & `SEGMENTER.p_last & ~`SEGMENTER.bb_valid) begin
        start_after_last: assert (`SEGMENTER.beat_index == 2'd0);
      end
      descriptor_with_beat3: assert (`SEGMENTER.txdw_valid == (`SEGMENTER.txw_valid & (`SEGMENTER.txw_row[1:0] == 2'd3)));
      credit_flag: assert (`SEGMENTER.credit_ok == (`SEGMENTER.credits != '0));
      credits_kept: assert (credits_held == 3'd3);
      if (`SEGMENTER.txw_valid | queue_valid[0]) begin
        write_order: assert (next_beat == beat_after(`SEGMENTER.txw_row[1:0]));
      end
    end
  end

  // write queue and tag count of the original buffer
  always_comb begin
    if (armed) begin
      queue_packed: assert (queue_valid == 3'b000 || queue_valid == 3'b001 || queue_valid == 3'b011 || queue_valid == 3'b111);
      if (queue_valid[1]) begin
        queue_order_1: assert (queue_beat[1] == beat_after(queue_beat[0]));
      end
      if (queue_valid[2]) begin
        queue_order_2: assert (queue_beat[2] == beat_after(queue_beat[1]));
      end
      if (queue_valid[0] & `SEGMENTER.txw_valid) begin
        write_after_queue: assert (`SEGMENTER.txw_row[1:0] == beat_after(newest_beat));
      end
      if (queue_valid[0] & ~`SEGMENTER.txw_valid) begin
        queue_ends_with_write: assert (`SEGMENTER.txw_row[1:0] == newest_beat);
      end
      tags_counted: assert ({1'b0, gold.tags_queued} == tags);
      tags_below_two: assert (gold.tags_queued <= 2'd1);
    end
  end

  for (genvar q = 0; q < 3; q++) begin : g_queue_check
    always_comb begin
      if (armed & queue_valid[q]) begin
        tag_on_beat3: assert (queue_tag[q] == (queue_beat[q] == 2'd3));
      end
    end
  end

  // A descriptor must wait behind its tagged beat, or the tag count would
  // never matter.
  always_comb begin
    if (armed) begin
      tag_counted: cover (gold.tags_queued == 2'd1);
      descriptor_held: cover (gold.created_valid[0] & (gold.tags_queued == 2'd1));
      descriptor_written: cover (gold_txdw_done);
    end
  end

  // The two buffers hold the same state.
  always_comb begin
    if (armed) begin
      `SAME_BUFFER(buffer_read_now, read_now)
      `SAME_BUFFER(buffer_read_row, read_row)
      `SAME_BUFFER(buffer_read_out_select, read_out_select)
      `SAME_BUFFER(buffer_read_out_valid, read_out_valid)
      `SAME_BUFFER(buffer_queue_valid, queue_valid)
      `SAME_BUFFER(buffer_queue_bank, queue_bank)
      `SAME_BUFFER(buffer_queue_row, queue_row)
      `SAME_BUFFER(buffer_queue_data, queue_data)
      `SAME_BUFFER(buffer_queue_tag, queue_tag)
      `SAME_BUFFER(buffer_txr_data, txr_data)
      `SAME_BUFFER(buffer_txr_data_valid, txr_data_valid)
      `SAME_BUFFER(buffer_created_valid, created_valid)
      `SAME_BUFFER(buffer_created_slot, created_slot)
      `SAME_BUFFER(buffer_created_data, created_data)
      `SAME_BUFFER(buffer_tags_queued, tags_queued)
      `SAME_BUFFER(buffer_timer_select, timer_select)
      `SAME_BUFFER(buffer_timer_pending, timer_pending)
      `SAME_BUFFER(buffer_txtr_data_valid, txtr_data_valid)
      `SAME_BUFFER(buffer_txtr_data, txtr_data)
    end
  end

endmodule
