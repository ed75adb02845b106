// APB register file. The slave runs in pclk from registered bus inputs and answers with at least
// one wait state. Settings reach clk by a four-phase request and acknowledge through arq_sync, with
// the registers themselves as the held word, and a SNAPSHOT write makes clk capture every counter
// the same way. Each side drops a half-done handshake when it sees the other domain's reset.
module arq_apb_regs #(
  parameter int WINDOW_BLOCKS = 512,
  parameter int EVENTS = 13
) (
  input  logic                 pclk,
  input  logic                 apb_reset,
  input  logic                 core_reset_pclk,
  input  logic                 clk,
  input  logic                 core_reset,
  input  logic                 apb_reset_clk,

  input  logic [11:0]          apb_paddr,
  input  logic                 apb_psel,
  input  logic                 apb_penable,
  input  logic                 apb_pwrite,
  input  logic [31:0]          apb_pwdata,
  input  logic [3:0]           apb_pstrb,
  output logic [31:0]          apb_prdata,
  output logic                 apb_pready,
  output logic                 apb_pslverr,

  input  logic [EVENTS*32-1:0] counter_values,
  output logic [15:0]          cfg_window,
  output logic [15:0]          cfg_timeout,
  output logic [15:0]          cfg_holdoff,
  output logic [15:0]          cfg_ack_interval
);

  localparam logic [31:0] BLOCK_ID = 32'h5741_5251;
  localparam logic [15:0] WINDOW_DEFAULT = 16'(WINDOW_BLOCKS);
  localparam logic [15:0] TIMEOUT_DEFAULT = 16'd256;
  localparam logic [15:0] HOLDOFF_DEFAULT = 16'd144;
  localparam logic [15:0] ACK_INTERVAL_DEFAULT = 16'd64;
  localparam int COUNTER_INDEX_W = (EVENTS > 1) ? $clog2(EVENTS) : 1;

  // word addresses
  localparam logic [9:0] WORD_ID = 10'h000;
  localparam logic [9:0] WORD_PARAMS = 10'h001;
  localparam logic [9:0] WORD_WINDOW = 10'h004;
  localparam logic [9:0] WORD_TIMEOUT = 10'h005;
  localparam logic [9:0] WORD_HOLDOFF = 10'h006;
  localparam logic [9:0] WORD_ACK_INTERVAL = 10'h007;
  localparam logic [9:0] WORD_STATUS = 10'h008;
  localparam logic [9:0] WORD_SNAPSHOT = 10'h009;
  localparam logic [9:0] WORD_COUNTER = 10'h010;

  typedef enum logic [1:0] {
    ACCESS_IDLE,
    SETTING_WAIT,
    SETTING_ACK,
    SNAPSHOT
  } access_state_t;

  // APB input registers
  logic        psel_q;
  logic        pwrite_q;
  logic [9:0]  word_q;
  logic [15:0] pwdata_q;
  logic [1:0]  pstrb_q;

  always_ff @(posedge pclk) begin
    if (apb_reset) begin
      psel_q <= 1'b0;
      pwrite_q <= 1'b0;
      word_q <= '0;
      pwdata_q <= '0;
      pstrb_q <= '0;
    end else begin
      psel_q <= apb_psel;
      pwrite_q <= apb_pwrite;
      word_q <= apb_paddr[11:2];
      pwdata_q <= apb_pwdata[15:0];
      pstrb_q <= apb_pstrb[1:0];
    end
  end

  // address decode
  logic sel_id;
  logic sel_params;
  logic sel_window;
  logic sel_timeout;
  logic sel_holdoff;
  logic sel_ack_interval;
  logic sel_status;
  logic sel_snapshot;
  logic sel_counter;
  logic sel_setting;
  logic sel_read_only;
  logic sel_mapped;
  logic sel_core;
  logic [9:0] counter_word;
  logic [COUNTER_INDEX_W-1:0] counter_index;

  assign sel_id = word_q == WORD_ID;
  assign sel_params = word_q == WORD_PARAMS;
  assign sel_window = word_q == WORD_WINDOW;
  assign sel_timeout = word_q == WORD_TIMEOUT;
  assign sel_holdoff = word_q == WORD_HOLDOFF;
  assign sel_ack_interval = word_q == WORD_ACK_INTERVAL;
  assign sel_status = word_q == WORD_STATUS;
  assign sel_snapshot = word_q == WORD_SNAPSHOT;
  assign counter_word = word_q - WORD_COUNTER;
  assign sel_counter = (word_q >= WORD_COUNTER) && (counter_word < 10'(EVENTS));
  assign counter_index = counter_word[COUNTER_INDEX_W-1:0];

  assign sel_setting = sel_window | sel_timeout | sel_holdoff | sel_ack_interval;
  assign sel_read_only = sel_id | sel_params | sel_status | sel_counter;
  assign sel_mapped = sel_setting | sel_read_only | sel_snapshot;
  assign sel_core = sel_snapshot | sel_counter;

  // settings registers and the written value
  logic [15:0] window_reg;
  logic [15:0] timeout_reg;
  logic [15:0] holdoff_reg;
  logic [15:0] ack_interval_reg;
  logic [15:0] setting_old;
  logic [15:0] setting_new;
  logic        setting_in_range;

  assign setting_old = ({16{sel_window}} & window_reg)
                     | ({16{sel_timeout}} & timeout_reg)
                     | ({16{sel_holdoff}} & holdoff_reg)
                     | ({16{sel_ack_interval}} & ack_interval_reg);
  assign setting_new[7:0] = pstrb_q[0] ? pwdata_q[7:0] : setting_old[7:0];
  assign setting_new[15:8] = pstrb_q[1] ? pwdata_q[15:8] : setting_old[15:8];

  assign setting_in_range = (sel_window & (setting_new != 16'd0) & (setting_new <= WINDOW_DEFAULT))
                          | (sel_timeout & (setting_new != 16'd0))
                          | (sel_holdoff & (setting_new >= 16'd2))
                          | (sel_ack_interval & (setting_new != 16'd0));

  // access errors
  logic access_error;

  assign access_error = ~sel_mapped
                      | (sel_core & core_reset_pclk)
                      | (pwrite_q & sel_read_only)
                      | (pwrite_q & sel_setting & ~setting_in_range);

  // handshake state seen from pclk
  logic          set_request;
  logic          set_ack_sync;
  logic          resend_pending;
  logic          snap_request;
  logic          snap_ack_sync;
  logic          snapshot_valid;
  logic          settings_busy;
  access_state_t access_state;
  access_state_t access_state_next;

  assign settings_busy = set_request | set_ack_sync | resend_pending;

  // access sequencing
  logic pready_q;
  logic pready_delayed;
  logic access_start;
  logic setting_go;
  logic snapshot_accept;
  logic transfer_free;
  logic resend_start;
  logic write_start;
  logic setting_update;
  logic snapshot_start;
  logic setting_done;
  logic snapshot_done;
  logic respond;
  logic respond_error;

  // A transfer starts on its first registered cycle, setup or access, so that one whose setup
  // phase fell into the last cycle of an APB reset is still answered. The two cycles after a
  // completion still show the finished transfer and are skipped.
  assign access_start = psel_q & ~pready_q & ~pready_delayed & (access_state == ACCESS_IDLE);
  assign setting_go = (access_start & pwrite_q & sel_setting & ~access_error) | (access_state == SETTING_WAIT);
  assign snapshot_accept = access_start & pwrite_q & sel_snapshot & ~access_error;

  assign transfer_free = ~set_request & ~set_ack_sync & ~core_reset_pclk;
  assign resend_start = resend_pending & transfer_free;
  assign write_start = setting_go & transfer_free & ~resend_pending;
  assign setting_update = setting_go & (core_reset_pclk | write_start);
  assign snapshot_start = (access_state == SNAPSHOT) & ~core_reset_pclk & ~snap_request & ~snap_ack_sync;

  assign setting_done = (access_state == SETTING_ACK) & (core_reset_pclk | set_ack_sync);
  assign snapshot_done = (access_state == SNAPSHOT) & (core_reset_pclk | (snap_request & snap_ack_sync));

  assign respond = (access_start & (access_error | ~pwrite_q))
                 | (setting_go & core_reset_pclk)
                 | setting_done
                 | snapshot_done;
  assign respond_error = (access_start & access_error) | (snapshot_done & core_reset_pclk);

  always_comb begin
    access_state_next = access_state;
    if (setting_go) begin
      if (write_start) begin
        access_state_next = SETTING_ACK;
      end else if (core_reset_pclk) begin
        access_state_next = ACCESS_IDLE;
      end else begin
        access_state_next = SETTING_WAIT;
      end
    end
    if (snapshot_accept) begin
      access_state_next = SNAPSHOT;
    end
    if (setting_done | snapshot_done) begin
      access_state_next = ACCESS_IDLE;
    end
  end

  always_ff @(posedge pclk) begin
    if (apb_reset) begin
      access_state <= ACCESS_IDLE;
    end else begin
      access_state <= access_state_next;
    end
  end

  // settings registers
  always_ff @(posedge pclk) begin
    if (apb_reset) begin
      window_reg <= WINDOW_DEFAULT;
      timeout_reg <= TIMEOUT_DEFAULT;
      holdoff_reg <= HOLDOFF_DEFAULT;
      ack_interval_reg <= ACK_INTERVAL_DEFAULT;
    end else if (setting_update) begin
      if (sel_window) begin
        window_reg <= setting_new;
      end
      if (sel_timeout) begin
        timeout_reg <= setting_new;
      end
      if (sel_holdoff) begin
        holdoff_reg <= setting_new;
      end
      if (sel_ack_interval) begin
        ack_interval_reg <= setting_new;
      end
    end
  end

  // settings request
  always_ff @(posedge pclk) begin
    if (apb_reset | core_reset_pclk) begin
      set_request <= 1'b0;
    end else if (set_ack_sync) begin
      set_request <= 1'b0;
    end else if (resend_start | write_start) begin
      set_request <= 1'b1;
    end
  end

  // An APB reset leaves this set, so the defaults are pushed once the core is out of reset.
  always_ff @(posedge pclk) begin
    if (apb_reset | core_reset_pclk) begin
      resend_pending <= 1'b1;
    end else if (resend_start) begin
      resend_pending <= 1'b0;
    end
  end

  // snapshot request
  always_ff @(posedge pclk) begin
    if (apb_reset | core_reset_pclk) begin
      snap_request <= 1'b0;
    end else if (snap_ack_sync) begin
      snap_request <= 1'b0;
    end else if (snapshot_start) begin
      snap_request <= 1'b1;
    end
  end

  always_ff @(posedge pclk) begin
    if (apb_reset) begin
      snapshot_valid <= 1'b0;
    end else if (snapshot_done) begin
      snapshot_valid <= 1'b1;
    end
  end

  // read data
  logic [31:0] counter_held [EVENTS];
  logic [31:0] read_data;

  always_comb begin
    read_data = '0;
    if (sel_id) begin
      read_data = BLOCK_ID;
    end
    if (sel_params) begin
      read_data = 32'(WINDOW_BLOCKS);
    end
    if (sel_setting) begin
      read_data[15:0] = setting_old;
    end
    if (sel_status) begin
      read_data[1:0] = {settings_busy, core_reset_pclk};
    end
    if (sel_counter & snapshot_valid) begin
      read_data = counter_held[counter_index];
    end
  end

  // completer outputs
  logic        pslverr_q;
  logic [31:0] prdata_q;

  always_ff @(posedge pclk) begin
    if (apb_reset) begin
      pready_q <= 1'b0;
      pready_delayed <= 1'b0;
      pslverr_q <= 1'b0;
      prdata_q <= '0;
    end else begin
      pready_q <= respond;
      pready_delayed <= pready_q;
      pslverr_q <= respond_error;
      prdata_q <= (access_start & ~pwrite_q & ~access_error) ? read_data : '0;
    end
  end

  assign apb_pready = pready_q & ~apb_reset;
  assign apb_pslverr = pslverr_q;
  assign apb_prdata = prdata_q;

  // settings taken over in clk
  logic set_request_clk;
  logic set_ack_clk;
  logic setting_take;

  arq_sync u_set_request_sync (
    .clk(clk),
    .reset(core_reset | apb_reset_clk),
    .async_in(set_request),
    .sync_out(set_request_clk)
  );

  always_ff @(posedge clk) begin
    if (core_reset | apb_reset_clk) begin
      set_ack_clk <= 1'b0;
    end else begin
      set_ack_clk <= set_request_clk;
    end
  end

  assign setting_take = set_request_clk & ~set_ack_clk;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      cfg_window <= WINDOW_DEFAULT;
      cfg_timeout <= TIMEOUT_DEFAULT;
      cfg_holdoff <= HOLDOFF_DEFAULT;
      cfg_ack_interval <= ACK_INTERVAL_DEFAULT;
    end else if (setting_take) begin
      cfg_window <= window_reg;
      cfg_timeout <= timeout_reg;
      cfg_holdoff <= holdoff_reg;
      cfg_ack_interval <= ack_interval_reg;
    end
  end

  arq_sync u_set_ack_sync (
    .clk(pclk),
    .reset(apb_reset | core_reset_pclk),
    .async_in(set_ack_clk),
    .sync_out(set_ack_sync)
  );

  // counter capture in clk
  logic snap_request_clk;
  logic snap_ack_clk;
  logic snapshot_take;

  arq_sync u_snap_request_sync (
    .clk(clk),
    .reset(core_reset | apb_reset_clk),
    .async_in(snap_request),
    .sync_out(snap_request_clk)
  );

  always_ff @(posedge clk) begin
    if (core_reset | apb_reset_clk) begin
      snap_ack_clk <= 1'b0;
    end else begin
      snap_ack_clk <= snap_request_clk;
    end
  end

  assign snapshot_take = snap_request_clk & ~snap_ack_clk;

  for (genvar n = 0; n < EVENTS; n++) begin : g_counter_held
    always_ff @(posedge clk) begin
      if (core_reset) begin
        counter_held[n] <= '0;
      end else if (snapshot_take) begin
        counter_held[n] <= counter_values[32*n +: 32];
      end
    end
  end

  arq_sync u_snap_ack_sync (
    .clk(pclk),
    .reset(apb_reset | core_reset_pclk),
    .async_in(snap_ack_clk),
    .sync_out(snap_ack_sync)
  );

endmodule
