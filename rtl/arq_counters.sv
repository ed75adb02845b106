// Event counters in clk
module arq_counters #(
  parameter int EVENTS = 13
) (
  input  logic                 clk,
  input  logic                 core_reset,
  input  logic [EVENTS-1:0]    events,
  output logic [EVENTS*32-1:0] counter_values
);

  // The pulses come from units all over the block, so we register them once before counting.
  logic [EVENTS-1:0] events_q;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      events_q <= '0;
    end else begin
      events_q <= events;
    end
  end

  // wrapping counters
  logic [31:0] count [EVENTS];

  for (genvar n = 0; n < EVENTS; n++) begin : g_counter
    always_ff @(posedge clk) begin
      if (core_reset) begin
        count[n] <= '0;
      end else if (events_q[n]) begin
        count[n] <= count[n] + 32'd1;
      end
    end

    assign counter_values[32*n +: 32] = count[n];
  end

endmodule
