// DAC port registers along the south edge.
module txdfe_port_out
  import txdfe_pkg::*;
(
  input  logic clk,
  input  logic [CHAINS*LANE_W-1:0] lane,
  output logic [CHAINS*LANE_W-1:0] dac_sample
);

  // The tiles' lane registers are zero in reset, so the strip needs no reset of
  // its own. A reset here would fan out to all 1,344 registers across the die.
  always_ff @(posedge clk) begin
    dac_sample <= lane;
  end

endmodule
