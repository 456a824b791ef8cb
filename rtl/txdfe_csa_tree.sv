// Carry-save reduction of a set of rows to two rows of the same sum, modulo 2^WIDTH.
module txdfe_csa_tree #(
  parameter int ROWS  = 3,
  parameter int WIDTH = 8
) (
  input  logic [WIDTH-1:0] rows [ROWS],
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry
);

  function automatic int rows_after(input int levels);
    int count;
    count = ROWS;
    for (int l = 0; l < levels; l++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  function automatic int tree_levels();
    int levels;
    levels = 0;
    while (rows_after(levels) > 2) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = tree_levels();

  // Every level turns each group of three rows into a sum row and a carry row.
  for (genvar l = 0; l <= LEVELS; l++) begin : g_level
    localparam int COUNT = rows_after(l);

    logic [WIDTH-1:0] level_rows [COUNT];

    if (l == 0) begin : g_inputs
      assign level_rows = rows;
    end else begin : g_compress
      localparam int GROUPS = rows_after(l - 1) / 3;

      for (genvar g = 0; g < GROUPS; g++) begin : g_group
        logic [WIDTH-1:0] a;
        logic [WIDTH-1:0] b;
        logic [WIDTH-1:0] c;

        assign a = g_level[l-1].level_rows[3*g];
        assign b = g_level[l-1].level_rows[3*g+1];
        assign c = g_level[l-1].level_rows[3*g+2];

        assign level_rows[2*g]   = a ^ b ^ c;
        assign level_rows[2*g+1] = ((a & b) | (a & c) | (b & c)) << 1;
      end

      for (genvar r = 2 * GROUPS; r < COUNT; r++) begin : g_pass
        assign level_rows[r] = g_level[l-1].level_rows[r+GROUPS];
      end
    end
  end

  assign sum   = g_level[LEVELS].level_rows[0];
  assign carry = g_level[LEVELS].level_rows[1];

endmodule
