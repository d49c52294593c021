// Channel estimator. Each training beat is registered on arrival (stage R) and adds rnd(c Y K_N, 16) per
// component to the estimate of its two tones (stages A to D), the two beats of a word are joined and, on the last
// symbol of a 2x EHT-LTF, the odd tones are filled from their even neighbours (stage F, which may wait for the next
// word's first tone). Finished words go through a short queue to the CE port; a word of the first L-LTF or
// EHT-LTF symbol leaves the queue only after the lanes have read that word for the previous symbol. On the last
// EHT-LTF symbol the final values also feed the flatness sums.
//
// The extra legacy tones are derotated by the phasor of the symbol that carried them, which the tracker gives only
// after that symbol's last pilot. L-SIG's samples are stored as received, RL-SIG replaces each with its term and
// keeps its own sample beside it, and the first U-SIG symbol adds RL-SIG's term on the same path (stage B takes
// c Y conj(F) instead of the averaging rows).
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

  // Phasors from the pilot tracker
  input  logic         phasor_valid,
  input  logic [12:0]  phasor_key,
  input  logic [31:0]  phasor_value,

  // Lane progress on the previous symbol
  input  logic         ce_reads_clear,
  input  logic         ce_reads_one,
  input  logic [10:0]  ce_read_word,

  // CE writes
  output logic         est_write,
  output logic [9:0]   est_write_word,
  output logic [127:0] est_write_data,
  input  logic         est_write_done,
  output logic         queue_full,

  // Flatness of the final estimate
  output logic [63:0]  flat_sum,
  output logic [31:0]  flat_max,
  output logic [31:0]  flat_min,
  output logic         flat_pending,
  output logic         busy
);

  localparam int QUEUE_DEPTH = INTERLOCK_SLACK + 3;

  // Stage R: the beat and its words as they arrive
  logic                  r_valid_q;
  logic                  r_abort_q;
  logic [3:0]            abort_trail_q;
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
  logic                  r_final_q;
  logic                  r_take;
  logic                  r_inject;

  // Stage A: the sample with its training sign folded in (-x = ~x + 1, the +1 comes back in stage B)
  logic                  a_valid_q;
  logic [1:0][15:0]      a_folded_i_q;
  logic [1:0][15:0]      a_folded_q_q;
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
  logic                  a_product_q;
  logic                  a_final_q;
  logic                  a_hold_q;
  logic [31:0]           a_operand_q;
  logic [1:0][7:0]       a_phasor_one_q;
  logic [1:0][7:0]       a_phasor_two_q;
  logic [1:0][7:0]       a_phasor_sign_q;

  // Stage B: H + rnd(c Y K_N, 16) as carry-save rows, scaled by 2^16
  logic                  b_valid_q;
  logic [1:0][1:0][33:0] b_rows_i_q;
  logic [1:0][1:0][33:0] b_rows_q_q;
  logic [1:0]            b_trained_q;
  logic [1:0][31:0]      b_old_q;
  logic                  b_zero_q;
  logic [9:0]            b_word_q;
  logic                  b_half_q;
  logic                  b_write_q;
  logic                  b_fill_q;
  logic                  b_flat_q;
  logic                  b_end_q;
  logic                  b_lock_q;
  logic [1:0]            b_occ_q;
  logic [1:0][7:0]       b_ru_q;
  logic                  b_final_q;
  logic                  b_hold_q;

  // Stage C: the total before saturation, in pieces for both carries into each
  logic                  c_valid_q;
  logic [1:0][40:0]      c_total_i_q;
  logic [1:0][40:0]      c_total_q_q;
  logic [1:0]            c_trained_q;
  logic [1:0][31:0]      c_old_q;
  logic                  c_zero_q;
  logic [9:0]            c_word_q;
  logic                  c_half_q;
  logic                  c_write_q;
  logic                  c_fill_q;
  logic                  c_flat_q;
  logic                  c_end_q;
  logic                  c_lock_q;
  logic [1:0]            c_occ_q;
  logic [1:0][7:0]       c_ru_q;
  logic                  c_final_q;
  logic                  c_hold_q;

  // Stage D: new value of each tone
  logic                  d_valid_q;
  logic [1:0][31:0]      d_value_q;
  logic [9:0]            d_word_q;
  logic                  d_half_q;
  logic                  d_write_q;
  logic                  d_fill_q;
  logic                  d_flat_q;
  logic                  d_end_q;
  logic                  d_lock_q;
  logic [1:0]            d_occ_q;
  logic [1:0][7:0]       d_ru_q;
  logic                  d_final_q;
  logic                  d_hold_q;

  // Extra legacy tones
  logic [1:0][31:0]      legacy_phasor_q;
  logic                  legacy_q;
  logic                  usig_pass_q;
  logic                  usig_take;
  logic                  s1_extra;
  logic [63:0]           held_q;
  logic                  held_valid_q;
  logic                  inject_pending_q;
  logic [31:0]           phasor_chosen;
  logic [1:0][7:0]       phasor_one;
  logic [1:0][7:0]       phasor_two;
  logic [1:0][7:0]       phasor_sign;
  logic [32:0]           derotated_i_sum;
  logic [32:0]           derotated_i_carry;
  logic [32:0]           derotated_q_sum;
  logic [32:0]           derotated_q_carry;
  logic [32:0]           derotated_i_addend;
  logic [32:0]           derotated_q_addend;
  logic [1:0]            phasor_fresh_q;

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
  logic                  g_queue_push_q;
  logic                  g_flat_push_q;
  logic [138:0]          g_queue_q;
  logic [1:0][67:0]      g_flat_q;
  logic [138:0]          queue_head;
  logic                  queue_valid;
  logic [2:0]            queue_count;
  logic                  head_lock;
  logic [9:0]            head_word;
  logic                  head_allowed;
  logic                  written_q;
  logic [3:0]            words_in_flight;
  logic                  queue_full_q;

  // Flatness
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
  logic [1:0][16:0]      q_low_q;
  logic [1:0][15:0]      q_sum_high_q;
  logic [1:0][15:0]      q_carry_high_q;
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
  logic [16:0]           t_low_q;
  logic [1:0][31:0]      t_larger_q;
  logic [1:0][31:0]      t_smaller_q;
  logic                  t_max_upper_q;
  logic                  t_max_equal_q;
  logic                  t_max_lower_q;
  logic                  t_min_upper_q;
  logic                  t_min_equal_q;
  logic                  t_min_lower_q;
  logic                  t_any_q;
  logic                  t_first_q;
  logic                  t_last_q;
  logic                  v_valid_q;
  logic [32:0]           v_sum_q;
  logic [31:0]           v_max_q;
  logic [31:0]           v_min_q;
  logic                  v_any_q;
  logic                  v_last_q;
  logic [2:0]            flush_q;
  logic                  flushing;
  logic [3:0][15:0]      work_part_q;
  logic [2:0]            work_carry_q;
  logic [31:0]           work_max_q;
  logic [31:0]           work_min_q;
  logic                  restart;
  logic [3:0][16:0]      part_new;
  logic [31:0]           max_new;
  logic [31:0]           min_new;
  logic                  commit_q;
  logic [63:0]           flat_sum_q;
  logic [31:0]           flat_max_q;
  logic [31:0]           flat_min_q;
  logic                  flat_pending_q;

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

  // Legacy phasors by polarity parity: L-SIG's in entry 0, RL-SIG's in entry 1. Each stays until the same
  // parity comes round again, one symbol after its last use.
  always_ff @(posedge clk) begin
    if (phasor_valid && (phasor_key[7:0] == LEGACY_RU)) begin
      legacy_phasor_q[phasor_key[12]] <= phasor_value;
    end
  end

  // Extra-tone passes. legacy_q keeps the gated clock running from L-SIG to the end of the first U-SIG symbol, so
  // that both phasors are caught, and usig_pass_q marks the first U-SIG symbol. A beat of any other field, or an
  // abort, ends the passes.
  always_ff @(posedge clk) begin
    if (rst || s1_abort || (s1_valid && (s1_field != FIELD_LEGACY))) begin
      legacy_q <= 1'b0;
      usig_pass_q <= 1'b0;
      held_valid_q <= 1'b0;
      inject_pending_q <= 1'b0;
    end else begin
      if (s1_valid && s1_estimate && s1_first) begin
        legacy_q <= 1'b1;
      end
      if (s1_valid && s1_estimate && !s1_first) begin
        usig_pass_q <= 1'b1;
      end else if (s1_valid && !s1_estimate && s1_symbol_end) begin
        legacy_q <= 1'b0;
        usig_pass_q <= 1'b0;
      end
      if (r_inject) begin
        held_valid_q <= 1'b0;
        inject_pending_q <= 1'b0;
      end else begin
        if (d_valid_q && d_hold_q) begin
          held_valid_q <= 1'b1;
        end
        if (phasor_valid && (phasor_key[7:0] == LEGACY_RU) && phasor_key[12] && usig_pass_q) begin
          inject_pending_q <= 1'b1;
        end
      end
    end
  end

  // Stage R. In the first U-SIG symbol only the even beats of extra-tone words are taken, each a whole word. Word
  // 4 is not taken there: the lanes may read it early as the head of that symbol, so RL-SIG's word 4 is held and
  // finished from the hold as soon as RL-SIG's phasor is in, in a cycle that brings no beat.
  assign s1_extra = !s1_beat[0] && ((s1_beat[6:1] == 6'd4) || (s1_beat[6:1] == 6'd5) || (s1_beat[6:1] == 6'd59)
                                    || (s1_beat[6:1] == 6'd60));
  assign usig_take = s1_valid && usig_pass_q && (s1_field == FIELD_LEGACY) && !s1_estimate && s1_extra
                     && (s1_beat[10:1] != 10'd4);
  assign r_take = (s1_valid && s1_estimate) || usig_take;
  assign r_inject = inject_pending_q && held_valid_q && !r_take && !s1_abort;

  always_ff @(posedge clk) begin
    if (rst) begin
      r_valid_q <= 1'b0;
      r_abort_q <= 1'b0;
    end else begin
      r_valid_q <= r_take || r_inject;
      r_abort_q <= s1_abort;
    end
  end

  always_ff @(posedge clk) begin
    if (r_take) begin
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
      r_final_q <= usig_take;
    end else if (r_inject) begin
      r_beat_q <= 11'd8;
      r_symbol_end_q <= 1'b0;
      r_field_q <= FIELD_LEGACY;
      r_first_q <= 1'b0;
      r_last_ltf_q <= 1'b0;
      r_ltf2x_q <= 1'b0;
      r_interlock_q <= 1'b0;
      r_ce_word_q[63:0] <= held_q;
      r_final_q <= 1'b1;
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
  logic             r_extra;
  logic             r_product;

  assign r_bin = r_beat_q[6:1];
  assign r_r = 7'(signed'({1'b0, r_bin})) - 7'sd32;
  assign r_abs_r = r_r[6] ? 6'(-r_r) : r_r[5:0];
  assign r_legacy_tone = !r_beat_q[0];
  assign r_extra = r_legacy_tone && ((r_abs_r == 6'd27) || (r_abs_r == 6'd28));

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
          r_trained[i] = (i == 0) && r_extra && !r_first_q;
          r_cneg[i] = r_r != 7'sd28;
        end
      endcase
    end
  end

  assign r_word_write = (r_field_q != FIELD_LEGACY) || (r_abs_r == 6'd27) || (r_abs_r == 6'd28);
  assign r_product = (r_field_q == FIELD_LEGACY) && r_trained[0];

  // Each product must find its phasor already in. The tracker gives a legacy phasor 26 cycles after the symbol's
  // last pilot (tone 4052) reaches S1, and the next symbol's first word that uses it (tone 16, or tone 20 in U-SIG)
  // reaches S1 at least 30 cycles after that pilot, since beats arrive at most one per cycle.
  always_ff @(posedge clk) begin
    if (rst || !legacy_q) begin
      phasor_fresh_q <= '0;
    end else if (phasor_valid && (phasor_key[7:0] == LEGACY_RU)) begin
      phasor_fresh_q[phasor_key[12]] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(r_valid_q && r_product && !phasor_fresh_q[r_final_q]))
        else $error("chan_est: an extra legacy tone reached its product before its symbol's phasor");
    end
  end

  // The phasor of the pass is Booth recoded on its way into stage A, with c folded into the digit signs, so that
  // the product's stage starts from the digit selects
  assign phasor_chosen = legacy_phasor_q[r_final_q];

  for (genvar c = 0; c < 2; c++) begin : g_phasor_digits
    booth_recode #(
      .WIDTH (16)
    ) u_recode (
      .value (phasor_chosen[16 * c +: 16]),
      .one   (phasor_one[c]),
      .two   (phasor_two[c]),
      .sign  (phasor_sign[c])
    );
  end

  // Stage A: the sample with the training sign folded into its bits
  always_ff @(posedge clk) begin
    if (rst) begin
      a_valid_q <= 1'b0;
    end else begin
      a_valid_q <= r_valid_q;
    end
  end

  // An extra tone's sample is kept as received in L-SIG, beside RL-SIG's term in RL-SIG, and cleared in U-SIG
  always_ff @(posedge clk) begin
    if (r_valid_q) begin
      for (int i = 0; i < 2; i++) begin
        a_folded_i_q[i] <= r_data_q[32 * i +: 16] ^ {16{r_cneg[i]}};
        a_folded_q_q[i] <= r_data_q[32 * i + 16 +: 16] ^ {16{r_cneg[i]}};
        a_ru_q[i] <= r_ru[i];
      end
      a_old_q[0] <= r_ce_word_q[64 * int'(r_beat_q[0]) +: 32];
      a_old_q[1] <= r_ce_word_q[64 * int'(r_beat_q[0]) + 32 +: 32];
      if ((r_field_q == FIELD_LEGACY) && r_extra) begin
        if (r_final_q) begin
          a_old_q[1] <= '0;
        end else if (r_first_q) begin
          a_old_q[0] <= r_data_q[31:0];
        end else begin
          a_old_q[1] <= r_data_q[31:0];
        end
      end
      a_product_q <= r_product;
      a_final_q <= r_final_q;
      a_hold_q <= r_product && !r_final_q && (r_beat_q[10:1] == 10'd4);
      a_operand_q <= r_final_q ? r_ce_word_q[63:32] : r_ce_word_q[31:0];
      a_phasor_one_q <= phasor_one;
      a_phasor_two_q <= phasor_two;
      a_phasor_sign_q <= phasor_sign ^ {16{r_cneg[0]}};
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

  // Stage B: every count is written as a division by 2^16, so that H + rnd(c Y K_N, 16) is the top 18 bits of
  // Y' M + c M + 2^15 + H 2^16, where Y' is the folded sample and M = 2^16 K_N (10923 for N = 6). The old value's
  // low 16 bits are zero, so it shares a row with the constant for N = 6, and the nine rows take four levels of
  // 3:2 counters.
  function automatic logic [1:0][33:0] add3(input logic [33:0] x, input logic [33:0] y, input logic [33:0] z);
    logic [1:0][33:0] result;
    result[0] = x ^ y ^ z;
    result[1] = {(x[32:0] & y[32:0]) | (x[32:0] & z[32:0]) | (y[32:0] & z[32:0]), 1'b0};
    return result;
  endfunction

  function automatic logic [1:0][33:0] average_rows(input logic [15:0] folded, input logic negate,
                                                    input logic [3:0] count, input logic [15:0] old,
                                                    input logic add_old);
    logic [33:0]      sample;
    logic [33:0]      scale;
    logic [33:0]      round;
    logic [8:0][33:0] row;
    logic [2:0][1:0][33:0] first;
    logic [1:0][1:0][33:0] second;
    logic [1:0][33:0] third;
    sample = 34'(signed'(folded));
    round = 34'd32768;
    row = '0;
    case (count)
      4'd2: scale = 34'd32768;
      4'd4: scale = 34'd16384;
      4'd6: scale = 34'd10923;
      4'd8: scale = 34'd8192;
      default: begin
        scale = 34'd65536;
        round = 34'd0;
      end
    endcase
    case (count)
      4'd2: row[0] = sample << 15;
      4'd4: row[0] = sample << 14;
      4'd6: begin
        row[0] = sample;
        row[1] = sample << 1;
        row[2] = sample << 3;
        row[3] = sample << 5;
        row[4] = sample << 7;
        row[5] = sample << 9;
        row[6] = sample << 11;
        row[7] = sample << 13;
      end
      4'd8: row[0] = sample << 13;
      default: row[0] = sample << 16;
    endcase
    if (count == 4'd6) begin
      row[8] = (negate ? scale : 34'd0) + round;
    end else begin
      row[7] = (negate ? scale : 34'd0) + round;
    end
    if (add_old) begin
      row[8] = row[8] | (34'(signed'(old)) << 16);
    end
    first[0] = add3(row[0], row[1], row[2]);
    first[1] = add3(row[3], row[4], row[5]);
    first[2] = add3(row[6], row[7], row[8]);
    second[0] = add3(first[0][0], first[0][1], first[1][0]);
    second[1] = add3(first[1][1], first[2][0], first[2][1]);
    third = add3(second[0][0], second[0][1], second[1][0]);
    return add3(third[0], third[1], second[1][1]);
  endfunction

  // Extra tones: Q = 2^14 + c X conj(F), plus T_L 2^15 in U-SIG, where X is the stored sample. Stage B takes 2Q
  // as its two rows, so the top 18 bits that stages C and D add up are floor(Q / 2^15).
  booth_csa #(
    .TERMS   (2),
    .A_WIDTH (16),
    .DIGITS  (8),
    .WIDTH   (33),
    .ADDEND  (33'd16384)
  ) u_derotate_i (
    .a      ({a_operand_q[31:16], a_operand_q[15:0]}),
    .one    (a_phasor_one_q),
    .two    (a_phasor_two_q),
    .sign   (a_phasor_sign_q),
    .negate (2'b00),
    .sum    (derotated_i_sum),
    .carry  (derotated_i_carry)
  );

  booth_csa #(
    .TERMS   (2),
    .A_WIDTH (16),
    .DIGITS  (8),
    .WIDTH   (33),
    .ADDEND  (33'd16384)
  ) u_derotate_q (
    .a      ({a_operand_q[15:0], a_operand_q[31:16]}),
    .one    (a_phasor_one_q),
    .two    (a_phasor_two_q),
    .sign   ({~a_phasor_sign_q[1], a_phasor_sign_q[0]}),
    .negate (2'b00),
    .sum    (derotated_q_sum),
    .carry  (derotated_q_carry)
  );

  assign derotated_i_addend = a_final_q ? 33'(signed'(a_old_q[0][15:0])) << 15 : 33'd0;
  assign derotated_q_addend = a_final_q ? 33'(signed'(a_old_q[0][31:16])) << 15 : 33'd0;

  // Three rows to two, already doubled
  function automatic logic [1:0][33:0] doubled_rows(input logic [32:0] x, input logic [32:0] y, input logic [32:0] z);
    logic [1:0][33:0] result;
    result[0] = {x ^ y ^ z, 1'b0};
    result[1] = {(x[31:0] & y[31:0]) | (x[31:0] & z[31:0]) | (y[31:0] & z[31:0]), 2'b00};
    return result;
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
        b_rows_i_q[i] <= average_rows(a_folded_i_q[i], a_cneg_q[i], a_count_q, a_old_q[i][15:0], a_add_q);
        b_rows_q_q[i] <= average_rows(a_folded_q_q[i], a_cneg_q[i], a_count_q, a_old_q[i][31:16], a_add_q);
      end
      if (a_product_q) begin
        b_rows_i_q[0] <= doubled_rows(derotated_i_sum, derotated_i_carry, derotated_i_addend);
        b_rows_q_q[0] <= doubled_rows(derotated_q_sum, derotated_q_carry, derotated_q_addend);
      end
      b_final_q <= a_final_q;
      b_hold_q <= a_hold_q;
      b_trained_q <= a_trained_q;
      b_old_q <= a_old_q;
      b_zero_q <= a_zero_q;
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

  // Stage C: the rows are added in pieces of at most nine bits, each upper piece for both carries into it, and
  // stage D makes the carry selects. The low 16 bits give only their carry, from two 8-bit pieces.
  function automatic logic [40:0] totals_of(input logic [1:0][33:0] rows);
    logic [8:0]  low;
    logic [8:0]  middle;
    logic        middle_propagate;
    logic [9:0]  lower_plain;
    logic [9:0]  lower_carry;
    logic [8:0]  upper_plain;
    logic [8:0]  upper_carry;
    low = 9'(rows[0][7:0]) + 9'(rows[1][7:0]);
    middle = 9'(rows[0][15:8]) + 9'(rows[1][15:8]);
    middle_propagate = &(rows[0][15:8] ^ rows[1][15:8]);
    lower_plain = 10'(rows[0][24:16]) + 10'(rows[1][24:16]);
    lower_carry = 10'(rows[0][24:16]) + 10'(rows[1][24:16]) + 10'd1;
    upper_plain = rows[0][33:25] + rows[1][33:25];
    upper_carry = rows[0][33:25] + rows[1][33:25] + 9'd1;
    return {low[8], middle[8], middle_propagate, lower_carry, lower_plain, upper_carry, upper_plain};
  endfunction

  function automatic logic [17:0] total_of(input logic [40:0] totals);
    logic       carry16;
    logic [9:0] lower;
    carry16 = totals[39] || (totals[38] && totals[40]);
    lower = carry16 ? totals[37:28] : totals[27:18];
    return {lower[9] ? totals[17:9] : totals[8:0], lower[8:0]};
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
        c_total_i_q[i] <= totals_of(b_rows_i_q[i]);
        c_total_q_q[i] <= totals_of(b_rows_q_q[i]);
      end
      c_trained_q <= b_trained_q;
      c_old_q <= b_old_q;
      c_zero_q <= b_zero_q;
      c_word_q <= b_word_q;
      c_half_q <= b_half_q;
      c_write_q <= b_write_q;
      c_fill_q <= b_fill_q;
      c_flat_q <= b_flat_q;
      c_end_q <= b_end_q;
      c_lock_q <= b_lock_q;
      c_occ_q <= b_occ_q;
      c_ru_q <= b_ru_q;
      c_final_q <= b_final_q;
      c_hold_q <= b_hold_q;
    end
  end

  // Stage D: sat16 of the selected total for trained tones, H kept or cleared for the others
  always_ff @(posedge clk) begin
    if (rst) begin
      d_valid_q <= 1'b0;
    end else begin
      d_valid_q <= c_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (c_valid_q) begin
      for (int i = 0; i < 2; i++) begin
        if (c_trained_q[i]) begin
          d_value_q[i] <= {sat16(signed'(total_of(c_total_q_q[i]))), sat16(signed'(total_of(c_total_i_q[i])))};
        end else if (c_zero_q) begin
          d_value_q[i] <= '0;
        end else begin
          d_value_q[i] <= c_old_q[i];
        end
      end
      d_word_q <= c_word_q;
      d_half_q <= c_half_q;
      d_write_q <= c_write_q;
      d_fill_q <= c_fill_q;
      d_flat_q <= c_flat_q;
      d_end_q <= c_end_q;
      d_lock_q <= c_lock_q;
      d_occ_q <= c_occ_q;
      d_ru_q <= c_ru_q;
      d_final_q <= c_final_q;
      d_hold_q <= c_hold_q;
    end
  end

  // Word assembly. A U-SIG word comes as one beat, and its odd tones are zero as the L-LTF left them.
  always_ff @(posedge clk) begin
    if (d_valid_q && !d_half_q && !d_final_q) begin
      low_value_q <= d_value_q;
      low_occ_q <= d_occ_q;
      low_ru_q <= d_ru_q;
    end
  end

  always_ff @(posedge clk) begin
    if (d_valid_q && d_hold_q) begin
      held_q <= d_value_q;
    end
  end

  assign word_complete = d_valid_q && (d_half_q || d_final_q);

  // Stage F: a 2x word waits for the first tone of the next word, which its last odd tone may copy
  assign next_known = d_valid_q && !d_half_q && !d_final_q;
  assign next_value = d_value_q[0];
  assign next_occ = d_occ_q[0] && next_known;
  assign next_ru = d_ru_q[0];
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

  // The abort follows the beats through stages A to D and clears F as it leaves D. Every word of a symbol that
  // was complete before the abort has then reached F, so its last words still go out to CE and the flatness sums.
  always_ff @(posedge clk) begin
    if (rst) begin
      abort_trail_q <= '0;
    end else begin
      abort_trail_q <= {abort_trail_q[2:0], r_abort_q};
    end
  end

  always_ff @(posedge clk) begin
    if (rst || abort_trail_q[3]) begin
      f_valid_q <= 1'b0;
    end else if (word_complete) begin
      f_valid_q <= 1'b1;
    end else if (f_release) begin
      f_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (word_complete) begin
      f_value_q <= d_final_q ? {64'd0, d_value_q} : {d_value_q, low_value_q};
      f_occ_q <= {d_occ_q, low_occ_q};
      f_ru_q <= {d_ru_q, low_ru_q};
      f_word_q <= d_word_q;
      f_write_q <= d_write_q;
      f_fill_q <= d_fill_q;
      f_flat_q <= d_flat_q;
      f_end_q <= d_end_q;
      f_lock_q <= d_lock_q;
    end
  end

  // Stage G: the finished word and its flatness pairs are registered before the queues, because the fill's
  // selects would otherwise reach every queue entry
  always_ff @(posedge clk) begin
    if (rst) begin
      g_queue_push_q <= 1'b0;
      g_flat_push_q <= 1'b0;
    end else begin
      g_queue_push_q <= f_release && f_write_q;
      g_flat_push_q <= f_release && f_flat_q;
    end
  end

  always_ff @(posedge clk) begin
    if (f_release) begin
      g_queue_q <= {f_lock_q, f_word_q, filled};
      g_flat_q[0] <= {f_word_q == 10'd0, 1'b0, f_occ_q[1:0], filled[1], filled[0]};
      g_flat_q[1] <= {1'b0, f_end_q, f_occ_q[3:2], filled[3], filled[2]};
    end
  end

  // Write queue and the address interlock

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
    .push       (g_queue_push_q),
    .push_data  (g_queue_q),
    .pop        (written_q),
    .head       (queue_head),
    .head_valid (queue_valid),
    .count      (queue_count)
  );

  assign head_lock = queue_head[138];
  assign head_word = queue_head[137:128];
  assign head_allowed = !head_lock || ce_reads_clear || (ce_reads_one && (ce_read_word > {1'b0, head_word}));

  assign est_write = queue_valid && head_allowed && !written_q;

  // Queue room for the input. Every word whose second beat has reached S1 is counted until it enters the queue.
  // The flag reaches the port's ready register a cycle later, so a word's first beat is let in only while two
  // entries stay free: one for the word still at the port, one for the new word. A head that has been written is
  // not counted, because its pop in this cycle frees the entry for any push. Counted, it would hold back the input
  // at the full rate of two lanes, where a word often waits a cycle for its even slot.
  assign words_in_flight = 4'(s1_valid && s1_estimate && s1_beat[0]) + 4'(usig_take)
                           + 4'(r_valid_q && (r_beat_q[0] || r_final_q)) + 4'(a_valid_q && (a_half_q || a_final_q))
                           + 4'(b_valid_q && (b_half_q || b_final_q)) + 4'(c_valid_q && (c_half_q || c_final_q))
                           + 4'(d_valid_q && (d_half_q || d_final_q)) + 4'(f_valid_q) + 4'(g_queue_push_q);

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_full_q <= 1'b0;
    end else begin
      queue_full_q <= (4'(queue_count) - 4'(written_q) + words_in_flight) >= 4'(QUEUE_DEPTH - 1);
    end
  end

  assign queue_full = queue_full_q;
  assign est_write_word = head_word;
  assign est_write_data = queue_head[127:0];

  // Flatness: two tones per cycle from the final words of the last EHT-LTF symbol. Each word enters the queue as
  // two pairs, so the head pair leaves a flop and needs no select.
  shift_fifo #(
    .WIDTH  (68),
    .DEPTH  (4),
    .PUSHES (2)
  ) u_flat_queue (
    .clk        (clk),
    .rst        (rst),
    .push       ({2{g_flat_push_q}}),
    .push_data  (g_flat_q),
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

  // Stage Q: the four rows reduced to two, and the low half of their carry-propagate add
  always_ff @(posedge clk) begin
    if (p_valid_q) begin
      for (int i = 0; i < 2; i++) begin
        logic [31:0] x;
        logic [31:0] y;
        logic [31:0] z;
        logic [31:0] half_sum;
        logic [31:0] half_carry;
        logic [31:0] row_sum;
        logic [31:0] row_carry;
        x = p_sum_q[i][0];
        y = p_carry_q[i][0];
        z = p_sum_q[i][1];
        half_sum = x ^ y ^ z;
        half_carry = {(x[30:0] & y[30:0]) | (x[30:0] & z[30:0]) | (y[30:0] & z[30:0]), 1'b0};
        x = half_sum;
        y = half_carry;
        z = p_carry_q[i][1];
        row_sum = x ^ y ^ z;
        row_carry = {(x[30:0] & y[30:0]) | (x[30:0] & z[30:0]) | (y[30:0] & z[30:0]), 1'b0};
        q_low_q[i] <= 17'(row_sum[15:0]) + 17'(row_carry[15:0]);
        q_sum_high_q[i] <= row_sum[31:16];
        q_carry_high_q[i] <= row_carry[31:16];
      end
      q_occ_q <= p_occ_q;
      q_first_q <= p_first_q;
      q_last_q <= p_last_q;
    end
  end

  // Stage S: the high half, and an empty tone put out of the way (zero for the sum and the largest, all ones for
  // the smallest)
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
        power = {q_sum_high_q[i] + q_carry_high_q[i] + 16'(q_low_q[i][16]), q_low_q[i][15:0]};
        s_low_q[i] <= q_occ_q[i] ? power : 32'd0;
        s_high_q[i] <= q_occ_q[i] ? power : 32'hFFFF_FFFF;
      end
      s_occ_q <= q_occ_q;
      s_first_q <= q_first_q;
      s_last_q <= q_last_q;
    end
  end

  // Stage T: the low half of the pair's sum, and both compares taken apart into halves
  always_ff @(posedge clk) begin
    if (rst) begin
      t_valid_q <= 1'b0;
    end else begin
      t_valid_q <= s_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (s_valid_q) begin
      t_low_q <= 17'(s_low_q[0][15:0]) + 17'(s_low_q[1][15:0]);
      t_larger_q <= s_low_q;
      t_smaller_q <= s_high_q;
      t_max_upper_q <= s_low_q[1][31:16] > s_low_q[0][31:16];
      t_max_equal_q <= s_low_q[1][31:16] == s_low_q[0][31:16];
      t_max_lower_q <= s_low_q[1][15:0] > s_low_q[0][15:0];
      t_min_upper_q <= s_high_q[1][31:16] < s_high_q[0][31:16];
      t_min_equal_q <= s_high_q[1][31:16] == s_high_q[0][31:16];
      t_min_lower_q <= s_high_q[1][15:0] < s_high_q[0][15:0];
      t_any_q <= s_occ_q != 2'b00;
      t_first_q <= s_first_q;
      t_last_q <= s_last_q;
    end
  end

  // Stage V: the pair's sum, largest and smallest over its occupied tones
  always_ff @(posedge clk) begin
    if (rst) begin
      v_valid_q <= 1'b0;
    end else begin
      v_valid_q <= t_valid_q;
    end
  end

  // Without a pair the sum and flags are cleared, so the flush steps add nothing without a select of their own
  always_ff @(posedge clk) begin
    if (t_valid_q) begin
      v_sum_q <= {17'(t_larger_q[0][31:16]) + 17'(t_larger_q[1][31:16]) + 17'(t_low_q[16]), t_low_q[15:0]};
      v_any_q <= t_any_q;
    end else begin
      v_sum_q <= '0;
      v_any_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (t_valid_q) begin
      v_max_q <= (t_max_upper_q || (t_max_equal_q && t_max_lower_q)) ? t_larger_q[1] : t_larger_q[0];
      v_min_q <= (t_min_upper_q || (t_min_equal_q && t_min_lower_q)) ? t_smaller_q[1] : t_smaller_q[0];
      v_last_q <= t_last_q;
    end
  end

  // The 64-bit sum is kept as four 16-bit parts, and each part's carry reaches the next part one step later.
  // Three steps that add nothing follow the last pair (the flush) and move the carries up, so the sum is exact
  // at the commit. Stage V holds zero during the flush.
  always_ff @(posedge clk) begin
    if (rst) begin
      flush_q <= '0;
    end else begin
      flush_q <= {flush_q[1:0], v_valid_q && v_last_q};
    end
  end

  // A first pair clears the sums in the cycle before its own step, while stage V holds no pair, so the adds
  // need no start select
  assign flushing = flush_q != 3'b000;
  assign restart = t_valid_q && t_first_q;

  always_comb begin
    part_new[0] = 17'(work_part_q[0]) + 17'(v_sum_q[15:0]);
    part_new[1] = 17'(work_part_q[1]) + 17'(v_sum_q[31:16]) + 17'(work_carry_q[0]);
    part_new[2] = 17'(work_part_q[2]) + 17'(v_sum_q[32]) + 17'(work_carry_q[1]);
    part_new[3] = 17'(work_part_q[3]) + 17'(work_carry_q[2]);
    max_new = (v_any_q && (v_max_q > work_max_q)) ? v_max_q : work_max_q;
    min_new = (v_any_q && (v_min_q < work_min_q)) ? v_min_q : work_min_q;
  end

  always_ff @(posedge clk) begin
    if (restart) begin
      work_part_q <= '0;
      work_carry_q <= '0;
      work_max_q <= '0;
      work_min_q <= 32'hFFFF_FFFF;
    end else if (v_valid_q || flushing) begin
      for (int k = 0; k < 4; k++) begin
        work_part_q[k] <= part_new[k][15:0];
      end
      work_carry_q <= {part_new[2][16], part_new[1][16], part_new[0][16]};
      work_max_q <= max_new;
      work_min_q <= min_new;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      commit_q <= 1'b0;
    end else begin
      commit_q <= flush_q[2];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      flat_sum_q <= '0;
      flat_max_q <= '0;
      flat_min_q <= 32'hFFFF_FFFF;
    end else if (commit_q) begin
      flat_sum_q <= work_part_q;
      flat_max_q <= work_max_q;
      flat_min_q <= work_min_q;
    end
  end

  assign flat_sum = flat_sum_q;
  assign flat_max = flat_max_q;
  assign flat_min = flat_min_q;

  // Flatness owed: set by every beat of the last EHT-LTF symbol, cleared by its commit. A frame cut early in
  // its first data symbol can reach its record before the commit, and the record waits for it. A last EHT-LTF
  // that is cut short leaves the flag set, which holds back only a frame that reaches its data field, and that
  // frame's own commit clears it.
  always_ff @(posedge clk) begin
    if (rst) begin
      flat_pending_q <= 1'b0;
    end else if (s1_valid && s1_estimate && s1_last_ltf) begin
      flat_pending_q <= 1'b1;
    end else if (commit_q) begin
      flat_pending_q <= 1'b0;
    end
  end

  assign flat_pending = flat_pending_q;

  // A 2x word waiting in stage F for the next word's first tone may let the clock gate close: that tone arrives
  // through S1, which opens the gate again.
  assign busy = legacy_q || r_valid_q || r_abort_q || (abort_trail_q != '0) || written_q || a_valid_q || b_valid_q
                || c_valid_q || d_valid_q || f_release || g_queue_push_q || g_flat_push_q || queue_valid
                || flat_head_valid || p_valid_q || q_valid_q || s_valid_q || t_valid_q || v_valid_q || flushing || commit_q
                || queue_full_q;

endmodule
