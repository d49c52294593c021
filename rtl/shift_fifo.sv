// Register FIFO whose head is always entry 0, so the head leaves a flop with no read mux behind it.
// Entries move down on a pop, and each push is written straight into its final position. With POPS = 2 the
// entry behind the head is shown as well and may leave together with it.
module shift_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4,
  parameter int PUSHES = 1,
  parameter int POPS = 1,
  localparam int CW = $clog2(DEPTH + 1)
) (
  input  logic                         clk,
  input  logic                         rst,
  input  logic [PUSHES-1:0]            push,
  input  logic [PUSHES-1:0][WIDTH-1:0] push_data,
  input  logic [POPS-1:0]              pop,
  output logic [POPS-1:0][WIDTH-1:0]   head,
  output logic [POPS-1:0]              head_valid,
  output logic [CW-1:0]                count
);

  logic [DEPTH-1:0][WIDTH-1:0] store_q;
  logic [CW-1:0]               count_q;
  logic [POPS-1:0]             take;
  logic [CW-1:0]               taken;
  logic [CW-1:0]               kept;
  logic [CW-1:0]               pushed;
  logic [PUSHES-1:0][CW-1:0]   position;

  // Entry i leaves only with the entries ahead of it
  always_comb begin
    logic ahead;
    ahead = 1'b1;
    taken = '0;
    for (int i = 0; i < POPS; i++) begin
      ahead = ahead && pop[i];
      take[i] = ahead && (count_q > CW'(i));
      taken = taken + CW'(take[i]);
    end
  end

  assign kept = count_q - taken;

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
      for (int s = 1; s <= POPS; s++) begin
        if ((taken == CW'(s)) && (j + s < DEPTH)) begin
          store_q[j] <= store_q[(j + s < DEPTH) ? j + s : j];
        end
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

  // The users size the queue for their worst case, and a push without room would lose an entry unseen
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert ((32'(kept) + 32'(pushed)) <= 32'(DEPTH)) else $error("shift_fifo: push into a full queue");
    end
  end

  always_comb begin
    for (int i = 0; i < POPS; i++) begin
      head[i] = store_q[i];
      head_valid[i] = count_q > CW'(i);
    end
  end

  assign count = count_q;

endmodule
