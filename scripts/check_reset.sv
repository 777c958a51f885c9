`timescale 1ns/1ps

// Watches one output from the release of the resets to the end of the run,
// on the falling edge of its clock, and reports the first unknown bit.
`define WATCH(signal, clock) \
  realtime signal``_fault = 0.0; \
  logic [$bits(signal)-1:0] signal``_seen; \
  always @(negedge clock) begin \
    if (released && signal``_fault == 0 && $isunknown(signal)) begin \
      signal``_fault = $realtime; \
      signal``_seen = signal; \
    end \
  end

`define VERDICT(signal) \
  if (signal``_fault == 0) begin \
    $display("output %s ok known from the release of the resets on", `"signal`"); \
  end else begin \
    $display("output %s MISS %b at %0.1f ns", `"signal`", signal``_seen, signal``_fault); \
    misses = misses + 1; \
  end \
  outputs = outputs + 1;

// Resets are held low for 400 ns, twice the specified minimum, after 100 ns
// of clocks from an unknown state.
`define RESET_LOW 400
`define RUN_AFTER 4000

module check_reset_corr_part;

  logic       core_clk = 1'b0;
  logic       core_rst_n = 1'b1;
  logic       released = 1'b0;
  logic       ctl_busy;
  logic       drain_valid;
  logic [7:0] drain_data;
  logic       drain_last;
  logic [3:0] scan_out;
  int         misses = 0;
  int         outputs = 0;

  always #4.1665 core_clk = ~core_clk;

  corr_part dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .pair_valid   (1'b0),
    .pair_pixel   (7'd0),
    .pair_count_a (8'd0),
    .pair_count_b (8'd0),
    .pair_bin     (1'b0),
    .ctl_clear    (1'b0),
    .ctl_drain    (1'b0),
    .ctl_busy     (ctl_busy),
    .drain_valid  (drain_valid),
    .drain_data   (drain_data),
    .drain_last   (drain_last),
    .drain_ready  (1'b0),
    .scan_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (4'd0),
    .scan_out     (scan_out)
  );

  `WATCH(ctl_busy, core_clk)
  `WATCH(drain_valid, core_clk)
  `WATCH(drain_last, core_clk)
  `WATCH(drain_data, core_clk)

  initial begin
    #100 core_rst_n = 1'b0;
    #`RESET_LOW core_rst_n = 1'b1;
    released = 1'b1;
    #`RUN_AFTER;
    `VERDICT(ctl_busy)
    `VERDICT(drain_valid)
    `VERDICT(drain_last)
    `VERDICT(drain_data)
    $display("reset done, %0d outputs, %0d missed", outputs, misses);
    $finish;
  end

endmodule

module check_reset_xcor;

  logic        core_clk = 1'b0;
  logic        sa_clk = 1'b0;
  logic        sb_clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        scan_clk = 1'b0;
  logic        resets_n = 1'b1;
  logic        released = 1'b0;
  logic [31:0] res_data;
  logic        res_valid;
  logic        res_last;
  logic        ring_out_valid;
  logic        ring_out_sop;
  logic [7:0]  ring_out_data;
  logic [7:0]  scan_out;
  int          misses = 0;
  int          outputs = 0;

  // The sensor clocks start apart so that no two domains share an edge.
  always #4.1665 core_clk = ~core_clk;
  initial #1.3 forever #5 sa_clk = ~sa_clk;
  initial #2.9 forever #5 sb_clk = ~sb_clk;
  always #20 ring_clk = ~ring_clk;
  always #25 scan_clk = ~scan_clk;

  xcor dut (
    .core_clk       (core_clk),
    .core_rst_n     (resets_n),
    .sa_clk         (sa_clk),
    .sa_rst_n       (resets_n),
    .sa_data        (16'd0),
    .sa_fval        (1'b0),
    .sa_lval        (1'b0),
    .sb_clk         (sb_clk),
    .sb_rst_n       (resets_n),
    .sb_data        (16'd0),
    .sb_fval        (1'b0),
    .sb_lval        (1'b0),
    .res_data       (res_data),
    .res_valid      (res_valid),
    .res_last       (res_last),
    .res_ready      (1'b0),
    .ring_clk       (ring_clk),
    .ring_rst_n     (resets_n),
    .ring_in_valid  (1'b0),
    .ring_in_sop    (1'b0),
    .ring_in_data   (8'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out_sop   (ring_out_sop),
    .ring_out_data  (ring_out_data),
    .scan_clk       (scan_clk),
    .scan_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out)
  );

  `WATCH(res_valid, core_clk)
  `WATCH(res_last, core_clk)
  `WATCH(res_data, core_clk)
  `WATCH(ring_out_valid, ring_clk)
  `WATCH(ring_out_sop, ring_clk)
  `WATCH(ring_out_data, ring_clk)
  `WATCH(scan_out, core_clk)

  initial begin
    #100 resets_n = 1'b0;
    #`RESET_LOW resets_n = 1'b1;
    released = 1'b1;
    #`RUN_AFTER;
    `VERDICT(res_valid)
    `VERDICT(res_last)
    `VERDICT(res_data)
    `VERDICT(ring_out_valid)
    `VERDICT(ring_out_sop)
    `VERDICT(ring_out_data)
    `VERDICT(scan_out)
    $display("reset done, %0d outputs, %0d missed", outputs, misses);
    $finish;
  end

endmodule
