// One direction of the optical line: fixed delay, block loss, CRC damage and fades
module arq_line_delay (
  input  logic         clk,
  input  logic         fade,

  input  logic [255:0] in_data,
  input  logic         in_last,
  input  logic         in_valid,
  output logic         in_ready,

  output logic [255:0] out_data,
  output logic         out_last,
  output logic         out_valid,
  input  logic         out_ready
);
  import arq_tb_pkg::*;

  longint unsigned random_state = 1;

  function automatic int random_range(int maximum, int minimum = 0);
    return random_draw(random_state, maximum, minimum);
  endfunction

  typedef struct {
    longint       due;
    logic [255:0] data;
    logic         last;
  } item_t;

  // settings, written by the bench
  int delay_cycles = 100;
  int loss_permille = 0;
  int control_loss_permille = 0;
  int damage_permille = 0;
  int misplace_permille = 0;
  int ready_permille = 1000;
  logic [15:0] drop_seq [$];
  // Control blocks to damage, for the bench's loss cases: every control block while
  // damage_controls is set, and the next damage_match_left control blocks whose beat 0 bits
  // 111:0 match damage_match_value under damage_match_mask. A damaged block has one bitmap bit
  // of beat 1 flipped, so it arrives whole with a CRC error.
  bit damage_controls = 0;
  int damage_match_left = 0;
  logic [111:0] damage_match_mask = '0;
  logic [111:0] damage_match_value = '0;

  // counters
  int blocks_in = 0;
  int blocks_lost = 0;
  int blocks_damaged = 0;
  int blocks_misplaced = 0;
  int blocks_faded = 0;
  int blocks_injected = 0;
  int controls_damaged = 0;

  item_t queue [$];
  longint now = 0;
  int beat_index = 0;
  bit dropping = 0;
  bit misplacing = 0;
  int damage_beat = -1;
  int damage_bit = 0;

  function automatic bit listed(logic [15:0] seq);
    for (int i = 0; i < drop_seq.size(); i++) begin
      if (drop_seq[i] == seq) begin
        drop_seq.delete(i);
        return 1;
      end
    end
    return 0;
  endfunction

  // fate of a block, decided at its first beat
  task automatic first_beat(logic [255:0] data);
    bit control;
    control = data[0];
    blocks_in++;
    dropping = 0;
    misplacing = 0;
    damage_beat = -1;
    if (fade) begin
      dropping = 1;
      blocks_faded++;
    end else if (control && (damage_controls ||
                             (damage_match_left > 0 && (data[111:0] & damage_match_mask) == damage_match_value))) begin
      if (!damage_controls) begin
        damage_match_left--;
      end
      damage_beat = 1;
      damage_bit = 77;
      blocks_damaged++;
      controls_damaged++;
    end else if (!control && listed(data[31:16])) begin
      dropping = 1;
      blocks_lost++;
    end else if (random_range(999) < (control ? control_loss_permille : loss_permille)) begin
      dropping = 1;
      blocks_lost++;
    end else if (random_range(999) < damage_permille) begin
      damage_beat = random_range(3);
      damage_bit = random_range(damage_beat == 3 ? 223 : 255);
      blocks_damaged++;
    end else if (random_range(999) < misplace_permille) begin
      misplacing = 1;
      blocks_misplaced++;
    end
  endtask

  task automatic push(logic [255:0] data, logic last, longint due);
    item_t item;
    item.due = due;
    item.data = data;
    item.last = last;
    queue.push_back(item);
  endtask

  // a block from the bench, straight to the output
  task automatic inject(block_t blk, int beats = 4);
    for (int b = 0; b < beats; b++) begin
      push(blk[256*b +: 256], b == beats - 1, now);
    end
    blocks_injected++;
  endtask

  always @(posedge clk) begin
    logic [255:0] data;
    now++;
    if (out_valid && out_ready) begin
      void'(queue.pop_front());
    end
    if (in_valid && in_ready) begin
      if (beat_index == 0) begin
        first_beat(in_data);
      end
      data = in_data;
      if (beat_index == damage_beat) begin
        data[damage_bit] = !data[damage_bit];
      end
      if (!dropping && !(misplacing && beat_index == 1)) begin
        push(data, in_last, now + longint'(delay_cycles));
      end
      beat_index = in_last ? 0 : beat_index + 1;
    end
    in_ready <= random_range(999) < ready_permille;
    if (queue.size() > 0 && queue[0].due <= now) begin
      out_valid <= 1'b1;
      out_data <= queue[0].data;
      out_last <= queue[0].last;
    end else begin
      out_valid <= 1'b0;
      out_last <= 1'b0;
    end
  end

endmodule
