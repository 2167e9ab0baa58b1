module hlt_rx_stage
  import hlt_pkg::CMD_RING_DEPTH;
  import hlt_pkg::DATA_RING_BASE;
  import hlt_pkg::DATA_RING_DEPTH;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         rx_flit_valid,
  input  logic         rx_flit_is_data,
  input  logic [479:0] rx_flit,

  output logic         cmd_flit_valid,
  input  logic         cmd_flit_ready,
  output logic [479:0] cmd_flit,
  output logic         data_flit_valid,
  input  logic         data_flit_ready,
  output logic [479:0] data_flit,

  output logic         credit_return_cmd,
  output logic         credit_return_data,
  output logic         ev_overflow
);

  logic         cmd_write;
  logic [5:0]   cmd_write_addr;
  logic         cmd_read;
  logic [5:0]   cmd_read_addr;
  logic         cmd_grant;
  logic         data_write;
  logic [5:0]   data_write_addr;
  logic         data_read;
  logic [5:0]   data_read_addr;
  logic         data_grant;
  logic [479:0] ram_rdata;

  // rings
  logic cmd_overflow;
  logic data_overflow;

  hlt_stage_ring #(
    .FIRST (6'd0),
    .DEPTH (CMD_RING_DEPTH)
  ) u_cmd_ring (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .arrive        (rx_flit_valid & !rx_flit_is_data),
    .rx_flit       (rx_flit),
    .write_request (cmd_write),
    .write_addr    (cmd_write_addr),
    .read_request  (cmd_read),
    .read_addr     (cmd_read_addr),
    .read_grant    (cmd_grant),
    .ram_rdata     (ram_rdata),
    .flit_valid    (cmd_flit_valid),
    .flit_ready    (cmd_flit_ready),
    .flit          (cmd_flit),
    .credit_return (credit_return_cmd),
    .overflow      (cmd_overflow)
  );

  hlt_stage_ring #(
    .FIRST (6'(DATA_RING_BASE)),
    .DEPTH (DATA_RING_DEPTH)
  ) u_data_ring (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .arrive        (rx_flit_valid & rx_flit_is_data),
    .rx_flit       (rx_flit),
    .write_request (data_write),
    .write_addr    (data_write_addr),
    .read_request  (data_read),
    .read_addr     (data_read_addr),
    .read_grant    (data_grant),
    .ram_rdata     (ram_rdata),
    .flit_valid    (data_flit_valid),
    .flit_ready    (data_flit_ready),
    .flit          (data_flit),
    .credit_return (credit_return_data),
    .overflow      (data_overflow)
  );

  // a full ring means the host sent without credit
  assign ev_overflow = cmd_overflow | data_overflow;

  // port arbitration: writes first, then reads, preferring a ring whose output register is empty
  logic ram_write;
  logic cmd_first;
  logic last_read_cmd;

  assign ram_write  = cmd_write | data_write;
  assign cmd_first  = !data_read | (cmd_flit_valid == data_flit_valid ? !last_read_cmd : data_flit_valid);
  assign cmd_grant  = !ram_write & cmd_read & cmd_first;
  assign data_grant = !ram_write & data_read & !(cmd_read & cmd_first);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_read_cmd <= 1'b0;
    end else if (cmd_grant | data_grant) begin
      last_read_cmd <= cmd_grant;
    end
  end

  // macros side by side, upper 32 bits unused
  logic       ram_enable;
  logic [5:0] ram_addr;
  // verilator lint_off UNUSEDSIGNAL
  logic [255:0] rdata_high;
  // verilator lint_on UNUSEDSIGNAL

  assign ram_enable = ram_write | cmd_grant | data_grant;

  always_comb begin
    if (data_write) begin
      ram_addr = data_write_addr;
    end else if (cmd_write) begin
      ram_addr = cmd_write_addr;
    end else if (cmd_grant) begin
      ram_addr = cmd_read_addr;
    end else begin
      ram_addr = data_read_addr;
    end
  end

  hlt_sram_64x256 u_ram_low (
    .clk   (clk),
    .ce    (ram_enable),
    .we    (ram_write),
    .addr  (ram_addr),
    .wdata (rx_flit[255:0]),
    .rdata (ram_rdata[255:0])
  );

  hlt_sram_64x256 u_ram_high (
    .clk   (clk),
    .ce    (ram_enable),
    .we    (ram_write),
    .addr  (ram_addr),
    .wdata ({32'h0, rx_flit[479:256]}),
    .rdata (rdata_high)
  );

  assign ram_rdata[479:256] = rdata_high[223:0];

endmodule
