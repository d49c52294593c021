// Register FIFO whose head is a register of its own. The head is loaded from the pushed entry or from the storage
// in the cycle before it is seen, so no read multiplexer stands between the queue and the logic that uses the head.
// A pop while the FIFO is empty takes the entry pushed in the same cycle, so a consumer can bypass the queue.
module head_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4,
  localparam int PW = (DEPTH > 1) ? $clog2(DEPTH) : 1,
  localparam int CW = $clog2(DEPTH + 1)
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic [WIDTH-1:0] head,
  output logic             head_valid,
  output logic [CW-1:0]    count
);

  logic [DEPTH-1:0][WIDTH-1:0] store_q;
  logic [WIDTH-1:0]            head_q;
  logic [PW-1:0]               read_q;
  logic [PW-1:0]               next_q;
  logic [PW-1:0]               write_q;
  logic [CW-1:0]               count_q;
  logic                        empty;
  logic                        take;

  function automatic logic [PW-1:0] advance(input logic [PW-1:0] pointer);
    return (int'(pointer) == DEPTH - 1) ? '0 : pointer + PW'(1);
  endfunction

  assign empty = count_q == '0;
  assign take = pop && (!empty || push);

  // Storage, written at the write pointer only
  always_ff @(posedge clk) begin
    if (push) begin
      store_q[write_q] <= push_data;
    end
  end

  // Pointers; next_q runs one entry ahead of read_q
  always_ff @(posedge clk) begin
    if (rst) begin
      read_q <= '0;
      next_q <= advance('0);
      write_q <= '0;
      count_q <= '0;
    end else begin
      if (take) begin
        read_q <= next_q;
        next_q <= advance(next_q);
      end
      if (push) begin
        write_q <= advance(write_q);
      end
      count_q <= count_q + CW'(push) - CW'(take);
    end
  end

  // The users size the queue for their worst case, and a push without room would lose an entry unseen
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert ((32'(count_q) + 32'(push) - 32'(take)) <= 32'(DEPTH)) else $error("head_fifo: push into a full queue");
    end
  end

  // Head copy of store_q[read_q]
  always_ff @(posedge clk) begin
    if (empty || ((count_q == CW'(1)) && take)) begin
      if (push) begin
        head_q <= push_data;
      end
    end else if (take) begin
      head_q <= store_q[next_q];
    end
  end

  assign head = head_q;
  assign head_valid = !empty;
  assign count = count_q;

endmodule
