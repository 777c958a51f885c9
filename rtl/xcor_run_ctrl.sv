// Run control, settings and status registers, and the end causes of a run.
module xcor_run_ctrl #(
  parameter int LAGS = 10
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sa_fval,              // sa_clk domain
  input  logic        sa_armed,
  input  logic        sa_ready,
  input  logic [2:0]  sa_write_pointer,
  input  logic        sa_overrun,
  input  logic        sa_frame_error,
  input  logic        sb_fval,              // sb_clk domain
  input  logic        sb_armed,
  input  logic        sb_ready,
  input  logic [2:0]  sb_write_pointer,
  input  logic        sb_overrun,
  input  logic        sb_frame_error,
  output logic        arm,
  output logic [2:0]  release_pointer,      // Gray
  input  logic        ring_ready,           // synchronized
  input  logic        access_valid,
  input  logic        access_write,
  input  logic [15:0] access_address,
  input  logic [31:0] access_data,
  output logic        access_done,
  output logic        access_load,
  output logic [31:0] access_read_data,
  output logic        map_access,
  output logic        map_access_write,
  output logic [7:0]  map_access_index,
  output logic [31:0] map_access_data,
  input  logic [31:0] map_data,
  output logic        frame_start,
  output logic [1:0]  frame_slot,
  output logic        frame_bin,
  input  logic        issue_busy,
  input  logic        frame_release,
  output logic        part_clear,
  input  logic        part_busy,
  output logic        drain_start,
  input  logic        drain_done,
  output logic [3:0]  run_cause,
  output logic [16:0] frames_done
);

  localparam logic [15:0] ADDRESS_CONTROL     = 16'h0000;
  localparam logic [15:0] ADDRESS_FRAMES      = 16'h0001;
  localparam logic [15:0] ADDRESS_STATUS      = 16'h0002;
  localparam logic [15:0] ADDRESS_FRAMES_DONE = 16'h0003;
  localparam logic [15:0] ADDRESS_ID          = 16'h0004;
  localparam logic [31:0] ID_VALUE            = {24'h5843_01, 8'(LAGS)};
  localparam logic [8:0]  PAIRING_LIMIT       = 9'd300;
  localparam logic [4:0]  CLEAR_START         = 5'd4;
  localparam logic [4:0]  SETTLE_CYCLES       = 5'd16;

  typedef enum logic [2:0] {
    IDLE,
    CLEAR,
    ARM_WAIT,
    RUN,
    FINISH,
    STOP,
    SETTLE,
    DRAIN
  } run_state_t;

  run_state_t  state;
  logic [4:0]  wait_count;
  logic [15:0] frames_last;          // FRAMES register, N - 1
  logic [16:0] frames_total;
  logic        busy;

  logic [7:0]  sa_status;
  logic [7:0]  sb_status;
  logic [7:0]  sa_sync;
  logic [7:0]  sb_sync;
  logic        sa_fval_sync;
  logic        sb_fval_sync;
  logic        sa_armed_sync;
  logic        sb_armed_sync;
  logic        sa_fval_d;
  logic        sb_fval_d;
  logic [2:0]  sa_count;             // stored frames, one cycle behind the synchronizer
  logic [2:0]  sb_count;
  logic [2:0]  sa_finished;
  logic [2:0]  sb_finished;
  logic [2:0]  sa_available;
  logic [2:0]  sb_available;
  logic        sa_pointer_valid;
  logic        sb_pointer_valid;
  logic [16:0] sa_total;             // frames finished on side A in this run
  logic [16:0] sb_total;
  logic        frames_available;
  logic        last_frame_finished;
  logic        gap_start;

  logic        sa_overrun_level;
  logic        sb_overrun_level;
  logic        sa_frame_error_level;
  logic        sb_frame_error_level;
  logic        sa_overrun_seen;
  logic        sb_overrun_seen;
  logic        sa_frame_error_seen;
  logic        sb_frame_error_seen;
  logic        sa_overrun_event;
  logic        sb_overrun_event;
  logic        sa_frame_error_event;
  logic        sb_frame_error_event;
  logic        sa_was_armed;
  logic        sb_was_armed;
  logic [8:0]  pairing_timer;
  logic        pairing_event;

  logic        processing;
  logic [9:1]  cause_event;
  logic        side_phase;
  logic [3:0]  next_cause;
  logic        cause_valid;
  logic [3:0]  status_cause;

  logic        control_write;
  logic        start_request;
  logic        abort_request;
  logic        clear_flags;
  logic        map_range;
  logic        frames_write;
  logic        drop_event;
  logic        map_fetch;
  logic [2:0]  map_pending;
  logic        dropped;
  logic        sa_overrun_flag;
  logic        sb_overrun_flag;
  logic        sa_frame_error_flag;
  logic        sb_frame_error_flag;
  logic [31:0] status_word;
  logic [31:0] register_data;

  function automatic logic [2:0] gray_to_binary(input logic [2:0] gray);
    gray_to_binary = {gray[2], gray[2] ^ gray[1], gray[2] ^ gray[1] ^ gray[0]};
  endfunction

  // SYNCHRONIZERS
  assign sa_status = {sa_ready, sa_frame_error, sa_overrun, sa_armed, sa_fval, sa_write_pointer};
  assign sb_status = {sb_ready, sb_frame_error, sb_overrun, sb_armed, sb_fval, sb_write_pointer};

  for (genvar i = 0; i < 8; i++) begin : g_sa_sync
    sync_bit #(
      .STAGES (2)
    ) u_sync (
      .clk   (clk),
      .rst_n (rst_n),
      .d     (sa_status[i]),
      .q     (sa_sync[i])
    );
  end

  for (genvar i = 0; i < 8; i++) begin : g_sb_sync
    sync_bit #(
      .STAGES (2)
    ) u_sync (
      .clk   (clk),
      .rst_n (rst_n),
      .d     (sb_status[i]),
      .q     (sb_sync[i])
    );
  end

  assign sa_fval_sync  = sa_sync[3];
  assign sb_fval_sync  = sb_sync[3];
  assign sa_armed_sync = sa_sync[4];
  assign sb_armed_sync = sb_sync[4];

  // SENSOR SIDES
  // The pointers pass one more register, so that when a side reset clears a pointer
  // by more than one bit, armed is seen low before the pointer changes here.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sa_count  <= 3'd0;
      sb_count  <= 3'd0;
      sa_fval_d <= 1'b0;
      sb_fval_d <= 1'b0;
    end else begin
      sa_count  <= gray_to_binary(sa_sync[2:0]);
      sb_count  <= gray_to_binary(sb_sync[2:0]);
      sa_fval_d <= sa_fval_sync;
      sb_fval_d <= sb_fval_sync;
    end
  end

  // A pointer counts only while its side reports armed.
  assign sa_finished      = sa_armed_sync ? sa_count : frames_done[2:0];
  assign sb_finished      = sb_armed_sync ? sb_count : frames_done[2:0];
  assign sa_available     = sa_finished - frames_done[2:0];
  assign sb_available     = sb_finished - frames_done[2:0];
  assign sa_pointer_valid = sa_available <= 3'd4;
  assign sb_pointer_valid = sb_available <= 3'd4;
  assign sa_total         = frames_done + 17'(sa_available);
  assign sb_total         = frames_done + 17'(sb_available);
  assign frames_available = (sa_available != 3'd0) & sa_pointer_valid & (sb_available != 3'd0) & sb_pointer_valid;
  assign gap_start        = ~sa_fval_sync & ~sb_fval_sync & (sa_fval_d | sb_fval_d);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_frame_finished <= 1'b0;
    end else begin
      last_frame_finished <= sa_pointer_valid & sb_pointer_valid & (sa_total >= frames_total) & (sb_total >= frames_total);
    end
  end

  // ERRORS FROM THE SIDES
  assign sa_overrun_level     = arm & sa_armed_sync & sa_sync[5];
  assign sb_overrun_level     = arm & sb_armed_sync & sb_sync[5];
  assign sa_frame_error_level = arm & sa_armed_sync & sa_sync[6];
  assign sb_frame_error_level = arm & sb_armed_sync & sb_sync[6];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sa_overrun_seen     <= 1'b0;
      sb_overrun_seen     <= 1'b0;
      sa_frame_error_seen <= 1'b0;
      sb_frame_error_seen <= 1'b0;
      sa_was_armed        <= 1'b0;
      sb_was_armed        <= 1'b0;
    end else begin
      sa_overrun_seen     <= sa_overrun_level;
      sb_overrun_seen     <= sb_overrun_level;
      sa_frame_error_seen <= sa_frame_error_level;
      sb_frame_error_seen <= sb_frame_error_level;
      sa_was_armed        <= arm & (sa_was_armed | sa_armed_sync);
      sb_was_armed        <= arm & (sb_was_armed | sb_armed_sync);
    end
  end

  assign sa_overrun_event     = sa_overrun_level & ~sa_overrun_seen;
  assign sb_overrun_event     = sb_overrun_level & ~sb_overrun_seen;
  assign sa_frame_error_event = sa_frame_error_level & ~sa_frame_error_seen;
  assign sb_frame_error_event = sb_frame_error_level & ~sb_frame_error_seen;

  // PAIRING CHECK
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pairing_timer <= 9'd0;
    end else if (state != RUN || sa_finished == sb_finished) begin
      pairing_timer <= 9'd0;
    end else if (pairing_timer != PAIRING_LIMIT) begin
      pairing_timer <= pairing_timer + 9'd1;
    end
  end

  assign pairing_event = (state == RUN) & (sa_finished != sb_finished) & (pairing_timer == PAIRING_LIMIT);

  // REGISTER ACCESS
  assign control_write = access_valid & access_write & (access_address == ADDRESS_CONTROL);
  assign start_request = control_write & access_data[0] & ~access_data[1];
  assign abort_request = control_write & access_data[1];
  assign clear_flags   = control_write & access_data[2];
  assign frames_write  = access_valid & access_write & (access_address == ADDRESS_FRAMES);
  assign map_range     = access_address[15:8] == 8'h10;
  assign map_fetch     = access_valid & ~access_write & map_range & ~busy;
  assign drop_event    = busy & (start_request | frames_write | (access_valid & map_range));

  assign map_access       = access_valid & map_range & ~busy;
  assign map_access_write = access_write;
  assign map_access_index = access_address[7:0];
  assign map_access_data  = access_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frames_last <= 16'd0;
    end else if (frames_write & ~busy) begin
      frames_last <= access_data[15:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      map_pending <= 3'd0;
    end else begin
      map_pending <= {map_pending[1:0], map_fetch};
    end
  end

  assign status_word = {
    19'd0,
    sb_frame_error_flag,
    sa_frame_error_flag,
    sb_overrun_flag,
    sa_overrun_flag,
    dropped,
    status_cause,
    1'b0,
    sb_armed_sync,
    sa_armed_sync,
    busy
  };

  always_comb begin
    case (access_address)
      ADDRESS_FRAMES:      register_data = {16'd0, frames_last};
      ADDRESS_STATUS:      register_data = status_word;
      ADDRESS_FRAMES_DONE: register_data = {15'd0, frames_done};
      ADDRESS_ID:          register_data = ID_VALUE;
      default:             register_data = 32'd0;
    endcase
  end

  // A map fetch answers three cycles later, when the read sits in the map data register.
  assign access_done      = (access_valid & ~map_fetch) | map_pending[2];
  assign access_load      = map_pending[2] | (access_valid & ~access_write & ~map_range);
  assign access_read_data = map_pending[2] ? map_data : register_data;

  // STICKY FLAGS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dropped             <= 1'b0;
      sa_overrun_flag     <= 1'b0;
      sb_overrun_flag     <= 1'b0;
      sa_frame_error_flag <= 1'b0;
      sb_frame_error_flag <= 1'b0;
    end else begin
      dropped             <= (dropped & ~clear_flags) | drop_event;
      sa_overrun_flag     <= (sa_overrun_flag & ~clear_flags) | sa_overrun_event;
      sb_overrun_flag     <= (sb_overrun_flag & ~clear_flags) | sb_overrun_event;
      sa_frame_error_flag <= (sa_frame_error_flag & ~clear_flags) | sa_frame_error_event;
      sb_frame_error_flag <= (sb_frame_error_flag & ~clear_flags) | sb_frame_error_event;
    end
  end

  // CAUSES
  // Causes count until the slot of the last frame is released. The lowest number
  // wins within a cycle and the first cause is kept.
  assign processing = (state == CLEAR) | (state == ARM_WAIT) | (state == RUN) | ((state == FINISH) & (frames_done != frames_total));

  assign cause_event[1] = abort_request;
  assign cause_event[2] = sa_overrun_event;
  assign cause_event[3] = sb_overrun_event;
  assign cause_event[4] = sa_frame_error_event;
  assign cause_event[5] = sb_frame_error_event;
  assign cause_event[6] = pairing_event;
  // A side still in reset, or reset after arming, ends the run.
  assign side_phase     = (state == ARM_WAIT) | (state == RUN) | (state == FINISH);
  assign cause_event[7] = (arm & sa_was_armed & ~sa_armed_sync) | (side_phase & ~sa_sync[7]);
  assign cause_event[8] = (arm & sb_was_armed & ~sb_armed_sync) | (side_phase & ~sb_sync[7]);
  assign cause_event[9] = ~ring_ready;

  always_comb begin
    next_cause = 4'd0;
    for (int i = 9; i >= 1; i--) begin
      if (cause_event[i]) begin
        next_cause = 4'(i);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cause_valid <= 1'b0;
      run_cause   <= 4'd0;
    end else if (state == IDLE) begin
      if (start_request) begin
        cause_valid <= 1'b0;
        run_cause   <= 4'd0;
      end
    end else if (processing & ~cause_valid & (next_cause != 4'd0)) begin
      cause_valid <= 1'b1;
      run_cause   <= next_cause;
    end
  end

  // FRAMES
  assign frames_total = {1'b0, frames_last} + 17'd1;
  assign frame_start  = (((state == RUN) & frames_available) | (state == FINISH)) & ~cause_valid & ~issue_busy & (frames_done != frames_total);
  assign frame_slot   = frames_done[1:0];
  assign frame_bin    = frames_done[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frames_done     <= 17'd0;
      release_pointer <= 3'd0;
    end else if (state == IDLE) begin
      if (start_request) begin
        frames_done     <= 17'd0;
        release_pointer <= 3'd0;
      end
    end else if (frame_release) begin
      frames_done     <= frames_done + 17'd1;
      release_pointer <= (frames_done[2:0] + 3'd1) ^ ((frames_done[2:0] + 3'd1) >> 1);
    end
  end

  // RUN STATE
  assign busy = state != IDLE;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= IDLE;
      wait_count   <= 5'd0;
      arm          <= 1'b0;
      part_clear   <= 1'b0;
      drain_start  <= 1'b0;
      status_cause <= 4'd0;
    end else begin
      part_clear  <= 1'b0;
      drain_start <= 1'b0;

      case (state)
        IDLE: begin
          if (start_request) begin
            state      <= CLEAR;
            wait_count <= 5'd0;
            part_clear <= 1'b1;
          end
        end
        CLEAR: begin
          if (wait_count != CLEAR_START) begin
            wait_count <= wait_count + 5'd1;
          end else if (!part_busy) begin
            state <= cause_valid ? SETTLE : ARM_WAIT;
            wait_count <= 5'd0;
          end
        end
        ARM_WAIT: begin
          if (cause_valid) begin
            state <= SETTLE;
          end else if (gap_start) begin
            state <= RUN;
            arm   <= 1'b1;
          end
        end
        RUN: begin
          if (cause_valid) begin
            state <= STOP;
            arm   <= 1'b0;
          end else if (last_frame_finished) begin
            state <= FINISH;
            arm   <= 1'b0;
          end
        end
        FINISH: begin
          if (cause_valid) begin
            state <= STOP;
          end else if (frames_done == frames_total && !issue_busy) begin
            state <= SETTLE;
          end
        end
        STOP: begin
          if (!issue_busy) begin
            state <= SETTLE;
          end
        end
        SETTLE: begin
          if (wait_count != SETTLE_CYCLES) begin
            wait_count <= wait_count + 5'd1;
          end else begin
            state        <= DRAIN;
            drain_start  <= 1'b1;
            status_cause <= run_cause;
          end
        end
        default: begin
          if (drain_done) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

endmodule
