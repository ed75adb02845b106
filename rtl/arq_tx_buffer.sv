// Retransmit buffer: data banks, descriptor macros and their arbitration.
// A read maps its slot to bank and row through a constant table, uses the bank
// in the next cycle and returns through a one-hot mux and register, three
// cycles after the request. Segmenter beats wait in a short credited queue
// while the reader holds their bank, and a block's descriptor is written only
// after its last beat has left that queue.
module arq_tx_buffer #(
  parameter int WINDOW_BLOCKS = 512,
  parameter int WRITE_CREDITS = 3
) (
  input  logic                             clk,
  input  logic                             core_reset,
  input  logic                             scan_en,

  input  logic                             txw_valid,
  input  logic [3:0]                       txw_bank,
  input  logic [7:0]                       txw_row,
  input  logic [255:0]                     txw_data,
  output logic                             txw_credit,

  input  logic                             txdw_valid,
  input  logic [$clog2(WINDOW_BLOCKS)-1:0] txdw_slot,
  input  logic [31:0]                      txdw_data,
  output logic                             txdw_done,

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

  // local copy of the core reset, one register per unit
  logic unit_reset;

  always_ff @(posedge clk) begin
    unit_reset <= core_reset;
  end

  localparam int SLOT_W = $clog2(WINDOW_BLOCKS);
  localparam int BANKS = WINDOW_BLOCKS / 64;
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
    if (unit_reset) begin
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

  // write queue
  // Segmenter beats land in a queue with no ready, because the segmenter spends
  // a credit on every beat and the queue returns one when its head goes into a
  // bank. The head waits only while the reader holds its bank.
  logic [WRITE_CREDITS-1:0]              queue_valid;
  logic [WRITE_CREDITS-1:0][BANKS-1:0]   queue_bank;
  logic [WRITE_CREDITS-1:0][7:0]         queue_row;
  logic [WRITE_CREDITS-1:0][255:0]       queue_data;
  logic [WRITE_CREDITS-1:0]              queue_tag;
  logic [WRITE_CREDITS-1:0]              queue_shift;
  logic [WRITE_CREDITS-1:0]              queue_take;
  logic [BANKS-1:0]                      landing_bank;
  logic                                  head_pop;

  for (genvar m = 0; m < BANKS; m++) begin : g_landing_bank
    assign landing_bank[m] = txw_bank == 4'(m);
  end

  assign head_pop = queue_valid[0] & ~|(queue_bank[0] & read_now);
  assign txw_credit = head_pop;

  always_comb begin
    for (int q = 0; q < WRITE_CREDITS; q++) begin
      if (q + 1 < WRITE_CREDITS) begin
        queue_shift[q] = head_pop & queue_valid[(q + 1) % WRITE_CREDITS];
      end else begin
        queue_shift[q] = 1'b0;
      end
      if (head_pop) begin
        queue_take[q] = txw_valid & queue_valid[q] & ((q + 1 == WRITE_CREDITS) || ~queue_valid[(q + 1) % WRITE_CREDITS]);
      end else begin
        queue_take[q] = txw_valid & ~queue_valid[q] & ((q == 0) || queue_valid[(q + WRITE_CREDITS - 1) % WRITE_CREDITS]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (unit_reset) begin
      queue_valid <= '0;
    end else begin
      for (int q = 0; q < WRITE_CREDITS; q++) begin
        queue_valid[q] <= queue_take[q] | queue_shift[q] | (queue_valid[q] & ~head_pop);
      end
    end
  end

  for (genvar q = 0; q < WRITE_CREDITS; q++) begin : g_queue
    logic             queue_clk;
    logic [BANKS-1:0] bank;
    logic [7:0]       row;
    logic [255:0]     data;
    logic             tag;

    arq_clock_gate u_queue_gate (
      .clk(clk),
      .enable(queue_take[q] | queue_shift[q] | unit_reset),
      .test_enable(scan_en),
      .gated_clk(queue_clk)
    );

    always_ff @(posedge queue_clk) begin
      if (unit_reset) begin
        bank <= '0;
        row <= '0;
        data <= '0;
        tag <= 1'b0;
      end else if (queue_shift[q]) begin
        bank <= queue_bank[(q + 1) % WRITE_CREDITS];
        row <= queue_row[(q + 1) % WRITE_CREDITS];
        data <= queue_data[(q + 1) % WRITE_CREDITS];
        tag <= queue_tag[(q + 1) % WRITE_CREDITS];
      end else begin
        bank <= landing_bank;
        row <= txw_row;
        data <= txw_data;
        tag <= txdw_valid;
      end
    end

    assign queue_bank[q] = bank;
    assign queue_row[q] = row;
    assign queue_data[q] = data;
    assign queue_tag[q] = tag;
  end

  // data banks
  logic [BANKS-1:0][255:0] bank_data;

  for (genvar m = 0; m < BANKS; m++) begin : g_bank
    logic       bank_write;
    logic [7:0] bank_address;

    assign bank_write = queue_valid[0] & queue_bank[0][m] & ~read_now[m];
    assign bank_address = read_now[m] ? read_row : queue_row[0];

    arq_sram_256x256 u_sram (
      .clk(clk),
      .enable(read_now[m] | bank_write),
      .write(bank_write),
      .address(bank_address),
      .write_data(queue_data[0]),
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
    .enable(read_out_valid | unit_reset),
    .test_enable(scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (unit_reset) begin
      txr_data <= '0;
    end else begin
      txr_data <= read_mux;
    end
  end

  always_ff @(posedge clk) begin
    if (unit_reset) begin
      txr_data_valid <= 1'b0;
    end else begin
      txr_data_valid <= read_out_valid;
    end
  end

  // descriptor queue
  // A descriptor arrives with the last beat of its block, which carries a tag
  // through the write queue. The oldest descriptor goes to its macro once no
  // tagged beat of its own is left in the queue, so its data is in the bank.
  logic [1:0]              created_valid;
  logic [1:0][SLOT_W-1:0]  created_slot;
  logic [1:0][31:0]        created_data;
  logic [1:0]              tags_queued;
  logic                    created_clear;
  logic                    create_go;
  logic                    created_shift;
  logic [1:0]              created_take;
  logic                    tag_pop;

  // The head descriptor's beat has left the queue when fewer tagged beats than
  // descriptors are waiting.
  assign created_clear = created_valid[1] ? ~tags_queued[1] : (tags_queued == 2'd0);
  assign tag_pop = head_pop & queue_tag[0];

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
  assign create_macro = created_slot[0][SLOT_W-1:8];
  assign timer_macro = txtr_slot[SLOT_W-1:8];
  assign create_go = created_valid[0] & created_clear & ~(txaw_valid & (rewrite_macro == create_macro));
  assign txdw_done = create_go;
  assign txtr_ready = ~(txaw_valid & (rewrite_macro == timer_macro))
                    & ~(create_go & (create_macro == timer_macro));

  assign created_shift = create_go & created_valid[1];
  assign created_take[0] = txdw_valid & (create_go ? ~created_valid[1] : ~created_valid[0]);
  assign created_take[1] = txdw_valid & (create_go ? created_valid[1] : created_valid[0]);

  always_ff @(posedge clk) begin
    if (unit_reset) begin
      created_valid <= '0;
      created_slot <= '0;
      created_data <= '0;
      tags_queued <= '0;
    end else begin
      created_valid[0] <= created_take[0] | created_shift | (created_valid[0] & ~create_go);
      created_valid[1] <= created_take[1] | (created_valid[1] & ~create_go);
      if (created_shift) begin
        created_slot[0] <= created_slot[1];
        created_data[0] <= created_data[1];
      end else if (created_take[0]) begin
        created_slot[0] <= txdw_slot;
        created_data[0] <= txdw_data;
      end
      if (created_take[1]) begin
        created_slot[1] <= txdw_slot;
        created_data[1] <= txdw_data;
      end
      if (txdw_valid & ~tag_pop) begin
        tags_queued <= tags_queued + 2'd1;
      end else if (tag_pop & ~txdw_valid) begin
        tags_queued <= tags_queued - 2'd1;
      end
    end
  end

  always_comb begin
    for (int d = 0; d < MACROS; d++) begin
      rewrite_hit[d] = txaw_valid & (rewrite_macro == MACRO_W'(d));
      create_hit[d] = create_go & (create_macro == MACRO_W'(d));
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
        descriptor_address = created_slot[0][7:0];
      end else begin
        descriptor_address = txtr_slot[7:0];
      end
    end

    assign descriptor_write = rewrite_hit[d] ? txaw_data : created_data[0];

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
    if (unit_reset) begin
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
