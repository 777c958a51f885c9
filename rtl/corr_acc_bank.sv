// Bank of 40-bit lag accumulators for one level, on its own gated clock.
module corr_acc_bank #(
  parameter int TERMS = 15
) (
  input  logic                   clk,
  input  logic                   scan_en,
  input  logic                   update,
  input  logic                   wipe,
  input  logic                   shift,
  input  logic [TERMS-1:0][17:0] products,
  input  logic [39:0]            shift_in,
  output logic [39:0]            head
);

  logic                   bank_clk;
  logic [TERMS-1:0][39:0] acc_q;
  logic [TERMS-1:0][39:0] shifted;

  // CLOCK GATE
  clock_gate u_gate (
    .clk_in      (clk),
    .enable      (update | wipe | shift),
    .test_enable (scan_en),
    .clk_out     (bank_clk)
  );

  // ACCUMULATORS
  // The drain reads the bank through its head by shifting it down one lag per unit.
  assign shifted = {shift_in, acc_q[TERMS-1:1]};

  always_ff @(posedge bank_clk) begin
    for (int i = 0; i < TERMS; i++) begin
      if (wipe) begin
        acc_q[i] <= '0;
      end else if (shift) begin
        acc_q[i] <= shifted[i];
      end else begin
        acc_q[i] <= acc_q[i] + 40'(products[i]);
      end
    end
  end

  assign head = acc_q[0];

endmodule
