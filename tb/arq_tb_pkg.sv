// Block format, CRC-32 and frame patterns for the Walpole-ARQ testbench
package arq_tb_pkg;

  typedef logic [1023:0] block_t;

  typedef struct packed {
    logic [255:0] data;
    logic [31:0]  keep;
    logic         last;
    logic         user;
  } beat_t;

  localparam int PAYLOAD_BYTES = 120;
  localparam int BITMAP_BITS = 864;

  // Random numbers are $urandom seeded explicitly from a 64-bit counter sequence, so a run depends on
  // +seed alone and not on the simulator's own seed. Each process keeps its own sequence.
  function automatic longint unsigned random_start(int seed, int stream);
    return longint'(seed) * 64'd1000003 + longint'(stream) * 64'd7919 + 64'd1;
  endfunction

  function automatic int random_draw(inout longint unsigned state, input int maximum, input int minimum);
    int unsigned word;
    state = state * 64'd6364136223846793005 + 64'd1442695040888963407;
    word = $urandom(state[63:32]);
    return minimum + int'(word % 32'(maximum - minimum + 1));
  endfunction

  // CRC-32 table
  logic [31:0] crc_table [256];
  bit crc_table_ready = 0;

  function automatic void crc_table_build();
    logic [31:0] value;
    for (int n = 0; n < 256; n++) begin
      value = 32'(n);
      for (int k = 0; k < 8; k++) begin
        value = value[0] ? (value >> 1) ^ 32'hEDB88320 : value >> 1;
      end
      crc_table[n] = value;
    end
    crc_table_ready = 1;
  endfunction

  // CRC-32 over block bytes 0 to 123
  function automatic logic [31:0] block_crc(block_t blk);
    logic [31:0] crc;
    if (!crc_table_ready) begin
      crc_table_build();
    end
    crc = 32'hFFFFFFFF;
    for (int k = 0; k < 124; k++) begin
      crc = (crc >> 8) ^ crc_table[crc[7:0] ^ blk[8*k +: 8]];
    end
    return ~crc;
  endfunction

  function automatic block_t block_seal(block_t blk);
    block_t sealed;
    sealed = blk;
    sealed[1023:992] = block_crc(blk);
    return sealed;
  endfunction

  function automatic bit block_crc_good(block_t blk);
    return blk[1023:992] == block_crc(blk);
  endfunction

  // header fields
  function automatic bit hdr_control(block_t blk);
    return blk[0];
  endfunction

  function automatic bit hdr_restart(block_t blk);
    return blk[1];
  endfunction

  function automatic bit hdr_sof(block_t blk);
    return blk[2];
  endfunction

  function automatic bit hdr_eof(block_t blk);
    return blk[3];
  endfunction

  function automatic int hdr_bytes(block_t blk);
    return int'(blk[10:4]);
  endfunction

  function automatic logic [15:0] hdr_seq(block_t blk);
    return blk[31:16];
  endfunction

  // control fields
  function automatic logic [15:0] ctl_ack(block_t blk);
    return blk[47:32];
  endfunction

  function automatic logic [15:0] ctl_limit(block_t blk);
    return blk[63:48];
  endfunction

  function automatic int ctl_count(block_t blk);
    return int'(blk[79:64]);
  endfunction

  function automatic logic [15:0] ctl_tx_base(block_t blk);
    return blk[95:80];
  endfunction

  function automatic logic [7:0] ctl_epoch(block_t blk);
    return blk[103:96];
  endfunction

  function automatic logic [7:0] ctl_echo(block_t blk);
    return blk[111:104];
  endfunction

  function automatic bit ctl_bit(block_t blk, int i);
    return (i < BITMAP_BITS) ? blk[128 + i] : 1'b0;
  endfunction

  function automatic block_t data_block(logic [15:0] seq, bit sof, bit eof, int nbytes);
    block_t blk;
    blk = '0;
    blk[2] = sof;
    blk[3] = eof;
    blk[10:4] = 7'(nbytes);
    blk[31:16] = seq;
    return blk;
  endfunction

  function automatic block_t control_block(bit restart, logic [15:0] ack, logic [15:0] limit, int count,
                                           logic [15:0] tx_base, logic [7:0] epoch, logic [7:0] echo);
    block_t blk;
    blk = '0;
    blk[0] = 1'b1;
    blk[1] = restart;
    blk[47:32] = ack;
    blk[63:48] = limit;
    blk[79:64] = 16'(count);
    blk[95:80] = tx_base;
    blk[103:96] = epoch;
    blk[111:104] = echo;
    return blk;
  endfunction

  // modular sequence distance from b up to a
  function automatic int seq_diff(logic [15:0] a, logic [15:0] b);
    return int'(16'(a - b));
  endfunction

  // Frame bytes 0 and 1 carry the frame number so that a monitor can name the frame of a block.
  function automatic logic [7:0] pattern_byte(int id, int f);
    if (f == 0) begin
      return id[7:0];
    end
    if (f == 1) begin
      return id[15:8];
    end
    return 8'(id * 29 + f * 7 + (f >> 8) * 3 + 90);
  endfunction

  function automatic bit keep_contiguous(logic [31:0] keep);
    logic [32:0] plus_one;
    plus_one = {1'b0, keep} + 33'd1;
    return keep != 0 && (plus_one & {1'b0, keep}) == 0;
  endfunction

  function automatic int keep_count(logic [31:0] keep);
    int n;
    n = 0;
    while (n < 32 && keep[n]) begin
      n++;
    end
    return n;
  endfunction

endpackage
