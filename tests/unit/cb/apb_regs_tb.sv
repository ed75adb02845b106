// Unit bench of arq_apb_regs with arq_counters: accesses, settings crossing, snapshots and resets
`timescale 1ns / 1ps

module apb_regs_tb;

  localparam int WINDOW_BLOCKS = 512;
  localparam int EVENTS = 13;
  localparam real CLK_HALF = 0.4715;
  localparam real PCLK_HALF = 5.0;
  real reset_ns = 40.0;

  initial begin
    void'($value$plusargs("reset_ns=%f", reset_ns));
  end
  localparam int SETTLE_LIMIT = 12;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_PARAMS = 12'h004;
  localparam logic [11:0] ADDR_WINDOW = 12'h010;
  localparam logic [11:0] ADDR_TIMEOUT = 12'h014;
  localparam logic [11:0] ADDR_HOLDOFF = 12'h018;
  localparam logic [11:0] ADDR_ACK_INTERVAL = 12'h01C;
  localparam logic [11:0] ADDR_STATUS = 12'h020;
  localparam logic [11:0] ADDR_SNAPSHOT = 12'h024;
  localparam logic [11:0] ADDR_COUNTER = 12'h040;

  // clocks and resets
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;

  initial begin
    #($urandom_range(0, 943) * 0.001);
    forever #CLK_HALF clk = ~clk;
  end

  initial begin
    #($urandom_range(0, 10000) * 0.001);
    forever #PCLK_HALF pclk = ~pclk;
  end

  logic core_reset_n;
  logic apb_reset_n;
  logic apb_reset_n_clk;
  logic core_reset_n_pclk;
  logic core_reset;
  logic apb_reset;
  logic apb_reset_clk;
  logic core_reset_pclk;

  arq_reset_sync u_core_reset_sync (.clk(clk), .reset_n_in(rst_n), .test_mode(1'b0), .reset_n_out(core_reset_n));
  arq_reset_sync u_apb_reset_sync (.clk(pclk), .reset_n_in(presetn), .test_mode(1'b0), .reset_n_out(apb_reset_n));
  arq_reset_sync u_apb_reset_to_core (.clk(clk), .reset_n_in(presetn), .test_mode(1'b0), .reset_n_out(apb_reset_n_clk));
  arq_reset_sync u_core_reset_to_apb (.clk(pclk), .reset_n_in(rst_n), .test_mode(1'b0), .reset_n_out(core_reset_n_pclk));

  assign core_reset = ~core_reset_n;
  assign apb_reset = ~apb_reset_n;
  assign apb_reset_clk = ~apb_reset_n_clk;
  assign core_reset_pclk = ~core_reset_n_pclk;

  // units under test
  logic [11:0]          apb_paddr = '0;
  logic                 apb_psel = 1'b0;
  logic                 apb_penable = 1'b0;
  logic                 apb_pwrite = 1'b0;
  logic [31:0]          apb_pwdata = '0;
  logic [3:0]           apb_pstrb = '0;
  logic [31:0]          apb_prdata;
  logic                 apb_pready;
  logic                 apb_pslverr;
  logic [EVENTS-1:0]    events = '0;
  logic [EVENTS*32-1:0] counter_values;
  logic [15:0]          cfg_window;
  logic [15:0]          cfg_timeout;
  logic [15:0]          cfg_holdoff;
  logic [15:0]          cfg_ack_interval;

  arq_counters #(.EVENTS(EVENTS)) u_counters (
    .clk(clk),
    .core_reset(core_reset),
    .events(events),
    .counter_values(counter_values)
  );

  arq_apb_regs #(.WINDOW_BLOCKS(WINDOW_BLOCKS), .EVENTS(EVENTS)) dut (
    .pclk(pclk),
    .apb_reset(apb_reset),
    .core_reset_pclk(core_reset_pclk),
    .clk(clk),
    .core_reset(core_reset),
    .apb_reset_clk(apb_reset_clk),
    .apb_paddr(apb_paddr),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_pwdata(apb_pwdata),
    .apb_pstrb(apb_pstrb),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .counter_values(counter_values),
    .cfg_window(cfg_window),
    .cfg_timeout(cfg_timeout),
    .cfg_holdoff(cfg_holdoff),
    .cfg_ack_interval(cfg_ack_interval)
  );

  int errors = 0;

  function automatic void fail(input string message);
    $display("ERROR at %0t: %s", $time, message);
    errors++;
  endfunction

  // No transfer may complete while either reset synchronizer output is asserted.
  always @(posedge pclk) begin
    if (apb_reset && apb_pready) begin
      fail("apb_pready high in APB reset");
    end
  end

  // APB requester; returns the number of pclk cycles from setup to completion
  logic [31:0] last_rdata;
  logic        last_error;
  int          last_cycles;
  logic        last_aborted;

  task automatic apb_access(input logic write, input logic [11:0] addr, input logic [31:0] wdata, input logic [3:0] strb);
    last_aborted = 1'b0;
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = wdata;
    apb_pstrb = write ? strb : 4'd0;
    @(negedge pclk);
    apb_penable = 1'b1;
    last_cycles = 2;
    while (!apb_pready && presetn && last_cycles < 1000) begin
      @(negedge pclk);
      last_cycles++;
    end
    if (!presetn) begin
      last_aborted = 1'b1;
    end else if (last_cycles >= 1000) begin
      fail($sformatf("access to %h never completed", addr));
    end
    last_rdata = apb_prdata;
    last_error = apb_pslverr;
    @(posedge pclk);
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] addr, input logic [31:0] wdata, input logic [3:0] strb, input logic want_error);
    apb_access(1'b1, addr, wdata, strb);
    if (!last_aborted && last_error !== want_error) begin
      fail($sformatf("write %h to %h: pslverr %b, expected %b", wdata, addr, last_error, want_error));
    end
  endtask

  task automatic apb_read(input logic [11:0] addr, input logic [31:0] want, input logic want_error);
    apb_access(1'b0, addr, 32'd0, 4'd0);
    if (!last_aborted && last_error !== want_error) begin
      fail($sformatf("read %h: pslverr %b, expected %b", addr, last_error, want_error));
    end
    if (!last_aborted && !want_error && last_rdata !== want) begin
      fail($sformatf("read %h: %h, expected %h", addr, last_rdata, want));
    end
  endtask

  // register model
  logic [15:0] model_window;
  logic [15:0] model_timeout;
  logic [15:0] model_holdoff;
  logic [15:0] model_ack_interval;

  task automatic model_defaults();
    model_window = 16'(WINDOW_BLOCKS);
    model_timeout = 16'd256;
    model_holdoff = 16'd144;
    model_ack_interval = 16'd64;
  endtask

  task automatic check_registers(input string label);
    int errors_before;
    errors_before = errors;
    apb_read(ADDR_WINDOW, 32'(model_window), 1'b0);
    apb_read(ADDR_TIMEOUT, 32'(model_timeout), 1'b0);
    apb_read(ADDR_HOLDOFF, 32'(model_holdoff), 1'b0);
    apb_read(ADDR_ACK_INTERVAL, 32'(model_ack_interval), 1'b0);
    if (errors != errors_before) begin
      $display("  (%s)", label);
    end
  endtask

  task automatic check_in_force(input string label);
    if (cfg_window !== model_window || cfg_timeout !== model_timeout || cfg_holdoff !== model_holdoff
        || cfg_ack_interval !== model_ack_interval) begin
      fail($sformatf("%s: in force %0d %0d %0d %0d, registers %0d %0d %0d %0d", label, cfg_window, cfg_timeout,
                     cfg_holdoff, cfg_ack_interval, model_window, model_timeout, model_holdoff, model_ack_interval));
    end
  endtask

  // Polls STATUS until no transfer is in flight.
  task automatic wait_settled(input string label);
    int polls;
    polls = 0;
    do begin
      apb_access(1'b0, ADDR_STATUS, 32'd0, 4'd0);
      polls++;
    end while (last_rdata[1:0] != 2'b00 && polls < 100);
    if (polls >= 100) begin
      fail($sformatf("%s: STATUS stays %h", label, last_rdata));
    end
  endtask

  // event source
  int event_count [EVENTS];
  logic events_on = 1'b0;

  always @(negedge clk) begin
    if (events_on) begin
      events = EVENTS'({$urandom, $urandom});
    end else begin
      events = '0;
    end
  end

  always @(posedge clk) begin
    for (int n = 0; n < EVENTS; n++) begin
      if (core_reset) begin
        event_count[n] = 0;
      end else if (events[n]) begin
        event_count[n]++;
      end
    end
  end

  // counts as of the last snapshot; events are off whenever a snapshot is taken
  int snapshot_count [EVENTS];

  task automatic take_snapshot();
    apb_write(ADDR_SNAPSHOT, 32'd0, 4'hF, 1'b0);
    for (int n = 0; n < EVENTS; n++) begin
      snapshot_count[n] = event_count[n];
    end
  endtask

  task automatic check_counters(input string label, input logic want_zero);
    int errors_before;
    errors_before = errors;
    for (int n = 0; n < EVENTS; n++) begin
      apb_read(ADDR_COUNTER + 12'(4 * n), want_zero ? 32'd0 : 32'(snapshot_count[n]), 1'b0);
    end
    if (errors != errors_before) begin
      $display("  (%s)", label);
    end
  endtask

  task automatic count_events(input int cycles);
    events_on = 1'b1;
    repeat (cycles) @(posedge clk);
    events_on = 1'b0;
    repeat (4) @(posedge clk);
  endtask

  // one setting write, checked in force at completion
  task automatic write_setting(input logic [11:0] addr, input logic [15:0] value, input logic [3:0] strb);
    logic [15:0] old_value;
    logic [15:0] new_value;
    logic        in_range;
    case (addr)
      ADDR_WINDOW: old_value = model_window;
      ADDR_TIMEOUT: old_value = model_timeout;
      ADDR_HOLDOFF: old_value = model_holdoff;
      default: old_value = model_ack_interval;
    endcase
    new_value[7:0] = strb[0] ? value[7:0] : old_value[7:0];
    new_value[15:8] = strb[1] ? value[15:8] : old_value[15:8];
    case (addr)
      ADDR_WINDOW: in_range = new_value >= 16'd1 && new_value <= 16'(WINDOW_BLOCKS);
      ADDR_HOLDOFF: in_range = new_value >= 16'd2;
      default: in_range = new_value >= 16'd1;
    endcase
    apb_write(addr, {16'hDEAD, value}, strb, !in_range);
    if (in_range) begin
      case (addr)
        ADDR_WINDOW: model_window = new_value;
        ADDR_TIMEOUT: model_timeout = new_value;
        ADDR_HOLDOFF: model_holdoff = new_value;
        default: model_ack_interval = new_value;
      endcase
    end
    check_in_force($sformatf("after write %h to %h", value, addr));
  endtask

  task automatic pulse_reset(input logic core, input logic apb, input real length);
    if (core) begin
      rst_n = 1'b0;
    end
    if (apb) begin
      presetn = 1'b0;
    end
    #(length);
    rst_n = 1'b1;
    presetn = 1'b1;
  endtask

  // cycle counts
  int read_cycles;
  int write_cycles;
  int snapshot_cycles;
  int reset_write_cycles;
  int longest_settle = 0;
  int settle_cycles;
  realtime released;

  initial begin
    logic [11:0] unmapped [6];
    logic [11:0] setting_addr [4];

    model_defaults();
    unmapped = '{12'h008, 12'h00C, 12'h028, 12'h03C, 12'(12'h040 + 4 * EVENTS), 12'hFFC};
    setting_addr = '{ADDR_WINDOW, ADDR_TIMEOUT, ADDR_HOLDOFF, ADDR_ACK_INTERVAL};

    // power-up, with falling edges for the asynchronous resets
    #1;
    rst_n = 1'b0;
    presetn = 1'b0;
    #(reset_ns);
    rst_n = 1'b1;
    presetn = 1'b1;
    wait_settled("power-up");
    check_in_force("power-up");

    // identification and defaults
    apb_read(ADDR_ID, 32'h5741_5251, 1'b0);
    read_cycles = last_cycles;
    apb_read(ADDR_PARAMS, 32'(WINDOW_BLOCKS), 1'b0);
    apb_read(ADDR_STATUS, 32'd0, 1'b0);
    apb_read(ADDR_SNAPSHOT, 32'd0, 1'b0);
    check_registers("defaults");
    check_counters("before the first snapshot", 1'b1);

    // writes with byte strobes
    write_setting(ADDR_WINDOW, 16'h0123, 4'b0001);
    write_setting(ADDR_WINDOW, 16'h0100, 4'b0010);
    write_setting(ADDR_TIMEOUT, 16'h1234, 4'b1111);
    write_cycles = last_cycles;
    write_setting(ADDR_HOLDOFF, 16'h00FF, 4'b0011);
    write_setting(ADDR_ACK_INTERVAL, 16'h0777, 4'b0000);
    write_setting(ADDR_ACK_INTERVAL, 16'h0010, 4'b1101);
    check_registers("strobes");

    // out of range and read-only writes change nothing
    write_setting(ADDR_WINDOW, 16'd0, 4'b0011);
    write_setting(ADDR_WINDOW, 16'(WINDOW_BLOCKS + 1), 4'b0011);
    write_setting(ADDR_WINDOW, 16'(WINDOW_BLOCKS), 4'b0011);
    write_setting(ADDR_WINDOW, 16'd1, 4'b0011);
    write_setting(ADDR_TIMEOUT, 16'd0, 4'b0011);
    write_setting(ADDR_TIMEOUT, 16'd1, 4'b0011);
    write_setting(ADDR_HOLDOFF, 16'd1, 4'b0011);
    write_setting(ADDR_HOLDOFF, 16'd2, 4'b0011);
    write_setting(ADDR_ACK_INTERVAL, 16'd0, 4'b0011);
    write_setting(ADDR_ACK_INTERVAL, 16'hFFFF, 4'b0011);
    apb_write(ADDR_ID, 32'h0, 4'hF, 1'b1);
    apb_write(ADDR_PARAMS, 32'h0, 4'hF, 1'b1);
    apb_write(ADDR_STATUS, 32'h3, 4'hF, 1'b1);
    apb_write(ADDR_COUNTER, 32'h0, 4'hF, 1'b1);
    for (int i = 0; i < 6; i++) begin
      apb_read(unmapped[i], 32'd0, 1'b1);
      apb_write(unmapped[i], 32'hFFFF_FFFF, 4'hF, 1'b1);
    end
    apb_read(ADDR_ID + 12'd3, 32'h5741_5251, 1'b0);
    check_registers("errors");
    check_in_force("errors");

    // snapshots
    count_events(200);
    take_snapshot();
    snapshot_cycles = last_cycles;
    count_events(50);
    check_counters("snapshot", 1'b0);
    take_snapshot();
    take_snapshot();
    check_counters("second snapshot", 1'b0);

    // core reset alone
    write_setting(ADDR_TIMEOUT, 16'd999, 4'b0011);
    fork
      pulse_reset(1'b1, 1'b0, 400.0);
      begin
        #2;
        apb_read(ADDR_STATUS, 32'h3, 1'b0);
        apb_read(ADDR_COUNTER, 32'd0, 1'b1);
        apb_write(ADDR_SNAPSHOT, 32'd0, 4'hF, 1'b1);
        apb_write(ADDR_HOLDOFF, 32'd300, 4'hF, 1'b0);
        reset_write_cycles = last_cycles;
        model_holdoff = 16'd300;
      end
    join
    apb_write(ADDR_ACK_INTERVAL, 32'd33, 4'hF, 1'b0);
    model_ack_interval = 16'd33;
    wait_settled("core reset");
    check_in_force("core reset");
    check_registers("core reset");
    check_counters("after core reset", 1'b1);
    count_events(30);
    take_snapshot();
    check_counters("snapshot after core reset", 1'b0);

    // first access after the core reset ends
    pulse_reset(1'b1, 1'b0, reset_ns);
    wait (!core_reset_pclk);
    write_setting(ADDR_WINDOW, 16'd100, 4'b0011);
    wait_settled("access right after core reset");
    check_in_force("access right after core reset");

    // APB reset alone
    pulse_reset(1'b0, 1'b1, reset_ns);
    model_defaults();
    wait (!apb_reset);
    apb_read(ADDR_WINDOW, 32'(WINDOW_BLOCKS), 1'b0);
    wait_settled("APB reset");
    check_in_force("APB reset");
    check_registers("APB reset");
    check_counters("after APB reset", 1'b1);

    // both resets
    write_setting(ADDR_HOLDOFF, 16'd500, 4'b0011);
    pulse_reset(1'b1, 1'b1, reset_ns);
    model_defaults();
    wait_settled("both resets");
    check_in_force("both resets");
    check_registers("both resets");

    // a reset at every point of a settings transfer
    for (int delay = 0; delay < 90; delay++) begin
      for (int which = 1; which < 4; which++) begin
        logic [15:0] value;
        value = 16'(1000 + 3 * delay + which);
        fork
          apb_write(ADDR_TIMEOUT, 32'(value), 4'hF, 1'b0);
          begin
            #(0.77 * delay);
            pulse_reset(which[0], which[1], reset_ns);
          end
        join
        // An APB reset may land before the setup phase or after the write, so either value is legal.
        if (which[1]) begin
          model_defaults();
          wait (!apb_reset);
          apb_access(1'b0, ADDR_TIMEOUT, 32'd0, 4'd0);
          if (last_rdata == 32'(value)) begin
            model_timeout = value;
          end
        end else begin
          model_timeout = value;
        end
        wait (!apb_reset && !core_reset_pclk);
        released = $realtime;
        wait_settled($sformatf("reset %0d at %0d", which, delay));
        settle_cycles = int'(($realtime - released) / (2 * PCLK_HALF));
        if (settle_cycles > longest_settle) begin
          longest_settle = settle_cycles;
        end
        check_in_force($sformatf("reset %0d at %0d", which, delay));
        check_registers($sformatf("reset %0d at %0d", which, delay));
      end
    end

    // a core reset at every point of a snapshot
    for (int delay = 0; delay < 90; delay++) begin
      fork
        apb_access(1'b1, ADDR_SNAPSHOT, 32'd0, 4'hF);
        begin
          #(0.77 * delay);
          pulse_reset(1'b1, 1'b0, reset_ns);
        end
      join
      wait (!core_reset_pclk);
      count_events(20);
      take_snapshot();
      check_counters($sformatf("snapshot reset at %0d", delay), 1'b0);
    end

    $display("FIGURE apb_read_cycles %0d", read_cycles);
    $display("FIGURE apb_write_cycles %0d", write_cycles);
    $display("FIGURE apb_snapshot_cycles %0d", snapshot_cycles);
    $display("FIGURE apb_write_in_core_reset_cycles %0d", reset_write_cycles);
    $display("FIGURE apb_settle_after_reset_cycles %0d", longest_settle);
    if (longest_settle > SETTLE_LIMIT) begin
      fail("settings took too long to settle after a reset");
    end
    $display("%0d errors", errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #2000000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
