// Core side of the register ring handshake.
module xcor_ring_core (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        req,               // ring domain
  input  logic        ring_ready,        // ring domain
  input  logic        hold_write,        // ring domain, stable while req is high
  input  logic [15:0] hold_address,
  input  logic [31:0] hold_data,
  output logic        ack,
  output logic        core_ready,
  output logic [31:0] fetch_data,
  output logic        ring_ready_sync,
  output logic        access_valid,
  output logic        access_write,
  output logic [15:0] access_address,
  output logic [31:0] access_data,
  input  logic        access_done,
  input  logic        access_load,
  input  logic [31:0] access_read_data
);

  logic req_sync;
  logic serving;

  // SYNCHRONIZERS
  sync_bit #(
    .STAGES (2)
  ) u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req),
    .q     (req_sync)
  );

  sync_bit #(
    .STAGES (2)
  ) u_ring_ready_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ring_ready),
    .q     (ring_ready_sync)
  );

  // ACCESS
  assign access_valid   = req_sync & ~serving & ~ack;
  assign access_write   = hold_write;
  assign access_address = hold_address;
  assign access_data    = hold_data;

  // ACKNOWLEDGE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_ready <= 1'b0;
      serving    <= 1'b0;
      ack        <= 1'b0;
    end else begin
      core_ready <= 1'b1;

      if ((access_valid | serving) & access_done) begin
        serving <= 1'b0;
        ack     <= 1'b1;
      end else if (access_valid) begin
        serving <= 1'b1;
      end else if (ack & ~req_sync) begin
        ack <= 1'b0;
      end
    end
  end

  // Fetch data has no reset: the ring may still be loading it when the core resets.
  always_ff @(posedge clk) begin
    if (access_done & access_load) begin
      fetch_data <= access_read_data;
    end
  end

endmodule
