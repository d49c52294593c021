// Register FIFO that takes up to PUSHES entries per cycle, lowest index first
module small_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4,
  parameter int PUSHES = 1,
  localparam int PW = (DEPTH > 1) ? $clog2(DEPTH) : 1,
  localparam int CW = $clog2(DEPTH + 1)
) (
  input  logic                         clk,
  input  logic                         rst,
  input  logic [PUSHES-1:0]            push,
  input  logic [PUSHES-1:0][WIDTH-1:0] push_data,
  input  logic                         pop,
  output logic [WIDTH-1:0]             head,
  output logic                         head_valid,
  output logic [CW-1:0]                count,
  output logic [DEPTH-1:0][WIDTH-1:0]  entries,
  output logic [DEPTH-1:0]             entry_valid
);

  logic [DEPTH-1:0][WIDTH-1:0] store_q;
  logic [PW-1:0]               read_q;
  logic [PW-1:0]               write_q;
  logic [CW-1:0]               count_q;
  logic                        take;
  logic [CW-1:0]               pushed;
  logic [PUSHES-1:0][PW-1:0]   slot;

  function automatic logic [PW-1:0] advance(input logic [PW-1:0] pointer, input int step);
    int sum;
    sum = int'(pointer) + step;
    if (sum >= DEPTH) begin
      sum = sum - DEPTH;
    end
    return PW'(sum);
  endfunction

  assign take = pop && (count_q != '0);

  // Slot of each push
  always_comb begin
    int offset;
    offset = 0;
    pushed = '0;
    for (int i = 0; i < PUSHES; i++) begin
      slot[i] = advance(write_q, offset);
      if (push[i]) begin
        offset = offset + 1;
      end
    end
    pushed = CW'(offset);
  end

  // Storage
  always_ff @(posedge clk) begin
    for (int i = 0; i < PUSHES; i++) begin
      if (push[i]) begin
        store_q[slot[i]] <= push_data[i];
      end
    end
  end

  // Pointers
  always_ff @(posedge clk) begin
    if (rst) begin
      read_q <= '0;
      write_q <= '0;
      count_q <= '0;
    end else begin
      if (take) begin
        read_q <= advance(read_q, 1);
      end
      write_q <= advance(write_q, int'(pushed));
      count_q <= count_q + pushed - CW'(take);
    end
  end

  // The users size the queue for their worst case, and a push without room would lose an entry unseen
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert ((32'(count_q) + 32'(pushed) - 32'(take)) <= 32'(DEPTH)) else $error("small_fifo: push into a full queue");
    end
  end

  // Occupied slots, for lookups across the queue
  always_comb begin
    for (int j = 0; j < DEPTH; j++) begin
      int distance;
      distance = j - int'(read_q);
      if (distance < 0) begin
        distance = distance + DEPTH;
      end
      entry_valid[j] = distance < int'(count_q);
    end
  end

  assign head = store_q[read_q];
  assign head_valid = count_q != '0;
  assign count = count_q;
  assign entries = store_q;

endmodule
