// Miter of mutant 92: slot arbiter with transmit buffer, original against mutated

// One side: the arbiter, the transmit buffer behind it and the control builder's beat select.
// The builder is reduced to its beat select because ctl_beat_sel drives nothing
// else in it, and its held block is a free input shared by both sides.
module arbiter_side #(
  parameter bit MUTATED = 1'b0
) (
  input  logic          clk,
  input  logic          core_reset,
  input  logic          rst_n,
  input  logic [15:0]   cfg_ack_interval,
  input  logic          fade_active,
  input  logic          restart_pending,
  input  logic          restart_heard,
  input  logic          pick_valid,
  input  logic          pick_reissue,
  input  logic [8:0]    pick_slot,
  input  logic [15:0]   tx_time,
  input  logic          ctl_nack,
  input  logic          ctl_current,
  input  logic          ctl_ready,
  input  logic [1023:0] held_block,
  input  logic          line_tx_ready,
  input  logic          txw_valid,
  input  logic [3:0]    txw_bank,
  input  logic [7:0]    txw_row,
  input  logic [255:0]  txw_data,
  input  logic          txdw_valid,
  input  logic [8:0]    txdw_slot,
  input  logic [31:0]   txdw_data,
  input  logic          txtr_valid,
  input  logic [8:0]    txtr_slot,
  output logic          fade,
  output logic          fade_end,
  output logic          pick_take,
  output logic          ctl_hold,
  output logic          ctl_sent,
  output logic [255:0]  line_tx_data,
  output logic          line_tx_last,
  output logic          line_tx_valid,
  output logic          ev_block_new_sent,
  output logic          ev_block_reissued,
  output logic          ev_control_sent,
  output logic          txw_credit,
  output logic          txdw_done,
  output logic          txtr_ready,
  output logic          txtr_data_valid,
  output logic [31:0]   txtr_data
);

  // functional mode
  logic test_mode;
  logic scan_en;

  assign test_mode = 1'b0;
  assign scan_en = 1'b0;

  // nets between the units, named as in the top
  logic [1:0]   ctl_beat_sel;
  logic [255:0] ctl_beat_data;
  logic         txr_valid;
  logic [8:0]   txr_slot;
  logic [1:0]   txr_beat;
  logic         txr_data_valid;
  logic [255:0] txr_data;
  logic         txaw_valid;
  logic [8:0]   txaw_slot;
  logic [31:0]  txaw_data;

  // control builder beat select
  assign ctl_beat_data = held_block[256 * ctl_beat_sel +: 256];

  if (MUTATED) begin : g_arbiter
    arq_slot_arbiter_mutant u_slot_arbiter (.*);
  end else begin : g_arbiter
    arq_slot_arbiter u_slot_arbiter (.*);
  end

  arq_tx_buffer u_tx_buffer (.*);

endmodule

module arbiter_miter (
  input  logic          clk,
  input  logic          rst_n,
  input  logic [15:0]   cfg_ack_interval,
  input  logic          fade_active,
  input  logic          restart_pending,
  input  logic          restart_heard,
  input  logic          pick_valid,
  input  logic          pick_reissue,
  input  logic [8:0]    pick_slot,
  input  logic [15:0]   tx_time,
  input  logic          ctl_nack,
  input  logic          ctl_current,
  input  logic          ctl_ready,
  input  logic [1023:0] held_block,
  input  logic          line_tx_ready,
  input  logic          txw_valid,
  input  logic [3:0]    txw_bank,
  input  logic [7:0]    txw_row,
  input  logic [255:0]  txw_data,
  input  logic          txdw_valid,
  input  logic [8:0]    txdw_slot,
  input  logic [31:0]   txdw_data,
  input  logic          txtr_valid,
  input  logic [8:0]    txtr_slot
);

  // core reset as the top derives it
  logic core_reset_n;
  logic core_reset;

  arq_reset_sync u_core_reset_sync (
    .clk(clk),
    .reset_n_in(rst_n),
    .test_mode(1'b0),
    .reset_n_out(core_reset_n)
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

  // both sides
  logic          gold_fade,              gate_fade;
  logic          gold_fade_end,          gate_fade_end;
  logic          gold_pick_take,         gate_pick_take;
  logic          gold_ctl_hold,          gate_ctl_hold;
  logic          gold_ctl_sent,          gate_ctl_sent;
  logic [255:0]  gold_line_tx_data,      gate_line_tx_data;
  logic          gold_line_tx_last,      gate_line_tx_last;
  logic          gold_line_tx_valid,     gate_line_tx_valid;
  logic          gold_ev_block_new_sent, gate_ev_block_new_sent;
  logic          gold_ev_block_reissued, gate_ev_block_reissued;
  logic          gold_ev_control_sent,   gate_ev_control_sent;
  logic          gold_txw_credit,        gate_txw_credit;
  logic          gold_txdw_done,         gate_txdw_done;
  logic          gold_txtr_ready,        gate_txtr_ready;
  logic          gold_txtr_data_valid,   gate_txtr_data_valid;
  logic [31:0]   gold_txtr_data,         gate_txtr_data;

  arbiter_side #(.MUTATED(1'b0)) gold (
    .*,
    .fade(gold_fade),
    .fade_end(gold_fade_end),
    .pick_take(gold_pick_take),
    .ctl_hold(gold_ctl_hold),
    .ctl_sent(gold_ctl_sent),
    .line_tx_data(gold_line_tx_data),
    .line_tx_last(gold_line_tx_last),
    .line_tx_valid(gold_line_tx_valid),
    .ev_block_new_sent(gold_ev_block_new_sent),
    .ev_block_reissued(gold_ev_block_reissued),
    .ev_control_sent(gold_ev_control_sent),
    .txw_credit(gold_txw_credit),
    .txdw_done(gold_txdw_done),
    .txtr_ready(gold_txtr_ready),
    .txtr_data_valid(gold_txtr_data_valid),
    .txtr_data(gold_txtr_data)
  );

  arbiter_side #(.MUTATED(1'b1)) gate (
    .*,
    .fade(gate_fade),
    .fade_end(gate_fade_end),
    .pick_take(gate_pick_take),
    .ctl_hold(gate_ctl_hold),
    .ctl_sent(gate_ctl_sent),
    .line_tx_data(gate_line_tx_data),
    .line_tx_last(gate_line_tx_last),
    .line_tx_valid(gate_line_tx_valid),
    .ev_block_new_sent(gate_ev_block_new_sent),
    .ev_block_reissued(gate_ev_block_reissued),
    .ev_control_sent(gate_ev_control_sent),
    .txw_credit(gate_txw_credit),
    .txdw_done(gate_txdw_done),
    .txtr_ready(gate_txtr_ready),
    .txtr_data_valid(gate_txtr_data_valid),
    .txtr_data(gate_txtr_data)
  );

  // outputs
  always_comb begin
    if (armed) begin
      output_fade: assert (gold_fade == gate_fade);
      output_fade_end: assert (gold_fade_end == gate_fade_end);
      output_pick_take: assert (gold_pick_take == gate_pick_take);
      output_ctl_hold: assert (gold_ctl_hold == gate_ctl_hold);
      output_ctl_sent: assert (gold_ctl_sent == gate_ctl_sent);
      output_line_tx_data: assert (gold_line_tx_data == gate_line_tx_data);
      output_line_tx_last: assert (gold_line_tx_last == gate_line_tx_last);
      output_line_tx_valid: assert (gold_line_tx_valid == gate_line_tx_valid);
      output_ev_block_new_sent: assert (gold_ev_block_new_sent == gate_ev_block_new_sent);
      output_ev_block_reissued: assert (gold_ev_block_reissued == gate_ev_block_reissued);
      output_ev_control_sent: assert (gold_ev_control_sent == gate_ev_control_sent);
      output_txw_credit: assert (gold_txw_credit == gate_txw_credit);
      output_txdw_done: assert (gold_txdw_done == gate_txdw_done);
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
      read <= gold.u_tx_buffer.g_bank[m].u_sram.enable;
    end

    always_comb begin
      if (started & gold.u_tx_buffer.read_out_select[m]) begin
        read_before_select: assert (read);
      end
      if (read) begin
        assume (gold.u_tx_buffer.g_bank[m].u_sram.read_data == gate.u_tx_buffer.g_bank[m].u_sram.read_data);
      end
      if (armed) begin
        same_enable: assert (gold.u_tx_buffer.g_bank[m].u_sram.enable == gate.u_tx_buffer.g_bank[m].u_sram.enable);
        if (gold.u_tx_buffer.g_bank[m].u_sram.enable) begin
          same_write: assert (gold.u_tx_buffer.g_bank[m].u_sram.write == gate.u_tx_buffer.g_bank[m].u_sram.write);
          same_address: assert (gold.u_tx_buffer.g_bank[m].u_sram.address == gate.u_tx_buffer.g_bank[m].u_sram.address);
        end
        if (gold.u_tx_buffer.g_bank[m].u_sram.enable & gold.u_tx_buffer.g_bank[m].u_sram.write) begin
          same_write_data: assert (gold.u_tx_buffer.g_bank[m].u_sram.write_data == gate.u_tx_buffer.g_bank[m].u_sram.write_data);
        end
      end
    end
  end

  for (genvar d = 0; d < 2; d++) begin : g_descriptor_cut
    logic read;

    always_ff @(posedge clk) begin
      read <= gold.u_tx_buffer.g_descriptor[d].u_sram.enable;
    end

    always_comb begin
      if (started & gold.u_tx_buffer.timer_select[d]) begin
        read_before_select: assert (read);
      end
      if (read) begin
        assume (gold.u_tx_buffer.g_descriptor[d].u_sram.read_data == gate.u_tx_buffer.g_descriptor[d].u_sram.read_data);
      end
      if (armed) begin
        same_enable: assert (gold.u_tx_buffer.g_descriptor[d].u_sram.enable == gate.u_tx_buffer.g_descriptor[d].u_sram.enable);
        if (gold.u_tx_buffer.g_descriptor[d].u_sram.enable) begin
          same_write: assert (gold.u_tx_buffer.g_descriptor[d].u_sram.write == gate.u_tx_buffer.g_descriptor[d].u_sram.write);
          same_address: assert (gold.u_tx_buffer.g_descriptor[d].u_sram.address == gate.u_tx_buffer.g_descriptor[d].u_sram.address);
        end
        if (gold.u_tx_buffer.g_descriptor[d].u_sram.enable & gold.u_tx_buffer.g_descriptor[d].u_sram.write) begin
          same_write_data: assert (gold.u_tx_buffer.g_descriptor[d].u_sram.write_data == gate.u_tx_buffer.g_descriptor[d].u_sram.write_data);
        end
      end
    end
  end

  // invariants for the induction
`define GOLD_ARBITER gold.g_arbiter.u_slot_arbiter
`define GATE_ARBITER gate.g_arbiter.u_slot_arbiter
`define SAME_ARBITER(label, name) label: assert (`GOLD_ARBITER.name == `GATE_ARBITER.name);
`define SAME_BUFFER(label, name) label: assert (gold.u_tx_buffer.name == gate.u_tx_buffer.name);

  // Each unit's reset register copies the same core_reset.
  always_comb begin
    armed_after_start: assert (started | ~armed);
    if (started) begin
      gold_arbiter_reset: assert (`GOLD_ARBITER.unit_reset == unit_reset);
      gate_arbiter_reset: assert (`GATE_ARBITER.unit_reset == unit_reset);
      gold_buffer_reset: assert (gold.u_tx_buffer.unit_reset == unit_reset);
      gate_buffer_reset: assert (gate.u_tx_buffer.unit_reset == unit_reset);
      `SAME_ARBITER(arbiter_port_reset_stage1, u_port_reset.stage1)
      `SAME_ARBITER(arbiter_port_reset_stage2, u_port_reset.stage2)
    end
  end

  // Each beat that the buffer returns follows the token that the arbiter
  // queued for it, since every slot of the 512-block window maps to a bank.
  always_comb begin
    if (armed) begin
      read_follows_token: assert (|gold.u_tx_buffer.read_now == (`GOLD_ARBITER.token_valid[0] & ~`GOLD_ARBITER.token_control[0]));
      read_out_follows_token: assert (gold.u_tx_buffer.read_out_valid == (`GOLD_ARBITER.token_valid[1] & ~`GOLD_ARBITER.token_control[1]));
      beat_follows_token: assert (gold.u_tx_buffer.txr_data_valid == (`GOLD_ARBITER.token_valid[2] & ~`GOLD_ARBITER.token_control[2]));
    end
  end

  // The two sides hold the same state, except the beat number of an idle
  // issue or token stage and the row of a read that was not requested.
  always_comb begin
    if (armed) begin
      `SAME_ARBITER(arbiter_fade, fade)
      `SAME_ARBITER(arbiter_fade_end, fade_end)
      `SAME_ARBITER(arbiter_slot_phase, slot_phase)
      `SAME_ARBITER(arbiter_slots_since_control, slots_since_control)
      `SAME_ARBITER(arbiter_interval_due, interval_due)
      `SAME_ARBITER(arbiter_control_due, control_due)
      `SAME_ARBITER(arbiter_first_control, first_control)
      `SAME_ARBITER(arbiter_fade_control, fade_control)
      `SAME_ARBITER(arbiter_restart_seen, restart_seen)
      `SAME_ARBITER(arbiter_hold, hold)
      `SAME_ARBITER(arbiter_control_busy, control_busy)
      `SAME_ARBITER(arbiter_ctl_sent, ctl_sent)
      `SAME_ARBITER(arbiter_ev_control_sent, ev_control_sent)
      `SAME_ARBITER(arbiter_ev_block_new_sent, ev_block_new_sent)
      `SAME_ARBITER(arbiter_ev_block_reissued, ev_block_reissued)
      `SAME_ARBITER(arbiter_issue_active, issue_active)
      `SAME_ARBITER(arbiter_issue_control, issue_control)
      `SAME_ARBITER(arbiter_issue_reissue, issue_reissue)
      `SAME_ARBITER(arbiter_issue_slot, issue_slot)
      `SAME_ARBITER(arbiter_token_valid, token_valid)
      `SAME_ARBITER(arbiter_token_control, token_control)
      `SAME_ARBITER(arbiter_token_reissue, token_reissue)
      `SAME_ARBITER(arbiter_token_slot_0, token_slot[0])
      `SAME_ARBITER(arbiter_token_slot_1, token_slot[1])
      `SAME_ARBITER(arbiter_token_slot_2, token_slot[2])
      `SAME_ARBITER(arbiter_txaw_valid, txaw_valid)
      `SAME_ARBITER(arbiter_txaw_slot, txaw_slot)
      `SAME_ARBITER(arbiter_txaw_data, txaw_data)
      `SAME_ARBITER(arbiter_write_pointer, write_pointer)
      `SAME_ARBITER(arbiter_read_pointer, read_pointer)
      `SAME_ARBITER(arbiter_count, count)
      `SAME_ARBITER(arbiter_reserved, reserved)
      `SAME_ARBITER(arbiter_output_valid, output_valid)
      `SAME_ARBITER(arbiter_line_tx_last, line_tx_last)
      `SAME_ARBITER(arbiter_line_tx_data, line_tx_data)
      `SAME_ARBITER(arbiter_skid_valid, skid_valid)
      `SAME_ARBITER(arbiter_skid_entry, skid_entry)
      if (`GOLD_ARBITER.issue_active) begin
        `SAME_ARBITER(arbiter_issue_beat, issue_beat)
      end
      if (`GOLD_ARBITER.token_valid[0]) begin
        `SAME_ARBITER(arbiter_token_beat_0, token_beat[0])
      end
      if (`GOLD_ARBITER.token_valid[1]) begin
        `SAME_ARBITER(arbiter_token_beat_1, token_beat[1])
      end
      if (`GOLD_ARBITER.token_valid[2]) begin
        `SAME_ARBITER(arbiter_token_beat_2, token_beat[2])
      end

      `SAME_BUFFER(buffer_read_now, read_now)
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
      if (|gold.u_tx_buffer.read_now) begin
        `SAME_BUFFER(buffer_read_row, read_row)
      end
    end
  end

  for (genvar k = 0; k < 8; k++) begin : g_entry_check
    always_comb begin
      if (armed) begin
        arbiter_entry: assert (`GOLD_ARBITER.g_entry[k].entry == `GATE_ARBITER.g_entry[k].entry);
      end
    end
  end

  // The mutated beat number reaches both ports of the arbiter (issue_beat
  // drives txr_beat directly), so a miter of the arbiter alone would fail.
  always_comb begin
    if (armed) begin
      issue_beat_differs: cover (`GOLD_ARBITER.issue_beat != `GATE_ARBITER.issue_beat);
      select_differs: cover (gold.ctl_beat_sel != gate.ctl_beat_sel);
      block_sent: cover (gold_line_tx_valid & gold_line_tx_last & line_tx_ready);
    end
  end

endmodule
