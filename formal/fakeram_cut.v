// SRAM macros as cut points: free read data, inputs checked by the miter

module fakeram7_256x256 (
  output [255:0] rd_out,
  input  [7:0]   addr_in,
  input          we_in,
  input  [255:0] wd_in,
  input          clk,
  input          ce_in
);
  assign rd_out = $anyseq;
endmodule

module fakeram7_256x32 (
  output [31:0] rd_out,
  input  [7:0]  addr_in,
  input         we_in,
  input  [31:0] wd_in,
  input         clk,
  input         ce_in
);
  assign rd_out = $anyseq;
endmodule
