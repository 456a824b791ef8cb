// Radix-4 recoding of a two's complement multiplier into signed digits.
module txdfe_booth_recode #(
  parameter int WIDTH = 16
) (
  input  logic [WIDTH-1:0]   value,
  output logic [WIDTH/2-1:0] neg,
  output logic [WIDTH/2-1:0] one,       // digit magnitude 1
  output logic [WIDTH/2-1:0] two        // digit magnitude 2
);

  // A digit 111 is minus zero: neg is set with no magnitude, which the
  // correction row of the product turns back into zero.
  for (genvar i = 0; i < WIDTH / 2; i++) begin : g_digit
    logic [2:0] bits;

    if (i == 0) begin : g_low
      assign bits = {value[1:0], 1'b0};
    end else begin : g_upper
      assign bits = value[2*i+1:2*i-1];
    end

    assign neg[i] = bits[2];
    assign one[i] = bits[1] ^ bits[0];
    assign two[i] = (bits == 3'b011) | (bits == 3'b100);
  end

endmodule
