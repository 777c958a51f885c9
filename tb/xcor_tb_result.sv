`timescale 1ns / 1ps

module xcor_tb_result (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        valid,
  input  logic [31:0] data,
  input  logic        last,
  output logic        ready
);

  import xcor_model_pkg::*;
  import xcor_tb_pkg::*;

  int errors = 0;
  int ready_percent = 100;              // chance of ready in a cycle
  int stall_cycles = 0;                 // hold ready low this long, then random again
  realtime drive_delay = 1.0;
  result_stream streams[$];
  result_stream current = null;
  int words_seen = 0;                   // every transfer since time 0
  int cut_streams = 0;                  // streams cut by a core reset
  bit checking = 1'b0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20)
      $error("result port: %s", message);
  endfunction

  // READY
  initial begin
    ready = 1'b0;
    forever begin
      @(posedge clk);
      #(drive_delay);
      if (stall_cycles > 0) begin
        stall_cycles--;
        ready = 1'b0;
      end else begin
        ready = ($urandom_range(99) < ready_percent);
      end
    end
  end

  // MONITOR
  // Outputs are sampled at the falling edge, where the values launched at
  // the last rising edge have settled, and a transfer is taken at the next
  // rising edge if the core domain is still out of reset then.
  bit held = 1'b0;                      // a word waits for ready
  logic [31:0] held_data;
  logic held_last;
  bit take = 1'b0;
  logic [31:0] take_data;
  logic take_last;

  // A reset that is asserted at the sampling edge itself is checked from
  // the next sample on.
  bit reset_before = 1'b0;

  always @(negedge clk) begin
    take = 1'b0;
    if (rst_n !== 1'b1) begin
      checking = 1'b1;
      if (reset_before && valid !== 1'b0)
        fail($sformatf("res_valid is %b during core reset", valid));
      reset_before = 1'b1;
      held = 1'b0;
      if (current != null) begin
        cut_streams++;
        current = null;
      end
    end else if (checking) begin
      reset_before = 1'b0;
      if (valid !== 1'b0 && valid !== 1'b1) begin
        fail("res_valid is unknown");
      end else if (held && valid !== 1'b1) begin
        fail("res_valid fell before its word was taken");
      end else if (valid === 1'b1) begin
        if ($isunknown(data) || $isunknown(last))
          fail("res_data or res_last is unknown while res_valid is high");
        if (held && (data !== held_data || last !== held_last))
          fail($sformatf("res_data or res_last changed while held: %h/%b then %h/%b",
                         held_data, held_last, data, last));
        if (current == null) begin
          current = new();
          current.first_valid = $realtime;
        end
        held = 1'b1;
        held_data = data;
        held_last = last;
        if (ready === 1'b1) begin
          take = 1'b1;
          take_data = data;
          take_last = last;
        end
      end
    end
  end

  always @(posedge clk) begin
    if (take && rst_n === 1'b1 && current != null) begin
      held = 1'b0;
      words_seen++;
      current.words.push_back(take_data);
      if (take_last === 1'b1) begin
        if (current.words.size() != STREAM_WORDS)
          fail($sformatf("res_last on word %0d, expected on word %0d",
                         current.words.size() - 1, STREAM_WORDS - 1));
        current.last_transfer = $realtime;
        streams.push_back(current);
        current = null;
      end else if (current.words.size() >= STREAM_WORDS) begin
        fail($sformatf("no res_last on word %0d", current.words.size() - 1));
        streams.push_back(current);
        current = null;
      end
    end
    take = 1'b0;
  end

endmodule
