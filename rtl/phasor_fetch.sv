// Phasor lookup for the lanes, one per run of tones of one RU, in lane order. We read the RU's word from RU bank 0
// in the odd slot as soon as the run is queued, and trust the read only if, in its cycle, the run's symbol was
// closed and the tracker's probe found the phasor neither in phasor_calc nor in the write queue; otherwise the word
// is read again. A phasor leaving phasor_calc or waiting in the write queue is taken from there. A read still in
// flight when its run leaves lands while the next run has not read yet, and is dropped.
module phasor_fetch
  import evm_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst,
  input  logic                            slot_odd,

  // Runs from the lane front end
  input  logic [1:0]                      run_push,
  input  logic [1:0][12:0]                run_key,
  output logic [4:0]                      run_count,

  // Phasors on their way
  input  logic                            calc_valid,
  input  logic [12:0]                     calc_key,
  input  logic [31:0]                     calc_phasor,
  input  logic [RU_QUEUE_DEPTH-1:0]       pending_valid,
  input  logic [RU_QUEUE_DEPTH-1:0][12:0] pending_key,
  input  logic [RU_QUEUE_DEPTH-1:0][31:0] pending_phasor,
  input  logic [3:0]                      closed_seq,
  output logic [11:0]                     probe_key,
  input  logic                            probe_busy,

  // Oldest symbol still to be looked up, {parity, seq}
  input  logic                            runs_open,
  input  logic [4:0]                      runs_symbol,
  output logic                            lane_valid,
  output logic [4:0]                      lane_symbol,

  // RU bank 0, odd slot
  output logic                            ru_ce,
  output logic [7:0]                      ru_addr,
  input  logic [63:0]                     ru_rdata,

  // Phasors in run order
  output logic [1:0][31:0]                phasor,
  output logic [2:0]                      phasor_count,
  input  logic [1:0]                      phasor_take,
  output logic                            busy
);

  localparam int PHASOR_DEPTH = 4;

  logic [12:0]               head;
  logic                      head_valid;
  logic [12:0]               run_head;
  logic [3:0]                head_seq;
  logic [7:0]                head_ru;
  logic                      head_parity;
  logic                      read_sent_q;
  logic [1:0]                read_wait_q;
  logic                      spec_valid_q;
  logic [31:0]               spec_q;
  logic                      read_clean_q;
  logic                      closed;
  logic [3:0]                age;
  logic                      calc_hit;
  logic                      pending_hit;
  logic [31:0]               pending_value;
  logic                      found;
  logic [31:0]               found_value;
  logic                      read_now;
  logic                      space;

  logic [1:0]                run_push_q;
  logic [1:0][12:0]          run_key_q;
  logic [4:0]                queued;
  logic [4:0]                run_count_q;

  logic [PHASOR_DEPTH-1:0][31:0] phasor_q;
  logic [2:0]                phasor_count_q;
  logic [1:0]                phasor_read_q;
  logic [1:0]                phasor_write;
  logic [3:0][31:0]          phasor_ahead;
  logic [1:0][31:0]          phasor_out_q;
  logic [2:0]                taken;
  logic                      lane_valid_q;
  logic [4:0]                lane_symbol_q;

  // Runs are registered on arrival, since they come from the far end of the feed's read pipeline. The count that
  // the feed sees is a register as well, which cannot include the feed's pushes of this cycle, so it assumes two.
  // It may therefore read up to two above the runs queued, which costs the feed at most two queue entries.
  always_ff @(posedge clk) begin
    if (rst) begin
      run_push_q <= 2'b00;
      run_count_q <= '0;
    end else begin
      run_push_q <= run_push;
      run_count_q <= queued + 5'(run_push_q[0]) + 5'(run_push_q[1]) + 5'd2 - 5'(found && space);
    end
  end

  always_ff @(posedge clk) begin
    run_key_q <= run_key;
  end

  run_queue #(
    .WIDTH (13),
    .DEPTH (RUN_QUEUE_DEPTH)
  ) u_runs (
    .clk        (clk),
    .rst        (rst),
    .push       (run_push_q),
    .push_data  (run_key_q),
    .pop        (found && space),
    .head       (run_head),
    .head_valid (head_valid),
    .count      (queued)
  );

  assign run_count = run_count_q;

  assign head = run_head;
  assign head_parity = head[12];
  assign head_seq = head[11:8];
  assign head_ru = head[7:0];

  // Every RU of the run's symbol has sent its sum once the symbol's marker has passed the tracker's sums
  assign age = closed_seq - head_seq - 4'd1;
  assign closed = age < 4'd8;

  // Phasors still on their way
  assign calc_hit = calc_valid && (calc_key[11:0] == head[11:0]);

  always_comb begin
    pending_hit = 1'b0;
    pending_value = '0;
    for (int e = 0; e < RU_QUEUE_DEPTH; e++) begin
      if (pending_valid[e] && (pending_key[e][11:0] == head[11:0])) begin
        pending_hit = 1'b1;
        pending_value = pending_phasor[e];
      end
    end
  end

  assign found = head_valid && (calc_hit || pending_hit || spec_valid_q);
  assign found_value = calc_hit ? calc_phasor : (pending_hit ? pending_value : spec_q);
  assign space = phasor_count_q < 3'(PHASOR_DEPTH);

  // Read of the table. A read made before the phasor was written lands as stale and frees the run for another
  // read, so a run may read several times while its symbol's last sums are on their way.
  assign read_now = head_valid && !read_sent_q && slot_odd;
  assign probe_key = head[11:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      read_sent_q <= 1'b0;
      read_wait_q <= '0;
      spec_valid_q <= 1'b0;
    end else begin
      read_wait_q <= {read_wait_q[0], read_now};
      if (found && space) begin
        read_sent_q <= 1'b0;
        spec_valid_q <= 1'b0;
      end else begin
        if (read_now) begin
          read_sent_q <= 1'b1;
        end
        if (read_wait_q[1] && read_sent_q) begin
          spec_valid_q <= read_clean_q;
          read_sent_q <= read_clean_q;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_now) begin
      read_clean_q <= closed && !probe_busy && !pending_hit;
    end
  end

  always_ff @(posedge clk) begin
    if (read_wait_q[1]) begin
      spec_q <= head_parity ? ru_rdata[63:32] : ru_rdata[31:0];
    end
  end

  assign ru_ce = read_now;
  assign ru_addr = head_ru;

  // Oldest symbol with a lookup to come: the queue's head, then the runs arriving, then the feed. A run counts
  // until it leaves the queue, and the register only makes the answer older, so the tracker stays on the safe side.
  always_ff @(posedge clk) begin
    if (rst) begin
      lane_valid_q <= 1'b0;
    end else begin
      lane_valid_q <= head_valid || (run_push_q != 2'b00) || runs_open;
    end
  end

  always_ff @(posedge clk) begin
    if (head_valid) begin
      lane_symbol_q <= head[12:8];
    end else if (run_push_q[0]) begin
      lane_symbol_q <= run_key_q[0][12:8];
    end else if (run_push_q[1]) begin
      lane_symbol_q <= run_key_q[1][12:8];
    end else begin
      lane_symbol_q <= runs_symbol;
    end
  end

  assign lane_valid = lane_valid_q;
  assign lane_symbol = lane_symbol_q;

  // Phasor queue, two may leave in one cycle. It is a ring, so that a take moves only the read pointer, and the
  // two phasors at the read pointer are copied into output registers. The issue decides the take late in the
  // cycle, so every position that it can move to is prepared beforehand.
  assign taken = 3'(phasor_take[0]) + 3'(phasor_take[1]);
  assign phasor_write = phasor_read_q + phasor_count_q[1:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      phasor_count_q <= '0;
      phasor_read_q <= '0;
    end else begin
      phasor_count_q <= phasor_count_q - taken + 3'(found && space);
      phasor_read_q <= phasor_read_q + taken[1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (found && space) begin
      phasor_q[phasor_write] <= found_value;
    end
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      if ((found && space) && (phasor_count_q[1:0] == 2'(k))) begin
        phasor_ahead[k] = found_value;
      end else begin
        phasor_ahead[k] = phasor_q[phasor_read_q + 2'(k)];
      end
    end
  end

  always_ff @(posedge clk) begin
    case (taken)
      3'd0: phasor_out_q <= {phasor_ahead[1], phasor_ahead[0]};
      3'd1: phasor_out_q <= {phasor_ahead[2], phasor_ahead[1]};
      default: phasor_out_q <= {phasor_ahead[3], phasor_ahead[2]};
    endcase
  end

  assign phasor[0] = phasor_out_q[0];
  assign phasor[1] = phasor_out_q[1];
  assign phasor_count = phasor_count_q;
  assign busy = head_valid || (run_push_q != 2'b00) || (phasor_count_q != '0) || (read_wait_q != '0);

endmodule
