// Two register stages of a radio's configuration bus on its way along the tile row.
module txdfe_cfg_pipe
  import txdfe_pkg::*;
(
  input  logic clk,
  input  logic in_valid,
  input  logic [CFG_ADDR_W-1:0] in_addr,
  input  logic [CFG_DATA_W-1:0] in_data,
  input  logic in_swap,
  input  logic in_swap_nco,
  output logic out_valid,
  output logic [CFG_ADDR_W-1:0] out_addr,
  output logic [CFG_DATA_W-1:0] out_data,
  output logic out_swap,
  output logic out_swap_nco
);

  logic stage_valid;
  logic [CFG_ADDR_W-1:0] stage_addr;
  logic [CFG_DATA_W-1:0] stage_data;
  logic stage_swap;
  logic stage_swap_nco;

  // Beats and swap take the same two cycles. The loader is reset at the same time as the
  // tiles, so both stages are flushed before any tile leaves reset.
  always_ff @(posedge clk) begin
    stage_valid <= in_valid;
    stage_addr <= in_addr;
    stage_data <= in_data;
    stage_swap <= in_swap;
    stage_swap_nco <= in_swap_nco;
    out_valid <= stage_valid;
    out_addr <= stage_addr;
    out_data <= stage_data;
    out_swap <= stage_swap;
    out_swap_nco <= stage_swap_nco;
  end

endmodule
