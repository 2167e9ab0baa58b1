module hlt_stage_ring #(
  parameter logic [5:0] FIRST = 6'd0,
  parameter int         DEPTH = 36
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         arrive,
  input  logic [479:0] rx_flit,

  output logic         write_request,
  output logic [5:0]   write_addr,
  output logic         read_request,
  output logic [5:0]   read_addr,
  input  logic         read_grant,
  input  logic [479:0] ram_rdata,

  output logic         flit_valid,
  input  logic         flit_ready,
  output logic [479:0] flit,
  output logic         credit_return,
  output logic         overflow
);

  localparam logic [5:0] LAST = FIRST + 6'(DEPTH - 1);

  logic [5:0] head;
  logic [5:0] tail;
  logic [5:0] count;
  logic       read_pending;
  logic       empty;
  logic       full;
  logic       bypass;
  logic       late_bypass;
  logic       commit;
  logic       ram_load;
  logic       load;
  logic [5:0] count_next;

  assign empty = count == '0;
  assign full  = count == 6'(DEPTH);

  // A flit for an empty ring goes straight to the output register when that is free. When the register is
  // full the flit is written to the ring all the same, and is taken from the write data if the register
  // empties in this cycle, so that the macro's port never waits for flit_ready.
  assign bypass        = arrive & empty & !flit_valid;
  assign late_bypass   = arrive & empty & flit_valid & flit_ready;
  assign write_request = arrive & !bypass & !full;
  assign overflow      = arrive & full;
  assign commit        = write_request & !late_bypass;
  assign write_addr    = tail;

  // Reads are issued ahead of flit_ready, and one whose data finds the register still full is dropped and
  // repeated from the same head.
  assign read_request = !empty & !read_pending;
  assign read_addr    = head;
  assign ram_load     = read_pending & (!flit_valid | flit_ready);
  assign load         = bypass | late_bypass | ram_load;

  // flit_ready arrives late, so it only selects among counts formed ahead
  always_comb begin
    case ({commit, ram_load})
      2'b10:   count_next = count + 6'd1;
      2'b01:   count_next = count - 6'd1;
      default: count_next = count;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head          <= FIRST;
      tail          <= FIRST;
      count         <= '0;
      read_pending  <= 1'b0;
      flit_valid    <= 1'b0;
      credit_return <= 1'b0;
    end else begin
      if (commit) begin
        tail <= (tail == LAST) ? FIRST : tail + 6'd1;
      end
      if (ram_load) begin
        head <= (head == LAST) ? FIRST : head + 6'd1;
      end
      count         <= count_next;
      read_pending  <= read_grant;
      flit_valid    <= load | (flit_valid & !flit_ready);
      credit_return <= flit_valid & flit_ready;
    end
  end

  // output register
  logic flit_clk;

  hlt_clock_gate u_flit_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (flit_clk)
  );

  always_ff @(posedge flit_clk) begin
    flit <= read_pending ? ram_rdata : rx_flit;
  end

endmodule
