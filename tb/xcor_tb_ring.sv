`timescale 1ns / 1ps

module xcor_tb_ring (
  input  logic       clk,
  input  logic       rst_n,
  output logic       in_valid,
  output logic       in_sop,
  output logic [7:0] in_data,
  input  logic       out_valid,
  input  logic       out_sop,
  input  logic [7:0] out_data
);

  import xcor_model_pkg::*;
  import xcor_tb_pkg::*;

  int errors = 0;
  localparam realtime RING_PERIOD = 40.0;
  realtime drive_delay = 5.0;           // after the rising edge, within the 18 ns budget
  int edge_count = 0;                   // rising edges so far
  int last_fetch_edge = -100;           // edge that sampled the last FETCH's byte 7
  ring_read_result reads[$];
  int packets_forwarded = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20)
      $error("ring: %s", message);
  endfunction

  // EDGE COUNT AND RESET TRACKING
  // Edges are counted from the last release of ring_rst_n, which decides
  // whether the node must take a byte.
  int edges_since_release = 1000;
  bit reset_seen = 1'b0;                // reset asserted since the last falling edge

  always @(posedge clk) begin
    edge_count++;
    if (rst_n === 1'b1)
      edges_since_release++;
    else
      edges_since_release = 0;
  end

  always @(negedge rst_n)
    reset_seen = 1'b1;

  // DRIVER
  // A packet task drives the bytes itself and returns with its last byte on
  // the bus, so that the next packet can follow at the very next edge. The
  // filler drives idle in every cycle that no packet claims.
  int claimed_edge = -1;
  realtime last_edge_time = 0.0;
  realtime last_byte7_time = 0.0;       // edge that samples the last packet's byte 7

  always @(posedge clk)
    last_edge_time = $realtime;

  initial begin
    in_valid = 1'b0;
    in_sop = 1'b0;
    in_data = 8'h00;
    forever begin
      @(posedge clk);
      #(drive_delay);
      if (claimed_edge != edge_count) begin
        in_valid = 1'b0;
        in_sop = 1'b0;
        in_data = 8'($urandom());
      end
    end
  end

  // Sends one packet. gap_percent puts idle cycles between bytes, and
  // cut_after stops the packet after that many bytes.
  task automatic send_packet(input bit [7:0] bytes[8], input int gap_percent = 0,
                             input int cut_after = 8);
    int index;
    index = 0;
    while (index < cut_after) begin
      @(posedge clk);
      #(drive_delay);
      claimed_edge = edge_count;
      if (index > 0 && $urandom_range(99) < gap_percent) begin
        in_valid = 1'b0;
        in_sop = 1'b0;
        in_data = 8'($urandom());
      end else begin
        in_valid = 1'b1;
        in_sop = (index == 0);
        in_data = bytes[index];
        index++;
      end
    end
    last_byte7_time = last_edge_time + RING_PERIOD;
    if (cut_after == 8 && bytes[0] == CMD_FETCH)
      last_fetch_edge = edge_count + 1;
  endtask

  task automatic idle(int cycles);
    repeat (cycles)
      @(posedge clk);
  endtask

  // FORWARDING CHECK
  // Sampled at the falling edge: ring_in then holds the byte that the next
  // rising edge takes, and ring_out the byte launched at the last one.
  bit prev_valid = 1'b0;
  bit prev_sop = 1'b0;
  bit [7:0] prev_data = 8'h00;
  bit forwarding = 1'b0;
  int in_index = 8;
  bit [7:0] in_command = 8'h00;
  bit [7:0] in_node = 8'h00;
  bit [15:0] in_address = 16'h0000;
  bit [31:0] read_value = 32'h0;
  int out_count = 8;
  bit out_spans_reset = 1'b0;
  bit checking = 1'b0;                  // set once the first reset has acted
  bit reset_before = 1'b0;              // reset low at the last sample too

  always @(negedge clk) begin
    bit expect_valid;
    bit maybe;
    bit substitute;

    if (rst_n !== 1'b1) begin
      checking = 1'b1;
      forwarding = 1'b0;
      if (reset_before && out_valid !== 1'b0)
        fail($sformatf("ring_out_valid is %b while ring_rst_n is low", out_valid));
      reset_before = 1'b1;
    end else if (checking) begin
      reset_before = 1'b0;
      if (out_valid !== 1'b0 && out_valid !== 1'b1)
        fail("ring_out_valid is unknown");

      // expected output
      expect_valid = 1'b0;
      maybe = 1'b0;
      if (edges_since_release == 0) begin
        forwarding = 1'b0;
      end else if (forwarding) begin
        expect_valid = prev_valid;
      end else if (prev_valid && prev_sop) begin
        if (edges_since_release >= 3) begin
          expect_valid = 1'b1;
          forwarding = 1'b1;
        end else begin
          maybe = 1'b1;
        end
      end
      if (maybe && out_valid === 1'b1) begin
        expect_valid = 1'b1;
        forwarding = 1'b1;
      end

      if (out_valid !== expect_valid) begin
        fail($sformatf("ring_out_valid %b, expected %b (input byte %0h sop %b)",
                       out_valid, expect_valid, prev_data, prev_sop));
      end else if (expect_valid) begin
        // the node's own packet parse
        if (prev_sop)
          in_index = 0;
        else if (in_index < 8)
          in_index++;
        case (in_index)
          0: in_command = prev_data;
          1: in_node = prev_data;
          2: in_address[15:8] = prev_data;
          3: in_address[7:0] = prev_data;
          default: ;
        endcase
        substitute = in_index >= 4 && in_index < 8 && in_command == CMD_READ
                     && in_node == NODE_ADDRESS;
        if (out_sop !== prev_sop)
          fail($sformatf("ring_out_sop %b, expected %b", out_sop, prev_sop));
        if ($isunknown(out_data))
          fail("ring_out_data is unknown on a valid byte");
        if (substitute) begin
          read_value[8 * (in_index - 4) +: 8] = out_data;
          if (in_index == 7) begin
            ring_read_result result;
            result = new();
            result.node = in_node;
            result.address = in_address;
            result.value = read_value;
            reads.push_back(result);
          end
        end else if (out_data !== prev_data) begin
          fail($sformatf("ring_out_data %h, expected %h (byte %0d of a packet)",
                         out_data, prev_data, in_index));
        end
      end

      // downstream view: a packet must never complete across a reset
      if (out_valid === 1'b1) begin
        if (out_sop === 1'b1) begin
          out_count = 1;
          out_spans_reset = 1'b0;
        end else if (out_count < 8) begin
          out_count++;
        end else begin
          fail("ring_out carries a ninth byte without sop");
        end
        if (out_count == 8) begin
          packets_forwarded++;
          if (out_spans_reset)
            fail("ring_out completed a packet that a ring reset had cut");
        end
      end
    end

    if (reset_seen)
      out_spans_reset = 1'b1;
    reset_seen = 1'b0;

    prev_valid = (in_valid === 1'b1);
    prev_sop = (in_sop === 1'b1);
    prev_data = in_data;
  end

endmodule
