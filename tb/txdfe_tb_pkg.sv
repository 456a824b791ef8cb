package txdfe_tb_pkg;

  import txdfe_pkg::*;
  import txdfe_interp_pkg::*;

  // DERIVED TIMING
  localparam int LATENCY_BASE = 12 + 4 * NOTCH_SECTIONS;   // L0, first strobe to first DAC sample
  localparam int MAX_SECTIONS = 2;

  // SPECIFICATION LIMITS
  localparam real RATE_LIMIT_MSPS = 3200.0;      // least output rate of any chain
  localparam int LATENCY_LIMIT_CYCLES = 24;      // most, strobe to first DAC sample
  localparam int SPREAD_LIMIT_CYCLES = 0;        // most, between chains for the same strobe timing

  // STROBE PATTERNS
  localparam bit [4:0] PATTERN [10] = '{
    5'b11100, 5'b11010, 5'b11001, 5'b10110, 5'b10101,
    5'b10011, 5'b01110, 5'b01101, 5'b01011, 5'b00111
  };

  // Strobe of each pattern's period that a missing-strobe case leaves out, 0 to 2. The next strobe follows
  // within two cycles and no three cycles go empty, so the stream goes on. That strobe's sample also keeps a
  // delay in the rate converter of at least one cycle, as in a legal stream, so no underflow adds an error.
  localparam int MISSING_STROBE [10] = '{1, 0, 0, 1, 0, 2, 1, 0, 1, 1};

  typedef struct {
    int zre;
    int zim;
    int pre;
    int pim;
    int qre;
    int qim;
  } section_coef_t;

  typedef struct {
    int xre;   // x[n-1]
    int xim;
    int ure;   // u[n-1]
    int uim;
    int y1re;  // y[n-1]
    int y1im;
    int y2re;  // y[n-2]
    int y2im;
  } section_state_t;

  int cos_table [1024];
  int sin_table [1024];

  // ROUNDING AND SATURATION
  function automatic longint round_half_up(longint value, int shift);
    return (value + (longint'(1) <<< (shift - 1))) >>> shift;
  endfunction

  function automatic int saturate(longint value, int width);
    longint high;
    longint low;
    high = (longint'(1) <<< (width - 1)) - 1;
    low = -(longint'(1) <<< (width - 1));
    if (value > high) return int'(high);
    if (value < low) return int'(low);
    return int'(value);
  endfunction

  // COEFFICIENTS
  function automatic section_coef_t coef_from_word(logic [63:0] word);
    section_coef_t coef;
    coef.zre = int'($signed(word[9:0]));
    coef.zim = int'($signed(word[19:10]));
    coef.pre = int'($signed(word[27:20]));
    coef.pim = int'($signed(word[35:28]));
    coef.qre = saturate(longint'(coef.pre) * coef.pre - longint'(coef.pim) * coef.pim, P2_W);
    coef.qim = saturate(2 * longint'(coef.pre) * coef.pim, P2_W);
    return coef;
  endfunction

  function automatic section_coef_t coef_zero();
    section_coef_t coef;
    coef = '{default: 0};
    return coef;
  endfunction

  function automatic section_state_t state_zero();
    section_state_t state;
    state = '{default: 0};
    return state;
  endfunction

  // NOTCH SECTION
  function automatic void notch_step(input section_coef_t coef, inout section_state_t state,
                                     input int xre, input int xim, output int yre, output int yim);
    int ure;
    int uim;
    int wre;
    int wim;
    ure = saturate(round_half_up((longint'(xre) <<< 8)
                   - (longint'(coef.zre) * state.xre - longint'(coef.zim) * state.xim), 8), U_W);
    uim = saturate(round_half_up((longint'(xim) <<< 8)
                   - (longint'(coef.zre) * state.xim + longint'(coef.zim) * state.xre), 8), U_W);
    wre = saturate(round_half_up((longint'(ure) <<< 7)
                   + (longint'(coef.pre) * state.ure - longint'(coef.pim) * state.uim), 7), U_W);
    wim = saturate(round_half_up((longint'(uim) <<< 7)
                   + (longint'(coef.pre) * state.uim + longint'(coef.pim) * state.ure), 7), U_W);
    yre = saturate(round_half_up((longint'(wre) <<< 14)
                   + (longint'(coef.qre) * state.y2re - longint'(coef.qim) * state.y2im), 14), SEC_W);
    yim = saturate(round_half_up((longint'(wim) <<< 14)
                   + (longint'(coef.qre) * state.y2im + longint'(coef.qim) * state.y2re), 14), SEC_W);
    state.xre = xre;
    state.xim = xim;
    state.ure = ure;
    state.uim = uim;
    state.y2re = state.y1re;
    state.y2im = state.y1im;
    state.y1re = yre;
    state.y1im = yim;
  endfunction

  // NCO AND MIXER
  function automatic void init_trig();
    real angle;
    for (int a = 0; a < 1024; a++) begin
      angle = 2.0 * 3.14159265358979323846 * real'(a) / 1024.0;
      cos_table[a] = int'($floor(2047.0 * $cos(angle) + 0.5));
      sin_table[a] = int'($floor(2047.0 * $sin(angle) + 0.5));
    end
  endfunction

  function automatic void mix(input int yre, input int yim, input int unsigned phase,
                              output int mre, output int mim);
    int address;
    int c;
    int s;
    address = int'(((phase & 32'hff_ffff) + 32'd8192) >> 14) & 1023;
    c = cos_table[address];
    s = sin_table[address];
    mre = saturate(round_half_up(longint'(yre) * c - longint'(yim) * s, 11), SEC_W);
    mim = saturate(round_half_up(longint'(yre) * s + longint'(yim) * c, 11), SEC_W);
  endfunction

  // INTERPOLATOR
  function automatic int tap(int k);
    return (k < TAPS / 2) ? int'(TAP[k]) : int'(TAP[TAPS - 1 - k]);
  endfunction

  // history[m] holds x[i - m]
  function automatic int interp_phase(int history [6], int p);
    longint sum;
    sum = 0;
    for (int m = 0; m < 6; m++) sum += longint'(tap(p + 5 * m)) * history[m];
    return saturate(round_half_up(sum, 13), OUT_W);
  endfunction

  function automatic logic [27:0] pack_sample(int ire, int qim);
    logic [13:0] i14;
    logic [13:0] q14;
    i14 = ire[13:0];
    q14 = qim[13:0];
    return {q14, i14};
  endfunction

  // NUMBERS FOR STIMULUS
  function automatic int unsigned next_random(inout int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

endpackage
