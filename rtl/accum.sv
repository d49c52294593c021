// Accumulators. Each pair of lane results updates the symbol and frame sums, forms the trace beats and symbol
// record, adds E of data tones into the per-tone sums in ES (read-add-write of one word per two pairs), and sums
// each run of one RU before adding it into RU bank 1. When a frame end reaches the head of the item queue, the
// frame's values are copied for the record, the token goes to the result queue, and the readout engine streams
// the RU and per-tone sums, clearing each word after its read. After reset the sweep clears ES and RU bank 1.
module accum
  import evm_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        slot_odd,

  // Lane results
  input  logic [1:0]                  out_valid,
  input  logic [1:0][23:0]            out_tag,
  input  logic [1:0][1:0]             out_kind,
  input  logic [1:0]                  out_zero,
  input  logic [1:0][11:0]            out_e_i,
  input  logic [1:0][11:0]            out_e_q,
  input  logic [1:0][7:0]             out_d_i,
  input  logic [1:0][7:0]             out_d_q,
  input  logic [1:0][23:0]            out_e_pow,
  input  logic [1:0][31:0]            out_y_pow,
  output logic                        pair_done,
  output logic                        ru_sum_done,

  // Symbols and frame ends in lane order
  input  logic [$bits(handoff_t):0]   item,
  input  logic                        item_valid,
  output logic                        item_pop,
  output logic                        frame_retired,
  input  logic [15:0]                 overflow_seq,

  // Frame values kept elsewhere
  input  logic [63:0]                 flat_sum,
  input  logic [31:0]                 flat_max,
  input  logic [31:0]                 flat_min,
  input  logic [15:0]                 occupied_count,

  // Clearing sweep
  input  logic                        sweep_active,
  input  logic [7:0]                  sweep_addr,

  // ES
  output logic [3:0]                  es_ce,
  output logic [3:0]                  es_we,
  output logic [7:0]                  es_addr,
  output logic [127:0]                es_wdata,
  input  logic [3:0][127:0]           es_rdata,

  // RU bank 1
  output logic                        ru_ce,
  output logic                        ru_we,
  output logic [7:0]                  ru_addr,
  output logic [63:0]                 ru_wdata,
  input  logic [63:0]                 ru_rdata,

  // Records
  output logic                        bundle_push,
  output logic [103:0]                bundle_data,
  output logic                        symrec_push,
  output logic [107:0]                symrec_data,
  input  logic                        bundle_free,
  output logic                        readout_valid,
  output logic [63:0]                 readout_data,
  output logic                        readout_last,
  input  logic                        readout_take,
  output logic                        readout_busy,
  output logic                        readout_done,

  // Events
  output logic                        ev_err_saturation,
  output logic                        ev_err_zero,
  output logic                        busy
);

  handoff_t     head;
  logic         head_sym_rec;
  logic         pair;
  logic         raw_pair;
  logic         raw_last;
  logic         p_valid_q;
  logic [1:0][23:0] p_tag_q;
  logic [1:0][1:0]  p_kind_q;
  logic [1:0]   p_zero_q;
  logic [1:0][23:0] p_e_pow_q;
  logic [24:0]  p_energy_q;
  logic [32:0]  p_power_q;
  logic [1:0][23:0] raw_energy;
  logic [1:0]   raw_unused;
  logic         p_data_q;
  logic         p_sym_rec_q;
  logic [3:0]   p_seq_q;
  logic [7:0]   p_symbol_q;
  logic [1:0]   slice;
  logic [1:0]   sliced;
  logic [1:0]   skipped;
  logic [1:0]   unused;
  logic [1:0]   traced;
  logic [1:0][23:0] energy;
  logic         data;
  logic         last_pair;
  logic [1:0]   sliced_count;
  logic [1:0]   skipped_count;
  logic [1:0]   unused_count;
  logic [24:0]  pair_energy;
  logic [32:0]  pair_power;

  logic [15:0]  sym_sliced_q;
  logic [15:0]  sym_skipped_q;
  logic [63:0]  sym_energy_q;
  logic [15:0]  sym_sliced_next;
  logic [15:0]  sym_skipped_next;
  logic [63:0]  sym_energy_next;

  logic [31:0]  data_sliced_q;
  logic [31:0]  unused_count_q;
  logic [63:0]  unused_power_q;
  logic [15:0]  legacy_sliced_q;
  logic [15:0]  skipped_q;
  logic [63:0]  legacy_energy_q;
  logic         saturated_q;
  logic         zero_q;
  logic         overflow_q;
  logic [64:0]  unused_sum;
  logic [64:0]  legacy_sum;
  logic [64:0]  symbol_sum;
  logic         unused_clip;
  logic         clip_now;
  logic         clip_q;
  logic         legacy_clip;

  logic         frame_take;
  logic         es_idle;
  logic         ru_idle;

  // Per-tone sums in ES
  logic [1:0][23:0] es_low_q;
  logic         es_pend_q;
  logic [3:0][23:0] es_pend_energy_q;
  logic [9:0]   es_pend_word_q;
  logic         es_read;
  logic [1:0]   es_wait_q;
  logic [3:0][23:0] es_flight_energy_q;
  logic [9:0]   es_flight_word_q;
  logic         es_write_q;
  logic [9:0]   es_write_word_q;
  logic [127:0] es_write_data_q;
  logic [127:0] es_sum;
  logic         es_clip;

  // Per-RU runs
  logic         run_active_q;
  logic [7:0]   run_ru_q;
  logic [39:0]  run_sum_q;
  logic [2:0]   emit;
  logic [2:0][47:0] emit_data;
  logic [2:0]   emit_q;
  logic [2:0][47:0] emit_data_q;
  logic [47:0]  ru_head;
  logic         ru_head_valid;
  logic [2:0]   ru_count;
  logic [1:0]   ru_state_q;
  logic         ru_read;
  logic         ru_write;
  logic [63:0]  ru_sum_q;
  logic [64:0]  ru_total;

  // Readout
  typedef enum logic [1:0] {
    READ_IDLE,
    READ_HEADER,
    READ_RU,
    READ_ES
  } read_state_t;

  read_state_t  read_state_q;
  logic [2:0]   header_q;
  logic [8:0]   read_ru_q;
  logic [10:0]  read_es_q;
  logic [8:0]   clear_ru_q;
  logic [1:0]   ro_ru_wait_q;
  logic [1:0]   ro_es_wait_q;
  logic [1:0][1:0] ro_es_bank_q;
  logic         ro_clear_q;
  logic [9:0]   ro_clear_word_q;
  logic [2:0]   ro_count;
  logic [1:0]   ro_push;
  logic [1:0][64:0] ro_push_data;
  logic [64:0]  ro_head;
  logic         ro_head_valid;
  logic [11:0]  beats_left_q;
  logic [3:0]   ro_inflight;
  logic         ro_header_now;
  logic         ro_ru_read;
  logic         ro_es_read;
  logic         ro_ru_clear;
  logic         memory_done;
  logic         memory_busy_q;
  logic [63:0]  header_beat;

  logic [1:0]   snap_port_q;
  logic [7:0]   snap_status_q;
  logic [15:0]  snap_data_symbols_q;
  logic [15:0]  snap_frame_number_q;
  logic [63:0]  snap_flat_sum_q;
  logic [31:0]  snap_flat_max_q;
  logic [31:0]  snap_flat_min_q;
  logic [15:0]  snap_legacy_sliced_q;
  logic [15:0]  snap_skipped_q;
  logic [15:0]  snap_occupied_q;
  logic [63:0]  snap_legacy_energy_q;

  assign head = item[$bits(handoff_t)-1:0];
  assign head_sym_rec = item[$bits(handoff_t)];

  // Trace beats of the pair, straight from the lanes to keep the latency short
  assign raw_pair = out_valid[0];
  assign raw_last = out_tag[0][TAG_SYMBOL_LAST];

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      traced[i] = (out_kind[i] == KIND_SLICE) && !out_zero[i] && out_tag[i][TAG_TRACE];
    end
  end

  // Stage P: the pair and its symbol, registered for the sums
  always_ff @(posedge clk) begin
    if (rst) begin
      p_valid_q <= 1'b0;
    end else begin
      p_valid_q <= raw_pair;
    end
  end

  always_ff @(posedge clk) begin
    if (raw_pair) begin
      p_tag_q <= out_tag;
      p_kind_q <= out_kind;
      p_zero_q <= out_zero;
      p_e_pow_q <= out_e_pow;
      p_data_q <= head.info.sym.data;
      p_sym_rec_q <= head_sym_rec;
      p_seq_q <= head.info.sym.seq;
      p_symbol_q <= head.info.sym.symbol;
      p_energy_q <= 25'(raw_energy[0]) + 25'(raw_energy[1]);
      p_power_q <= (raw_unused[0] ? 33'(out_y_pow[0]) : 33'd0) + (raw_unused[1] ? 33'(out_y_pow[1]) : 33'd0);
    end
  end

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      raw_energy[i] = ((out_kind[i] == KIND_SLICE) && !out_zero[i]) ? out_e_pow[i] : 24'd0;
      raw_unused[i] = head.info.sym.data && (out_kind[i] == KIND_UNUSED);
    end
  end

  assign pair = p_valid_q;
  assign data = p_data_q;
  assign last_pair = p_tag_q[0][TAG_SYMBOL_LAST];

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      slice[i] = p_kind_q[i] == KIND_SLICE;
      sliced[i] = slice[i] && !p_zero_q[i];
      skipped[i] = slice[i] && p_zero_q[i];
      unused[i] = data && (p_kind_q[i] == KIND_UNUSED);
      energy[i] = sliced[i] ? p_e_pow_q[i] : 24'd0;
    end
  end

  assign sliced_count = 2'(sliced[0]) + 2'(sliced[1]);
  assign skipped_count = 2'(skipped[0]) + 2'(skipped[1]);
  assign unused_count = 2'(unused[0]) + 2'(unused[1]);
  assign pair_energy = p_energy_q;
  assign pair_power = p_power_q;

  // Symbol sums, including the pair that ends the symbol
  assign symbol_sum = 65'(sym_energy_q) + 65'(pair_energy);
  assign sym_sliced_next = sym_sliced_q + 16'(sliced_count);
  assign sym_skipped_next = sym_skipped_q + 16'(skipped_count);
  assign sym_energy_next = symbol_sum[64] ? 64'hFFFF_FFFF_FFFF_FFFF : symbol_sum[63:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      sym_sliced_q <= '0;
      sym_skipped_q <= '0;
      sym_energy_q <= '0;
    end else if (pair) begin
      if (last_pair) begin
        sym_sliced_q <= '0;
        sym_skipped_q <= '0;
        sym_energy_q <= '0;
      end else begin
        sym_sliced_q <= sym_sliced_next;
        sym_skipped_q <= sym_skipped_next;
        sym_energy_q <= sym_energy_next;
      end
    end
  end

  // Frame sums
  assign unused_sum = 65'(unused_power_q) + 65'(pair_power);
  assign legacy_sum = 65'(legacy_energy_q) + 65'(pair_energy);
  assign unused_clip = pair && data && unused_sum[64];
  assign legacy_clip = pair && !data && legacy_sum[64];

  // The next frame's legacy fields can be summed while this frame's record waits, so those sums are copied at the
  // frame end. Its data symbols wait for the readout, so the data-field sums are read in place and cleared then.
  always_ff @(posedge clk) begin
    if (rst || frame_take) begin
      legacy_sliced_q <= '0;
      skipped_q <= '0;
      legacy_energy_q <= '0;
    end else if (pair) begin
      skipped_q <= skipped_q + 16'(skipped_count);
      if (!data) begin
        legacy_sliced_q <= legacy_sliced_q + 16'(sliced_count);
        legacy_energy_q <= legacy_sum[64] ? 64'hFFFF_FFFF_FFFF_FFFF : legacy_sum[63:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || memory_done) begin
      data_sliced_q <= '0;
      unused_count_q <= '0;
      unused_power_q <= '0;
    end else if (pair && data) begin
      data_sliced_q <= data_sliced_q + 32'(sliced_count);
      unused_count_q <= unused_count_q + 32'(unused_count);
      unused_power_q <= unused_sum[64] ? 64'hFFFF_FFFF_FFFF_FFFF : unused_sum[63:0];
    end
  end

  // Saturation is reported one cycle late, which keeps the sums' carry chains out of the event's path
  assign clip_now = unused_clip || legacy_clip || (es_clip && es_wait_q[1]) || (ru_write && ru_total[64]);

  always_ff @(posedge clk) begin
    if (rst) begin
      clip_q <= 1'b0;
    end else begin
      clip_q <= clip_now;
    end
  end

  assign ev_err_saturation = clip_q;
  assign ev_err_zero = pair && (skipped != 2'b00);

  always_ff @(posedge clk) begin
    if (rst || frame_take) begin
      saturated_q <= 1'b0;
      zero_q <= 1'b0;
      overflow_q <= 1'b0;
    end else begin
      if (ev_err_saturation) begin
        saturated_q <= 1'b1;
      end
      if (ev_err_zero) begin
        zero_q <= 1'b1;
      end
      if (pair && last_pair && data && overflow_seq[p_seq_q]) begin
        overflow_q <= 1'b1;
      end
    end
  end

  // Trace beats and the symbol record leave together, in tone order; the bundle goes out in the cycle of the
  // lane results, and the symbol record, which needs the symbol's sums, one cycle later
  assign bundle_push = (raw_pair && ((traced != 2'b00) || (raw_last && head_sym_rec))) || frame_take;
  assign bundle_data = {frame_take, traced & {2{!frame_take}}, raw_pair && raw_last && head_sym_rec && !frame_take,
                        out_tag[0][11:0], head.info.sym.symbol,
                        out_e_i[0], out_e_q[0], out_d_i[0], out_d_q[0],
                        out_e_i[1], out_e_q[1], out_d_i[1], out_d_q[1]};

  always_ff @(posedge clk) begin
    if (rst) begin
      symrec_push <= 1'b0;
      pair_done <= 1'b0;
    end else begin
      symrec_push <= pair && last_pair && p_sym_rec_q;
      pair_done <= raw_pair && (out_tag[0][TAG_TRACE] || out_tag[1][TAG_TRACE] || raw_last);
    end
  end

  always_ff @(posedge clk) begin
    if (pair && last_pair) begin
      symrec_data <= {p_symbol_q, data ? 4'd2 : 4'd1, sym_sliced_next, sym_skipped_next, sym_energy_next};
    end
  end

  // Per-tone sums: two pairs make a word, read in the even slot and written back in the odd slot
  always_ff @(posedge clk) begin
    if (pair && !p_tag_q[0][1]) begin
      es_low_q <= energy;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      es_pend_q <= 1'b0;
    end else if (pair && data && p_tag_q[0][1]) begin
      es_pend_q <= (energy != '0) || (es_low_q != '0);
    end else if (es_read) begin
      es_pend_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pair && data && p_tag_q[0][1]) begin
      es_pend_energy_q <= {energy, es_low_q};
      es_pend_word_q <= p_tag_q[0][11:2];
    end
  end

  assign es_read = es_pend_q && !slot_odd && !sweep_active;

  always_ff @(posedge clk) begin
    if (rst) begin
      es_wait_q <= '0;
      es_write_q <= 1'b0;
    end else begin
      es_wait_q <= {es_wait_q[0], es_read};
      es_write_q <= es_wait_q[1];
    end
  end

  // Reads leave at most every second cycle and each is summed two cycles later, so one register holds the word
  // in flight
  always_ff @(posedge clk) begin
    if (es_read) begin
      es_flight_energy_q <= es_pend_energy_q;
      es_flight_word_q <= es_pend_word_q;
    end
  end

  always_comb begin
    es_clip = 1'b0;
    for (int t = 0; t < 4; t++) begin
      logic [32:0] total;
      total = 33'(es_rdata[es_flight_word_q[1:0]][32 * t +: 32]) + 33'(es_flight_energy_q[t]);
      es_sum[32 * t +: 32] = total[32] ? 32'hFFFF_FFFF : total[31:0];
      es_clip = es_clip || total[32];
    end
  end

  always_ff @(posedge clk) begin
    if (es_wait_q[1]) begin
      es_write_data_q <= es_sum;
      es_write_word_q <= es_flight_word_q;
    end
  end

  assign es_idle = !es_pend_q && (es_wait_q == '0) && !es_write_q;

  // Runs of one RU: each run's sum is queued at its end, and the queue adds it into RU bank 1
  always_comb begin
    logic active;
    logic [7:0] run_ru;
    logic [39:0] run_sum;
    int slot;
    active = run_active_q;
    run_ru = run_ru_q;
    run_sum = run_sum_q;
    emit = '0;
    emit_data = '0;
    slot = 0;
    for (int i = 0; i < 2; i++) begin
      if (pair && data && slice[i] && p_tag_q[i][TAG_PHASOR_RUN]) begin
        if (active) begin
          emit[slot] = 1'b1;
          emit_data[slot] = {run_ru, run_sum};
          slot = slot + 1;
        end
        active = 1'b1;
        run_ru = p_tag_q[i][19:12];
        run_sum = 40'(energy[i]);
      end else if (pair && data && active) begin
        run_sum = run_sum + 40'(energy[i]);
      end
    end
    if (pair && data && last_pair && active) begin
      emit[slot] = 1'b1;
      emit_data[slot] = {run_ru, run_sum};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      run_active_q <= 1'b0;
    end else if (pair && data) begin
      if (last_pair) begin
        run_active_q <= 1'b0;
      end else if ((slice[0] && p_tag_q[0][TAG_PHASOR_RUN]) || (slice[1] && p_tag_q[1][TAG_PHASOR_RUN])) begin
        run_active_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pair && data) begin
      if (slice[1] && p_tag_q[1][TAG_PHASOR_RUN]) begin
        run_ru_q <= p_tag_q[1][19:12];
        run_sum_q <= 40'(energy[1]);
      end else if (slice[0] && p_tag_q[0][TAG_PHASOR_RUN]) begin
        run_ru_q <= p_tag_q[0][19:12];
        run_sum_q <= 40'(energy[0]) + 40'(energy[1]);
      end else begin
        run_sum_q <= run_sum_q + 40'(pair_energy);
      end
    end
  end

  // Run sums go to the queue one cycle later
  always_ff @(posedge clk) begin
    if (rst) begin
      emit_q <= '0;
    end else begin
      emit_q <= emit;
    end
  end

  always_ff @(posedge clk) begin
    emit_data_q <= emit_data;
  end

  small_fifo #(
    .WIDTH  (48),
    .DEPTH  (RU_SUM_DEPTH),
    .PUSHES (3)
  ) u_ru_sums (
    .clk         (clk),
    .rst         (rst),
    .push        (emit_q),
    .push_data   (emit_data_q),
    .pop         (ru_write),
    .head        (ru_head),
    .head_valid  (ru_head_valid),
    .count       (ru_count),
    .entries     (),
    .entry_valid ()
  );

  assign ru_read = (ru_state_q == 2'd0) && ru_head_valid && !slot_odd && !sweep_active;
  assign ru_write = ru_state_q == 2'd3;
  assign ru_total = 65'(ru_rdata) + 65'(ru_head[39:0]);

  always_ff @(posedge clk) begin
    if (rst) begin
      ru_state_q <= 2'd0;
    end else if (ru_read || (ru_state_q != 2'd0)) begin
      ru_state_q <= ru_state_q + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (ru_state_q == 2'd2) begin
      ru_sum_q <= ru_total[64] ? 64'hFFFF_FFFF_FFFF_FFFF : ru_total[63:0];
    end
  end

  assign ru_sum_done = ru_write;
  assign ru_idle = !ru_head_valid && (ru_state_q == 2'd0) && !run_active_q && (emit_q == '0) && !p_valid_q;

  // Items: a symbol leaves with its last pair, a frame end once everything before it is summed
  assign frame_take = item_valid && head.frame_end && es_idle && ru_idle && (read_state_q == READ_IDLE)
                      && !memory_busy_q && !ro_head_valid && (ro_es_wait_q == '0) && bundle_free && !sweep_active;
  assign item_pop = (raw_pair && raw_last) || frame_take;
  assign frame_retired = frame_take;

  // Copy of the frame's values for its record
  always_ff @(posedge clk) begin
    if (frame_take) begin
      snap_port_q <= head.info.frame.port;
      snap_status_q <= {2'b00, overflow_q, zero_q, saturated_q || ev_err_saturation, head.info.frame.status};
      snap_data_symbols_q <= head.info.frame.data_symbols;
      snap_frame_number_q <= head.info.frame.frame_number;
      snap_flat_sum_q <= head.info.frame.flat_valid ? flat_sum : 64'd0;
      snap_flat_max_q <= head.info.frame.flat_valid ? flat_max : 32'd0;
      snap_flat_min_q <= head.info.frame.flat_valid ? flat_min : 32'hFFFF_FFFF;
      snap_legacy_sliced_q <= legacy_sliced_q;
      snap_skipped_q <= skipped_q;
      snap_occupied_q <= occupied_count;
      snap_legacy_energy_q <= legacy_energy_q;
    end
  end

  always_comb begin
    case (header_q)
      3'd0: header_beat = {REC_FRAME, snap_port_q, 2'b00, snap_status_q, snap_data_symbols_q, snap_frame_number_q, 16'd0};
      3'd1: header_beat = unused_power_q;
      3'd2: header_beat = {unused_count_q, data_sliced_q};
      3'd3: header_beat = snap_flat_sum_q;
      3'd4: header_beat = {snap_flat_max_q, snap_flat_min_q};
      3'd5: header_beat = {16'd0, snap_legacy_sliced_q, snap_skipped_q, snap_occupied_q};
      default: header_beat = snap_legacy_energy_q;
    endcase
  end

  // Readout: header, then RU bank 1 at one word per cycle, then ES at one word per two cycles
  assign ro_inflight = 4'(ro_ru_wait_q[0]) + 4'(ro_ru_wait_q[1]) + 4'(ro_es_wait_q[0]) * 2 + 4'(ro_es_wait_q[1]) * 2;
  assign ro_header_now = (read_state_q == READ_HEADER) && (32'(ro_count) + 1 <= 4);
  assign ro_ru_read = (read_state_q == READ_RU) && (32'(ro_count) + 32'(ro_inflight) + 1 <= 4);
  assign ro_es_read = (read_state_q == READ_ES) && !read_es_q[10] && !slot_odd && (32'(ro_count) + 32'(ro_inflight) + 2 <= 4);
  assign ro_ru_clear = (read_state_q == READ_ES) && !clear_ru_q[8];

  always_ff @(posedge clk) begin
    if (rst) begin
      read_state_q <= READ_IDLE;
      header_q <= '0;
      read_ru_q <= '0;
      read_es_q <= '0;
      clear_ru_q <= '0;
    end else begin
      case (read_state_q)
        READ_IDLE: begin
          if (frame_take) begin
            read_state_q <= READ_HEADER;
            header_q <= '0;
            read_ru_q <= '0;
            read_es_q <= '0;
            clear_ru_q <= '0;
          end
        end
        READ_HEADER: begin
          if (ro_header_now) begin
            header_q <= header_q + 3'd1;
            if (header_q == 3'd6) begin
              read_state_q <= READ_RU;
            end
          end
        end
        READ_RU: begin
          if (ro_ru_read) begin
            read_ru_q <= read_ru_q + 9'd1;
            if (read_ru_q == 9'd255) begin
              read_state_q <= READ_ES;
            end
          end
        end
        default: begin
          if (ro_ru_clear) begin
            clear_ru_q <= clear_ru_q + 9'd1;
          end
          if (ro_es_read) begin
            read_es_q <= read_es_q + 11'd1;
          end
          if (read_es_q[10] && clear_ru_q[8] && !ro_clear_q) begin
            read_state_q <= READ_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ro_ru_wait_q <= '0;
      ro_es_wait_q <= '0;
      ro_clear_q <= 1'b0;
      memory_busy_q <= 1'b0;
    end else begin
      ro_ru_wait_q <= {ro_ru_wait_q[0], ro_ru_read};
      ro_es_wait_q <= {ro_es_wait_q[0], ro_es_read};
      ro_clear_q <= ro_es_read;
      if (frame_take) begin
        memory_busy_q <= 1'b1;
      end else if (memory_done) begin
        memory_busy_q <= 1'b0;
      end
    end
  end

  assign memory_done = memory_busy_q && (read_state_q == READ_IDLE);

  always_ff @(posedge clk) begin
    ro_es_bank_q[0] <= read_es_q[1:0];
    ro_es_bank_q[1] <= ro_es_bank_q[0];
    if (ro_es_read) begin
      ro_clear_word_q <= read_es_q[9:0];
    end
  end

  // Beats of the record, the last one marked
  always_ff @(posedge clk) begin
    if (frame_take) begin
      beats_left_q <= 12'(FRAME_RECORD_BEATS);
    end else begin
      beats_left_q <= beats_left_q - 12'(ro_push[0]) - 12'(ro_push[1]);
    end
  end

  always_comb begin
    ro_push = '0;
    ro_push_data[0] = {1'b0, header_beat};
    ro_push_data[1] = '0;
    if (ro_header_now) begin
      ro_push[0] = 1'b1;
    end else if (ro_ru_wait_q[1]) begin
      ro_push[0] = 1'b1;
      ro_push_data[0] = {1'b0, ru_rdata};
    end else if (ro_es_wait_q[1]) begin
      ro_push = 2'b11;
      ro_push_data[0] = {1'b0, es_rdata[ro_es_bank_q[1]][63:0]};
      ro_push_data[1] = {beats_left_q == 12'd2, es_rdata[ro_es_bank_q[1]][127:64]};
    end
  end

  small_fifo #(
    .WIDTH  (65),
    .DEPTH  (4),
    .PUSHES (2)
  ) u_readout (
    .clk         (clk),
    .rst         (rst),
    .push        (ro_push),
    .push_data   (ro_push_data),
    .pop         (readout_take),
    .head        (ro_head),
    .head_valid  (ro_head_valid),
    .count       (ro_count),
    .entries     (),
    .entry_valid ()
  );

  assign readout_valid = ro_head_valid;
  assign readout_data = ro_head[63:0];
  assign readout_last = ro_head[64];
  assign readout_busy = memory_busy_q;
  assign readout_done = memory_done;

  // ES port: sweep, readout, or the per-tone sums
  always_comb begin
    es_ce = '0;
    es_we = '0;
    es_addr = es_pend_word_q[9:2];
    es_wdata = '0;
    if (sweep_active) begin
      es_ce = 4'hF;
      es_we = 4'hF;
      es_addr = sweep_addr;
    end else if (ro_es_read) begin
      es_ce[read_es_q[1:0]] = 1'b1;
      es_addr = read_es_q[9:2];
    end else if (ro_clear_q) begin
      es_ce[ro_clear_word_q[1:0]] = 1'b1;
      es_we[ro_clear_word_q[1:0]] = 1'b1;
      es_addr = ro_clear_word_q[9:2];
    end else if (es_read) begin
      es_ce[es_pend_word_q[1:0]] = 1'b1;
    end else if (es_write_q) begin
      es_ce[es_write_word_q[1:0]] = 1'b1;
      es_we[es_write_word_q[1:0]] = 1'b1;
      es_addr = es_write_word_q[9:2];
      es_wdata = es_write_data_q;
    end
  end

  // RU bank 1 port
  always_comb begin
    ru_ce = 1'b0;
    ru_we = 1'b0;
    ru_addr = ru_head[47:40];
    ru_wdata = ru_sum_q;
    if (sweep_active) begin
      ru_ce = 1'b1;
      ru_we = 1'b1;
      ru_addr = sweep_addr;
      ru_wdata = '0;
    end else if (ro_ru_read) begin
      ru_ce = 1'b1;
      ru_addr = read_ru_q[7:0];
    end else if (ro_ru_clear) begin
      ru_ce = 1'b1;
      ru_we = 1'b1;
      ru_addr = clear_ru_q[7:0];
      ru_wdata = '0;
    end else if (ru_read || ru_write) begin
      ru_ce = 1'b1;
      ru_we = ru_write;
    end
  end

  assign busy = !es_idle || !ru_idle || (read_state_q != READ_IDLE) || memory_busy_q || ro_head_valid
                || bundle_push || symrec_push || pair_done || clip_q;

endmodule
