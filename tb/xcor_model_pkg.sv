`timescale 1ns / 1ps

package xcor_model_pkg;

  // SIZES
  localparam int LAGS = 10;
  localparam int PIXELS = 512;
  localparam int BEATS = PIXELS / 2;
  localparam int PARTITIONS = 4;
  localparam int PART_PIXELS = PIXELS / PARTITIONS;
  localparam int MAP_WORDS = 256;
  localparam int SLOTS = 4;
  localparam int ACCUMULATORS = 2 * LAGS - 1;
  localparam int PART_WORDS = 4 * ACCUMULATORS + 4 * PART_PIXELS;
  localparam int HEADER_WORDS = 2;
  localparam int STREAM_WORDS = HEADER_WORDS + PARTITIONS * PART_WORDS;
  localparam int MAX_FRAMES = 65536;
  localparam int ACC_BITS = 40;
  localparam int SUM_BITS = 24;

  // END CAUSES
  localparam int CAUSE_DONE = 0;
  localparam int CAUSE_ABORT = 1;
  localparam int CAUSE_OVERRUN_A = 2;
  localparam int CAUSE_OVERRUN_B = 3;
  localparam int CAUSE_FRAME_A = 4;
  localparam int CAUSE_FRAME_B = 5;
  localparam int CAUSE_PAIRING = 6;
  localparam int CAUSE_RESET_A = 7;
  localparam int CAUSE_RESET_B = 8;
  localparam int CAUSE_RESET_RING = 9;

  // RING
  localparam byte unsigned NODE_ADDRESS = 8'h01;
  localparam byte unsigned CMD_WRITE = 8'h01;
  localparam byte unsigned CMD_FETCH = 8'h02;
  localparam byte unsigned CMD_READ = 8'h03;

  // REGISTERS
  localparam bit [15:0] REG_CONTROL = 16'h0000;
  localparam bit [15:0] REG_FRAMES = 16'h0001;
  localparam bit [15:0] REG_STATUS = 16'h0002;
  localparam bit [15:0] REG_FRAMES_DONE = 16'h0003;
  localparam bit [15:0] REG_ID = 16'h0004;
  localparam bit [15:0] REG_MAP = 16'h1000;
  localparam bit [15:0] REG_NODE_STATUS = 16'hFFFF;

  localparam bit [31:0] CONTROL_START = 32'h1;
  localparam bit [31:0] CONTROL_ABORT = 32'h2;
  localparam bit [31:0] CONTROL_CLEAR_FLAGS = 32'h4;

  localparam bit [31:0] ID_VALUE = {16'h5843, 8'h01, 8'(LAGS)};

  // STATUS BITS
  localparam int STATUS_BUSY = 0;
  localparam int STATUS_ARMED_A = 1;
  localparam int STATUS_ARMED_B = 2;
  localparam int STATUS_CAUSE = 4;
  localparam int STATUS_DROPPED = 8;
  localparam int STATUS_OVERRUN_A = 9;
  localparam int STATUS_OVERRUN_B = 10;
  localparam int STATUS_FRAME_ERROR_A = 11;
  localparam int STATUS_FRAME_ERROR_B = 12;
  localparam bit [31:0] STATUS_USED = 32'h0000_1FF7;
  localparam bit [31:0] STATUS_FLAGS = 32'h0000_1F00;

  localparam int NODE_CORE_READY = 0;
  localparam int NODE_CORE_DROPPED = 1;

  function automatic string cause_name(int cause);
    case (cause)
      CAUSE_DONE: return "DONE";
      CAUSE_ABORT: return "ABORT";
      CAUSE_OVERRUN_A: return "OVERRUN_A";
      CAUSE_OVERRUN_B: return "OVERRUN_B";
      CAUSE_FRAME_A: return "FRAME_A";
      CAUSE_FRAME_B: return "FRAME_B";
      CAUSE_PAIRING: return "PAIRING";
      CAUSE_RESET_A: return "RESET_A";
      CAUSE_RESET_B: return "RESET_B";
      CAUSE_RESET_RING: return "RESET_RING";
      default: return $sformatf("cause %0d", cause);
    endcase
  endfunction

  function automatic bit [31:0] header_word0(int cause);
    return {8'hC5, 4'(cause), 4'(LAGS), 16'h0000};
  endfunction

  function automatic bit [31:0] header_word1(int frames_done);
    return {15'h0, 17'(frames_done)};
  endfunction

  // Names a stream word for mismatch reports.
  function automatic string word_name(int index);
    int part;
    int offset;
    int level;
    int acc;
    if (index == 0)
      return "header 0";
    if (index == 1)
      return "header 1";
    part = (index - HEADER_WORDS) / PART_WORDS;
    offset = (index - HEADER_WORDS) % PART_WORDS;
    if (offset < 4 * ACCUMULATORS) begin
      level = offset / (2 * ACCUMULATORS);
      acc = (offset % (2 * ACCUMULATORS)) / 2;
      return $sformatf("part %0d level %0d %s[%0d] %s", part, level,
                       (acc < LAGS) ? "AB" : "BA",
                       (acc < LAGS) ? acc : acc - LAGS + 1,
                       (offset % 2) ? "high" : "low");
    end
    offset -= 4 * ACCUMULATORS;
    level = offset / (2 * PART_PIXELS);
    return $sformatf("part %0d level %0d pixel %0d sum%s", part, level,
                     (offset % (2 * PART_PIXELS)) / 2, (offset % 2) ? "B" : "A");
  endfunction

  // FRAME
  class xcor_frame;
    byte unsigned count[PIXELS];

    function void fill_random(int unsigned max_count);
      foreach (count[i])
        count[i] = byte'($urandom_range(max_count));
    endfunction

    function void fill_value(byte unsigned value);
      foreach (count[i])
        count[i] = value;
    endfunction

    function bit [15:0] beat(int index);
      return {count[2 * index + 1], count[2 * index]};
    endfunction
  endclass

  // REFERENCE MODEL
  class xcor_model;
    bit [31:0] map[MAP_WORDS];
    int frames_setting;                 // FRAMES register, N - 1
    xcor_frame frames_a[$];
    xcor_frame frames_b[$];

    function new();
      foreach (map[i])
        map[i] = 32'h0;
      frames_setting = 0;
    endfunction

    function void clear_frames();
      frames_a.delete();
      frames_b.delete();
    endfunction

    function void add_frame(xcor_frame a, xcor_frame b);
      frames_a.push_back(a);
      frames_b.push_back(b);
    endfunction

    function int run_length();
      return frames_setting + 1;
    endfunction

    function int b_pixel(int a);
      bit [31:0] word;
      word = map[a >> 1];
      return (a % 2) ? int'(word[24:16]) : int'(word[8:0]);
    endfunction

    // Builds the stream of a run that ended with the given cause after
    // frames_done frames, from the first frames_done frames held here.
    function void predict(int cause, int frames_done, ref bit [31:0] words[$]);
      longint unsigned ab[2][PARTITIONS][LAGS];
      longint unsigned ba[2][PARTITIONS][LAGS];
      longint unsigned sum_a[2][PIXELS];
      longint unsigned sum_b[2][PIXELS];
      int series_a[];
      int series_b[];
      int bin_count;
      int length;
      int part;

      if (frames_done > frames_a.size() || frames_done > frames_b.size())
        $fatal(1, "model: %0d frames completed but only %0d/%0d frames held",
               frames_done, frames_a.size(), frames_b.size());

      foreach (ab[l, r, tau]) begin
        ab[l][r][tau] = 0;
        ba[l][r][tau] = 0;
      end
      foreach (sum_a[l, a]) begin
        sum_a[l][a] = 0;
        sum_b[l][a] = 0;
      end

      bin_count = frames_done / 2;
      series_a = new[frames_done];
      series_b = new[frames_done];

      for (int a = 0; a < PIXELS; a++) begin
        part = a / PART_PIXELS;
        for (int t = 0; t < frames_done; t++) begin
          series_a[t] = frames_a[t].count[a];
          series_b[t] = frames_b[t].count[b_pixel(a)];
        end

        for (int level = 0; level < 2; level++) begin
          if (level == 1) begin
            for (int s = 0; s < bin_count; s++) begin
              series_a[s] = series_a[2 * s] + series_a[2 * s + 1];
              series_b[s] = series_b[2 * s] + series_b[2 * s + 1];
            end
            length = bin_count;
          end else begin
            length = frames_done;
          end

          for (int t = 0; t < length; t++) begin
            sum_a[level][a] += series_a[t];
            sum_b[level][a] += series_b[t];
            for (int tau = 0; tau < LAGS && tau <= t; tau++) begin
              ab[level][part][tau] += longint'(series_a[t]) * series_b[t - tau];
              if (tau > 0)
                ba[level][part][tau] += longint'(series_b[t]) * series_a[t - tau];
            end
          end
        end
      end

      words.delete();
      words.push_back(header_word0(cause));
      words.push_back(header_word1(frames_done));
      for (int r = 0; r < PARTITIONS; r++) begin
        for (int level = 0; level < 2; level++) begin
          for (int tau = 0; tau < LAGS; tau++)
            push_accumulator(words, ab[level][r][tau]);
          for (int tau = 1; tau < LAGS; tau++)
            push_accumulator(words, ba[level][r][tau]);
        end
        for (int level = 0; level < 2; level++)
          for (int p = 0; p < PART_PIXELS; p++) begin
            push_sum(words, sum_a[level][PART_PIXELS * r + p]);
            push_sum(words, sum_b[level][PART_PIXELS * r + p]);
          end
      end
    endfunction

    function void predict_done(ref bit [31:0] words[$]);
      predict(CAUSE_DONE, run_length(), words);
    endfunction

    local function void push_accumulator(ref bit [31:0] words[$], input longint unsigned value);
      if (value >> ACC_BITS != 0)
        $fatal(1, "model: accumulator 0x%0h exceeds %0d bits", value, ACC_BITS);
      words.push_back(value[31:0]);
      words.push_back({24'h0, value[39:32]});
    endfunction

    local function void push_sum(ref bit [31:0] words[$], input longint unsigned value);
      if (value >> SUM_BITS != 0)
        $fatal(1, "model: sum 0x%0h exceeds %0d bits", value, SUM_BITS);
      words.push_back({8'h0, value[23:0]});
    endfunction
  endclass

  // Largest values that a run of MAX_FRAMES frames of full counts can reach.
  // A long run is out of reach in simulation, so the bench checks the widths
  // against these bounds at start instead.
  function automatic bit widths_hold();
    longint unsigned count;
    longint unsigned level0_product;
    longint unsigned level1_product;
    longint unsigned worst_acc;
    longint unsigned worst_sum;
    count = 255;
    level0_product = count * count * longint'(MAX_FRAMES) * PART_PIXELS;
    level1_product = (2 * count) * (2 * count) * longint'(MAX_FRAMES / 2) * PART_PIXELS;
    worst_acc = (level0_product > level1_product) ? level0_product : level1_product;
    worst_sum = count * longint'(MAX_FRAMES);
    return (worst_acc < (64'd1 << ACC_BITS)) && (worst_sum < (64'd1 << SUM_BITS))
           && (longint'(MAX_FRAMES) < (64'd1 << 17));
  endfunction

endpackage
