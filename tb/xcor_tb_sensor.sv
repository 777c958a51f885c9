`timescale 1ns / 1ps

module xcor_tb_sensor (
  input  logic        clk,
  output logic [15:0] data,
  output logic        fval,
  output logic        lval
);

  import xcor_model_pkg::*;
  import xcor_tb_pkg::*;

  sensor_frame pending[$];
  sensor_frame history[$];
  realtime drive_delay = 2.0;           // after the rising edge, 1.0 to 5.0 ns
  bit noise = 1'b1;                     // random lval and data outside frames
  bit sending = 1'b0;                   // a frame is taken, waiting for its start or sent

  // IDLE CYCLE
  task automatic idle_cycle();
    @(posedge clk);
    #(drive_delay);
    fval = 1'b0;
    if (noise) begin
      lval = 1'($urandom_range(1));
      data = 16'($urandom());
    end else begin
      lval = 1'b0;
    end
  endtask

  // ONE FRAME
  task automatic send_frame(sensor_frame frame);
    int beat;
    int lead;

    while ($realtime < frame.start)
      idle_cycle();

    history.push_back(frame);
    beat = 0;
    lead = frame.lead;

    @(posedge clk);
    #(drive_delay);
    fval = 1'b1;
    while (beat < frame.beats) begin
      if (lead > 0 || (beat > 0 && $urandom_range(99) < frame.gap_percent)) begin
        lval = 1'b0;
        data = 16'($urandom());
        if (lead > 0)
          lead--;
      end else begin
        lval = 1'b1;
        data = (beat < BEATS) ? frame.pixels.beat(beat) : 16'($urandom());
        beat++;
      end
      @(posedge clk);
      if (frame.rise == 0)
        frame.rise = $realtime;
      #(drive_delay);
    end

    repeat (frame.tail) begin
      lval = 1'b0;
      data = 16'($urandom());
      @(posedge clk);
      #(drive_delay);
    end

    fval = 1'b0;
    lval = noise ? 1'($urandom_range(1)) : 1'b0;
    @(posedge clk);
    frame.fall = $realtime;
    frame.done = 1'b1;
    #(drive_delay);
  endtask

  initial begin
    fval = 1'b0;
    lval = 1'b0;
    data = 16'h0000;
    forever begin
      if (pending.size() == 0)
        idle_cycle();
      else begin
        sending = 1'b1;
        send_frame(pending.pop_front());
        sending = 1'b0;
      end
    end
  end

endmodule
