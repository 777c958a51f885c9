// Reset synchronizer with asynchronous assertion and a scan bypass.
module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  logic [1:0] stage_q;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage_q <= '0;
    end else begin
      stage_q <= {stage_q[0], 1'b1};
    end
  end

  // SCAN BYPASS
  assign rst_out_n = scan_mode ? rst_in_n : stage_q[1];

endmodule
