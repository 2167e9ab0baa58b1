package hlt_pkg;

  // flit kinds
  localparam logic [1:0] KIND_IDLE    = 2'd0;
  localparam logic [1:0] KIND_INIT    = 2'd1;
  localparam logic [1:0] KIND_COMMAND = 2'd2;
  localparam logic [1:0] KIND_DATA    = 2'd3;

  // header fields
  localparam int HDR_KIND_LSB        = 0;
  localparam int HDR_SEQ_LSB         = 2;
  localparam int HDR_ACK_LSB         = 12;
  localparam int HDR_NAK_BIT         = 22;
  localparam int HDR_SLOTS_LSB       = 23;
  localparam int HDR_CMD_CREDIT_LSB  = 26;
  localparam int HDR_DATA_CREDIT_LSB = 29;
  localparam int HDR_INIT_UP_BIT     = 2;

  // slot opcodes
  localparam logic [1:0] OP_READ  = 2'd1;
  localparam logic [1:0] OP_WRITE = 2'd2;
  localparam logic [1:0] OP_READ_RESPONSE   = 2'd1;
  localparam logic [1:0] OP_WRITE_COMPLETION = 2'd2;

  // staging rings and credit pools
  localparam int CMD_RING_DEPTH  = 36;
  localparam int DATA_RING_DEPTH = 28;
  localparam int DATA_RING_BASE  = 36;

  localparam int REPLAY_DEPTH = 256;

  // cycles after a core reset before an init answer is taken; longer than any link round trip
  localparam int INIT_GUARD_CYCLES = 1024;

  // CRC-32 of IEEE 802.3 over bits 479:0, least significant bit first
  function automatic logic [31:0] crc32_480(input logic [479:0] data);
    logic [31:0] crc;
    logic        feedback;
    crc = 32'hFFFF_FFFF;
    for (int i = 0; i < 480; i++) begin
      feedback = crc[0] ^ data[i];
      crc = crc >> 1;
      if (feedback) begin
        crc = crc ^ 32'hEDB8_8320;
      end
    end
    return ~crc;
  endfunction

  // Column k is the CRC of a flit with only bit k set, less the CRC of zero. It is built by running the
  // register backwards from the last bit, which keeps the constant evaluation to one pass over the flit.
  typedef logic [31:0] crc_columns_t [480];

  function automatic crc_columns_t crc32_columns();
    crc_columns_t columns;
    logic [31:0]  state;
    state = 32'hEDB8_8320;
    for (int position = 479; position >= 0; position--) begin
      columns[position] = state;
      state = {1'b0, state[31:1]} ^ (state[0] ? 32'hEDB8_8320 : 32'h0);
    end
    return columns;
  endfunction

  // linear part of the CRC: crc32_480(data) equals the XOR of this over any split of data, with CRC_OF_ZERO
  function automatic logic [31:0] crc32_linear(input logic [479:0] data);
    return crc32_480(data) ^ crc32_480('0);
  endfunction

endpackage
