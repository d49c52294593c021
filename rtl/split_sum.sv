// Wide accumulator cut into chunks with registered carries. The addend goes into the low chunk, and each carry
// reaches the next chunk one cycle later, so the value is exact once settled is high. A carry out of the top chunk
// means the exact sum passed the largest value. With SATURATE the value then reads all ones until clear, and
// overflow also pulses for every later nonzero addend, as a saturating adder would report it.
module split_sum #(
  parameter int WIDTH = 64,
  parameter int LOW = 32,
  parameter int ADD = 33,
  parameter int CHUNK = 16,
  parameter bit SATURATE = 1'b1,
  localparam int UPPER = (WIDTH - LOW + CHUNK - 1) / CHUNK,
  localparam int CW = (ADD > LOW) ? (ADD - LOW + 1) : 1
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

  logic [LOW-1:0]         low_q;
  logic [CW-1:0]          low_carry_q;
  logic [WIDTH-1:LOW]     high_q;
  logic [UPPER-1:0]       carry_q;
  logic [LOW+CW-1:0]      low_sum;
  logic [WIDTH-1:LOW]     high_next;
  logic [UPPER-1:0]       carry_next;
  logic                   saturated_q;

  // Low chunk
  assign low_sum = (LOW + CW)'(low_q) + (add ? (LOW + CW)'(addend) : '0);

  // Upper chunks, each with the carry registered in the cycle before
  always_comb begin
    for (int j = 0; j < UPPER; j++) begin
      int first;
      int width;
      logic [CHUNK:0] total;
      logic [CHUNK-1:0] part;
      first = LOW + j * CHUNK;
      width = ((WIDTH - first) < CHUNK) ? (WIDTH - first) : CHUNK;
      part = '0;
      for (int b = 0; b < CHUNK; b++) begin
        if (b < width) begin
          part[b] = high_q[first + b];
        end
      end
      if (j == 0) begin
        total = (CHUNK + 1)'(part) + (CHUNK + 1)'(low_carry_q);
      end else begin
        total = (CHUNK + 1)'(part) + (CHUNK + 1)'(carry_q[j]);
      end
      for (int b = 0; b < CHUNK; b++) begin
        if (b < width) begin
          high_next[first + b] = total[b];
        end
      end
      carry_next[j] = total[width];
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      low_q <= '0;
      low_carry_q <= '0;
      high_q <= '0;
      carry_q <= '0;
      saturated_q <= 1'b0;
    end else begin
      low_q <= low_sum[LOW-1:0];
      low_carry_q <= low_sum[LOW+CW-1:LOW];
      high_q <= high_next;
      for (int j = 1; j < UPPER; j++) begin
        carry_q[j] <= carry_next[j-1];
      end
      carry_q[0] <= 1'b0;
      if (carry_next[UPPER-1]) begin
        saturated_q <= 1'b1;
      end
    end
  end

  assign overflow = carry_next[UPPER-1] || (SATURATE && saturated_q && add && (addend != '0));
  assign settled = (low_carry_q == '0) && (carry_q == '0);
  assign saturated = SATURATE && saturated_q;
  assign value = (SATURATE && saturated_q) ? '1 : {high_q, low_q};

endmodule
