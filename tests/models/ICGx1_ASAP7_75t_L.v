// Clock gate cell for simulation: a latch open while CLK is low, then an AND
module ICGx1_ASAP7_75t_L (
  input  wire CLK,
  input  wire ENA,
  input  wire SE,
  output wire GCLK
);
  reg enable_latched;

  always @(*) begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;
endmodule
