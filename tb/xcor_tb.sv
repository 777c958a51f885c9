`timescale 1ns / 1ps

module xcor_tb;

  import xcor_model_pkg::*;
  import xcor_tb_pkg::*;

  localparam realtime RING_PERIOD = 40.0;
  localparam realtime RESET_MIN = 200.0;
  localparam realtime GAP_MIN = 200.0;
  localparam realtime FRAME_PERIOD = 5000.0;
  localparam int CLEAR_CYCLES = 256;
  localparam int PAIRING_CYCLES = 300;
  localparam int REQUEST_CYCLES = 7;
  localparam int DRAIN_LATENCY_MIN = 540;
  localparam int DRAIN_LATENCY_MAX = 541;
  localparam int FULL_FRAMES = 28;

  // PLUSARGS
  string test_name = "workload";
  int seed = 1;
  real core_period = 8.333;

  // CLOCKS AND RESETS
  logic core_clk = 1'b0;
  logic sa_clk = 1'b0;
  logic sb_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic core_rst_n;
  logic sa_rst_n;
  logic sb_rst_n;
  logic ring_rst_n;
  realtime sa_period = 10.0;
  realtime sb_period = 10.0;
  realtime sa_phase = 0.0;
  realtime sb_phase = 0.0;

  // DUT PORTS
  wire [15:0] sa_data;
  wire        sa_fval;
  wire        sa_lval;
  wire [15:0] sb_data;
  wire        sb_fval;
  wire        sb_lval;
  wire [31:0] res_data;
  wire        res_valid;
  wire        res_last;
  wire        res_ready;
  wire        ring_in_valid;
  wire        ring_in_sop;
  wire [7:0]  ring_in_data;
  wire        ring_out_valid;
  wire        ring_out_sop;
  wire [7:0]  ring_out_data;
  logic       scan_mode = 1'b0;
  logic       scan_en = 1'b0;
  logic [7:0] scan_in = 8'h00;
  wire [7:0]  scan_out;

  xcor dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .sa_clk         (sa_clk),
    .sa_rst_n       (sa_rst_n),
    .sa_data        (sa_data),
    .sa_fval        (sa_fval),
    .sa_lval        (sa_lval),
    .sb_clk         (sb_clk),
    .sb_rst_n       (sb_rst_n),
    .sb_data        (sb_data),
    .sb_fval        (sb_fval),
    .sb_lval        (sb_lval),
    .res_data       (res_data),
    .res_valid      (res_valid),
    .res_last       (res_last),
    .res_ready      (res_ready),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_sop    (ring_in_sop),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_sop   (ring_out_sop),
    .ring_out_data  (ring_out_data),
    .scan_clk       (scan_clk),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  xcor_tb_sensor u_sensor_a (
    .clk  (sa_clk),
    .data (sa_data),
    .fval (sa_fval),
    .lval (sa_lval)
  );

  xcor_tb_sensor u_sensor_b (
    .clk  (sb_clk),
    .data (sb_data),
    .fval (sb_fval),
    .lval (sb_lval)
  );

  xcor_tb_ring u_ring (
    .clk       (ring_clk),
    .rst_n     (ring_rst_n),
    .in_valid  (ring_in_valid),
    .in_sop    (ring_in_sop),
    .in_data   (ring_in_data),
    .out_valid (ring_out_valid),
    .out_sop   (ring_out_sop),
    .out_data  (ring_out_data)
  );

  xcor_tb_result u_result (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .valid (res_valid),
    .data  (res_data),
    .last  (res_last),
    .ready (res_ready)
  );

  xcor_model model = new();

  // REPORTING
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 30)
      $error("%s", message);
  endfunction

  function automatic void note(string message);
    $display("[%0.1f ns] %s", $realtime, message);
  endfunction

  task automatic finish_test();
    int total;
    total = errors + u_ring.errors + u_result.errors;
    note($sformatf("%s done: %0d mismatches", test_name, total));
    if (total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  task automatic wait_ns(realtime duration);
    #(duration);
  endtask

  function automatic realtime max_time(realtime a, realtime b);
    return (a > b) ? a : b;
  endfunction

  function automatic int signed_random(int limit);
    return int'($urandom_range(2 * limit)) - limit;
  endfunction

  // SENSOR TRIGGERS
  // Both sensors take their frames from one trigger, each with its own offset.
  bit stream_on = 1'b0;
  int triggers_left = -1;               // -1 runs on
  realtime frame_period = FRAME_PERIOD;
  realtime offset_a = 0.0;
  realtime offset_b = 0.0;
  int gap_percent = 2;
  bit jitter = 1'b1;                    // random fval lead and tail cycles
  int fval_lead = 0;                    // fixed lead cycles where jitter is off
  int saturated_percent = 5;
  int trigger_count = 0;
  realtime next_trigger = 0.0;
  bit skip_a[int];
  bit skip_b[int];
  int beats_a[int];
  int beats_b[int];

  function automatic sensor_frame make_frame(int trigger, realtime start, int beats);
    sensor_frame frame;
    int kind;
    frame = new();
    frame.trigger = trigger;
    frame.start = start;
    frame.beats = beats;
    kind = $urandom_range(99);
    if (kind < saturated_percent)
      frame.pixels.fill_value(8'd255);
    else if (kind < saturated_percent + 20)
      frame.pixels.fill_random(3);
    else
      frame.pixels.fill_random(255);
    frame.gap_percent = gap_percent;
    frame.lead = jitter ? $urandom_range(2) : fval_lead;
    frame.tail = jitter ? $urandom_range(2) : 0;
    return frame;
  endfunction

  task automatic queue_trigger();
    int trigger;
    trigger = trigger_count;
    if (!skip_a.exists(trigger))
      u_sensor_a.pending.push_back(make_frame(trigger, next_trigger + offset_a,
                                              beats_a.exists(trigger) ? beats_a[trigger] : BEATS));
    if (!skip_b.exists(trigger))
      u_sensor_b.pending.push_back(make_frame(trigger, next_trigger + offset_b,
                                              beats_b.exists(trigger) ? beats_b[trigger] : BEATS));
    trigger_count++;
    next_trigger += frame_period;
    if (triggers_left > 0)
      triggers_left--;
  endtask

  initial begin
    forever begin
      @(posedge ring_clk);
      if (stream_on && triggers_left != 0) begin
        if ($realtime >= next_trigger - 1000.0
                         - ((offset_a < offset_b) ? -offset_a : -offset_b))
          queue_trigger();
      end
    end
  end

  // The bench itself must keep both fval lines low together for 200 ns
  // between frames.
  realtime both_low_since = 0.0;

  always @(sa_fval or sb_fval) begin
    if (sa_fval === 1'b0 && sb_fval === 1'b0) begin
      both_low_since = $realtime;
    end else if (both_low_since > 0 && $realtime - both_low_since < GAP_MIN - 10.0) begin
      fail($sformatf("bench: fval lines low together for only %0.1f ns",
                     $realtime - both_low_since));
      both_low_since = 0.0;
    end else begin
      both_low_since = 0.0;
    end
  end

  function automatic realtime trigger_time(int trigger);
    return next_trigger + (trigger - trigger_count) * frame_period;
  endfunction

  task automatic configure_stream(realtime period, realtime a_offset, realtime b_offset,
                                  int gaps, bit random_edges);
    frame_period = period;
    offset_a = a_offset;
    offset_b = b_offset;
    gap_percent = gaps;
    jitter = random_edges;
  endtask

  task automatic start_stream(realtime first);
    next_trigger = first;
    triggers_left = -1;
    stream_on = 1'b1;
  endtask

  task automatic stop_stream();
    stream_on = 1'b0;
  endtask

  function automatic bit sensors_busy();
    sensor_frame frame;
    if (u_sensor_a.pending.size() != 0 || u_sensor_b.pending.size() != 0
        || u_sensor_a.sending || u_sensor_b.sending)
      return 1'b1;
    if (u_sensor_a.history.size() != 0) begin
      frame = u_sensor_a.history[$];
      if (!frame.done)
        return 1'b1;
    end
    if (u_sensor_b.history.size() != 0) begin
      frame = u_sensor_b.history[$];
      if (!frame.done)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  // Waits until both sensors have sent every queued frame.
  task automatic wait_sensors_idle();
    while (sensors_busy() || (stream_on && triggers_left != 0))
      @(posedge ring_clk);
  endtask

  // History index of the frame of a trigger, or -1.
  function automatic int frame_of_trigger(bit side_b, int trigger);
    if (side_b) begin
      foreach (u_sensor_b.history[i])
        if (u_sensor_b.history[i].trigger == trigger)
          return i;
    end else begin
      foreach (u_sensor_a.history[i])
        if (u_sensor_a.history[i].trigger == trigger)
          return i;
    end
    return -1;
  endfunction

  task automatic wait_frame_risen(bit side_b, int trigger, output sensor_frame frame);
    int index;
    frame = null;
    forever begin
      index = frame_of_trigger(side_b, trigger);
      if (index >= 0) begin
        frame = side_b ? u_sensor_b.history[index] : u_sensor_a.history[index];
        if (frame.rise != 0)
          break;
      end
      @(posedge ring_clk);
    end
  endtask

  task automatic wait_frame_done(bit side_b, int trigger, output sensor_frame frame);
    wait_frame_risen(side_b, trigger, frame);
    while (!frame.done)
      @(posedge ring_clk);
  endtask

  // ARMING
  // Times at which both fval lines are low again after one was high, from
  // the sampled edges of the frames sent so far.
  function automatic void gap_starts(ref realtime gaps[$]);
    int position_a;
    int position_b;
    bit high_a;
    bit high_b;
    realtime time_a;
    realtime time_b;
    bit take_a;
    gaps.delete();
    position_a = 0;
    position_b = 0;
    high_a = 1'b0;
    high_b = 1'b0;
    forever begin
      time_a = event_time(1'b0, position_a);
      time_b = event_time(1'b1, position_b);
      if (time_a < 0 && time_b < 0)
        break;
      if (time_a < 0)
        take_a = 1'b0;
      else if (time_b < 0)
        take_a = 1'b1;
      else if (time_a != time_b)
        take_a = time_a < time_b;
      else
        take_a = (position_a % 2) == 0;
      if (take_a) begin
        high_a = (position_a % 2) == 0;
        position_a++;
        if (!high_a && !high_b)
          gaps.push_back(time_a);
      end else begin
        high_b = (position_b % 2) == 0;
        position_b++;
        if (!high_a && !high_b)
          gaps.push_back(time_b);
      end
    end
  endfunction

  // Even positions are rises and odd ones falls; -1 where none is known yet.
  function automatic realtime event_time(bit side_b, int position);
    sensor_frame frame;
    int index;
    index = position / 2;
    if (side_b) begin
      if (index >= u_sensor_b.history.size())
        return -1.0;
      frame = u_sensor_b.history[index];
    end else begin
      if (index >= u_sensor_a.history.size())
        return -1.0;
      frame = u_sensor_a.history[index];
    end
    if (position % 2 == 0)
      return (frame.rise == 0) ? -1.0 : frame.rise;
    return frame.done ? frame.fall : -1.0;
  endfunction

  function automatic int first_frame_after(bit side_b, realtime moment);
    if (side_b) begin
      foreach (u_sensor_b.history[i])
        if (u_sensor_b.history[i].rise > moment)
          return i;
      return u_sensor_b.history.size();
    end
    foreach (u_sensor_a.history[i])
      if (u_sensor_a.history[i].rise > moment)
        return i;
    return u_sensor_a.history.size();
  endfunction

  // The clear ends 256 cycles after the core takes START, which is within
  // seven ring cycles of the edge that sampled its last byte. The core arms
  // at the first gap start that it sees after that, so every gap start in
  // the window, and the first one after it, is a candidate.
  function automatic void arm_candidates(realtime start_edge, ref int first_a[$],
                                         ref int first_b[$]);
    realtime gaps[$];
    realtime clear_early;
    realtime clear_late;
    first_a.delete();
    first_b.delete();
    clear_early = start_edge + (CLEAR_CYCLES - 10) * core_period;
    clear_late = start_edge + REQUEST_CYCLES * RING_PERIOD + (CLEAR_CYCLES + 12) * core_period;
    gap_starts(gaps);
    foreach (gaps[i]) begin
      if (gaps[i] < clear_early)
        continue;
      first_a.push_back(first_frame_after(1'b0, gaps[i]));
      first_b.push_back(first_frame_after(1'b1, gaps[i]));
      if (gaps[i] > clear_late)
        break;
    end
  endfunction

  // RING ACCESS
  task automatic ring_send(bit [7:0] command, bit [15:0] address, bit [31:0] value,
                           bit [7:0] node = NODE_ADDRESS, int gaps = 0, int cut_after = 8);
    bit [7:0] bytes[8];
    bytes[0] = command;
    bytes[1] = node;
    bytes[2] = address[15:8];
    bytes[3] = address[7:0];
    bytes[4] = value[7:0];
    bytes[5] = value[15:8];
    bytes[6] = value[23:16];
    bytes[7] = value[31:24];
    u_ring.send_packet(bytes, gaps, cut_after);
  endtask

  task automatic ring_write(bit [15:0] address, bit [31:0] value);
    ring_send(CMD_WRITE, address, value);
  endtask

  task automatic ring_fetch(bit [15:0] address);
    ring_send(CMD_FETCH, address, $urandom());
  endtask

  // A READ that starts at least eight cycles after the last FETCH.
  task automatic ring_read(bit [15:0] address, output bit [31:0] value);
    ring_read_result result;
    while (u_ring.edge_count < u_ring.last_fetch_edge + 7)
      @(posedge ring_clk);
    u_ring.reads.delete();
    ring_send(CMD_READ, address, $urandom());
    @(posedge ring_clk);
    @(negedge ring_clk);
    #1;
    if (u_ring.reads.size() == 0) begin
      fail($sformatf("READ of %h did not pass through the node", address));
      value = 32'hxxxx_xxxx;
    end else begin
      result = u_ring.reads.pop_back();
      value = result.value;
    end
  endtask

  task automatic read_register(bit [15:0] address, output bit [31:0] value);
    ring_fetch(address);
    ring_read(address, value);
  endtask

  task automatic read_status(output bit [31:0] status);
    read_register(REG_STATUS, status);
    if ((status & ~STATUS_USED) != 0)
      fail($sformatf("STATUS %h has reserved bits set", status));
  endtask

  task automatic read_node_status(output bit [31:0] status);
    ring_read(REG_NODE_STATUS, status);
    if (status[31:2] != 0)
      fail($sformatf("node status %h has reserved bits set", status));
  endtask

  task automatic expect_register(bit [15:0] address, bit [31:0] expected, string what);
    bit [31:0] value;
    read_register(address, value);
    if (value !== expected)
      fail($sformatf("%s: register %h reads %h, expected %h", what, address, value, expected));
  endtask

  task automatic expect_status(bit [31:0] mask, bit [31:0] expected, string what);
    bit [31:0] status;
    read_status(status);
    if ((status & mask) !== (expected & mask))
      fail($sformatf("%s: STATUS %h, expected %h in bits %h", what, status, expected, mask));
  endtask

  function automatic bit [31:0] status_of(int cause, bit [31:0] flags = 0);
    return (32'(cause) << STATUS_CAUSE) | flags;
  endfunction

  // Waits until the node reports the core ready.
  task automatic wait_core_ready();
    bit [31:0] status;
    int tries;
    tries = 0;
    status = 0;
    while (status[NODE_CORE_READY] !== 1'b1) begin
      if (tries == 20) begin
        fail("core_ready did not rise after reset");
        finish_test();
      end
      read_node_status(status);
      tries++;
    end
  endtask

  task automatic clear_core_dropped();
    ring_write(REG_NODE_STATUS, 32'h2);
  endtask

  // SETTINGS
  task automatic set_frames(int count);
    ring_write(REG_FRAMES, 32'(count - 1));
    model.frames_setting = count - 1;
  endtask

  task automatic set_map_word(int word, bit [31:0] value);
    ring_write(REG_MAP + 16'(word), value);
    model.map[word] = value;
  endtask

  // 256 map writes back to back
  task automatic load_map_random();
    for (int word = 0; word < MAP_WORDS; word++)
      set_map_word(word, $urandom());
  endtask

  task automatic check_map_word(int word, string what);
    expect_register(REG_MAP + 16'(word), model.map[word], what);
  endtask

  // RESETS
  task automatic power_up();
    core_rst_n = 1'b0;
    sa_rst_n = 1'b0;
    sb_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    fork
      begin
        #(RESET_MIN + $urandom_range(200));
        core_rst_n = 1'b1;
      end
      begin
        #(RESET_MIN + $urandom_range(200));
        sa_rst_n = 1'b1;
      end
      begin
        #(RESET_MIN + $urandom_range(200));
        sb_rst_n = 1'b1;
      end
      begin
        #(RESET_MIN + $urandom_range(200));
        ring_rst_n = 1'b1;
      end
    join
    u_ring.idle(3);
    wait_core_ready();
    expect_status(32'hFFFF_FFFF, 32'h0, "after power-up");
    expect_register(REG_FRAMES, 32'h0, "FRAMES after power-up");
    expect_register(REG_ID, ID_VALUE, "ID");
  endtask

  // RUNS
  task automatic send_start(output realtime start_edge);
    ring_write(REG_CONTROL, CONTROL_START);
    start_edge = u_ring.last_byte7_time;
  endtask

  // Sends START so that its last byte is sampled at or just after the given time.
  task automatic send_start_at(realtime moment, output realtime start_edge);
    if (moment - 8 * RING_PERIOD > $realtime)
      #(moment - 8 * RING_PERIOD - $realtime);
    send_start(start_edge);
  endtask

  // Times START so that the clear ends inside a frame, which leaves one
  // arming point. Returns the trigger of the run's first frame.
  task automatic start_run_timed(output realtime start_edge, output int first_trigger);
    realtime target;
    realtime later;
    int trigger;
    later = (offset_a > offset_b) ? offset_a : offset_b;
    trigger = trigger_count;
    forever begin
      target = trigger_time(trigger) + later + 300.0 - (CLEAR_CYCLES - 10) * core_period;
      if (target > $realtime + 10 * RING_PERIOD)
        break;
      trigger++;
    end
    send_start_at(target, start_edge);
    first_trigger = trigger + 1;
  endtask

  task automatic wait_stream(realtime timeout, output result_stream stream);
    realtime limit;
    limit = $realtime + timeout;
    while (u_result.streams.size() == 0 && $realtime < limit)
      @(posedge core_clk);
    if (u_result.streams.size() == 0) begin
      fail($sformatf("no result stream within %0.1f us", timeout / 1000.0));
      finish_test();
    end
    stream = u_result.streams.pop_front();
  endtask

  // Waits and checks that no word leaves the result port.
  task automatic expect_no_stream(realtime duration, string what);
    int words;
    words = u_result.words_seen;
    #(duration);
    if (u_result.words_seen != words || u_result.streams.size() != 0) begin
      fail($sformatf("%s: result words appeared where no stream was expected", what));
      u_result.streams.delete();
    end
  endtask

  task automatic wait_drain_started();
    while (u_result.current == null)
      @(posedge core_clk);
  endtask

  // Checks a stream against the model for every possible arming point, and
  // the header against the expected causes and frame count.
  task automatic check_run(result_stream stream, realtime start_edge, int cause_mask,
                           int frames_min, int frames_max, string what,
                           output run_outcome outcome);
    bit [31:0] expected[$];
    int first_a[$];
    int first_b[$];
    int mismatches;
    bit [31:0] header;

    outcome = new();
    if (stream.words.size() != STREAM_WORDS) begin
      fail($sformatf("%s: stream has %0d words", what, stream.words.size()));
      return;
    end

    header = stream.words[0];
    outcome.cause = header[23:20];
    outcome.frames_done = stream.words[1][16:0];
    if (header[31:24] != 8'hC5 || header[19:16] != LAGS || header[15:0] != 0
        || stream.words[1][31:17] != 0)
      fail($sformatf("%s: malformed header %h %h", what, header, stream.words[1]));
    if (!cause_mask[outcome.cause])
      fail($sformatf("%s: cause %s, expected mask %b", what, cause_name(outcome.cause),
                     cause_mask));
    if (outcome.frames_done < frames_min || outcome.frames_done > frames_max)
      fail($sformatf("%s: %0d frames completed, expected %0d to %0d", what,
                     outcome.frames_done, frames_min, frames_max));
    if (outcome.cause == CAUSE_DONE && outcome.frames_done != frames_max)
      fail($sformatf("%s: DONE after %0d frames of %0d", what, outcome.frames_done, frames_max));

    arm_candidates(start_edge, first_a, first_b);
    if (first_a.size() == 0) begin
      first_a.push_back(u_sensor_a.history.size());
      first_b.push_back(u_sensor_b.history.size());
    end

    foreach (first_a[c]) begin
      if (outcome.frames_done > 0
          && (first_a[c] + outcome.frames_done > u_sensor_a.history.size()
              || first_b[c] + outcome.frames_done > u_sensor_b.history.size()))
        continue;
      model.clear_frames();
      for (int t = 0; t < outcome.frames_done; t++)
        model.add_frame(u_sensor_a.history[first_a[c] + t].pixels,
                        u_sensor_b.history[first_b[c] + t].pixels);
      model.predict(outcome.cause, outcome.frames_done, expected);
      mismatches = 0;
      foreach (expected[i])
        if (stream.words[i] !== expected[i])
          mismatches++;
      if (c == 0 || mismatches == 0) begin
        outcome.first_a = first_a[c];
        outcome.first_b = first_b[c];
      end
      if (mismatches == 0) begin
        outcome.matched = 1'b1;
        break;
      end
    end

    note($sformatf("%s: cause %s, %0d frames, first frames A%0d B%0d of %0d arming points%s",
                   what, cause_name(outcome.cause), outcome.frames_done, outcome.first_a,
                   outcome.first_b, first_a.size(), outcome.matched ? "" : ", NO MATCH"));
    if (!outcome.matched) begin
      fail($sformatf("%s: result stream differs from the model", what));
      report_mismatch(stream, outcome);
      report_arming(start_edge);
    end
  endtask

  task automatic report_arming(realtime start_edge);
    realtime gaps[$];
    realtime clear_early;
    int shown;
    clear_early = start_edge + CLEAR_CYCLES * core_period;
    $display("  START sampled at %0.1f ns, clear ends from %0.1f ns", start_edge, clear_early);
    gap_starts(gaps);
    shown = 0;
    foreach (gaps[i])
      if (gaps[i] > clear_early - 3000.0 && shown < 4) begin
        $display("  gap start at %0.1f ns (%0.1f ns from the clear end), next frames A%0d B%0d", gaps[i],
                 gaps[i] - clear_early, first_frame_after(1'b0, gaps[i]),
                 first_frame_after(1'b1, gaps[i]));
        shown++;
      end
  endtask

  // Shows the first differing words and, from the level-0 pixel sums, which
  // run frame of a side looks replaced by a later frame of that side.
  task automatic report_mismatch(result_stream stream, run_outcome outcome);
    bit [31:0] expected[$];
    int shown;
    int frames;
    int index;
    int changed;
    int best;
    int best_frame;
    int best_later;
    int hits;
    longint delta;
    xcor_frame later;

    frames = outcome.frames_done;
    if (outcome.first_a < 0 || outcome.first_a + frames > u_sensor_a.history.size()
        || outcome.first_b + frames > u_sensor_b.history.size())
      return;
    model.clear_frames();
    for (int t = 0; t < frames; t++)
      model.add_frame(u_sensor_a.history[outcome.first_a + t].pixels,
                      u_sensor_b.history[outcome.first_b + t].pixels);
    model.predict(outcome.cause, frames, expected);
    shown = 0;
    foreach (expected[i])
      if (stream.words[i] !== expected[i] && shown < 8) begin
        $display("  word %0d (%s): %h, model %h", i, word_name(i), stream.words[i], expected[i]);
        shown++;
      end

    for (int side = 0; side < 2; side++) begin
      changed = 0;
      best = 0;
      best_frame = -1;
      best_later = -1;
      for (int a = 0; a < PIXELS; a++) begin
        index = HEADER_WORDS + (a / PART_PIXELS) * PART_WORDS + 4 * ACCUMULATORS
                + 2 * (a % PART_PIXELS) + side;
        if (stream.words[index] != expected[index])
          changed++;
      end
      for (int t = 0; t < frames; t++)
        for (int j = frames; j < frames + 8; j++) begin
          if (side == 0 && outcome.first_a + j >= u_sensor_a.history.size())
            continue;
          if (side == 1 && outcome.first_b + j >= u_sensor_b.history.size())
            continue;
          later = side ? u_sensor_b.history[outcome.first_b + j].pixels
                       : u_sensor_a.history[outcome.first_a + j].pixels;
          hits = 0;
          for (int a = 0; a < PIXELS; a++) begin
            index = HEADER_WORDS + (a / PART_PIXELS) * PART_WORDS + 4 * ACCUMULATORS
                    + 2 * (a % PART_PIXELS) + side;
            delta = longint'(stream.words[index]) - longint'(expected[index]);
            if (delta == 0)
              continue;
            if (side == 0 && delta == longint'(later.count[a]) - model.frames_a[t].count[a])
              hits++;
            if (side == 1 && delta == longint'(later.count[model.b_pixel(a)])
                                      - model.frames_b[t].count[model.b_pixel(a)])
              hits++;
          end
          if (hits > best) begin
            best = hits;
            best_frame = t;
            best_later = j;
          end
        end
      $display("  side %s: %0d of %0d level-0 pixel sums differ%s", side ? "B" : "A", changed,
               PIXELS, (best > 0) ? $sformatf(", %0d of them as if run frame %0d held frame %0d",
                                              best, best_frame, best_later) : "");
    end
  endtask

  // A whole run from a timed START, with the sensors streaming.
  task automatic run_timed(int count, int cause_mask, string what, output run_outcome outcome);
    realtime start_edge;
    int first_trigger;
    result_stream stream;
    set_frames(count);
    start_run_timed(start_edge, first_trigger);
    wait_stream(count * frame_period + 400_000.0, stream);
    check_run(stream, start_edge, cause_mask, count, count, what, outcome);
  endtask

  task automatic clean_run(int count, string what);
    run_outcome outcome;
    run_timed(count, 1 << CAUSE_DONE, what, outcome);
  endtask

  // Number of run frames that both sides had finished before a time.
  function automatic int frames_ended_before(run_outcome outcome, realtime moment);
    sensor_frame frame_a;
    sensor_frame frame_b;
    int count;
    count = 0;
    if (outcome.first_a < 0 || outcome.first_b < 0)
      return 0;
    forever begin
      if (outcome.first_a + count >= u_sensor_a.history.size()
          || outcome.first_b + count >= u_sensor_b.history.size())
        break;
      frame_a = u_sensor_a.history[outcome.first_a + count];
      frame_b = u_sensor_b.history[outcome.first_b + count];
      if (!frame_a.done || !frame_b.done || frame_a.fall >= moment || frame_b.fall >= moment)
        break;
      count++;
    end
    return count;
  endfunction

  // SENSOR EDGE PREDICTION
  // Sensor clock rising edges lie at phase + (n + 1/2) * period. An exact
  // frame (no lead, tail or gaps) rises two edges after the first edge at or
  // after its start less the drive delay, and falls 256 edges after it rises.
  function automatic realtime first_sensor_edge(bit side_b, realtime start);
    realtime phase;
    realtime period;
    realtime moment;
    period = side_b ? sb_period : sa_period;
    phase = (side_b ? sb_phase : sa_phase) + period / 2.0;
    moment = start - (side_b ? u_sensor_b.drive_delay : u_sensor_a.drive_delay);
    return phase + $ceil((moment - phase) / period) * period;
  endfunction

  function automatic realtime predicted_rise(bit side_b, int trigger);
    realtime start;
    start = trigger_time(trigger) + (side_b ? offset_b : offset_a);
    return first_sensor_edge(side_b, start) + 2 * (side_b ? sb_period : sa_period);
  endfunction

  function automatic realtime predicted_fall(bit side_b, int trigger);
    return predicted_rise(side_b, trigger) + BEATS * (side_b ? sb_period : sa_period);
  endfunction

  task automatic pulse_reset(int which, realtime length);
    case (which)
      0: core_rst_n = 1'b0;
      1: sa_rst_n = 1'b0;
      2: sb_rst_n = 1'b0;
      default: ring_rst_n = 1'b0;
    endcase
    #(length);
    case (which)
      0: core_rst_n = 1'b1;
      1: sa_rst_n = 1'b1;
      2: sb_rst_n = 1'b1;
      default: ring_rst_n = 1'b1;
    endcase
  endtask

  // Releases ring_rst_n between two edges and sends a WRITE of FRAMES whose
  // byte 0 is sampled on the third edge after the release.
  task automatic release_ring_with_write(bit [31:0] value);
    @(posedge ring_clk);
    #(RING_PERIOD / 2);
    ring_rst_n = 1'b1;
    @(posedge ring_clk);
    ring_write(REG_FRAMES, value);
    model.frames_setting = value[15:0];
  endtask

  // WORKLOAD
  int workload_frames = 24;

  task automatic test_workload();
    // A 65,536-frame run is too long to simulate, so widths_hold checks the
    // model's worst case against the 40-bit and 24-bit fields instead.
    run_outcome outcome;
    result_stream stream;
    realtime start_edge;
    realtime later_fall;
    realtime launch;
    realtime stream_start;
    realtime stream_end;
    int first_trigger;
    int cycles;
    bit [31:0] status;
    bit [31:0] value;

    if (!widths_hold())
      fail("65,536 frames of full counts overflow the result fields");
    power_up();
    load_map_random();
    set_frames(workload_frames);
    configure_stream(FRAME_PERIOD, 0.0, signed_random(30), 3, 1'b1);
    saturated_percent = 10;
    start_stream($realtime + 1000.0);
    start_run_timed(start_edge, first_trigger);

    // status in mid-run
    wait_ns(4 * FRAME_PERIOD);
    read_status(status);
    if (status[STATUS_BUSY] !== 1'b1 || status[STATUS_ARMED_A] !== 1'b1
        || status[STATUS_ARMED_B] !== 1'b1)
      fail($sformatf("workload: STATUS %h in mid-run, expected busy and both armed", status));
    read_register(REG_FRAMES_DONE, value);
    if (value == 0 || value >= workload_frames)
      fail($sformatf("workload: FRAMES_DONE %0d in mid-run", value));

    wait_stream(workload_frames * FRAME_PERIOD + 100_000.0, stream);
    check_run(stream, start_edge, 1 << CAUSE_DONE, workload_frames, workload_frames,
              "workload", outcome);
    stop_stream();

    // frame cycles
    if (outcome.matched) begin
      later_fall = max_time(u_sensor_a.history[outcome.first_a + workload_frames - 1].fall,
                            u_sensor_b.history[outcome.first_b + workload_frames - 1].fall);
      launch = stream.first_valid - core_period / 2.0;
      cycles = int'($ceil((launch - later_fall) / core_period - 0.01));
      $display("frame_cycles: last frame, from the later fval fall to the first res_valid: %0d cycles",
               cycles);
      $display("frame_cycles: earlier frames end at no point that the ports show");
      $display("FIGURE frame_cycles %0d", cycles);
      if (cycles < DRAIN_LATENCY_MIN || cycles > DRAIN_LATENCY_MAX)
        fail($sformatf("workload: first result word %0d cycles after the last frame, expected %0d to %0d",
                       cycles, DRAIN_LATENCY_MIN, DRAIN_LATENCY_MAX));

      // streaming window, from the first frame's start to the end of the last frame's issue
      stream_start = u_sensor_a.history[outcome.first_a].rise;
      if (u_sensor_b.history[outcome.first_b].rise < stream_start)
        stream_start = u_sensor_b.history[outcome.first_b].rise;
      stream_end = later_fall + PIXELS * core_period;
      $display("stream: frames %0d to %0d on A, %0d to %0d on B, issue of the last ends by %0.1f ns",
               outcome.first_a, outcome.first_a + workload_frames - 1, outcome.first_b,
               outcome.first_b + workload_frames - 1, stream_end);
      $display("FIGURE stream_start_ns %0d", longint'($floor(stream_start)));
      $display("FIGURE stream_end_ns %0d", longint'($floor(stream_end)));
    end

    expect_status(32'hFFFF_FFFF, status_of(CAUSE_DONE), "after the workload");
    expect_register(REG_FRAMES_DONE, workload_frames, "FRAMES_DONE after the workload");
  endtask

  // TRAFFIC WITH BACKPRESSURE
  // Runs of 1 to 5 frames, each second run back to back with the one before
  // while the sensors stream through the drain. Even runs carry requests
  // that must be dropped, odd runs an ABORT in the drain.
  task automatic test_traffic();
    int lengths[$];
    int count;
    int word;
    int checked_words[$];
    run_outcome outcome;
    result_stream stream;
    realtime start_edge;
    realtime next_start_edge;
    int first_trigger;
    bit [31:0] status;
    bit [31:0] value;
    bit back_to_back;

    power_up();
    load_map_random();
    configure_stream(FRAME_PERIOD, 0.0, signed_random(100), 5, 1'b1);
    start_stream($realtime + 500.0);
    lengths = '{1, 2, 3, 4, 5};
    lengths.shuffle();

    set_frames(lengths[0]);
    start_run_timed(start_edge, first_trigger);
    for (int run = 0; run < lengths.size(); run++) begin
      count = lengths[run];

      // requests during the run
      wait_ns(500.0 + $urandom_range(3000));
      if (run % 2 == 0) begin
        word = $urandom_range(MAP_WORDS - 1);
        checked_words.push_back(word);
        ring_write(REG_CONTROL, CONTROL_START);
        ring_write(REG_FRAMES, 32'(model.frames_setting ^ 16'h00F0));
        ring_write(REG_MAP + 16'(word), ~model.map[word]);
        ring_fetch(REG_ID);
        ring_fetch(REG_MAP + 16'(word));
        ring_read(REG_MAP + 16'(word), value);
        if (value !== ID_VALUE)
          fail($sformatf("traffic: a FETCH of MAP in a run changed the staging register to %h",
                         value));
        read_register(REG_FRAMES, value);
        if (value !== 32'(model.frames_setting))
          fail($sformatf("traffic: FRAMES written in a run reads %h", value));
        expect_status((1 << STATUS_BUSY) | (1 << STATUS_DROPPED),
                      (1 << STATUS_BUSY) | (1 << STATUS_DROPPED), "traffic: drops in a run");
      end else begin
        expect_status(1 << STATUS_BUSY, 1 << STATUS_BUSY, "traffic: busy in a run");
      end

      // backpressure for this drain
      case ($urandom_range(2))
        0: u_result.ready_percent = 100;
        1: u_result.ready_percent = 60;
        default: u_result.ready_percent = 25;
      endcase
      wait_drain_started();
      if ($urandom_range(1))
        u_result.stall_cycles = 1000 + $urandom_range(3000);
      wait_ns(100.0 * $urandom_range(20));

      // second review 5: START and writes in the drain are dropped, and ABORT does nothing
      if (run % 2 == 0) begin
        word = $urandom_range(MAP_WORDS - 1);
        checked_words.push_back(word);
        ring_write(REG_CONTROL, CONTROL_START);
        ring_write(REG_MAP + 16'(word), ~model.map[word]);
        if (run + 1 == lengths.size())
          ring_write(REG_FRAMES, 32'(model.frames_setting ^ 16'h0F00));
      end else begin
        ring_write(REG_CONTROL, CONTROL_ABORT);
      end

      wait_stream(400_000.0, stream);
      back_to_back = (run % 2 == 0) && run + 1 < lengths.size();
      if (back_to_back) begin
        set_frames(lengths[run + 1]);
        send_start(next_start_edge);
      end
      check_run(stream, start_edge, 1 << CAUSE_DONE, count, count,
                $sformatf("R7: traffic run %0d (%0d frames, ready %0d%%)", run, count,
                          u_result.ready_percent), outcome);
      if (back_to_back) begin
        start_edge = next_start_edge;
        continue;
      end

      // between runs
      u_result.ready_percent = 100;
      read_status(status);
      if (status[STATUS_BUSY] !== 1'b0 || status[7:4] != CAUSE_DONE
          || status[STATUS_DROPPED] !== 1'b1 || (status & 32'h1E06) != 0)
        fail($sformatf("traffic: STATUS %h after run %0d, expected DONE with dropped only",
                       status, run));
      expect_register(REG_FRAMES, 32'(model.frames_setting), "traffic: FRAMES after a run");
      expect_register(REG_FRAMES_DONE, 32'(count), "traffic: FRAMES_DONE after a run");
      foreach (checked_words[i])
        check_map_word(checked_words[i], "traffic: MAP written in a run");
      checked_words.delete();
      ring_write(REG_CONTROL, CONTROL_CLEAR_FLAGS);
      expect_status(32'hFFFF_FFFF, status_of(CAUSE_DONE), "traffic: after CLEAR_FLAGS");
      repeat (4)
        set_map_word($urandom_range(MAP_WORDS - 1), $urandom());
      if (run + 1 < lengths.size()) begin
        set_frames(lengths[run + 1]);
        start_run_timed(start_edge, first_trigger);
      end
    end
    expect_no_stream(40_000.0, "traffic: after the last run");
    stop_stream();
  endtask

  // REGISTER RING
  task automatic test_ring();
    bit [31:0] status;
    bit [31:0] value;
    bit [31:0] first;
    bit [31:0] second;
    bit [31:0] third;
    int word;
    bit [7:0] other_nodes[4];
    bit [7:0] other_commands[4];
    bit [15:0] unlisted[10];

    power_up();
    read_node_status(status);
    if (status !== 32'h1)
      fail($sformatf("ring: node status %h after power-up, expected ready only", status));

    // settings
    ring_write(REG_FRAMES, 32'hFFFF_FFFF);
    expect_register(REG_FRAMES, 32'h0000_FFFF, "ring: FRAMES keeps 16 bits");
    value = $urandom();
    ring_write(REG_FRAMES, value);
    model.frames_setting = value[15:0];
    expect_register(REG_FRAMES, 32'(value[15:0]), "ring: FRAMES");

    // settings packets back to back
    first = $urandom_range(16'hFFFF);
    second = $urandom_range(16'hFFFF);
    third = $urandom_range(16'hFFFF);
    ring_write(REG_FRAMES, first);
    ring_write(REG_FRAMES, second);
    ring_fetch(REG_FRAMES);
    ring_write(REG_FRAMES, third);
    ring_send(CMD_WRITE, REG_FRAMES, $urandom(), 8'h02);
    ring_read(REG_FRAMES, value);
    if (value !== second)
      fail($sformatf("R4: back-to-back FETCH of FRAMES gave %h, expected %h", value, second));
    ring_fetch(REG_ID);
    ring_fetch(REG_FRAMES);
    ring_read(REG_FRAMES, value);
    if (value !== third)
      fail($sformatf("R4: FRAMES %h after back-to-back writes, expected %h", value, third));
    model.frames_setting = third;

    // map load and read-back
    load_map_random();
    for (int w = 0; w < MAP_WORDS; w++) begin
      ring_fetch(REG_MAP + 16'(w));
      ring_send(8'($urandom_range(1, 3)), 16'($urandom()), $urandom(), 8'($urandom_range(2, 255)));
      ring_read(REG_MAP + 16'(w), value);
      if (value !== model.map[w])
        fail($sformatf("R4: MAP word %0d reads %h, expected %h", w, value, model.map[w]));
    end

    // one map word written and fetched in packet order
    word = $urandom_range(1, MAP_WORDS - 1);
    first = $urandom();
    second = $urandom();
    set_map_word(word, first);
    ring_fetch(REG_MAP + 16'(word));
    ring_read(REG_MAP + 16'(word), value);
    if (value !== first)
      fail($sformatf("ring: WRITE then FETCH of MAP word %0d gave %h, expected %h", word, value,
                     first));
    ring_fetch(REG_MAP + 16'(word));
    set_map_word(word, second);
    ring_read(REG_MAP + 16'(word), value);
    if (value !== first)
      fail($sformatf("ring: FETCH then WRITE of MAP word %0d gave %h, expected %h", word, value,
                     first));
    check_map_word(word, "ring: MAP after FETCH then WRITE");

    // other nodes and other commands pass without effect
    other_nodes = '{8'h00, 8'h02, 8'h81, 8'hFF};
    other_commands = '{8'h00, 8'h04, 8'h83, 8'hFF};
    ring_fetch(REG_ID);
    foreach (other_nodes[i]) begin
      ring_send(CMD_WRITE, REG_FRAMES, $urandom(), other_nodes[i]);
      ring_send(CMD_WRITE, REG_MAP, $urandom(), other_nodes[i]);
      ring_send(CMD_WRITE, REG_CONTROL, CONTROL_START, other_nodes[i]);
      ring_send(CMD_FETCH, REG_FRAMES, $urandom(), other_nodes[i]);
      ring_send(CMD_READ, REG_FRAMES, $urandom(), other_nodes[i]);
    end
    foreach (other_commands[i]) begin
      ring_send(other_commands[i], REG_FRAMES, $urandom());
      ring_send(other_commands[i], REG_MAP, $urandom());
      ring_send(other_commands[i], REG_CONTROL, CONTROL_START);
    end
    ring_read(REG_ID, value);
    if (value !== ID_VALUE)
      fail($sformatf("ring: staging %h after other nodes' FETCH, expected ID", value));
    expect_register(REG_FRAMES, 32'(model.frames_setting), "ring: FRAMES after other packets");
    check_map_word(0, "ring: MAP word 0 after other packets");

    // writes to unlisted addresses are ignored
    unlisted = '{16'h0005, 16'h0006, 16'h0101, 16'h0FFF, 16'h1100, 16'h1101, 16'h2000,
                 16'h8001, 16'h9000, 16'hFFFE};
    foreach (unlisted[i])
      ring_write(unlisted[i], $urandom() | 32'h1);
    ring_write(REG_CONTROL, 32'h0);
    expect_register(REG_FRAMES, 32'(model.frames_setting), "ring: FRAMES after unlisted writes");
    check_map_word(0, "ring: MAP word 0 after unlisted writes");
    check_map_word(1, "ring: MAP word 1 after unlisted writes");
    check_map_word(MAP_WORDS - 1, "ring: last MAP word after unlisted writes");
    expect_status(32'hFFFF_FFFF, 32'h0, "ring: STATUS after unlisted writes");

    // a packet cut by a new sop has no effect
    word = $urandom_range(MAP_WORDS - 1);
    ring_send(CMD_WRITE, REG_FRAMES, $urandom(), NODE_ADDRESS, 0, 7);
    ring_send(CMD_WRITE, REG_MAP + 16'(word), $urandom(), NODE_ADDRESS, 0, 4);
    ring_fetch(REG_ID);
    ring_send(CMD_FETCH, REG_FRAMES, $urandom(), NODE_ADDRESS, 0, 6);
    ring_read(REG_ID, value);
    if (value !== ID_VALUE)
      fail($sformatf("ring: a cut FETCH changed the staging register to %h", value));
    expect_register(REG_FRAMES, 32'(model.frames_setting), "ring: FRAMES after a cut WRITE");
    check_map_word(word, "ring: MAP after a cut WRITE");

    // idle cycles between the bytes of a packet
    value = $urandom();
    ring_send(CMD_WRITE, REG_FRAMES, value, NODE_ADDRESS, 40);
    model.frames_setting = value[15:0];
    ring_fetch(REG_FRAMES);
    u_ring.idle(8);
    u_ring.reads.delete();
    ring_send(CMD_READ, REG_FRAMES, $urandom(), NODE_ADDRESS, 40);
    @(posedge ring_clk);
    @(negedge ring_clk);
    #1;
    if (u_ring.reads.size() == 0 || u_ring.reads[$].value !== 32'(value[15:0]))
      fail("ring: packets with idle cycles between bytes were not served");

    // node status writes without bit 1 change nothing
    ring_write(REG_NODE_STATUS, 32'hFFFF_FFFD);
    read_node_status(status);
    if (status !== 32'h1)
      fail($sformatf("ring: node status %h after a write without bit 1", status));
    expect_register(REG_FRAMES, 32'(model.frames_setting), "ring: FRAMES after a node status write");

    // R3: ring reset in each ring cycle of a map write
    for (int cycle = -1; cycle <= 15; cycle++)
      ring_reset_in_map_write(cycle);

    // second review 3 and R11: ring reset in mid-forwarding, then a WRITE on the third edge
    for (int position = 0; position < 8; position++) begin
      value = $urandom();
      fork
        if (position % 2 == 0)
          ring_send(CMD_READ, REG_ID, $urandom());
        else
          ring_send(CMD_WRITE, REG_FRAMES, $urandom(), 8'h05);
        begin
          @(posedge ring_clk);
          repeat (position + 1)
            @(posedge ring_clk);
          #(RING_PERIOD / 2);
          ring_rst_n = 1'b0;
          #(RESET_MIN - RING_PERIOD);
          release_ring_with_write(value);
        end
      join
      expect_register(REG_FRAMES, 32'(value[15:0]),
                      $sformatf("second review 3: WRITE on the third edge after a ring reset at byte %0d",
                                position));
    end
    expect_status(32'hFFFF_FFFF, 32'h0, "ring: STATUS after ring resets without a run");

    // a run with the map that the ring loaded
    configure_stream(FRAME_PERIOD, 0.0, signed_random(50), 2, 1'b1);
    start_stream($realtime + 500.0);
    clean_run(2, "ring: run with the loaded map");
    stop_stream();
  endtask

  // Asserts ring_rst_n half a cycle after the edge that samples the given
  // byte of a map WRITE (cycles past 7 fall in the request to the core).
  task automatic ring_reset_in_map_write(int cycle);
    int word;
    bit [31:0] old_value;
    bit [31:0] new_value;
    bit [31:0] value;
    word = $urandom_range(1, MAP_WORDS - 1);
    old_value = model.map[word];
    new_value = ~old_value ^ 32'($urandom_range(255));
    fork
      ring_send(CMD_WRITE, REG_MAP + 16'(word), new_value);
      begin
        @(posedge ring_clk);
        repeat (cycle + 1)
          @(posedge ring_clk);
        #(RING_PERIOD / 2);
        ring_rst_n = 1'b0;
        #(RESET_MIN);
        ring_rst_n = 1'b1;
      end
    join
    u_ring.idle(3);
    read_register(REG_MAP + 16'(word), value);
    if (cycle < 7) begin
      if (value !== old_value)
        fail($sformatf("R3: ring reset at byte %0d of a MAP write: word %0d reads %h, expected %h",
                       cycle, word, value, old_value));
    end else if (value !== old_value && value !== new_value) begin
      fail($sformatf("R3: ring reset %0d cycles into a MAP write: word %0d reads %h, expected %h or %h",
                     cycle, word, value, old_value, new_value));
    end
    model.map[word] = value;
    check_map_word(0, $sformatf("R3: MAP word 0 after a ring reset at cycle %0d", cycle));
  endtask

  // RESETS OF ONE DOMAIN IN MID-TRAFFIC
  // Holds core_rst_n low while ring requests arrive, which must be dropped
  // and flagged, then releases it with a WRITE of FRAMES whose byte 0 is
  // sampled on the first ring edge after the release.
  task automatic core_reset_with_traffic(output bit [31:0] frames_value);
    bit [31:0] status;
    core_rst_n = 1'b0;
    ring_write(REG_FRAMES, 32'h0000_0ACE);
    ring_fetch(REG_ID);
    read_node_status(status);
    if (status !== 32'h2)
      fail($sformatf("core reset: node status %h, expected not ready and dropped", status));
    clear_core_dropped();
    read_node_status(status);
    if (status !== 32'h0)
      fail($sformatf("core reset: node status %h after clearing core_dropped", status));
    ring_write(REG_CONTROL, CONTROL_START);
    read_node_status(status);
    if (status !== 32'h2)
      fail($sformatf("core reset: node status %h after a START in reset", status));
    clear_core_dropped();

    frames_value = $urandom_range(1, 16'h0FFF);
    fork
      ring_write(REG_FRAMES, frames_value);
      begin
        @(posedge ring_clk);
        #(RING_PERIOD / 2);
        core_rst_n = 1'b1;
      end
    join
    model.frames_setting = frames_value;
    read_node_status(status);
    if (status !== 32'h1)
      fail($sformatf("R11: node status %h after a WRITE on the first edge after a core reset",
                     status));
    expect_register(REG_FRAMES, frames_value, "R11: WRITE on the first edge after a core reset");
    expect_status(32'hFFFF_FFFF, 32'h0, "core reset: STATUS returns to its reset value");
  endtask

  // Asserts a sensor reset and releases it half a ring cycle before the
  // edge that samples the last byte of a START.
  task automatic sensor_reset_then_start(bit side_b, output realtime start_edge);
    if (side_b)
      sb_rst_n = 1'b0;
    else
      sa_rst_n = 1'b0;
    #(RESET_MIN);
    fork
      send_start(start_edge);
      begin
        @(posedge ring_clk);
        repeat (7)
          @(posedge ring_clk);
        #(RING_PERIOD / 2);
        if (side_b)
          sb_rst_n = 1'b1;
        else
          sa_rst_n = 1'b1;
      end
    join
  endtask

  task automatic test_resets();
    run_outcome outcome;
    result_stream stream;
    realtime start_edge;
    realtime moment;
    int first_trigger;
    int cut;
    int expected;
    bit [31:0] value;
    sensor_frame frame;

    power_up();
    load_map_random();
    configure_stream(FRAME_PERIOD, 0.0, signed_random(50), 2, 1'b1);
    start_stream($realtime + 500.0);

    // second review 1: core reset while a frame reads the map. A real setup
    // or hold fault on the map cannot show in simulation, so this checks only
    // that the reset leaves the map's contents alone.
    set_frames(5);
    start_run_timed(start_edge, first_trigger);
    wait_frame_done(1'b0, first_trigger + 1, frame);
    wait_frame_done(1'b1, first_trigger + 1, frame);
    wait_ns(1500.0);
    core_reset_with_traffic(value);
    expect_no_stream(10_000.0, "core reset in mid-run");
    clean_run(3, "second review 1: same map after a core reset in mid-run");

    // second review 6: a core reset in the drain cuts the stream and sends nothing more
    u_result.ready_percent = 30;
    set_frames(1);
    start_run_timed(start_edge, first_trigger);
    wait_drain_started();
    wait_ns(3000.0);
    cut = u_result.cut_streams;
    pulse_reset(0, RESET_MIN);
    wait_core_ready();
    if (u_result.cut_streams != cut + 1)
      fail("second review 6: a core reset in the drain did not cut the stream");
    u_result.ready_percent = 100;
    expect_status(32'hFFFF_FFFF, 32'h0, "second review 6: core reset in the drain");
    expect_no_stream(20_000.0, "second review 6: core reset in the drain");
    model.frames_setting = 0;

    // second review 4: a START taken just before a core reset starts no run after it
    for (int cycle = 1; cycle <= 7; cycle += 3) begin
      send_start(start_edge);
      #(start_edge + cycle * RING_PERIOD + 5.0 - $realtime);
      pulse_reset(0, RESET_MIN);
      wait_core_ready();
      expect_status(32'hFFFF_FFFF, 32'h0,
                    $sformatf("second review 4: START %0d ring cycles before a core reset", cycle));
    end
    expect_no_stream(35_000.0, "second review 4: START before a core reset");

    // sensor resets in mid-run: A inside a frame, B in a gap
    for (int side = 0; side < 2; side++) begin
      set_frames(6);
      start_run_timed(start_edge, first_trigger);
      if (side == 0) begin
        wait_frame_risen(1'b0, first_trigger + 2, frame);
        wait_ns(1200.0);
      end else begin
        wait_frame_done(1'b0, first_trigger + 2, frame);
        wait_frame_done(1'b1, first_trigger + 2, frame);
        wait_ns(300.0);
      end
      moment = $realtime;
      pulse_reset(side + 1, RESET_MIN + $urandom_range(100));
      wait_stream(200_000.0, stream);
      check_run(stream, start_edge, 1 << (side ? CAUSE_RESET_B : CAUSE_RESET_A), 0, 6,
                $sformatf("R2: sensor %s reset in mid-run", side ? "B" : "A"), outcome);
      expected = frames_ended_before(outcome, moment);
      if (outcome.frames_done != expected)
        fail($sformatf("R2: %0d frames completed before a sensor reset, expected %0d",
                       outcome.frames_done, expected));
      expect_status(32'hFFFF_FFFF, status_of(side ? CAUSE_RESET_B : CAUSE_RESET_A),
                    "R2: STATUS after a sensor reset in mid-run");
      expect_register(REG_FRAMES_DONE, 32'(outcome.frames_done), "R2: FRAMES_DONE");

      // R11: START on the first ring edge after the release, between runs
      set_frames(2);
      sensor_reset_then_start(side == 1, start_edge);
      wait_stream(200_000.0, stream);
      check_run(stream, start_edge, 1 << CAUSE_DONE, 2, 2,
                $sformatf("R11: START right after a sensor %s reset", side ? "B" : "A"), outcome);

      // in the drain the side is disarmed, so the reset does nothing
      set_frames(1);
      start_run_timed(start_edge, first_trigger);
      wait_drain_started();
      pulse_reset(side + 1, RESET_MIN);
      wait_stream(200_000.0, stream);
      check_run(stream, start_edge, 1 << CAUSE_DONE, 1, 1,
                $sformatf("sensor %s reset in the drain", side ? "B" : "A"), outcome);
    end

    // ring reset in mid-run, released with a FETCH on the third edge
    set_frames(6);
    start_run_timed(start_edge, first_trigger);
    wait_frame_done(1'b0, first_trigger + 1, frame);
    wait_frame_done(1'b1, first_trigger + 1, frame);
    wait_ns(2000.0);
    moment = $realtime;
    ring_rst_n = 1'b0;
    #(RESET_MIN);
    @(posedge ring_clk);
    #(RING_PERIOD / 2);
    ring_rst_n = 1'b1;
    @(posedge ring_clk);
    ring_fetch(REG_ID);
    ring_read(REG_ID, value);
    if (value !== ID_VALUE)
      fail($sformatf("R11: FETCH on the third edge after a ring reset gave %h", value));
    wait_stream(200_000.0, stream);
    check_run(stream, start_edge, 1 << CAUSE_RESET_RING, 0, 6, "R2: ring reset in mid-run",
              outcome);
    expected = frames_ended_before(outcome, moment);
    if (outcome.frames_done != expected)
      fail($sformatf("R2: %0d frames completed before a ring reset, expected %0d",
                     outcome.frames_done, expected));
    expect_status(32'hFFFF_FFFF, status_of(CAUSE_RESET_RING), "R2: STATUS after a ring reset");

    // ring reset in the drain does nothing
    set_frames(1);
    start_run_timed(start_edge, first_trigger);
    wait_drain_started();
    pulse_reset(3, RESET_MIN);
    u_ring.idle(3);
    wait_stream(200_000.0, stream);
    check_run(stream, start_edge, 1 << CAUSE_DONE, 1, 1, "ring reset in the drain", outcome);

    // ring reset between runs keeps settings and STATUS
    pulse_reset(3, RESET_MIN);
    u_ring.idle(3);
    expect_status(32'hFFFF_FFFF, status_of(CAUSE_DONE), "ring reset between runs");
    expect_register(REG_FRAMES, 32'(model.frames_setting), "ring reset between runs");

    // R2: core reset between runs, then a clean run
    pulse_reset(0, RESET_MIN);
    wait_core_ready();
    expect_status(32'hFFFF_FFFF, 32'h0, "core reset between runs");
    expect_register(REG_FRAMES, 32'h0, "core reset between runs");
    clean_run(4, "R2: clean run after a core reset between runs");
    stop_stream();
  endtask

  // RESETS AT MINIMUM LENGTH
  // Asserts a reset at a step of half a ring cycle around the edge that
  // samples byte 7 of a WRITE, which covers the request to the core and its
  // acknowledge.
  task automatic reset_over_request(int which, int step, bit [15:0] address,
                                    bit [31:0] value);
    fork
      ring_write(address, value);
      begin
        @(posedge ring_clk);
        repeat (6)
          @(posedge ring_clk);
        #((step + 4) * RING_PERIOD / 2 + 3.0);
        pulse_reset(which, RESET_MIN);
      end
    join
    if (which == 3)
      u_ring.idle(3);
    else
      wait_core_ready();
  endtask

  // Checks a stream that a run may have sent after resets from a random state.
  task automatic check_leftover_streams(realtime start_edge, int cause_mask, string what);
    result_stream stream;
    run_outcome outcome;
    while (u_result.streams.size() != 0) begin
      stream = u_result.streams.pop_front();
      check_run(stream, start_edge, cause_mask, 0, model.run_length(), what, outcome);
    end
  endtask

  task automatic test_sweep();
    run_outcome outcome;
    result_stream stream;
    realtime start_edge;
    realtime moment;
    realtime gap;
    int first_trigger;
    int word;
    int which;
    int cause_mask;
    bit [31:0] value;
    bit [31:0] old_value;
    bit [31:0] status;
    sensor_frame frame;

    power_up();
    load_map_random();

    // core reset over a ring request: FRAMES returns to 0 and the write is never replayed
    for (int step = -2; step < 16; step++) begin
      value = $urandom_range(1, 16'hFFFF);
      reset_over_request(0, step, REG_FRAMES, value);
      read_node_status(status);
      if (status[NODE_CORE_READY] !== 1'b1)
        fail("sweep: core not ready after a core reset");
      clear_core_dropped();
      expect_register(REG_FRAMES, 32'h0,
                      $sformatf("sweep: core reset at step %0d of a FRAMES write", step));
      value = $urandom_range(1, 16'hFFFF);
      ring_write(REG_FRAMES, value);
      expect_register(REG_FRAMES, value, "sweep: FRAMES write after a core reset");
    end

    // core reset over a map write: the word is old or new, and no other word changes
    for (int step = -2; step < 16; step += 2) begin
      word = $urandom_range(1, MAP_WORDS - 1);
      old_value = model.map[word];
      value = ~old_value;
      reset_over_request(0, step, REG_MAP + 16'(word), value);
      clear_core_dropped();
      read_register(REG_MAP + 16'(word), model.map[word]);
      if (model.map[word] !== old_value && model.map[word] !== value)
        fail($sformatf("sweep: core reset at step %0d of a MAP write left %h", step,
                       model.map[word]));
      check_map_word(0, "sweep: MAP word 0 after a core reset in a MAP write");
    end

    // ring reset over a ring request: old or new, and the next write works
    for (int step = -2; step < 16; step++) begin
      old_value = model.frames_setting;
      value = $urandom_range(1, 16'hFFFF);
      reset_over_request(3, step, REG_FRAMES, value);
      read_register(REG_FRAMES, status);
      if (status !== old_value && status !== value)
        fail($sformatf("sweep: ring reset at step %0d of a FRAMES write left %h", step, status));
      value = $urandom_range(1, 16'hFFFF);
      ring_write(REG_FRAMES, value);
      model.frames_setting = value;
      expect_register(REG_FRAMES, value, "sweep: FRAMES write after a ring reset");
    end

    // second review 4: START over a core reset starts no run after it
    for (int step = -2; step < 16; step++) begin
      reset_over_request(0, step, REG_CONTROL, CONTROL_START);
      clear_core_dropped();
      expect_status(32'hFFFF_FFFF, 32'h0,
                    $sformatf("second review 4: START at step %0d of a core reset", step));
    end
    expect_no_stream(30_000.0, "second review 4: START over a core reset");

    // sensor A reset over the end of the run's first frame, A ending last
    configure_stream(FRAME_PERIOD, 0.0, -80.0, 0, 1'b0);
    start_stream($realtime + 500.0);
    for (int step = -3; step <= 4; step++) begin
      set_frames(4);
      start_run_timed(start_edge, first_trigger);
      moment = predicted_fall(1'b0, first_trigger) + step * 10.0 + 2.5;
      #(moment - $realtime);
      pulse_reset(1, RESET_MIN);
      wait_stream(200_000.0, stream);
      check_run(stream, start_edge, 1 << CAUSE_RESET_A, 0, (step < -1) ? 0 : 1,
                $sformatf("sweep: sensor A reset %0d ns from a frame end", step * 10), outcome);
      frame = u_sensor_a.history[frame_of_trigger(1'b0, first_trigger)];
      if (frame.fall - predicted_fall(1'b0, first_trigger) > 0.01
          || predicted_fall(1'b0, first_trigger) - frame.fall > 0.01)
        fail($sformatf("sweep: frame end at %0.3f ns, predicted %0.3f ns", frame.fall,
                       predicted_fall(1'b0, first_trigger)));
    end

    // core reset over a frame end: no stream, and the next run is clean
    for (int step = -2; step <= 4; step += 2) begin
      set_frames(2);
      start_run_timed(start_edge, first_trigger);
      moment = predicted_fall(1'b1, first_trigger) + step * 10.0 + 2.5;
      #(moment - $realtime);
      pulse_reset(0, RESET_MIN);
      wait_core_ready();
      expect_status(32'hFFFF_FFFF, 32'h0,
                    $sformatf("sweep: core reset %0d ns from a frame end", step * 10));
    end
    model.frames_setting = 0;
    expect_no_stream(5_000.0, "sweep: core reset over a frame end");

    // sensor B reset over the arming point
    for (int step = -3; step <= 3; step++) begin
      set_frames(2);
      start_run_timed(start_edge, first_trigger);
      gap = max_time(predicted_fall(1'b0, first_trigger - 1), predicted_fall(1'b1, first_trigger - 1));
      #(gap + step * 30.0 + 1.5 - $realtime);
      pulse_reset(2, RESET_MIN);
      wait_stream(200_000.0, stream);
      check_run(stream, start_edge,
                (1 << CAUSE_DONE) | (1 << CAUSE_RESET_B) | (1 << CAUSE_PAIRING), 0, 2,
                $sformatf("sweep: sensor B reset %0d ns from the arming point", step * 30), outcome);
    end

    // alone and together, from a random state
    for (int trial = 0; trial < 8; trial++) begin
      which = (trial < 4) ? (1 << trial) : $urandom_range(1, 15);
      set_frames($urandom_range(1, 3));
      send_start(start_edge);
      wait_ns($urandom_range(30_000));
      fork
        if (which[0]) begin
          #($urandom_range(60));
          pulse_reset(0, RESET_MIN);
        end
        if (which[1]) begin
          #($urandom_range(60));
          pulse_reset(1, RESET_MIN);
        end
        if (which[2]) begin
          #($urandom_range(60));
          pulse_reset(2, RESET_MIN);
        end
        if (which[3]) begin
          #($urandom_range(60));
          pulse_reset(3, RESET_MIN);
        end
      join
      u_ring.idle(3);
      wait_core_ready();
      clear_core_dropped();
      cause_mask = 1 << CAUSE_DONE;
      if (which[1])
        cause_mask |= 1 << CAUSE_RESET_A;
      if (which[2])
        cause_mask |= 1 << CAUSE_RESET_B;
      if (which[3])
        cause_mask |= 1 << CAUSE_RESET_RING;
      read_status(status);
      if (which[0]) begin
        if (status !== 32'h0)
          fail($sformatf("sweep: STATUS %h after resets %04b, expected 0", status, which[3:0]));
        model.frames_setting = 0;
      end else if (status[STATUS_BUSY]) begin
        wait_stream(200_000.0, stream);
        u_result.streams.push_front(stream);
      end
      check_leftover_streams(start_edge, cause_mask,
                             $sformatf("sweep: resets %04b from a random state", which[3:0]));
      clean_run(1, $sformatf("sweep: clean run after resets %04b", which[3:0]));
    end
    stop_stream();
  endtask

  // ABORT AND CLEAR_FLAGS AGAINST A FRAME ERROR
  // Both bits of one CONTROL write act in the same core cycle. A run that
  // still ends with the frame error saw the error first, so the same write
  // must have cleared its flag.
  function automatic realtime next_ring_edge(realtime moment);
    realtime last;
    last = u_ring.last_edge_time;
    return last + $ceil((moment - last) / RING_PERIOD - 0.001) * RING_PERIOD;
  endfunction

  // One run whose first frame is short on one side, with the write's last
  // byte sampled delta ns after that frame's end. The frame is moved by up
  // to one ring cycle so that the write can land there. STATUS is read once
  // the drain has started, and a core reset then cuts the drain short.
  task automatic abort_clear_trial(bit side_b, realtime delta, output bit late);
    realtime start_edge;
    realtime fall;
    realtime write_edge;
    realtime period;
    int first_trigger;
    int frame_cause;
    int cause;
    bit [31:0] flag;
    bit [31:0] status;
    string what;

    frame_cause = side_b ? CAUSE_FRAME_B : CAUSE_FRAME_A;
    flag = 1 << (side_b ? STATUS_FRAME_ERROR_B : STATUS_FRAME_ERROR_A);
    period = side_b ? sb_period : sa_period;
    offset_a = 0.0;
    offset_b = 0.0;
    set_frames(1);
    start_run_timed(start_edge, first_trigger);

    if (side_b)
      beats_b[first_trigger] = BEATS - 1;
    else
      beats_a[first_trigger] = BEATS - 1;
    fall = predicted_rise(side_b, first_trigger) + (BEATS - 1) * period;
    write_edge = next_ring_edge(fall + delta);
    if (side_b)
      offset_b = write_edge - delta - fall;
    else
      offset_a = write_edge - delta - fall;
    fall = predicted_rise(side_b, first_trigger) + (BEATS - 1) * period;

    #(write_edge - 8 * RING_PERIOD - 1.0 - $realtime);
    ring_write(REG_CONTROL, CONTROL_ABORT | CONTROL_CLEAR_FLAGS);
    if (u_ring.last_byte7_time - write_edge > 0.01 || write_edge - u_ring.last_byte7_time > 0.01)
      fail($sformatf("bench: ABORT sampled at %0.3f ns, planned %0.3f ns", u_ring.last_byte7_time,
                     write_edge));

    wait_drain_started();
    read_status(status);
    cause = status[7:4];
    late = cause == frame_cause;
    what = $sformatf("ABORT and CLEAR_FLAGS %0.1f ns after a short frame on %s", write_edge - fall,
                     side_b ? "B" : "A");
    note($sformatf("%s: cause %s, STATUS %h", what, cause_name(cause), status));
    if (cause != CAUSE_ABORT && !late)
      fail($sformatf("%s: cause %s", what, cause_name(cause)));
    if (late && (status & flag) != 0)
      fail($sformatf("%s: the run ended with %s, yet its flag is still set", what,
                     cause_name(frame_cause)));
    if ((status & STATUS_FLAGS & ~flag) != 0)
      fail($sformatf("%s: other flags are set", what));

    pulse_reset(0, RESET_MIN);
    wait_core_ready();
    model.frames_setting = 0;
  endtask

  // Halves the write's offset from the frame end until the cause turns from
  // ABORT to the frame error, then tries offsets around that point, where
  // the phase of the three clocks decides.
  task automatic abort_clear_sweep(bit side_b);
    realtime early;
    realtime late_delta;
    realtime delta;
    bit late;
    early = -400.0;
    late_delta = 300.0;
    while (late_delta - early > 10.0) begin
      delta = (early + late_delta) / 2.0;
      abort_clear_trial(side_b, delta, late);
      if (late)
        late_delta = delta;
      else
        early = delta;
    end
    if (early == -400.0 || late_delta == 300.0)
      fail($sformatf("ABORT against a frame error on %s: no turn between %0.0f and %0.0f ns",
                     side_b ? "B" : "A", -400.0, 300.0));
    for (int i = 0; i < 6; i++)
      abort_clear_trial(side_b, early - 5.0 + 4.0 * i, late);
  endtask

  // FRAME ERRORS, PAIRING AND OVERRUN
  task automatic test_errors();
    run_outcome outcome;
    result_stream stream;
    realtime start_edge;
    int first_trigger;
    int trigger;
    sensor_frame frame;

    power_up();
    load_map_random();
    configure_stream(FRAME_PERIOD, 0.0, 100.0, 0, 1'b0);
    start_stream($realtime + 500.0);

    // bad frames outside a run set no flag
    trigger = trigger_count;
    beats_a[trigger + 1] = BEATS - 1;
    beats_b[trigger + 2] = BEATS + 1;
    wait_frame_done(1'b1, trigger + 2, frame);
    expect_status(32'hFFFF_FFFF, 32'h0, "bad frames outside a run");

    // A's frame 2 is short, and A ends first
    set_frames(6);
    start_run_timed(start_edge, first_trigger);
    beats_a[first_trigger + 2] = BEATS - 1;
    wait_stream(200_000.0, stream);
    check_run(stream, start_edge, 1 << CAUSE_FRAME_A, 2, 2, "short frame on A", outcome);
    expect_status(32'hFFFF_FFFF, status_of(CAUSE_FRAME_A, 1 << STATUS_FRAME_ERROR_A),
                  "short frame on A");

    // B's frame 1 is long, and B leads
    offset_b = -200.0;
    set_frames(6);
    start_run_timed(start_edge, first_trigger);
    beats_b[first_trigger + 1] = BEATS + 1;
    wait_stream(200_000.0, stream);
    check_run(stream, start_edge, 1 << CAUSE_FRAME_B, 1, 1, "long frame on B", outcome);
    expect_status(32'hFFFF_FFFF,
                  status_of(CAUSE_FRAME_B, (1 << STATUS_FRAME_ERROR_A) | (1 << STATUS_FRAME_ERROR_B)),
                  "long frame on B");
    ring_write(REG_CONTROL, CONTROL_CLEAR_FLAGS);
    expect_status(32'hFFFF_FFFF, status_of(CAUSE_FRAME_B), "CLEAR_FLAGS");

    // R1: a frame-skewed sensor, B missing frame 2, ends with PAIRING
    offset_b = 50.0;
    set_frames(6);
    start_run_timed(start_edge, first_trigger);
    skip_b[first_trigger + 2] = 1'b1;
    wait_stream(200_000.0, stream);
    check_run(stream, start_edge, 1 << CAUSE_PAIRING, 2, 2, "R1: B misses a frame", outcome);
    expect_status(32'hFFFF_FFFF, status_of(CAUSE_PAIRING), "R1: B misses a frame");

    // R12: A leads by 10 cycles less than the tolerated lead. fval rises 40
    // cycles before the first beat, so that the two frames still overlap.
    stop_stream();
    wait_sensors_idle();
    fval_lead = 40;
    configure_stream(6000.0, 0.0, (PAIRING_CYCLES - 10) * core_period, 0, 1'b0);
    start_stream($realtime + 500.0);
    set_frames(3);
    send_start(start_edge);
    wait_stream(200_000.0, stream);
    check_run(stream, start_edge, 1 << CAUSE_DONE, 3, 3, "R12: A leads by 290 cycles", outcome);

    // R12: B leads by 10 cycles more than the tolerated lead
    stop_stream();
    wait_sensors_idle();
    configure_stream(6000.0, (PAIRING_CYCLES + 10) * core_period, 0.0, 0, 1'b0);
    start_stream($realtime + 500.0);
    send_start(start_edge);
    wait_stream(200_000.0, stream);
    check_run(stream, start_edge, 1 << CAUSE_PAIRING, 0, 0, "R12: B leads by 310 cycles", outcome);
    expect_status(32'hFFFF_FFFF, status_of(CAUSE_PAIRING), "R12: B leads by 310 cycles");
    fval_lead = 0;

    // both sensors faster than the block: the side that starts first overruns
    for (int side = 0; side < 2; side++) begin
      stop_stream();
      wait_sensors_idle();
      configure_stream(2900.0, side ? 40.0 : 0.0, side ? 0.0 : 40.0, 0, 1'b0);
      start_stream($realtime + 500.0);
      set_frames(40);
      send_start(start_edge);
      wait_stream(300_000.0, stream);
      check_run(stream, start_edge, 1 << (side ? CAUSE_OVERRUN_B : CAUSE_OVERRUN_A), 1, 39,
                $sformatf("overrun on %s", side ? "B" : "A"), outcome);
      expect_status(32'h0000_19F7 | (side ? 32'h400 : 32'h200),
                    status_of(side ? CAUSE_OVERRUN_B : CAUSE_OVERRUN_A,
                              side ? (1 << STATUS_OVERRUN_B) : (1 << STATUS_OVERRUN_A)),
                    $sformatf("overrun on %s", side ? "B" : "A"));
      ring_write(REG_CONTROL, CONTROL_CLEAR_FLAGS);
    end
    stop_stream();
    wait_sensors_idle();
    expect_status(32'hFFFF_FFFF, status_of(CAUSE_OVERRUN_B), "CLEAR_FLAGS after overruns");

    // ABORT and CLEAR_FLAGS in one write around a frame error, on each side
    configure_stream(FRAME_PERIOD, 0.0, 0.0, 0, 1'b0);
    start_stream($realtime + 500.0);
    for (int side = 0; side < 2; side++)
      abort_clear_sweep(side == 1);
    stop_stream();
  endtask

  // ABORT
  task automatic send_control_at(realtime moment, bit [31:0] value, output realtime sampled_at);
    if (moment - 8 * RING_PERIOD > $realtime)
      #(moment - 8 * RING_PERIOD - $realtime);
    ring_write(REG_CONTROL, value);
    sampled_at = u_ring.last_byte7_time;
  endtask

  task automatic test_abort();
    run_outcome outcome;
    result_stream stream;
    realtime start_edge;
    realtime moment;
    realtime frame_end;
    realtime deltas[4];
    int first_trigger;
    int expected;
    sensor_frame frame;

    power_up();
    load_map_random();
    configure_stream(FRAME_PERIOD, 0.0, signed_random(50), 2, 1'b1);
    start_stream($realtime + 500.0);

    // R5: the sensors stop after 28 frames of full counts in a 65,536-frame run. The
    // 14 level-1 bins take every level-1 accumulator past bit 27.
    saturated_percent = 100;
    set_frames(MAX_FRAMES);
    start_run_timed(start_edge, first_trigger);
    triggers_left = first_trigger + FULL_FRAMES - trigger_count;
    wait_sensors_idle();
    saturated_percent = 5;
    wait_ns(10_000.0);
    expect_status(32'h7, 32'h7, "R5: waiting for frames that never come");
    expect_register(REG_FRAMES_DONE, FULL_FRAMES, "R5: FRAMES_DONE before ABORT");
    ring_write(REG_CONTROL, CONTROL_ABORT);
    wait_stream(100_000.0, stream);
    check_run(stream, start_edge, 1 << CAUSE_ABORT, FULL_FRAMES, FULL_FRAMES,
              "R5: ABORT after 28 frames of full counts", outcome);
    expect_status(32'hFFFF_FFFF, status_of(CAUSE_ABORT), "R5: after ABORT");
    expect_register(REG_FRAMES_DONE, FULL_FRAMES, "R5: FRAMES_DONE after ABORT");

    // ABORT in the clear
    start_stream($realtime + 500.0);
    set_frames(3);
    send_start(start_edge);
    wait_ns(800.0);
    ring_write(REG_CONTROL, CONTROL_ABORT);
    wait_stream(100_000.0, stream);
    check_run(stream, start_edge, 1 << CAUSE_ABORT, 0, 0, "ABORT in the clear", outcome);

    // ABORT while no frame comes to arm on
    stop_stream();
    wait_sensors_idle();
    send_start(start_edge);
    wait_ns(8000.0);
    expect_status(32'h7, 32'h1, "waiting to arm");
    ring_write(REG_CONTROL, CONTROL_ABORT);
    wait_stream(100_000.0, stream);
    check_run(stream, start_edge, 1 << CAUSE_ABORT, 0, 0, "ABORT before arming", outcome);

    // second review 6: ABORT finishes the frame being issued
    start_stream($realtime + 500.0);
    set_frames(8);
    start_run_timed(start_edge, first_trigger);
    wait_frame_done(1'b0, first_trigger + 2, frame);
    wait_frame_done(1'b1, first_trigger + 2, frame);
    wait_ns(1000.0);
    ring_write(REG_CONTROL, CONTROL_ABORT);
    moment = u_ring.last_byte7_time;
    wait_stream(100_000.0, stream);
    check_run(stream, start_edge, 1 << CAUSE_ABORT, 3, 3, "second review 6: ABORT in mid-issue",
              outcome);
    expected = frames_ended_before(outcome, moment);
    if (expected != 3)
      fail($sformatf("second review 6: bench expected %0d frames ended", expected));

    // START and ABORT in one write: START is ignored
    ring_write(REG_CONTROL, CONTROL_START | CONTROL_ABORT);
    expect_status(32'hFFFF_FFFF, status_of(CAUSE_ABORT), "START and ABORT while idle");
    expect_no_stream(8_000.0, "START and ABORT while idle");
    set_frames(4);
    start_run_timed(start_edge, first_trigger);
    wait_frame_done(1'b0, first_trigger, frame);
    wait_frame_done(1'b1, first_trigger, frame);
    wait_ns(1000.0);
    ring_write(REG_CONTROL, CONTROL_START | CONTROL_ABORT);
    moment = u_ring.last_byte7_time;
    wait_stream(100_000.0, stream);
    check_run(stream, start_edge, 1 << CAUSE_ABORT, 1, 1, "START and ABORT in a run", outcome);

    // ABORT while idle does nothing
    clean_run(1, "run before an idle ABORT");
    ring_write(REG_CONTROL, CONTROL_ABORT);
    expect_status(32'hFFFF_FFFF, status_of(CAUSE_DONE), "ABORT while idle");
    expect_no_stream(3_000.0, "ABORT while idle");

    // ABORT in the drain does nothing
    u_result.ready_percent = 50;
    set_frames(2);
    start_run_timed(start_edge, first_trigger);
    wait_drain_started();
    wait_ns(2000.0);
    ring_write(REG_CONTROL, CONTROL_ABORT);
    wait_stream(100_000.0, stream);
    check_run(stream, start_edge, 1 << CAUSE_DONE, 2, 2, "ABORT in the drain", outcome);
    u_result.ready_percent = 100;
    expect_status(32'hFFFF_FFFF, status_of(CAUSE_DONE), "ABORT in the drain");

    // ABORT against the end of a run, timed from the last frame's later end
    stop_stream();
    wait_sensors_idle();
    configure_stream(FRAME_PERIOD, 0.0, 30.0, 0, 1'b0);
    start_stream($realtime + 500.0);
    deltas = '{-300.0, 100.0, 1500.0, 6500.0};
    foreach (deltas[i]) begin
      set_frames(2);
      start_run_timed(start_edge, first_trigger);
      frame_end = max_time(predicted_fall(1'b0, first_trigger + 1),
                           predicted_fall(1'b1, first_trigger + 1));
      send_control_at(frame_end + deltas[i], CONTROL_ABORT, moment);
      wait_stream(100_000.0, stream);
      case (i)
        0: check_run(stream, start_edge, 1 << CAUSE_ABORT, 1, 1, "ABORT before the last frame end",
                     outcome);
        1: check_run(stream, start_edge, (1 << CAUSE_ABORT) | (1 << CAUSE_DONE), 1, 2,
                     "ABORT at the last frame end", outcome);
        2: check_run(stream, start_edge, 1 << CAUSE_ABORT, 2, 2,
                     "ABORT while the last frame is issued", outcome);
        default: check_run(stream, start_edge, 1 << CAUSE_DONE, 2, 2,
                           "ABORT after the last frame", outcome);
      endcase
    end
    stop_stream();
  endtask

  // ARMING
  // R1: START timed so that the clear ends across the start of a frame gap,
  // with sensor B offset by 0 and +-50 ns, and second review 2: the clear
  // ends just before both fval rise, where no arming may happen.
  task automatic test_arming();
    realtime offsets[3];
    realtime deltas[5];
    realtime gap;
    realtime rise;
    realtime target;
    realtime start_edge;
    int trigger;
    int first_a;
    int first_b;
    run_outcome outcome;
    result_stream stream;
    string what;

    power_up();
    load_map_random();
    set_frames(1);
    offsets = '{0.0, 50.0, -50.0};
    deltas = '{-400.0, -250.0, -150.0, -50.0, 100.0};
    foreach (offsets[o]) begin
      stop_stream();
      wait_sensors_idle();
      configure_stream(FRAME_PERIOD, 0.0, offsets[o], 0, 1'b0);
      start_stream($realtime + 500.0);
      foreach (deltas[d]) begin
        trigger = trigger_count + 1;
        forever begin
          gap = max_time(predicted_fall(1'b0, trigger), predicted_fall(1'b1, trigger));
          target = gap + deltas[d] + $urandom_range(10) - CLEAR_CYCLES * core_period;
          if (target - 9 * RING_PERIOD > $realtime)
            break;
          trigger++;
        end
        send_start_at(target, start_edge);
        wait_stream(100_000.0, stream);
        what = $sformatf("R1: B offset %0.0f ns, clear from %0.0f ns after the gap start",
                         offsets[o], deltas[d]);
        check_run(stream, start_edge, 1 << CAUSE_DONE, 1, 1, what, outcome);
        if (outcome.matched) begin
          first_a = u_sensor_a.history[outcome.first_a].trigger;
          first_b = u_sensor_b.history[outcome.first_b].trigger;
          if (first_a != first_b)
            fail($sformatf("%s: A starts on trigger %0d and B on %0d", what, first_a, first_b));
          if (d == 0 && first_a != trigger + 1)
            fail($sformatf("%s: armed for trigger %0d, expected %0d", what, first_a, trigger + 1));
          if (d == 4 && first_a != trigger + 2)
            fail($sformatf("%s: armed for trigger %0d, expected %0d", what, first_a, trigger + 2));
        end
      end
    end

    // second review 2: the clear ends just before both fval rise
    for (int margin = 60; margin <= 300; margin += 240) begin
      trigger = trigger_count + 1;
      forever begin
        rise = predicted_rise(1'b0, trigger + 1);
        if (predicted_rise(1'b1, trigger + 1) < rise)
          rise = predicted_rise(1'b1, trigger + 1);
        target = rise - margin - REQUEST_CYCLES * RING_PERIOD - CLEAR_CYCLES * core_period;
        if (target - 9 * RING_PERIOD > $realtime)
          break;
        trigger++;
      end
      send_start_at(target, start_edge);
      wait_stream(100_000.0, stream);
      what = $sformatf("second review 2: clear ends %0d ns before fval rises", margin);
      check_run(stream, start_edge, 1 << CAUSE_DONE, 1, 1, what, outcome);
      if (outcome.matched) begin
        first_a = u_sensor_a.history[outcome.first_a].trigger;
        if (first_a != trigger + 2)
          fail($sformatf("%s: armed for trigger %0d, expected %0d", what, first_a, trigger + 2));
      end
    end
    stop_stream();
  endtask


  // MAIN
  initial begin
    realtime watchdog;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period));
    void'($urandom(seed));

    core_rst_n = 1'bx;
    sa_rst_n = 1'bx;
    sb_rst_n = 1'bx;
    ring_rst_n = 1'bx;

    // Sensor clocks stay near 100 MHz, with their own offset and phase.
    sa_period = (10000 + 2 * signed_random(4)) / 1000.0;
    sb_period = (10000 + 2 * signed_random(4)) / 1000.0;
    if (sb_period == sa_period)
      sb_period = (sa_period > 10.0) ? sa_period - 0.004 : sa_period + 0.004;
    sa_phase = $urandom_range(9999) / 1000.0;
    sb_phase = $urandom_range(9999) / 1000.0;
    u_sensor_a.drive_delay = (1000 + $urandom_range(4000)) / 1000.0;
    u_sensor_b.drive_delay = (1000 + $urandom_range(4000)) / 1000.0;
    u_ring.drive_delay = (1000 + $urandom_range(14000)) / 1000.0;
    note($sformatf("test %s seed %0d: core %0.3f ns, sa %0.3f ns, sb %0.3f ns", test_name, seed,
                   core_period, sa_period, sb_period));

    fork
      forever #(core_period / 2.0) core_clk = ~core_clk;
      begin
        #(sa_phase);
        forever #(sa_period / 2.0) sa_clk = ~sa_clk;
      end
      begin
        #(sb_phase);
        forever #(sb_period / 2.0) sb_clk = ~sb_clk;
      end
      begin
        #($urandom_range(39999) / 1000.0);
        forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
      end
    join_none

    #1;
    watchdog = 10_000_000.0;
    fork
      begin
        #(watchdog);
        fail($sformatf("watchdog: %s still running after %0.1f us", test_name, watchdog / 1000.0));
        finish_test();
      end
    join_none

    case (test_name)
      "workload": test_workload();
      "traffic": test_traffic();
      "ring": test_ring();
      "resets": test_resets();
      "sweep": test_sweep();
      "errors": test_errors();
      "abort": test_abort();
      "arming": test_arming();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_test();
  end

endmodule
