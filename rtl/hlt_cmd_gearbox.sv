module hlt_cmd_gearbox
  import hlt_pkg::HDR_SLOTS_LSB;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         data_flit_valid,
  output logic         data_flit_ready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [479:0] data_flit,
  // verilator lint_on UNUSEDSIGNAL

  output logic         line_valid,
  input  logic         line_take,
  output logic [511:0] line
);

  // Sixteen words by stream position modulo 16. Lines start at multiples of 8 words in the stream, so the
  // line at the head is always one half of the buffer.
  logic [63:0] words [16];
  logic [3:0]  write_pos;
  logic        read_half;
  logic [4:0]  occupancy;
  logic [4:0]  occupancy_next;
  logic [2:0]  word_count;
  logic        fits;
  logic        take;

  assign word_count      = data_flit[HDR_SLOTS_LSB +: 3];
  assign fits            = occupancy + 5'(word_count) <= 5'd16;
  assign data_flit_ready = fits | line_take;
  assign take            = data_flit_valid & data_flit_ready;
  assign line_valid      = occupancy >= 5'd8;

  always_comb begin
    case ({take, line_take})
      2'b10:   occupancy_next = occupancy + 5'(word_count);
      2'b11:   occupancy_next = occupancy + 5'(word_count) - 5'd8;
      2'b01:   occupancy_next = occupancy - 5'd8;
      default: occupancy_next = occupancy;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pos <= '0;
      read_half <= 1'b0;
      occupancy <= '0;
    end else begin
      if (take) begin
        write_pos <= write_pos + 4'(word_count);
      end
      if (line_take) begin
        read_half <= !read_half;
      end
      occupancy <= occupancy_next;
    end
  end

  // word slots, each loaded from the flit word that lands on it
  for (genvar slot = 0; slot < 16; slot++) begin : g_slot
    logic [3:0]  offset;
    logic [63:0] word;
    logic [63:0] stored;
    logic        slot_clk;

    assign offset = 4'(slot) - write_pos;

    always_comb begin
      case (offset[2:0])
        3'd0:    word = data_flit[32 +: 64];
        3'd1:    word = data_flit[96 +: 64];
        3'd2:    word = data_flit[160 +: 64];
        3'd3:    word = data_flit[224 +: 64];
        3'd4:    word = data_flit[288 +: 64];
        3'd5:    word = data_flit[352 +: 64];
        default: word = data_flit[416 +: 64];
      endcase
    end

    hlt_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (take & (offset < 4'(word_count))),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      stored <= word;
    end

    assign words[slot] = stored;
  end

  for (genvar index = 0; index < 8; index++) begin : g_line
    assign line[64*index +: 64] = read_half ? words[index + 8] : words[index];
  end

endmodule
