// Radix-4 Booth digits of a signed operand, as the one, two and sign selects of every digit
module booth_recode #(
  parameter int WIDTH = 16,
  localparam int DIGITS = (WIDTH + 1) / 2
) (
  input  logic [WIDTH-1:0]  value,
  output logic [DIGITS-1:0] one,
  output logic [DIGITS-1:0] two,
  output logic [DIGITS-1:0] sign
);

  logic [2*DIGITS:0] recoded;

  assign recoded = {(2 * DIGITS)'(signed'(value)), 1'b0};

  for (genvar k = 0; k < DIGITS; k++) begin : g_digit
    assign one[k] = recoded[2*k+1] ^ recoded[2*k];
    assign two[k] = (recoded[2*k+2] & ~recoded[2*k+1] & ~recoded[2*k])
                    | (~recoded[2*k+2] & recoded[2*k+1] & recoded[2*k]);
    assign sign[k] = recoded[2*k+2];
  end

endmodule
