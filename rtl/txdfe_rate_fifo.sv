// Rate converter from five samples per strobe to three samples every cycle.
module txdfe_rate_fifo
  import txdfe_pkg::*;
(
  input  logic               clk,
  input  logic               reset,
  input  logic               scan_en,

  input  logic               in_valid,
  input  logic               in_start,     // first write of a stream
  input  logic               in_end,       // last write of a stream
  input  logic [OUT_W-1:0]   in_re [INTERP],
  input  logic [OUT_W-1:0]   in_im [INTERP],

  output logic [LANE_W-1:0]  lane,         // read data for the output register
  output logic               error         // overflow or underflow
);

  localparam int LANE_SAMPLES = 3;
  localparam int GROUPS = 6;                   // write groups of five slots
  localparam int SLOTS = GROUPS * INTERP;      // 30
  localparam int READS = SLOTS / LANE_SAMPLES; // read positions of three slots
  localparam int SAMPLE_W = 2 * OUT_W;

  // Writes always start a stream at group 0 and reads at slot 0, so slot s
  // only ever takes phase s mod 5 and only ever feeds lane sample s mod 3.

  // WRITE
  logic [2:0]        group_q;                  // next write group
  logic [2:0]        group;
  logic [GROUPS-1:0] group_write;
  logic [SAMPLE_W-1:0] slot [SLOTS];           // {Q, I}

  assign group = in_start ? 3'd0 : group_q;

  always_ff @(posedge clk) begin
    if (in_valid) begin
      group_q <= (group == 3'(GROUPS - 1)) ? 3'd0 : group + 3'd1;
    end
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic gated_clk;

    assign group_write[g] = in_valid & (group == 3'(g));

    txdfe_clock_gate u_gate (
      .clk       (clk),
      .enable    (group_write[g]),
      .scan_en   (scan_en),
      .gclk      (gated_clk)
    );

    for (genvar p = 0; p < INTERP; p++) begin : g_slot
      logic [SAMPLE_W-1:0] slot_q;

      always_ff @(posedge gated_clk) begin
        slot_q <= {in_im[p], in_re[p]};
      end

      assign slot[INTERP*g+p] = slot_q;
    end
  end

  // READ SCHEDULE
  // Reading starts RATE_START cycles after the first write of a stream and then
  // takes three slots every cycle. It stops at the first empty slot after the
  // last write, which pads the stream's last lane with zeros.
  logic [RATE_START-1:0] arm_q;                // first write seen one to RATE_START cycles ago
  logic              reading_q;
  logic [3:0]        read_q;                   // next read position
  logic              end_written_q;
  logic              read_now;
  logic [3:0]        read;
  logic [SLOTS-1:0]  full_q;
  logic [LANE_SAMPLES-1:0] read_full;
  logic              stop;

  assign read_now = arm_q[RATE_START-1] | reading_q;
  assign read     = arm_q[RATE_START-1] ? 4'd0 : read_q;

  for (genvar j = 0; j < LANE_SAMPLES; j++) begin : g_lane
    logic [SAMPLE_W-1:0] sample;

    // one of ten slots, s = 3 read + j
    always_comb begin
      sample = '0;
      for (int r = 0; r < READS; r++) begin
        if (read == 4'(r)) begin
          sample = slot[LANE_SAMPLES*r+j];
        end
      end
    end

    always_comb begin
      read_full[j] = 1'b0;
      for (int r = 0; r < READS; r++) begin
        if (read == 4'(r)) begin
          read_full[j] = full_q[LANE_SAMPLES*r+j];
        end
      end
    end

    assign lane[SAMPLE_W*j +: SAMPLE_W] = (read_now & read_full[j]) ? sample : '0;
  end

  assign stop = end_written_q & ~read_full[0];

  always_ff @(posedge clk) begin
    if (reset) begin
      arm_q     <= '0;
      reading_q <= 1'b0;
    end else begin
      arm_q     <= {arm_q[RATE_START-2:0], in_valid & in_start};
      reading_q <= (read_now & ~stop) & ~(in_valid & in_start);
    end
  end

  always_ff @(posedge clk) begin
    if (read_now) begin
      read_q <= (read == 4'(READS - 1)) ? 4'd0 : read + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid & in_start) begin
      end_written_q <= 1'b0;
    end else if (in_valid & in_end) begin
      end_written_q <= 1'b1;
    end
  end

  // Between streams the interpolator writes the zero outputs of a reset,
  // which are no stream's samples and are not checked.
  logic writing_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      writing_q <= 1'b0;
    end else if (in_valid & in_start) begin
      writing_q <= 1'b1;
    end else if (in_valid & in_end) begin
      writing_q <= 1'b0;
    end
  end

  // SLOT OCCUPANCY
  logic [SLOTS-1:0] written;
  logic [SLOTS-1:0] taken;

  for (genvar s = 0; s < SLOTS; s++) begin : g_full
    assign written[s] = group_write[s / INTERP];
    assign taken[s]   = read_now & (read == 4'(s / LANE_SAMPLES));
  end

  always_ff @(posedge clk) begin
    if (in_valid & in_start) begin
      full_q <= written;
    end else begin
      full_q <= (full_q & ~taken) | written;
    end
  end

  // ERRORS
  logic overflow;
  logic underflow;

  assign overflow  = in_valid & writing_q & ((full_q & written) != '0);
  assign underflow = read_now & ~end_written_q & (read_full != '1);
  assign error     = overflow | underflow;

endmodule
