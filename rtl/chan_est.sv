// Channel estimator. Each training beat is registered on arrival (stage R) and adds rnd(c Y K_N, 16) per
// component to the estimate of its two tones (stages A to C), the two beats of a word are joined and, on the last
// symbol of a 2x EHT-LTF, the odd tones are filled from their even neighbours (stage F, which may wait for the next
// word's first tone). Finished words go through a short queue to the CE port; a word of the first L-LTF or
// EHT-LTF symbol leaves the queue only after the lanes have read that word for the previous symbol. On the last
// EHT-LTF symbol the final values also feed the flatness sums.
module chan_est
  import evm_pkg::*;
(
  input  logic         clk,
  input  logic         rst,

  // Stage S1 and its context
  input  logic         s1_valid,
  input  logic [63:0]  s1_data,
  input  logic [10:0]  s1_beat,
  input  logic         s1_symbol_end,
  input  logic         s1_abort,
  input  logic [1:0]   s1_field,
  input  logic         s1_first,
  input  logic         s1_last_ltf,
  input  logic [3:0]   s1_count,
  input  logic         s1_ltf2x,
  input  logic         s1_p_neg,
  input  logic         s1_estimate,
  input  logic         s1_interlock,
  input  logic [63:0]  tm_word,
  input  logic [127:0] ce_word,

  // Lane progress on the previous symbol
  input  logic         ce_reads_clear,
  input  logic         ce_reads_one,
  input  logic [10:0]  ce_read_word,

  // CE writes
  output logic         est_write,
  output logic [9:0]   est_write_word,
  output logic [127:0] est_write_data,
  input  logic         est_write_done,

  // Flatness of the final estimate
  output logic [63:0]  flat_sum,
  output logic [31:0]  flat_max,
  output logic [31:0]  flat_min,
  output logic         busy
);

  localparam int QUEUE_DEPTH = INTERLOCK_SLACK + 3;

  // Stage R: the beat and its words as they arrive
  logic                  r_valid_q;
  logic                  r_abort_q;
  logic [63:0]           r_data_q;
  logic [10:0]           r_beat_q;
  logic                  r_symbol_end_q;
  logic [1:0]            r_field_q;
  logic                  r_first_q;
  logic                  r_last_ltf_q;
  logic [3:0]            r_count_q;
  logic                  r_ltf2x_q;
  logic                  r_p_neg_q;
  logic                  r_interlock_q;
  logic [63:0]           r_tm_word_q;
  logic [127:0]          r_ce_word_q;

  // Stage A: the sample, 43 times it and its training sign
  logic                  a_valid_q;
  logic [1:0][15:0]      a_i_q;
  logic [1:0][15:0]      a_q_q;
  logic [1:0][21:0]      a_i43_q;
  logic [1:0][21:0]      a_q43_q;
  logic [1:0]            a_cneg_q;
  logic [1:0]            a_trained_q;
  logic [1:0][31:0]      a_old_q;
  logic                  a_zero_q;
  logic                  a_add_q;
  logic [3:0]            a_count_q;
  logic [9:0]            a_word_q;
  logic                  a_half_q;
  logic                  a_write_q;
  logic                  a_fill_q;
  logic                  a_flat_q;
  logic                  a_end_q;
  logic                  a_lock_q;
  logic [1:0]            a_occ_q;
  logic [1:0][7:0]       a_ru_q;

  // Stage B: the averaging term
  logic                  b_valid_q;
  logic [1:0][16:0]      b_ti_q;
  logic [1:0][16:0]      b_tq_q;
  logic [1:0]            b_trained_q;
  logic [1:0][31:0]      b_old_q;
  logic                  b_zero_q;
  logic                  b_add_q;
  logic [9:0]            b_word_q;
  logic                  b_half_q;
  logic                  b_write_q;
  logic                  b_fill_q;
  logic                  b_flat_q;
  logic                  b_end_q;
  logic                  b_lock_q;
  logic [1:0]            b_occ_q;
  logic [1:0][7:0]       b_ru_q;

  // Stage C: new value of each tone
  logic                  c_valid_q;
  logic [1:0][31:0]      c_value_q;
  logic [9:0]            c_word_q;
  logic                  c_half_q;
  logic                  c_write_q;
  logic                  c_fill_q;
  logic                  c_flat_q;
  logic                  c_end_q;
  logic                  c_lock_q;
  logic [1:0]            c_occ_q;
  logic [1:0][7:0]       c_ru_q;

  // Word assembly and stage F
  logic [1:0][31:0]      low_value_q;
  logic [1:0]            low_occ_q;
  logic [1:0][7:0]       low_ru_q;
  logic                  f_valid_q;
  logic [3:0][31:0]      f_value_q;
  logic [3:0]            f_occ_q;
  logic [3:0][7:0]       f_ru_q;
  logic [9:0]            f_word_q;
  logic                  f_write_q;
  logic                  f_fill_q;
  logic                  f_flat_q;
  logic                  f_end_q;
  logic                  f_lock_q;
  logic                  word_complete;
  logic                  f_release;
  logic [3:0][31:0]      filled;
  logic                  next_known;
  logic [31:0]           next_value;
  logic                  next_occ;
  logic [7:0]            next_ru;

  // Write queue
  logic [138:0]          queue_in;
  logic [138:0]          queue_head;
  logic                  queue_valid;
  logic [2:0]            queue_count;
  logic                  head_lock;
  logic [9:0]            head_word;
  logic                  head_allowed;
  logic                  written_q;

  // Flatness
  logic [1:0][67:0]      flat_in;
  logic [1:0]            flat_push;
  logic [67:0]           flat_head;
  logic                  flat_head_valid;
  logic [2:0]            flat_count;
  logic                  p_valid_q;
  logic [1:0][31:0]      flat_tone;
  logic [1:0][1:0][31:0] power_sum;
  logic [1:0][1:0][31:0] power_carry;
  logic [1:0][1:0][31:0] p_sum_q;
  logic [1:0][1:0][31:0] p_carry_q;
  logic [1:0]            p_occ_q;
  logic                  p_first_q;
  logic                  p_last_q;
  logic                  q_valid_q;
  logic [1:0][31:0]      q_sum_q;
  logic [1:0][31:0]      q_carry_q;
  logic [1:0]            q_occ_q;
  logic                  q_first_q;
  logic                  q_last_q;
  logic                  s_valid_q;
  logic [1:0][31:0]      s_low_q;
  logic [1:0][31:0]      s_high_q;
  logic [1:0]            s_occ_q;
  logic                  s_first_q;
  logic                  s_last_q;
  logic                  t_valid_q;
  logic [32:0]           t_sum_q;
  logic                  t_any_q;
  logic [31:0]           t_max_q;
  logic [31:0]           t_min_q;
  logic                  t_first_q;
  logic                  t_last_q;
  logic [31:0]           work_low_q;
  logic [31:0]           work_high_q;
  logic [31:0]           work_above_q;
  logic                  work_carry_q;
  logic [31:0]           work_max_q;
  logic [31:0]           work_min_q;
  logic [32:0]           low_new;
  logic [31:0]           high_new;
  logic [31:0]           above_new;
  logic [31:0]           high_base;
  logic                  carry_base;
  logic [31:0]           max_base;
  logic [31:0]           min_base;
  logic [1:0]            increment;
  logic [31:0]           max_new;
  logic [31:0]           min_new;
  logic                  commit_q;
  logic [63:0]           flat_sum_q;
  logic [31:0]           flat_max_q;
  logic [31:0]           flat_min_q;

  function automatic logic [15:0] sat16(input logic signed [17:0] value);
    if (value > 18'sd32767) begin
      return 16'h7FFF;
    end else if (value < -18'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  function automatic logic [15:0] fill_mean(input logic [15:0] left, input logic [15:0] right);
    logic signed [16:0] total;
    total = 17'(signed'(left)) + 17'(signed'(right)) + 17'sd1;
    return total[16:1];
  endfunction

  // Stage R
  always_ff @(posedge clk) begin
    if (rst) begin
      r_valid_q <= 1'b0;
      r_abort_q <= 1'b0;
    end else begin
      r_valid_q <= s1_valid && s1_estimate;
      r_abort_q <= s1_abort;
    end
  end

  always_ff @(posedge clk) begin
    if (s1_valid && s1_estimate) begin
      r_data_q <= s1_data;
      r_beat_q <= s1_beat;
      r_symbol_end_q <= s1_symbol_end;
      r_field_q <= s1_field;
      r_first_q <= s1_first;
      r_last_ltf_q <= s1_last_ltf;
      r_count_q <= s1_count;
      r_ltf2x_q <= s1_ltf2x;
      r_p_neg_q <= s1_p_neg;
      r_interlock_q <= s1_interlock;
      r_tm_word_q <= tm_word;
      r_ce_word_q <= ce_word;
    end
  end

  // Training plan of the two tones of the beat
  logic [1:0]       r_trained;
  logic [1:0]       r_cneg;
  logic [1:0]       r_occ;
  logic [1:0][7:0]  r_ru;
  logic [1:0][15:0] r_entry;
  logic [5:0]       r_bin;
  logic signed [6:0] r_r;
  logic [5:0]       r_abs_r;
  logic             r_word_write;
  logic             r_legacy_tone;

  assign r_bin = r_beat_q[6:1];
  assign r_r = 7'(signed'({1'b0, r_bin})) - 7'sd32;
  assign r_abs_r = r_r[6] ? 6'(-r_r) : r_r[5:0];
  assign r_legacy_tone = !r_beat_q[0];

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      r_entry[i] = r_tm_word_q[16 * (2 * int'(r_beat_q[0]) + i) +: 16];
      r_occ[i] = (r_entry[i][10:8] == TYPE_DATA) || (r_entry[i][10:8] == TYPE_PILOT)
                 || (r_entry[i][10:8] == TYPE_LAST_PILOT);
      r_ru[i] = r_entry[i][7:0];
      r_trained[i] = 1'b0;
      r_cneg[i] = 1'b0;
      case (r_field_q)
        FIELD_LLTF: begin
          r_trained[i] = (i == 0) && r_legacy_tone && (r_abs_r >= 6'd1) && (r_abs_r <= 6'd26);
          r_cneg[i] = r_trained[i] && LLTF_NEGATIVE[6'(r_r + 7'sd26)];
        end
        FIELD_ELTF: begin
          r_trained[i] = r_occ[i] && !(r_ltf2x_q && (i == 1));
          r_cneg[i] = r_p_neg_q ^ r_entry[i][15];
        end
        default: begin
          r_trained[i] = (i == 0) && r_legacy_tone && ((r_abs_r == 6'd27) || (r_abs_r == 6'd28));
          r_cneg[i] = r_r != 7'sd28;
        end
      endcase
    end
  end

  assign r_word_write = (r_field_q != FIELD_LEGACY) || (r_abs_r == 6'd27) || (r_abs_r == 6'd28);

  // Stage A: the sample, and 43 times it for N = 6
  function automatic logic [21:0] times43(input logic [15:0] sample);
    logic signed [21:0] wide;
    wide = 22'(signed'(sample));
    return (wide <<< 5) + (wide <<< 3) + (wide <<< 1) + wide;
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      a_valid_q <= 1'b0;
    end else begin
      a_valid_q <= r_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (r_valid_q) begin
      for (int i = 0; i < 2; i++) begin
        a_i_q[i] <= r_data_q[32 * i +: 16];
        a_q_q[i] <= r_data_q[32 * i + 16 +: 16];
        a_i43_q[i] <= times43(r_data_q[32 * i +: 16]);
        a_q43_q[i] <= times43(r_data_q[32 * i + 16 +: 16]);
        a_old_q[i] <= r_ce_word_q[32 * (2 * int'(r_beat_q[0]) + i) +: 32];
        a_ru_q[i] <= r_ru[i];
      end
      a_trained_q <= r_trained;
      a_cneg_q <= r_cneg;
      a_occ_q <= r_occ;
      a_zero_q <= r_first_q && (r_field_q != FIELD_LEGACY);
      a_add_q <= !r_first_q;
      a_count_q <= r_count_q;
      a_word_q <= r_beat_q[10:1];
      a_half_q <= r_beat_q[0];
      a_write_q <= r_word_write;
      a_fill_q <= r_last_ltf_q && r_ltf2x_q;
      a_flat_q <= r_last_ltf_q;
      a_end_q <= r_symbol_end_q;
      a_lock_q <= r_interlock_q;
    end
  end

  // Stage B: rnd(c Y K_N, 16), with 10923 = 43 x 254 + 1 for N = 6
  // The negation is folded into the rows (-x = ~x + 1), so the product, its sign and the rounding constant take
  // a single carry-propagate add.
  function automatic logic [16:0] average_term(input logic [15:0] sample, input logic [21:0] sample43,
                                               input logic negate, input logic [3:0] count);
    logic [31:0] high;
    logic [31:0] low;
    logic [31:0] plain;
    logic signed [31:0] product;
    logic signed [17:0] wide;
    high = 32'(signed'(sample43)) << 8;
    low = 32'(signed'(sample43)) << 1;
    plain = 32'(signed'(sample));
    product = (high ^ {32{negate}}) + (low ^ {32{!negate}}) + (plain ^ {32{negate}})
              + (negate ? 32'd32770 : 32'd32769);
    wide = negate ? -18'(signed'(sample)) : 18'(signed'(sample));
    case (count)
      4'd2: return 17'((wide + 18'sd1) >>> 1);
      4'd4: return 17'((wide + 18'sd2) >>> 2);
      4'd6: return 17'(product >>> 16);
      4'd8: return 17'((wide + 18'sd4) >>> 3);
      default: return 17'(wide);
    endcase
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      b_valid_q <= 1'b0;
    end else begin
      b_valid_q <= a_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (a_valid_q) begin
      for (int i = 0; i < 2; i++) begin
        b_ti_q[i] <= average_term(a_i_q[i], a_i43_q[i], a_cneg_q[i], a_count_q);
        b_tq_q[i] <= average_term(a_q_q[i], a_q43_q[i], a_cneg_q[i], a_count_q);
      end
      b_trained_q <= a_trained_q;
      b_old_q <= a_old_q;
      b_zero_q <= a_zero_q;
      b_add_q <= a_add_q;
      b_word_q <= a_word_q;
      b_half_q <= a_half_q;
      b_write_q <= a_write_q;
      b_fill_q <= a_fill_q;
      b_flat_q <= a_flat_q;
      b_end_q <= a_end_q;
      b_lock_q <= a_lock_q;
      b_occ_q <= a_occ_q;
      b_ru_q <= a_ru_q;
    end
  end

  // Stage C: sat16(H + term) for trained tones, H kept or cleared for the others
  function automatic logic [15:0] updated(input logic [15:0] old, input logic [16:0] term, input logic add_old);
    logic signed [17:0] total;
    total = 18'(signed'(term)) + (add_old ? 18'(signed'(old)) : 18'sd0);
    return sat16(total);
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      c_valid_q <= 1'b0;
    end else begin
      c_valid_q <= b_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (b_valid_q) begin
      for (int i = 0; i < 2; i++) begin
        if (b_trained_q[i]) begin
          c_value_q[i] <= {updated(b_old_q[i][31:16], b_tq_q[i], b_add_q), updated(b_old_q[i][15:0], b_ti_q[i], b_add_q)};
        end else if (b_zero_q) begin
          c_value_q[i] <= '0;
        end else begin
          c_value_q[i] <= b_old_q[i];
        end
      end
      c_word_q <= b_word_q;
      c_half_q <= b_half_q;
      c_write_q <= b_write_q;
      c_fill_q <= b_fill_q;
      c_flat_q <= b_flat_q;
      c_end_q <= b_end_q;
      c_lock_q <= b_lock_q;
      c_occ_q <= b_occ_q;
      c_ru_q <= b_ru_q;
    end
  end

  // Word assembly
  always_ff @(posedge clk) begin
    if (c_valid_q && !c_half_q) begin
      low_value_q <= c_value_q;
      low_occ_q <= c_occ_q;
      low_ru_q <= c_ru_q;
    end
  end

  assign word_complete = c_valid_q && c_half_q;

  // Stage F: a 2x word waits for the first tone of the next word, which its last odd tone may copy
  assign next_known = c_valid_q && !c_half_q;
  assign next_value = c_value_q[0];
  assign next_occ = c_occ_q[0] && next_known;
  assign next_ru = c_ru_q[0];
  assign f_release = f_valid_q && (!f_fill_q || f_end_q || next_known);

  always_comb begin
    logic [1:0] left;
    logic [1:0] right;
    logic [1:0][31:0] left_value;
    logic [1:0][31:0] right_value;
    filled = f_value_q;
    left[0] = f_occ_q[0] && (f_ru_q[0] == f_ru_q[1]);
    right[0] = f_occ_q[2] && (f_ru_q[2] == f_ru_q[1]);
    left[1] = f_occ_q[2] && (f_ru_q[2] == f_ru_q[3]);
    right[1] = !f_end_q && next_occ && (next_ru == f_ru_q[3]);
    left_value[0] = f_value_q[0];
    right_value[0] = f_value_q[2];
    left_value[1] = f_value_q[2];
    right_value[1] = next_value;
    for (int j = 0; j < 2; j++) begin
      if (f_fill_q && f_occ_q[2 * j + 1]) begin
        if (left[j] && right[j]) begin
          filled[2 * j + 1] = {fill_mean(left_value[j][31:16], right_value[j][31:16]),
                               fill_mean(left_value[j][15:0], right_value[j][15:0])};
        end else if (left[j]) begin
          filled[2 * j + 1] = left_value[j];
        end else if (right[j]) begin
          filled[2 * j + 1] = right_value[j];
        end else begin
          filled[2 * j + 1] = '0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || r_abort_q) begin
      f_valid_q <= 1'b0;
    end else if (word_complete) begin
      f_valid_q <= 1'b1;
    end else if (f_release) begin
      f_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (word_complete) begin
      f_value_q <= {c_value_q, low_value_q};
      f_occ_q <= {c_occ_q, low_occ_q};
      f_ru_q <= {c_ru_q, low_ru_q};
      f_word_q <= c_word_q;
      f_write_q <= c_write_q;
      f_fill_q <= c_fill_q;
      f_flat_q <= c_flat_q;
      f_end_q <= c_end_q;
      f_lock_q <= c_lock_q;
    end
  end

  // Write queue and the address interlock
  assign queue_in = {f_lock_q, f_word_q, filled};

  // The head leaves a flop, because its word and data run straight to the far CE banks. A written word leaves
  // the queue one cycle late, so the port's late handshake drives one flop rather than every entry, and the
  // queue holds one entry more to cover that cycle. The input side writes only in even cycles, so no write slot
  // is lost.
  always_ff @(posedge clk) begin
    if (rst) begin
      written_q <= 1'b0;
    end else begin
      written_q <= est_write_done;
    end
  end

  shift_fifo #(
    .WIDTH  (139),
    .DEPTH  (QUEUE_DEPTH),
    .PUSHES (1)
  ) u_write_queue (
    .clk        (clk),
    .rst        (rst),
    .push       (f_release && f_write_q),
    .push_data  (queue_in),
    .pop        (written_q),
    .head       (queue_head),
    .head_valid (queue_valid),
    .count      (queue_count)
  );

  assign head_lock = queue_head[138];
  assign head_word = queue_head[137:128];
  assign head_allowed = !head_lock || ce_reads_clear || (ce_reads_one && (ce_read_word > {1'b0, head_word}));

  assign est_write = queue_valid && head_allowed && !written_q;
  assign est_write_word = head_word;
  assign est_write_data = queue_head[127:0];

  // Flatness: two tones per cycle from the final words of the last EHT-LTF symbol. Each word enters the queue as
  // two pairs, so the head pair leaves a flop and needs no select.
  assign flat_in[0] = {f_word_q == 10'd0, 1'b0, f_occ_q[1:0], filled[1], filled[0]};
  assign flat_in[1] = {1'b0, f_end_q, f_occ_q[3:2], filled[3], filled[2]};
  assign flat_push = {2{f_release && f_flat_q}};

  shift_fifo #(
    .WIDTH  (68),
    .DEPTH  (4),
    .PUSHES (2)
  ) u_flat_queue (
    .clk        (clk),
    .rst        (rst),
    .push       (flat_push),
    .push_data  (flat_in),
    .pop        (flat_head_valid),
    .head       (flat_head),
    .head_valid (flat_head_valid),
    .count      (flat_count)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      p_valid_q <= 1'b0;
    end else begin
      p_valid_q <= flat_head_valid;
    end
  end

  // P_H in three stages: I^2 and Q^2 each in carry-save form, the four rows reduced to two, then the
  // carry-propagate add
  for (genvar i = 0; i < 2; i++) begin : g_power
    for (genvar c = 0; c < 2; c++) begin : g_square
      mul_csa #(
        .TERMS    (1),
        .A_WIDTH  (16),
        .B_WIDTH  (16),
        .B_SIGNED (1'b1),
        .WIDTH    (32)
      ) u_square (
        .a      (flat_tone[i][16 * c +: 16]),
        .b      (flat_tone[i][16 * c +: 16]),
        .negate (1'b0),
        .addend ('0),
        .sum    (power_sum[i][c]),
        .carry  (power_carry[i][c])
      );
    end
  end

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      flat_tone[i] = flat_head[32 * i +: 32];
    end
  end

  always_ff @(posedge clk) begin
    if (flat_head_valid) begin
      for (int i = 0; i < 2; i++) begin
        p_sum_q[i] <= power_sum[i];
        p_carry_q[i] <= power_carry[i];
        p_occ_q[i] <= flat_head[64 + i];
      end
      p_first_q <= flat_head[67];
      p_last_q <= flat_head[66];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      q_valid_q <= 1'b0;
    end else begin
      q_valid_q <= p_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (p_valid_q) begin
      for (int i = 0; i < 2; i++) begin
        logic [31:0] x;
        logic [31:0] y;
        logic [31:0] z;
        logic [31:0] half_sum;
        logic [31:0] half_carry;
        x = p_sum_q[i][0];
        y = p_carry_q[i][0];
        z = p_sum_q[i][1];
        half_sum = x ^ y ^ z;
        half_carry = {(x[30:0] & y[30:0]) | (x[30:0] & z[30:0]) | (y[30:0] & z[30:0]), 1'b0};
        x = half_sum;
        y = half_carry;
        z = p_carry_q[i][1];
        q_sum_q[i] <= x ^ y ^ z;
        q_carry_q[i] <= {(x[30:0] & y[30:0]) | (x[30:0] & z[30:0]) | (y[30:0] & z[30:0]), 1'b0};
      end
      q_occ_q <= p_occ_q;
      q_first_q <= p_first_q;
      q_last_q <= p_last_q;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s_valid_q <= 1'b0;
    end else begin
      s_valid_q <= q_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (q_valid_q) begin
      for (int i = 0; i < 2; i++) begin
        logic [31:0] power;
        power = q_sum_q[i] + q_carry_q[i];
        s_low_q[i] <= q_occ_q[i] ? power : 32'd0;
        s_high_q[i] <= q_occ_q[i] ? power : 32'hFFFF_FFFF;
      end
      s_occ_q <= q_occ_q;
      s_first_q <= q_first_q;
      s_last_q <= q_last_q;
    end
  end

  // Stage T: the pair's sum, largest and smallest over its occupied tones. Stage S has already put an empty tone
  // out of the way (zero for the sum and the largest, all ones for the smallest).
  always_ff @(posedge clk) begin
    if (rst) begin
      t_valid_q <= 1'b0;
    end else begin
      t_valid_q <= s_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (s_valid_q) begin
      t_sum_q <= 33'(s_low_q[0]) + 33'(s_low_q[1]);
      t_any_q <= s_occ_q != 2'b00;
      t_max_q <= (s_low_q[1] > s_low_q[0]) ? s_low_q[1] : s_low_q[0];
      t_min_q <= (s_high_q[1] < s_high_q[0]) ? s_high_q[1] : s_high_q[0];
      t_first_q <= s_first_q;
      t_last_q <= s_last_q;
    end
  end

  // The 64-bit sum is kept as two halves, and the low half's carry reaches the high half one pair later. The
  // high half is also kept plus one, so the last carry only selects between the two at the commit.
  // A first pair starts the low half from its own sum, so the first flag selects after that add
  always_comb begin
    high_base = t_first_q ? 32'd0 : work_high_q;
    carry_base = !t_first_q && work_carry_q;
    max_base = t_first_q ? 32'd0 : work_max_q;
    min_base = t_first_q ? 32'hFFFF_FFFF : work_min_q;
    low_new = t_first_q ? {1'b0, t_sum_q[31:0]} : 33'(work_low_q) + 33'(t_sum_q[31:0]);
    increment = 2'(t_sum_q[32]) + 2'(carry_base);
    high_new = high_base + 32'(increment);
    above_new = high_base + 32'(3'(increment) + 3'd1);
    max_new = (t_any_q && (t_max_q > max_base)) ? t_max_q : max_base;
    min_new = (t_any_q && (t_min_q < min_base)) ? t_min_q : min_base;
  end

  always_ff @(posedge clk) begin
    if (t_valid_q) begin
      work_low_q <= low_new[31:0];
      work_carry_q <= low_new[32];
      work_high_q <= high_new;
      work_above_q <= above_new;
      work_max_q <= max_new;
      work_min_q <= min_new;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      commit_q <= 1'b0;
    end else begin
      commit_q <= t_valid_q && t_last_q;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      flat_sum_q <= '0;
      flat_max_q <= '0;
      flat_min_q <= 32'hFFFF_FFFF;
    end else if (commit_q) begin
      flat_sum_q <= {work_carry_q ? work_above_q : work_high_q, work_low_q};
      flat_max_q <= work_max_q;
      flat_min_q <= work_min_q;
    end
  end

  assign flat_sum = flat_sum_q;
  assign flat_max = flat_max_q;
  assign flat_min = flat_min_q;

  // A 2x word waiting in stage F for the next word's first tone may let the clock gate close: that tone arrives
  // through S1, which opens the gate again.
  assign busy = r_valid_q || r_abort_q || written_q || a_valid_q || b_valid_q || c_valid_q || f_release || queue_valid
                || flat_head_valid || p_valid_q || q_valid_q || s_valid_q || t_valid_q || commit_q;

endmodule
