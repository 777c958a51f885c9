// Result stream: the header, then the partitions' bytes packed into words.
module xcor_drain #(
  parameter int LAGS = 10
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            start,
  input  logic [3:0]      cause,
  input  logic [16:0]     frames_done,
  output logic            done,
  output logic            part_drain,
  input  logic [3:0]      part_valid,
  input  logic [3:0][7:0] part_data,
  input  logic [3:0]      part_last,
  output logic [3:0]      part_ready,
  output logic            res_valid,
  output logic [31:0]     res_data,
  output logic            res_last,
  input  logic            res_ready
);

  localparam logic [7:0] HEADER_MARK = 8'hC5;

  typedef enum logic [2:0] {
    IDLE,
    HEADER0,
    HEADER1,
    BYTES,
    FINAL
  } drain_state_t;

  drain_state_t state;
  logic [1:0]   part;               // partition being drained
  logic [1:0]   byte_index;
  logic [23:0]  pack;
  logic [31:0]  word;               // complete word waiting for the output register
  logic         word_full;
  logic         word_last;

  logic         output_free;
  logic         accepting;
  logic         take;
  logic [7:0]   take_data;
  logic         take_last;
  logic         word_done;
  logic         stream_last;
  logic [31:0]  assembled;
  logic [31:0]  header0;
  logic [31:0]  header1;

  assign header0 = {HEADER_MARK, cause, 4'(LAGS), 16'd0};
  assign header1 = {15'd0, frames_done};

  // BYTE INPUT
  assign output_free = ~res_valid | res_ready;
  assign accepting   = (state == BYTES) & ~word_full;
  assign take_data   = part_data[part];
  assign take_last   = part_last[part];
  assign take        = accepting & part_valid[part];
  assign word_done   = take & ((byte_index == 2'd3) | take_last);
  assign stream_last = take_last & (part == 2'd3);
  assign assembled   = {8'd0, pack} | ({24'd0, take_data} << {byte_index, 3'd0});

  always_comb begin
    part_ready = 4'd0;
    part_ready[part] = accepting;
  end

  // CONTROL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= IDLE;
      part       <= 2'd0;
      part_drain <= 1'b0;
    end else begin
      part_drain <= start;

      case (state)
        IDLE: begin
          if (start) begin
            state <= HEADER0;
            part  <= 2'd0;
          end
        end
        HEADER0: begin
          if (output_free) begin
            state <= HEADER1;
          end
        end
        HEADER1: begin
          if (output_free) begin
            state <= BYTES;
          end
        end
        BYTES: begin
          if (take & take_last) begin
            part <= part + 2'd1;

            if (part == 2'd3) begin
              state <= FINAL;
            end
          end
        end
        default: begin
          if (done) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // PACKING
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      byte_index <= 2'd0;
      pack       <= 24'd0;
    end else if (start) begin
      byte_index <= 2'd0;
      pack       <= 24'd0;
    end else if (word_done) begin
      byte_index <= 2'd0;
      pack       <= 24'd0;
    end else if (take) begin
      byte_index <= byte_index + 2'd1;
      pack       <= assembled[23:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_full <= 1'b0;
    end else if (output_free) begin
      word_full <= 1'b0;
    end else if (word_done) begin
      word_full <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (word_done & ~output_free) begin
      word      <= assembled;
      word_last <= stream_last;
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      res_data  <= 32'd0;
      res_last  <= 1'b0;
    end else if (output_free) begin
      if (word_full) begin
        res_valid <= 1'b1;
        res_data  <= word;
        res_last  <= word_last;
      end else if (word_done) begin
        res_valid <= 1'b1;
        res_data  <= assembled;
        res_last  <= stream_last;
      end else if (state == HEADER0) begin
        res_valid <= 1'b1;
        res_data  <= header0;
        res_last  <= 1'b0;
      end else if (state == HEADER1) begin
        res_valid <= 1'b1;
        res_data  <= header1;
        res_last  <= 1'b0;
      end else begin
        res_valid <= 1'b0;
        res_last  <= 1'b0;
      end
    end
  end

  assign done = res_valid & res_ready & res_last;

endmodule
