// Two-flop synchroniser with a bypass for test mode.
module txdfe_sync (
  input  logic clk,
  input  logic bypass,   // scan_mode for reset synchronisers, else tied low
  input  logic d,
  output logic q
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= d;
    stage2 <= stage1;
  end

  assign q = bypass ? d : stage2;

endmodule
