// Pilot product T = Y conj(H) p, exact, in two stages (carry-save products, then the add).
// The sign p is folded into the Booth digits, so a negated product costs nothing extra.
module pilot_product (
  input  logic clk,
  input  logic in_valid,
  input  logic [31:0] y,
  input  logic [31:0] h,
  input  logic neg,
  output logic out_valid,
  output logic [32:0] t_i,
  output logic [32:0] t_q
);

  logic [32:0] real_sum;
  logic [32:0] real_carry;
  logic [32:0] imag_sum;
  logic [32:0] imag_carry;

  // Y_I H_I + Y_Q H_Q
  mul_csa #(
    .TERMS(2),
    .A_WIDTH(16),
    .B_WIDTH(16),
    .B_SIGNED(1'b1),
    .WIDTH(33)
  ) u_real (
    .a({y[31:16], y[15:0]}),
    .b({h[31:16], h[15:0]}),
    .negate({neg, neg}),
    .addend('0),
    .sum(real_sum),
    .carry(real_carry)
  );

  // Y_Q H_I - Y_I H_Q
  mul_csa #(
    .TERMS(2),
    .A_WIDTH(16),
    .B_WIDTH(16),
    .B_SIGNED(1'b1),
    .WIDTH(33)
  ) u_imag (
    .a({y[15:0], y[31:16]}),
    .b({h[31:16], h[15:0]}),
    .negate({~neg, neg}),
    .addend('0),
    .sum(imag_sum),
    .carry(imag_carry)
  );

  logic valid_q;
  logic [32:0] real_sum_q;
  logic [32:0] real_carry_q;
  logic [32:0] imag_sum_q;
  logic [32:0] imag_carry_q;
  logic valid_out_q;
  logic [32:0] real_q;
  logic [32:0] imag_q;

  always_ff @(posedge clk) begin
    valid_q <= in_valid;
    valid_out_q <= valid_q;
  end

  always_ff @(posedge clk) begin
    real_sum_q <= real_sum;
    real_carry_q <= real_carry;
    imag_sum_q <= imag_sum;
    imag_carry_q <= imag_carry;
    real_q <= real_sum_q + real_carry_q;
    imag_q <= imag_sum_q + imag_carry_q;
  end

  assign out_valid = valid_out_q;
  assign t_i = real_q;
  assign t_q = imag_q;

endmodule
