// Unsigned 9x9 multiplier with radix-4 Booth recoding.
module corr_booth_mul (
  input  logic [8:0]  multiplicand,
  input  logic [8:0]  multiplier,
  output logic [17:0] product
);

  localparam int DIGITS = 5;

  logic [10:0]              padded;
  logic [DIGITS-1:0][17:0]  rows;
  logic [17:0]              negate_bits;

  // Unsigned operand: a zero above the top bit and below bit 0
  assign padded = {1'b0, multiplier, 1'b0};

  // PARTIAL PRODUCTS
  for (genvar i = 0; i < DIGITS; i++) begin : g_digit
    logic [2:0]  triple;
    logic        one;
    logic        two;
    logic        negative;
    logic [9:0]  magnitude;
    logic [10:0] row;

    assign triple    = padded[2*i +: 3];
    assign one       = triple[1] ^ triple[0];
    assign two       = (triple[2] & ~triple[1] & ~triple[0]) | (~triple[2] & triple[1] & triple[0]);
    assign negative  = triple[2];
    assign magnitude = ({10{one}} & {1'b0, multiplicand}) | ({10{two}} & {multiplicand, 1'b0});
    assign row       = {1'b0, magnitude} ^ {11{negative}};

    // Sign-extended row, with the +1 of each negation added in negate_bits
    assign rows[i] = 18'({{7{row[10]}}, row} << (2 * i));
    assign negate_bits[2*i]   = negative;
    assign negate_bits[2*i+1] = 1'b0;
  end

  assign negate_bits[17:2*DIGITS] = '0;

  // SUM
  assign product = rows[0] + rows[1] + rows[2] + rows[3] + rows[4] + negate_bits;

endmodule
