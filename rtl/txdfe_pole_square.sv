// Squared notch pole q = p^2 in Q2.14, formed over four pipeline stages.
module txdfe_pole_square
  import txdfe_pkg::*;
(
  input  logic clk,
  input  logic [2*P_W-1:0] pole,           // im [15:8], re [7:0], Q1.7
  output logic [2*P2_W-1:0] square         // im [31:16], re [15:0], Q2.14, four cycles after pole
);

  // Every product fits 17 bits, so all rows are summed modulo 2^17 and the sum is exact
  localparam int W = 2*P_W + 1;
  localparam int DIGITS = P_W / 2;
  localparam int LOW_W = 9;

  // Radix-4 Booth digit k of y is 2 y[2k+1] + y[2k] + y[2k-1], coded as its size and sign
  function automatic logic digit_once(input logic [P_W-1:0] y, input int k);
    logic low;
    low = (k == 0) ? 1'b0 : y[2*k-1];
    return y[2*k] ^ low;
  endfunction

  function automatic logic digit_twice(input logic [P_W-1:0] y, input int k);
    logic low;
    low = (k == 0) ? 1'b0 : y[2*k-1];
    return (y[2*k+1] & ~y[2*k] & ~low) | (~y[2*k+1] & y[2*k] & low);
  endfunction

  // Row of x times a digit, shifted into place; a negative row is the inverted magnitude
  function automatic logic [W-1:0] booth_row(input logic [P_W-1:0] x, input logic once, input logic twice, input logic negative, input int shift);
    logic [W-1:0] magnitude;
    magnitude = '0;
    if (twice) begin
      magnitude = W'(signed'(x)) <<< 1;
    end else if (once) begin
      magnitude = W'(signed'(x));
    end
    return (magnitude ^ {W{negative}}) << shift;
  endfunction

  function automatic logic [2*W-1:0] carry_save(input logic [W-1:0] a, input logic [W-1:0] b, input logic [W-1:0] c);
    logic [W-1:0] sum;
    logic [W-1:0] carry;
    sum = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {carry, sum};
  endfunction

  function automatic logic [P2_W-1:0] saturate(input logic [W-1:0] value);
    logic [P2_W-1:0] result;
    result = value[P2_W-1:0];
    if (value[W-1] != value[W-2]) begin
      result = {value[W-1], {(P2_W-1){~value[W-1]}}};
    end
    return result;
  endfunction

  logic [P_W-1:0] re;
  logic [P_W-1:0] im;
  logic [DIGITS-1:0] re_once;
  logic [DIGITS-1:0] re_twice;
  logic [DIGITS-1:0] re_negative;
  logic [DIGITS-1:0] im_once;
  logic [DIGITS-1:0] im_twice;
  logic [DIGITS-1:0] im_negative;
  logic [W-1:0] re_three [3];
  logic [W-1:0] im_three [3];
  logic [W-1:0] re_three_q [3];
  logic [W-1:0] im_three_q [3];
  logic [2*W-1:0] re_two;
  logic [2*W-1:0] im_two;
  logic [LOW_W:0] re_low;
  logic [LOW_W:0] im_low;
  logic [LOW_W:0] re_low_q;
  logic [LOW_W:0] im_low_q;
  logic [W-LOW_W-1:0] re_high_sum_q;
  logic [W-LOW_W-1:0] re_high_carry_q;
  logic [W-LOW_W-1:0] im_high_sum_q;
  logic [W-LOW_W-1:0] im_high_carry_q;
  logic [W-1:0] re_total;
  logic [W-1:0] im_total;

  // STAGE 1: pole and its Booth digits
  always_ff @(posedge clk) begin
    re <= pole[P_W-1:0];
    im <= pole[2*P_W-1:P_W];
    for (int k = 0; k < DIGITS; k++) begin
      re_once[k] <= digit_once(pole[P_W-1:0], k);
      re_twice[k] <= digit_twice(pole[P_W-1:0], k);
      re_negative[k] <= pole[2*k+1];
      im_once[k] <= digit_once(pole[2*P_W-1:P_W], k);
      im_twice[k] <= digit_twice(pole[2*P_W-1:P_W], k);
      im_negative[k] <= pole[P_W+2*k+1];
    end
  end

  // STAGE 2: Booth rows, reduced to three
  // The +1 of each negated row sits in the empty low bits of the next row, so only the last
  // digit's +1 needs a row of its own. q.re = re*re - im*im is nine rows, q.im = 2 re*im five.
  always_comb begin
    logic im_flipped;                      // sign of a digit of -im*im
    logic [W-1:0] re_re_one;
    logic [W-1:0] im_im_one;
    logic [W-1:0] re_im_one;
    logic [W-1:0] re_rows [9];
    logic [W-1:0] im_rows [5];
    logic [W-1:0] rows [6];
    logic [2*W-1:0] level;
    re_re_one = '0;
    im_im_one = '0;
    re_im_one = '0;
    for (int k = 0; k < DIGITS; k++) begin
      re_rows[k] = booth_row(re, re_once[k], re_twice[k], re_negative[k], 2*k) | re_re_one;
      re_re_one = W'(re_negative[k]) << (2*k);
      im_flipped = ~im_negative[k];
      re_rows[DIGITS+k] = booth_row(im, im_once[k], im_twice[k], im_flipped, 2*k) | im_im_one;
      im_im_one = W'(im_flipped) << (2*k);
      im_rows[k] = booth_row(re, im_once[k], im_twice[k], im_negative[k], 2*k + 1) | re_im_one;
      re_im_one = W'(im_negative[k]) << (2*k + 1);
    end
    re_rows[2*DIGITS] = re_re_one + im_im_one;
    im_rows[DIGITS] = re_im_one;

    // nine rows to three in three levels
    level = carry_save(re_rows[0], re_rows[1], re_rows[2]);
    rows[0] = level[W-1:0];
    rows[1] = level[2*W-1:W];
    level = carry_save(re_rows[3], re_rows[4], re_rows[5]);
    rows[2] = level[W-1:0];
    rows[3] = level[2*W-1:W];
    level = carry_save(re_rows[6], re_rows[7], re_rows[8]);
    rows[4] = level[W-1:0];
    rows[5] = level[2*W-1:W];
    level = carry_save(rows[0], rows[1], rows[2]);
    rows[0] = level[W-1:0];
    rows[1] = level[2*W-1:W];
    level = carry_save(rows[3], rows[4], rows[5]);
    rows[2] = level[W-1:0];
    rows[3] = level[2*W-1:W];
    level = carry_save(rows[0], rows[1], rows[2]);
    re_three[0] = level[W-1:0];
    re_three[1] = level[2*W-1:W];
    re_three[2] = rows[3];

    // five rows to three in two levels
    level = carry_save(im_rows[0], im_rows[1], im_rows[2]);
    rows[4] = level[W-1:0];
    rows[5] = level[2*W-1:W];
    level = carry_save(rows[4], rows[5], im_rows[3]);
    im_three[0] = level[W-1:0];
    im_three[1] = level[2*W-1:W];
    im_three[2] = im_rows[4];
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 3; i++) begin
      re_three_q[i] <= re_three[i];
      im_three_q[i] <= im_three[i];
    end
  end

  // STAGE 3: last carry-save level, then the low bits of the carry-propagate sum
  assign re_two = carry_save(re_three_q[0], re_three_q[1], re_three_q[2]);
  assign im_two = carry_save(im_three_q[0], im_three_q[1], im_three_q[2]);
  assign re_low = (LOW_W+1)'(re_two[LOW_W-1:0]) + (LOW_W+1)'(re_two[W+LOW_W-1:W]);
  assign im_low = (LOW_W+1)'(im_two[LOW_W-1:0]) + (LOW_W+1)'(im_two[W+LOW_W-1:W]);

  always_ff @(posedge clk) begin
    re_low_q <= re_low;
    im_low_q <= im_low;
    re_high_sum_q <= re_two[W-1:LOW_W];
    re_high_carry_q <= re_two[2*W-1:W+LOW_W];
    im_high_sum_q <= im_two[W-1:LOW_W];
    im_high_carry_q <= im_two[2*W-1:W+LOW_W];
  end

  // STAGE 4: high bits, then saturation to Q2.14
  assign re_total = {re_high_sum_q + re_high_carry_q + (W-LOW_W)'(re_low_q[LOW_W]), re_low_q[LOW_W-1:0]};
  assign im_total = {im_high_sum_q + im_high_carry_q + (W-LOW_W)'(im_low_q[LOW_W]), im_low_q[LOW_W-1:0]};

  always_ff @(posedge clk) begin
    square <= {saturate(im_total), saturate(re_total)};
  end

endmodule
