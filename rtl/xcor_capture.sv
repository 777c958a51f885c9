// Capture of one sensor side into its alignment buffer.
module xcor_capture (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [15:0] data,
  input  logic        fval,
  input  logic        lval,
  input  logic        arm,               // core domain
  input  logic [2:0]  release_pointer,   // core domain, Gray
  output logic        fval_report,
  output logic        armed,
  output logic        ready,             // out of reset
  output logic [2:0]  write_pointer,     // Gray count of stored frames
  output logic        overrun,
  output logic        frame_error,
  output logic        buffer_enable,
  output logic [8:0]  buffer_address,
  output logic [31:0] buffer_data,
  output logic [31:0] buffer_mask
);

  // Armed rises four sensor cycles after the write pointer is cleared. Both cross
  // through two-stage synchronizers, so the core sees the cleared pointer first.
  localparam logic [1:0] ARM_DELAY = 2'd3;

  logic        arm_sync;
  logic [2:0]  release_sync;

  logic        fval_q;
  logic        lval_q;
  logic        fval_d;
  logic [15:0] data_q;
  logic        capture_clk;

  logic        enabled;            // arm seen, pointer cleared
  logic [1:0]  arm_count;

  logic        in_frame;
  logic        frame_stored;       // the frame has a free slot
  logic [8:0]  beat_count;
  logic        beat_excess;
  logic [2:0]  frame_count;        // stored frames, binary

  logic        capturing;
  logic        frame_start;
  logic        frame_end;
  logic        frame_good;
  logic        beat;
  logic [8:0]  beat_index;
  logic        slot_free;
  logic        store;
  logic [2:0]  release_count;
  logic [2:0]  slots_used;
  logic [2:0]  next_count;

  function automatic logic [2:0] gray_to_binary(input logic [2:0] gray);
    gray_to_binary = {gray[2], gray[2] ^ gray[1], gray[2] ^ gray[1] ^ gray[0]};
  endfunction

  // SYNCHRONIZERS
  sync_bit #(
    .STAGES (2)
  ) u_arm_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (arm),
    .q     (arm_sync)
  );

  for (genvar i = 0; i < 3; i++) begin : g_release_sync
    sync_bit #(
      .STAGES (2)
    ) u_sync (
      .clk   (clk),
      .rst_n (rst_n),
      .d     (release_pointer[i]),
      .q     (release_sync[i])
    );
  end

  // CAPTURE REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fval_q <= 1'b0;
      lval_q <= 1'b0;
      fval_d <= 1'b0;
    end else begin
      fval_q <= fval;
      lval_q <= lval;
      fval_d <= fval_q;
    end
  end

  assign fval_report = fval_q;

  // The pixel bus toggles at full rate, so its registers run only while armed.
  clock_gate u_capture_gate (
    .clk_in      (clk),
    .enable      (enabled),
    .test_enable (scan_en),
    .clk_out     (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    data_q <= data;
  end

  // READY
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready <= 1'b0;
    end else begin
      ready <= 1'b1;
    end
  end

  // ARMING
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enabled   <= 1'b0;
      armed     <= 1'b0;
      arm_count <= 2'd0;
    end else if (!arm_sync) begin
      enabled <= 1'b0;
      armed   <= 1'b0;
    end else if (!enabled) begin
      enabled   <= 1'b1;
      arm_count <= 2'd0;
    end else if (!armed) begin
      arm_count <= arm_count + 2'd1;
      armed     <= arm_count == ARM_DELAY;
    end
  end

  // FRAMES
  assign capturing     = enabled & arm_sync;
  assign frame_start   = capturing & fval_q & ~fval_d;
  assign frame_end     = in_frame & ~fval_q;
  assign frame_good    = (beat_count == 9'd256) & ~beat_excess;
  assign beat          = capturing & fval_q & lval_q & (in_frame | frame_start);
  assign beat_index    = frame_start ? 9'd0 : beat_count;
  assign release_count = gray_to_binary(release_sync);
  assign slots_used    = frame_count - release_count;
  assign slot_free     = slots_used < 3'd4;
  assign store         = frame_start ? slot_free : frame_stored;
  assign next_count    = frame_count + 3'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_frame      <= 1'b0;
      frame_stored  <= 1'b0;
      frame_count   <= 3'd0;
      write_pointer <= 3'd0;
      overrun       <= 1'b0;
      frame_error   <= 1'b0;
    end else if (!capturing) begin
      in_frame     <= 1'b0;
      frame_stored <= 1'b0;

      // Every run starts with empty buffers and clear flags.
      if (arm_sync) begin
        frame_count   <= 3'd0;
        write_pointer <= 3'd0;
        overrun       <= 1'b0;
        frame_error   <= 1'b0;
      end
    end else if (frame_start) begin
      in_frame     <= 1'b1;
      frame_stored <= slot_free;

      if (!slot_free) begin
        overrun <= 1'b1;
      end
    end else if (frame_end) begin
      in_frame <= 1'b0;

      // A short or long frame is never handed to the core.
      if (!frame_good) begin
        frame_error <= 1'b1;
      end else if (frame_stored) begin
        frame_count   <= next_count;
        write_pointer <= next_count ^ (next_count >> 1);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_count  <= 9'd0;
      beat_excess <= 1'b0;
    end else begin
      if (beat & ~beat_index[8]) begin
        beat_count <= beat_index + 9'd1;
      end else if (frame_start) begin
        beat_count <= 9'd0;
      end

      if (beat & beat_index[8]) begin
        beat_excess <= 1'b1;
      end else if (frame_start) begin
        beat_excess <= 1'b0;
      end
    end
  end

  // BUFFER WRITE PORT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_enable <= 1'b0;
    end else begin
      buffer_enable <= beat & store & ~beat_index[8];
    end
  end

  always_ff @(posedge capture_clk) begin
    if (beat) begin
      buffer_address <= {frame_count[1:0], beat_index[7:1]};
      buffer_data    <= {data_q, data_q};
      buffer_mask    <= beat_index[0] ? 32'hFFFF_0000 : 32'h0000_FFFF;
    end
  end

endmodule
