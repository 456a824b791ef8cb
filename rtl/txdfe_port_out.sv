// DAC port registers along the south edge, zero while the clk domain is in reset.
module txdfe_port_out
  import txdfe_pkg::*;
(
  input  logic clk,
  input  logic rst_n,                              // tile reset register, registered again here
  input  logic [CHAINS*LANE_W-1:0] lane,
  output logic [CHAINS*LANE_W-1:0] dac_sample
);

  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  for (genvar l = 0; l < CHAINS; l++) begin : g_lane
    always_ff @(posedge clk) begin
      if (!rst_q) begin
        dac_sample[LANE_W*l +: LANE_W] <= '0;
      end else begin
        dac_sample[LANE_W*l +: LANE_W] <= lane[LANE_W*l +: LANE_W];
      end
    end
  end

endmodule
