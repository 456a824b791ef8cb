// Staged NCO frequency and phase offset words of every chain, on pclk.
module txdfe_nco_regs
  import txdfe_pkg::*;
(
  input  logic pclk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic write,
  input  logic [3:0] chain,
  input  logic offset,                        // phase offset rather than frequency
  input  logic [PHASE_W-1:0] write_data,
  output logic [PHASE_W-1:0] read_data,
  output logic [CHAINS*2*PHASE_W-1:0] words   // chain c: offset and frequency at [48c+47:48c]
);

  logic [PHASE_W-1:0] load_data;
  logic [PHASE_W-1:0] frequency_read [CHAINS];
  logic [PHASE_W-1:0] offset_read [CHAINS];

  // Every word shares one load value; the clock gates pick the word
  assign load_data = rst_n ? write_data : '0;

  for (genvar c = 0; c < CHAINS; c++) begin : g_chain
    logic frequency_clk;
    logic offset_clk;
    logic [PHASE_W-1:0] frequency;
    logic [PHASE_W-1:0] phase_offset;

    txdfe_clock_gate u_frequency_gate (
      .clk     (pclk),
      .enable  (~rst_n | (write & ~offset & (chain == 4'(c)))),
      .scan_en (scan_en),
      .gclk    (frequency_clk)
    );

    txdfe_clock_gate u_offset_gate (
      .clk     (pclk),
      .enable  (~rst_n | (write & offset & (chain == 4'(c)))),
      .scan_en (scan_en),
      .gclk    (offset_clk)
    );

    always_ff @(posedge frequency_clk) begin
      frequency <= load_data;
    end

    always_ff @(posedge offset_clk) begin
      phase_offset <= load_data;
    end

    assign words[2*PHASE_W*c +: 2*PHASE_W] = {phase_offset, frequency};
    assign frequency_read[c] = frequency;
    assign offset_read[c] = phase_offset;
  end

  assign read_data = offset ? offset_read[chain] : frequency_read[chain];

endmodule
