// Host stream scoreboard: frames in order, exactly once, byte for byte
module arq_frame_checker #(
  parameter string NAME = "host_rx"
) (
  input  logic         clk,
  input  logic [255:0] tdata,
  input  logic [31:0]  tkeep,
  input  logic         tlast,
  input  logic         tuser,
  input  logic         tvalid,
  input  logic         tready
);
  import arq_tb_pkg::*;

  typedef struct {
    int id;
    int start;
    int length;
    bit may_lose;
  } entry_t;

  entry_t expected [$];
  entry_t history [$];
  logic [7:0] bytes [$];
  int loss_ids [$];

  int errors = 0;
  int frames_good = 0;
  int frames_lost = 0;
  int frames_repeated = 0;
  int frames_aborted = 0;
  int partial_dropped = 0;
  int beats = 0;
  longint bytes_good = 0;
  bit in_frame = 0;
  longint last_key = -1;

  task automatic fail(string text);
    errors++;
    if (errors <= 20) begin
      $display("ERROR %s t=%0t %s", NAME, $realtime, text);
    end
  endtask

  task automatic expect_frame(int id, int start, int length, bit may_lose = 0);
    entry_t entry;
    entry.id = id;
    entry.start = start;
    entry.length = length;
    entry.may_lose = may_lose;
    foreach (loss_ids[i]) begin
      if (loss_ids[i] == id) begin
        entry.may_lose = 1;
      end
    end
    expected.push_back(entry);
  endtask

  // loss bookkeeping after resets
  task automatic allow_loss_upto(int id);
    for (int i = 0; i < expected.size(); i++) begin
      if (expected[i].id <= id) begin
        expected[i].may_lose = 1;
      end
    end
  endtask

  // also for a frame not yet expected
  task automatic allow_loss_of(int id);
    loss_ids.push_back(id);
    if (loss_ids.size() > 16) begin
      void'(loss_ids.pop_front());
    end
    for (int i = 0; i < expected.size(); i++) begin
      if (expected[i].id == id) begin
        expected[i].may_lose = 1;
      end
    end
  endtask

  task automatic require_above(int id);
    for (int i = 0; i < expected.size(); i++) begin
      if (expected[i].id > id) begin
        expected[i].may_lose = 0;
      end
    end
  endtask

  // frames delivered before a far-end resynchronization may come again
  task automatic allow_repeat_above(int id);
    entry_t entry;
    for (int i = history.size() - 1; i >= 0; i--) begin
      if (history[i].id > id) begin
        entry = history[i];
        entry.may_lose = 1;
        expected.push_front(entry);
      end
    end
    history.delete();
  endtask

  task automatic drop_partial();
    if (bytes.size() > 0 || in_frame) begin
      partial_dropped++;
    end
    bytes.delete();
    in_frame = 0;
  endtask

  function automatic int required();
    int n;
    n = 0;
    foreach (expected[i]) begin
      if (!expected[i].may_lose) begin
        n++;
      end
    end
    return n;
  endfunction

  function automatic bit frame_matches(entry_t entry);
    if (entry.length != bytes.size()) begin
      return 0;
    end
    for (int k = 0; k < bytes.size(); k++) begin
      if (bytes[k] != pattern_byte(entry.id, entry.start + k)) begin
        return 0;
      end
    end
    return 1;
  endfunction

  function automatic string describe();
    int k;
    string text;
    text = $sformatf("frame of %0d bytes", bytes.size());
    if (expected.size() > 0) begin
      text = {text, $sformatf(", expected frame %0d of %0d bytes", expected[0].id, expected[0].length)};
      k = 0;
      while (k < bytes.size() && k < expected[0].length && bytes[k] == pattern_byte(expected[0].id, expected[0].start + k)) begin
        k++;
      end
      text = {text, $sformatf(", first difference at byte %0d", k)};
    end else begin
      text = {text, ", nothing expected"};
    end
    return text;
  endfunction

  task automatic frame_done();
    int found;
    found = -1;
    for (int i = 0; i < expected.size(); i++) begin
      if (frame_matches(expected[i])) begin
        found = i;
        break;
      end
      if (!expected[i].may_lose) begin
        break;
      end
    end
    if (found < 0) begin
      fail(describe());
      for (int i = 0; i < expected.size() && i < 4096; i++) begin
        if (frame_matches(expected[i])) begin
          found = i;
          break;
        end
      end
    end
    if (found >= 0) begin
      for (int i = 0; i < found; i++) begin
        if (expected[0].may_lose) begin
          frames_lost++;
        end
        void'(expected.pop_front());
      end
      if (longint'(expected[0].id) * 65536 + expected[0].start <= last_key) begin
        frames_repeated++;
      end
      last_key = longint'(expected[0].id) * 65536 + expected[0].start;
      history.push_back(expected[0]);
      if (history.size() > 256) begin
        void'(history.pop_front());
      end
      void'(expected.pop_front());
      frames_good++;
      bytes_good += bytes.size();
    end
    bytes.delete();
    in_frame = 0;
  endtask

  always @(posedge clk) begin
    int n;
    if (tvalid && tready) begin
      beats++;
      in_frame = 1;
      if (tuser) begin
        if (!tlast || tkeep != '0) begin
          fail($sformatf("tuser with tlast %0b and tkeep %h", tlast, tkeep));
        end
        frames_aborted++;
        bytes.delete();
        in_frame = 0;
      end else begin
        if (!tlast && tkeep != '1) begin
          fail($sformatf("tkeep %h before tlast", tkeep));
        end
        if (tlast && !keep_contiguous(tkeep)) begin
          fail($sformatf("tkeep %h on tlast", tkeep));
        end
        n = tlast ? keep_count(tkeep) : 32;
        for (int k = 0; k < n; k++) begin
          bytes.push_back(tdata[8*k +: 8]);
        end
        if (tlast) begin
          frame_done();
        end
      end
    end
  end

endmodule
