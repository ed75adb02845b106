// Host stream source: frames of pattern bytes on AXI4-Stream
module arq_host_source (
  input  logic         clk,
  output logic [255:0] tdata,
  output logic [31:0]  tkeep,
  output logic         tlast,
  output logic         tvalid,
  input  logic         tready
);
  import arq_tb_pkg::*;

  longint unsigned random_state = 1;

  function automatic int random_range(int maximum, int minimum = 0);
    return random_draw(random_state, maximum, minimum);
  endfunction

  typedef struct {
    int id;
    int length;
    int cut_beat;
  } frame_t;

  // settings, written by the bench
  int gap_permille = 0;

  frame_t frames [$];
  int begun_id = -1;
  bit in_frame = 0;
  int frames_sent = 0;
  longint last_beat_time = 0;

  frame_t current;
  int beat = 0;
  bit busy = 0;
  longint now = 0;

  // cut_beat is the beat that carries a sparse tkeep, or -1
  task automatic push(int id, int length, int cut_beat = -1);
    frame_t frame;
    frame.id = id;
    frame.length = length;
    frame.cut_beat = cut_beat;
    frames.push_back(frame);
  endtask

  function automatic int pending();
    return frames.size() + (busy ? 1 : 0);
  endfunction

  // the frame that will begin next, or -1
  function automatic int next_id();
    if (busy && !in_frame) begin
      return current.id;
    end
    if (frames.size() > 0) begin
      return frames[0].id;
    end
    return -1;
  endfunction

  task automatic load_beat();
    int first;
    int n;
    first = 32 * beat;
    n = current.length - first > 32 ? 32 : current.length - first;
    tdata <= '0;
    for (int k = 0; k < n; k++) begin
      tdata[8*k +: 8] <= pattern_byte(current.id, first + k);
    end
    tkeep <= 32'((64'd1 << n) - 1);
    if (beat == current.cut_beat) begin
      tkeep <= 32'hFFFF_FF0F;
    end
    tlast <= first + 32 >= current.length;
    tvalid <= 1'b1;
  endtask

  always @(posedge clk) begin
    now++;
    if (tvalid && tready) begin
      last_beat_time = now;
      if (beat == 0) begin
        begun_id = current.id;
        in_frame = 1;
      end
      if (tlast) begin
        busy = 0;
        in_frame = 0;
        frames_sent++;
      end else begin
        beat++;
      end
    end
    if (!(tvalid && !tready)) begin
      if (!busy && frames.size() > 0) begin
        current = frames.pop_front();
        busy = 1;
        beat = 0;
      end
      if (busy && random_range(999) >= gap_permille) begin
        load_beat();
      end else begin
        tvalid <= 1'b0;
      end
    end
  end

  initial begin
    tvalid = 1'b0;
    tlast = 1'b0;
    tkeep = '0;
    tdata = '0;
  end

endmodule
