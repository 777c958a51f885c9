// Register ring node and the ring side of the request handshake to the core.
module xcor_ring_node (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic        in_sop,
  input  logic [7:0]  in_data,
  output logic        out_valid,
  output logic        out_sop,
  output logic [7:0]  out_data,
  output logic        ring_ready,
  output logic        req,
  output logic        hold_write,
  output logic [15:0] hold_address,
  output logic [31:0] hold_data,
  input  logic        ack,           // core domain
  input  logic        core_ready,    // core domain
  input  logic [31:0] fetch_data     // core domain, stable while ack is high
);

  localparam logic [7:0]  NODE_ADDRESS   = 8'h01;
  localparam logic [7:0]  COMMAND_WRITE  = 8'h01;
  localparam logic [7:0]  COMMAND_FETCH  = 8'h02;
  localparam logic [7:0]  COMMAND_READ   = 8'h03;
  localparam logic [15:0] STATUS_ADDRESS = 16'hFFFF;

  logic        ack_sync;
  logic        core_ready_sync;

  logic        forwarding;
  logic        in_packet;
  logic [2:0]  byte_index;        // index of the next byte of the packet
  logic        packet_write;
  logic        packet_fetch;
  logic        packet_read;
  logic        packet_match;
  logic [15:0] packet_address;
  logic [23:0] packet_data;       // data bytes 4 to 6

  logic        packet_byte;
  logic        last_byte;
  logic        status_access;
  logic        core_request;
  logic        handshake_idle;
  logic        accept;
  logic        replace;
  logic [31:0] node_status;
  logic [31:0] read_word;
  logic [7:0]  read_byte;

  logic [31:0] staging;
  logic        core_dropped;

  // SYNCHRONIZERS
  sync_bit #(
    .STAGES (2)
  ) u_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ack),
    .q     (ack_sync)
  );

  sync_bit #(
    .STAGES (2)
  ) u_core_ready_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (core_ready),
    .q     (core_ready_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_ready <= 1'b0;
    end else begin
      ring_ready <= 1'b1;
    end
  end

  // PACKET PARSER
  assign packet_byte = in_valid & ~in_sop & in_packet;
  assign last_byte   = packet_byte & (byte_index == 3'd7);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_packet    <= 1'b0;
      byte_index   <= 3'd0;
      packet_write <= 1'b0;
      packet_fetch <= 1'b0;
      packet_read  <= 1'b0;
      packet_match <= 1'b0;
    end else if (in_valid & in_sop) begin
      in_packet    <= 1'b1;
      byte_index   <= 3'd1;
      packet_write <= in_data == COMMAND_WRITE;
      packet_fetch <= in_data == COMMAND_FETCH;
      packet_read  <= in_data == COMMAND_READ;
      packet_match <= 1'b0;
    end else if (packet_byte) begin
      byte_index <= byte_index + 3'd1;

      if (byte_index == 3'd1) begin
        packet_match <= in_data == NODE_ADDRESS;
      end

      if (byte_index == 3'd7) begin
        in_packet <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (packet_byte) begin
      case (byte_index)
        3'd2:    packet_address[15:8] <= in_data;
        3'd3:    packet_address[7:0]  <= in_data;
        3'd4:    packet_data[7:0]     <= in_data;
        3'd5:    packet_data[15:8]    <= in_data;
        3'd6:    packet_data[23:16]   <= in_data;
        default: ;
      endcase
    end
  end

  // REQUEST
  assign status_access  = packet_address == STATUS_ADDRESS;
  assign core_request   = last_byte & packet_match & (packet_fetch | (packet_write & ~status_access));
  assign handshake_idle = ~req & ~ack_sync;
  assign accept         = core_request & handshake_idle & core_ready_sync;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req <= 1'b0;
    end else if (!core_ready_sync || ack_sync) begin
      req <= 1'b0;
    end else if (accept) begin
      req <= 1'b1;
    end
  end

  // The payload has no reset and loads only while the handshake is idle, so a
  // request that the core has seen always carries its own data.
  always_ff @(posedge clk) begin
    if (accept) begin
      hold_write   <= packet_write;
      hold_address <= packet_address;
      hold_data    <= {in_data, packet_data};
    end
  end

  // A request that finds the core not ready, or the handshake still busy, is lost,
  // and so is a pending one when the core leaves.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_dropped <= 1'b0;
    end else if ((core_request & ~accept) | (req & ~core_ready_sync)) begin
      core_dropped <= 1'b1;
    end else if (last_byte & packet_match & packet_write & status_access & packet_data[1]) begin
      core_dropped <= 1'b0;
    end
  end

  // STAGING REGISTER
  always_ff @(posedge clk) begin
    if (ack_sync & ~hold_write) begin
      staging <= fetch_data;
    end
  end

  // RETIMING AND READ DATA
  assign node_status = {30'd0, core_dropped, core_ready_sync};
  assign read_word   = status_access ? node_status : staging;
  assign read_byte   = read_word[8*byte_index[1:0] +: 8];
  assign replace     = packet_byte & packet_read & packet_match & byte_index[2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      forwarding <= 1'b0;
    end else if (in_valid & in_sop) begin
      forwarding <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_sop   <= 1'b0;
      out_data  <= 8'd0;
    end else begin
      out_valid <= in_valid & (forwarding | in_sop);
      out_sop   <= in_valid & in_sop;

      if (in_valid) begin
        out_data <= replace ? read_byte : in_data;
      end
    end
  end

endmodule
