module hlt_rob (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         phase,

  input  logic         mc_rsp_valid,
  output logic         mc_rsp_ready,
  input  logic [7:0]   mc_rsp_tag,
  input  logic [511:0] mc_rsp_data,
  input  logic         mc_rsp_error,

  input  logic [8:0]   tag_alloc_ptr,
  output logic [8:0]   tag_release_ptr,
  output logic         tagmap_rd,
  output logic [7:0]   tagmap_rd_addr,
  input  logic [33:0]  tagmap_rdata,

  output logic         rsp_valid,
  input  logic         rsp_ready,
  output logic [15:0]  rsp_host_tag,
  output logic         rsp_error,
  output logic [511:0] rsp_data,

  output logic         ev_stale_rsp
);

  localparam int MACROS = 4;

  // intake register at the north edge
  // responses are taken only in read cycles, so each lands in the write cycle that follows
  logic         intake_load;
  logic         intake_clk;
  logic         intake_valid;
  logic [7:0]   intake_tag;
  logic         intake_error;
  logic [511:0] intake_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mc_rsp_ready <= 1'b0;
    end else begin
      mc_rsp_ready <= !phase;
    end
  end

  assign intake_load = mc_rsp_valid && mc_rsp_ready;

  hlt_clock_gate u_intake_gate (
    .clk         (clk),
    .enable      (intake_load),
    .test_enable (scan_en),
    .gated_clk   (intake_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      intake_valid <= 1'b0;
    end else begin
      intake_valid <= intake_load;
    end
  end

  always_ff @(posedge intake_clk) begin
    intake_tag   <= mc_rsp_tag;
    intake_error <= mc_rsp_error;
    intake_data  <= mc_rsp_data;
  end

  // stale check: the tag must lie between the release and allocation pointers and hold no data
  logic [255:0] line_valid;
  logic [255:0] line_error;
  logic [8:0]   tags_in_use;
  logic [7:0]   intake_offset;
  logic         intake_allocated;
  logic         line_write;

  assign tags_in_use      = tag_alloc_ptr - tag_release_ptr;
  assign intake_offset    = intake_tag - tag_release_ptr[7:0];
  assign intake_allocated = {1'b0, intake_offset} < tags_in_use;
  assign line_write       = intake_valid && intake_allocated && !line_valid[intake_tag];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_stale_rsp <= 1'b0;
    end else begin
      ev_stale_rsp <= intake_valid && !line_write;
    end
  end

  // release read, decided in the write cycle before it
  logic       read_go;
  logic [7:0] read_addr;
  logic       read_landing;
  logic       land;
  logic [8:0] read_ptr;
  logic [8:0] read_next;
  logic       handover;

  assign land      = read_landing && (!rsp_valid || rsp_ready);
  assign read_next = land ? read_ptr + 9'd1 : read_ptr;
  assign handover  = rsp_valid && rsp_ready;

  // a line that cannot land because the output is still full is read again
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_go      <= 1'b0;
      read_addr    <= '0;
      read_landing <= 1'b0;
      read_ptr     <= '0;
    end else begin
      read_go      <= !phase && line_valid[read_next[7:0]];
      read_landing <= read_go;
      read_ptr     <= read_next;
      if (!phase) begin
        read_addr <= read_next[7:0];
      end
    end
  end

  assign tagmap_rd      = read_go;
  assign tagmap_rd_addr = read_addr;

  // line flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_valid <= '0;
    end else begin
      for (int i = 0; i < 256; i++) begin
        if (line_write && intake_tag == 8'(i)) begin
          line_valid[i] <= 1'b1;
        end else if (handover && tag_release_ptr[7:0] == 8'(i)) begin
          line_valid[i] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 256; i++) begin
      if (line_write && intake_tag == 8'(i)) begin
        line_error[i] <= intake_error;
      end
    end
  end

  // line store
  logic         macro_ce;
  logic [7:0]   macro_addr;
  logic [511:0] macro_rdata;

  assign macro_ce   = line_write || read_go;
  assign macro_addr = phase ? read_addr : intake_tag;

  for (genvar m = 0; m < MACROS; m++) begin : g_macro
    hlt_sram_256x128 u_sram (
      .clk   (clk),
      .ce    (macro_ce),
      .we    (line_write),
      .addr  (macro_addr),
      .wdata (intake_data[128*m +: 128]),
      .rdata (macro_rdata[128*m +: 128])
    );
  end

  // output register to the transmit link
  logic output_clk;

  hlt_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (land),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
    end else if (land) begin
      rsp_valid <= 1'b1;
    end else if (rsp_ready) begin
      rsp_valid <= 1'b0;
    end
  end

  always_ff @(posedge output_clk) begin
    rsp_host_tag <= tagmap_rdata[15:0];
    rsp_error    <= line_error[read_addr];
    rsp_data     <= macro_rdata;
  end

  // release in order
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_release_ptr <= '0;
    end else if (handover) begin
      tag_release_ptr <= tag_release_ptr + 9'd1;
    end
  end

endmodule
