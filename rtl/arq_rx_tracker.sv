// Receive tracker: received bitmap, delivery pointer, ack, highest received and new gaps.
// The bitmap is indexed by slot. The acknowledge runs a four-stage scan, one 64-bit group per pass, that
// moves ack to the first unreceived sequence number and never past the delivery pointer plus the window.
// The published ack, ack slot and count are registered together so that the control builder always
// reads a consistent set.
module arq_rx_tracker #(
  parameter int WINDOW_BLOCKS = 512,
  localparam int SLOT_W = $clog2(WINDOW_BLOCKS),
  localparam int BASE_W = SLOT_W + 1
) (
  input  logic                     clk,
  input  logic                     core_reset,

  input  logic                     rx_resync_armed,
  input  logic                     rx_resync_good,
  input  logic [15:0]              rx_resync_base,
  input  logic                     rx_done_valid,
  input  logic [15:0]              rx_done_seq,
  input  logic [SLOT_W-1:0]        rx_done_slot,
  input  logic                     rx_free,

  output logic                     rx_synced,
  output logic [15:0]              rx_ack_seq,
  output logic [SLOT_W-1:0]        rx_ack_slot,
  output logic [15:0]              rx_count,
  output logic [15:0]              rx_deliver_seq,
  output logic [BASE_W-1:0]        rx_slot_base,
  output logic [WINDOW_BLOCKS-1:0] rx_received,
  output logic                     rx_gap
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

  localparam int GROUPS = WINDOW_BLOCKS / 64;
  localparam int GROUP_W = SLOT_W - 6;
  localparam logic [GROUP_W-1:0] LAST_GROUP = GROUP_W'(GROUPS - 1);
  localparam logic [SLOT_W-1:0] LAST_SLOT = SLOT_W'(WINDOW_BLOCKS - 1);

  logic done_go;
  logic free_go;

  assign done_go = rx_done_valid & ~rx_resync;
  assign free_go = rx_free & ~rx_resync;

  // delivery pointer
  logic [15:0]       deliver_seq;
  logic [SLOT_W-1:0] deliver_slot;
  logic [BASE_W-1:0] slot_base;

  always_ff @(posedge clk) begin
    if (unit_reset) begin
      deliver_seq <= '0;
      deliver_slot <= '0;
      slot_base <= '0;
    end else if (rx_resync) begin
      deliver_seq <= rx_resync_seq;
      slot_base <= BASE_W'(deliver_slot) - rx_resync_seq[BASE_W-1:0];
    end else if (free_go) begin
      deliver_seq <= deliver_seq + 16'd1;
      if (deliver_slot == LAST_SLOT) begin
        deliver_slot <= '0;
        slot_base <= slot_base - BASE_W'(WINDOW_BLOCKS);
      end else begin
        deliver_slot <= deliver_slot + 1'b1;
      end
    end
  end

  assign rx_deliver_seq = deliver_seq;
  assign rx_slot_base = slot_base;

  // received bitmap
  logic [WINDOW_BLOCKS-1:0] received;

  always_ff @(posedge clk) begin
    if (unit_reset || rx_resync) begin
      received <= '0;
    end else begin
      for (int i = 0; i < WINDOW_BLOCKS; i++) begin
        if (done_go && rx_done_slot == SLOT_W'(i)) begin
          received[i] <= 1'b1;
        end else if (free_go && deliver_slot == SLOT_W'(i)) begin
          received[i] <= 1'b0;
        end
      end
    end
  end

  assign rx_received = received;

  // highest received plus one
  logic [15:0] top_seq;
  logic [15:0] done_ahead;
  logic        done_extends;
  logic        new_gap;

  assign done_ahead = rx_done_seq - top_seq;
  assign done_extends = ~done_ahead[15];
  assign new_gap = done_go & done_extends & (done_ahead != 16'd0);

  always_ff @(posedge clk) begin
    if (unit_reset) begin
      top_seq <= '0;
    end else if (rx_resync) begin
      top_seq <= rx_resync_seq;
    end else if (done_go && done_extends) begin
      top_seq <= rx_done_seq + 16'd1;
    end
  end

  // ack scan phases
  logic [1:0]   scan_phase;
  logic [15:0]  ack_seq;
  logic [SLOT_W-1:0] ack_slot;
  logic [GROUP_W-1:0] ack_group;
  logic [5:0]   ack_offset;
  logic [63:0]  group_bits;
  logic [63:0]  scan_bits;
  logic [5:0]   scan_offset;
  logic [15:0]  room;
  logic [6:0]   scan_room;
  logic [6:0]   first_zero;
  logic [6:0]   scan_step;
  logic [6:0]   scan_room_s2;
  logic [6:0]   ack_step;
  logic         ack_moves;
  logic [6:0]   offset_sum;
  logic [GROUP_W-1:0] next_group;

  assign ack_group = ack_slot[SLOT_W-1:6];
  assign ack_offset = ack_slot[5:0];

  always_ff @(posedge clk) begin
    if (unit_reset || rx_resync) begin
      scan_phase <= '0;
    end else begin
      scan_phase <= scan_phase + 2'd1;
    end
  end

  // stage 1: group of the ack slot, slots below ack count as received
  always_comb begin
    group_bits = '0;
    for (int g = 0; g < GROUPS; g++) begin
      if (ack_group == GROUP_W'(g)) begin
        group_bits = received[g*64 +: 64];
      end
    end
  end

  logic [63:0] below_ack;

  always_comb begin
    for (int i = 0; i < 64; i++) begin
      below_ack[i] = 6'(i) < ack_offset;
    end
  end

  assign room = deliver_seq + 16'(WINDOW_BLOCKS) - ack_seq;

  always_ff @(posedge clk) begin
    if (unit_reset) begin
      scan_bits <= '0;
      scan_offset <= '0;
      scan_room <= '0;
    end else if (scan_phase == 2'd0) begin
      scan_bits <= group_bits | below_ack;
      scan_offset <= ack_offset;
      scan_room <= (room[15:7] != '0) ? 7'd127 : room[6:0];
    end
  end

  // stage 2: first clear bit at or after the offset, in two levels of eight
  logic [7:0]      octet_clear;
  logic [7:0][2:0] octet_first;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      octet_clear[k] = ~&scan_bits[k*8 +: 8];
      octet_first[k] = 3'd0;
      for (int i = 7; i >= 0; i--) begin
        if (!scan_bits[k*8 + i]) begin
          octet_first[k] = 3'(i);
        end
      end
    end
    first_zero = 7'd64;
    for (int k = 7; k >= 0; k--) begin
      if (octet_clear[k]) begin
        first_zero = {1'b0, 3'(k), octet_first[k]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (unit_reset) begin
      scan_step <= '0;
      scan_room_s2 <= '0;
    end else if (scan_phase == 2'd1) begin
      scan_step <= first_zero - {1'b0, scan_offset};
      scan_room_s2 <= scan_room;
    end
  end

  // stage 3: never beyond the delivery pointer plus the window
  always_ff @(posedge clk) begin
    if (unit_reset) begin
      ack_step <= '0;
    end else if (scan_phase == 2'd2) begin
      ack_step <= (scan_room_s2 < scan_step) ? scan_room_s2 : scan_step;
    end
  end

  // stage 4: move ack
  assign ack_moves = (scan_phase == 2'd3) && (ack_step != '0);
  assign offset_sum = {1'b0, ack_offset} + ack_step;
  assign next_group = (ack_group == LAST_GROUP) ? '0 : ack_group + 1'b1;

  always_ff @(posedge clk) begin
    if (unit_reset) begin
      ack_seq <= '0;
      ack_slot <= '0;
    end else if (rx_resync) begin
      ack_seq <= rx_resync_seq;
      ack_slot <= deliver_slot;
    end else if (ack_moves) begin
      ack_seq <= ack_seq + 16'(ack_step);
      ack_slot <= {offset_sum[6] ? next_group : ack_group, offset_sum[5:0]};
    end
  end

  // published receive state
  always_ff @(posedge clk) begin
    if (unit_reset) begin
      rx_ack_seq <= '0;
      rx_ack_slot <= '0;
      rx_count <= '0;
    end else if (rx_resync) begin
      rx_ack_seq <= rx_resync_seq;
      rx_ack_slot <= deliver_slot;
      rx_count <= '0;
    end else begin
      rx_ack_seq <= ack_seq;
      rx_ack_slot <= ack_slot;
      rx_count <= top_seq - ack_seq;
    end
  end

  // new gap
  always_ff @(posedge clk) begin
    if (unit_reset) begin
      rx_gap <= 1'b0;
      rx_synced <= 1'b0;
    end else begin
      rx_gap <= new_gap;
      if (rx_resync) begin
        rx_synced <= 1'b1;
      end
    end
  end

endmodule
