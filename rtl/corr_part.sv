// Correlator partition for 128 pixel pairs over two multi-tau levels.
module corr_part #(
  parameter int LAGS = 10
) (
  input  logic       core_clk,
  input  logic       core_rst_n,
  input  logic       pair_valid,
  input  logic [6:0] pair_pixel,
  input  logic [7:0] pair_count_a,
  input  logic [7:0] pair_count_b,
  input  logic       pair_bin,
  input  logic       ctl_clear,
  input  logic       ctl_drain,
  output logic       ctl_busy,
  output logic       drain_valid,
  output logic [7:0] drain_data,
  output logic       drain_last,
  input  logic       drain_ready,
  input  logic       scan_mode,
  input  logic       scan_en,
  input  logic [3:0] scan_in,
  output logic [3:0] scan_out
);

  // Record half from bit 0: history values t-1 to t-LAGS+1 (9 bits each), the 24-bit sum, the 9-bit bin partial
  localparam int HISTORY     = LAGS - 1;
  localparam int TERMS       = 2 * LAGS - 1;
  localparam int SUM_LSB     = 9 * HISTORY;
  localparam int PARTIAL_LSB = SUM_LSB + 24;
  localparam int RECORD_BITS = PARTIAL_LSB + 9;

  logic                   rst_n;

  logic [3:0]             stage_q;           // high in the cycle after edge a+i
  logic                   level1_acc_q;
  logic                   pipe_idle;
  logic [6:0]             in_pixel_q;
  logic [7:0]             in_count_a_q;
  logic [7:0]             in_count_b_q;
  logic                   in_bin_q;

  logic                   clear_active_q;
  logic [7:0]             clear_index_q;

  logic                   mem_enable_q;
  logic                   mem_write_q;
  logic                   mem_wipe_q;
  logic [7:0]             mem_addr_q;
  logic [127:0]           north_wdata;
  logic [127:0]           south_wdata;
  logic [127:0]           north_rdata;
  logic [127:0]           south_rdata;

  logic                   read_done_q;
  logic                   read_clk;
  logic [RECORD_BITS-1:0] north_q;           // A half of the last record read
  logic [RECORD_BITS-1:0] south_q;           // B half
  logic [8:0]             value_a_q;         // count at level 0, bin at level 1
  logic [8:0]             value_b_q;
  logic [RECORD_BITS-1:0] north_next;
  logic [RECORD_BITS-1:0] south_next;

  logic [TERMS-1:0][17:0] products;
  logic [TERMS-1:0][17:0] product_q;
  logic                   product_load;
  logic                   product_clk;
  logic [39:0]            acc0_head;
  logic [39:0]            acc1_head;

  logic                   drain_busy;
  logic                   acc_shift;
  logic                   sum_read;
  logic [7:0]             sum_addr;

  // RESET
  reset_sync u_rst_sync (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (rst_n)
  );

  // INPUT REGISTER
  always_ff @(posedge core_clk) begin
    if (pair_valid) begin
      in_pixel_q   <= pair_pixel;
      in_count_a_q <= pair_count_a;
      in_count_b_q <= pair_count_b;
      in_bin_q     <= pair_bin;
    end
  end

  // PIPELINE STAGES
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_q      <= '0;
      level1_acc_q <= 1'b0;
    end else begin
      stage_q      <= {stage_q[2:0], pair_valid};
      level1_acc_q <= stage_q[3] & in_bin_q;
    end
  end

  assign pipe_idle = ~(|stage_q | level1_acc_q);

  // CLEAR
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_active_q <= 1'b0;
    end else if (ctl_clear) begin
      clear_active_q <= 1'b1;
    end else if (clear_index_q == 8'd255) begin
      clear_active_q <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (ctl_clear) begin
      clear_index_q <= 8'd0;
    end else if (clear_active_q) begin
      clear_index_q <= clear_index_q + 8'd1;
    end
  end

  // MACRO CONTROL
  // These flops drive the macro pins and take only the synchronous reset, so that a
  // reset edge can not move an access inside the macro's setup and hold window.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      mem_enable_q <= 1'b0;
      mem_write_q  <= 1'b0;
    end else begin
      mem_enable_q <= pair_valid | (stage_q[0] & in_bin_q) | stage_q[1] | (stage_q[2] & in_bin_q) | clear_active_q | sum_read;
      mem_write_q  <= stage_q[1] | stage_q[2] | clear_active_q;
    end
  end

  always_ff @(posedge core_clk) begin
    mem_wipe_q <= clear_active_q;

    if (pair_valid) begin
      mem_addr_q <= {1'b0, pair_pixel};
    end else if (stage_q[0]) begin
      mem_addr_q <= {1'b1, in_pixel_q};
    end else if (stage_q[1]) begin
      mem_addr_q <= {1'b0, in_pixel_q};
    end else if (stage_q[2]) begin
      mem_addr_q <= {1'b1, in_pixel_q};
    end else if (clear_active_q) begin
      mem_addr_q <= clear_index_q;
    end else begin
      mem_addr_q <= sum_addr;
    end
  end

  // CURRENT VALUES
  // One register holds the count for the level-0 cycle and the bin for the level-1
  // cycle, to keep a select out of the multiplier paths.
  always_ff @(posedge core_clk) begin
    if (stage_q[1]) begin
      value_a_q <= {1'b0, in_count_a_q};
      value_b_q <= {1'b0, in_count_b_q};
    end else if (stage_q[2] & in_bin_q) begin
      value_a_q <= north_q[PARTIAL_LSB +: 9] + 9'(in_count_a_q);
      value_b_q <= south_q[PARTIAL_LSB +: 9] + 9'(in_count_b_q);
    end
  end

  // RECORD UPDATE
  // The partial is written at both levels and read only from level 0.
  assign north_next = {value_a_q, north_q[SUM_LSB +: 24] + 24'(value_a_q), north_q[SUM_LSB-10:0], value_a_q};
  assign south_next = {value_b_q, south_q[SUM_LSB +: 24] + 24'(value_b_q), south_q[SUM_LSB-10:0], value_b_q};

  assign north_wdata = {128{~mem_wipe_q}} & 128'(north_next);
  assign south_wdata = {128{~mem_wipe_q}} & 128'(south_next);

  // MACROS
  sram_1p_256x64 u_mem0 (
    .clk    (core_clk),
    .enable (mem_enable_q),
    .write  (mem_write_q),
    .addr   (mem_addr_q),
    .wdata  (north_wdata[63:0]),
    .rdata  (north_rdata[63:0])
  );

  sram_1p_256x64 u_mem1 (
    .clk    (core_clk),
    .enable (mem_enable_q),
    .write  (mem_write_q),
    .addr   (mem_addr_q),
    .wdata  (north_wdata[127:64]),
    .rdata  (north_rdata[127:64])
  );

  sram_1p_256x64 u_mem2 (
    .clk    (core_clk),
    .enable (mem_enable_q),
    .write  (mem_write_q),
    .addr   (mem_addr_q),
    .wdata  (south_wdata[63:0]),
    .rdata  (south_rdata[63:0])
  );

  sram_1p_256x64 u_mem3 (
    .clk    (core_clk),
    .enable (mem_enable_q),
    .write  (mem_write_q),
    .addr   (mem_addr_q),
    .wdata  (south_wdata[127:64]),
    .rdata  (south_rdata[127:64])
  );

  // READ REGISTER
  always_ff @(posedge core_clk) begin
    read_done_q <= mem_enable_q & ~mem_write_q;
  end

  clock_gate u_read_gate (
    .clk_in      (core_clk),
    .enable      (read_done_q),
    .test_enable (scan_en),
    .clk_out     (read_clk)
  );

  always_ff @(posedge read_clk) begin
    north_q <= north_rdata[RECORD_BITS-1:0];
    south_q <= south_rdata[RECORD_BITS-1:0];
  end

  // MULTIPLIERS
  // Term tau of AB pairs the current A with B(t-tau), and the BA terms follow from tau = 1.
  corr_booth_mul u_mul_ab0 (
    .multiplicand (value_a_q),
    .multiplier   (value_b_q),
    .product      (products[0])
  );

  for (genvar tau = 1; tau < LAGS; tau++) begin : g_lag
    corr_booth_mul u_mul_ab (
      .multiplicand (value_a_q),
      .multiplier   (south_q[9*(tau-1) +: 9]),
      .product      (products[tau])
    );

    corr_booth_mul u_mul_ba (
      .multiplicand (value_b_q),
      .multiplier   (north_q[9*(tau-1) +: 9]),
      .product      (products[LAGS+tau-1])
    );
  end

  assign product_load = stage_q[2] | (stage_q[3] & in_bin_q);

  clock_gate u_product_gate (
    .clk_in      (core_clk),
    .enable      (product_load),
    .test_enable (scan_en),
    .clk_out     (product_clk)
  );

  always_ff @(posedge product_clk) begin
    product_q <= products;
  end

  // ACCUMULATORS
  corr_acc_bank #(
    .TERMS (TERMS)
  ) u_acc0 (
    .clk      (core_clk),
    .scan_en  (scan_en),
    .update   (stage_q[3]),
    .wipe     (clear_active_q),
    .shift    (acc_shift),
    .products (product_q),
    .shift_in (acc1_head),
    .head     (acc0_head)
  );

  corr_acc_bank #(
    .TERMS (TERMS)
  ) u_acc1 (
    .clk      (core_clk),
    .scan_en  (scan_en),
    .update   (level1_acc_q),
    .wipe     (clear_active_q),
    .shift    (acc_shift),
    .products (product_q),
    .shift_in (40'd0),
    .head     (acc1_head)
  );

  // DRAIN
  corr_drain #(
    .TERMS (TERMS)
  ) u_drain (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .ctl_drain    (ctl_drain),
    .clear_active (clear_active_q),
    .pipe_idle    (pipe_idle),
    .acc_head     (acc0_head),
    .sum_a        (north_q[SUM_LSB +: 24]),
    .sum_b        (south_q[SUM_LSB +: 24]),
    .busy         (drain_busy),
    .acc_shift    (acc_shift),
    .sum_read     (sum_read),
    .sum_addr     (sum_addr),
    .drain_valid  (drain_valid),
    .drain_data   (drain_data),
    .drain_last   (drain_last),
    .drain_ready  (drain_ready)
  );

  assign ctl_busy = clear_active_q | drain_busy;

  // INTERFACE CHECK
  // The schedule has no port conflict only with four cycles between pairs and no
  // pair during a clear or a drain.
  always_ff @(posedge core_clk) begin
    if (rst_n && pair_valid) begin
      assert (!ctl_busy && stage_q[2:0] == 3'b000);
    end
  end

  // SCAN
  // Chains are stitched after synthesis.
  assign scan_out = '0;

endmodule
