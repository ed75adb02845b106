// Four-state model of the fakeram7_256x256 macro: the read port is X unless the
// previous edge read a written word, and an unknown control corrupts the array.
`timescale 1ns/10ps
module fakeram7_256x256 (
  input  wire clk,
  input  wire ce_in,
  input  wire we_in,
  input  wire [7:0] addr_in,
  input  wire [255:0] wd_in,
  output wire [255:0] rd_out
);

  reg [255:0] memory [0:255];
  reg [255:0] read_word;
  integer row;

  always @(posedge clk) begin
    if (ce_in === 1'b0) begin
      read_word <= {256{1'bx}};
    end else if (ce_in !== 1'b1 || ^we_in === 1'bx || ^addr_in === 1'bx) begin
      for (row = 0; row < 256; row = row + 1) begin
        memory[row] <= {256{1'bx}};
      end
      read_word <= {256{1'bx}};
    end else begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
      read_word <= memory[addr_in];
    end
  end

  // same clock-to-output delay as the flop models
  assign #0.05 rd_out = read_word;

endmodule
