// Reassembly buffer: data banks, descriptor macros, write registers and the read return.
// Slot s lies in bank s mod B at rows 4*(s div B) to 4*(s div B)+3, converted once per block when the
// checker opens it. Writes go through registers next to the banks, and a read on the bank or descriptor
// macro that is written in the same cycle waits. Read data returns two cycles after acceptance.
module arq_rx_buffer #(
  parameter int WINDOW_BLOCKS = 512,
  localparam int SLOT_W = $clog2(WINDOW_BLOCKS),
  localparam int BASE_W = SLOT_W + 1,
  localparam int BANKS = WINDOW_BLOCKS / 64,
  localparam int BANK_W = $clog2(BANKS)
) (
  input  logic              clk,
  input  logic              core_reset,
  input  logic              scan_en,

  input  logic              rxw_open,
  input  logic [BASE_W-1:0] rxw_slot,
  input  logic              rxw_valid,
  input  logic [1:0]        rxw_beat,
  input  logic [255:0]      rxw_data,
  input  logic              rxdw_valid,
  input  logic [SLOT_W-1:0] rxdw_slot,
  input  logic [31:0]       rxdw_data,

  input  logic              rxr_valid,
  input  logic [BANK_W-1:0] rxr_bank,
  input  logic [7:0]        rxr_row,
  output logic              rxr_ready,
  output logic              rxr_data_valid,
  output logic [255:0]      rxr_data,

  input  logic              rxdr_valid,
  input  logic [SLOT_W-1:0] rxdr_slot,
  output logic              rxdr_ready,
  output logic              rxdr_data_valid,
  output logic [31:0]       rxdr_data
);

  // local copy of the core reset, one register per unit
  logic unit_reset;

  always_ff @(posedge clk) begin
    unit_reset <= core_reset;
  end

  localparam int CHANNELS = (BANKS + 3) / 4;
  localparam int MACROS = (WINDOW_BLOCKS + 255) / 256;
  localparam int MACRO_W = SLOT_W - 8;

  // constant divider for the opened slot
  localparam int HIGH_W = BASE_W - 6;

  // the slot may still be up to WINDOW_BLOCKS too high, which moves neither the bank nor the group
  logic [HIGH_W-1:0] slot_high;
  logic [5:0]        slot_low;
  logic [6:0]        high_quotient;
  logic [BANK_W-1:0] high_remainder;
  logic [6:0]        low_quotient;
  logic [BANK_W-1:0] low_remainder;
  logic [BANK_W:0]   remainder_sum;
  logic              remainder_wraps;
  logic [BANK_W-1:0] open_bank;
  logic [5:0]        open_group;

  assign slot_high = rxw_slot[BASE_W-1:6];
  assign slot_low = rxw_slot[5:0];

  // split the slot at 64 and divide each part by table, so the stage stays shallow for any bank count
  always_comb begin
    high_quotient = '0;
    high_remainder = '0;
    for (int h = 0; h < 2 ** HIGH_W; h++) begin
      if (slot_high == HIGH_W'(h)) begin
        high_quotient = 7'((64 * h) / BANKS);
        high_remainder = BANK_W'((64 * h) % BANKS);
      end
    end
    low_quotient = '0;
    low_remainder = '0;
    for (int l = 0; l < 64; l++) begin
      if (slot_low == 6'(l)) begin
        low_quotient = 7'(l / BANKS);
        low_remainder = BANK_W'(l % BANKS);
      end
    end
  end

  assign remainder_sum = high_remainder + low_remainder;
  assign remainder_wraps = remainder_sum >= (BANK_W + 1)'(BANKS);

  always_ff @(posedge clk) begin
    if (unit_reset) begin
      open_bank <= '0;
      open_group <= '0;
    end else if (rxw_open) begin
      open_bank <= remainder_wraps ? BANK_W'(remainder_sum - (BANK_W + 1)'(BANKS)) : BANK_W'(remainder_sum);
      open_group <= 6'(high_quotient + low_quotient + 7'(remainder_wraps));
    end
  end

  // write registers
  logic              write_valid;
  logic [BANK_W-1:0] write_bank;
  logic [7:0]        write_row;
  logic [CHANNELS-1:0][255:0] write_data;

  always_ff @(posedge clk) begin
    if (unit_reset) begin
      write_valid <= 1'b0;
      write_bank <= '0;
      write_row <= '0;
    end else begin
      write_valid <= rxw_valid;
      write_bank <= open_bank;
      write_row <= {open_group, rxw_beat};
    end
  end

  // one gated write data register per bank channel
  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
    logic         channel_clk;
    logic         channel_load;
    logic [255:0] channel_data;

    assign channel_load = (rxw_valid && (open_bank / 4) == c) || unit_reset;

    arq_clock_gate u_gate (
      .clk(clk),
      .enable(channel_load),
      .test_enable(scan_en),
      .gated_clk(channel_clk)
    );

    always_ff @(posedge channel_clk) begin
      if (unit_reset) begin
        channel_data <= '0;
      end else begin
        channel_data <= rxw_data;
      end
    end

    assign write_data[c] = channel_data;
  end

  // data banks
  logic              read_go;
  logic [255:0]      bank_data [BANKS];

  assign rxr_ready = ~(write_valid && (write_bank == rxr_bank));
  assign read_go = rxr_valid & rxr_ready;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic write_here;
    logic read_here;

    assign write_here = write_valid && (write_bank == BANK_W'(b));
    assign read_here = read_go && (rxr_bank == BANK_W'(b));

    arq_sram_256x256 u_bank (
      .clk(clk),
      .enable(write_here | read_here),
      .write(write_here),
      .address(write_here ? write_row : rxr_row),
      .write_data(write_data[b / 4]),
      .read_data(bank_data[b])
    );
  end

  // read return
  logic              read_pending;
  logic [BANK_W-1:0] read_bank;
  logic              return_clk;

  always_ff @(posedge clk) begin
    if (unit_reset) begin
      read_pending <= 1'b0;
      read_bank <= '0;
      rxr_data_valid <= 1'b0;
    end else begin
      read_pending <= read_go;
      read_bank <= rxr_bank;
      rxr_data_valid <= read_pending;
    end
  end

  arq_clock_gate u_return_gate (
    .clk(clk),
    .enable(read_pending | unit_reset),
    .test_enable(scan_en),
    .gated_clk(return_clk)
  );

  always_ff @(posedge return_clk) begin
    if (unit_reset) begin
      rxr_data <= '0;
    end else begin
      rxr_data <= bank_data[read_bank];
    end
  end

  // descriptor write register
  logic              desc_write_valid;
  logic [SLOT_W-1:0] desc_write_slot;
  logic [31:0]       desc_write_data;

  always_ff @(posedge clk) begin
    if (unit_reset) begin
      desc_write_valid <= 1'b0;
      desc_write_slot <= '0;
      desc_write_data <= '0;
    end else begin
      desc_write_valid <= rxdw_valid;
      desc_write_slot <= rxdw_slot;
      desc_write_data <= rxdw_data;
    end
  end

  // descriptor macros
  logic              desc_read_go;
  logic [31:0]       macro_data [MACROS];

  assign rxdr_ready = ~(desc_write_valid
                        && (desc_write_slot[SLOT_W-1:8] == rxdr_slot[SLOT_W-1:8]));
  assign desc_read_go = rxdr_valid & rxdr_ready;

  for (genvar m = 0; m < MACROS; m++) begin : g_macro
    logic write_here;
    logic read_here;

    assign write_here = desc_write_valid && (desc_write_slot[SLOT_W-1:8] == MACRO_W'(m));
    assign read_here = desc_read_go && (rxdr_slot[SLOT_W-1:8] == MACRO_W'(m));

    arq_sram_256x32 u_macro (
      .clk(clk),
      .enable(write_here | read_here),
      .write(write_here),
      .address(write_here ? desc_write_slot[7:0] : rxdr_slot[7:0]),
      .write_data(desc_write_data),
      .read_data(macro_data[m])
    );
  end

  // descriptor read return
  logic               desc_pending;
  logic [MACRO_W-1:0] desc_macro;

  always_ff @(posedge clk) begin
    if (unit_reset) begin
      desc_pending <= 1'b0;
      desc_macro <= '0;
      rxdr_data_valid <= 1'b0;
      rxdr_data <= '0;
    end else begin
      desc_pending <= desc_read_go;
      desc_macro <= rxdr_slot[SLOT_W-1:8];
      rxdr_data_valid <= desc_pending;
      if (desc_pending) begin
        rxdr_data <= macro_data[desc_macro];
      end
    end
  end

endmodule
