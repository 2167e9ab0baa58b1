module hlt_tag_map (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        phase,

  input  logic        push,
  input  logic [7:0]  push_tag,
  input  logic [15:0] push_host_tag,
  output logic        push_ready,

  input  logic        tagmap_rd,
  input  logic [7:0]  tagmap_rd_addr,
  output logic [33:0] tagmap_rdata
);

  // posted writes, drained in phase 0
  logic [7:0]  queue_tag [4];
  logic [15:0] queue_host_tag [4];
  logic [1:0]  queue_head;
  logic [1:0]  queue_tail;
  logic [2:0]  queue_count;
  logic        drain;

  assign drain      = !phase & (queue_count != '0);
  assign push_ready = (queue_count != 3'd4) | !phase;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_head  <= '0;
      queue_tail  <= '0;
      queue_count <= '0;
    end else begin
      if (push) begin
        queue_tail <= queue_tail + 2'd1;
      end
      if (drain) begin
        queue_head <= queue_head + 2'd1;
      end
      case ({push, drain})
        2'b10:   queue_count <= queue_count + 3'd1;
        2'b01:   queue_count <= queue_count - 3'd1;
        default: queue_count <= queue_count;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      queue_tag[queue_tail]      <= push_tag;
      queue_host_tag[queue_tail] <= push_host_tag;
    end
  end

  // The queue drains in tag order one entry every other cycle, as fast as the reorder buffer can read, and
  // an entry is queued before its read reaches the controller. So every entry is written before the reorder
  // buffer, which reads a tag only after its response, can ask for it.
  hlt_sram_256x34 u_ram (
    .clk   (clk),
    .ce    (phase ? tagmap_rd : drain),
    .we    (!phase),
    .addr  (phase ? tagmap_rd_addr : queue_tag[queue_head]),
    .wdata ({18'h0, queue_host_tag[queue_head]}),
    .rdata (tagmap_rdata)
  );

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!tagmap_rd || phase);
      assert (!push || push_ready);
      for (int entry = 0; entry < 4; entry++) begin
        assert (!tagmap_rd || 3'(2'(entry) - queue_head) >= queue_count || queue_tag[entry] != tagmap_rd_addr);
      end
    end
  end

endmodule
