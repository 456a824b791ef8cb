// Modem port registers along the north edge.
module txdfe_port_in
  import txdfe_pkg::*;
(
  input  logic clk,
  input  logic [CHAINS*MDM_W-1:0] mdm_sample,
  input  logic [RADIOS-1:0] mdm_pkt_start,
  input  logic [RADIOS*7-1:0] mdm_punct_idx,
  output logic [CHAINS*MDM_W-1:0] sample,
  output logic [RADIOS-1:0] packet_start,
  output logic [RADIOS*7-1:0] puncture_index
);

  // The data path flushes itself, so none of these is reset
  always_ff @(posedge clk) begin
    sample <= mdm_sample;
    packet_start <= mdm_pkt_start;
    puncture_index <= mdm_punct_idx;
  end

endmodule
