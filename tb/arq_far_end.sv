// Far-end ARQ engine model: its own segmenter, transmit window, receiver and restart rules
module arq_far_end #(
  parameter int WINDOW_BLOCKS = 576
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         fade,

  input  logic [255:0] host_in_tdata,
  input  logic [31:0]  host_in_tkeep,
  input  logic         host_in_tlast,
  input  logic         host_in_tvalid,
  output logic         host_in_tready,

  output logic [255:0] host_out_tdata,
  output logic [31:0]  host_out_tkeep,
  output logic         host_out_tlast,
  output logic         host_out_tuser,
  output logic         host_out_tvalid,

  output logic [255:0] line_out_data,
  output logic         line_out_last,
  output logic         line_out_valid,
  input  logic         line_out_ready,

  input  logic [255:0] line_in_data,
  input  logic         line_in_last,
  input  logic         line_in_valid,
  output logic         line_in_ready
);
  import arq_tb_pkg::*;

  localparam int RING = 1024;

  // settings, written by the bench
  int tx_window = WINDOW_BLOCKS;
  int holdoff_cycles = 1280;
  int timeout_cycles = 4096;
  int ack_interval_slots = 64;
  bit quiet = 0;
  bit hold_new_data = 0;

  // counters read by the bench
  int sent_first = 0;
  int sent_reissue = 0;
  int sent_control = 0;
  int timer_expiries = 0;
  int rx_data_taken = 0;
  int rx_bad = 0;
  int rx_rejected = 0;
  int rx_control = 0;
  int rx_stale = 0;
  int rx_skipped = 0;
  int far_restarts = 0;
  int frames_out = 0;
  int frames_aborted = 0;
  int frames_begun = 0;

  // restart events for the bench's loss bookkeeping
  int resync_count = 0;
  logic [15:0] resync_seq = '0;
  int restart_seen_count = 0;
  int restart_boundary = -1;
  bit restart_base_mid_frame = 0;

  longint now = 0;

  // transmit state
  logic [15:0] tx_base;
  logic [15:0] tx_send;
  logic [15:0] tx_write;
  logic [15:0] tx_limit;
  bit          tx_limit_known;
  block_t      tx_store [RING];
  bit          tx_acked [RING];
  bit          tx_pending [RING];
  longint      tx_holdoff_end [RING];
  longint      tx_last_send [RING];
  int          tx_ordinal [RING];
  int          last_freed_ordinal;
  bit          restart_flag;
  logic [7:0]  epoch = 8'd0;
  logic [7:0]  far_epoch;

  // segmenter
  logic [7:0]  seg_bytes [$];
  bit          seg_open = 0;
  bit          seg_closed = 0;
  bit          seg_first;
  bit          seg_drop;
  int          seg_ordinal;

  // receiver
  logic [15:0] rx_expected;
  logic [15:0] rx_highest;
  bit          rx_beyond;
  bit          rx_got [RING];
  block_t      rx_store [RING];
  bit          rx_synced;
  bit          rx_skip_to_sof;
  bit          rx_frame_open;
  logic [7:0]  out_bytes [$];
  beat_t       out_queue [$];

  // control block scheduling
  bit          nack_due;
  bit          ctl_now;
  longint      last_ctl_time;
  bit          fade_seen;

  // line input assembly
  block_t      in_block;
  int          in_beats;

  // line output
  block_t      out_block;
  int          out_beat;
  bit          in_reset = 1;

  // handshake outputs drop at once in reset
  logic line_out_valid_q = 1'b0;
  logic host_in_tready_q = 1'b0;
  logic line_in_ready_q = 1'b0;
  logic host_out_tvalid_q = 1'b0;

  assign line_out_valid = line_out_valid_q && !reset;
  assign host_in_tready = host_in_tready_q && !reset;
  assign line_in_ready = line_in_ready_q && !reset;
  assign host_out_tvalid = host_out_tvalid_q && !reset;

  function automatic int ring(logic [15:0] seq);
    return int'(seq) % RING;
  endfunction

  function automatic int rx_count();
    return rx_beyond ? seq_diff(rx_highest, rx_expected) + 1 : 0;
  endfunction

  // reset
  task automatic clear_state();
    tx_base = '0;
    tx_send = '0;
    tx_write = '0;
    tx_limit = '0;
    tx_limit_known = 0;
    last_freed_ordinal = -1;
    restart_flag = 1;
    far_epoch = '0;
    for (int i = 0; i < RING; i++) begin
      tx_acked[i] = 0;
      tx_pending[i] = 0;
      tx_holdoff_end[i] = 0;
      tx_last_send[i] = 0;
      tx_ordinal[i] = -1;
      rx_got[i] = 0;
    end
    seg_drop = seg_open && !seg_closed;
    seg_bytes.delete();
    seg_open = 0;
    seg_closed = 0;
    seg_first = 1;
    rx_expected = '0;
    rx_highest = '0;
    rx_beyond = 0;
    rx_synced = 0;
    rx_skip_to_sof = 1;
    rx_frame_open = 0;
    out_bytes.delete();
    out_queue.delete();
    nack_due = 0;
    ctl_now = 1;
    last_ctl_time = now;
    fade_seen = 0;
    in_beats = 0;
    out_beat = -1;
  endtask

  // segmenter: host beats into blocks
  task automatic host_beat();
    int taken;
    bit cut;
    if (seg_drop) begin
      if (host_in_tlast) begin
        seg_drop = 0;
      end
      return;
    end
    if (!seg_open) begin
      seg_open = 1;
      seg_first = 1;
      seg_ordinal = frames_begun;
      frames_begun++;
    end
    taken = 32;
    cut = 0;
    if (host_in_tlast || host_in_tkeep != '1) begin
      taken = keep_count(host_in_tkeep);
      cut = 1;
    end
    for (int k = 0; k < taken; k++) begin
      seg_bytes.push_back(host_in_tdata[8*k +: 8]);
    end
    if (cut) begin
      seg_closed = 1;
    end
  endtask

  task automatic build_block();
    block_t blk;
    int n;
    bit eof;
    if (seq_diff(tx_write, tx_base) >= tx_window) begin
      return;
    end
    if (!(seg_bytes.size() > PAYLOAD_BYTES || (seg_closed && seg_bytes.size() > 0))) begin
      return;
    end
    n = seg_bytes.size() > PAYLOAD_BYTES ? PAYLOAD_BYTES : seg_bytes.size();
    eof = seg_closed && seg_bytes.size() <= PAYLOAD_BYTES;
    blk = data_block(tx_write, seg_first, eof, n);
    for (int k = 0; k < n; k++) begin
      blk[8*(4 + k) +: 8] = seg_bytes.pop_front();
    end
    tx_store[ring(tx_write)] = block_seal(blk);
    tx_acked[ring(tx_write)] = 0;
    tx_pending[ring(tx_write)] = 0;
    tx_holdoff_end[ring(tx_write)] = 0;
    tx_ordinal[ring(tx_write)] = seg_ordinal;
    tx_write = tx_write + 16'd1;
    seg_first = 0;
    if (eof) begin
      seg_open = 0;
      seg_closed = 0;
    end
  endtask

  // receiver
  task automatic emit_bytes(bit eof);
    beat_t beat;
    int n;
    while (out_bytes.size() > 32 || (eof && out_bytes.size() > 0)) begin
      n = out_bytes.size() > 32 ? 32 : out_bytes.size();
      beat = '0;
      for (int k = 0; k < n; k++) begin
        beat.data[8*k +: 8] = out_bytes.pop_front();
        beat.keep[k] = 1'b1;
      end
      beat.last = eof && out_bytes.size() == 0;
      out_queue.push_back(beat);
    end
  endtask

  task automatic abort_frame();
    beat_t beat;
    if (rx_frame_open) begin
      emit_bytes(0);
      out_bytes.delete();
      beat = '0;
      beat.last = 1'b1;
      beat.user = 1'b1;
      out_queue.push_back(beat);
      frames_aborted++;
    end
    rx_frame_open = 0;
  endtask

  task automatic deliver(block_t blk);
    int n;
    if (rx_skip_to_sof && !hdr_sof(blk)) begin
      rx_skipped++;
      return;
    end
    rx_skip_to_sof = 0;
    n = hdr_bytes(blk);
    for (int k = 0; k < n; k++) begin
      out_bytes.push_back(blk[8*(4 + k) +: 8]);
    end
    rx_frame_open = !hdr_eof(blk);
    emit_bytes(hdr_eof(blk));
    if (hdr_eof(blk)) begin
      frames_out++;
    end
  endtask

  task automatic rx_resync(logic [15:0] seq);
    rx_expected = seq;
    rx_beyond = 0;
    rx_skip_to_sof = 1;
    for (int i = 0; i < RING; i++) begin
      rx_got[i] = 0;
    end
    rx_synced = 1;
    resync_seq = seq;
    resync_count++;
  endtask

  task automatic take_data(block_t blk);
    logic [15:0] seq;
    int offset;
    seq = hdr_seq(blk);
    if (!rx_synced) begin
      rx_rejected++;
      return;
    end
    offset = seq_diff(seq, rx_expected);
    if (offset >= WINDOW_BLOCKS || rx_got[ring(seq)]) begin
      rx_rejected++;
      return;
    end
    rx_data_taken++;
    rx_store[ring(seq)] = blk;
    rx_got[ring(seq)] = 1;
    if (offset > 0) begin
      if (!rx_beyond) begin
        nack_due = 1;
        rx_highest = seq;
        rx_beyond = 1;
      end else if (seq_diff(seq, rx_highest) > 0 && seq_diff(seq, rx_highest) < 32768) begin
        if (seq_diff(seq, rx_highest) > 1) begin
          nack_due = 1;
        end
        rx_highest = seq;
      end
    end
    while (rx_got[ring(rx_expected)]) begin
      rx_got[ring(rx_expected)] = 0;
      deliver(rx_store[ring(rx_expected)]);
      if (rx_beyond && rx_expected == rx_highest) begin
        rx_beyond = 0;
      end
      rx_expected = rx_expected + 16'd1;
    end
  endtask

  // acknowledge fields of a control block
  task automatic apply_acks(block_t blk);
    logic [15:0] ack;
    logic [15:0] seq;
    int count;
    int sent;
    ack = ctl_ack(blk);
    sent = seq_diff(tx_send, tx_base);
    if (seq_diff(ack, tx_base) > sent) begin
      return;
    end
    while (tx_base != ack) begin
      last_freed_ordinal = tx_ordinal[ring(tx_base)];
      tx_acked[ring(tx_base)] = 0;
      tx_pending[ring(tx_base)] = 0;
      tx_base = tx_base + 16'd1;
    end
    count = ctl_count(blk);
    sent = seq_diff(tx_send, tx_base);
    for (int i = 0; i < count && i < BITMAP_BITS && i < sent; i++) begin
      seq = ack + 16'(i);
      if (ctl_bit(blk, i)) begin
        tx_acked[ring(seq)] = 1;
        tx_pending[ring(seq)] = 0;
      end else if (!tx_acked[ring(seq)] && now >= tx_holdoff_end[ring(seq)]) begin
        tx_pending[ring(seq)] = 1;
      end
    end
    tx_limit = ctl_limit(blk);
    tx_limit_known = 1;
  endtask

  task automatic take_control(block_t blk);
    bit new_restart;
    bit apply;
    logic [15:0] seq;
    rx_control++;

    // A block from before the far end's last restart still carries its old epoch. Its acknowledges
    // describe a receiver that no longer exists, so we drop it whole.
    if (!hdr_restart(blk) && !restart_flag && far_epoch != 8'd0 && ctl_epoch(blk) != far_epoch) begin
      rx_stale++;
      return;
    end

    // far end restarted
    new_restart = hdr_restart(blk) && ctl_epoch(blk) != far_epoch;
    if (new_restart) begin
      far_restarts++;
      restart_boundary = last_freed_ordinal;
      restart_base_mid_frame = tx_base != tx_send && !hdr_sof(tx_store[ring(tx_base)]);
      restart_seen_count++;
      for (int i = 0; i < seq_diff(tx_send, tx_base); i++) begin
        seq = tx_base + 16'(i);
        tx_acked[ring(seq)] = 0;
        tx_holdoff_end[ring(seq)] = 0;
        tx_pending[ring(seq)] = 1;
      end
      ctl_now = 1;
      if (rx_synced) begin
        abort_frame();
        out_bytes.delete();
        rx_resync(ctl_tx_base(blk));
      end
    end
    far_epoch = ctl_epoch(blk);

    // After our own reset we take the far end's base only from a block that echoes our epoch.
    // An earlier block can predate acknowledges that our previous life sent, and its base
    // would point at blocks that the far end has already freed.
    apply = 0;
    if (restart_flag) begin
      if (ctl_echo(blk) == epoch) begin
        restart_flag = 0;
        apply = !hdr_restart(blk);
        out_bytes.delete();
        rx_resync(ctl_tx_base(blk));
        // The far end may hold no credit limit from us yet, so we send our fields without the flag at once.
        ctl_now = 1;
      end
    end else begin
      apply = !hdr_restart(blk);
    end
    if (apply) begin
      apply_acks(blk);
    end
  endtask

  task automatic line_beat();
    if (in_beats < 4) begin
      in_block[256*in_beats +: 256] = line_in_data;
    end
    in_beats++;
    if (!line_in_last) begin
      return;
    end
    if (in_beats != 4) begin
      rx_bad++;
    end else if (!block_crc_good(in_block)) begin
      rx_bad++;
    end else if (hdr_control(in_block)) begin
      take_control(in_block);
    end else begin
      take_data(in_block);
    end
    in_beats = 0;
  endtask

  // slot decision
  task automatic next_block();
    logic [15:0] seq;
    int sent;
    out_beat = -1;
    if (fade) begin
      return;
    end
    // A control block is due at once after a reset, a far-end restart, the clear of our restart flag
    // and a fade end, when the receiver has found a new gap, and every acknowledge interval since
    // the last control block whatever the receive state. So an idle link carries one control block
    // per interval in each direction, which makes good a control block lost on the line.
    if (!quiet && (ctl_now || nack_due || now - last_ctl_time >= 4 * ack_interval_slots)) begin
      out_block = control_block(restart_flag, rx_expected, rx_expected + 16'(WINDOW_BLOCKS), rx_count(),
                                tx_base, epoch, far_epoch);
      for (int i = 0; i < rx_count() && i < BITMAP_BITS; i++) begin
        out_block[128 + i] = rx_got[ring(rx_expected + 16'(i))];
      end
      out_block = block_seal(out_block);
      ctl_now = 0;
      nack_due = 0;
      last_ctl_time = now;
      sent_control++;
      out_beat = 0;
      return;
    end
    sent = seq_diff(tx_send, tx_base);
    for (int i = 0; i < sent; i++) begin
      seq = tx_base + 16'(i);
      if (tx_pending[ring(seq)] && !tx_acked[ring(seq)]) begin
        tx_pending[ring(seq)] = 0;
        tx_holdoff_end[ring(seq)] = now + longint'(holdoff_cycles);
        tx_last_send[ring(seq)] = now;
        out_block = tx_store[ring(seq)];
        sent_reissue++;
        out_beat = 0;
        return;
      end
    end
    if (!restart_flag && !hold_new_data && tx_limit_known && tx_send != tx_write &&
        seq_diff(tx_limit, tx_send) > 0 && seq_diff(tx_limit, tx_send) < 32768) begin
      tx_last_send[ring(tx_send)] = now;
      out_block = tx_store[ring(tx_send)];
      tx_send = tx_send + 16'd1;
      sent_first++;
      out_beat = 0;
    end
  endtask

  task automatic timer_check();
    if (tx_send != tx_base && !tx_pending[ring(tx_base)] && !tx_acked[ring(tx_base)] &&
        now - tx_last_send[ring(tx_base)] >= longint'(timeout_cycles)) begin
      tx_pending[ring(tx_base)] = 1;
      tx_last_send[ring(tx_base)] = now;
      timer_expiries++;
    end
  endtask

  task automatic fade_end();
    logic [15:0] seq;
    for (int i = 0; i < seq_diff(tx_send, tx_base); i++) begin
      seq = tx_base + 16'(i);
      if (!tx_acked[ring(seq)]) begin
        tx_pending[ring(seq)] = 1;
        tx_holdoff_end[ring(seq)] = 0;
      end
    end
    ctl_now = 1;
  endtask

  always @(posedge clk) begin
    beat_t beat;
    now++;
    if (reset) begin
      if (!in_reset) begin
        clear_state();
      end
      in_reset = 1;
      line_out_valid_q <= 1'b0;
      line_out_last <= 1'b0;
      host_in_tready_q <= 1'b0;
      line_in_ready_q <= 1'b0;
      host_out_tvalid_q <= 1'b0;
      host_out_tlast <= 1'b0;
      host_out_tuser <= 1'b0;
    end else begin
      if (in_reset) begin
        if (epoch == 8'd0) begin
          clear_state();
        end
        epoch = (epoch == 8'd255) ? 8'd1 : epoch + 8'd1;
        in_reset = 0;
      end else begin
        if (line_in_valid && line_in_ready) begin
          line_beat();
        end
        if (host_in_tvalid && host_in_tready) begin
          host_beat();
        end
        if (line_out_valid && line_out_ready) begin
          out_beat++;
          if (out_beat == 4) begin
            out_beat = -1;
          end
        end
      end
      build_block();
      timer_check();
      if (fade_seen && !fade) begin
        fade_end();
      end
      fade_seen = fade;
      if (out_beat < 0) begin
        next_block();
      end
      line_out_valid_q <= out_beat >= 0;
      line_out_last <= out_beat == 3;
      line_out_data <= out_beat >= 0 ? out_block[256*(out_beat < 0 ? 0 : out_beat) +: 256] : '0;
      host_in_tready_q <= !seg_closed && seg_bytes.size() < 2 * PAYLOAD_BYTES;
      line_in_ready_q <= 1'b1;
      if (out_queue.size() > 0) begin
        beat = out_queue.pop_front();
        host_out_tdata <= beat.data;
        host_out_tkeep <= beat.keep;
        host_out_tlast <= beat.last;
        host_out_tuser <= beat.user;
        host_out_tvalid_q <= 1'b1;
      end else begin
        host_out_tvalid_q <= 1'b0;
        host_out_tlast <= 1'b0;
        host_out_tuser <= 1'b0;
      end
    end
  end

endmodule
