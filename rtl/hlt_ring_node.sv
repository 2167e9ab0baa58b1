module hlt_ring_node #(
  parameter int NODE_ID = 1
) (
  input  logic        ring_clk,
  input  logic        ring_rst_n,

  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,

  output logic        ring_req,
  output logic        ring_write,
  output logic [7:0]  ring_addr,
  output logic [31:0] ring_wdata,
  input  logic        regs_ack,
  input  logic [31:0] regs_rdata
);

  localparam logic [5:0] NODE = 6'(NODE_ID);

  // packet position
  logic       synced;
  logic [2:0] position;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      synced   <= 1'b0;
      position <= '0;
    end else if (!ring_in_valid) begin
      synced   <= 1'b1;
      position <= '0;
    end else if (position != 3'd7) begin
      position <= position + 3'd1;
    end
  end

  // response insertion
  logic [2:0]  insert_count;
  logic        inserting;
  logic        insert_start;
  logic        flushing;
  logic        response_pending;
  logic [47:0] response;

  assign inserting    = insert_count != '0;
  assign insert_start = response_pending && !ring_in_valid && !inserting;

  // a packet cut by the insertion is dropped to its end, so no partial packet leaves the node
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      flushing <= 1'b0;
    end else if (!ring_in_valid) begin
      flushing <= 1'b0;
    end else if (inserting) begin
      flushing <= 1'b1;
    end
  end

  // request parsing
  logic parse;
  logic packet_start;
  logic for_this_node;
  logic removing;
  logic capturing;
  logic request_pending;
  logic busy;

  assign parse         = synced && ring_in_valid && !inserting && !flushing;
  assign packet_start  = parse && position == '0;
  assign for_this_node = !ring_in_data[7] && ring_in_data[5:0] == NODE;
  assign busy          = request_pending || ring_req || response_pending || inserting;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      removing  <= 1'b0;
      capturing <= 1'b0;
    end else if (!ring_in_valid) begin
      removing  <= 1'b0;
      capturing <= 1'b0;
    end else if (packet_start) begin
      removing  <= for_this_node;
      capturing <= for_this_node && !busy;
    end
  end

  // the crossing's address, data and write flag load only while no request is open
  always_ff @(posedge ring_clk) begin
    if (packet_start && for_this_node && !busy) begin
      ring_write <= ring_in_data[6];
    end
    if (parse && capturing) begin
      case (position)
        3'd1: ring_addr         <= ring_in_data;
        3'd2: ring_wdata[7:0]   <= ring_in_data;
        3'd3: ring_wdata[15:8]  <= ring_in_data;
        3'd4: ring_wdata[23:16] <= ring_in_data;
        3'd5: ring_wdata[31:24] <= ring_in_data;
        default: ;
      endcase
    end
  end

  // crossing
  logic ack_sync;
  logic ack_taken;

  hlt_sync u_ack_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (regs_ack),
    .q     (ack_sync)
  );

  assign ack_taken = ring_req && ack_sync;

  // the request rises a cycle after its last byte, so the held fields settle first
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      request_pending <= 1'b0;
      ring_req        <= 1'b0;
    end else begin
      if (parse && capturing && position == 3'd5) begin
        request_pending <= 1'b1;
      end else if (request_pending && !ack_sync) begin
        request_pending <= 1'b0;
      end
      if (request_pending && !ack_sync) begin
        ring_req <= 1'b1;
      end else if (ack_taken) begin
        ring_req <= 1'b0;
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      response_pending <= 1'b0;
      insert_count     <= '0;
    end else begin
      if (ack_taken) begin
        response_pending <= 1'b1;
      end else if (insert_start) begin
        response_pending <= 1'b0;
      end
      if (insert_start) begin
        insert_count <= 3'd5;
      end else if (inserting) begin
        insert_count <= insert_count - 3'd1;
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ack_taken) begin
      response <= {regs_rdata, ring_addr, 1'b1, ring_write, NODE};
    end else if (insert_start || inserting) begin
      response <= {8'd0, response[47:8]};
    end
  end

  // output register, never reset
  logic drop;

  assign drop = inserting || flushing || (packet_start && for_this_node) || (removing && !packet_start);

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_out_valid <= ring_in_valid;
      ring_out_data  <= ring_in_data;
    end else if (insert_start || inserting) begin
      ring_out_valid <= 1'b1;
      ring_out_data  <= response[7:0];
    end else begin
      ring_out_valid <= ring_in_valid && !drop;
      ring_out_data  <= ring_in_data;
    end
  end

endmodule
