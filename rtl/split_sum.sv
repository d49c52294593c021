// Wide accumulator cut into parts with registered carries. The low part is LOW bits wide and the others CHUNK
// bits. Each part adds its own bits of the addend and the carry that the part below registered in the cycle
// before, so the value is exact once settled is high. A carry out of the top part means the exact sum passed the
// largest value. With SATURATE the value then reads all ones until clear, and overflow also pulses for every later
// nonzero addend, as a saturating adder would report it.
module split_sum #(
  parameter int WIDTH = 64,
  parameter int LOW = 32,
  parameter int ADD = 33,
  parameter int CHUNK = 16,
  parameter bit SATURATE = 1'b1,
  localparam int PARTS = 1 + (WIDTH - LOW + CHUNK - 1) / CHUNK,
  localparam int SPAN = (LOW > CHUNK) ? LOW : CHUNK
) (
  input  logic             clk,
  input  logic             clear,
  input  logic             add,
  input  logic [ADD-1:0]   addend,
  output logic [WIDTH-1:0] value,
  output logic             settled,
  output logic             overflow,
  output logic             saturated
);

  logic [WIDTH-1:0] sum_q;
  logic [PARTS-1:0] carry_q;
  logic [WIDTH-1:0] sum_next;
  logic [PARTS-1:0] carry_next;
  logic [WIDTH-1:0] addend_wide;
  logic             saturated_q;

  assign addend_wide = add ? WIDTH'(addend) : '0;

  // Parts, each with the carry registered in the cycle before
  always_comb begin
    for (int j = 0; j < PARTS; j++) begin
      int first;
      int width;
      logic [SPAN-1:0] part;
      logic [SPAN-1:0] slice;
      logic [SPAN:0] total;
      first = (j == 0) ? 0 : LOW + (j - 1) * CHUNK;
      width = (j == 0) ? LOW : (((WIDTH - first) < CHUNK) ? (WIDTH - first) : CHUNK);
      part = '0;
      slice = '0;
      for (int b = 0; b < SPAN; b++) begin
        if (b < width) begin
          part[b] = sum_q[first + b];
          slice[b] = addend_wide[first + b];
        end
      end
      total = (SPAN + 1)'(part) + (SPAN + 1)'(slice) + (SPAN + 1)'(carry_q[j]);
      for (int b = 0; b < SPAN; b++) begin
        if (b < width) begin
          sum_next[first + b] = total[b];
        end
      end
      carry_next[j] = total[width];
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      sum_q <= '0;
      carry_q <= '0;
      saturated_q <= 1'b0;
    end else begin
      sum_q <= sum_next;
      carry_q[0] <= 1'b0;
      for (int j = 1; j < PARTS; j++) begin
        carry_q[j] <= carry_next[j-1];
      end
      if (carry_next[PARTS-1]) begin
        saturated_q <= 1'b1;
      end
    end
  end

  assign overflow = carry_next[PARTS-1] || (SATURATE && saturated_q && add && (addend != '0));
  assign settled = carry_q == '0;
  assign saturated = SATURATE && saturated_q;
  assign value = (SATURATE && saturated_q) ? '1 : sum_q;

endmodule
