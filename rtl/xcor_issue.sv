// Pair issue: map and buffer reads, one pixel pair per cycle to the partitions.
module xcor_issue (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            frame_start,
  input  logic [1:0]      frame_slot,
  input  logic            frame_bin,
  output logic            busy,
  output logic            frame_release,
  input  logic            map_access,
  input  logic            map_access_write,
  input  logic [7:0]      map_access_index,
  input  logic [31:0]     map_access_data,
  output logic [31:0]     map_data,          // registered map read data
  output logic            map_enable,
  output logic            map_write,
  output logic [7:0]      map_address,
  output logic [31:0]     map_wdata,
  input  logic [31:0]     map_rdata,
  output logic            buffer_read,
  output logic [8:0]      buffer_a_address,
  output logic [8:0]      buffer_b_address,
  input  logic [31:0]     buffer_a_rdata,
  input  logic [31:0]     buffer_b_rdata,
  output logic [3:0]      pair_valid,
  output logic [3:0][6:0] pair_pixel,
  output logic [3:0][7:0] pair_count_a,
  output logic [3:0][7:0] pair_count_b,
  output logic [3:0]      pair_bin
);

  // Slot k of a frame is A pixel 128 * (k mod 4) + k / 4, so the pairs go to the
  // partitions in turn. Stage n holds the pair whose map read was at edge m + n.
  logic        issue_next;
  logic [8:0]  next_index;
  logic        issue_valid;        // pair at the map pins
  logic [8:0]  issue_index;
  logic [1:0]  issue_slot;
  logic        issue_bin;
  logic        map_read_d;

  logic        valid_0;
  logic [8:0]  index_0;
  logic [1:0]  slot_0;
  logic        bin_0;

  logic        valid_1;
  logic [8:0]  index_1;
  logic [1:0]  slot_1;
  logic        bin_1;
  logic [8:0]  entry_1;            // B pixel of the map entry

  logic        valid_2;
  logic [8:0]  index_2;
  logic        bin_2;
  logic [1:0]  b_byte_2;

  logic        valid_3;
  logic [8:0]  index_3;
  logic        bin_3;
  logic [1:0]  b_byte_3;
  logic        buffer_clk;
  logic [31:0] buffer_a_q;
  logic [31:0] buffer_b_q;
  logic [7:0]  count_a_3;
  logic [7:0]  count_b_3;

  // ISSUE COUNTER
  assign issue_next = frame_start | (issue_valid & (issue_index != 9'd511));
  assign next_index = frame_start ? 9'd0 : issue_index + 9'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= issue_next;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_next) begin
      issue_index <= next_index;
    end

    if (frame_start) begin
      issue_slot <= frame_slot;
      issue_bin  <= frame_bin;
    end
  end

  // MAP PORT
  // Register accesses arrive only between runs, and the issue counter wins.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      map_enable <= 1'b0;
      map_write  <= 1'b0;
    end else begin
      map_enable <= issue_next | map_access;
      map_write  <= ~issue_next & map_access & map_access_write;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_next) begin
      map_address <= {next_index[1:0], next_index[8:3]};
    end else if (map_access) begin
      map_address <= map_access_index;
    end

    if (map_access) begin
      map_wdata <= map_access_data;
    end
  end

  // STAGE 0: MAP READ
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_0    <= 1'b0;
      map_read_d <= 1'b0;
    end else begin
      valid_0    <= issue_valid;
      map_read_d <= map_enable & ~map_write;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_valid) begin
      index_0 <= issue_index;
      slot_0  <= issue_slot;
      bin_0   <= issue_bin;
    end
  end

  // STAGE 1: MAP DATA
  always_ff @(posedge clk) begin
    if (map_read_d) begin
      map_data <= map_rdata;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
    end else begin
      valid_1 <= valid_0;
    end
  end

  always_ff @(posedge clk) begin
    if (valid_0) begin
      index_1 <= index_0;
      slot_1  <= slot_0;
      bin_1   <= bin_0;
    end
  end

  // BUFFER READ PORTS
  assign entry_1          = index_1[2] ? map_data[24:16] : map_data[8:0];
  assign buffer_read      = valid_1;
  assign buffer_a_address = {slot_1, index_1[1:0], index_1[8:4]};
  assign buffer_b_address = {slot_1, entry_1[8:2]};

  // STAGE 2: BUFFER READ
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_2 <= 1'b0;
    end else begin
      valid_2 <= valid_1;
    end
  end

  always_ff @(posedge clk) begin
    if (valid_1) begin
      index_2  <= index_1;
      bin_2    <= bin_1;
      b_byte_2 <= entry_1[1:0];
    end
  end

  // Both buffers have sampled the last pair of the frame, so its slot is free.
  assign frame_release = valid_2 & (index_2 == 9'd511);
  assign busy          = issue_valid | valid_0 | valid_1 | valid_2;

  // STAGE 3: BUFFER DATA
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_3 <= 1'b0;
    end else begin
      valid_3 <= valid_2;
    end
  end

  // The buffer reads leave little of the cycle, so their registers take a gated
  // clock instead of a load enable in the data path.
  clock_gate u_buffer_gate (
    .clk_in      (clk),
    .enable      (valid_2),
    .test_enable (scan_en),
    .clk_out     (buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    index_3    <= index_2;
    bin_3      <= bin_2;
    b_byte_3   <= b_byte_2;
    buffer_a_q <= buffer_a_rdata;
    buffer_b_q <= buffer_b_rdata;
  end

  assign count_a_3 = buffer_a_q[8*index_3[3:2] +: 8];
  assign count_b_3 = buffer_b_q[8*b_byte_3 +: 8];

  // STAGE 4: OUTPUT REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid <= 4'd0;
    end else begin
      for (int r = 0; r < 4; r++) begin
        pair_valid[r] <= valid_3 & (index_3[1:0] == 2'(r));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < 4; r++) begin
      if (valid_3 && index_3[1:0] == 2'(r)) begin
        pair_pixel[r]   <= index_3[8:2];
        pair_count_a[r] <= count_a_3;
        pair_count_b[r] <= count_b_3;
        pair_bin[r]     <= bin_3;
      end
    end
  end

endmodule
