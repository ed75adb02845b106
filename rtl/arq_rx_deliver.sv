// Deliver unit: in-order reads from the reassembly buffer and the host receive stream.
// Descriptors are fetched ahead of the delivery pointer up to ack, and only the beats that hold payload
// are read. Each beat is rotated by (4 + 8*b) mod 32 bytes, b being the block's index in its frame, and
// merged with the bytes held from the previous beat into 256-bit host beats. After a resync a frame
// already begun is closed with an aborted beat, and blocks are freed unread until a start of frame.
module arq_rx_deliver #(
  parameter int WINDOW_BLOCKS = 512,
  localparam int SLOT_W = $clog2(WINDOW_BLOCKS),
  localparam int BANKS = WINDOW_BLOCKS / 64,
  localparam int BANK_W = $clog2(BANKS)
) (
  input  logic              clk,
  input  logic              core_reset,
  input  logic              port_reset,
  input  logic              port_powered,
  input  logic              scan_en,

  input  logic              rx_resync_armed,
  input  logic              rx_resync_good,
  input  logic [15:0]       rx_resync_base,
  input  logic [15:0]       rx_ack_seq,
  output logic              rx_free,

  output logic              rxr_valid,
  output logic [BANK_W-1:0] rxr_bank,
  output logic [7:0]        rxr_row,
  input  logic              rxr_ready,
  input  logic              rxr_data_valid,
  input  logic [255:0]      rxr_data,

  output logic              rxdr_valid,
  output logic [SLOT_W-1:0] rxdr_slot,
  input  logic              rxdr_ready,
  input  logic              rxdr_data_valid,
  input  logic [31:0]       rxdr_data,

  output logic [255:0]      host_rx_tdata,
  output logic [31:0]       host_rx_tkeep,
  output logic              host_rx_tlast,
  output logic              host_rx_tuser,
  output logic              host_rx_tvalid,
  input  logic              host_rx_tready,

  output logic              ev_frame_delivered,
  output logic              ev_frame_aborted
);

  // local copy of the core reset, one register per unit
  logic unit_reset;

  always_ff @(posedge clk) begin
    unit_reset <= core_reset;
  end

  // Resync register. The window tracker arms the resync and the checker's
  // verdict confirms it, and every receive unit registers the pair itself so
  // that they all act in the same cycle.
  logic        rx_resync;
  logic [15:0] rx_resync_seq;

  always_ff @(posedge clk) begin
    if (unit_reset) begin
      rx_resync <= 1'b0;
      rx_resync_seq <= '0;
    end else begin
      rx_resync <= rx_resync_armed & rx_resync_good;
      rx_resync_seq <= rx_resync_base;
    end
  end

  import arq_pkg::*;

  localparam logic [SLOT_W-1:0] LAST_SLOT = SLOT_W'(WINDOW_BLOCKS - 1);
  localparam logic [BANK_W-1:0] LAST_BANK = BANK_W'(BANKS - 1);
  localparam int FIFO_DEPTH = 2;

  // freed position, kept in step with the tracker's delivery pointer
  logic              free_go;
  logic [SLOT_W-1:0] free_slot;
  logic [BANK_W-1:0] free_bank;
  logic [5:0]        free_group;

  assign free_go = rx_free & ~rx_resync;

  always_ff @(posedge clk) begin
    if (unit_reset) begin
      free_slot <= '0;
      free_bank <= '0;
      free_group <= '0;
    end else if (free_go) begin
      free_slot <= (free_slot == LAST_SLOT) ? '0 : free_slot + 1'b1;
      if (free_bank == LAST_BANK) begin
        free_bank <= '0;
        free_group <= free_group + 6'd1;
      end else begin
        free_bank <= free_bank + 1'b1;
      end
    end
  end

  // descriptor fetch up to ack
  logic [15:0]       fetch_seq;
  logic [SLOT_W-1:0] fetch_slot;
  logic [BANK_W-1:0] fetch_bank;
  logic [5:0]        fetch_group;
  logic [1:0]        desc_held;
  logic              desc_go;
  logic              plan_pop;

  assign rxdr_valid = (fetch_seq != rx_ack_seq) && (desc_held != 2'd2) && !rx_resync;
  assign rxdr_slot = fetch_slot;
  assign desc_go = rxdr_valid & rxdr_ready;

  always_ff @(posedge clk) begin
    if (unit_reset) begin
      fetch_seq <= '0;
      fetch_slot <= '0;
      fetch_bank <= '0;
      fetch_group <= '0;
    end else if (rx_resync) begin
      fetch_seq <= rx_resync_seq;
      fetch_slot <= free_slot;
      fetch_bank <= free_bank;
      fetch_group <= free_group;
    end else if (desc_go) begin
      fetch_seq <= fetch_seq + 16'd1;
      fetch_slot <= (fetch_slot == LAST_SLOT) ? '0 : fetch_slot + 1'b1;
      if (fetch_bank == LAST_BANK) begin
        fetch_bank <= '0;
        fetch_group <= fetch_group + 6'd1;
      end else begin
        fetch_bank <= fetch_bank + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (unit_reset || rx_resync) begin
      desc_held <= '0;
    end else begin
      desc_held <= desc_held + 2'(desc_go) - 2'(plan_pop);
    end
  end

  // descriptor returns, two cycles after acceptance
  logic              desc_live1;
  logic [BANK_W-1:0] desc_bank1;
  logic [5:0]        desc_group1;
  logic              desc_live2;
  logic [BANK_W-1:0] desc_bank2;
  logic [5:0]        desc_group2;
  logic              plan_push;

  always_ff @(posedge clk) begin
    if (unit_reset || rx_resync) begin
      desc_live1 <= 1'b0;
      desc_bank1 <= '0;
      desc_group1 <= '0;
      desc_live2 <= 1'b0;
      desc_bank2 <= '0;
      desc_group2 <= '0;
    end else begin
      desc_live1 <= desc_go;
      desc_bank1 <= fetch_bank;
      desc_group1 <= fetch_group;
      desc_live2 <= desc_live1;
      desc_bank2 <= desc_bank1;
      desc_group2 <= desc_group1;
    end
  end

  assign plan_push = rxdr_data_valid & desc_live2;

  // plan of two blocks
  logic [1:0]             plan_sof;
  logic [1:0]             plan_eof;
  logic [1:0][6:0]        plan_bytes;
  logic [1:0][BANK_W-1:0] plan_bank;
  logic [1:0][5:0]        plan_group;
  logic                   plan_write;
  logic                   plan_read;
  logic [1:0]             plan_count;

  always_ff @(posedge clk) begin
    if (unit_reset || rx_resync) begin
      plan_sof <= '0;
      plan_eof <= '0;
      plan_bytes <= '0;
      plan_bank <= '0;
      plan_group <= '0;
      plan_write <= 1'b0;
      plan_read <= 1'b0;
      plan_count <= '0;
    end else begin
      if (plan_push) begin
        plan_sof[plan_write] <= rxdr_data[HDR_SOF];
        plan_eof[plan_write] <= rxdr_data[HDR_EOF];
        plan_bytes[plan_write] <= rxdr_data[HDR_BYTES_MSB:HDR_BYTES_LSB];
        plan_bank[plan_write] <= desc_bank2;
        plan_group[plan_write] <= desc_group2;
        plan_write <= ~plan_write;
      end
      if (plan_pop) begin
        plan_read <= ~plan_read;
      end
      plan_count <= plan_count + 2'(plan_push) - 2'(plan_pop);
    end
  end

  // beat reads of the head block
  logic       head_valid;
  logic       head_sof;
  logic       head_eof;
  logic [6:0] head_bytes;
  logic [1:0] head_last_beat;
  logic       hunting;
  logic       skip;
  logic [1:0] read_beat;
  logic       last_read;
  logic [1:0] frame_block;
  logic [1:0] block_index;
  logic [7:0] bytes_left;
  logic [5:0] read_bytes;
  logic [1:0] data_held;
  logic       read_go;
  logic       take_beat;

  assign head_valid = plan_count != 2'd0;
  assign head_sof = plan_sof[plan_read];
  assign head_eof = plan_eof[plan_read];
  assign head_bytes = plan_bytes[plan_read];
  assign head_last_beat = 2'((head_bytes + 7'd3) >> 5);
  assign skip = hunting & ~head_sof;
  assign last_read = read_beat == head_last_beat;
  assign block_index = head_sof ? 2'd0 : frame_block;

  // payload bytes in this beat, after the header in beat 0
  assign bytes_left = {1'b0, head_bytes} + 8'd4 - {1'b0, read_beat, 5'd0};
  assign read_bytes = ((bytes_left >= 8'd32) ? 6'd32 : 6'(bytes_left)) - ((read_beat == 2'd0) ? 6'd4 : 6'd0);

  // a beat taken this cycle frees its place at once
  assign rxr_valid = head_valid && !skip && ((data_held != 2'(FIFO_DEPTH)) || take_beat) && !rx_resync;
  assign rxr_bank = plan_bank[plan_read];
  assign rxr_row = {plan_group[plan_read], read_beat};
  assign read_go = rxr_valid & rxr_ready;
  assign plan_pop = !rx_resync && head_valid && (skip || (read_go && last_read));

  always_ff @(posedge clk) begin
    if (unit_reset) begin
      read_beat <= '0;
      frame_block <= '0;
      hunting <= 1'b1;
      rx_free <= 1'b0;
    end else if (rx_resync) begin
      read_beat <= '0;
      frame_block <= '0;
      hunting <= 1'b1;
      rx_free <= 1'b0;
    end else begin
      rx_free <= plan_pop;
      if (head_valid && head_sof) begin
        hunting <= 1'b0;
      end
      if (read_go) begin
        read_beat <= last_read ? 2'd0 : read_beat + 2'd1;
        if (last_read) begin
          frame_block <= block_index + 2'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (unit_reset || rx_resync) begin
      data_held <= '0;
    end else begin
      data_held <= data_held + 2'(read_go) - 2'(take_beat);
    end
  end

  // beat tags, aligned with the read data
  logic       tag_live1;
  logic [1:0] tag_rotation1;
  logic [5:0] tag_bytes1;
  logic       tag_end1;
  logic       tag_live2;
  logic [1:0] tag_rotation2;
  logic [5:0] tag_bytes2;
  logic       tag_end2;
  logic       return_valid;

  always_ff @(posedge clk) begin
    if (unit_reset || rx_resync) begin
      tag_live1 <= 1'b0;
      tag_rotation1 <= '0;
      tag_bytes1 <= '0;
      tag_end1 <= 1'b0;
      tag_live2 <= 1'b0;
      tag_rotation2 <= '0;
      tag_bytes2 <= '0;
      tag_end2 <= 1'b0;
    end else begin
      tag_live1 <= read_go;
      tag_rotation1 <= block_index;
      tag_bytes1 <= read_bytes;
      tag_end1 <= head_eof & last_read;
      tag_live2 <= tag_live1;
      tag_rotation2 <= tag_rotation1;
      tag_bytes2 <= tag_bytes1;
      tag_end2 <= tag_end1;
    end
  end

  assign return_valid = rxr_data_valid & tag_live2;

  // return FIFO, bypassed when empty
  logic [FIFO_DEPTH-1:0][255:0] fifo_data;
  logic [FIFO_DEPTH-1:0][1:0]   fifo_rotation;
  logic [FIFO_DEPTH-1:0][5:0]   fifo_bytes;
  logic [FIFO_DEPTH-1:0]        fifo_end;
  logic         fifo_write;
  logic         fifo_read;
  logic [1:0]   fifo_count;
  logic         fifo_empty;
  logic         fifo_push;
  logic         fifo_pop;

  assign fifo_empty = fifo_count == 2'd0;
  assign fifo_push = return_valid & ~(take_beat & fifo_empty);
  assign fifo_pop = take_beat & ~fifo_empty;

  always_ff @(posedge clk) begin
    if (unit_reset || rx_resync) begin
      fifo_write <= 1'b0;
      fifo_read <= 1'b0;
      fifo_count <= '0;
    end else begin
      if (fifo_push) begin
        fifo_write <= ~fifo_write;
      end
      if (fifo_pop) begin
        fifo_read <= ~fifo_read;
      end
      fifo_count <= fifo_count + 2'(fifo_push) - 2'(fifo_pop);
    end
  end

  for (genvar i = 0; i < FIFO_DEPTH; i++) begin : g_fifo
    logic         entry_clk;
    logic [255:0] entry_data;
    logic [1:0]   entry_rotation;
    logic [5:0]   entry_bytes;
    logic         entry_end;

    arq_clock_gate u_gate (
      .clk(clk),
      .enable((fifo_push && fifo_write == 1'(i)) || unit_reset),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (unit_reset) begin
        entry_data <= '0;
        entry_rotation <= '0;
        entry_bytes <= '0;
        entry_end <= 1'b0;
      end else begin
        entry_data <= rxr_data;
        entry_rotation <= tag_rotation2;
        entry_bytes <= tag_bytes2;
        entry_end <= tag_end2;
      end
    end

    assign fifo_data[i] = entry_data;
    assign fifo_rotation[i] = entry_rotation;
    assign fifo_bytes[i] = entry_bytes;
    assign fifo_end[i] = entry_end;
  end

  // realigner input
  logic         beat_valid;
  logic [255:0] beat_data;
  logic [1:0]   beat_rotation;
  logic [5:0]   beat_bytes;
  logic         beat_end;

  assign beat_valid = return_valid | ~fifo_empty;
  assign beat_data = fifo_empty ? rxr_data : fifo_data[fifo_read];
  assign beat_rotation = fifo_empty ? tag_rotation2 : fifo_rotation[fifo_read];
  assign beat_bytes = fifo_empty ? tag_bytes2 : fifo_bytes[fifo_read];
  assign beat_end = fifo_empty ? tag_end2 : fifo_end[fifo_read];

  // fixed 32-bit offset, then rotation at 64-bit grain
  logic [255:0] shifted;
  logic [255:0] rotated;

  assign shifted = {beat_data[31:0], beat_data[255:32]};

  always_comb begin
    case (beat_rotation)
      2'd0: rotated = shifted;
      2'd1: rotated = {shifted[63:0], shifted[255:64]};
      2'd2: rotated = {shifted[127:0], shifted[255:128]};
      default: rotated = {shifted[191:0], shifted[255:192]};
    endcase
  end

  // merge with the held bytes
  logic [255:0] held;
  logic [4:0]   fill;
  logic         flush_pending;
  logic         abort_pending;
  logic         frame_open;
  logic [5:0]   total;
  logic [255:0] merged;
  logic         emit;
  logic         spill;
  logic         skid_valid;

  assign total = {1'b0, fill} + beat_bytes;
  assign emit = (total >= 6'd32) | beat_end;
  assign spill = total > 6'd32;

  always_comb begin
    for (int k = 0; k < 32; k++) begin
      merged[k*8 +: 8] = (5'(k) < fill) ? held[k*8 +: 8] : rotated[k*8 +: 8];
    end
  end

  // the first beat of the next frame is taken during a flush when it does not emit yet
  logic quiet_start;

  assign quiet_start = (beat_bytes < 6'd32) & ~beat_end;
  assign take_beat = beat_valid & ~skid_valid & ~abort_pending & ~rx_resync
                     & (~flush_pending | quiet_start);

  // bytes from 0 up to, not including, the count
  function automatic logic [31:0] keep_below(input logic [5:0] count);
    logic [31:0] keep;
    for (int k = 0; k < 32; k++) begin
      keep[k] = 6'(k) < count;
    end
    return keep;
  endfunction

  // beat towards the output register
  logic         push_valid;
  logic [255:0] push_data;
  logic [31:0]  push_keep;
  logic         push_last;
  logic         push_user;

  always_comb begin
    push_valid = 1'b0;
    push_data = merged;
    push_keep = '1;
    push_last = 1'b0;
    push_user = 1'b0;
    if (!skid_valid && !rx_resync) begin
      if (abort_pending) begin
        push_valid = 1'b1;
        push_data = '0;
        push_keep = '0;
        push_last = 1'b1;
        push_user = 1'b1;
      end else if (flush_pending) begin
        push_valid = 1'b1;
        push_data = held;
        push_keep = keep_below({1'b0, fill});
        push_last = 1'b1;
      end else if (take_beat && emit) begin
        push_valid = 1'b1;
        if (beat_end && !spill) begin
          push_keep = keep_below(total);
          push_last = 1'b1;
        end
      end
    end
  end

  // held bytes, loaded by a gated clock
  logic held_load;
  logic held_clk;
  logic [255:0] held_next;

  assign held_load = ~rx_resync & ~abort_pending & take_beat & (flush_pending | ~emit | spill);
  assign held_next = (flush_pending | spill) ? rotated : merged;

  arq_clock_gate u_held_gate (
    .clk(clk),
    .enable(held_load | unit_reset),
    .test_enable(scan_en),
    .gated_clk(held_clk)
  );

  always_ff @(posedge held_clk) begin
    if (unit_reset) begin
      held <= '0;
    end else begin
      held <= held_next;
    end
  end

  always_ff @(posedge clk) begin
    if (unit_reset) begin
      fill <= '0;
      flush_pending <= 1'b0;
      abort_pending <= 1'b0;
      frame_open <= 1'b0;
    end else if (rx_resync) begin
      fill <= '0;
      flush_pending <= 1'b0;
      abort_pending <= abort_pending | frame_open;
    end else begin
      if (push_valid) begin
        frame_open <= ~push_last;
      end
      if (abort_pending) begin
        if (!skid_valid) begin
          abort_pending <= 1'b0;
        end
      end else if (flush_pending) begin
        if (!skid_valid) begin
          flush_pending <= 1'b0;
          if (take_beat) begin
            fill <= 5'(beat_bytes);
          end else begin
            fill <= '0;
          end
        end
      end else if (take_beat) begin
        if (!emit) begin
          fill <= 5'(total);
        end else if (spill) begin
          fill <= 5'(total - 6'd32);
          flush_pending <= beat_end;
        end else begin
          fill <= '0;
        end
      end
    end
  end

  // output register with a skid register behind it
  logic         out_valid;
  logic         out_load;
  logic         out_clk;
  logic         skid_load;
  logic         skid_clk;
  logic [255:0] skid_data;
  logic [31:0]  skid_keep;
  logic         skid_last;
  logic         skid_user;

  // host_rx_tready is the load enable itself, so the skid register catches the beat pushed meanwhile
  assign out_load = host_rx_tready | ~out_valid;
  assign skid_load = ~out_load & push_valid;

  always_ff @(posedge clk) begin
    if (unit_reset) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (out_load) begin
      out_valid <= skid_valid | push_valid;
      skid_valid <= 1'b0;
    end else if (push_valid) begin
      skid_valid <= 1'b1;
    end
  end

  arq_clock_gate u_out_gate (
    .clk(clk),
    .enable(out_load | unit_reset),
    .test_enable(scan_en),
    .gated_clk(out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (unit_reset) begin
      host_rx_tdata <= '0;
      host_rx_tkeep <= '0;
      host_rx_tlast <= 1'b0;
      host_rx_tuser <= 1'b0;
    end else begin
      host_rx_tdata <= skid_valid ? skid_data : push_data;
      host_rx_tkeep <= skid_valid ? skid_keep : push_keep;
      host_rx_tlast <= skid_valid ? skid_last : push_last;
      host_rx_tuser <= skid_valid ? skid_user : push_user;
    end
  end

  arq_clock_gate u_skid_gate (
    .clk(clk),
    .enable(skid_load | unit_reset),
    .test_enable(scan_en),
    .gated_clk(skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    if (unit_reset) begin
      skid_data <= '0;
      skid_keep <= '0;
      skid_last <= 1'b0;
      skid_user <= 1'b0;
    end else begin
      skid_data <= push_data;
      skid_keep <= push_keep;
      skid_last <= push_last;
      skid_user <= push_user;
    end
  end

  // The port reset reaches the handshake through a register, so that it
  // changes only at a clk edge and the host and we agree on the last beat.
  // Only the power-on gate, cleared while both resets are low, acts at once.
  logic port_open;

  always_ff @(posedge clk) begin
    port_open <= ~port_reset;
  end

  assign host_rx_tvalid = out_valid & port_open & port_powered;

  // frame events at the host handshake
  always_ff @(posedge clk) begin
    if (unit_reset) begin
      ev_frame_delivered <= 1'b0;
      ev_frame_aborted <= 1'b0;
    end else begin
      ev_frame_delivered <= out_valid & host_rx_tready & host_rx_tlast & ~host_rx_tuser;
      ev_frame_aborted <= out_valid & host_rx_tready & host_rx_tlast & host_rx_tuser;
    end
  end

endmodule
