// Complex first-order notch section in look-ahead form, four cycles from input to output.
module txdfe_notch
  import txdfe_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    scan_en,

  input  logic                    early_load,   // load marker one cycle ahead of in_load
  input  logic                    in_valid,
  input  logic                    in_first,
  input  logic                    in_load,
  input  logic signed [SEC_W-1:0] in_re,
  input  logic signed [SEC_W-1:0] in_im,

  input  logic signed [Z_W-1:0]   zero_re,      // new set of the packet
  input  logic signed [Z_W-1:0]   zero_im,
  input  logic signed [P_W-1:0]   pole_re,
  input  logic signed [P_W-1:0]   pole_im,
  input  logic signed [P2_W-1:0]  pole2_re,
  input  logic signed [P2_W-1:0]  pole2_im,

  output logic                    out_early_load,
  output logic                    out_valid,
  output logic                    out_first,
  output logic                    out_load,
  output logic signed [SEC_W-1:0] out_re,
  output logic signed [SEC_W-1:0] out_im
);

  localparam int SUM_W = 28;                   // u and w before rounding
  localparam int ACC_W = 34;                   // w 2^14 + q y[n-2] before rounding

  // Every product here is formed in the cycle of the older sample and kept in
  // carry-save registers that load on the valid, so the stage of the newer
  // sample only adds. A coefficient therefore switches one cycle before the
  // first sample of its packet reaches the stage: the product formed in that
  // cycle belongs to the previous packet and is discarded by the first marker.

  // COEFFICIENTS
  logic                  zero_gclk;
  logic                  pole_gclk;
  logic                  pole2_gclk;
  logic [Z_W-1:0]        zero_act_re;
  logic [Z_W-1:0]        zero_act_im;
  logic [P_W-1:0]        pole_act_re;
  logic [P_W-1:0]        pole_act_im;
  logic [P2_W-1:0]       pole2_act_re;
  logic [P2_W-1:0]       pole2_act_im;

  txdfe_clock_gate u_gate_zero (
    .clk       (clk),
    .enable    (early_load | reset),
    .scan_en   (scan_en),
    .gclk      (zero_gclk)
  );

  always_ff @(posedge zero_gclk) begin
    if (reset) begin
      zero_act_re <= '0;
      zero_act_im <= '0;
    end else begin
      zero_act_re <= zero_re;
      zero_act_im <= zero_im;
    end
  end

  txdfe_clock_gate u_gate_pole (
    .clk       (clk),
    .enable    ((in_valid & in_load) | reset),
    .scan_en   (scan_en),
    .gclk      (pole_gclk)
  );

  always_ff @(posedge pole_gclk) begin
    if (reset) begin
      pole_act_re <= '0;
      pole_act_im <= '0;
    end else begin
      pole_act_re <= pole_re;
      pole_act_im <= pole_im;
    end
  end

  // DIGITS OF THE COEFFICIENTS
  logic [Z_W/2-1:0]      zero_neg_re;
  logic [Z_W/2-1:0]      zero_one_re;
  logic [Z_W/2-1:0]      zero_two_re;
  logic [Z_W/2-1:0]      zero_neg_im;
  logic [Z_W/2-1:0]      zero_one_im;
  logic [Z_W/2-1:0]      zero_two_im;
  logic [P_W/2-1:0]      pole_neg_re;
  logic [P_W/2-1:0]      pole_one_re;
  logic [P_W/2-1:0]      pole_two_re;
  logic [P_W/2-1:0]      pole_neg_im;
  logic [P_W/2-1:0]      pole_one_im;
  logic [P_W/2-1:0]      pole_two_im;
  logic [P2_W/2-1:0]     pole2_neg_re;
  logic [P2_W/2-1:0]     pole2_one_re;
  logic [P2_W/2-1:0]     pole2_two_re;
  logic [P2_W/2-1:0]     pole2_neg_im;
  logic [P2_W/2-1:0]     pole2_one_im;
  logic [P2_W/2-1:0]     pole2_two_im;

  txdfe_booth_recode #(.WIDTH(Z_W)) u_recode_zero_re (
    .value (zero_act_re),
    .neg   (zero_neg_re),
    .one   (zero_one_re),
    .two   (zero_two_re)
  );

  txdfe_booth_recode #(.WIDTH(Z_W)) u_recode_zero_im (
    .value (zero_act_im),
    .neg   (zero_neg_im),
    .one   (zero_one_im),
    .two   (zero_two_im)
  );

  txdfe_booth_recode #(.WIDTH(P_W)) u_recode_pole_re (
    .value (pole_act_re),
    .neg   (pole_neg_re),
    .one   (pole_one_re),
    .two   (pole_two_re)
  );

  txdfe_booth_recode #(.WIDTH(P_W)) u_recode_pole_im (
    .value (pole_act_im),
    .neg   (pole_neg_im),
    .one   (pole_one_im),
    .two   (pole_two_im)
  );

  txdfe_booth_recode #(.WIDTH(P2_W)) u_recode_pole2_re (
    .value (pole2_act_re),
    .neg   (pole2_neg_re),
    .one   (pole2_one_re),
    .two   (pole2_two_re)
  );

  txdfe_booth_recode #(.WIDTH(P2_W)) u_recode_pole2_im (
    .value (pole2_act_im),
    .neg   (pole2_neg_im),
    .one   (pole2_one_im),
    .two   (pole2_two_im)
  );

  // U STAGE, u = sat18(round(x 2^8 - z x[n-1], 8))
  logic                    x_gclk;
  logic [SUM_W-1:0]        zx_sum_re;
  logic [SUM_W-1:0]        zx_carry_re;
  logic [SUM_W-1:0]        zx_sum_im;
  logic [SUM_W-1:0]        zx_carry_im;
  logic [SUM_W-1:0]        zx_sum_re_q;        // -z x[n-1] in carry-save form
  logic [SUM_W-1:0]        zx_carry_re_q;
  logic [SUM_W-1:0]        zx_sum_im_q;
  logic [SUM_W-1:0]        zx_carry_im_q;
  logic [SUM_W-1:0]        zx_prev_sum_re;
  logic [SUM_W-1:0]        zx_prev_carry_re;
  logic [SUM_W-1:0]        zx_prev_sum_im;
  logic [SUM_W-1:0]        zx_prev_carry_im;
  logic [SUM_W-1:0]        x_row_re;
  logic [SUM_W-1:0]        x_row_im;
  logic [SUM_W-1:0]        u_sum_re;
  logic [SUM_W-1:0]        u_sum_im;
  logic [U_W-1:0]          u_re;
  logic [U_W-1:0]          u_im;
  logic                    u_valid_q;
  logic                    u_first_q;
  logic                    u_load_q;
  logic [U_W-1:0]          u_re_q;
  logic [U_W-1:0]          u_im_q;

  // -z x = (-z.re x.re + z.im x.im) + j (-z.re x.im - z.im x.re)
  txdfe_product_sum #(
    .MULTIPLICAND_W (SEC_W),
    .DIGITS         (Z_W / 2),
    .WIDTH          (SUM_W)
  ) u_zx_re (
    .a     (in_re),
    .a_neg (~zero_neg_re),
    .a_one (zero_one_re),
    .a_two (zero_two_re),
    .b     (in_im),
    .b_neg (zero_neg_im),
    .b_one (zero_one_im),
    .b_two (zero_two_im),
    .sum   (zx_sum_re),
    .carry (zx_carry_re)
  );

  txdfe_product_sum #(
    .MULTIPLICAND_W (SEC_W),
    .DIGITS         (Z_W / 2),
    .WIDTH          (SUM_W)
  ) u_zx_im (
    .a     (in_im),
    .a_neg (~zero_neg_re),
    .a_one (zero_one_re),
    .a_two (zero_two_re),
    .b     (in_re),
    .b_neg (~zero_neg_im),
    .b_one (zero_one_im),
    .b_two (zero_two_im),
    .sum   (zx_sum_im),
    .carry (zx_carry_im)
  );

  txdfe_clock_gate u_gate_x (
    .clk       (clk),
    .enable    (in_valid),
    .scan_en   (scan_en),
    .gclk      (x_gclk)
  );

  always_ff @(posedge x_gclk) begin
    zx_sum_re_q   <= zx_sum_re;
    zx_carry_re_q <= zx_carry_re;
    zx_sum_im_q   <= zx_sum_im;
    zx_carry_im_q <= zx_carry_im;
  end

  // The first sample of a packet sees x[n-1] = 0.
  assign zx_prev_sum_re   = in_first ? '0 : zx_sum_re_q;
  assign zx_prev_carry_re = in_first ? '0 : zx_carry_re_q;
  assign zx_prev_sum_im   = in_first ? '0 : zx_sum_im_q;
  assign zx_prev_carry_im = in_first ? '0 : zx_carry_im_q;

  // x 2^8 with the rounding half in bit 7
  assign x_row_re = {{(SUM_W-SEC_W-8){in_re[SEC_W-1]}}, in_re, 8'h80};
  assign x_row_im = {{(SUM_W-SEC_W-8){in_im[SEC_W-1]}}, in_im, 8'h80};

  assign u_sum_re = (x_row_re ^ zx_prev_sum_re ^ zx_prev_carry_re)
                  + (((x_row_re & zx_prev_sum_re) | (x_row_re & zx_prev_carry_re) | (zx_prev_sum_re & zx_prev_carry_re)) << 1);
  assign u_sum_im = (x_row_im ^ zx_prev_sum_im ^ zx_prev_carry_im)
                  + (((x_row_im & zx_prev_sum_im) | (x_row_im & zx_prev_carry_im) | (zx_prev_sum_im & zx_prev_carry_im)) << 1);

  assign u_re = (u_sum_re[SUM_W-1:25] == {3{u_sum_re[SUM_W-1]}}) ? u_sum_re[25:8] : {u_sum_re[SUM_W-1], {(U_W-1){~u_sum_re[SUM_W-1]}}};
  assign u_im = (u_sum_im[SUM_W-1:25] == {3{u_sum_im[SUM_W-1]}}) ? u_sum_im[25:8] : {u_sum_im[SUM_W-1], {(U_W-1){~u_sum_im[SUM_W-1]}}};

  always_ff @(posedge clk) begin
    u_valid_q <= in_valid;
    u_first_q <= in_first;
    u_load_q  <= in_load;
    u_re_q    <= u_re;
    u_im_q    <= u_im;
  end

  // W STAGE, w = sat18(round(u 2^7 + p u[n-1], 7))
  logic                    u_gclk;
  logic [SUM_W-1:0]        pu_sum_re;
  logic [SUM_W-1:0]        pu_carry_re;
  logic [SUM_W-1:0]        pu_sum_im;
  logic [SUM_W-1:0]        pu_carry_im;
  logic [SUM_W-1:0]        pu_sum_re_q;        // p u[n-1] in carry-save form
  logic [SUM_W-1:0]        pu_carry_re_q;
  logic [SUM_W-1:0]        pu_sum_im_q;
  logic [SUM_W-1:0]        pu_carry_im_q;
  logic [SUM_W-1:0]        pu_prev_sum_re;
  logic [SUM_W-1:0]        pu_prev_carry_re;
  logic [SUM_W-1:0]        pu_prev_sum_im;
  logic [SUM_W-1:0]        pu_prev_carry_im;
  logic [SUM_W-1:0]        u_row_re;
  logic [SUM_W-1:0]        u_row_im;
  logic [SUM_W-1:0]        w_sum_re;
  logic [SUM_W-1:0]        w_sum_im;
  logic [U_W-1:0]          w_re;
  logic [U_W-1:0]          w_im;
  logic                    w_valid_q;
  logic                    w_first_q;
  logic                    w_load_q;
  logic [U_W-1:0]          w_re_q;
  logic [U_W-1:0]          w_im_q;

  // p u = (p.re u.re - p.im u.im) + j (p.re u.im + p.im u.re)
  txdfe_product_sum #(
    .MULTIPLICAND_W (U_W),
    .DIGITS         (P_W / 2),
    .WIDTH          (SUM_W)
  ) u_pu_re (
    .a     (u_re_q),
    .a_neg (pole_neg_re),
    .a_one (pole_one_re),
    .a_two (pole_two_re),
    .b     (u_im_q),
    .b_neg (~pole_neg_im),
    .b_one (pole_one_im),
    .b_two (pole_two_im),
    .sum   (pu_sum_re),
    .carry (pu_carry_re)
  );

  txdfe_product_sum #(
    .MULTIPLICAND_W (U_W),
    .DIGITS         (P_W / 2),
    .WIDTH          (SUM_W)
  ) u_pu_im (
    .a     (u_im_q),
    .a_neg (pole_neg_re),
    .a_one (pole_one_re),
    .a_two (pole_two_re),
    .b     (u_re_q),
    .b_neg (pole_neg_im),
    .b_one (pole_one_im),
    .b_two (pole_two_im),
    .sum   (pu_sum_im),
    .carry (pu_carry_im)
  );

  txdfe_clock_gate u_gate_u (
    .clk       (clk),
    .enable    (u_valid_q),
    .scan_en   (scan_en),
    .gclk      (u_gclk)
  );

  always_ff @(posedge u_gclk) begin
    pu_sum_re_q   <= pu_sum_re;
    pu_carry_re_q <= pu_carry_re;
    pu_sum_im_q   <= pu_sum_im;
    pu_carry_im_q <= pu_carry_im;
  end

  // The first sample of a packet sees u[n-1] = 0.
  assign pu_prev_sum_re   = u_first_q ? '0 : pu_sum_re_q;
  assign pu_prev_carry_re = u_first_q ? '0 : pu_carry_re_q;
  assign pu_prev_sum_im   = u_first_q ? '0 : pu_sum_im_q;
  assign pu_prev_carry_im = u_first_q ? '0 : pu_carry_im_q;

  // u 2^7 with the rounding half in bit 6
  assign u_row_re = {{(SUM_W-U_W-7){u_re_q[U_W-1]}}, u_re_q, 7'h40};
  assign u_row_im = {{(SUM_W-U_W-7){u_im_q[U_W-1]}}, u_im_q, 7'h40};

  assign w_sum_re = (u_row_re ^ pu_prev_sum_re ^ pu_prev_carry_re)
                  + (((u_row_re & pu_prev_sum_re) | (u_row_re & pu_prev_carry_re) | (pu_prev_sum_re & pu_prev_carry_re)) << 1);
  assign w_sum_im = (u_row_im ^ pu_prev_sum_im ^ pu_prev_carry_im)
                  + (((u_row_im & pu_prev_sum_im) | (u_row_im & pu_prev_carry_im) | (pu_prev_sum_im & pu_prev_carry_im)) << 1);

  assign w_re = (w_sum_re[SUM_W-1:24] == {4{w_sum_re[SUM_W-1]}}) ? w_sum_re[24:7] : {w_sum_re[SUM_W-1], {(U_W-1){~w_sum_re[SUM_W-1]}}};
  assign w_im = (w_sum_im[SUM_W-1:24] == {4{w_sum_im[SUM_W-1]}}) ? w_sum_im[24:7] : {w_sum_im[SUM_W-1], {(U_W-1){~w_sum_im[SUM_W-1]}}};

  always_ff @(posedge clk) begin
    w_valid_q <= u_valid_q;
    w_first_q <= u_first_q;
    w_load_q  <= u_load_q;
    w_re_q    <= w_re;
    w_im_q    <= w_im;
  end

  txdfe_clock_gate u_gate_pole2 (
    .clk       (clk),
    .enable    ((u_valid_q & u_load_q) | reset),
    .scan_en   (scan_en),
    .gclk      (pole2_gclk)
  );

  always_ff @(posedge pole2_gclk) begin
    if (reset) begin
      pole2_act_re <= '0;
      pole2_act_im <= '0;
    end else begin
      pole2_act_re <= pole2_re;
      pole2_act_im <= pole2_im;
    end
  end

  // LOOP, FIRST REGISTER: q y[n-1] IN CARRY-SAVE FORM
  logic                    product_gclk;
  logic                    loop_gclk;
  logic                    loop_clear;
  logic [SEC_W-1:0]        y_re_q;             // newest y, second loop register
  logic [SEC_W-1:0]        y_im_q;
  logic [ACC_W-1:0]        qy_sum_re;
  logic [ACC_W-1:0]        qy_carry_re;
  logic [ACC_W-1:0]        qy_sum_im;
  logic [ACC_W-1:0]        qy_carry_im;
  logic [ACC_W-1:0]        qy_sum_re_q;
  logic [ACC_W-1:0]        qy_carry_re_q;
  logic [ACC_W-1:0]        qy_sum_im_q;
  logic [ACC_W-1:0]        qy_carry_im_q;

  // q y = (q.re y.re - q.im y.im) + j (q.re y.im + q.im y.re)
  txdfe_product_sum #(
    .MULTIPLICAND_W (SEC_W),
    .DIGITS         (P2_W / 2),
    .WIDTH          (ACC_W)
  ) u_qy_re (
    .a     (y_re_q),
    .a_neg (pole2_neg_re),
    .a_one (pole2_one_re),
    .a_two (pole2_two_re),
    .b     (y_im_q),
    .b_neg (~pole2_neg_im),
    .b_one (pole2_one_im),
    .b_two (pole2_two_im),
    .sum   (qy_sum_re),
    .carry (qy_carry_re)
  );

  txdfe_product_sum #(
    .MULTIPLICAND_W (SEC_W),
    .DIGITS         (P2_W / 2),
    .WIDTH          (ACC_W)
  ) u_qy_im (
    .a     (y_im_q),
    .a_neg (pole2_neg_re),
    .a_one (pole2_one_re),
    .a_two (pole2_two_re),
    .b     (y_re_q),
    .b_neg (pole2_neg_im),
    .b_one (pole2_one_im),
    .b_two (pole2_two_im),
    .sum   (qy_sum_im),
    .carry (qy_carry_im)
  );

  // The first sample of a packet must see q y[n-2] = 0 and leave q y[n-1] = 0
  // for the next one. The first register is cleared in the cycle before that
  // sample arrives and again while it passes, so the adder path below carries
  // no mask.
  assign loop_clear = (u_valid_q & u_first_q) | (w_valid_q & w_first_q);

  // LOOP, SECOND REGISTER: y = sat16(round(w 2^14 + q y[n-2], 14))
  logic [ACC_W-1:0]        w_row_re;
  logic [ACC_W-1:0]        w_row_im;
  logic [ACC_W-1:0]        y_sum_re;
  logic [ACC_W-1:0]        y_sum_im;
  logic [SEC_W-1:0]        y_re;
  logic [SEC_W-1:0]        y_im;

  // w 2^14 with the rounding half in bit 13
  assign w_row_re = {{(ACC_W-U_W-14){w_re_q[U_W-1]}}, w_re_q, 14'h2000};
  assign w_row_im = {{(ACC_W-U_W-14){w_im_q[U_W-1]}}, w_im_q, 14'h2000};

  assign y_sum_re = (w_row_re ^ qy_sum_re_q ^ qy_carry_re_q)
                  + (((w_row_re & qy_sum_re_q) | (w_row_re & qy_carry_re_q) | (qy_sum_re_q & qy_carry_re_q)) << 1);
  assign y_sum_im = (w_row_im ^ qy_sum_im_q ^ qy_carry_im_q)
                  + (((w_row_im & qy_sum_im_q) | (w_row_im & qy_carry_im_q) | (qy_sum_im_q & qy_carry_im_q)) << 1);

  assign y_re = (y_sum_re[ACC_W-1:29] == {(ACC_W-29){y_sum_re[ACC_W-1]}}) ? y_sum_re[29:14] : {y_sum_re[ACC_W-1], {(SEC_W-1){~y_sum_re[ACC_W-1]}}};
  assign y_im = (y_sum_im[ACC_W-1:29] == {(ACC_W-29){y_sum_im[ACC_W-1]}}) ? y_sum_im[29:14] : {y_sum_im[ACC_W-1], {(SEC_W-1){~y_sum_im[ACC_W-1]}}};

  // Both loop registers load on the same valid.
  txdfe_clock_gate u_gate_product (
    .clk       (clk),
    .enable    (w_valid_q | loop_clear),
    .scan_en   (scan_en),
    .gclk      (product_gclk)
  );

  txdfe_clock_gate u_gate_loop (
    .clk       (clk),
    .enable    (w_valid_q),
    .scan_en   (scan_en),
    .gclk      (loop_gclk)
  );

  always_ff @(posedge product_gclk) begin
    if (loop_clear) begin
      qy_sum_re_q   <= '0;
      qy_carry_re_q <= '0;
      qy_sum_im_q   <= '0;
      qy_carry_im_q <= '0;
    end else begin
      qy_sum_re_q   <= qy_sum_re;
      qy_carry_re_q <= qy_carry_re;
      qy_sum_im_q   <= qy_sum_im;
      qy_carry_im_q <= qy_carry_im;
    end
  end

  always_ff @(posedge loop_gclk) begin
    y_re_q <= y_re;
    y_im_q <= y_im;
  end

  // SECTION OUTPUT
  logic y_valid_q;
  logic y_first_q;
  logic y_load_q;

  always_ff @(posedge clk) begin
    y_valid_q <= w_valid_q;
    y_first_q <= w_first_q;
    y_load_q  <= w_load_q;
    out_valid <= y_valid_q;
    out_first <= y_first_q;
    out_load  <= y_load_q;
    out_re    <= y_re_q;
    out_im    <= y_im_q;
  end

  assign out_early_load = y_valid_q & y_load_q;

endmodule
