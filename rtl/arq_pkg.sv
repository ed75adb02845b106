// Shared block format constants and CRC-32 helpers
package arq_pkg;

  // header fields of beat 0
  localparam int HDR_TYPE = 0;
  localparam int HDR_RESTART = 1;
  localparam int HDR_SOF = 2;
  localparam int HDR_EOF = 3;
  localparam int HDR_BYTES_LSB = 4;
  localparam int HDR_BYTES_MSB = 10;
  localparam int HDR_SEQ_LSB = 16;
  localparam int HDR_SEQ_MSB = 31;

  // control block fields of beat 0
  localparam int CTL_ACK_LSB = 32;
  localparam int CTL_LIMIT_LSB = 48;
  localparam int CTL_COUNT_LSB = 64;
  localparam int CTL_TX_BASE_LSB = 80;
  localparam int CTL_EPOCH_LSB = 96;
  localparam int CTL_ECHO_LSB = 104;
  localparam int CTL_BITMAP_LSB = 128;

  localparam int PAYLOAD_BYTES = 120;
  localparam logic [31:0] CRC_POLY = 32'hEDB88320;
  localparam logic [31:0] CRC_INIT = 32'hFFFFFFFF;

  // CRC-32 (IEEE 802.3, reflected) over the low 8*nbytes bits, byte 0 first
  function automatic logic [31:0] crc32_bytes(input logic [31:0] crc_in, input logic [255:0] data, input int nbytes);
    logic [31:0] crc;
    logic feedback;
    crc = crc_in;
    for (int i = 0; i < 256; i++) begin
      if (i < 8 * nbytes) begin
        feedback = crc[0] ^ data[i];
        crc = crc >> 1;
        if (feedback) begin
          crc = crc ^ CRC_POLY;
        end
      end
    end
    return crc;
  endfunction

  function automatic logic [31:0] crc32_beat(input logic [31:0] crc_in, input logic [255:0] data);
    return crc32_bytes(crc_in, data, 32);
  endfunction

  // beat 3 carries 28 bytes ahead of the CRC field
  function automatic logic [31:0] crc32_last_beat(input logic [31:0] crc_in, input logic [255:0] data);
    return crc32_bytes(crc_in, data, 28);
  endfunction

endpackage
