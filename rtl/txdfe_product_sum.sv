// Sum of two signed products in carry-save form, each multiplier given as radix-4 digits.
module txdfe_product_sum #(
  parameter int MULTIPLICAND_W = 16,
  parameter int DIGITS         = 8,
  parameter int WIDTH          = 34
) (
  input  logic [MULTIPLICAND_W-1:0] a,
  input  logic [DIGITS-1:0]         a_neg,
  input  logic [DIGITS-1:0]         a_one,
  input  logic [DIGITS-1:0]         a_two,
  input  logic [MULTIPLICAND_W-1:0] b,
  input  logic [DIGITS-1:0]         b_neg,
  input  logic [DIGITS-1:0]         b_one,
  input  logic [DIGITS-1:0]         b_two,
  output logic [WIDTH-1:0]          sum,
  output logic [WIDTH-1:0]          carry
);

  localparam int ROWS = 2 * DIGITS + 1;

  // Each digit row keeps its sign bit inverted in place of a sign extension.
  // That costs minus 2^(MULTIPLICAND_W + 2i) per row, collected here for both
  // products, modulo 2^WIDTH.
  function automatic logic [WIDTH-1:0] sign_constant();
    logic [WIDTH-1:0] total;
    total = '0;
    for (int i = 0; i < DIGITS; i++) begin
      total = total - (WIDTH'(2) << (MULTIPLICAND_W + 2 * i));
    end
    return total;
  endfunction

  function automatic logic [WIDTH-1:0] digit_row(
    input logic [MULTIPLICAND_W-1:0] multiplicand,
    input logic                      neg,
    input logic                      one,
    input logic                      two,
    input int                        shift
  );
    logic [MULTIPLICAND_W:0] magnitude;
    logic [MULTIPLICAND_W:0] field;
    magnitude = ({(MULTIPLICAND_W+1){one}} & {multiplicand[MULTIPLICAND_W-1], multiplicand})
              | ({(MULTIPLICAND_W+1){two}} & {multiplicand, 1'b0});
    field = magnitude ^ {(MULTIPLICAND_W+1){neg}};
    return WIDTH'({~field[MULTIPLICAND_W], field[MULTIPLICAND_W-1:0]}) << shift;
  endfunction

  logic [WIDTH-1:0] rows [ROWS];
  logic [WIDTH-1:0] correction;

  for (genvar i = 0; i < DIGITS; i++) begin : g_digit
    assign rows[2*i]   = digit_row(a, a_neg[i], a_one[i], a_two[i], 2 * i);
    assign rows[2*i+1] = digit_row(b, b_neg[i], b_one[i], b_two[i], 2 * i);

    // plus one for every negated digit of either product, without a carry chain
    assign correction[2*i]   = a_neg[i] ^ b_neg[i];
    assign correction[2*i+1] = a_neg[i] & b_neg[i];
  end

  // The sign constant has no bits below MULTIPLICAND_W + 1, so the correction
  // bits below 2 DIGITS are simply merged into its row.
  assign correction[WIDTH-1:2*DIGITS] = '0;
  assign rows[ROWS-1] = sign_constant() | correction;

  txdfe_csa_tree #(
    .ROWS  (ROWS),
    .WIDTH (WIDTH)
  ) u_tree (
    .rows  (rows),
    .sum   (sum),
    .carry (carry)
  );

endmodule
