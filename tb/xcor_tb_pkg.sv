`timescale 1ns / 1ps

package xcor_tb_pkg;

  import xcor_model_pkg::*;

  // One frame as a sensor sends it
  class sensor_frame;
    xcor_frame pixels;
    int trigger;
    int beats;                          // 256 unless the frame is malformed
    int lead;                           // fval cycles before the first beat
    int tail;                           // fval cycles after the last beat
    int gap_percent;                    // chance of an lval gap at each beat
    realtime start;                     // earliest time to raise fval
    realtime rise;                      // edge that first samples fval high
    realtime fall;                      // edge that first samples fval low again
    bit done;

    function new();
      pixels = new();
      trigger = 0;
      beats = BEATS;
      lead = 0;
      tail = 0;
      gap_percent = 0;
      start = 0;
      rise = 0;
      fall = 0;
      done = 0;
    endfunction
  endclass

  // One result stream as the receiver took it
  class result_stream;
    bit [31:0] words[$];
    realtime first_valid;               // edge that first launched res_valid
    realtime last_transfer;

    function new();
      first_valid = 0;
      last_transfer = 0;
    endfunction
  endclass

  // Outcome of a checked run
  class run_outcome;
    int cause;
    int frames_done;
    int first_a;                        // history index of frame 0 on side A
    int first_b;
    bit matched;

    function new();
      cause = -1;
      frames_done = -1;
      first_a = -1;
      first_b = -1;
      matched = 0;
    endfunction
  endclass

  // One READ that passed through the node
  class ring_read_result;
    bit [7:0] node;
    bit [15:0] address;
    bit [31:0] value;
  endclass

endpackage
