// Numerically controlled oscillator giving the mixer its cosine and sine as radix-4 digits.
module txdfe_nco
  import txdfe_pkg::*;
(
  input  logic               clk,
  input  logic               reset,
  input  logic               scan_en,

  input  logic               in_valid,
  input  logic               in_first,
  input  logic               in_load,         // first sample of a packet that takes new words
  input  logic [PHASE_W-1:0] frequency,       // new words of the packet
  input  logic [PHASE_W-1:0] offset,          // with the rounding half already added

  output logic [TRIG_W/2-1:0]     cos_neg,
  output logic [TRIG_W/2-1:0]     cos_one,
  output logic [TRIG_W/2-1:0]     cos_two,
  output logic [TRIG_W/2-1:0]     sin_neg,
  output logic [TRIG_W/2-1:0]     sin_one,
  output logic [TRIG_W/2-1:0]     sin_two
);

  localparam int DIGITS = TRIG_W / 2;

  // WORDS IN EFFECT
  logic               word_gclk;
  logic               word_take;
  logic [PHASE_W-1:0] frequency_act;
  logic [PHASE_W-1:0] offset_act;

  assign word_take = in_valid & in_load;

  txdfe_clock_gate u_gate_word (
    .clk       (clk),
    .enable    (word_take | reset),
    .scan_en   (scan_en),
    .gclk      (word_gclk)
  );

  // The offset is held with 2^13 added, so the phase already carries the
  // rounding half of the table address. Out of reset that is offset zero.
  always_ff @(posedge word_gclk) begin
    if (reset) begin
      frequency_act <= '0;
      offset_act    <= PHASE_W'(1 << (PHASE_W - TRIG_ADDR_W - 1));
    end else begin
      frequency_act <= frequency;
      offset_act    <= offset;
    end
  end

  // PHASE ACCUMULATOR
  logic               phase_gclk;
  logic [PHASE_W-1:0] start_phase;
  logic [PHASE_W-1:0] phase_q;

  assign start_phase = in_load ? offset : offset_act;

  txdfe_clock_gate u_gate_phase (
    .clk       (clk),
    .enable    (in_valid),
    .scan_en   (scan_en),
    .gclk      (phase_gclk)
  );

  always_ff @(posedge phase_gclk) begin
    if (in_first) begin
      phase_q <= start_phase;
    end else begin
      phase_q <= phase_q + frequency_act;
    end
  end

  // TABLE AND QUADRANT
  logic [TRIG_ADDR_W-1:0] address;
  logic [1:0]             quadrant;
  logic [10:0]            table_sine;
  logic [10:0]            table_cosine;
  logic [10:0]            sine_magnitude;
  logic [10:0]            cosine_magnitude;
  logic                   sine_negative;
  logic                   cosine_negative;
  logic [DIGITS-1:0]      sine_neg;
  logic [DIGITS-1:0]      sine_one;
  logic [DIGITS-1:0]      sine_two;
  logic [DIGITS-1:0]      cosine_neg;
  logic [DIGITS-1:0]      cosine_one;
  logic [DIGITS-1:0]      cosine_two;

  assign address  = phase_q[PHASE_W-1:PHASE_W-TRIG_ADDR_W];
  assign quadrant = address[TRIG_ADDR_W-1:TRIG_ADDR_W-2];

  txdfe_nco_table u_table (
    .index  (address[TRIG_ADDR_W-3:0]),
    .sine   (table_sine),
    .cosine (table_cosine)
  );

  // Quadrants 1 and 3 swap the two table entries, the sign follows the quadrant.
  assign sine_magnitude   = quadrant[0] ? table_cosine : table_sine;
  assign cosine_magnitude = quadrant[0] ? table_sine : table_cosine;
  assign sine_negative    = quadrant[1];
  assign cosine_negative  = quadrant[1] ^ quadrant[0];

  txdfe_booth_recode #(.WIDTH(TRIG_W)) u_recode_sine (
    .value ({1'b0, sine_magnitude}),
    .neg   (sine_neg),
    .one   (sine_one),
    .two   (sine_two)
  );

  txdfe_booth_recode #(.WIDTH(TRIG_W)) u_recode_cosine (
    .value ({1'b0, cosine_magnitude}),
    .neg   (cosine_neg),
    .one   (cosine_one),
    .two   (cosine_two)
  );

  // Negating every digit negates the value.
  always_ff @(posedge clk) begin
    sin_neg   <= sine_neg ^ {DIGITS{sine_negative}};
    sin_one   <= sine_one;
    sin_two   <= sine_two;
    cos_neg   <= cosine_neg ^ {DIGITS{cosine_negative}};
    cos_one   <= cosine_one;
    cos_two   <= cosine_two;
  end

endmodule
