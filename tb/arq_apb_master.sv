// APB requester with wait-state and error checks
module arq_apb_master (
  input  logic        pclk,
  output logic [11:0] paddr,
  output logic        psel,
  output logic        penable,
  output logic        pwrite,
  output logic [31:0] pwdata,
  output logic [3:0]  pstrb,
  input  logic [31:0] prdata,
  input  logic        pready,
  input  logic        pslverr
);
  int errors = 0;
  int accesses = 0;
  int max_wait = 0;
  int wait_limit = 4000;
  int last_wait = 0;
  int no_wait_accesses = 0;

  task automatic fail(string text);
    errors++;
    if (errors <= 20) begin
      $display("ERROR apb t=%0t %s", $realtime, text);
    end
  endtask

  // One transfer. Requester signals change 1 ns after a rising edge and completer signals are read at
  // the falling edge, so the result does not hang on the order in which the simulator runs one edge.
  task automatic transfer(input bit write, input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                          output logic [31:0] read_data, output bit error);
    int waits;
    @(posedge pclk);
    #1.0;
    paddr = address;
    pwrite = write;
    pwdata = write ? data : 32'hDEAD_BEEF;
    pstrb = write ? strobe : 4'h0;
    psel = 1'b1;
    penable = 1'b0;
    @(posedge pclk);
    #1.0;
    penable = 1'b1;
    waits = 0;
    @(negedge pclk);
    while (!pready) begin
      waits++;
      if (waits > wait_limit) begin
        fail($sformatf("no pready after %0d cycles at %h", waits, address));
        break;
      end
      @(negedge pclk);
    end
    if (waits == 0) begin
      no_wait_accesses++;
      if (no_wait_accesses == 1) begin
        fail($sformatf("access to %h completed without a wait state", address));
      end
    end
    read_data = prdata;
    error = pslverr;
    last_wait = waits;
    if (waits > max_wait) begin
      max_wait = waits;
    end
    @(posedge pclk);
    #1.0;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    accesses++;
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] data, output bit error, input logic [3:0] strobe = 4'hF);
    logic [31:0] unused;
    transfer(1, address, data, strobe, unused, error);
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data, output bit error);
    transfer(0, address, 32'h0, 4'h0, data, error);
  endtask

  initial begin
    paddr = '0;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    pwdata = '0;
    pstrb = '0;
  end

endmodule
