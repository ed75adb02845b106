// Transmit segmenter: host frames into 128-byte blocks in the retransmit buffer.
// A two-entry skid takes the host stream, and a gearbox turns host beats into
// block beats with a 64-bit rotation that steps with the block index. Beats go
// to the buffer in the order 1, 2, 0, 3, so that the header and the CRC are
// known when they are needed. The buffer never refuses a beat, since we send
// only against credits that it returns, and a block counts as written once the
// buffer reports its descriptor written.
module arq_tx_segmenter #(
  parameter int WINDOW_BLOCKS = 512,
  parameter int WRITE_CREDITS = 3
) (
  input  logic                             clk,
  input  logic                             core_reset,
  input  logic                             port_reset,
  input  logic                             port_powered,
  input  logic                             power_on_reset,
  input  logic                             scan_en,

  input  logic [255:0]                     host_tx_tdata,
  input  logic [31:0]                      host_tx_tkeep,
  input  logic                             host_tx_tlast,
  input  logic                             host_tx_tvalid,
  output logic                             host_tx_tready,

  input  logic [15:0]                      cfg_window,
  input  logic [15:0]                      tx_base_seq,
  output logic [15:0]                      tx_write_seq,

  output logic                             txw_valid,
  output logic [3:0]                       txw_bank,
  output logic [7:0]                       txw_row,
  output logic [255:0]                     txw_data,
  input  logic                             txw_credit,

  output logic                             txdw_valid,
  output logic [$clog2(WINDOW_BLOCKS)-1:0] txdw_slot,
  output logic [31:0]                      txdw_data,
  input  logic                             txdw_done,

  output logic                             ev_frame_accepted,
  output logic                             ev_frame_dropped
);

  // local copy of the core reset, one register per unit
  logic unit_reset;

  always_ff @(posedge clk) begin
    unit_reset <= core_reset;
  end

  localparam int SLOT_W = $clog2(WINDOW_BLOCKS);
  localparam int BANKS = WINDOW_BLOCKS / 64;
  localparam int CHUNKS = 8;
  localparam int CHUNK_BITS = 256 / CHUNKS;

  localparam logic [1:0] COUNT_FULL = 2'd0;
  localparam logic [1:0] COUNT_TOTAL = 2'd1;
  localparam logic [1:0] COUNT_REMAINDER = 2'd2;

  typedef logic [31:0][255:0] data_matrix_t;
  typedef logic [31:0][31:0] state_matrix_t;

  // CRC matrices
  // Row i of each matrix selects the inputs whose parity gives bit i of the
  // CRC register. They are taken from the serial package function by feeding
  // it one set bit at a time, which is valid because the CRC is linear.
  function automatic data_matrix_t beat_matrix();
    data_matrix_t matrix;
    logic [31:0] column;
    matrix = '0;
    for (int j = 0; j < 256; j++) begin
      column = arq_pkg::crc32_beat(32'h0, 256'(1) << j);
      for (int i = 0; i < 32; i++) begin
        matrix[i][j] = column[i];
      end
    end
    return matrix;
  endfunction

  function automatic state_matrix_t advance_matrix(input int nbytes);
    state_matrix_t matrix;
    logic [31:0] column;
    matrix = '0;
    for (int j = 0; j < 32; j++) begin
      column = arq_pkg::crc32_bytes(32'(1) << j, 256'h0, nbytes);
      for (int i = 0; i < 32; i++) begin
        matrix[i][j] = column[i];
      end
    end
    return matrix;
  endfunction

  function automatic state_matrix_t header_matrix();
    state_matrix_t matrix;
    logic [31:0] column;
    matrix = '0;
    for (int j = 0; j < 32; j++) begin
      column = arq_pkg::crc32_beat(32'h0, 256'(1) << j);
      column = arq_pkg::crc32_beat(column, 256'h0);
      column = arq_pkg::crc32_beat(column, 256'h0);
      column = arq_pkg::crc32_last_beat(column, 256'h0);
      for (int i = 0; i < 32; i++) begin
        matrix[i][j] = column[i];
      end
    end
    return matrix;
  endfunction

  localparam data_matrix_t BEAT_MATRIX = beat_matrix();
  localparam state_matrix_t ADVANCE_32 = advance_matrix(32);
  localparam state_matrix_t ADVANCE_28 = advance_matrix(28);
  localparam state_matrix_t HEADER_MATRIX = header_matrix();

  // host stream skid
  logic [255:0] head_data;
  logic [31:0]  head_keep;
  logic         head_last;
  logic         head_valid;
  logic [255:0] spare_data;
  logic [31:0]  spare_keep;
  logic         spare_last;
  logic         spare_valid;
  logic         ready_q;
  logic         push;
  logic         pop;
  logic         head_free;
  logic         head_load;
  logic         spare_load;
  logic         head_valid_next;
  logic         spare_valid_next;
  logic         head_clk;
  logic         spare_clk;

  // The port reset reaches the handshake through a register, so that it
  // changes only at a clk edge. The host and push then agree on every beat,
  // and so does the frame record below, which takes push. Only the power-on
  // gate, cleared while both resets are low, acts at once.
  logic port_open;

  always_ff @(posedge clk) begin
    port_open <= ~port_reset;
  end

  assign host_tx_tready = ready_q & port_open & port_powered;
  assign push = host_tx_tvalid & host_tx_tready;
  assign head_free = ~head_valid | pop;
  assign head_load = head_free & (spare_valid | ready_q);
  assign spare_load = ready_q & ~(head_free & ~spare_valid);
  assign head_valid_next = head_free ? (spare_valid | push) : 1'b1;
  assign spare_valid_next = spare_load ? push : (spare_valid & ~head_free);

  always_ff @(posedge clk) begin
    if (unit_reset) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      spare_valid <= spare_valid_next;
      ready_q <= ~(head_valid_next & spare_valid_next);
    end
  end

  arq_clock_gate u_head_gate (
    .clk(clk),
    .enable(head_load | unit_reset),
    .test_enable(scan_en),
    .gated_clk(head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (unit_reset) begin
      head_data <= '0;
      head_keep <= '0;
      head_last <= 1'b0;
    end else if (spare_valid) begin
      head_data <= spare_data;
      head_keep <= spare_keep;
      head_last <= spare_last;
    end else begin
      head_data <= host_tx_tdata;
      head_keep <= host_tx_tkeep;
      head_last <= host_tx_tlast;
    end
  end

  arq_clock_gate u_spare_gate (
    .clk(clk),
    .enable(spare_load | unit_reset),
    .test_enable(scan_en),
    .gated_clk(spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    if (unit_reset) begin
      spare_data <= '0;
      spare_keep <= '0;
      spare_last <= 1'b0;
    end else begin
      spare_data <= host_tx_tdata;
      spare_keep <= host_tx_tkeep;
      spare_last <= host_tx_tlast;
    end
  end

  // head beat decode
  // A beat takes its bytes up to the first clear tkeep bit, and any beat that
  // is not full ends the frame as if tlast were set.
  logic [31:0]  keep_prefix;
  logic [32:0]  keep_edge;
  logic [5:0]   head_bytes;
  logic         head_end;
  logic         head_empty;
  logic [255:0] head_mask;

  // Prefix ANDs in five levels, so that the mask does not become a chain.
  logic [5:0][31:0] keep_levels;

  assign keep_levels[0] = head_keep;

  for (genvar l = 0; l < 5; l++) begin : g_keep_level
    for (genvar i = 0; i < 32; i++) begin : g_keep_bit
      if (((i >> l) & 1) == 1) begin : g_join
        assign keep_levels[l + 1][i] = keep_levels[l][i] & keep_levels[l][((i >> l) << l) - 1];
      end else begin : g_pass
        assign keep_levels[l + 1][i] = keep_levels[l][i];
      end
    end
  end

  assign keep_prefix = keep_levels[5];

  assign keep_edge = {1'b0, keep_prefix} ^ {keep_prefix, 1'b1};

  always_comb begin
    head_bytes = '0;
    for (int n = 1; n <= 32; n++) begin
      if (keep_edge[n]) begin
        head_bytes = head_bytes | 6'(n);
      end
    end
  end

  assign head_end = head_last | ~keep_prefix[31];
  assign head_empty = ~head_keep[0];

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      head_mask[8*i +: 8] = {8{keep_prefix[i]}};
    end
  end

  // gearbox state
  logic [1:0]   beat_index;
  logic [1:0]   block_phase;
  logic         in_frame;
  logic         frame_done;
  logic         final_here;
  logic         final_remainder;
  logic         dropping;
  logic [5:0]   end_bytes;
  logic [1:0]   end_beat;
  logic [1:0]   end_phase;
  logic [223:0] prev_data;
  logic         prev_clk;

  // block numbering
  logic [15:0]       next_seq;
  logic [3:0]        next_bank;
  logic [5:0]        next_block_row;
  logic [SLOT_W-1:0] next_slot;
  logic              space_q;
  logic [15:0]       window_used;

  assign window_used = next_seq - tx_base_seq;

  // gearbox control
  logic adv;
  logic starting;
  logic new_frame;
  logic head_ok;
  logic can_emit;
  logic emit;
  logic last_phase_beat;
  logic take_head;
  logic consume;
  logic discard;
  logic drop_pop;
  logic closing;
  logic overflow;
  logic end_here;
  logic end_now;
  logic closing_final;

  assign starting = beat_index == 2'd0;
  assign new_frame = starting & ~in_frame;
  assign head_ok = head_valid & ~dropping;
  assign can_emit = (frame_done | head_ok) & (~starting | space_q) & ~(new_frame & head_empty);
  assign emit = adv & can_emit;

  // The fourth beat of every fourth block needs no new host beat. The head
  // is still taken there when it is an empty beat that closes the frame, so
  // that the block just finished carries end of frame.
  assign last_phase_beat = (beat_index == 2'd3) & (block_phase == 2'd3);
  assign take_head = ~frame_done & (~last_phase_beat | head_empty);
  assign consume = emit & take_head;
  assign discard = head_ok & new_frame & head_empty;
  assign drop_pop = dropping & head_valid;
  assign pop = consume | discard | drop_pop;

  // The state below loads only on emit, so its terms leave emit out.
  assign closing = beat_index == 2'd3;
  assign overflow = closing & keep_prefix[5'd24 - {block_phase, 3'b000}];
  assign end_here = take_head & head_end;
  assign end_now = emit & end_here;
  assign closing_final = final_here | (end_here & ~overflow);

  // gearbox data
  logic [255:0] current_data;
  logic [447:0] window_data;
  logic [255:0] rotated;
  logic [255:0] gear_beat;

  assign current_data = head_data & head_mask & {256{~frame_done}};
  assign window_data = {current_data[223:0], prev_data};

  // With block index b, host byte i goes to beat byte (i + 4 + 8b) mod 32.
  always_comb begin
    case (block_phase)
      2'd0: rotated = window_data[24*8 +: 256];
      2'd1: rotated = window_data[16*8 +: 256];
      2'd2: rotated = window_data[8*8 +: 256];
      default: rotated = window_data[255:0];
    endcase
  end

  always_comb begin
    gear_beat = rotated;
    if (beat_index == 2'd0) begin
      gear_beat[31:0] = '0;
    end
    if (beat_index == 2'd3) begin
      gear_beat[255:224] = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (unit_reset) begin
      beat_index <= '0;
      block_phase <= '0;
      in_frame <= 1'b0;
      frame_done <= 1'b0;
      final_here <= 1'b0;
      final_remainder <= 1'b0;
      end_bytes <= '0;
      end_beat <= '0;
      end_phase <= '0;
    end else if (emit) begin
      beat_index <= beat_index + 2'd1;
      if (end_here) begin
        end_bytes <= head_bytes;
        end_beat <= beat_index;
        end_phase <= block_phase;
      end
      if (closing & closing_final) begin
        in_frame <= 1'b0;
        frame_done <= 1'b0;
        final_here <= 1'b0;
        final_remainder <= 1'b0;
        block_phase <= '0;
      end else if (closing) begin
        in_frame <= 1'b1;
        frame_done <= frame_done | end_here;
        final_here <= end_here;
        final_remainder <= end_here;
        block_phase <= block_phase + 2'd1;
      end else begin
        in_frame <= 1'b1;
        frame_done <= frame_done | end_here;
        final_here <= final_here | end_here;
      end
    end
  end

  arq_clock_gate u_prev_gate (
    .clk(clk),
    .enable(emit | unit_reset),
    .test_enable(scan_en),
    .gated_clk(prev_clk)
  );

  always_ff @(posedge prev_clk) begin
    if (unit_reset) begin
      prev_data <= '0;
    end else begin
      prev_data <= current_data[255:32] & {224{take_head}};
    end
  end

  // host frame state across a core reset
  // These flops see only the power-on reset, so that a core reset remembers
  // whether it cut a host frame, and only then are beats dropped up to the next
  // end. After power-up nothing is known, so the first frame end is awaited.
  logic        push_q;
  logic        push_last_q;
  logic [31:0] push_keep_q;
  logic        host_mid_frame;

  always_ff @(posedge clk) begin
    if (power_on_reset) begin
      push_q <= 1'b0;
      push_last_q <= 1'b0;
      push_keep_q <= '0;
      host_mid_frame <= 1'b1;
    end else begin
      push_q <= push;
      push_last_q <= host_tx_tlast;
      push_keep_q <= host_tx_tkeep;
      if (push_q) begin
        host_mid_frame <= ~push_last_q & (&push_keep_q);
      end
    end
  end

  // drop after reset
  always_ff @(posedge clk) begin
    if (unit_reset) begin
      dropping <= host_mid_frame;
      ev_frame_dropped <= 1'b0;
      ev_frame_accepted <= 1'b0;
    end else begin
      if (drop_pop & head_end) begin
        dropping <= 1'b0;
      end
      ev_frame_dropped <= drop_pop & head_end;
      ev_frame_accepted <= end_now;
    end
  end

  // block numbering and window space
  // The numbering steps under a clock gate, so that the emit decision reaches
  // only the gate and never the incrementers.
  logic number_clk;

  always_ff @(posedge clk) begin
    if (unit_reset) begin
      space_q <= 1'b0;
    end else begin
      space_q <= window_used < cfg_window;
    end
  end

  arq_clock_gate u_number_gate (
    .clk(clk),
    .enable((emit & starting) | unit_reset),
    .test_enable(scan_en),
    .gated_clk(number_clk)
  );

  always_ff @(posedge number_clk) begin
    if (unit_reset) begin
      next_seq <= '0;
      next_bank <= '0;
      next_block_row <= '0;
      next_slot <= '0;
    end else begin
      next_seq <= next_seq + 16'd1;
      if (next_bank == 4'(BANKS - 1)) begin
        next_bank <= '0;
        next_block_row <= next_block_row + 6'd1;
      end else begin
        next_bank <= next_bank + 4'd1;
      end
      if (next_slot == SLOT_W'(WINDOW_BLOCKS - 1)) begin
        next_slot <= '0;
      end else begin
        next_slot <= next_slot + SLOT_W'(1);
      end
    end
  end

  // gearbox output register
  logic              bb_valid;
  logic [1:0]        bb_beat;
  logic              bb_last;
  logic [255:0]      bb_data;
  logic              bb_eof;
  logic [1:0]        bb_count_mode;
  logic              bb_sof;
  logic [15:0]       bb_seq;
  logic [3:0]        bb_bank;
  logic [5:0]        bb_block_row;
  logic [SLOT_W-1:0] bb_slot;
  logic              bb_clk;

  always_ff @(posedge clk) begin
    if (unit_reset) begin
      bb_valid <= 1'b0;
      bb_beat <= '0;
      bb_last <= 1'b0;
      bb_eof <= 1'b0;
      bb_count_mode <= COUNT_FULL;
      bb_sof <= 1'b0;
      bb_seq <= '0;
      bb_bank <= '0;
      bb_block_row <= '0;
      bb_slot <= '0;
    end else if (adv) begin
      bb_valid <= can_emit;
      if (can_emit) begin
        bb_beat <= beat_index;
        bb_last <= closing;
        bb_eof <= closing_final;
        if (~closing_final) begin
          bb_count_mode <= COUNT_FULL;
        end else if (final_remainder) begin
          bb_count_mode <= COUNT_REMAINDER;
        end else begin
          bb_count_mode <= COUNT_TOTAL;
        end
        if (starting) begin
          bb_sof <= ~in_frame;
          bb_seq <= next_seq;
          bb_bank <= next_bank;
          bb_block_row <= next_block_row;
          bb_slot <= next_slot;
        end
      end
    end
  end

  arq_clock_gate u_bb_gate (
    .clk(clk),
    .enable(emit | unit_reset),
    .test_enable(scan_en),
    .gated_clk(bb_clk)
  );

  always_ff @(posedge bb_clk) begin
    if (unit_reset) begin
      bb_data <= '0;
    end else begin
      bb_data <= gear_beat;
    end
  end

  // header of the block in the gearbox output register
  logic [6:0]  count_total;
  logic [6:0]  count_remainder;
  logic [6:0]  block_count;
  logic [31:0] header;

  assign count_total = {end_beat, end_phase, 3'b000} + {1'b0, end_bytes};
  assign count_remainder = {2'b00, end_phase, 3'b000} + {1'b0, end_bytes} - 7'd24;

  always_comb begin
    case (bb_count_mode)
      COUNT_TOTAL: block_count = count_total;
      COUNT_REMAINDER: block_count = count_remainder;
      default: block_count = 7'(arq_pkg::PAYLOAD_BYTES);
    endcase
  end

  always_comb begin
    header = '0;
    header[arq_pkg::HDR_SOF] = bb_sof;
    header[arq_pkg::HDR_EOF] = bb_eof;
    header[arq_pkg::HDR_BYTES_MSB:arq_pkg::HDR_BYTES_LSB] = block_count;
    header[arq_pkg::HDR_SEQ_MSB:arq_pkg::HDR_SEQ_LSB] = bb_seq;
  end

  // CRC partial sums
  // Beat 3 is moved up by four bytes before the partial sums, so that the
  // 32-byte matrix yields the contribution of its 28 bytes ahead of the CRC.
  // The flag bb_last copies bb_beat == 3 into a flop of its own, because it
  // selects all 256 inputs.
  logic [255:0]                   crc_input;
  logic [CHUNKS-1:0][31:0]        chunk_sum;
  logic [CHUNKS-1:0][31:0]        partial;
  logic                           p_valid;
  logic [1:0]                     p_beat;
  logic                           p_last;
  logic [3:0]                     p_bank;
  logic [5:0]                     p_block_row;
  logic [SLOT_W-1:0]              p_slot;
  logic [31:0]                    p_header;
  logic                           partial_clk;

  assign crc_input = bb_last ? {bb_data[223:0], 32'h0} : bb_data;

  always_comb begin
    for (int c = 0; c < CHUNKS; c++) begin
      for (int i = 0; i < 32; i++) begin
        chunk_sum[c][i] = ^(crc_input[c*CHUNK_BITS +: CHUNK_BITS] & BEAT_MATRIX[i][c*CHUNK_BITS +: CHUNK_BITS]);
      end
    end
  end

  arq_clock_gate u_partial_gate (
    .clk(clk),
    .enable((adv & bb_valid) | unit_reset),
    .test_enable(scan_en),
    .gated_clk(partial_clk)
  );

  always_ff @(posedge partial_clk) begin
    if (unit_reset) begin
      partial <= '0;
    end else begin
      partial <= chunk_sum;
    end
  end

  always_ff @(posedge clk) begin
    if (unit_reset) begin
      p_valid <= 1'b0;
      p_beat <= '0;
      p_last <= 1'b0;
      p_bank <= '0;
      p_block_row <= '0;
      p_slot <= '0;
      p_header <= '0;
    end else if (adv) begin
      p_valid <= bb_valid;
      if (bb_valid) begin
        p_beat <= bb_beat;
        p_last <= bb_last;
      end
      if (bb_valid & bb_last) begin
        p_bank <= bb_bank;
        p_block_row <= bb_block_row;
        p_slot <= bb_slot;
        p_header <= header;
      end
    end
  end

  // CRC accumulation
  logic [31:0] crc_state;
  logic [31:0] crc_start;
  logic [31:0] partial_total;
  logic [31:0] crc_advanced;
  logic [31:0] crc_tail;
  logic [31:0] crc_header;
  logic [31:0] crc_value;

  assign crc_start = (p_beat == 2'd0) ? arq_pkg::CRC_INIT : crc_state;

  always_comb begin
    partial_total = '0;
    for (int c = 0; c < CHUNKS; c++) begin
      partial_total = partial_total ^ partial[c];
    end
  end

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      crc_advanced[i] = ^(crc_start & ADVANCE_32[i]);
      crc_tail[i] = ^(crc_state & ADVANCE_28[i]);
      crc_header[i] = ^(p_header & HEADER_MATRIX[i]);
    end
  end

  assign crc_value = ~(crc_tail ^ partial_total ^ crc_header);

  always_ff @(posedge clk) begin
    if (unit_reset) begin
      crc_state <= '0;
    end else if (adv & p_valid & ~p_last) begin
      crc_state <= crc_advanced ^ partial_total;
    end
  end

  // held beats 0 and 3
  logic [255:0] hold_data;
  logic         hold_clk;

  arq_clock_gate u_hold_gate (
    .clk(clk),
    .enable((adv & bb_valid & ((bb_beat == 2'd0) | bb_last)) | unit_reset),
    .test_enable(scan_en),
    .gated_clk(hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    if (unit_reset) begin
      hold_data <= '0;
    end else begin
      hold_data <= bb_data;
    end
  end

  // write credits
  // The buffer takes every beat that we send, so we spend a credit per beat and
  // one of two descriptor credits per last beat. Both returns cross the die and
  // are registered here, and a registered return can be spent at once, which
  // lets three credits keep one beat a cycle going.
  localparam int CREDIT_W = $clog2(WRITE_CREDITS + 1);

  logic                credit_return;
  logic                done_return;
  logic [CREDIT_W-1:0] credits;
  logic [CREDIT_W-1:0] credits_after;
  logic                credit_ok;
  logic [1:0]          descriptor_credits;
  logic [1:0]          descriptor_credits_after;
  logic                descriptor_ok;

  // buffer write register
  // Beats leave in the order 1, 2, 0, 3, each for exactly one cycle. The
  // descriptor leaves with beat 3.
  logic write_beat3;
  logic write_beat0;
  logic write_middle;
  logic write_load;
  logic send;
  logic send_last;
  logic write_clk;

  assign write_beat3 = p_valid & p_last;
  assign write_beat0 = bb_valid & bb_last;
  assign write_middle = bb_valid & (bb_beat[1] ^ bb_beat[0]);
  assign write_load = write_beat3 | write_beat0 | write_middle;
  assign adv = ~write_load | ((credit_ok | credit_return) & (~write_beat3 | descriptor_ok | done_return));
  assign send = write_load & adv;
  assign send_last = write_beat3 & adv;

  assign credits_after = credits + CREDIT_W'(credit_return) - CREDIT_W'(send);
  assign descriptor_credits_after = descriptor_credits + 2'(done_return) - 2'(send_last);

  always_ff @(posedge clk) begin
    if (unit_reset) begin
      credit_return <= 1'b0;
      done_return <= 1'b0;
      credits <= CREDIT_W'(WRITE_CREDITS);
      credit_ok <= 1'b1;
      descriptor_credits <= 2'd2;
      descriptor_ok <= 1'b1;
    end else begin
      credit_return <= txw_credit;
      done_return <= txdw_done;
      credits <= credits_after;
      credit_ok <= credits_after != '0;
      descriptor_credits <= descriptor_credits_after;
      descriptor_ok <= descriptor_credits_after != 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (unit_reset) begin
      txw_valid <= 1'b0;
      txw_bank <= '0;
      txw_row <= '0;
    end else begin
      txw_valid <= send;
      if (send & write_beat3) begin
        txw_bank <= p_bank;
        txw_row <= {p_block_row, 2'd3};
      end else if (send & write_beat0) begin
        txw_bank <= bb_bank;
        txw_row <= {bb_block_row, 2'd0};
      end else if (send) begin
        txw_bank <= bb_bank;
        txw_row <= {bb_block_row, bb_beat};
      end
    end
  end

  arq_clock_gate u_write_gate (
    .clk(clk),
    .enable(send | unit_reset),
    .test_enable(scan_en),
    .gated_clk(write_clk)
  );

  always_ff @(posedge write_clk) begin
    if (unit_reset) begin
      txw_data <= '0;
    end else if (write_beat3) begin
      txw_data <= {crc_value, hold_data[223:0]};
    end else if (write_beat0) begin
      txw_data <= {hold_data[255:32], header};
    end else begin
      txw_data <= bb_data;
    end
  end

  // descriptor and commit
  // A block counts as written once the buffer reports its descriptor written,
  // which it does only after the block's last beat is in its bank.
  always_ff @(posedge clk) begin
    if (unit_reset) begin
      txdw_valid <= 1'b0;
      txdw_slot <= '0;
      txdw_data <= '0;
      tx_write_seq <= '0;
    end else begin
      txdw_valid <= send_last;
      if (send_last) begin
        txdw_slot <= p_slot;
        txdw_data <= {23'h0, p_header[arq_pkg::HDR_BYTES_MSB:arq_pkg::HDR_BYTES_LSB],
                      p_header[arq_pkg::HDR_EOF], p_header[arq_pkg::HDR_SOF]};
      end
      if (done_return) begin
        tx_write_seq <= tx_write_seq + 16'd1;
      end
    end
  end

endmodule
