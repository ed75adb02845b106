// Retransmit buffer: data banks, descriptor macros and their arbitration.
// A read maps its slot to bank and row through a constant table, uses the bank
// in the next cycle and returns through a one-hot mux and register, three
// cycles after the request. Segmenter beats wait in one write register per bank
// pair while the reader holds their bank, and a descriptor write is accepted
// only when every beat accepted before it has reached its bank.
module arq_tx_buffer #(
  parameter int WINDOW_BLOCKS = 512
) (
  input  logic                             clk,
  input  logic                             core_reset,
  input  logic                             scan_en,

  input  logic                             txw_valid,
  input  logic [3:0]                       txw_bank,
  input  logic [7:0]                       txw_row,
  input  logic [255:0]                     txw_data,
  output logic                             txw_ready,

  input  logic                             txdw_valid,
  input  logic [$clog2(WINDOW_BLOCKS)-1:0] txdw_slot,
  input  logic [31:0]                      txdw_data,
  output logic                             txdw_ready,

  input  logic                             txr_valid,
  input  logic [$clog2(WINDOW_BLOCKS)-1:0] txr_slot,
  input  logic [1:0]                       txr_beat,
  output logic                             txr_data_valid,
  output logic [255:0]                     txr_data,

  input  logic                             txaw_valid,
  input  logic [$clog2(WINDOW_BLOCKS)-1:0] txaw_slot,
  input  logic [31:0]                      txaw_data,

  input  logic                             txtr_valid,
  input  logic [$clog2(WINDOW_BLOCKS)-1:0] txtr_slot,
  output logic                             txtr_ready,
  output logic                             txtr_data_valid,
  output logic [31:0]                      txtr_data
);

  localparam int SLOT_W = $clog2(WINDOW_BLOCKS);
  localparam int BANKS = WINDOW_BLOCKS / 64;
  localparam int PAIRS = (BANKS + 1) / 2;
  localparam int MACROS = (WINDOW_BLOCKS + 255) / 256;
  localparam int MACRO_W = SLOT_W - 8;
  localparam int MAP_W = 6 + BANKS;

  typedef logic [2**SLOT_W-1:0][MAP_W-1:0] slot_map_t;

  // slot to bank and row
  // Entry s holds the row block s div BANKS and the bank s mod BANKS as a
  // one-hot code. Unused entries past the window read as no bank.
  function automatic slot_map_t slot_map();
    slot_map_t map;
    for (int s = 0; s < 2**SLOT_W; s++) begin
      map[s] = '0;
    end
    for (int s = 0; s < WINDOW_BLOCKS; s++) begin
      map[s][MAP_W-1:BANKS] = 6'(s / BANKS);
      map[s][s % BANKS] = 1'b1;
    end
    return map;
  endfunction

  localparam slot_map_t SLOT_MAP = slot_map();

  // read request stage
  logic [MAP_W-1:0]  read_map;
  logic [BANKS-1:0]  read_now;
  logic [7:0]        read_row;
  logic [BANKS-1:0]  read_out_select;
  logic              read_out_valid;

  assign read_map = SLOT_MAP[txr_slot];

  always_ff @(posedge clk) begin
    if (core_reset) begin
      read_now <= '0;
      read_row <= '0;
      read_out_select <= '0;
      read_out_valid <= 1'b0;
    end else begin
      read_now <= read_map[BANKS-1:0] & {BANKS{txr_valid}};
      read_row <= {read_map[MAP_W-1:BANKS], txr_beat};
      read_out_select <= read_now;
      read_out_valid <= |read_now;
    end
  end

  // write registers per bank pair
  logic [PAIRS-1:0]              pair_select;
  logic [PAIRS-1:0]              pending;
  logic [PAIRS-1:0]              pending_mark;
  logic [PAIRS-1:0]              pending_upper;
  logic [PAIRS-1:0][7:0]         pending_row;
  logic [PAIRS-1:0][255:0]       pending_data;
  logic [PAIRS-1:0]              blocked;
  logic [PAIRS-1:0]              pair_free;
  logic [PAIRS-1:0]              accept;
  logic                          fence_clear;
  logic                          descriptor_accept;

  always_comb begin
    for (int p = 0; p < PAIRS; p++) begin
      pair_select[p] = txw_bank[3:1] == 3'(p);
      if (pending_upper[p] & (2 * p + 1 < BANKS)) begin
        blocked[p] = read_now[(2 * p + 1) % BANKS];
      end else begin
        blocked[p] = read_now[2 * p];
      end
    end
  end

  assign pair_free = ~pending | ~blocked;
  assign accept = pair_select & pair_free & {PAIRS{txw_valid}};
  assign txw_ready = |(pair_select & pair_free);
  assign fence_clear = ~|(pending & pending_mark);
  assign descriptor_accept = txdw_valid & txdw_ready;

  // A beat is marked when it is accepted while no descriptor waits, or when it
  // is still held as a descriptor is accepted. Marked beats belong to the
  // block whose descriptor comes next, and only they hold that descriptor off.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      pending <= '0;
      pending_mark <= '0;
    end else begin
      for (int p = 0; p < PAIRS; p++) begin
        pending[p] <= accept[p] | (pending[p] & blocked[p]);
        if (accept[p]) begin
          pending_mark[p] <= ~txdw_valid | descriptor_accept;
        end else if (descriptor_accept) begin
          pending_mark[p] <= 1'b1;
        end
      end
    end
  end

  for (genvar p = 0; p < PAIRS; p++) begin : g_pair
    logic         pair_clk;
    logic         upper;
    logic [7:0]   row;
    logic [255:0] data;

    arq_clock_gate u_pair_gate (
      .clk(clk),
      .enable(accept[p] | core_reset),
      .test_enable(scan_en),
      .gated_clk(pair_clk)
    );

    always_ff @(posedge pair_clk) begin
      if (core_reset) begin
        upper <= 1'b0;
        row <= '0;
        data <= '0;
      end else begin
        upper <= txw_bank[0];
        row <= txw_row;
        data <= txw_data;
      end
    end

    assign pending_upper[p] = upper;
    assign pending_row[p] = row;
    assign pending_data[p] = data;
  end

  // data banks
  logic [BANKS-1:0][255:0] bank_data;

  for (genvar m = 0; m < BANKS; m++) begin : g_bank
    logic       bank_write;
    logic [7:0] bank_address;

    assign bank_write = pending[m / 2] & (pending_upper[m / 2] == 1'(m % 2)) & ~read_now[m];
    assign bank_address = read_now[m] ? read_row : pending_row[m / 2];

    arq_sram_256x256 u_sram (
      .clk(clk),
      .enable(read_now[m] | bank_write),
      .write(bank_write),
      .address(bank_address),
      .write_data(pending_data[m / 2]),
      .read_data(bank_data[m])
    );
  end

  // read data register
  logic [255:0] read_mux;
  logic         read_clk;

  always_comb begin
    read_mux = '0;
    for (int m = 0; m < BANKS; m++) begin
      read_mux = read_mux | (bank_data[m] & {256{read_out_select[m]}});
    end
  end

  arq_clock_gate u_read_gate (
    .clk(clk),
    .enable(read_out_valid | core_reset),
    .test_enable(scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (core_reset) begin
      txr_data <= '0;
    end else begin
      txr_data <= read_mux;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      txr_data_valid <= 1'b0;
    end else begin
      txr_data_valid <= read_out_valid;
    end
  end

  // descriptor macros
  // The send rewrite always goes first. A segmenter write beats a timer read
  // on the same macro, and the timer simply retries.
  logic [MACRO_W-1:0] rewrite_macro;
  logic [MACRO_W-1:0] create_macro;
  logic [MACRO_W-1:0] timer_macro;
  logic [MACROS-1:0]  rewrite_hit;
  logic [MACROS-1:0]  create_hit;
  logic [MACROS-1:0]  timer_hit;
  logic [MACROS-1:0]  timer_select;
  logic               timer_pending;
  logic [MACROS-1:0][31:0] descriptor_out;

  assign rewrite_macro = txaw_slot[SLOT_W-1:8];
  assign create_macro = txdw_slot[SLOT_W-1:8];
  assign timer_macro = txtr_slot[SLOT_W-1:8];
  assign txdw_ready = fence_clear & ~(txaw_valid & (rewrite_macro == create_macro));
  assign txtr_ready = ~(txaw_valid & (rewrite_macro == timer_macro))
                    & ~(txdw_valid & txdw_ready & (create_macro == timer_macro));

  always_comb begin
    for (int d = 0; d < MACROS; d++) begin
      rewrite_hit[d] = txaw_valid & (rewrite_macro == MACRO_W'(d));
      create_hit[d] = descriptor_accept & (create_macro == MACRO_W'(d));
      timer_hit[d] = txtr_valid & txtr_ready & (timer_macro == MACRO_W'(d));
    end
  end

  for (genvar d = 0; d < MACROS; d++) begin : g_descriptor
    logic [7:0]  descriptor_address;
    logic [31:0] descriptor_write;

    always_comb begin
      if (rewrite_hit[d]) begin
        descriptor_address = txaw_slot[7:0];
      end else if (create_hit[d]) begin
        descriptor_address = txdw_slot[7:0];
      end else begin
        descriptor_address = txtr_slot[7:0];
      end
    end

    assign descriptor_write = rewrite_hit[d] ? txaw_data : txdw_data;

    arq_sram_256x32 u_sram (
      .clk(clk),
      .enable(rewrite_hit[d] | create_hit[d] | timer_hit[d]),
      .write(rewrite_hit[d] | create_hit[d]),
      .address(descriptor_address),
      .write_data(descriptor_write),
      .read_data(descriptor_out[d])
    );
  end

  // timer read data
  logic [31:0] timer_mux;

  always_comb begin
    timer_mux = '0;
    for (int d = 0; d < MACROS; d++) begin
      timer_mux = timer_mux | (descriptor_out[d] & {32{timer_select[d]}});
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      timer_select <= '0;
      timer_pending <= 1'b0;
      txtr_data_valid <= 1'b0;
      txtr_data <= '0;
    end else begin
      timer_select <= timer_hit;
      timer_pending <= |timer_hit;
      txtr_data_valid <= timer_pending;
      if (timer_pending) begin
        txtr_data <= timer_mux;
      end
    end
  end

endmodule
