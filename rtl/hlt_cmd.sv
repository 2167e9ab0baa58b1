module hlt_cmd
  import hlt_pkg::HDR_SLOTS_LSB;
  import hlt_pkg::OP_READ;
  import hlt_pkg::OP_WRITE;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         link_up,
  input  logic         scan_en,
  input  logic         phase,

  input  logic         cmd_flit_valid,
  output logic         cmd_flit_ready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [479:0] cmd_flit,
  // verilator lint_on UNUSEDSIGNAL
  input  logic         data_flit_valid,
  output logic         data_flit_ready,
  input  logic [479:0] data_flit,

  output logic         mc_cmd_valid,
  input  logic         mc_cmd_ready,
  output logic         mc_cmd_write,
  output logic [39:0]  mc_cmd_addr,
  output logic [7:0]   mc_cmd_tag,
  output logic [511:0] mc_cmd_wdata,
  output logic [63:0]  mc_cmd_wbe,

  output logic [8:0]   tag_alloc_ptr,
  input  logic [8:0]   tag_release_ptr,
  input  logic         tagmap_rd,
  input  logic [7:0]   tagmap_rd_addr,
  output logic [33:0]  tagmap_rdata,

  output logic         wrcpl_valid,
  input  logic         wrcpl_ready,
  output logic [15:0]  wrcpl_host_tag,

  output logic         ev_slot_err
);

  typedef struct packed {
    logic        write;
    logic [39:0] addr;
    logic [15:0] host_tag;
    logic [63:0] byte_enable;
  } command_t;

  // slot decode
  logic [2:0]  slot_count;
  logic [63:0] slot [7];
  logic [7:0]  used;
  command_t    candidate [7];
  logic [6:0]  first;
  logic [6:0]  second;
  logic [2:0]  slot_errors;

  assign slot_count = cmd_flit[HDR_SLOTS_LSB +: 3];
  assign used[7]  = 1'b0;

  for (genvar index = 0; index < 7; index++) begin : g_slot
    assign slot[index]                  = cmd_flit[32 + 64*index +: 64];
    assign used[index]                = slot_count > 3'(index);
    assign candidate[index].write       = slot[index][1:0] == OP_WRITE;
    assign candidate[index].addr        = slot[index][57:18];
    assign candidate[index].host_tag    = slot[index][17:2];
    if (index < 6) begin : g_byte_enable
      assign candidate[index].byte_enable = slot[index + 1];
    end else begin : g_last
      assign candidate[index].byte_enable = '0;
    end
  end

  // A slot opens a command unless it holds the byte enables of the write before it. Reads and complete
  // writes are commands, the first two are kept, and every other opening slot is a slot error.
  always_comb begin
    logic opening;
    logic command;
    logic seen_one;
    logic seen_two;

    opening     = 1'b1;
    seen_one    = 1'b0;
    seen_two    = 1'b0;
    first       = '0;
    second      = '0;
    slot_errors = '0;
    for (int index = 0; index < 7; index++) begin
      command       = opening & used[index] & ((slot[index][1:0] == OP_READ) | ((slot[index][1:0] == OP_WRITE) & used[index + 1]));
      first[index]  = command & !seen_one;
      second[index] = command & seen_one & !seen_two;
      if ((opening & used[index] & !command) | (command & seen_two)) begin
        slot_errors = slot_errors + 3'd1;
      end
      seen_two = seen_two | (command & seen_one);
      seen_one = seen_one | command;
      opening  = !(opening & (slot[index][1:0] == OP_WRITE) & used[index + 1]);
    end
  end

  command_t decoded_first;
  command_t decoded_second;

  always_comb begin
    decoded_first  = '0;
    decoded_second = '0;
    for (int index = 0; index < 7; index++) begin
      decoded_first  = decoded_first | (candidate[index] & {$bits(command_t){first[index]}});
      decoded_second = decoded_second | (candidate[index] & {$bits(command_t){second[index]}});
    end
  end

  // decode register: up to two commands of one flit, the second moving up behind the first
  command_t stage_first;
  command_t stage_second;
  logic     first_valid;
  logic     second_valid;
  logic     issue_valid;
  logic     issue;
  logic     move;
  logic     take;
  logic [3:0] error_backlog;

  assign move           = first_valid & (!issue_valid | issue);
  assign cmd_flit_ready = !error_backlog[3] & (!first_valid | (!second_valid & move));
  assign take           = cmd_flit_valid & cmd_flit_ready;

  // Decode, issue, the gearbox and the completion queue are cleared while the link is down, since a restart
  // of the host's link abandons every command not yet at the controller. Tags and the port register keep going.
  logic front_rst_n;

  assign front_rst_n = rst_n & link_up;

  always_ff @(posedge clk) begin
    if (!front_rst_n) begin
      first_valid  <= 1'b0;
      second_valid <= 1'b0;
    end else if (take) begin
      first_valid  <= |first;
      second_valid <= |second;
    end else if (move) begin
      first_valid  <= second_valid;
      second_valid <= 1'b0;
    end
  end

  logic first_clk;
  logic second_clk;

  hlt_clock_gate u_first_gate (
    .clk         (clk),
    .enable      (take | (move & second_valid)),
    .test_enable (scan_en),
    .gated_clk   (first_clk)
  );

  hlt_clock_gate u_second_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (second_clk)
  );

  always_ff @(posedge first_clk) begin
    stage_first <= second_valid ? stage_second : decoded_first;
  end

  always_ff @(posedge second_clk) begin
    stage_second <= decoded_second;
  end

  // slot errors are counted one a cycle
  logic [3:0] error_drained;

  assign error_drained = error_backlog - 4'(error_backlog != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_backlog <= '0;
    end else begin
      error_backlog <= take ? error_drained + 4'(slot_errors) : error_drained;
    end
  end

  assign ev_slot_err = error_backlog != '0;

  // write data
  logic         line_valid;
  logic         line_take;
  logic [511:0] line;

  hlt_cmd_gearbox u_gearbox (
    .clk             (clk),
    .rst_n           (front_rst_n),
    .scan_en         (scan_en),
    .data_flit_valid (data_flit_valid),
    .data_flit_ready (data_flit_ready),
    .data_flit       (data_flit),
    .line_valid      (line_valid),
    .line_take       (line_take),
    .line            (line)
  );

  // issue register
  command_t issue_command;
  logic     issue_clk;

  always_ff @(posedge clk) begin
    if (!front_rst_n) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= move | (issue_valid & !issue);
    end
  end

  hlt_clock_gate u_issue_gate (
    .clk         (clk),
    .enable      (move),
    .test_enable (scan_en),
    .gated_clk   (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    issue_command <= stage_first;
  end

  // tags, tag map and completion space
  logic       tags_free;
  logic       tagmap_ready;
  logic       completion_space;
  logic       issue_ready;
  logic [2:0] completion_count;

  assign tags_free        = !((tag_alloc_ptr[8] != tag_release_ptr[8]) & (tag_alloc_ptr[7:0] == tag_release_ptr[7:0]));
  assign completion_space = completion_count + 3'(mc_cmd_valid & mc_cmd_write) < 3'd4;
  assign issue_ready      = issue_valid & (issue_command.write ? line_valid & completion_space : tags_free & tagmap_ready);
  assign issue            = issue_ready & (!mc_cmd_valid | mc_cmd_ready);
  assign line_take        = issue & issue_command.write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_alloc_ptr <= '0;
    end else if (issue & !issue_command.write) begin
      tag_alloc_ptr <= tag_alloc_ptr + 9'd1;
    end
  end

  hlt_tag_map u_tag_map (
    .clk            (clk),
    .rst_n          (rst_n),
    .phase          (phase),
    .push           (issue & !issue_command.write),
    .push_tag       (tag_alloc_ptr[7:0]),
    .push_host_tag  (issue_command.host_tag),
    .push_ready     (tagmap_ready),
    .tagmap_rd      (tagmap_rd),
    .tagmap_rd_addr (tagmap_rd_addr),
    .tagmap_rdata   (tagmap_rdata)
  );

  // controller port register
  logic        port_clk;
  logic [15:0] port_host_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mc_cmd_valid <= 1'b0;
      mc_cmd_write <= 1'b0;
    end else begin
      mc_cmd_valid <= issue | (mc_cmd_valid & !mc_cmd_ready);
      if (issue) begin
        mc_cmd_write <= issue_command.write;
      end
    end
  end

  hlt_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    mc_cmd_addr   <= issue_command.addr;
    mc_cmd_tag    <= issue_command.write ? 8'h0 : tag_alloc_ptr[7:0];
    mc_cmd_wbe    <= issue_command.write ? issue_command.byte_enable : 64'h0;
    mc_cmd_wdata  <= issue_command.write ? line : 512'h0;
    port_host_tag <= issue_command.host_tag;
  end

  // write completions
  logic [15:0] completion [4];
  logic [1:0]  completion_head;
  logic [1:0]  completion_tail;
  logic        completion_push;
  logic        completion_pop;

  assign completion_push = mc_cmd_valid & mc_cmd_ready & mc_cmd_write;
  assign completion_pop  = wrcpl_valid & wrcpl_ready;
  assign wrcpl_valid     = completion_count != '0;
  assign wrcpl_host_tag  = completion[completion_head];

  always_ff @(posedge clk) begin
    if (!front_rst_n) begin
      completion_head  <= '0;
      completion_tail  <= '0;
      completion_count <= '0;
    end else begin
      if (completion_push) begin
        completion_tail <= completion_tail + 2'd1;
      end
      if (completion_pop) begin
        completion_head <= completion_head + 2'd1;
      end
      case ({completion_push, completion_pop})
        2'b10:   completion_count <= completion_count + 3'd1;
        2'b01:   completion_count <= completion_count - 3'd1;
        default: completion_count <= completion_count;
      endcase
    end
  end

  // The tail entry is written while a write waits at the port, so that mc_cmd_ready moves only the pointers.
  always_ff @(posedge clk) begin
    if (mc_cmd_valid & mc_cmd_write) begin
      completion[completion_tail] <= port_host_tag;
    end
  end

endmodule
