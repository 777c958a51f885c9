// Byte stream of a partition's accumulators and per-pixel sums.
module corr_drain #(
  parameter int TERMS = 15
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        ctl_drain,
  input  logic        clear_active,
  input  logic        pipe_idle,
  input  logic [39:0] acc_head,
  input  logic [23:0] sum_a,
  input  logic [23:0] sum_b,
  output logic        busy,
  output logic        acc_shift,
  output logic        sum_read,
  output logic [7:0]  sum_addr,
  output logic        drain_valid,
  output logic [7:0]  drain_data,
  output logic        drain_last,
  input  logic        drain_ready
);

  // Units of 8 bytes: one accumulator (two words), or the A and B sums of one record
  localparam int ACC_UNITS = 2 * TERMS;
  localparam int LAST_UNIT = ACC_UNITS + 255;

  logic        request_q;
  logic        active_q;
  logic        valid_q;
  logic        last_q;
  logic        last_unit_q;
  logic [8:0]  unit_q;
  logic [2:0]  byte_q;
  logic [55:0] shift_q;
  logic        acc_shift_q;
  logic        sum_read_q;
  logic [7:0]  sum_addr_q;

  logic        start;
  logic        take;
  logic        unit_done;
  logic        finish;
  logic        load;
  logic [8:0]  next_unit;
  logic        next_is_acc;
  logic [55:0] payload;
  logic        shift_clk;

  // HANDSHAKE
  assign start       = request_q & ~active_q & ~clear_active & pipe_idle;
  assign take        = valid_q & drain_ready;
  assign unit_done   = take & (byte_q == 3'd7);
  assign finish      = unit_done & last_unit_q;
  assign load        = start | (unit_done & ~last_unit_q);
  assign next_unit   = start ? 9'd0 : unit_q + 9'd1;
  assign next_is_acc = next_unit < 9'(ACC_UNITS);
  assign payload     = next_is_acc ? {16'd0, acc_head} : {sum_b, 8'd0, sum_a};

  // CONTROL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_q <= 1'b0;
      active_q  <= 1'b0;
      valid_q   <= 1'b0;
      last_q    <= 1'b0;
    end else begin
      if (ctl_drain) begin
        request_q <= 1'b1;
      end else if (start) begin
        request_q <= 1'b0;
      end

      if (start) begin
        active_q <= 1'b1;
      end else if (finish) begin
        active_q <= 1'b0;
      end

      if (load) begin
        valid_q <= 1'b1;
      end else if (finish) begin
        valid_q <= 1'b0;
      end

      if (take) begin
        last_q <= last_unit_q & (byte_q == 3'd6);
      end
    end
  end

  // Both are set one cycle after the load, so the wide accumulator and SRAM paths
  // never see drain_ready.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_shift_q <= 1'b0;
      sum_read_q  <= 1'b0;
    end else begin
      acc_shift_q <= load & next_is_acc;
      sum_read_q  <= start | (load & ~next_is_acc & (sum_addr_q != 8'd0));
    end
  end

  // COUNTERS
  always_ff @(posedge clk) begin
    if (load) begin
      unit_q      <= next_unit;
      last_unit_q <= next_unit == 9'(LAST_UNIT);
    end

    if (load) begin
      byte_q <= 3'd0;
    end else if (take) begin
      byte_q <= byte_q + 3'd1;
    end

    if (start) begin
      sum_addr_q <= 8'd0;
    end else if (sum_read_q) begin
      sum_addr_q <= sum_addr_q + 8'd1;
    end
  end

  // BYTE SHIFT REGISTER
  clock_gate u_shift_gate (
    .clk_in      (clk),
    .enable      (active_q | start),
    .test_enable (scan_en),
    .clk_out     (shift_clk)
  );

  // The reset keeps drain_data known between a reset and the first drain.
  always_ff @(posedge shift_clk or negedge rst_n) begin
    if (!rst_n) begin
      shift_q <= '0;
    end else if (load) begin
      shift_q <= payload;
    end else if (take) begin
      shift_q <= {8'd0, shift_q[55:8]};
    end
  end

  // OUTPUTS
  assign busy        = request_q | active_q;
  assign acc_shift   = acc_shift_q;
  assign sum_read    = sum_read_q;
  assign sum_addr    = sum_addr_q;
  assign drain_valid = valid_q;
  assign drain_data  = shift_q[7:0];
  assign drain_last  = last_q;

endmodule
