// Pilot tracker. At input time every pilot tone of a legacy or data symbol is queued in tone order, multiplied by
// conj(H) and its polarity (pilot_product), and summed per RU in a table of four open sums; a fifth RU is left out
// for the rest of the symbol and flagged. An RU's last pilot sends its sum to phasor_calc, and the phasor is written
// into its half of the RU's word in RU bank 0 by read-modify-write, once the lanes no longer read the symbol that
// used that half before. A symbol is closed once its end marker has passed the sums, and from then on an RU's
// phasor of that symbol is in the table unless the lanes' probe still finds it on its way.
module pilot_track
  import evm_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic                              clk,
  input  logic                              rst,
  input  logic                              slot_odd,

  // Stage S1 and its context
  input  logic                              s1_valid,
  input  logic [63:0]                       s1_data,
  input  logic [10:0]                       s1_beat,
  input  logic                              s1_symbol_end,
  input  logic [1:0]                        s1_field,
  input  logic                              s1_pol_neg,
  input  logic                              s1_parity,
  input  logic [3:0]                        s1_seq,
  input  logic                              s1_sliced,
  input  logic                              s1_abort_token,
  input  logic [3:0]                        s1_abort_seq,
  input  logic [63:0]                       tm_word,
  input  logic [127:0]                      ce_word,

  // RU bank 0, even slot
  output logic                              ru_ce,
  output logic                              ru_we,
  output logic [7:0]                        ru_addr,
  output logic [63:0]                       ru_wdata,
  input  logic [63:0]                       ru_rdata,

  // Phasors for the lanes' lookup
  output logic                              calc_valid,
  output logic [12:0]                       calc_key,
  output logic [31:0]                       calc_phasor,
  output logic [RU_QUEUE_DEPTH-1:0]         pending_valid,
  output logic [RU_QUEUE_DEPTH-1:0][12:0]   pending_key,
  output logic [RU_QUEUE_DEPTH-1:0][31:0]   pending_phasor,
  output logic [3:0]                        closed_seq,
  input  logic [11:0]                       probe_key,
  output logic                              probe_busy,

  // Oldest symbol that the lanes may still look up, {parity, seq}
  input  logic                              lane_valid,
  input  logic [4:0]                        lane_symbol,
  output logic                              hold_input,
  output logic [15:0]                       overflow_seq,
  output logic                              ev_err_ru_overflow,
  output logic                              busy
);

  // Two lanes take a beat in every cycle, and the queue then holds the specification's burst of four pilots, the
  // symbol's end marker and an abort marker. One lane takes a beat in two cycles, which leaves at most three.
  localparam int PILOT_DEPTH = (LANES == 2) ? 6 : 4;
  localparam int PILOT_WIDTH = 80;
  localparam int QUEUED_WIDTH = 95;
  localparam int TAG_WIDTH = 13;
  localparam int OPEN_SUMS = 4;

  // Pilot queue entry
  typedef struct packed {
    logic        marker;
    logic [31:0] y;
    logic [31:0] h;
    logic        negate;
    logic [7:0]  ru;
    logic        last;
    logic [3:0]  seq;
    logic        parity;
  } pilot_t;

  // Queue entry: H as Booth digits, with the pilot's sign folded into the digit signs
  typedef struct packed {
    logic        marker;
    logic [31:0] y;
    logic [1:0][7:0] h_one;
    logic [1:0][7:0] h_two;
    logic [1:0][7:0] h_sign;
    logic [7:0]  ru;
    logic        last;
    logic [3:0]  seq;
    logic        parity;
  } queued_t;

  typedef struct packed {
    logic        valid;
    logic        marker;
    logic        ends;
    logic [7:0]  ru;
    logic        last;
    logic [3:0]  seq;
    logic        parity;
  } side_t;

  pilot_t [2:0]                 candidate;
  logic [2:0]                   candidate_push;
  logic [2:0][PILOT_WIDTH-1:0]  candidate_bits;
  logic [2:0]                   candidate_push_q;
  logic [2:0][PILOT_WIDTH-1:0]  candidate_bits_q;
  pilot_t [2:0]                 registered;
  queued_t [2:0]                recoded;
  logic [2:0][QUEUED_WIDTH-1:0] recoded_bits;
  logic [1:0][QUEUED_WIDTH-1:0] queue_head_bits;
  queued_t                      queue_head;
  queued_t                      queue_second;
  logic [1:0]                   queue_valid_both;
  logic                         queue_valid;
  logic [2:0]                   queue_count;
  logic                         queue_pop;
  logic                         queue_pop_marker;
  logic [5:0]                   bin;
  logic                         legacy_pilot;
  logic                         legacy_negate;

  side_t                        side_in;
  side_t [PILOT_PRODUCT_LATENCY-1:0] side_q;
  side_t                        side_out;
  logic                         product_valid;
  logic [32:0]                  product_i;
  logic [32:0]                  product_q;

  logic [OPEN_SUMS-1:0]         open_valid_q;
  logic [OPEN_SUMS-1:0][7:0]    open_ru_q;
  logic [OPEN_SUMS-1:0][39:0]   open_si_q;
  logic [OPEN_SUMS-1:0][39:0]   open_sq_q;
  logic [OPEN_SUMS-1:0]         open_ci_q;
  logic [OPEN_SUMS-1:0]         open_cq_q;
  logic [255:0]                 left_q;
  logic                         overflow_q;
  logic [OPEN_SUMS-1:0]         open_valid_d;
  logic [OPEN_SUMS-1:0][7:0]    open_ru_d;
  logic [OPEN_SUMS-1:0]         open_hit_d;
  logic                         left_hit_d;
  logic [OPEN_SUMS-1:0]         open_hit_q;
  logic                         left_hit_q;
  logic [7:0]                   next_ru;
  logic                         overflow_event_q;
  logic                         any_open_hit;
  logic                         any_left_hit;
  logic [1:0]                   open_index;
  logic [1:0]                   free_index;
  logic                         free_found;
  logic [39:0]                  sum_i;
  logic [39:0]                  sum_q;
  logic [39:0]                  base_i;
  logic [39:0]                  base_q;
  logic                         base_ci;
  logic                         base_cq;
  logic [39:0]                  term_i;
  logic [39:0]                  term_q;
  logic [20:0]                  low_i;
  logic [20:0]                  low_q;
  logic [19:0]                  high_i;
  logic [19:0]                  high_q;
  logic [19:0]                  high_up_i;
  logic [19:0]                  high_up_q;
  logic [39:0]                  total_i;
  logic [39:0]                  total_q;
  logic                         carry_i;
  logic                         carry_q;
  logic                         pilot_now;
  logic                         marker_now;
  logic                         emit;
  logic                         emit_zero;
  logic                         overflow_now;

  logic                         calc_in_valid_q;
  logic [39:0]                  calc_in_i_q;
  logic [39:0]                  calc_in_q_q;
  logic [TAG_WIDTH-1:0]         calc_in_tag_q;
  logic                         calc_out_valid;
  logic [31:0]                  calc_out_phasor;
  logic [TAG_WIDTH-1:0]         calc_out_tag;
  logic [5:0]                   calc_inflight_q;

  logic [3:0]                   closed_seq_q;
  logic                         calc_probe_hit;
  logic [15:0]                  overflow_seq_q;

  logic [44:0]                  rmw_in;
  logic [44:0]                  rmw_head;
  logic                         rmw_head_valid;
  logic [$clog2(RU_QUEUE_DEPTH+1)-1:0] rmw_count;
  logic [RU_QUEUE_DEPTH-1:0][44:0] rmw_entries;
  logic [1:0]                   rmw_state_q;
  logic                         rmw_read;
  logic                         rmw_write;
  logic                         write_ok_q;
  logic                         side_busy;

  logic [2:0]                   closes_q;
  logic [1:0]                   closes_now;
  logic                         input_lags;
  logic [3:0]                   lag_cycles_q;
  logic                         lag_long;
  logic                         hold_input_q;

  // Pilots of the beat in S1, in tone order, then the end of the symbol
  assign bin = s1_beat[6:1];
  assign legacy_pilot = !s1_beat[0] && ((bin == 6'd11) || (bin == 6'd25) || (bin == 6'd39) || (bin == 6'd53));
  assign legacy_negate = s1_pol_neg ^ (bin == 6'd53);

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      logic [15:0] entry;
      entry = tm_word[16 * (2 * int'(s1_beat[0]) + i) +: 16];
      candidate[i].marker = 1'b0;
      candidate[i].y = s1_data[32 * i +: 32];
      candidate[i].h = ce_word[32 * (2 * int'(s1_beat[0]) + i) +: 32];
      candidate[i].seq = s1_seq;
      candidate[i].parity = s1_parity;
      if (s1_field == FIELD_LEGACY) begin
        candidate_push[i] = s1_valid && s1_sliced && (i == 0) && legacy_pilot;
        candidate[i].negate = legacy_negate;
        candidate[i].ru = LEGACY_RU;
        candidate[i].last = s1_beat[10:1] == 10'(LEGACY_LAST_PILOT_TONE / 4);
      end else begin
        candidate_push[i] = s1_valid && s1_sliced && ((entry[10:8] == TYPE_PILOT) || (entry[10:8] == TYPE_LAST_PILOT));
        candidate[i].negate = s1_pol_neg ^ entry[15];
        candidate[i].ru = entry[7:0];
        candidate[i].last = entry[10:8] == TYPE_LAST_PILOT;
      end
    end
    candidate[2] = '0;
    candidate[2].marker = 1'b1;
    candidate[2].seq = s1_abort_token ? s1_abort_seq : s1_seq;
    candidate_push[2] = (s1_valid && s1_sliced && s1_symbol_end) || s1_abort_token;
    for (int i = 0; i < 3; i++) begin
      candidate_bits[i] = candidate[i];
    end
  end

  // The pilots of a beat are registered before the queue, which keeps the tone-map decode and the queue's slot
  // selection in separate cycles
  always_ff @(posedge clk) begin
    if (rst) begin
      candidate_push_q <= '0;
    end else begin
      candidate_push_q <= candidate_push;
    end
  end

  always_ff @(posedge clk) begin
    candidate_bits_q <= candidate_bits;
  end

  // H is Booth recoded on its way into the queue, which takes the recoding and the sign out of the product's stage
  for (genvar i = 0; i < 3; i++) begin : g_recode
    assign registered[i] = candidate_bits_q[i];

    for (genvar t = 0; t < 2; t++) begin : g_part
      logic [7:0] sign;

      booth_recode #(
        .WIDTH(16)
      ) u_recode (
        .value(registered[i].h[16*t +: 16]),
        .one(recoded[i].h_one[t]),
        .two(recoded[i].h_two[t]),
        .sign(sign)
      );

      assign recoded[i].h_sign[t] = sign ^ {8{registered[i].negate}};
    end

    assign recoded[i].marker = registered[i].marker;
    assign recoded[i].y = registered[i].y;
    assign recoded[i].ru = registered[i].ru;
    assign recoded[i].last = registered[i].last;
    assign recoded[i].seq = registered[i].seq;
    assign recoded[i].parity = registered[i].parity;
    assign recoded_bits[i] = recoded[i];
  end

  // The head leaves a flop, because the product's partial products follow it in the same cycle. A marker leaves
  // together with the pilot ahead of it, so that it costs no cycle of its own. With two lanes, a queue that took a
  // cycle for each marker would grow by one entry in every symbol of a map with a pilot in every beat.
  assign queue_pop = queue_valid;
  assign queue_pop_marker = queue_valid_both[1] && queue_second.marker && !queue_head.marker;

  shift_fifo #(
    .WIDTH  (QUEUED_WIDTH),
    .DEPTH  (PILOT_DEPTH),
    .PUSHES (3),
    .POPS   (2)
  ) u_pilot_queue (
    .clk        (clk),
    .rst        (rst),
    .push       (candidate_push_q),
    .push_data  (recoded_bits),
    .pop        ({queue_pop_marker, queue_pop}),
    .head       (queue_head_bits),
    .head_valid (queue_valid_both),
    .count      (queue_count)
  );

  assign queue_head = queue_head_bits[0];
  assign queue_second = queue_head_bits[1];
  assign queue_valid = queue_valid_both[0];

  // T = Y conj(H) p_k
  pilot_product u_product (
    .clk       (clk),
    .in_valid  (queue_valid && !queue_head.marker),
    .y         (queue_head.y),
    .h_one     (queue_head.h_one),
    .h_two     (queue_head.h_two),
    .h_sign    (queue_head.h_sign),
    .out_valid (product_valid),
    .t_i       (product_i),
    .t_q       (product_q)
  );

  assign side_in.valid = queue_valid;
  assign side_in.marker = queue_head.marker;
  assign side_in.ends = queue_pop_marker;
  assign side_in.ru = queue_head.ru;
  assign side_in.last = queue_head.last;
  assign side_in.seq = queue_head.seq;
  assign side_in.parity = queue_head.parity;

  always_ff @(posedge clk) begin
    if (rst) begin
      side_q <= '0;
    end else begin
      side_q[0] <= side_in;
      for (int s = 1; s < PILOT_PRODUCT_LATENCY; s++) begin
        side_q[s] <= side_q[s - 1];
      end
    end
  end

  assign side_out = side_q[PILOT_PRODUCT_LATENCY - 1];

  // Open sums
  assign pilot_now = side_out.valid && !side_out.marker;
  assign marker_now = side_out.valid && (side_out.marker || side_out.ends);

  // Which sums the pilot in side_out meets was found a cycle earlier, against the table as this cycle leaves it
  always_comb begin
    open_index = '0;
    free_index = '0;
    free_found = 1'b0;
    for (int e = OPEN_SUMS - 1; e >= 0; e--) begin
      if (open_hit_q[e]) begin
        open_index = 2'(e);
      end
      if (!open_valid_q[e]) begin
        free_index = 2'(e);
        free_found = 1'b1;
      end
    end
  end

  assign any_open_hit = |open_hit_q;
  assign any_left_hit = left_hit_q;

  // The hit entry's sum is selected a cycle ahead, with the hits of the next pilot, and a sum written in this
  // cycle is forwarded. Open entries hold distinct RUs, so at most one hit bit is set.
  logic [OPEN_SUMS-1:0] open_write;
  logic [39:0]          base_i_next;
  logic [39:0]          base_q_next;
  logic                 base_ci_next;
  logic                 base_cq_next;
  logic [39:0]          base_i_q;
  logic [39:0]          base_q_q;
  logic                 base_ci_q;
  logic                 base_cq_q;

  always_comb begin
    base_i_next = '0;
    base_q_next = '0;
    base_ci_next = 1'b0;
    base_cq_next = 1'b0;
    for (int e = 0; e < OPEN_SUMS; e++) begin
      open_write[e] = pilot_now && (any_open_hit ? (open_index == 2'(e)) : (free_found && (free_index == 2'(e))));
      if (open_hit_d[e]) begin
        base_i_next = base_i_next | (open_write[e] ? sum_i : open_si_q[e]);
        base_q_next = base_q_next | (open_write[e] ? sum_q : open_sq_q[e]);
        base_ci_next = base_ci_next | (open_write[e] ? carry_i : open_ci_q[e]);
        base_cq_next = base_cq_next | (open_write[e] ? carry_q : open_cq_q[e]);
      end
    end
  end

  always_ff @(posedge clk) begin
    base_i_q <= base_i_next;
    base_q_q <= base_q_next;
    base_ci_q <= base_ci_next;
    base_cq_q <= base_cq_next;
  end

  assign base_i = base_i_q;
  assign base_q = base_q_q;
  assign base_ci = base_ci_q;
  assign base_cq = base_cq_q;

  // Each sum is kept as two 20-bit halves, and the carry out of the low half enters the high half with the next
  // pilot of the RU, so no add is wider than 20 bits. The sum is entry + carry x 2^20.
  assign term_i = 40'(signed'(product_i));
  assign term_q = 40'(signed'(product_q));
  assign low_i = {1'b0, base_i[19:0]} + {1'b0, term_i[19:0]};
  assign low_q = {1'b0, base_q[19:0]} + {1'b0, term_q[19:0]};
  assign high_i = base_i[39:20] + term_i[39:20] + {19'b0, base_ci};
  assign high_q = base_q[39:20] + term_q[39:20] + {19'b0, base_cq};
  assign sum_i = {high_i, low_i[19:0]};
  assign sum_q = {high_q, low_q[19:0]};
  assign carry_i = low_i[20];
  assign carry_q = low_q[20];

  // An RU's last pilot sends its whole sum. The high half is also formed one higher, and the low half's carry
  // selects, so the carry costs no cycle of its own on the way to phasor_calc.
  assign high_up_i = base_i[39:20] + term_i[39:20] + {18'b0, base_ci, !base_ci};
  assign high_up_q = base_q[39:20] + term_q[39:20] + {18'b0, base_cq, !base_cq};
  assign total_i = {carry_i ? high_up_i : high_i, low_i[19:0]};
  assign total_q = {carry_q ? high_up_q : high_q, low_q[19:0]};
  assign overflow_now = pilot_now && !any_open_hit && !any_left_hit && !free_found;
  assign emit = pilot_now && side_out.last;
  assign emit_zero = any_left_hit || overflow_now;

  // Next state of the RU tags
  always_comb begin
    open_valid_d = open_valid_q;
    open_ru_d = open_ru_q;
    if (pilot_now) begin
      if (any_open_hit) begin
        if (side_out.last) begin
          open_valid_d[open_index] = 1'b0;
        end
      end else if (free_found) begin
        open_ru_d[free_index] = side_out.ru;
        if (!any_left_hit && !side_out.last) begin
          open_valid_d[free_index] = 1'b1;
        end
      end
    end
    if (rst || marker_now) begin
      open_valid_d = '0;
    end
  end

  // Left-out RUs, one flag per RU index, since a symbol may leave out any number of them in any order
  always_ff @(posedge clk) begin
    if (rst || marker_now) begin
      left_q <= '0;
    end else if (overflow_now) begin
      left_q[side_out.ru] <= 1'b1;
    end
  end

  // Hits of the next pilot
  assign next_ru = side_q[PILOT_PRODUCT_LATENCY - 2].ru;

  always_comb begin
    for (int e = 0; e < OPEN_SUMS; e++) begin
      open_hit_d[e] = open_valid_d[e] && (open_ru_d[e] == next_ru);
    end
  end

  assign left_hit_d = !marker_now && (left_q[next_ru] || (overflow_now && (side_out.ru == next_ru)));

  always_ff @(posedge clk) begin
    if (rst) begin
      open_valid_q <= '0;
      open_hit_q <= '0;
      left_hit_q <= 1'b0;
    end else begin
      open_valid_q <= open_valid_d;
      open_hit_q <= open_hit_d;
      left_hit_q <= left_hit_d;
    end
  end

  always_ff @(posedge clk) begin
    open_ru_q <= open_ru_d;
  end

  always_ff @(posedge clk) begin
    if (pilot_now) begin
      if (any_open_hit) begin
        open_si_q[open_index] <= sum_i;
        open_sq_q[open_index] <= sum_q;
        open_ci_q[open_index] <= carry_i;
        open_cq_q[open_index] <= carry_q;
      end else if (free_found) begin
        open_si_q[free_index] <= sum_i;
        open_sq_q[free_index] <= sum_q;
        open_ci_q[free_index] <= carry_i;
        open_cq_q[free_index] <= carry_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || marker_now) begin
      overflow_q <= 1'b0;
    end else if (overflow_now) begin
      overflow_q <= 1'b1;
    end
  end

  // The event leaves a register, since the sum table's hit logic is already deep
  always_ff @(posedge clk) begin
    if (rst) begin
      overflow_event_q <= 1'b0;
    end else begin
      overflow_event_q <= overflow_now;
    end
  end

  assign ev_err_ru_overflow = overflow_event_q;

  // Sum of a closed RU into phasor_calc
  always_ff @(posedge clk) begin
    if (rst) begin
      calc_in_valid_q <= 1'b0;
    end else begin
      calc_in_valid_q <= emit;
    end
  end

  always_ff @(posedge clk) begin
    if (emit) begin
      calc_in_i_q <= emit_zero ? 40'd0 : total_i;
      calc_in_q_q <= emit_zero ? 40'd0 : total_q;
      calc_in_tag_q <= {side_out.parity, side_out.seq, side_out.ru};
    end
  end

  phasor_calc #(
    .TAGW (TAG_WIDTH),
    .KEYW (12)
  ) u_phasor (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (calc_in_valid_q),
    .s_i       (calc_in_i_q),
    .s_q       (calc_in_q_q),
    .in_tag    (calc_in_tag_q),
    .out_valid (calc_out_valid),
    .phasor    (calc_out_phasor),
    .out_tag   (calc_out_tag),
    .probe_key (probe_key),
    .probe_hit (calc_probe_hit)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      calc_inflight_q <= '0;
    end else begin
      calc_inflight_q <= calc_inflight_q + 6'(calc_in_valid_q) - 6'(calc_out_valid);
    end
  end

  // Symbols closed: every RU of the symbol has sent its sum once the end marker has passed
  always_ff @(posedge clk) begin
    if (rst) begin
      closed_seq_q <= '0;
    end else if (marker_now) begin
      closed_seq_q <= side_out.seq + 4'd1;
    end
  end

  // Probe for the lanes' table read: is the phasor of probe_key still on its way to the write queue? The open sums
  // need no compare, because a symbol reads as closed only from the cycle after its marker, when its last sum has
  // reached calc_in at least.
  assign probe_busy = (calc_in_valid_q && (calc_in_tag_q[11:0] == probe_key)) || calc_probe_hit;

  always_ff @(posedge clk) begin
    if (marker_now) begin
      overflow_seq_q[side_out.seq] <= overflow_q || overflow_now;
    end
  end

  assign closed_seq = closed_seq_q;
  assign overflow_seq = overflow_seq_q;
  assign calc_valid = calc_out_valid;
  assign calc_key = calc_out_tag;
  assign calc_phasor = calc_out_phasor;

  // Phasor table writes: read the RU's word, replace the half of this symbol's parity, write it back
  assign rmw_in = {calc_out_tag, calc_out_phasor};

  small_fifo #(
    .WIDTH  (45),
    .DEPTH  (RU_QUEUE_DEPTH),
    .PUSHES (1)
  ) u_rmw_queue (
    .clk         (clk),
    .rst         (rst),
    .push        (calc_valid),
    .push_data   (rmw_in),
    .pop         (rmw_write),
    .head        (rmw_head),
    .head_valid  (rmw_head_valid),
    .count       (rmw_count),
    .entries     (rmw_entries),
    .entry_valid (pending_valid)
  );

  always_comb begin
    for (int e = 0; e < RU_QUEUE_DEPTH; e++) begin
      pending_key[e] = rmw_entries[e][44:32];
      pending_phasor[e] = rmw_entries[e][31:0];
    end
  end

  // RU bank 0 keeps two symbols per RU, and the input may run two symbols ahead of the lanes' lookups, so a write
  // waits while the lanes may still read the half that it replaces. The check is registered and made in every
  // cycle, and a read in an even slot uses the check of the odd slot before it, when the head cannot change.
  function automatic logic lanes_behind(input logic [4:0] symbol);
    logic [3:0] distance;
    distance = symbol[3:0] - lane_symbol[3:0];
    return lane_valid && !distance[3] && ((distance[2:1] != 2'b00) || (distance[0] && (symbol[4] == lane_symbol[4])));
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ok_q <= 1'b0;
    end else begin
      write_ok_q <= rmw_head_valid && !lanes_behind(rmw_head[44:40]);
    end
  end

  assign rmw_read = (rmw_state_q == 2'd0) && rmw_head_valid && write_ok_q && !slot_odd;
  assign rmw_write = (rmw_state_q == 2'd2) && !slot_odd;

  always_ff @(posedge clk) begin
    if (rst) begin
      rmw_state_q <= 2'd0;
    end else begin
      case (rmw_state_q)
        2'd0: begin
          if (rmw_read) begin
            rmw_state_q <= 2'd1;
          end
        end
        2'd1: begin
          rmw_state_q <= 2'd2;
        end
        default: begin
          rmw_state_q <= 2'd0;
        end
      endcase
    end
  end

  assign ru_ce = rmw_read || rmw_write;
  assign ru_we = rmw_write;
  assign ru_addr = rmw_head[39:32];
  assign ru_wdata = rmw_head[44] ? {rmw_head[31:0], ru_rdata[31:0]} : {ru_rdata[63:32], rmw_head[31:0]};

  // Input hold. While the lanes may still read the symbol two before the one at S1, that symbol's phasors wait in
  // the write queue. At full rate the lanes finish that older symbol a few cycles after the input symbol starts, long
  // before its first phasor reaches the queue, so the hold waits until the lag has lasted LAG_CYCLES and then stops
  // the input once two of the symbol's RUs have closed. Within the tone map's pace for last pilots, the closes that
  // get in before the port stops, up to seven, fit in the queue of eight, and the older symbol's writes ahead of them
  // drain meanwhile.
  localparam int LAG_CYCLES = 8;

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      closes_now[i] = candidate_push[i] && candidate[i].last;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || (s1_valid && s1_symbol_end) || s1_abort_token) begin
      closes_q <= '0;
    end else if (closes_q < 3'd4) begin
      closes_q <= closes_q + 3'(closes_now[0]) + 3'(closes_now[1]);
    end
  end

  assign input_lags = lanes_behind({s1_parity, s1_seq});
  assign lag_long = lag_cycles_q == 4'(LAG_CYCLES);

  always_ff @(posedge clk) begin
    if (rst || !input_lags) begin
      lag_cycles_q <= '0;
    end else if (!lag_long) begin
      lag_cycles_q <= lag_cycles_q + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      hold_input_q <= 1'b0;
    end else begin
      hold_input_q <= input_lags && lag_long && (closes_q >= 3'd2);
    end
  end

  assign hold_input = hold_input_q;

  always_comb begin
    side_busy = 1'b0;
    for (int s = 0; s < PILOT_PRODUCT_LATENCY; s++) begin
      side_busy = side_busy || side_q[s].valid;
    end
  end

  assign busy = queue_valid || (candidate_push_q != '0) || side_busy || calc_in_valid_q
                || (calc_inflight_q != '0) || rmw_head_valid || (rmw_state_q != 2'd0) || overflow_event_q;

endmodule
