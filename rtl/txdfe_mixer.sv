// Complex mixer, m = sat16(round(y (cos + j sin), 11)), two cycles.
module txdfe_mixer
  import txdfe_pkg::*;
(
  input  logic                    clk,

  input  logic                    in_valid,
  input  logic                    in_start,
  input  logic [SEC_W-1:0]        in_re,
  input  logic [SEC_W-1:0]        in_im,
  input  logic [TRIG_W/2-1:0]     cos_neg,
  input  logic [TRIG_W/2-1:0]     cos_one,
  input  logic [TRIG_W/2-1:0]     cos_two,
  input  logic [TRIG_W/2-1:0]     sin_neg,
  input  logic [TRIG_W/2-1:0]     sin_one,
  input  logic [TRIG_W/2-1:0]     sin_two,

  output logic                    out_valid,
  output logic                    out_start,
  output logic signed [SEC_W-1:0] out_re,
  output logic signed [SEC_W-1:0] out_im
);

  localparam int SUM_W = 29;                   // product sum and rounding half

  // PRODUCTS IN CARRY-SAVE FORM
  logic [SUM_W-1:0] product_sum_re;
  logic [SUM_W-1:0] product_carry_re;
  logic [SUM_W-1:0] product_sum_im;
  logic [SUM_W-1:0] product_carry_im;
  logic [SUM_W-1:0] product_sum_re_q;
  logic [SUM_W-1:0] product_carry_re_q;
  logic [SUM_W-1:0] product_sum_im_q;
  logic [SUM_W-1:0] product_carry_im_q;
  logic             product_valid_q;
  logic             product_start_q;

  // y (cos + j sin) = (y.re cos - y.im sin) + j (y.re sin + y.im cos)
  txdfe_product_sum #(
    .MULTIPLICAND_W (SEC_W),
    .DIGITS         (TRIG_W / 2),
    .WIDTH          (SUM_W)
  ) u_product_re (
    .a     (in_re),
    .a_neg (cos_neg),
    .a_one (cos_one),
    .a_two (cos_two),
    .b     (in_im),
    .b_neg (~sin_neg),
    .b_one (sin_one),
    .b_two (sin_two),
    .sum   (product_sum_re),
    .carry (product_carry_re)
  );

  txdfe_product_sum #(
    .MULTIPLICAND_W (SEC_W),
    .DIGITS         (TRIG_W / 2),
    .WIDTH          (SUM_W)
  ) u_product_im (
    .a     (in_re),
    .a_neg (sin_neg),
    .a_one (sin_one),
    .a_two (sin_two),
    .b     (in_im),
    .b_neg (cos_neg),
    .b_one (cos_one),
    .b_two (cos_two),
    .sum   (product_sum_im),
    .carry (product_carry_im)
  );

  always_ff @(posedge clk) begin
    product_valid_q    <= in_valid;
    product_start_q    <= in_start;
    product_sum_re_q   <= product_sum_re;
    product_carry_re_q <= product_carry_re;
    product_sum_im_q   <= product_sum_im;
    product_carry_im_q <= product_carry_im;
  end

  // ROUND AND SATURATE
  localparam logic [SUM_W-1:0] HALF = SUM_W'(1 << 10);

  logic [SUM_W-1:0] mix_sum_re;
  logic [SUM_W-1:0] mix_sum_im;
  logic [SEC_W-1:0] mix_re;
  logic [SEC_W-1:0] mix_im;

  assign mix_sum_re = (product_sum_re_q ^ product_carry_re_q ^ HALF)
                    + (((product_sum_re_q & product_carry_re_q) | ((product_sum_re_q | product_carry_re_q) & HALF)) << 1);
  assign mix_sum_im = (product_sum_im_q ^ product_carry_im_q ^ HALF)
                    + (((product_sum_im_q & product_carry_im_q) | ((product_sum_im_q | product_carry_im_q) & HALF)) << 1);

  assign mix_re = (mix_sum_re[SUM_W-1:26] == {3{mix_sum_re[SUM_W-1]}}) ? mix_sum_re[26:11] : {mix_sum_re[SUM_W-1], {(SEC_W-1){~mix_sum_re[SUM_W-1]}}};
  assign mix_im = (mix_sum_im[SUM_W-1:26] == {3{mix_sum_im[SUM_W-1]}}) ? mix_sum_im[26:11] : {mix_sum_im[SUM_W-1], {(SEC_W-1){~mix_sum_im[SUM_W-1]}}};

  always_ff @(posedge clk) begin
    out_valid <= product_valid_q;
    out_start <= product_start_q;
    out_re    <= mix_re;
    out_im    <= mix_im;
  end

endmodule
