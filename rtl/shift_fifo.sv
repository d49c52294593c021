// Register FIFO whose head is always entry 0, so the head leaves a flop with no read mux behind it.
// Entries move down by one on a pop, and each push is written straight into its final position.
module shift_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4,
  parameter int PUSHES = 1,
  localparam int CW = $clog2(DEPTH + 1)
) (
  input  logic                         clk,
  input  logic                         rst,
  input  logic [PUSHES-1:0]            push,
  input  logic [PUSHES-1:0][WIDTH-1:0] push_data,
  input  logic                         pop,
  output logic [WIDTH-1:0]             head,
  output logic                         head_valid,
  output logic [CW-1:0]                count
);

  logic [DEPTH-1:0][WIDTH-1:0] store_q;
  logic [CW-1:0]               count_q;
  logic                        take;
  logic [CW-1:0]               kept;
  logic [CW-1:0]               pushed;
  logic [PUSHES-1:0][CW-1:0]   position;

  assign take = pop && (count_q != '0);
  assign kept = count_q - CW'(take);

  // Position of each push behind the entries that stay
  always_comb begin
    logic [CW-1:0] offset;
    offset = '0;
    for (int i = 0; i < PUSHES; i++) begin
      position[i] = kept + offset;
      offset = offset + CW'(push[i]);
    end
    pushed = offset;
  end

  // Storage
  always_ff @(posedge clk) begin
    for (int j = 0; j < DEPTH; j++) begin
      if (take && (j + 1 < DEPTH)) begin
        store_q[j] <= store_q[(j + 1 < DEPTH) ? j + 1 : j];
      end
      for (int i = 0; i < PUSHES; i++) begin
        if (push[i] && (position[i] == CW'(j))) begin
          store_q[j] <= push_data[i];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      count_q <= '0;
    end else begin
      count_q <= kept + pushed;
    end
  end

  assign head = store_q[0];
  assign head_valid = count_q != '0;
  assign count = count_q;

endmodule
