module hlt_tx_pack (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         rsp_valid,
  output logic         rsp_ready,
  input  logic [15:0]  rsp_host_tag,
  input  logic         rsp_error,
  input  logic [511:0] rsp_data,

  input  logic         wrcpl_valid,
  output logic         wrcpl_ready,
  input  logic [15:0]  wrcpl_host_tag,

  output logic         pack_valid,
  input  logic         pack_take,
  output logic         pack_is_data,
  output logic [2:0]   pack_slots,
  output logic [447:0] pack_payload
);

  import hlt_pkg::*;

  localparam int SLOTS       = 7;
  localparam int QUEUE_DEPTH = 8;
  localparam int LINE_WORDS  = 8;

  // response header queue, oldest entry first
  // a command flit takes every entry but an eighth, so the queue only ever shifts by seven
  logic [QUEUE_DEPTH-1:0] queue_is_read;
  logic [15:0]            queue_host_tag [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0] queue_error;
  logic [3:0]             queue_count;
  logic                   rsp_take;
  logic                   wrcpl_take;

  assign rsp_take    = rsp_valid && rsp_ready;
  assign wrcpl_take  = wrcpl_valid && wrcpl_ready;
  assign wrcpl_ready = queue_count <= 4'd6;

  // line buffers: the head line and the one behind it
  logic         line_a_valid;
  logic         line_a_sent;
  logic [2:0]   line_a_offset;
  logic [511:0] line_a;
  logic         line_b_valid;
  logic         line_b_sent;
  logic [511:0] line_b;

  assign rsp_ready = !line_b_valid && queue_count <= 4'd6;

  // choice of the next flit
  // read data may only follow the command flit that carries its header
  logic [4:0] words_ready;
  logic       load;
  logic       choose_command;
  logic       choose_data;

  always_comb begin
    words_ready = '0;
    if (line_a_valid && line_a_sent) begin
      words_ready = 5'd8 - {2'd0, line_a_offset};
      if (line_b_valid && line_b_sent) begin
        words_ready = words_ready + 5'd8;
      end
    end
  end

  assign load           = !pack_valid || pack_take;
  assign choose_command = queue_count != '0 && words_ready < 5'd7;
  assign choose_data    = !choose_command && words_ready != '0;

  // command flit
  // every read header in the queue belongs to an unsent line
  logic [2:0]          header_count;
  logic [1:0]          reads_queued;
  logic [1:0]          headers_read;
  logic [SLOTS*64-1:0] command_payload;

  assign header_count = queue_count[3] ? 3'd7 : queue_count[2:0];
  assign headers_read = reads_queued - 2'(queue_count[3] && queue_is_read[QUEUE_DEPTH-1]);

  always_comb begin
    command_payload = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (3'(s) < header_count) begin
        command_payload[64*s +: 64] = {45'd0, queue_error[s], queue_host_tag[s],
                                       queue_is_read[s] ? OP_READ_RESPONSE : OP_WRITE_COMPLETION};
      end
    end
  end

  // data flit: slot s takes word offset+s of the head line, running on into the next line
  logic [2:0]          word_count;
  logic [3:0]          offset_after;
  logic                line_a_done;
  logic [SLOTS*64-1:0] data_payload;

  assign word_count   = words_ready > 5'd7 ? 3'd7 : words_ready[2:0];
  assign offset_after = {1'b0, line_a_offset} + {1'b0, word_count};
  assign line_a_done  = offset_after[3];

  always_comb begin
    data_payload = '0;
    for (int s = 0; s < SLOTS; s++) begin
      for (int k = 0; k < LINE_WORDS; k++) begin
        if (line_a_offset == 3'(k) && 3'(s) < word_count) begin
          if (s + k < LINE_WORDS) begin
            data_payload[64*s +: 64] = line_a[64*(s+k) +: 64];
          end else begin
            data_payload[64*s +: 64] = line_b[64*(s+k-LINE_WORDS) +: 64];
          end
        end
      end
    end
  end

  // flit register
  logic packed_command;
  logic packed_data;
  logic pack_clk;

  assign packed_command = load && choose_command;
  assign packed_data    = load && choose_data;

  hlt_clock_gate u_pack_gate (
    .clk         (clk),
    .enable      (packed_command || packed_data),
    .test_enable (scan_en),
    .gated_clk   (pack_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pack_valid <= 1'b0;
    end else if (load) begin
      pack_valid <= choose_command || choose_data;
    end
  end

  always_ff @(posedge pack_clk) begin
    pack_is_data <= choose_data;
    pack_slots   <= choose_data ? word_count : header_count;
    pack_payload <= choose_data ? data_payload : command_payload;
  end

  // queue update: the entry left behind moves to the front, and new headers go behind it
  logic [3:0] queue_kept;
  logic [3:0] read_slot;
  logic [3:0] write_slot;

  assign queue_kept = packed_command ? {3'd0, queue_count[3]} : queue_count;
  assign read_slot  = queue_kept;
  assign write_slot = queue_kept + 4'(rsp_take);

  always_ff @(posedge clk) begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (rsp_take && read_slot == 4'(i)) begin
        queue_is_read[i]  <= 1'b1;
        queue_host_tag[i] <= rsp_host_tag;
        queue_error[i]    <= rsp_error;
      end else if (wrcpl_take && write_slot == 4'(i)) begin
        queue_is_read[i]  <= 1'b0;
        queue_host_tag[i] <= wrcpl_host_tag;
        queue_error[i]    <= 1'b0;
      end else if (i == 0 && packed_command) begin
        queue_is_read[i]  <= queue_is_read[QUEUE_DEPTH-1];
        queue_host_tag[i] <= queue_host_tag[QUEUE_DEPTH-1];
        queue_error[i]    <= queue_error[QUEUE_DEPTH-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count  <= '0;
      reads_queued <= '0;
    end else begin
      queue_count  <= queue_kept + 4'(rsp_take) + 4'(wrcpl_take);
      reads_queued <= reads_queued - (packed_command ? headers_read : 2'd0) + 2'(rsp_take);
    end
  end

  // line buffer state
  // headers go out in line order, so the first unsent line is A unless A is already sent
  logic a_sent_now;
  logic b_sent_now;
  logic shift_b;
  logic a_empty_after;
  logic take_into_a;
  logic take_into_b;

  assign a_sent_now    = line_a_sent || (packed_command && headers_read != '0);
  assign b_sent_now    = line_b_sent || (packed_command && (headers_read == 2'd2 || (line_a_sent && headers_read != '0)));
  assign shift_b       = packed_data && line_a_done && line_b_valid;
  assign a_empty_after = !line_a_valid || (packed_data && line_a_done && !line_b_valid);
  assign take_into_a   = rsp_take && a_empty_after;
  assign take_into_b   = rsp_take && !a_empty_after;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_a_valid  <= 1'b0;
      line_a_sent   <= 1'b0;
      line_a_offset <= '0;
      line_b_valid  <= 1'b0;
      line_b_sent   <= 1'b0;
    end else begin
      if (take_into_a) begin
        line_a_valid  <= 1'b1;
        line_a_sent   <= 1'b0;
        line_a_offset <= '0;
      end else if (shift_b) begin
        line_a_valid  <= 1'b1;
        line_a_sent   <= b_sent_now;
        line_a_offset <= offset_after[2:0];
      end else if (packed_data && line_a_done) begin
        line_a_valid  <= 1'b0;
        line_a_sent   <= 1'b0;
        line_a_offset <= '0;
      end else begin
        line_a_sent <= a_sent_now;
        if (packed_data) begin
          line_a_offset <= offset_after[2:0];
        end
      end
      if (take_into_b) begin
        line_b_valid <= 1'b1;
        line_b_sent  <= 1'b0;
      end else if (shift_b) begin
        line_b_valid <= 1'b0;
        line_b_sent  <= 1'b0;
      end else begin
        line_b_sent <= b_sent_now && line_b_valid;
      end
    end
  end

  logic line_a_clk;
  logic line_b_clk;

  hlt_clock_gate u_line_a_gate (
    .clk         (clk),
    .enable      (take_into_a || shift_b),
    .test_enable (scan_en),
    .gated_clk   (line_a_clk)
  );

  hlt_clock_gate u_line_b_gate (
    .clk         (clk),
    .enable      (take_into_b),
    .test_enable (scan_en),
    .gated_clk   (line_b_clk)
  );

  always_ff @(posedge line_a_clk) begin
    line_a <= take_into_a ? rsp_data : line_b;
  end

  always_ff @(posedge line_b_clk) begin
    line_b <= rsp_data;
  end

endmodule
