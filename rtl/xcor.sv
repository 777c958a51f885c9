// Top level of the Cuttack-XCOR dual-sensor pseudo-cross correlator.
module xcor (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        sa_clk,
  input  logic        sa_rst_n,
  input  logic [15:0] sa_data,
  input  logic        sa_fval,
  input  logic        sa_lval,
  input  logic        sb_clk,
  input  logic        sb_rst_n,
  input  logic [15:0] sb_data,
  input  logic        sb_fval,
  input  logic        sb_lval,
  output logic [31:0] res_data,
  output logic        res_valid,
  output logic        res_last,
  input  logic        res_ready,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  input  logic        ring_in_sop,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic        ring_out_sop,
  output logic [7:0]  ring_out_data,
  input  logic        scan_clk,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  localparam int LAGS = 10;  // must match the default of corr_part

  logic            core_clock;
  logic            sa_clock;
  logic            sb_clock;
  logic            ring_clock;
  logic            core_reset_n;
  logic            sa_reset_n;
  logic            sb_reset_n;
  logic            ring_reset_n;

  logic            sa_fval_report;
  logic            sa_armed;
  logic            sa_ready;
  logic [2:0]      sa_write_pointer;
  logic            sa_overrun;
  logic            sa_frame_error;
  logic            sa_buffer_enable;
  logic [8:0]      sa_buffer_address;
  logic [31:0]     sa_buffer_data;
  logic [31:0]     sa_buffer_mask;
  logic            sb_fval_report;
  logic            sb_armed;
  logic            sb_ready;
  logic [2:0]      sb_write_pointer;
  logic            sb_overrun;
  logic            sb_frame_error;
  logic            sb_buffer_enable;
  logic [8:0]      sb_buffer_address;
  logic [31:0]     sb_buffer_data;
  logic [31:0]     sb_buffer_mask;
  logic            arm;
  logic [2:0]      release_pointer;

  logic            req;
  logic            ack;
  logic            ring_ready;
  logic            ring_ready_sync;
  logic            core_ready;
  logic            hold_write;
  logic [15:0]     hold_address;
  logic [31:0]     hold_data;
  logic [31:0]     fetch_data;
  logic            access_valid;
  logic            access_write;
  logic [15:0]     access_address;
  logic [31:0]     access_data;
  logic            access_done;
  logic            access_load;
  logic [31:0]     access_read_data;

  logic            map_access;
  logic            map_access_write;
  logic [7:0]      map_access_index;
  logic [31:0]     map_access_data;
  logic [31:0]     map_data;
  logic            map_enable;
  logic            map_write;
  logic [7:0]      map_address;
  logic [31:0]     map_wdata;
  logic [31:0]     map_rdata;
  logic            buffer_read;
  logic [8:0]      buffer_a_address;
  logic [8:0]      buffer_b_address;
  logic [31:0]     buffer_a_rdata;
  logic [31:0]     buffer_b_rdata;

  logic            frame_start;
  logic [1:0]      frame_slot;
  logic            frame_bin;
  logic            issue_busy;
  logic            frame_release;
  logic [3:0]      run_cause;
  logic [16:0]     frames_done;
  logic            drain_start;
  logic            drain_done;

  logic [3:0]      pair_valid;
  logic [3:0][6:0] pair_pixel;
  logic [3:0][7:0] pair_count_a;
  logic [3:0][7:0] pair_count_b;
  logic [3:0]      pair_bin;
  logic            part_clear;
  logic            part_drain;
  logic [3:0]      part_busy;
  logic [3:0]      part_valid;
  logic [3:0][7:0] part_data;
  logic [3:0]      part_last;
  logic [3:0]      part_ready;
  logic [3:0]      scan_chain_1;
  logic [3:0]      scan_chain_2;
  logic [3:0]      scan_chain_3;

  // CLOCKS
  clock_mux u_core_clk_mux (
    .clk_func (core_clk),
    .clk_scan (scan_clk),
    .select   (scan_mode),
    .clk_out  (core_clock)
  );

  clock_mux u_sa_clk_mux (
    .clk_func (sa_clk),
    .clk_scan (scan_clk),
    .select   (scan_mode),
    .clk_out  (sa_clock)
  );

  clock_mux u_sb_clk_mux (
    .clk_func (sb_clk),
    .clk_scan (scan_clk),
    .select   (scan_mode),
    .clk_out  (sb_clock)
  );

  clock_mux u_ring_clk_mux (
    .clk_func (ring_clk),
    .clk_scan (scan_clk),
    .select   (scan_mode),
    .clk_out  (ring_clock)
  );

  // RESETS
  reset_sync u_core_rst_sync (
    .clk       (core_clock),
    .rst_in_n  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_reset_n)
  );

  reset_sync u_sa_rst_sync (
    .clk       (sa_clock),
    .rst_in_n  (sa_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (sa_reset_n)
  );

  reset_sync u_sb_rst_sync (
    .clk       (sb_clock),
    .rst_in_n  (sb_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (sb_reset_n)
  );

  reset_sync u_ring_rst_sync (
    .clk       (ring_clock),
    .rst_in_n  (ring_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (ring_reset_n)
  );

  // SENSOR SIDES
  xcor_capture u_cap_a (
    .clk             (sa_clock),
    .rst_n           (sa_reset_n),
    .scan_en         (scan_en),
    .data            (sa_data),
    .fval            (sa_fval),
    .lval            (sa_lval),
    .arm             (arm),
    .release_pointer (release_pointer),
    .fval_report     (sa_fval_report),
    .armed           (sa_armed),
    .ready           (sa_ready),
    .write_pointer   (sa_write_pointer),
    .overrun         (sa_overrun),
    .frame_error     (sa_frame_error),
    .buffer_enable   (sa_buffer_enable),
    .buffer_address  (sa_buffer_address),
    .buffer_data     (sa_buffer_data),
    .buffer_mask     (sa_buffer_mask)
  );

  xcor_capture u_cap_b (
    .clk             (sb_clock),
    .rst_n           (sb_reset_n),
    .scan_en         (scan_en),
    .data            (sb_data),
    .fval            (sb_fval),
    .lval            (sb_lval),
    .arm             (arm),
    .release_pointer (release_pointer),
    .fval_report     (sb_fval_report),
    .armed           (sb_armed),
    .ready           (sb_ready),
    .write_pointer   (sb_write_pointer),
    .overrun         (sb_overrun),
    .frame_error     (sb_frame_error),
    .buffer_enable   (sb_buffer_enable),
    .buffer_address  (sb_buffer_address),
    .buffer_data     (sb_buffer_data),
    .buffer_mask     (sb_buffer_mask)
  );

  // ALIGNMENT BUFFERS AND MAP
  sram_2p_512x32 u_buf_a (
    .write_clk    (sa_clock),
    .write_enable (sa_buffer_enable),
    .write_addr   (sa_buffer_address),
    .write_data   (sa_buffer_data),
    .write_mask   (sa_buffer_mask),
    .read_clk     (core_clock),
    .read_enable  (buffer_read),
    .read_addr    (buffer_a_address),
    .read_data    (buffer_a_rdata)
  );

  sram_2p_512x32 u_buf_b (
    .write_clk    (sb_clock),
    .write_enable (sb_buffer_enable),
    .write_addr   (sb_buffer_address),
    .write_data   (sb_buffer_data),
    .write_mask   (sb_buffer_mask),
    .read_clk     (core_clock),
    .read_enable  (buffer_read),
    .read_addr    (buffer_b_address),
    .read_data    (buffer_b_rdata)
  );

  sram_1p_256x32 u_map (
    .clk    (core_clock),
    .enable (map_enable),
    .write  (map_write),
    .addr   (map_address),
    .wdata  (map_wdata),
    .rdata  (map_rdata)
  );

  // REGISTER RING
  xcor_ring_node u_ring_node (
    .clk          (ring_clock),
    .rst_n        (ring_reset_n),
    .in_valid     (ring_in_valid),
    .in_sop       (ring_in_sop),
    .in_data      (ring_in_data),
    .out_valid    (ring_out_valid),
    .out_sop      (ring_out_sop),
    .out_data     (ring_out_data),
    .ring_ready   (ring_ready),
    .req          (req),
    .hold_write   (hold_write),
    .hold_address (hold_address),
    .hold_data    (hold_data),
    .ack          (ack),
    .core_ready   (core_ready),
    .fetch_data   (fetch_data)
  );

  xcor_ring_core u_ring_core (
    .clk              (core_clock),
    .rst_n            (core_reset_n),
    .req              (req),
    .ring_ready       (ring_ready),
    .hold_write       (hold_write),
    .hold_address     (hold_address),
    .hold_data        (hold_data),
    .ack              (ack),
    .core_ready       (core_ready),
    .fetch_data       (fetch_data),
    .ring_ready_sync  (ring_ready_sync),
    .access_valid     (access_valid),
    .access_write     (access_write),
    .access_address   (access_address),
    .access_data      (access_data),
    .access_done      (access_done),
    .access_load      (access_load),
    .access_read_data (access_read_data)
  );

  // RUN CONTROL
  xcor_run_ctrl #(
    .LAGS (LAGS)
  ) u_run_ctrl (
    .clk              (core_clock),
    .rst_n            (core_reset_n),
    .sa_fval          (sa_fval_report),
    .sa_armed         (sa_armed),
    .sa_ready         (sa_ready),
    .sa_write_pointer (sa_write_pointer),
    .sa_overrun       (sa_overrun),
    .sa_frame_error   (sa_frame_error),
    .sb_fval          (sb_fval_report),
    .sb_armed         (sb_armed),
    .sb_ready         (sb_ready),
    .sb_write_pointer (sb_write_pointer),
    .sb_overrun       (sb_overrun),
    .sb_frame_error   (sb_frame_error),
    .arm              (arm),
    .release_pointer  (release_pointer),
    .ring_ready       (ring_ready_sync),
    .access_valid     (access_valid),
    .access_write     (access_write),
    .access_address   (access_address),
    .access_data      (access_data),
    .access_done      (access_done),
    .access_load      (access_load),
    .access_read_data (access_read_data),
    .map_access       (map_access),
    .map_access_write (map_access_write),
    .map_access_index (map_access_index),
    .map_access_data  (map_access_data),
    .map_data         (map_data),
    .frame_start      (frame_start),
    .frame_slot       (frame_slot),
    .frame_bin        (frame_bin),
    .issue_busy       (issue_busy),
    .frame_release    (frame_release),
    .part_clear       (part_clear),
    .part_busy        (|part_busy),
    .drain_start      (drain_start),
    .drain_done       (drain_done),
    .run_cause        (run_cause),
    .frames_done      (frames_done)
  );

  // ISSUE
  xcor_issue u_issue (
    .clk              (core_clock),
    .rst_n            (core_reset_n),
    .scan_en          (scan_en),
    .frame_start      (frame_start),
    .frame_slot       (frame_slot),
    .frame_bin        (frame_bin),
    .busy             (issue_busy),
    .frame_release    (frame_release),
    .map_access       (map_access),
    .map_access_write (map_access_write),
    .map_access_index (map_access_index),
    .map_access_data  (map_access_data),
    .map_data         (map_data),
    .map_enable       (map_enable),
    .map_write        (map_write),
    .map_address      (map_address),
    .map_wdata        (map_wdata),
    .map_rdata        (map_rdata),
    .buffer_read      (buffer_read),
    .buffer_a_address (buffer_a_address),
    .buffer_b_address (buffer_b_address),
    .buffer_a_rdata   (buffer_a_rdata),
    .buffer_b_rdata   (buffer_b_rdata),
    .pair_valid       (pair_valid),
    .pair_pixel       (pair_pixel),
    .pair_count_a     (pair_count_a),
    .pair_count_b     (pair_count_b),
    .pair_bin         (pair_bin)
  );

  // DRAIN
  xcor_drain #(
    .LAGS (LAGS)
  ) u_drain (
    .clk         (core_clock),
    .rst_n       (core_reset_n),
    .start       (drain_start),
    .cause       (run_cause),
    .frames_done (frames_done),
    .done        (drain_done),
    .part_drain  (part_drain),
    .part_valid  (part_valid),
    .part_data   (part_data),
    .part_last   (part_last),
    .part_ready  (part_ready),
    .res_valid   (res_valid),
    .res_data    (res_data),
    .res_last    (res_last),
    .res_ready   (res_ready)
  );

  // PARTITIONS
  // Each partition synchronizes core_rst_n itself, so it gets the port directly.
  corr_part u_part0 (
    .core_clk     (core_clock),
    .core_rst_n   (core_rst_n),
    .pair_valid   (pair_valid[0]),
    .pair_pixel   (pair_pixel[0]),
    .pair_count_a (pair_count_a[0]),
    .pair_count_b (pair_count_b[0]),
    .pair_bin     (pair_bin[0]),
    .ctl_clear    (part_clear),
    .ctl_drain    (part_drain),
    .ctl_busy     (part_busy[0]),
    .drain_valid  (part_valid[0]),
    .drain_data   (part_data[0]),
    .drain_last   (part_last[0]),
    .drain_ready  (part_ready[0]),
    .scan_mode    (scan_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[3:0]),
    .scan_out     (scan_chain_1)
  );

  corr_part u_part1 (
    .core_clk     (core_clock),
    .core_rst_n   (core_rst_n),
    .pair_valid   (pair_valid[1]),
    .pair_pixel   (pair_pixel[1]),
    .pair_count_a (pair_count_a[1]),
    .pair_count_b (pair_count_b[1]),
    .pair_bin     (pair_bin[1]),
    .ctl_clear    (part_clear),
    .ctl_drain    (part_drain),
    .ctl_busy     (part_busy[1]),
    .drain_valid  (part_valid[1]),
    .drain_data   (part_data[1]),
    .drain_last   (part_last[1]),
    .drain_ready  (part_ready[1]),
    .scan_mode    (scan_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_chain_1),
    .scan_out     (scan_chain_2)
  );

  corr_part u_part2 (
    .core_clk     (core_clock),
    .core_rst_n   (core_rst_n),
    .pair_valid   (pair_valid[2]),
    .pair_pixel   (pair_pixel[2]),
    .pair_count_a (pair_count_a[2]),
    .pair_count_b (pair_count_b[2]),
    .pair_bin     (pair_bin[2]),
    .ctl_clear    (part_clear),
    .ctl_drain    (part_drain),
    .ctl_busy     (part_busy[2]),
    .drain_valid  (part_valid[2]),
    .drain_data   (part_data[2]),
    .drain_last   (part_last[2]),
    .drain_ready  (part_ready[2]),
    .scan_mode    (scan_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_chain_2),
    .scan_out     (scan_chain_3)
  );

  corr_part u_part3 (
    .core_clk     (core_clock),
    .core_rst_n   (core_rst_n),
    .pair_valid   (pair_valid[3]),
    .pair_pixel   (pair_pixel[3]),
    .pair_count_a (pair_count_a[3]),
    .pair_count_b (pair_count_b[3]),
    .pair_bin     (pair_bin[3]),
    .ctl_clear    (part_clear),
    .ctl_drain    (part_drain),
    .ctl_busy     (part_busy[3]),
    .drain_valid  (part_valid[3]),
    .drain_data   (part_data[3]),
    .drain_last   (part_last[3]),
    .drain_ready  (part_ready[3]),
    .scan_mode    (scan_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_chain_3),
    .scan_out     (scan_out[3:0])
  );

  // The top's own chains 4 to 7 are stitched after synthesis.
  assign scan_out[7:4] = 4'd0;

endmodule
