// Transposed polyphase interpolator by five, 30 symmetric taps, three cycles.
module txdfe_interp
  import txdfe_pkg::*;
  import txdfe_interp_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    scan_en,

  input  logic                    in_valid,
  input  logic                    in_start,     // first sample of a stream
  input  logic                    in_flush,     // zero input that pushes out the tail
  input  logic                    in_end,       // last flush input of a stream
  input  logic [SEC_W-1:0]        in_re,
  input  logic [SEC_W-1:0]        in_im,

  output logic                    out_valid,
  output logic                    out_start,
  output logic                    out_end,
  output logic [OUT_W-1:0]        out_re [INTERP],  // phase p is output sample 5i + p
  output logic [OUT_W-1:0]        out_im [INTERP]
);

  localparam int DISTINCT = TAPS / 2;
  localparam int SHIFT = 13;                   // Q2.14 times Q2.12 down to Q1.13
  localparam int HALF = 1 << (SHIFT - 1);
  localparam int X_MAX = 1 << (SEC_W - 1);     // largest input magnitude

  function automatic int magnitude(input int value);
    return value < 0 ? -value : value;
  endfunction

  // Two's complement width that holds every value from -bound to bound.
  function automatic int signed_bits(input longint bound);
    int bits;
    bits = 1;
    while ((longint'(1) << (bits - 1)) <= bound) begin
      bits++;
    end
    return bits;
  endfunction

  function automatic int tap(input int k);
    return int'(TAP[k < DISTINCT ? k : TAPS - 1 - k]);
  endfunction

  function automatic int product_bits(input int j);
    return signed_bits(longint'(X_MAX) * magnitude(tap(j)));
  endfunction

  // Width of the partial sum of phase p that starts at tap p + 5m.
  function automatic int sum_bits(input int p, input int m);
    longint bound;
    bound = longint'(HALF);
    for (int l = m; l < TAPS / INTERP; l++) begin
      bound = bound + longint'(X_MAX) * magnitude(tap(p + INTERP * l));
    end
    return signed_bits(bound);
  endfunction

  // Non-adjacent signed-digit form of a tap: bit k of the first word is a
  // digit +1, of the second word a digit -1.
  function automatic logic [2*COEF_W-1:0] signed_digits(input int value);
    logic [COEF_W-1:0] plus;
    logic [COEF_W-1:0] minus;
    int rest;
    plus = '0;
    minus = '0;
    rest = value;
    for (int k = 0; k < COEF_W; k++) begin
      if (rest % 2 != 0) begin
        if (((rest % 4) + 4) % 4 == 1) begin
          plus[k] = 1'b1;
          rest = rest - 1;
        end else begin
          minus[k] = 1'b1;
          rest = rest + 1;
        end
      end
      rest = rest / 2;
    end
    return {minus, plus};
  endfunction

  function automatic int digit_count(input logic [COEF_W-1:0] digits);
    int count;
    count = 0;
    for (int k = 0; k < COEF_W; k++) begin
      count = count + int'(digits[k]);
    end
    return count;
  endfunction

  // MARKERS
  logic zero_input;
  logic product_valid_q;
  logic product_start_q;
  logic product_end_q;
  logic sum_valid_q;
  logic sum_start_q;
  logic sum_end_q;
  logic sum_gclk;

  assign zero_input = in_flush | reset;

  always_ff @(posedge clk) begin
    product_valid_q <= in_valid | zero_input;
    product_start_q <= in_start;
    product_end_q   <= in_end;
    sum_valid_q     <= product_valid_q;
    sum_start_q     <= product_start_q;
    sum_end_q       <= product_end_q;
    out_valid       <= sum_valid_q;
    out_start       <= sum_start_q;
    out_end         <= sum_end_q;
  end

  // The partial sums are state and load only on a valid input.
  txdfe_clock_gate u_gate_sum (
    .clk       (clk),
    .enable    (product_valid_q),
    .scan_en   (scan_en),
    .gclk      (sum_gclk)
  );

  // Row of digit k among the nonzero digits of a tap.
  function automatic int row_of(input logic [COEF_W-1:0] plus, input logic [COEF_W-1:0] minus, input int k);
    int index;
    index = 0;
    for (int d = 0; d < k; d++) begin
      index = index + int'(plus[d]) + int'(minus[d]);
    end
    return index;
  endfunction

  for (genvar c = 0; c < 2; c++) begin : g_part
    logic [SEC_W-1:0] x;

    if (c == 0) begin : g_re
      assign x = in_re;
    end else begin : g_im
      assign x = in_im;
    end

    // PRODUCTS x h[j], ONE PER DISTINCT TAP
    for (genvar j = 0; j < DISTINCT; j++) begin : g_product
      localparam int WIDTH = product_bits(j);
      localparam logic [2*COEF_W-1:0] DIGITS = signed_digits(int'(TAP[j]));
      localparam logic [COEF_W-1:0] PLUS = DIGITS[COEF_W-1:0];
      localparam logic [COEF_W-1:0] MINUS = DIGITS[2*COEF_W-1:COEF_W];
      localparam int ROWS = digit_count(PLUS) + digit_count(MINUS) + 1;

      // -(x 2^k) is taken as (~x) 2^k plus 2^k, and the 2^k of every minus
      // digit is collected in one constant row.
      localparam logic [WIDTH-1:0] CORRECTION = WIDTH'(MINUS);

      logic [WIDTH-1:0] x_wide;
      logic [WIDTH-1:0] rows [ROWS];
      logic [WIDTH-1:0] row_sum;
      logic [WIDTH-1:0] row_carry;
      logic [WIDTH-1:0] product;
      logic [WIDTH-1:0] product_q;

      assign x_wide = {{(WIDTH-SEC_W){x[SEC_W-1]}}, x};

      for (genvar k = 0; k < COEF_W; k++) begin : g_digit
        localparam int ROW = row_of(PLUS, MINUS, k);

        if (PLUS[k]) begin : g_plus
          assign rows[ROW] = x_wide << k;
        end else if (MINUS[k]) begin : g_minus
          assign rows[ROW] = (~x_wide) << k;
        end
      end

      assign rows[ROWS-1] = CORRECTION;

      if (ROWS > 2) begin : g_tree
        txdfe_csa_tree #(
          .ROWS  (ROWS),
          .WIDTH (WIDTH)
        ) u_tree (
          .rows  (rows),
          .sum   (row_sum),
          .carry (row_carry)
        );
      end else begin : g_pair
        assign row_sum   = rows[0];
        assign row_carry = rows[1];
      end

      assign product = row_sum + row_carry;

      // A flush input is a zero sample.
      always_ff @(posedge clk) begin
        product_q <= zero_input ? '0 : product;
      end
    end

    // PARTIAL SUMS AND OUTPUTS
    // Output sample 5i + p is h[p] x[i] plus the partial sum of phase p, which
    // holds h[p + 5m] x[i - m] for m = 1 to 5. Every partial sum carries the
    // rounding half once, so an empty one is HALF rather than zero. The five
    // zero inputs that end every stream leave all of them empty, and so does
    // a reset, which feeds zero inputs as long as it lasts. A stream therefore
    // starts from empty partial sums without a mask on the adders.
    for (genvar p = 0; p < INTERP; p++) begin : g_phase
      for (genvar m = 0; m < TAPS / INTERP; m++) begin : g_term
        localparam int K = p + INTERP * m;
        localparam int J = K < DISTINCT ? K : TAPS - 1 - K;
        localparam int WIDTH = sum_bits(p, m);
        localparam int PRODUCT_W = product_bits(J);

        logic [WIDTH-1:0] term;
        logic [WIDTH-1:0] older;
        // verilator lint_off UNUSEDSIGNAL
        logic [WIDTH-1:0] total;               // the output drops the bits below SHIFT
        // verilator lint_on UNUSEDSIGNAL

        assign term = {{(WIDTH-PRODUCT_W){g_product[J].product_q[PRODUCT_W-1]}}, g_product[J].product_q};

        if (m == TAPS / INTERP - 1) begin : g_last
          assign older = WIDTH'(HALF);
        end else begin : g_chain
          localparam int OLDER_W = sum_bits(p, m + 1);

          logic [OLDER_W-1:0] held;

          assign held  = g_term[m+1].g_state.sum_q;
          assign older = {{(WIDTH-OLDER_W){held[OLDER_W-1]}}, held};
        end

        assign total = term + older;

        if (m > 0) begin : g_state
          logic [WIDTH-1:0] sum_q;

          always_ff @(posedge sum_gclk) begin
            sum_q <= total;
          end
        end else begin : g_output
          logic [WIDTH-SHIFT-1:0] rounded_q;

          always_ff @(posedge clk) begin
            rounded_q <= total[WIDTH-1:SHIFT];
          end
        end
      end

      // ROUND AND SATURATE
      localparam int ROUNDED_W = sum_bits(p, 0) - SHIFT;

      logic [ROUNDED_W-1:0] rounded;
      logic [OUT_W-1:0]     saturated;

      assign rounded = g_term[0].g_output.rounded_q;
      assign saturated = (rounded[ROUNDED_W-1:OUT_W-1] == {(ROUNDED_W-OUT_W+1){rounded[ROUNDED_W-1]}}) ? rounded[OUT_W-1:0] : {rounded[ROUNDED_W-1], {(OUT_W-1){~rounded[ROUNDED_W-1]}}};

      logic [OUT_W-1:0] out_q;

      always_ff @(posedge clk) begin
        out_q <= saturated;
      end

      if (c == 0) begin : g_out_re
        assign out_re[p] = out_q;
      end else begin : g_out_im
        assign out_im[p] = out_q;
      end
    end
  end

endmodule
