// Register FIFO of up to two pushes per cycle whose head is a register of its own. The head is loaded with the
// entry that will be oldest in the next cycle, so a lookup on it starts at a flop and not at the read mux.
module run_queue #(
  parameter int WIDTH = 13,
  parameter int DEPTH = 16,
  localparam int PW = $clog2(DEPTH),
  localparam int CW = $clog2(DEPTH + 1)
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic [1:0]             push,
  input  logic [1:0][WIDTH-1:0]  push_data,
  input  logic                   pop,
  output logic [WIDTH-1:0]       head,
  output logic                   head_valid,
  output logic [CW-1:0]          count
);

  logic [DEPTH-1:0][WIDTH-1:0] store_q;
  logic [PW-1:0]               read_q;
  logic [PW-1:0]               write_q;
  logic [CW-1:0]               count_q;
  logic                        valid_q;
  logic [WIDTH-1:0]            head_q;
  logic                        take;
  logic [PW-1:0]               second_slot;
  logic [PW-1:0]               after_read;
  logic [WIDTH-1:0]            first_push;

  function automatic logic [PW-1:0] advance(input logic [PW-1:0] pointer, input int step);
    int sum;
    sum = int'(pointer) + step;
    if (sum >= DEPTH) begin
      sum = sum - DEPTH;
    end
    return PW'(sum);
  endfunction

  assign take = pop && valid_q;
  assign second_slot = push[0] ? advance(write_q, 1) : write_q;
  assign after_read = advance(read_q, 1);
  assign first_push = push[0] ? push_data[0] : push_data[1];

  // Storage
  always_ff @(posedge clk) begin
    if (push[0]) begin
      store_q[write_q] <= push_data[0];
    end
    if (push[1]) begin
      store_q[second_slot] <= push_data[1];
    end
  end

  // Pointers
  always_ff @(posedge clk) begin
    if (rst) begin
      read_q <= '0;
      write_q <= '0;
      count_q <= '0;
      valid_q <= 1'b0;
    end else begin
      if (take) begin
        read_q <= after_read;
      end
      write_q <= advance(write_q, int'(push[0]) + int'(push[1]));
      count_q <= count_q + CW'(push[0]) + CW'(push[1]) - CW'(take);
      valid_q <= (count_q > CW'(take)) || (push != 2'b00);
    end
  end

  // The users size the queue for their worst case, and a push without room would lose an entry unseen
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert ((32'(count_q) + 32'(push[0]) + 32'(push[1]) - 32'(take)) <= 32'(DEPTH)) else $error("run_queue: push into a full queue");
    end
  end

  // Next head: the entry behind the head, or the first push when the queue runs empty
  always_ff @(posedge clk) begin
    if (take) begin
      head_q <= (count_q >= CW'(2)) ? store_q[after_read] : first_push;
    end else if (!valid_q) begin
      head_q <= first_push;
    end
  end

  assign head = head_q;
  assign head_valid = valid_q;
  assign count = count_q;

endmodule
