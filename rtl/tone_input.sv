// Tone port of the slice. Each accepted beat is checked against the frame state, counted, and registered as
// stage S1, from which the estimator, the pilot tracker and the circular buffer (CB) writer take it. tone_ready is
// a register: its next value is worked out from the frame state after this cycle's beat, so it falls exactly on
// the beats that must wait.
module tone_input
  import evm_pkg::*;
#(
  parameter int LANES = 2
)
(
  input  logic        clk,
  input  logic        rst,
  input  logic        slot_odd,

  // Tone port
  input  logic        tone_valid,
  output logic        tone_ready,
  input  logic [63:0] tone_data,
  input  logic        tone_sym_start,
  input  logic        tone_frame_start,
  input  logic        tone_frame_end,
  input  logic [1:0]  tone_port,

  // Frame state of the current input symbol
  input  logic        in_frame,
  input  logic        dropping,
  input  logic        data_symbol,
  input  logic        cb_symbol,
  input  logic        cb_after_end,
  input  logic        interlock_symbol,
  input  logic        interlock_after_end,
  input  logic        estimate_symbol,
  input  logic        estimate_after_end,
  input  logic        first_data_symbol,
  input  logic        first_data_after_end,
  input  logic [3:0]  config_ok,
  input  logic        block_next,
  input  logic        tm_block,
  input  logic        readout_pending,

  // Lane side progress
  input  logic        cb_read,
  input  logic [2:0]  cb_skipped,
  input  logic        ce_reads_clear,
  input  logic        ce_reads_one,
  input  logic [10:0] ce_words_read,
  input  logic        est_queue_full,

  // Events of the beat at the port
  output logic        ev_start,
  output logic        ev_start_aborted,
  output logic        ev_config_error,
  output logic        ev_abort,
  output logic        ev_symbol_end,
  output logic        ev_frame_end,
  output logic        ev_marker,
  output logic        ev_beat,
  output logic        in_frame_next,
  output logic [1:0]  port,
  output logic        word0_written,

  // Stage S1
  output logic        s1_valid,
  output logic [63:0] s1_data,
  output logic [10:0] s1_beat,
  output logic        s1_symbol_end,
  output logic        s1_frame_start,
  output logic        s1_abort,
  input  logic        s1_cb,

  // Circular buffer write port and the start of the symbol being written
  output logic [4:0]  cb_ce,
  output logic        cb_we,
  output logic [7:0]  cb_addr,
  output logic [127:0] cb_wdata,
  output logic [2:0]  cb_start_bank,
  output logic [7:0]  cb_start_addr
);

  logic        ready_q;
  logic        block_pace;
  logic        accept;
  logic        start_marks;
  logic        start_good;
  logic        frame_beat;
  logic        abort_marker;
  logic        beat_first;
  logic        beat_last;
  (* keep *) logic beat_penultimate;
  logic [10:0] beat_q;
  logic [10:0] beat_next;
  logic        symbol_end_now;
  logic        frame_end_now;
  logic        in_frame_after;

  logic        reserve;
  logic        cb_read_q;
  logic [2:0]  cb_skipped_q;
  logic [10:0] cb_count_q;
  logic [10:0] cb_count_next;
  logic [10:0] cb_freed;
  logic [10:0] symbol_reserved_q;
  logic [10:0] symbol_step_q;
  (* keep *) logic [10:0] cb_count_abort;
  (* keep *) logic [10:0] cb_count_reserve;
  logic        cb_next;
  logic        interlock_next;
  logic        first_data_next;
  logic        estimate_next;
  (* keep *) logic [10:0] beat_step;
  (* keep *) logic allowed_step;
  (* keep *) logic allowed_stay;
  (* keep *) logic full_reserve;
  (* keep *) logic full_stay;
  logic        word_ok;
  logic        block_cb;
  logic        block_interlock;
  logic        block_queue;
  logic        block_readout;
  (* keep *) logic ready_idle;

  logic [63:0] word_low_q;
  logic        write_pending_q;
  logic [2:0]  write_bank_q;
  logic [7:0]  write_addr_q;
  logic [127:0] write_data_q;
  logic [2:0]  head_bank_q;
  logic [7:0]  head_addr_q;
  logic [2:0]  start_bank_q;
  logic [7:0]  start_addr_q;
  logic        word_done;
  logic        write_now;
  logic        s1_abort_cb_q;

  // Beat decode
  assign accept = tone_valid && tone_ready;
  assign start_marks = tone_frame_start && tone_sym_start;
  assign abort_marker = in_frame && (tone_frame_start || (tone_sym_start != beat_first)
                                     || (tone_frame_end && !(beat_last && data_symbol)));
  assign frame_beat = in_frame && !abort_marker;
  assign start_good = start_marks && config_ok[tone_port] && !tone_frame_end;

  assign ev_beat = accept && frame_beat;
  assign ev_start = accept && start_good;
  assign ev_start_aborted = accept && start_marks && !start_good;
  assign ev_config_error = accept && start_marks && !config_ok[tone_port];
  assign ev_abort = accept && abort_marker;
  assign ev_symbol_end = ev_beat && beat_last;
  assign ev_frame_end = ev_beat && beat_last && tone_frame_end;
  assign ev_marker = accept && (abort_marker || (start_marks && config_ok[tone_port] && tone_frame_end)
                                || (!start_marks && (tone_frame_start || (!in_frame && !dropping))));
  assign port = tone_port;
  assign word0_written = in_frame && cb_symbol && (beat_q >= 11'd20);

  assign symbol_end_now = ev_symbol_end && !tone_frame_end;
  assign frame_end_now = ev_frame_end;
  assign in_frame_after = ev_start || (in_frame && !ev_abort && !frame_end_now);

  // in_frame_next feeds only the ready conditions of frame control. With LANES = 1 they matter only in a cycle
  // without a beat, where the frame state does not change, so the port gets the register and not the decode.
  assign in_frame_next = (LANES == 1) ? in_frame : in_frame_after;

  // Beat counter, with its first and last beats kept as flags because the port's marker checks use them
  assign beat_penultimate = beat_q == 11'd2046;

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_q <= '0;
      beat_first <= 1'b1;
      beat_last <= 1'b0;
    end else if (ev_start) begin
      beat_q <= 11'd1;
      beat_first <= 1'b0;
      beat_last <= 1'b0;
    end else if (ev_beat) begin
      beat_q <= beat_step;
      beat_first <= beat_last;
      beat_last <= beat_penultimate;
    end
  end

  // Stage S1
  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
      s1_symbol_end <= 1'b0;
      s1_frame_start <= 1'b0;
      s1_abort <= 1'b0;
      s1_abort_cb_q <= 1'b0;
    end else begin
      s1_valid <= ev_beat || ev_start;
      s1_symbol_end <= ev_symbol_end;
      s1_frame_start <= ev_start;
      s1_abort <= ev_abort;
      s1_abort_cb_q <= ev_abort && cb_symbol;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      s1_data <= tone_data;
      s1_beat <= ev_start ? 11'd0 : beat_q;
    end
  end

  // CB space, counted in words reserved by their first beat. Words freed by the lanes are registered first,
  // because they come from the far side, so the space they free is seen one cycle later.
  always_ff @(posedge clk) begin
    if (rst) begin
      cb_read_q <= 1'b0;
      cb_skipped_q <= '0;
    end else begin
      cb_read_q <= cb_read;
      cb_skipped_q <= cb_skipped;
    end
  end

  // Every outcome is formed from registers, and the beat at the port only selects one. The outcomes are kept
  // nets, so that synthesis cannot move the port's select into their adders.
  assign reserve = ev_beat && cb_symbol && !beat_q[0];
  assign cb_freed = cb_count_q - 11'(cb_read_q) - 11'(cb_skipped_q);
  assign cb_count_abort = cb_freed - symbol_reserved_q;
  assign cb_count_reserve = cb_freed + 11'd1;

  always_comb begin
    if (ev_abort && cb_symbol) begin
      cb_count_next = cb_count_abort;
    end else if (reserve) begin
      cb_count_next = cb_count_reserve;
    end else begin
      cb_count_next = cb_freed;
    end
  end

  // symbol_step_q is symbol_reserved_q + 1 but for the cycle after a reservation, when no beat can reserve
  // (its beat index is odd)
  always_ff @(posedge clk) begin
    if (rst) begin
      cb_count_q <= '0;
      symbol_reserved_q <= '0;
      symbol_step_q <= 11'd1;
    end else begin
      cb_count_q <= cb_count_next;
      if (ev_symbol_end || ev_abort || ev_start) begin
        symbol_reserved_q <= '0;
        symbol_step_q <= 11'd1;
      end else begin
        if (reserve) begin
          symbol_reserved_q <= symbol_step_q;
        end
        symbol_step_q <= symbol_reserved_q + 11'd1;
      end
    end
  end

  // State of the next beat
  always_comb begin
    beat_next = beat_q;
    if (ev_start) begin
      beat_next = 11'd1;
    end else if (ev_beat) begin
      beat_next = beat_step;
    end
  end

  assign cb_next = symbol_end_now ? cb_after_end : (cb_symbol && !ev_start);
  assign interlock_next = symbol_end_now ? interlock_after_end : (ev_start || interlock_symbol);
  assign first_data_next = symbol_end_now ? first_data_after_end : (first_data_symbol && !ev_start);
  assign estimate_next = symbol_end_now ? estimate_after_end : (ev_start || estimate_symbol);

  // Address interlock: the first beat of word k waits until the lanes have read k - INTERLOCK_SLACK + 1 CE words of
  // the previous symbol, which bounds the estimator writes that must wait for the lanes.
  function automatic logic word_allowed(input logic [9:0] word);
    return ce_reads_clear || (ce_reads_one && ((ce_words_read + 11'(INTERLOCK_SLACK)) > {1'b0, word}));
  endfunction

  // Both outcomes of the beat at the port are prepared from registers, so tone_valid only selects between them
  assign beat_step = beat_q + 11'd1;
  assign allowed_step = word_allowed(beat_step[10:1]);
  assign allowed_stay = word_allowed(beat_q[10:1]);
  assign full_reserve = cb_count_reserve >= 11'(CB_WORDS);
  assign full_stay = cb_freed >= 11'(CB_WORDS);
  assign word_ok = ev_beat ? allowed_step : allowed_stay;

  assign block_cb = in_frame_after && cb_next && !beat_next[0] && (reserve ? full_reserve : full_stay);
  assign block_interlock = in_frame_after && !ev_start && interlock_next && !beat_next[0] && !word_ok;
  assign block_queue = in_frame_after && estimate_next && !beat_next[0] && est_queue_full;
  assign block_readout = in_frame_after && first_data_next && (beat_next == 11'd0) && readout_pending;

  // One lane analyzes one tone per cycle, so with LANES = 1 the port takes at most one beat in two cycles. A beat
  // then always lowers tone_ready, and the other conditions are needed only for a cycle without a beat, where
  // they follow from registers alone.
  assign block_pace = (LANES == 1) && accept;
  assign ready_idle = !(in_frame && cb_symbol && !beat_q[0] && full_stay)
                      && !(in_frame && interlock_symbol && !beat_q[0] && !allowed_stay)
                      && !(in_frame && first_data_symbol && beat_first && readout_pending)
                      && !(in_frame && estimate_symbol && !beat_q[0] && est_queue_full);

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b0;
    end else if (LANES == 1) begin
      ready_q <= !accept && !block_next && ready_idle;
    end else begin
      ready_q <= !block_next && !block_cb && !block_interlock && !block_queue && !block_readout && !block_pace;
    end
  end

  // A tone-map access that starts in this cycle takes the cycle from a frame start.
  assign tone_ready = ready_q && !tm_block;

  // CB word assembly and write, one word per two cycles in the even slot
  assign word_done = s1_valid && s1_cb && s1_beat[0];
  assign write_now = write_pending_q && !slot_odd;

  always_ff @(posedge clk) begin
    if (s1_valid && !s1_beat[0]) begin
      word_low_q <= s1_data;
    end
  end

  always_ff @(posedge clk) begin
    if (s1_valid && s1_beat[0]) begin
      write_data_q <= {s1_data, word_low_q};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pending_q <= 1'b0;
    end else if (word_done) begin
      write_pending_q <= 1'b1;
    end else if (write_now) begin
      write_pending_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (word_done) begin
      write_bank_q <= head_bank_q;
      write_addr_q <= head_addr_q;
    end
  end

  // Write pointer, rolled back to the start of a symbol that is aborted
  always_ff @(posedge clk) begin
    if (rst) begin
      head_bank_q <= '0;
      head_addr_q <= '0;
      start_bank_q <= '0;
      start_addr_q <= '0;
    end else if (s1_abort_cb_q) begin
      head_bank_q <= start_bank_q;
      head_addr_q <= start_addr_q;
    end else if (word_done) begin
      if (head_bank_q == 3'd4) begin
        head_bank_q <= 3'd0;
        head_addr_q <= head_addr_q + 8'd1;
        if (s1_symbol_end) begin
          start_bank_q <= 3'd0;
          start_addr_q <= head_addr_q + 8'd1;
        end
      end else begin
        head_bank_q <= head_bank_q + 3'd1;
        if (s1_symbol_end) begin
          start_bank_q <= head_bank_q + 3'd1;
          start_addr_q <= head_addr_q;
        end
      end
    end
  end

  always_comb begin
    for (int b = 0; b < CB_BANKS; b++) begin
      cb_ce[b] = write_now && (write_bank_q == 3'(b));
    end
  end

  assign cb_we = write_now;
  assign cb_addr = write_addr_q;
  assign cb_wdata = write_data_q;
  assign cb_start_bank = start_bank_q;
  assign cb_start_addr = start_addr_q;

endmodule
