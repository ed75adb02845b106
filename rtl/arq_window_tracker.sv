// Transmit window state: bitmaps, control block decode, oldest-pending scan and timer
//
// The tracker keeps one bit per buffer slot in five bitmaps (in flight, acked,
// pending and two alternating hold-off maps) and the window pointers base, send
// and the credit limit. A received control block is decoded while its beats
// arrive, and its map updates are registered as masks in the beat-3 cycle, so
// the commit in the next cycle, when the checker's CRC verdict arrives, is a
// gate per bit. A three-stage scan (find within groups, pick and decode the
// first group, recheck) registers an offer of the oldest pending block or the
// next new block for the slot arbiter, and a take is registered before it
// clears its bit, with the next scan masking that bit meanwhile.
module arq_window_tracker #(
  parameter int WINDOW_BLOCKS = 512,
  localparam int SLOT_W = $clog2(WINDOW_BLOCKS)
) (
  input  logic              clk,
  input  logic              core_reset,
  input  logic              power_on_reset,
  input  logic              scan_en,

  // settings (WINDOW is enforced by the segmenter, and HOLDOFF is used in halves)
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]       cfg_window,
  input  logic [15:0]       cfg_timeout,
  input  logic [15:0]       cfg_holdoff,
  /* verilator lint_on UNUSEDSIGNAL */

  // segmenter
  input  logic [15:0]       tx_write_seq,
  output logic [15:0]       tx_base_seq,

  // receive beats from the checker
  input  logic              rx_beat_valid,
  input  logic [1:0]        rx_beat_index,
  input  logic [255:0]      rx_beat_data,
  input  logic              rx_block_good,

  // timer descriptor read
  output logic              txtr_valid,
  output logic [SLOT_W-1:0] txtr_slot,
  input  logic              txtr_ready,
  input  logic              txtr_data_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]       txtr_data,
  /* verilator lint_on UNUSEDSIGNAL */

  // slot arbiter
  output logic              pick_valid,
  output logic              pick_reissue,
  output logic [SLOT_W-1:0] pick_slot,
  input  logic              pick_take,
  output logic [15:0]       tx_time,
  input  logic              fade,
  input  logic              fade_end,

  // restart fields and receive resynchronization
  output logic              restart_pending,
  output logic [7:0]        local_epoch,
  output logic [7:0]        far_epoch_echo,
  output logic              rx_resync_armed,
  output logic [15:0]       rx_resync_seq,
  output logic              restart_changed,
  output logic              restart_heard,

  // events
  output logic              ev_timer_expiry,
  output logic              ev_far_restart
);

  // local copy of the core reset, one register per unit
  logic unit_reset;

  always_ff @(posedge clk) begin
    unit_reset <= core_reset;
  end

  localparam int GROUPS = WINDOW_BLOCKS / 32;
  localparam int GROUP_W = SLOT_W - 5;
  localparam int SCAN_GROUPS = WINDOW_BLOCKS / 64;
  localparam int SCAN_W = SLOT_W - 6;
  localparam int LEAVES = 2 * SCAN_GROUPS;
  localparam int MID_BITS = 256;
  localparam logic [SLOT_W:0] WINDOW = WINDOW_BLOCKS[SLOT_W:0];
  localparam logic [16:0] WINDOW_WIDE = WINDOW_BLOCKS[16:0];

  // slot of base plus an offset of at most WINDOW_BLOCKS
  function automatic logic [SLOT_W-1:0] slot_add(input logic [SLOT_W-1:0] slot, input logic [SLOT_W:0] offset);
    logic [SLOT_W+1:0] sum;
    sum = {2'b00, slot} + {1'b0, offset};
    if (sum >= {1'b0, WINDOW}) begin
      sum = sum - {1'b0, WINDOW};
    end
    return sum[SLOT_W-1:0];
  endfunction

  // lowest set bit of a 64-bit scan group as {found, index}, built as a tree
  function automatic logic [6:0] find_first64(input logic [63:0] bits);
    logic [63:0] node_found;
    logic [5:0] node_index [64];
    for (int i = 0; i < 64; i++) begin
      node_found[i] = bits[i];
      node_index[i] = '0;
    end
    for (int level = 0; level < 6; level++) begin
      for (int n = 0; n < (32 >> level); n++) begin
        if (node_found[2 * n]) begin
          node_index[n] = node_index[2 * n];
        end else begin
          node_index[n] = node_index[2 * n + 1] | (6'd1 << level);
        end
        node_found[n] = node_found[2 * n] | node_found[2 * n + 1];
      end
    end
    return {node_found[0], node_index[0]};
  endfunction

  // lowest set bit as a one-hot, through a log-depth prefix OR
  function automatic logic [LEAVES-1:0] lowest_onehot(input logic [LEAVES-1:0] bits);
    logic [LEAVES-1:0] below;
    below = bits << 1;
    for (int span = 1; span < LEAVES; span = span * 2) begin
      below = below | (below << span);
    end
    return bits & ~below;
  endfunction

  // Thermometer of a slot (bit i set for i >= slot) in factored form: group
  // above, group equal, and the thermometer within the group. One AO21 per bit
  // expands it, which keeps the wide masks out of the flops.
  typedef struct packed {
    logic [GROUPS-1:0] above;
    logic [GROUPS-1:0] equal;
    logic [31:0]       low;
  } therm_t;

  function automatic therm_t therm_of(input logic [SLOT_W-1:0] slot);
    therm_t t;
    for (int g = 0; g < GROUPS; g++) begin
      t.above[g] = g > int'(slot[SLOT_W-1:5]);
      t.equal[g] = g == int'(slot[SLOT_W-1:5]);
    end
    for (int j = 0; j < 32; j++) begin
      t.low[j] = j >= int'(slot[4:0]);
    end
    return t;
  endfunction

  function automatic logic [WINDOW_BLOCKS-1:0] therm_expand(input therm_t t);
    logic [WINDOW_BLOCKS-1:0] mask;
    for (int i = 0; i < WINDOW_BLOCKS; i++) begin
      mask[i] = t.above[i / 32] | (t.equal[i / 32] & t.low[i % 32]);
    end
    return mask;
  endfunction

  // circular slot range from a thermometer pair
  function automatic logic [WINDOW_BLOCKS-1:0] slot_range(input logic [WINDOW_BLOCKS-1:0] from_mask, input logic [WINDOW_BLOCKS-1:0] to_mask, input logic wrap, input logic full);
    logic [WINDOW_BLOCKS-1:0] mask;
    if (wrap) begin
      mask = from_mask | ~to_mask;
    end else begin
      mask = from_mask & ~to_mask;
    end
    return mask | {WINDOW_BLOCKS{full}};
  endfunction

  // bitmaps, each on its own clock gate
  logic [WINDOW_BLOCKS-1:0] inflight;
  logic [WINDOW_BLOCKS-1:0] acked;
  logic [WINDOW_BLOCKS-1:0] pending;
  logic [WINDOW_BLOCKS-1:0] holdoff_0;
  logic [WINDOW_BLOCKS-1:0] holdoff_1;
  logic [WINDOW_BLOCKS-1:0] inflight_next;
  logic [WINDOW_BLOCKS-1:0] acked_next;
  logic [WINDOW_BLOCKS-1:0] pending_next;
  logic [WINDOW_BLOCKS-1:0] live_if_good;
  logic [WINDOW_BLOCKS-1:0] live_if_bad;
  logic [WINDOW_BLOCKS-1:0] holdoff_0_next;
  logic [WINDOW_BLOCKS-1:0] holdoff_1_next;

  // window pointers
  logic [15:0]       base;
  logic [SLOT_W-1:0] base_slot;
  logic [15:0]       send;
  logic [SLOT_W-1:0] send_slot;
  logic [15:0]       credit_limit;
  logic [15:0]       send_offset;
  logic [SLOT_W-1:0] send_slot_late;
  therm_t            base_therm;
  logic [WINDOW_BLOCKS-1:0] base_mask;

  assign tx_base_seq = base;
  assign base_mask = therm_expand(base_therm);

  // Control block decode

  logic beat_0;
  logic beat_1;
  logic beat_2;
  logic beat_3;
  logic control_block;

  assign beat_0 = rx_beat_valid & (rx_beat_index == 2'd0);
  assign beat_1 = rx_beat_valid & (rx_beat_index == 2'd1) & control_block;
  assign beat_2 = rx_beat_valid & (rx_beat_index == 2'd2) & control_block;
  assign beat_3 = rx_beat_valid & (rx_beat_index == 2'd3) & control_block;

  // commit strobes, one cycle after beat 3 with the registered CRC verdict
  logic control_done;
  logic control_good;
  logic apply;
  logic far_restart;
  logic pre_apply;
  logic pre_far_restart;
  logic pre_restart_clear;

  always_ff @(posedge clk) begin
    if (unit_reset) begin
      control_block <= 1'b0;
      control_done <= 1'b0;
    end else begin
      control_done <= beat_3;
      if (beat_0) begin
        control_block <= rx_beat_data[arq_pkg::HDR_TYPE];
      end
    end
  end

  assign control_good = rx_block_good & control_done;
  assign apply = control_good & pre_apply;
  assign far_restart = control_good & pre_far_restart;

  // beat 0 fields
  logic        field_enable;
  logic [15:0] field_ack;
  logic [15:0] field_limit;
  logic [15:0] field_tx_base;
  logic [7:0]  field_epoch;
  logic [7:0]  field_echo;
  logic        field_restart;
  logic [15:0] ack_offset;
  logic [16:0] ack_end_offset;
  logic [15:0] beat_ack;
  logic [15:0] beat_count;
  logic [15:0] ack_from_base;
  logic [15:0] ack_from_field;
  logic [16:0] end_from_base;
  logic [16:0] end_from_field;

  assign field_enable = beat_0 & rx_beat_data[arq_pkg::HDR_TYPE];
  assign beat_ack = rx_beat_data[arq_pkg::CTL_ACK_LSB +: 16];
  assign beat_count = rx_beat_data[arq_pkg::CTL_COUNT_LSB +: 16];

  // A block whose beat 0 meets the commit of the block before it must see the
  // new base, so both offsets are formed and the commit picks one. The pick is
  // an AND-OR, which Yosys does not fold back in front of the adders.
  assign ack_from_base = beat_ack - base;
  assign ack_from_field = beat_ack - field_ack;
  assign end_from_base = {1'b0, ack_from_base} + {1'b0, beat_count};
  assign end_from_field = {1'b0, ack_from_field} + {1'b0, beat_count};

  always_ff @(posedge clk) begin
    if (unit_reset) begin
      field_ack <= '0;
      field_limit <= '0;
      field_tx_base <= '0;
      field_epoch <= '0;
      field_echo <= '0;
      field_restart <= 1'b0;
      ack_offset <= '0;
      ack_end_offset <= '0;
    end else if (field_enable) begin
      field_ack <= beat_ack;
      field_limit <= rx_beat_data[arq_pkg::CTL_LIMIT_LSB +: 16];
      field_tx_base <= rx_beat_data[arq_pkg::CTL_TX_BASE_LSB +: 16];
      field_epoch <= rx_beat_data[arq_pkg::CTL_EPOCH_LSB +: 8];
      field_echo <= rx_beat_data[arq_pkg::CTL_ECHO_LSB +: 8];
      field_restart <= rx_beat_data[arq_pkg::HDR_RESTART];
      ack_offset <= (ack_from_field & {16{apply}}) | (ack_from_base & {16{~apply}});
      ack_end_offset <= (end_from_field & {17{apply}}) | (end_from_base & {17{~apply}});
    end
  end

  // bitmap bits 0 to 127 (beat 0) and 128 to 383 (beat 1)
  logic         bitmap_low_clk;
  logic         bitmap_mid_clk;
  logic [127:0] bitmap_low;
  logic [MID_BITS-1:0] bitmap_mid;

  arq_clock_gate u_bitmap_low_gate (
    .clk(clk),
    .enable(field_enable | unit_reset),
    .test_enable(scan_en),
    .gated_clk(bitmap_low_clk)
  );

  arq_clock_gate u_bitmap_mid_gate (
    .clk(clk),
    .enable(beat_1 | unit_reset),
    .test_enable(scan_en),
    .gated_clk(bitmap_mid_clk)
  );

  always_ff @(posedge bitmap_low_clk) begin
    if (unit_reset) begin
      bitmap_low <= '0;
    end else begin
      bitmap_low <= rx_beat_data[arq_pkg::CTL_BITMAP_LSB +: 128];
    end
  end

  always_ff @(posedge bitmap_mid_clk) begin
    if (unit_reset) begin
      bitmap_mid <= '0;
    end else begin
      bitmap_mid <= rx_beat_data[MID_BITS-1:0];
    end
  end

  // beat 1: slots of ack and of the end of the reported range
  logic              ack_ok;
  logic              free_full;
  logic              report_full;
  logic [SLOT_W-1:0] ack_slot;
  logic [SLOT_W-1:0] end_slot;
  logic              end_in_window;
  logic [SLOT_W-1:0] ack_slot_next;
  logic [7:0]        rotate_unit;
  logic [7:0]        rotate_eight;
  logic [SCAN_GROUPS-1:0] rotate_group;

  assign end_in_window = ack_end_offset <= {1'b0, send_offset};
  assign ack_slot_next = slot_add(base_slot, ack_offset[SLOT_W:0]);

  always_ff @(posedge clk) begin
    if (unit_reset) begin
      ack_ok <= 1'b0;
      free_full <= 1'b0;
      report_full <= 1'b0;
      ack_slot <= '0;
      end_slot <= '0;
      rotate_unit <= 8'd1;
      rotate_eight <= 8'd1;
      rotate_group <= SCAN_GROUPS'(1);
    end else if (beat_1) begin
      ack_ok <= ack_offset <= send_offset;
      free_full <= ack_offset == 16'(WINDOW_BLOCKS);
      report_full <= (ack_offset == 16'd0) & (send_offset == 16'(WINDOW_BLOCKS)) & (ack_end_offset >= WINDOW_WIDE);
      ack_slot <= ack_slot_next;
      rotate_unit <= 8'd1 << ack_slot_next[2:0];
      rotate_eight <= 8'd1 << ack_slot_next[5:3];
      rotate_group <= SCAN_GROUPS'(1) << ack_slot_next[SLOT_W-1:6];
      if (end_in_window) begin
        end_slot <= slot_add(base_slot, ack_end_offset[SLOT_W:0]);
      end else begin
        end_slot <= send_slot_late;
      end
    end
  end

  // beat 2: rotate the bitmap into slot order
  logic [WINDOW_BLOCKS-1:0] bitmap_relative;
  logic [WINDOW_BLOCKS-1:0] bitmap_rotated;

  always_comb begin
    for (int i = 0; i < WINDOW_BLOCKS; i++) begin
      if (i < 128) begin
        bitmap_relative[i] = bitmap_low[i];
      end else if (i < 384) begin
        bitmap_relative[i] = bitmap_mid[(i - 128) % MID_BITS];
      end else begin
        bitmap_relative[i] = rx_beat_data[(i - 384) % 256];
      end
    end
  end

  // We rotate by ack_slot bits 2:0, then bits 5:3, then by whole groups of
  // 64, so each step stays a rotation modulo the depth. The selects are
  // one-hot flops decoded in beat 1, and the bitmap bits of beat 2, which
  // arrive late from the checker, pass three AND-OR levels only.
  logic [WINDOW_BLOCKS-1:0] rotate_by_unit;
  logic [WINDOW_BLOCKS-1:0] rotate_by_eight;

  for (genvar j = 0; j < WINDOW_BLOCKS; j++) begin : g_rotate
    logic [7:0]             unit_taps;
    logic [7:0]             eight_taps;
    logic [SCAN_GROUPS-1:0] group_taps;

    for (genvar k = 0; k < 8; k++) begin : g_tap
      assign unit_taps[k] = bitmap_relative[(j + WINDOW_BLOCKS - k) % WINDOW_BLOCKS];
      assign eight_taps[k] = rotate_by_unit[(j + WINDOW_BLOCKS - 8 * k) % WINDOW_BLOCKS];
    end

    for (genvar k = 0; k < SCAN_GROUPS; k++) begin : g_group_tap
      assign group_taps[k] = rotate_by_eight[(j + WINDOW_BLOCKS - 64 * k) % WINDOW_BLOCKS];
    end

    assign rotate_by_unit[j] = |(unit_taps & rotate_unit);
    assign rotate_by_eight[j] = |(eight_taps & rotate_eight);
    assign bitmap_rotated[j] = |(group_taps & rotate_group);
  end

  logic                     aligned_clk;
  logic [WINDOW_BLOCKS-1:0] aligned;

  arq_clock_gate u_aligned_gate (
    .clk(clk),
    .enable(beat_2 | unit_reset),
    .test_enable(scan_en),
    .gated_clk(aligned_clk)
  );

  always_ff @(posedge aligned_clk) begin
    if (unit_reset) begin
      aligned <= '0;
    end else begin
      aligned <= bitmap_rotated;
    end
  end

  // Beat 2: range factors and the decisions that wait only for the CRC. These
  // registers load in every cycle from beat 1 up to and including the next
  // beat, so their enable comes from a local flop rather than from the
  // checker's beat valid. The last load is beat 2, and nothing reads them
  // before beat 3.
  therm_t ack_therm;
  therm_t end_therm;
  logic   free_wrap;
  logic   report_wrap;
  logic   echo_match;
  logic   beat_2_armed;

  assign echo_match = field_echo == local_epoch;

  always_ff @(posedge clk) begin
    if (unit_reset) begin
      beat_2_armed <= 1'b0;
    end else begin
      beat_2_armed <= beat_1 | (beat_2_armed & ~rx_beat_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (unit_reset) begin
      ack_therm <= '0;
      end_therm <= '0;
      free_wrap <= 1'b0;
      report_wrap <= 1'b0;
      pre_apply <= 1'b0;
      pre_far_restart <= 1'b0;
      pre_restart_clear <= 1'b0;
    end else if (beat_2_armed) begin
      ack_therm <= therm_of(ack_slot);
      end_therm <= therm_of(end_slot);
      free_wrap <= ack_slot < base_slot;
      report_wrap <= end_slot < ack_slot;
      pre_apply <= ~field_restart & (~restart_pending | echo_match) & ack_ok;
      pre_far_restart <= field_restart & (field_epoch != far_epoch_echo);
      pre_restart_clear <= restart_pending & echo_match;
    end
  end

  // Beat 3: every map update as two registered masks. Acknowledge marks the
  // slots freed by ack and the selective acknowledges, report marks the
  // reported range outside the freed one, so their pairs give free (10),
  // selective acknowledge (11) and selective NACK (01).
  logic [WINDOW_BLOCKS-1:0] free_range;
  logic [WINDOW_BLOCKS-1:0] report_range;
  logic [WINDOW_BLOCKS-1:0] ack_mask;
  logic [WINDOW_BLOCKS-1:0] end_mask;
  logic                     update_clk;
  logic [WINDOW_BLOCKS-1:0] acknowledge_update;
  logic [WINDOW_BLOCKS-1:0] report_update;

  assign ack_mask = therm_expand(ack_therm);
  assign end_mask = therm_expand(end_therm);
  assign free_range = slot_range(base_mask, ack_mask, free_wrap, free_full);
  assign report_range = slot_range(ack_mask, end_mask, report_wrap, report_full);

  arq_clock_gate u_update_gate (
    .clk(clk),
    .enable(beat_3 | unit_reset),
    .test_enable(scan_en),
    .gated_clk(update_clk)
  );

  always_ff @(posedge update_clk) begin
    if (unit_reset) begin
      acknowledge_update <= '0;
      report_update <= '0;
    end else begin
      acknowledge_update <= (free_range | (report_range & aligned)) & {WINDOW_BLOCKS{pre_apply}};
      report_update <= report_range & ~free_range & {WINDOW_BLOCKS{pre_apply}};
    end
  end

  // restart state
  logic in_reset;

  always_ff @(posedge clk) begin
    if (unit_reset) begin
      in_reset <= 1'b1;
    end else begin
      in_reset <= 1'b0;
    end
  end

  // The epoch survives a core reset alone and steps when the core leaves it,
  // skipping 0 when it wraps.
  always_ff @(posedge clk) begin
    if (power_on_reset) begin
      local_epoch <= '0;
    end else if (in_reset & ~unit_reset) begin
      local_epoch <= local_epoch + 8'h01 + {7'b0000000, &local_epoch};
    end
  end

  // After our own reset the receiver takes the far end's base only from the
  // block that echoes our epoch. An earlier block can predate acknowledges
  // sent before the reset, and its base can point at blocks that the far end
  // has freed since.
  //
  // The resync is armed in the cycle of the verdict and each receive unit
  // gates it with the verdict in its own register, so the long wires to them
  // start at flops. The base field holds until the next block's beat 0.
  assign rx_resync_seq = field_tx_base;

  always_ff @(posedge clk) begin
    if (unit_reset) begin
      rx_resync_armed <= 1'b0;
    end else begin
      rx_resync_armed <= beat_3 & (pre_restart_clear | (pre_far_restart & ~restart_pending));
    end
  end

  // restart_changed marks a change of the restart fields together with the
  // resync of the receive units, restart_heard any good restart block, which
  // the far end repeats until it hears our echo.
  always_ff @(posedge clk) begin
    if (unit_reset) begin
      restart_changed <= 1'b0;
      restart_heard <= 1'b0;
    end else begin
      restart_changed <= control_good & (pre_restart_clear | pre_far_restart);
      restart_heard <= control_good & field_restart;
    end
  end

  always_ff @(posedge clk) begin
    if (unit_reset) begin
      restart_pending <= 1'b1;
      far_epoch_echo <= '0;
      ev_far_restart <= 1'b0;
      credit_limit <= '0;
    end else begin
      ev_far_restart <= far_restart;
      if (control_good) begin
        far_epoch_echo <= field_epoch;
      end
      if (control_good & pre_restart_clear) begin
        restart_pending <= 1'b0;
      end
      if (apply) begin
        credit_limit <= field_limit;
      end
    end
  end

  // Oldest-pending scan and offer

  // A take is registered and clears its pending bit one cycle later, so the
  // scan that starts in that cycle masks the bit itself. The low one-hot is
  // registered once per scan group and gated with that group, so that each
  // copy drives only its own 64 slots rather than wires across the bitmap.
  logic [GROUPS-1:0]        take_group;
  logic [31:0]              take_low [SCAN_GROUPS];
  logic                     take_reissue;
  logic                     take_new;
  logic [WINDOW_BLOCKS-1:0] take_onehot;
  logic [WINDOW_BLOCKS-1:0] scan_bits;

  always_comb begin
    for (int i = 0; i < WINDOW_BLOCKS; i++) begin
      take_onehot[i] = take_group[i / 32] & take_low[i / 64][i % 32];
    end
  end

  assign scan_bits = pending & ~take_onehot;

  // stage 1: first pending bit of each 64-slot scan group, from base and from slot 0
  logic [SCAN_GROUPS-1:0] group_any_from_base;
  logic [SCAN_GROUPS-1:0] group_any;
  logic [5:0]             group_first_from_base [SCAN_GROUPS];
  logic [5:0]             group_first [SCAN_GROUPS];

  always_ff @(posedge clk) begin
    if (unit_reset) begin
      group_any_from_base <= '0;
      group_any <= '0;
      for (int s = 0; s < SCAN_GROUPS; s++) begin
        group_first_from_base[s] <= '0;
        group_first[s] <= '0;
      end
    end else begin
      for (int s = 0; s < SCAN_GROUPS; s++) begin
        {group_any_from_base[s], group_first_from_base[s]} <= find_first64(scan_bits[64 * s +: 64] & base_mask[64 * s +: 64]);
        {group_any[s], group_first[s]} <= find_first64(scan_bits[64 * s +: 64]);
      end
    end
  end

  // Stage 2: first scan group, from base first and then wrapped to slot 0,
  // decoded. Each leaf also looks up its own candidate in the next state of
  // pending and in the aligned bitmap, so that the recheck in stage 3 is a
  // pick among the leaves. A slot is never pending and acknowledged at once,
  // so pending alone decides. The lookup is made for both outcomes of a
  // control block's verdict, which then only picks one per leaf.
  logic [SLOT_W-1:0] scan_slot;
  logic [GROUPS-1:0] scan_group;
  logic [31:0]       scan_low;
  logic [LEAVES-1:0] leaf_found;
  logic [LEAVES-1:0] leaf_first;
  logic [LEAVES-1:0] leaf_live;
  logic [LEAVES-1:0] leaf_live_good;
  logic [LEAVES-1:0] leaf_live_bad;
  logic [LEAVES-1:0] leaf_aligned;
  logic [LEAVES-1:0] scan_leaf;
  logic [LEAVES-1:0] scan_leaf_live;
  logic [LEAVES-1:0] scan_leaf_aligned;
  logic [SCAN_GROUPS-1:0] first_group;
  logic [SCAN_W-1:0] first_group_index;
  logic [5:0]        first_index;

  always_comb begin
    for (int s = 0; s < SCAN_GROUPS; s++) begin
      leaf_found[s] = group_any_from_base[s];
      leaf_found[SCAN_GROUPS + s] = group_any[s];
      leaf_live_good[s] = live_if_good[64 * s + int'(group_first_from_base[s])];
      leaf_live_good[SCAN_GROUPS + s] = live_if_good[64 * s + int'(group_first[s])];
      leaf_live_bad[s] = live_if_bad[64 * s + int'(group_first_from_base[s])];
      leaf_live_bad[SCAN_GROUPS + s] = live_if_bad[64 * s + int'(group_first[s])];
      leaf_aligned[s] = aligned[64 * s + int'(group_first_from_base[s])];
      leaf_aligned[SCAN_GROUPS + s] = aligned[64 * s + int'(group_first[s])];
    end
    leaf_live = control_good ? leaf_live_good : leaf_live_bad;
    leaf_first = lowest_onehot(leaf_found);
    first_group_index = '0;
    first_index = '0;
    for (int s = 0; s < SCAN_GROUPS; s++) begin
      first_group[s] = leaf_first[s] | leaf_first[SCAN_GROUPS + s];
      first_group_index = first_group_index | (first_group[s] ? SCAN_W'(s) : '0);
      first_index = first_index | (leaf_first[s] ? group_first_from_base[s] : 6'd0) | (leaf_first[SCAN_GROUPS + s] ? group_first[s] : 6'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (unit_reset) begin
      scan_slot <= '0;
      scan_group <= '0;
      scan_low <= '0;
      scan_leaf <= '0;
      scan_leaf_live <= '0;
      scan_leaf_aligned <= '0;
    end else begin
      scan_slot <= {first_group_index, first_index};
      for (int g = 0; g < GROUPS; g++) begin
        scan_group[g] <= first_group[g / 2] & (first_index[5] == g[0]);
      end
      for (int j = 0; j < 32; j++) begin
        scan_low[j] <= first_index[4:0] == 5'(j);
      end
      scan_leaf <= leaf_first;
      scan_leaf_live <= leaf_live;
      scan_leaf_aligned <= leaf_aligned;
    end
  end

  // Stage 3: recheck and register the offer. A control block that commits in
  // this cycle and frees or acknowledges the candidate turns the offer into
  // new data, as a failed recheck does. Its masks are rebuilt here for the
  // candidate alone from the range factors, which hold through the commit.
  logic              still_pending;
  logic              candidate_base;
  logic              candidate_ack;
  logic              candidate_end;
  logic              candidate_freed;
  logic              candidate_reported;
  logic              cleared;
  logic              new_ok;
  logic [15:0]       credit_left;
  logic              offer_reissue;
  logic              offer_new;
  logic [SLOT_W-1:0] offer_slot;
  logic [GROUPS-1:0] offer_group;
  logic [31:0]       offer_low;

  function automatic logic therm_bit(input therm_t t, input logic [GROUPS-1:0] group, input logic [31:0] low);
    return (|(t.above & group)) | ((|(t.equal & group)) & (|(t.low & low)));
  endfunction

  assign candidate_base = therm_bit(base_therm, scan_group, scan_low);
  assign candidate_ack = therm_bit(ack_therm, scan_group, scan_low);
  assign candidate_end = therm_bit(end_therm, scan_group, scan_low);
  assign candidate_freed = (free_wrap ? (candidate_base | ~candidate_ack) : (candidate_base & ~candidate_ack)) | free_full;
  assign candidate_reported = (report_wrap ? (candidate_ack | ~candidate_end) : (candidate_ack & ~candidate_end)) | report_full;

  assign still_pending = |(scan_leaf & scan_leaf_live);
  assign cleared = control_good & pre_apply & (candidate_freed | (candidate_reported & (|(scan_leaf & scan_leaf_aligned))));
  assign credit_left = credit_limit - send;
  assign new_ok = (send != tx_write_seq) & (credit_left != 16'd0) & ~credit_left[15] & ~restart_pending;

  always_ff @(posedge clk) begin
    if (unit_reset) begin
      offer_reissue <= 1'b0;
      offer_new <= 1'b0;
      offer_slot <= '0;
      offer_group <= '0;
      offer_low <= '0;
    end else begin
      offer_reissue <= still_pending & ~cleared & ~restart_pending;
      offer_new <= new_ok;
      offer_slot <= scan_slot;
      offer_group <= scan_group;
      offer_low <= scan_low;
    end
  end

  assign pick_reissue = offer_reissue;
  assign pick_valid = offer_reissue | offer_new;
  assign pick_slot = offer_reissue ? offer_slot : send_slot;

  always_ff @(posedge clk) begin
    if (unit_reset) begin
      take_group <= '0;
      for (int s = 0; s < SCAN_GROUPS; s++) begin
        take_low[s] <= '0;
      end
      take_reissue <= 1'b0;
      take_new <= 1'b0;
    end else begin
      take_group <= offer_group;
      for (int s = 0; s < SCAN_GROUPS; s++) begin
        take_low[s] <= offer_low & {32{pick_take & offer_reissue & (offer_group[2 * s] | offer_group[2 * s + 1])}};
      end
      take_reissue <= pick_take & offer_reissue;
      take_new <= pick_take & offer_new & ~offer_reissue;
    end
  end

  // send pointer, and the first send recorded in the cycle after the take
  logic [WINDOW_BLOCKS-1:0] sent_onehot;
  logic [GROUPS-1:0]        sent_group;
  logic [31:0]              sent_low;

  always_ff @(posedge clk) begin
    if (unit_reset) begin
      send <= '0;
      send_slot <= '0;
    end else if (take_new) begin
      send <= send + 16'd1;
      send_slot <= slot_add(send_slot, (SLOT_W + 1)'(1));
    end
  end

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      sent_group[g] = take_new & (send_slot[SLOT_W-1:5] == GROUP_W'(g));
    end
    for (int j = 0; j < 32; j++) begin
      sent_low[j] = send_slot[4:0] == 5'(j);
    end
    for (int i = 0; i < WINDOW_BLOCKS; i++) begin
      sent_onehot[i] = sent_group[i / 32] & sent_low[i % 32];
    end
  end

  // base pointer and its delayed views; the send offset takes the new base
  // already in the commit cycle, for a block whose beat 1 follows at once
  logic [15:0] send_from_base;
  logic [15:0] send_from_field;

  assign send_from_base = send - base;
  assign send_from_field = send - field_ack;

  always_ff @(posedge clk) begin
    if (unit_reset) begin
      base <= '0;
      base_slot <= '0;
      base_therm <= therm_of('0);
      send_offset <= '0;
      send_slot_late <= '0;
    end else begin
      if (apply) begin
        base <= field_ack;
        base_slot <= ack_slot;
      end
      send_offset <= (send_from_field & {16{apply}}) | (send_from_base & {16{~apply}});
      base_therm <= therm_of(base_slot);
      send_slot_late <= send_slot;
    end
  end

  // Time, hold-off alternation and timer

  logic [3:0]  tick_count;
  logic        tick;
  logic [15:0] holdoff_count;
  logic        holdoff_flip;
  logic        holdoff_current;

  // the flip is found one cycle before its tick, while the count is already final
  assign tick = tick_count == 4'hF;

  always_ff @(posedge clk) begin
    if (unit_reset) begin
      tick_count <= '0;
      tx_time <= '0;
      holdoff_count <= '0;
      holdoff_flip <= 1'b0;
      holdoff_current <= 1'b0;
    end else begin
      tick_count <= tick_count + 4'd1;
      holdoff_flip <= (tick_count == 4'hE) & (holdoff_count + 16'd1 >= {1'b0, cfg_holdoff[15:1]});
      if (tick) begin
        tx_time <= tx_time + 16'd1;
      end
      if (holdoff_flip) begin
        holdoff_count <= '0;
        holdoff_current <= ~holdoff_current;
      end else if (tick) begin
        holdoff_count <= holdoff_count + 16'd1;
      end
    end
  end

  // Slots taken in the last four 4-cycle windows. A descriptor read that
  // overlaps a send of the same slot may return the time from before that
  // send, so the timer drops such a result.
  logic              took;
  logic [SLOT_W-1:0] took_slot;
  logic [3:0]        recent_valid;
  logic [SLOT_W-1:0] recent_slot [4];
  logic              recent_send;

  always_ff @(posedge clk) begin
    if (unit_reset) begin
      took <= 1'b0;
      took_slot <= '0;
      recent_valid <= '0;
      for (int k = 0; k < 4; k++) begin
        recent_slot[k] <= '0;
      end
    end else begin
      took <= pick_take & pick_valid;
      took_slot <= pick_slot;
      if (tick_count[1:0] == 2'd3) begin
        recent_valid[0] <= 1'b0;
        if (took) begin
          recent_valid[1] <= 1'b1;
          recent_slot[1] <= took_slot;
        end else begin
          recent_valid[1] <= recent_valid[0];
          recent_slot[1] <= recent_slot[0];
        end
        for (int k = 2; k < 4; k++) begin
          recent_valid[k] <= recent_valid[k - 1];
          recent_slot[k] <= recent_slot[k - 1];
        end
      end else if (took) begin
        recent_valid[0] <= 1'b1;
        recent_slot[0] <= took_slot;
      end
    end
  end

  always_comb begin
    recent_send = took & (took_slot == txtr_slot);
    for (int k = 0; k < 4; k++) begin
      recent_send = recent_send | (recent_valid[k] & (recent_slot[k] == txtr_slot));
    end
  end

  // Timer: read the descriptor at base, check age and bitmaps, then mark. The
  // mark waits one cycle after the decision and is dropped if a commit moved
  // base at the end of the decision cycle.
  typedef enum logic [2:0] {
    TIMER_IDLE,
    TIMER_REQUEST,
    TIMER_WAIT,
    TIMER_CHECK,
    TIMER_DECIDE,
    TIMER_MARK
  } timer_state_t;

  timer_state_t      timer_state;
  logic              timer_expired;
  logic [15:0]       timer_last_send;
  logic [GROUPS-1:0] timer_group;
  logic [31:0]       timer_low;
  logic              timer_busy;
  logic [31:0]       timer_column;
  logic              timer_mark;
  logic [GROUPS-1:0] timer_mark_group;
  logic              timer_base;
  logic              base_moved;
  logic              window_holds_sent;

  assign window_holds_sent = send != base;
  assign txtr_valid = timer_state == TIMER_REQUEST;
  assign timer_base = txtr_slot == base_slot;
  assign timer_mark = (timer_state == TIMER_MARK) & ~base_moved;
  assign timer_mark_group = timer_group & {GROUPS{timer_mark}};

  // The busy check selects the group first, because each group select stays
  // within its own 32 slots, while a low select would fan out over the map.
  always_comb begin
    for (int j = 0; j < 32; j++) begin
      timer_column[j] = 1'b0;
      for (int g = 0; g < GROUPS; g++) begin
        timer_column[j] = timer_column[j] | (timer_group[g] & (pending[32 * g + j] | acked[32 * g + j]));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (unit_reset) begin
      timer_state <= TIMER_IDLE;
      txtr_slot <= '0;
      timer_group <= '0;
      timer_low <= '0;
      timer_last_send <= '0;
      timer_expired <= 1'b0;
      timer_busy <= 1'b0;
      base_moved <= 1'b0;
      ev_timer_expiry <= 1'b0;
    end else begin
      ev_timer_expiry <= timer_mark;
      base_moved <= apply;
      case (timer_state)
        TIMER_IDLE: begin
          if (tick & window_holds_sent & ~fade & ~restart_pending) begin
            timer_state <= TIMER_REQUEST;
            txtr_slot <= base_slot;
            for (int g = 0; g < GROUPS; g++) begin
              timer_group[g] <= base_slot[SLOT_W-1:5] == GROUP_W'(g);
            end
            for (int j = 0; j < 32; j++) begin
              timer_low[j] <= base_slot[4:0] == 5'(j);
            end
          end
        end
        TIMER_REQUEST: begin
          if (txtr_ready) begin
            timer_state <= TIMER_WAIT;
          end
        end
        TIMER_WAIT: begin
          if (txtr_data_valid) begin
            timer_state <= TIMER_CHECK;
            timer_last_send <= txtr_data[31:16];
          end
        end
        TIMER_CHECK: begin
          timer_state <= TIMER_DECIDE;
          timer_expired <= (tx_time - timer_last_send) > cfg_timeout;
          timer_busy <= |(timer_column & timer_low);
        end
        TIMER_DECIDE: begin
          if (timer_expired & ~timer_busy & timer_base & window_holds_sent & ~recent_send & ~fade & ~restart_pending) begin
            timer_state <= TIMER_MARK;
          end else begin
            timer_state <= TIMER_IDLE;
          end
        end
        default: begin
          timer_state <= TIMER_IDLE;
        end
      endcase
    end
  end

  // Bitmap updates

  logic mark_all;

  assign mark_all = far_restart | fade_end;

  // The reported range ends at send, so a NACK never reaches a block that
  // was not sent, and in-flight need not be checked for it.
  //
  // A scan candidate was pending one cycle earlier and not taken, so if it is
  // no longer pending now, a control block has just freed or acknowledged it.
  // No mark can then set it again, because the next control block commits
  // four cycles later at the earliest, so the leaf lookup leaves all marks
  // out. That keeps fade_end, the timer and the far restart off its path.
  always_comb begin
    for (int i = 0; i < WINDOW_BLOCKS; i++) begin
      logic acknowledge_now;
      logic report_now;
      logic free_now;
      logic sack_now;
      logic nack_mark;
      logic mark;
      logic holdoff_keep;
      acknowledge_now = acknowledge_update[i] & control_good;
      report_now = report_update[i] & control_good;
      free_now = acknowledge_now & ~report_update[i];
      sack_now = acknowledge_now & report_update[i];
      nack_mark = report_now & ~acknowledge_update[i] & ~holdoff_0[i] & ~holdoff_1[i] & ~acked[i];
      mark = nack_mark | (mark_all & inflight[i] & (~acked[i] | far_restart)) | (timer_mark_group[i / 32] & timer_low[i % 32] & ~acked[i]);
      pending_next[i] = (pending[i] | mark) & ~acknowledge_now & ~take_onehot[i];
      live_if_good[i] = pending[i] & ~acknowledge_update[i] & ~take_onehot[i];
      live_if_bad[i] = pending[i] & ~take_onehot[i];
      acked_next[i] = (acked[i] | sack_now) & ~free_now & ~far_restart;
      inflight_next[i] = (inflight[i] | sent_onehot[i]) & ~free_now;
      holdoff_keep = ~free_now & ~sent_onehot[i] & ~mark_all;
      holdoff_0_next[i] = (holdoff_0[i] | (take_onehot[i] & ~holdoff_current)) & holdoff_keep & ~(holdoff_flip & holdoff_current);
      holdoff_1_next[i] = (holdoff_1[i] | (take_onehot[i] & holdoff_current)) & holdoff_keep & ~(holdoff_flip & ~holdoff_current);
    end
  end

  // clock gates for the bitmaps
  logic pending_clk;
  logic acked_clk;
  logic inflight_clk;
  logic holdoff_clk;

  arq_clock_gate u_pending_gate (
    .clk(clk),
    .enable(control_done | take_reissue | timer_mark | fade_end | unit_reset),
    .test_enable(scan_en),
    .gated_clk(pending_clk)
  );

  arq_clock_gate u_acked_gate (
    .clk(clk),
    .enable(control_done | unit_reset),
    .test_enable(scan_en),
    .gated_clk(acked_clk)
  );

  arq_clock_gate u_inflight_gate (
    .clk(clk),
    .enable(control_done | take_new | unit_reset),
    .test_enable(scan_en),
    .gated_clk(inflight_clk)
  );

  arq_clock_gate u_holdoff_gate (
    .clk(clk),
    .enable(control_done | take_reissue | take_new | fade_end | holdoff_flip | unit_reset),
    .test_enable(scan_en),
    .gated_clk(holdoff_clk)
  );

  always_ff @(posedge pending_clk) begin
    if (unit_reset) begin
      pending <= '0;
    end else begin
      pending <= pending_next;
    end
  end

  always_ff @(posedge acked_clk) begin
    if (unit_reset) begin
      acked <= '0;
    end else begin
      acked <= acked_next;
    end
  end

  always_ff @(posedge inflight_clk) begin
    if (unit_reset) begin
      inflight <= '0;
    end else begin
      inflight <= inflight_next;
    end
  end

  always_ff @(posedge holdoff_clk) begin
    if (unit_reset) begin
      holdoff_0 <= '0;
      holdoff_1 <= '0;
    end else begin
      holdoff_0 <= holdoff_0_next;
      holdoff_1 <= holdoff_1_next;
    end
  end

endmodule
