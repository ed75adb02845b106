// Receive checker: line input register, block framing, CRC-32 and the data block window check.
// Every registered beat is shown to the window tracker with its index, and the registered verdict
// rx_block_good rises in the cycle after beat 3 of a well-framed block whose CRC matches. A data
// block is checked against the receive window and the received bitmap in the two cycles after its
// header, so its beats are written into the reassembly buffer from a two-stage delay line, and its
// received bit is requested only on a good CRC.
module arq_rx_checker
  import arq_pkg::*;
#(
  parameter int WINDOW_BLOCKS = 512,
  localparam int SLOT_W = $clog2(WINDOW_BLOCKS),
  localparam int BASE_W = SLOT_W + 1
) (
  input  logic                     clk,
  input  logic                     core_reset,
  input  logic                     rst_n,
  input  logic                     presetn,
  input  logic                     test_mode,

  input  logic [255:0]             line_rx_data,
  input  logic                     line_rx_last,
  input  logic                     line_rx_valid,
  output logic                     line_rx_ready,

  output logic                     rx_beat_valid,
  output logic [1:0]               rx_beat_index,
  output logic [255:0]             rx_beat_data,
  output logic                     rx_block_good,

  input  logic                     rx_resync_armed,
  input  logic                     rx_resync_good,
  input  logic                     rx_synced,
  input  logic [15:0]              rx_deliver_seq,
  input  logic [BASE_W-1:0]        rx_slot_base,
  input  logic [WINDOW_BLOCKS-1:0] rx_received,

  output logic                     rxw_open,
  output logic [BASE_W-1:0]        rxw_slot,
  output logic                     rxw_valid,
  output logic [1:0]               rxw_beat,
  output logic [255:0]             rxw_data,
  output logic                     rxdw_valid,
  output logic [SLOT_W-1:0]        rxdw_slot,
  output logic [31:0]              rxdw_data,

  output logic                     rx_done_valid,
  output logic [15:0]              rx_done_seq,
  output logic [SLOT_W-1:0]        rx_done_slot,

  output logic                     ev_block_accepted,
  output logic                     ev_crc_error,
  output logic                     ev_block_rejected,
  output logic                     ev_control_accepted
);

  // local copy of the core reset, one register per unit
  logic unit_reset;

  always_ff @(posedge clk) begin
    unit_reset <= core_reset;
  end

  // resync register, in step with the receive tracker and the deliver unit
  logic rx_resync;

  always_ff @(posedge clk) begin
    if (unit_reset) begin
      rx_resync <= 1'b0;
    end else begin
      rx_resync <= rx_resync_armed & rx_resync_good;
    end
  end

  // input register
  logic         ready_q;
  logic         in_valid;
  logic         in_last;
  logic [255:0] in_data;

  always_ff @(posedge clk) begin
    if (unit_reset) begin
      ready_q <= 1'b0;
      in_valid <= 1'b0;
      in_last <= 1'b0;
      in_data <= '0;
    end else begin
      ready_q <= 1'b1;
      in_valid <= line_rx_valid & ready_q;
      in_last <= line_rx_last;
      in_data <= line_rx_data;
    end
  end

  // The ready gate has a reset synchronizer of its own, kept inside the unit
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

  assign line_rx_ready = ready_q & port_open & port_powered;

  // The window tracker takes the low half of each beat from a copy of its
  // own, because in_data also feeds the CRC trees and those wires delayed
  // the bitmap rotation behind it. The copy loads only while we are ready,
  // which keeps Yosys from merging it into in_data.
  logic [127:0] beat_low_copy;

  always_ff @(posedge clk) begin
    if (unit_reset) begin
      beat_low_copy <= '0;
    end else if (ready_q) begin
      beat_low_copy <= line_rx_data[127:0];
    end
  end

  // beat position
  logic [1:0] beat_index;
  logic       overlong;
  logic       beat_present;
  logic       block_end;
  logic       early_last;

  always_ff @(posedge clk) begin
    if (unit_reset) begin
      beat_index <= '0;
      overlong <= 1'b0;
    end else if (in_valid) begin
      if (in_last) begin
        beat_index <= '0;
        overlong <= 1'b0;
      end else if (beat_index == 2'd3) begin
        overlong <= 1'b1;
      end else begin
        beat_index <= beat_index + 2'd1;
      end
    end
  end

  assign beat_present = in_valid & ~overlong;
  assign block_end = beat_present & (beat_index == 2'd3);
  assign early_last = beat_present & in_last & (beat_index != 2'd3);

  assign rx_beat_valid = beat_present;
  assign rx_beat_index = beat_index;
  assign rx_beat_data = {in_data[255:128], beat_low_copy};

  // CRC-32 as XOR trees
  localparam int CRC_INPUTS = 288;

  function automatic logic [31:0][CRC_INPUTS-1:0] crc_matrix();
    logic [31:0][CRC_INPUTS-1:0] matrix;
    logic [31:0] column;
    for (int k = 0; k < CRC_INPUTS; k++) begin
      if (k < 256) begin
        column = crc32_beat(32'h0, 256'(1) << k);
      end else begin
        column = crc32_beat(32'(1) << (k - 256), 256'h0);
      end
      for (int j = 0; j < 32; j++) begin
        matrix[j][k] = column[j];
      end
    end
    return matrix;
  endfunction

  // register left after a block that carries its own CRC, whatever the block holds
  function automatic logic [31:0] crc_residue();
    logic [31:0] state;
    state = crc32_beat(CRC_INIT, 256'h0);
    state = crc32_beat(state, 256'h0);
    state = crc32_beat(state, 256'h0);
    return crc32_beat(state, {~crc32_last_beat(state, 256'h0), 224'h0});
  endfunction

  localparam logic [31:0][CRC_INPUTS-1:0] BEAT_MATRIX = crc_matrix();
  localparam logic [31:0] CRC_RESIDUE = crc_residue();

  logic [31:0] crc_state;
  logic [31:0] crc_next;
  logic        crc_match;

  always_comb begin
    for (int j = 0; j < 32; j++) begin
      crc_next[j] = ^({crc_state, in_data} & BEAT_MATRIX[j]);
    end
  end

  // the register is seeded after every last, so no seed mux sits in the verdict path
  always_ff @(posedge clk) begin
    if (unit_reset) begin
      crc_state <= CRC_INIT;
    end else if (in_valid && in_last) begin
      crc_state <= CRC_INIT;
    end else if (beat_present) begin
      crc_state <= crc_next;
    end
  end

  // Beat 3 is run through whole, its stored CRC included, and must leave the
  // residue. The verdict goes to the window tracker registered, because there
  // it gates every map update.
  logic block_good;

  assign crc_match = crc_next == CRC_RESIDUE;
  assign block_good = block_end & in_last & crc_match;

  always_ff @(posedge clk) begin
    if (unit_reset) begin
      rx_block_good <= 1'b0;
    end else begin
      rx_block_good <= block_good;
    end
  end

  // Header, slot of the sequence number. The slot is also registered as a
  // group and a low one-hot, so that the received lookup in the next cycle is
  // an AND-OR rather than a mux behind a 10-bit select. Those two load in
  // every cycle, since only the cycle after a header reads them, which keeps
  // them off the header enable.
  localparam int RECEIVED_GROUPS = 2 * WINDOW_BLOCKS / 32;

  logic              header_here;
  logic              head_pending;
  logic              head_data;
  logic              head_bytes_ok;
  logic [15:0]       head_seq;
  logic [BASE_W-1:0] head_slot_raw;
  logic [BASE_W-1:0] head_slot_sum;
  logic [31:0]       head_slot_low;
  logic [RECEIVED_GROUPS-1:0] head_slot_group;
  logic              resync_seen;

  assign header_here = beat_present & (beat_index == 2'd0);
  assign head_slot_sum = in_data[HDR_SEQ_LSB +: BASE_W] + rx_slot_base;

  always_ff @(posedge clk) begin
    if (unit_reset) begin
      head_pending <= 1'b0;
      head_data <= 1'b0;
      head_bytes_ok <= 1'b0;
      head_seq <= '0;
      head_slot_raw <= '0;
      head_slot_low <= '0;
      head_slot_group <= '0;
      resync_seen <= 1'b0;
    end else begin
      head_pending <= header_here;
      resync_seen <= rx_resync;
      if (header_here) begin
        head_data <= ~in_data[HDR_TYPE];
        head_bytes_ok <= (in_data[HDR_BYTES_MSB:HDR_BYTES_LSB] != '0)
                         && (in_data[HDR_BYTES_MSB:HDR_BYTES_LSB] <= 7'(PAYLOAD_BYTES));
        head_seq <= in_data[HDR_SEQ_MSB:HDR_SEQ_LSB];
        head_slot_raw <= head_slot_sum;
      end
      for (int j = 0; j < 32; j++) begin
        head_slot_low[j] <= head_slot_sum[4:0] == 5'(j);
      end
      for (int g = 0; g < RECEIVED_GROUPS; g++) begin
        head_slot_group[g] <= head_slot_sum[BASE_W-1:5] == (BASE_W - 5)'(g);
      end
    end
  end

  // window check and received lookup
  logic [15:0]              window_offset;
  logic                     in_window;
  logic [2*WINDOW_BLOCKS-1:0] received_twice;
  logic [RECEIVED_GROUPS-1:0] received_group;
  logic                     already_received;
  logic                     accept_now;
  logic                     accepted;
  logic [SLOT_W-1:0]        head_slot;

  assign window_offset = head_seq - rx_deliver_seq;
  assign in_window = window_offset < 16'(WINDOW_BLOCKS);
  assign received_twice = {rx_received, rx_received};

  always_comb begin
    for (int g = 0; g < RECEIVED_GROUPS; g++) begin
      received_group[g] = |(received_twice[32 * g +: 32] & head_slot_low);
    end
  end

  assign already_received = |(received_group & head_slot_group);

  // a header decoded in the resync cycle used the old slot base, so its block is dropped
  assign accept_now = head_pending & head_data & head_bytes_ok & rx_synced & ~resync_seen
                      & in_window & ~already_received;

  always_ff @(posedge clk) begin
    if (unit_reset) begin
      accepted <= 1'b0;
      head_slot <= '0;
    end else begin
      if (rx_resync) begin
        accepted <= 1'b0;
      end else if (head_pending) begin
        accepted <= accept_now;
      end
      if (head_pending) begin
        head_slot <= (head_slot_raw >= BASE_W'(WINDOW_BLOCKS))
                     ? SLOT_W'(head_slot_raw - BASE_W'(WINDOW_BLOCKS))
                     : SLOT_W'(head_slot_raw);
      end
    end
  end

  assign rxw_open = head_pending;
  assign rxw_slot = head_slot_raw;

  // write delay line
  logic         delay1_valid;
  logic [1:0]   delay1_beat;
  logic [255:0] delay1_data;
  logic         delay2_valid;
  logic [1:0]   delay2_beat;
  logic [255:0] delay2_data;

  always_ff @(posedge clk) begin
    if (unit_reset) begin
      delay1_valid <= 1'b0;
      delay1_beat <= '0;
      delay1_data <= '0;
      delay2_valid <= 1'b0;
      delay2_beat <= '0;
      delay2_data <= '0;
    end else begin
      delay1_valid <= beat_present;
      delay1_beat <= beat_index;
      delay1_data <= in_data;
      delay2_valid <= delay1_valid;
      delay2_beat <= delay1_beat;
      delay2_data <= delay1_data;
    end
  end

  assign rxw_valid = delay2_valid & accepted;
  assign rxw_beat = delay2_beat;
  assign rxw_data = delay2_data;
  assign rxdw_valid = delay2_valid & accepted & (delay2_beat == 2'd0);
  assign rxdw_slot = head_slot;
  assign rxdw_data = delay2_data[31:0];

  // Block verdict. The received bit is requested straight from beat 3, so
  // that a copy of the block right behind it already finds the bit set. The
  // rest follows one cycle later from registered signals, while the header
  // still belongs to this block.
  logic taken;
  logic block_checked;
  logic early_seen;
  logic good_data;

  assign taken = block_good & head_data & accepted & ~rx_resync;
  assign good_data = rx_block_good & head_data;

  always_ff @(posedge clk) begin
    if (unit_reset) begin
      rx_done_valid <= 1'b0;
      rx_done_seq <= '0;
      rx_done_slot <= '0;
      block_checked <= 1'b0;
      early_seen <= 1'b0;
      ev_block_accepted <= 1'b0;
      ev_crc_error <= 1'b0;
      ev_block_rejected <= 1'b0;
      ev_control_accepted <= 1'b0;
    end else begin
      rx_done_valid <= taken;
      rx_done_seq <= head_seq;
      rx_done_slot <= head_slot;
      block_checked <= block_end;
      early_seen <= early_last;
      ev_block_accepted <= rx_done_valid;
      ev_crc_error <= (block_checked & ~rx_block_good) | early_seen;
      ev_block_rejected <= good_data & ~rx_done_valid;
      ev_control_accepted <= rx_block_good & ~head_data;
    end
  end

endmodule
