// Control builder. We snapshot the receive state and the restart fields, then build the block one
// 64-bit chunk a cycle, each bitmap chunk cut from two neighbouring chunks of the slot-indexed received
// bitmap by a funnel shift and masked at count. Every chunk passes one CRC-32 step whose matrix already
// carries the zero tail of the block. Builds follow each other without a pause, and a finished block
// replaces the held one unless the slot arbiter is sending it, so a committed block's snapshot is never
// more than two builds old. A NACK request stays until a block snapshotted after its gap is sent.
// A change of the restart fields starts a new build, so that no block mixes them with an old state.
module arq_ctrl_builder #(
  parameter int WINDOW_BLOCKS = 512
) (
  input  logic                             clk,
  input  logic                             core_reset,
  input  logic                             scan_en,

  input  logic [15:0]                      rx_ack_seq,
  input  logic [$clog2(WINDOW_BLOCKS)-1:0] rx_ack_slot,
  input  logic [15:0]                      rx_count,
  input  logic [15:0]                      rx_deliver_seq,
  input  logic [WINDOW_BLOCKS-1:0]         rx_received,
  input  logic                             rx_gap,
  input  logic [15:0]                      tx_base_seq,
  input  logic                             restart_pending,
  input  logic                             restart_changed,
  input  logic [7:0]                       local_epoch,
  input  logic [7:0]                       far_epoch_echo,

  output logic                             ctl_ready,
  output logic                             ctl_nack,
  output logic                             ctl_current,
  input  logic                             ctl_hold,
  input  logic                             ctl_sent,
  input  logic [1:0]                       ctl_beat_sel,
  output logic [255:0]                     ctl_beat_data
);

  // local copy of the core reset, one register per unit
  logic unit_reset;

  always_ff @(posedge clk) begin
    unit_reset <= core_reset;
  end

  import arq_pkg::*;

  localparam int CHUNKS = WINDOW_BLOCKS / 64;
  localparam int CHUNK_INDEX_W = $clog2(CHUNKS);
  localparam int SLOT_W = $clog2(WINDOW_BLOCKS);
  localparam int CRC_BITS = 8 * 124;
  localparam int TAIL_BITS = CRC_BITS - CTL_BITMAP_LSB - WINDOW_BLOCKS;
  localparam int COMMIT_STEP = CHUNKS + 5;

  // CRC matrices
  function automatic logic [31:0] crc_zero_bits(input logic [31:0] state, input int bits);
    logic [31:0] crc;
    crc = state;
    for (int i = 0; i < bits; i++) begin
      crc = crc[0] ? ((crc >> 1) ^ CRC_POLY) : (crc >> 1);
    end
    return crc;
  endfunction

  // Row o lists the chunk bits that feed CRC bit o, including the zero tail after the bitmap.
  function automatic logic [32*64-1:0] chunk_rows();
    logic [32*64-1:0] rows;
    logic [31:0] column;
    rows = '0;
    column = crc_zero_bits(32'd1, TAIL_BITS);
    for (int p = 63; p >= 0; p--) begin
      column = crc_zero_bits(column, 1);
      for (int o = 0; o < 32; o++) begin
        rows[64*o + p] = column[o];
      end
    end
    return rows;
  endfunction

  // state advance over 64 bits
  function automatic logic [32*32-1:0] state_rows();
    logic [32*32-1:0] rows;
    logic [31:0] column;
    rows = '0;
    column = crc_zero_bits(32'd1, 32);
    for (int q = 31; q >= 0; q--) begin
      column = crc_zero_bits(column, 1);
      for (int o = 0; o < 32; o++) begin
        rows[32*o + q] = column[o];
      end
    end
    return rows;
  endfunction

  localparam logic [32*64-1:0] CHUNK_ROWS = chunk_rows();
  localparam logic [32*32-1:0] STATE_ROWS = state_rows();
  localparam logic [31:0] CRC_START = crc_zero_bits(CRC_INIT, TAIL_BITS + 64);

  // build sequence
  logic [3:0] step;
  logic       commit;
  logic       load;
  logic       header_low;
  logic       header_high;
  logic       crc_first;
  logic       crc_run;
  logic       work_shift;

  // A build that finishes while the held block is being sent is dropped and a new one starts.
  // The build under way at a change of the restart fields starts again one cycle after the
  // change, once the receive units have taken their resync, so that the block after the change
  // is one build away and no block carries new restart fields with the old receive state.
  logic refresh;

  always_ff @(posedge clk) begin
    if (unit_reset) begin
      refresh <= 1'b0;
    end else begin
      refresh <= restart_changed;
    end
  end

  assign commit = (step == 4'(COMMIT_STEP)) & ~ctl_hold;
  assign load = (step == 4'd0) | (step == 4'(COMMIT_STEP)) | refresh;
  assign header_low = step == 4'd1;
  assign header_high = step == 4'd2;
  assign crc_first = step == 4'd3;
  assign crc_run = step != 4'(COMMIT_STEP);
  assign work_shift = step < 4'(CHUNKS + 4);

  // Reset leaves the sequence one cycle short of its first load, so that the first snapshot
  // sees restart fields that the window tracker steps as the core reset releases.
  always_ff @(posedge clk) begin
    if (unit_reset) begin
      step <= 4'hF;
    end else if (load) begin
      step <= 4'd1;
    end else begin
      step <= step + 4'd1;
    end
  end

  // snapshot
  logic                     snapshot_clk;
  logic [WINDOW_BLOCKS-1:0] snapshot_received;
  logic [15:0]              snapshot_ack;
  logic [15:0]              snapshot_limit;
  logic [15:0]              snapshot_count;
  logic [15:0]              snapshot_tx_base;
  logic                     snapshot_restart;
  logic [7:0]               snapshot_epoch;
  logic [7:0]               snapshot_echo;
  logic [5:0]               chunk_offset;

  arq_clock_gate u_snapshot_gate (
    .clk(clk),
    .enable(load | unit_reset),
    .test_enable(scan_en),
    .gated_clk(snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    if (unit_reset) begin
      snapshot_received <= '0;
      snapshot_ack <= '0;
      snapshot_limit <= '0;
      snapshot_count <= '0;
      snapshot_tx_base <= '0;
      snapshot_restart <= 1'b0;
      snapshot_epoch <= '0;
      snapshot_echo <= '0;
      chunk_offset <= '0;
    end else begin
      snapshot_received <= rx_received;
      snapshot_ack <= rx_ack_seq;
      snapshot_limit <= rx_deliver_seq + 16'(WINDOW_BLOCKS);
      snapshot_count <= rx_count;
      snapshot_tx_base <= tx_base_seq;
      snapshot_restart <= restart_pending;
      snapshot_epoch <= local_epoch;
      snapshot_echo <= far_epoch_echo;
      chunk_offset <= rx_ack_slot[5:0];
    end
  end

  // chunk fetch, starting at the chunk that holds the ack slot
  logic [CHUNKS-1:0][63:0]  received_chunks;
  logic [CHUNK_INDEX_W-1:0] fetch_index;
  logic [63:0]              fetch_chunk;
  logic [63:0]              previous_chunk;

  assign received_chunks = snapshot_received;

  always_ff @(posedge clk) begin
    if (unit_reset) begin
      fetch_index <= '0;
    end else if (load) begin
      fetch_index <= CHUNK_INDEX_W'(rx_ack_slot[SLOT_W-1:6]);
    end else if (fetch_index == CHUNK_INDEX_W'(CHUNKS - 1)) begin
      fetch_index <= '0;
    end else begin
      fetch_index <= fetch_index + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (unit_reset) begin
      fetch_chunk <= '0;
      previous_chunk <= '0;
    end else begin
      fetch_chunk <= received_chunks[fetch_index];
      previous_chunk <= fetch_chunk;
    end
  end

  // bits left below count
  logic [9:0] count_chunks;
  logic [5:0] count_bits;
  logic [63:0] count_mask;

  always_ff @(posedge clk) begin
    if (unit_reset) begin
      count_chunks <= '0;
      count_bits <= '0;
    end else if (load) begin
      count_chunks <= rx_count[15:6];
      count_bits <= rx_count[5:0];
    end else if (!(header_low | header_high)) begin
      if (count_chunks != 10'd0) begin
        count_chunks <= count_chunks - 10'd1;
      end else begin
        count_bits <= '0;
      end
    end
  end

  always_comb begin
    for (int t = 0; t < 64; t++) begin
      count_mask[t] = (count_chunks != 10'd0) | (6'(t) < count_bits);
    end
  end

  // chunk into the CRC and the bitmap
  logic [127:0] chunk_pair;
  logic [63:0]  bitmap_chunk;
  logic [63:0]  header_chunk_low;
  logic [63:0]  header_chunk_high;
  logic [63:0]  build_chunk;

  assign chunk_pair = {fetch_chunk, previous_chunk};
  assign bitmap_chunk = 64'(chunk_pair >> chunk_offset) & count_mask;

  assign header_chunk_low = {snapshot_limit, snapshot_ack, 30'd0, snapshot_restart, 1'b1};
  assign header_chunk_high = {16'd0, snapshot_echo, snapshot_epoch, snapshot_tx_base, snapshot_count};

  always_ff @(posedge clk) begin
    if (unit_reset) begin
      build_chunk <= '0;
    end else if (header_low) begin
      build_chunk <= header_chunk_low;
    end else if (header_high) begin
      build_chunk <= header_chunk_high;
    end else begin
      build_chunk <= bitmap_chunk;
    end
  end

  // CRC term of a chunk
  logic [31:0] crc_term;
  logic [31:0] crc_term_next;

  always_comb begin
    for (int o = 0; o < 32; o++) begin
      crc_term_next[o] = ^(build_chunk & CHUNK_ROWS[64*o +: 64]);
    end
  end

  always_ff @(posedge clk) begin
    if (unit_reset) begin
      crc_term <= '0;
    end else begin
      crc_term <= crc_term_next;
    end
  end

  // CRC state
  logic [31:0] crc_state;
  logic [31:0] crc_advanced;

  always_comb begin
    for (int o = 0; o < 32; o++) begin
      crc_advanced[o] = ^(crc_state & STATE_ROWS[32*o +: 32]);
    end
  end

  always_ff @(posedge clk) begin
    if (unit_reset) begin
      crc_state <= '0;
    end else if (crc_first) begin
      crc_state <= CRC_START ^ crc_term;
    end else if (crc_run) begin
      crc_state <= crc_advanced ^ crc_term;
    end
  end

  // bitmap assembly
  logic                     work_clk;
  logic [WINDOW_BLOCKS-1:0] work_bitmap;

  arq_clock_gate u_work_gate (
    .clk(clk),
    .enable(work_shift | unit_reset),
    .test_enable(scan_en),
    .gated_clk(work_clk)
  );

  always_ff @(posedge work_clk) begin
    if (unit_reset) begin
      work_bitmap <= '0;
    end else begin
      work_bitmap <= {build_chunk, work_bitmap[WINDOW_BLOCKS-1:64]};
    end
  end

  // held block
  logic                     held_clk;
  logic [WINDOW_BLOCKS-1:0] held_bitmap;
  logic [15:0]              held_ack;
  logic [15:0]              held_limit;
  logic [15:0]              held_count;
  logic [15:0]              held_tx_base;
  logic                     held_restart;
  logic [7:0]               held_epoch;
  logic [7:0]               held_echo;
  logic [31:0]              held_crc;

  arq_clock_gate u_held_gate (
    .clk(clk),
    .enable(commit | unit_reset),
    .test_enable(scan_en),
    .gated_clk(held_clk)
  );

  always_ff @(posedge held_clk) begin
    if (unit_reset) begin
      held_bitmap <= '0;
      held_ack <= '0;
      held_limit <= '0;
      held_count <= '0;
      held_tx_base <= '0;
      held_restart <= 1'b0;
      held_epoch <= '0;
      held_echo <= '0;
      held_crc <= '0;
    end else begin
      held_bitmap <= work_bitmap;
      held_ack <= snapshot_ack;
      held_limit <= snapshot_limit;
      held_count <= snapshot_count;
      held_tx_base <= snapshot_tx_base;
      held_restart <= snapshot_restart;
      held_epoch <= snapshot_epoch;
      held_echo <= snapshot_echo;
      held_crc <= ~crc_state;
    end
  end

  // A sent block is not offered again, and the builder does not commit while the arbiter holds.
  always_ff @(posedge clk) begin
    if (unit_reset) begin
      ctl_ready <= 1'b0;
    end else if (commit) begin
      ctl_ready <= 1'b1;
    end else if (ctl_sent) begin
      ctl_ready <= 1'b0;
    end
  end

  assign ctl_current = (held_restart == restart_pending) & (held_echo == far_epoch_echo);

  // NACK request
  // A gap counts as covered only by a snapshot taken in a later cycle, since the published count
  // that reports it follows the bitmap by a cycle. gap_after_work and gap_after_held note a gap
  // found after the snapshot of the block in build and of the held block, and nack_in_work and
  // nack_in_held a request already pending at that snapshot, which the block therefore reports.
  // The held block cannot change in the cycle of ctl_sent, because the arbiter holds from the
  // commit to the line on.
  logic gap_after_work;
  logic gap_after_held;
  logic nack_in_work;
  logic nack_in_held;
  logic nack_pending;

  always_ff @(posedge clk) begin
    if (unit_reset) begin
      gap_after_work <= 1'b0;
      gap_after_held <= 1'b0;
      nack_in_work <= 1'b0;
      nack_in_held <= 1'b0;
      nack_pending <= 1'b0;
    end else begin
      gap_after_work <= rx_gap | (gap_after_work & ~load);
      if (load) begin
        nack_in_work <= nack_pending;
      end
      if (commit) begin
        gap_after_held <= rx_gap | gap_after_work;
        nack_in_held <= nack_in_work;
      end else begin
        gap_after_held <= rx_gap | gap_after_held;
      end
      if (ctl_sent) begin
        nack_pending <= rx_gap | gap_after_held;
      end else begin
        nack_pending <= rx_gap | nack_pending;
      end
    end
  end

  assign ctl_nack = nack_pending & nack_in_held;

  // beat select
  logic [1023:0] held_block;
  logic [255:0]  held_beat0;
  logic [255:0]  held_beat1;
  logic [255:0]  held_beat2;
  logic [255:0]  held_beat3;

  assign held_block = {
    held_crc,
    {TAIL_BITS{1'b0}},
    held_bitmap,
    16'd0,
    held_echo,
    held_epoch,
    held_tx_base,
    held_count,
    held_limit,
    held_ack,
    30'd0,
    held_restart,
    1'b1
  };

  assign held_beat0 = held_block[255:0];
  assign held_beat1 = held_block[511:256];
  assign held_beat2 = held_block[767:512];
  assign held_beat3 = held_block[1023:768];

  always_comb begin
    case (ctl_beat_sel)
      2'd0: ctl_beat_data = held_beat0;
      2'd1: ctl_beat_data = held_beat1;
      2'd2: ctl_beat_data = held_beat2;
      default: ctl_beat_data = held_beat3;
    endcase
  end

endmodule
