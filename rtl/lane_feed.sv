// Front end of the tone lanes. For each handed-off symbol we read its CB words with the matching CE and tone-map
// words in the odd slot, one word per two cycles (per four with one lane), and feed tones 2j and 2j+1 to the lanes
// with their kind, modulation and tag, queueing the first tone of each run of one RU for the phasor lookup. Reads
// are issued only when the lanes can take every tone already on its way, so the lanes never refuse a tone. A data
// symbol is read in lead order, from just below the lowest word that holds a data tone, so its first sliced tone
// does not wait for the unused tones below it. When word 0 holds a data tone, the lowest word without one is read
// first instead, so the lanes have work while the first run's phasor is formed, unless that is the symbol's last
// word.
module lane_feed
  import evm_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               slot_odd,

  // Registers
  input  logic               cfg_sym_rec_en,
  input  logic               cfg_trace_en,
  input  logic [11:0]        trace_first,
  input  logic [11:0]        trace_last,

  // Handoff from the input side
  input  handoff_t           handoff,
  input  logic               handoff_valid,
  output logic               handoff_pop,
  input  logic               symbol_handed,
  input  logic               head_ready,
  input  logic [3:0]         head_seq,
  input  logic [2:0]         head_first,
  input  logic [2:0]         head_cb_bank,
  input  logic [7:0]         head_cb_addr,

  // Memory reads, odd slot
  output logic [4:0]         cb_ce,
  output logic [7:0]         cb_addr,
  input  logic [4:0][127:0]  cb_rdata,
  output logic [3:0]         ce_ce,
  output logic [7:0]         ce_addr,
  input  logic [3:0][127:0]  ce_rdata,
  output logic [3:0]         tm_ce,
  output logic [7:0]         tm_addr,
  input  logic [3:0][63:0]   tm_rdata,

  // Input side interlocks
  output logic               cb_read,
  output logic [2:0]         cb_skipped,
  output logic               ce_reads_clear,
  output logic               ce_reads_one,
  output logic [10:0]        ce_read_word,
  output logic [10:0]        ce_words_read,

  // Tone lanes
  output logic [1:0]         fe_valid,
  output logic [1:0][31:0]   fe_y,
  output logic [1:0][31:0]   fe_h,
  output logic [1:0][3:0]    fe_mod,
  output logic [1:0][1:0]    fe_kind,
  output logic [1:0][23:0]   fe_tag,
  input  logic               pair_popped,

  // Phasor lookups, one per run
  output logic [1:0]         run_push,
  output logic [1:0][12:0]   run_key,
  input  logic [4:0]         run_count,

  // Symbols and frame ends in lane order, for the accumulators
  output logic [$bits(handoff_t):0] item,
  output logic               item_valid,
  input  logic               item_pop,
  input  logic               frame_retired,
  output logic               frame_end_pending,
  output logic               busy
);

  // Pairs that the lanes hold: 40 tones in each lane
  localparam int CREDIT = LANE_CREDIT * LANES / 2;
  // Words read ahead of a data symbol's lead word in lead order
  localparam int AHEAD = LANES;

  handoff_t       symbol_q;
  logic           active_q;
  logic [10:0]    word_q;
  logic [2:0]     cb_bank_q;
  logic [7:0]     cb_addr_q;
  logic [6:0]     occupancy_q;
  logic [2:0]     inflight_q;
  logic [10:0]    ce_read_word_q;
  logic [10:0]    ce_words_read_q;
  logic           issue;
  logic           room;
  logic           start_symbol;
  logic           take_end;
  logic           item_room;
  logic [3:0]     item_count;
  logic [$bits(handoff_t):0] item_in;
  logic           item_push;
  logic [2:0]     pending_q;
  logic           symbol_read_done;
  logic [3:0]     frame_ends_q;

  logic [1:0]     read_q;
  logic [1:0][9:0] read_word_q;
  logic [1:0][2:0] read_cb_bank_q;
  logic           pair_b_q;
  logic [9:0]     pair_word_q;
  logic           form;
  logic           form_b;
  logic [9:0]     form_word;
  handoff_t       form_info;
  handoff_t [1:0] read_info_q;
  handoff_t       pair_info_q;
  logic [127:0]   y_word;
  logic [127:0]   h_word;
  logic [63:0]    m_word;
  logic           head_issue;
  logic [1:0]     head_wait_q;
  logic [2:0]     head_bank_q;
  logic           head_valid_q;
  logic [3:0]     head_seq_q;
  logic [127:0]   head_y_q;
  logic [127:0]   head_h_q;
  logic [63:0]    head_m_q;
  logic           head_use;
  logic           pipe_empty;
  logic [10:0]    head_position;
  logic [1:0][10:0] start_position;
  logic [1:0]     read_first_q;
  logic           first_pending_q;
  logic           form_first;
  logic           word_done;
  logic [1:0]     head_word_q;
  logic           room_after;
  logic [7:0]     measure;
  logic [3:0]     measure_step;
  logic [8:0]     fits;
  logic [8:0]     fits_after;
  logic [2:0]     inflight_next;
  logic           lane_room_q;
  logic           lane_room_after_q;
  logic signed [5:0] run_limit_q;
  logic signed [5:0] run_limit_after_q;
  logic [2:0]     pace_q;
  logic           head_paced;
  logic           head_hold;
  logic           issue_paced;
  handoff_t       current;
  logic [10:0]    word;
  logic [2:0]     bank;
  logic [7:0]     addr;
  logic [63:0]    y_high_q;
  logic [63:0]    h_high_q;
  logic [31:0]    m_high_q;

  logic           scan_active_q;
  logic [10:0]    scan_word_q;
  logic [7:0]     scan_addr_q;
  logic [2:0]     scan_bank_q;
  logic           scan_read;
  logic [1:0]     scan_wait_q;
  logic [9:0]     scan_flight_word_q;
  logic [7:0]     scan_flight_addr_q;
  logic [2:0]     scan_flight_bank_q;
  logic           scan_restart_q;
  logic           scan_hit;
  logic           scan_land;
  logic           scan_lead;
  logic           scan_fill;
  logic           scan_filler_q;
  logic           lead_q;
  logic           filler_q;
  logic [9:0]     start_word_q;
  logic [9:0]     behind_last_q;
  logic [10:0]    resume_word_q;
  logic [7:0]     start_addr_q;
  logic [2:0]     start_bank_q;
  logic           lead_data;
  logic           lead_start;
  logic [1:0]     lead_count_q;
  logic           jump;
  logic           behind_q;
  logic           skip;
  logic [10:0]    word_after;
  logic [10:0]    resume_q;
  logic [1:0]     read_last_q;
  logic           pair_last_q;
  logic           form_last;

  logic [1:0][11:0] tone;
  logic [1:0][1:0]  kind;
  logic [1:0][3:0]  modulation;
  logic [1:0][7:0]  ru;
  logic [1:0]       run_start;
  logic [7:0]       last_ru_q;
  logic             last_ru_valid_q;
  logic [1:0]       trace;

  // CB position a few words on
  function automatic logic [10:0] cb_advance(input logic [2:0] start_bank, input logic [7:0] start_addr,
                                             input logic [3:0] words);
    logic [3:0] total;
    total = 4'(start_bank) + words;
    if (total >= 4'd10) begin
      return {start_addr + 8'd2, 3'(total - 4'd10)};
    end else if (total >= 4'd5) begin
      return {start_addr + 8'd1, 3'(total - 4'd5)};
    end
    return {start_addr, total[2:0]};
  endfunction

  // CB position of a word anywhere in the symbol, its offset given as word div 5 and word mod 5
  function automatic logic [10:0] cb_offset(input logic [2:0] start_bank, input logic [7:0] start_addr,
                                            input logic [2:0] bank_step, input logic [7:0] addr_step);
    logic [3:0] total;
    total = 4'(start_bank) + 4'(bank_step);
    if (total >= 4'd5) begin
      return {start_addr + addr_step + 8'd1, 3'(total - 4'd5)};
    end
    return {start_addr + addr_step, total[2:0]};
  endfunction

  // A legacy symbol starts at its first sliced tone: words 0 to 5 (L-SIG, RL-SIG) or 0 to 3 (later fields) hold
  // only tones that no sum or record sees, and skipping them shortens the symbol-start latency.
  function automatic logic [2:0] first_word(input handoff_t symbol);
    if (symbol.info.sym.data) begin
      return 3'd0;
    end else if (symbol.info.sym.legacy_index < 4'd2) begin
      return 3'd6;
    end
    return 3'd4;
  endfunction

  // Symbol sequencing: the next symbol is taken, and its first word read, in the cycle after the last word of
  // this one is read, so the reads of back-to-back symbols leave no gap
  assign item_room = item_count <= 4'(ITEM_DEPTH - 2);
  assign start_symbol = !active_q && handoff_valid && !handoff.frame_end && item_room && !head_hold;
  assign take_end = !active_q && handoff_valid && handoff.frame_end && item_room;
  assign handoff_pop = start_symbol || take_end;

  // Head start: while the feed waits, the first word of the symbol arriving at the input is read into a buffer,
  // so that symbol's first pair goes to the lanes in the cycle its handoff arrives. A data symbol in lead order
  // gets none, since the head start reads word 0.
  assign head_position = cb_advance(head_cb_bank, head_cb_addr, {1'b0, head_first});
  assign head_issue = !active_q && slot_odd && head_ready && (head_wait_q == 2'b00) && !start_symbol
                      && !(head_valid_q && (head_seq_q == head_seq)) && ((head_first != 3'd0) || !lead_q);
  assign pipe_empty = (read_q == 2'b00) && !pair_b_q;
  assign head_use = start_symbol && head_valid_q && (head_seq_q == handoff.info.sym.seq) && pipe_empty && room
                    && head_paced && !lead_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      head_wait_q <= '0;
      head_valid_q <= 1'b0;
    end else begin
      head_wait_q <= {head_wait_q[0], head_issue};
      if (head_wait_q[1]) begin
        head_valid_q <= 1'b1;
      end else if (start_symbol) begin
        head_valid_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (head_issue) begin
      head_bank_q <= head_position[2:0];
      head_word_q <= head_first[1:0];
      head_seq_q <= head_seq;
    end
  end

  always_ff @(posedge clk) begin
    if (head_wait_q[1]) begin
      head_y_q <= cb_rdata[head_bank_q];
      head_h_q <= ce_rdata[head_word_q];
      head_m_q <= tm_rdata[head_word_q];
    end
  end

  // Word to read: the stored position, or the new symbol's first word (its second after a head start). Both
  // start positions are formed from the handoff alone, and head_use only selects.
  assign start_position[0] = cb_advance(handoff.info.sym.cb_bank, handoff.info.sym.cb_addr, 4'(first_word(handoff)));
  assign start_position[1] = cb_advance(handoff.info.sym.cb_bank, handoff.info.sym.cb_addr,
                                        4'(first_word(handoff)) + 4'd1);

  always_comb begin
    current = symbol_q;
    word = word_q;
    bank = cb_bank_q;
    addr = cb_addr_q;
    if (start_symbol) begin
      current = handoff;
      word = 11'(first_word(handoff)) + 11'(head_use);
      {addr, bank} = start_position[head_use];
    end
  end

  // Space in the lanes and the run queue for every tone on its way. The lane side is decided a cycle ahead: the
  // compare is made for each possible change of occupancy plus twice the reads in flight, and this cycle's moves
  // only select, so no arithmetic stands before the symbol start and the read issue.
  assign measure = 8'(occupancy_q) + 8'(inflight_q) * 2;
  assign measure_step = 4'(form) + 4'(issue) * 2 + 4'(head_use) * 2 + 4'(!word_done) * 2;
  assign inflight_next = inflight_q + 3'(issue) + 3'(head_use) - 3'(word_done);

  always_comb begin
    for (int j = 0; j < 9; j++) begin
      fits[j] = int'(measure) + j - 1 <= CREDIT;
      fits_after[j] = int'(measure) + j + 1 <= CREDIT;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lane_room_q <= 1'b1;
      lane_room_after_q <= 1'b1;
      run_limit_q <= 6'(RUN_QUEUE_DEPTH - 4);
      run_limit_after_q <= 6'(RUN_QUEUE_DEPTH - 8);
    end else begin
      // The lanes' pop comes late, so it only selects
      if (pair_popped) begin
        lane_room_q <= fits[measure_step];
        lane_room_after_q <= fits_after[measure_step];
      end else begin
        lane_room_q <= fits[measure_step + 4'd1];
        lane_room_after_q <= fits_after[measure_step + 4'd1];
      end
      run_limit_q <= 6'(RUN_QUEUE_DEPTH - 4) - 6'(inflight_next) * 4;
      run_limit_after_q <= 6'(RUN_QUEUE_DEPTH - 8) - 6'(inflight_next) * 4;
    end
  end

  assign room = lane_room_q && (signed'({1'b0, run_count}) <= run_limit_q);
  assign room_after = head_use ? (lane_room_after_q && (signed'({1'b0, run_count}) <= run_limit_after_q)) : room;
  // A symbol in lead order issues no read in the cycle it starts, so the add that forms its first CB position
  // feeds a register and not the memory address
  assign issue = (active_q || (start_symbol && !lead_data)) && slot_odd && room_after && issue_paced;

  // A single lane takes a pair every second cycle, so with LANES = 1 the first pairs of two words form at least
  // four cycles apart. pace_q counts down to the first cycle in which the next word may form its first pair; a
  // read forms its pairs two cycles after it is issued, a head start at once.
  // Reads form their pairs in odd slots only, so with one lane a head start waits for an odd slot as well, and a
  // symbol whose head start is not yet paced is held back for it. Starting such a symbol with a read instead, or
  // a head start in an even slot, would leave the lane idle for a cycle or two at every symbol start.
  assign head_paced = (LANES == 2) || ((pace_q == 3'd0) && slot_odd);
  assign head_hold = (LANES == 1) && head_valid_q && (head_seq_q == handoff.info.sym.seq) && pipe_empty && room
                     && !head_paced && !lead_data;
  assign issue_paced = (LANES == 2) || ((pace_q <= 3'd2) && !head_use);

  always_ff @(posedge clk) begin
    if (rst) begin
      pace_q <= '0;
    end else if (issue) begin
      pace_q <= current.info.sym.data ? 3'd5 : 3'd3;
    end else if (head_use) begin
      pace_q <= 3'd3;
    end else if (pace_q != '0) begin
      pace_q <= pace_q - 3'd1;
    end
  end

  // The next word is formed for each source ahead of the selects, and the interlock's word is a register of
  // its own, because the estimator compares it in the cycle that it writes the CE memory.
  logic [10:0] word_next;
  logic last_word;

  always_comb begin
    if (!start_symbol) begin
      word_next = issue ? word_after : word_q;
    end else if (lead_data) begin
      word_next = {1'b0, start_word_q};
    end else if (head_use) begin
      word_next = issue ? 11'(first_word(handoff)) + 11'd2 : 11'(first_word(handoff)) + 11'd1;
    end else begin
      word_next = issue ? 11'(first_word(handoff)) + 11'd1 : 11'(first_word(handoff));
    end
  end

  assign last_word = !start_symbol && (lead_count_q == '0) && (skip ? resume_word_q[10] : (word_q == 11'd1023));

  // The estimator's word is the lowest word not yet read, so it stays at 0 until the words below the lead word
  // have been read. The input's interlock takes the number of words read instead, which is the same word in tone
  // order. In lead order it runs up to AHEAD + 1 words ahead, so lead order holds the input no longer than tone
  // order would.
  always_ff @(posedge clk) begin
    if (rst) begin
      active_q <= 1'b0;
      word_q <= '0;
      ce_read_word_q <= '0;
      ce_words_read_q <= '0;
    end else if (start_symbol || issue) begin
      active_q <= !(issue && last_word);
      word_q <= word_next;
      ce_read_word_q <= ((issue && last_word) || lead_start || (issue && lead_count_q > 2'd1)) ? 11'd0 : word_next;
      if ((issue && last_word) || lead_start) begin
        ce_words_read_q <= '0;
      end else if (start_symbol) begin
        ce_words_read_q <= word_next;
      end else begin
        ce_words_read_q <= ce_words_read_q + 11'd1;
      end
    end
  end

  // Lead order: the AHEAD words below the lead word and the lead word, then word 0 up to the word below those, then
  // the word above the lead word. With a data tone in word 0 it is the filler word alone, then word 0 up to the word
  // below it, then the word above it. The first words hold unused tones and pilots only, which pass the back end
  // while the symbol's phasors are still being formed. Without them the lanes would start each symbol idle, end it
  // late, and hold the next symbol's first trace beat behind its symbol record.
  assign lead_data = handoff.info.sym.data && lead_q;
  assign lead_start = start_symbol && lead_data;
  assign jump = lead_count_q == 2'd1;
  assign skip = behind_q && (word_q == {1'b0, behind_last_q});

  always_comb begin
    if (jump) begin
      word_after = 11'd0;
    end else if (skip) begin
      word_after = resume_word_q;
    end else begin
      word_after = word_q + 11'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lead_count_q <= '0;
      behind_q <= 1'b0;
    end else if (lead_start) begin
      lead_count_q <= filler_q ? 2'd1 : 2'(AHEAD + 1);
      behind_q <= 1'b0;
    end else if (issue) begin
      lead_count_q <= (lead_count_q == '0) ? '0 : lead_count_q - 2'd1;
      behind_q <= jump || (behind_q && !skip);
    end
  end

  always_ff @(posedge clk) begin
    if (start_symbol) begin
      symbol_q <= handoff;
    end
  end

  // The first read of a symbol that had no head start starts its runs afresh
  always_ff @(posedge clk) begin
    if (rst) begin
      first_pending_q <= 1'b0;
    end else if (start_symbol) begin
      first_pending_q <= !head_use && !issue;
    end else if (issue) begin
      first_pending_q <= 1'b0;
    end
  end

  function automatic logic [10:0] cb_step(input logic [10:0] position);
    if (position[2:0] == 3'd4) begin
      return {position[10:3] + 8'd1, 3'd0};
    end
    return {position[10:3], position[2:0] + 3'd1};
  endfunction

  logic [10:0] stored_position;
  logic [10:0] symbol_position;
  logic [10:0] lead_position;
  logic [10:0] position_now;
  logic [10:0] position_step;

  assign stored_position = {cb_addr_q, cb_bank_q};
  assign symbol_position = {symbol_q.info.sym.cb_addr, symbol_q.info.sym.cb_bank};
  assign lead_position = cb_offset(handoff.info.sym.cb_bank, handoff.info.sym.cb_addr, start_bank_q, start_addr_q);

  // After the lead word the reads go back to the symbol's first word, and after the last word below the lead word
  // they resume above it
  always_comb begin
    if (!start_symbol) begin
      position_now = stored_position;
      if (jump) begin
        position_step = symbol_position;
      end else if (skip) begin
        position_step = resume_q;
      end else begin
        position_step = cb_step(stored_position);
      end
    end else if (lead_data) begin
      position_now = lead_position;
      position_step = cb_step(lead_position);
    end else if (head_use) begin
      position_now = start_position[1];
      position_step = cb_step(start_position[1]);
    end else begin
      position_now = start_position[0];
      position_step = cb_step(start_position[0]);
    end
  end

  always_ff @(posedge clk) begin
    if (start_symbol || issue) begin
      {cb_addr_q, cb_bank_q} <= issue ? position_step : position_now;
    end
  end

  always_ff @(posedge clk) begin
    if (issue && jump) begin
      resume_q <= cb_step(stored_position);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      occupancy_q <= '0;
      inflight_q <= '0;
    end else begin
      occupancy_q <= pair_popped ? occupancy_q + 7'(form) - 7'd1 : occupancy_q + 7'(form);
      inflight_q <= inflight_q + 3'(issue) + 3'(head_use) - 3'(word_done);
    end
  end

  // Tone-map scan for the lead word. It starts in the cycle after each frame's L-SIG starts, and the map then holds
  // until the frame's last symbol. It reads one word in each odd slot of the legacy symbols, where the lanes leave
  // TM free, and L-SIG and RL-SIG alone give it more slots than the map has words. When word 0 holds a data tone the
  // scan goes on to the lowest word without one, the filler word, and a map with data in every word keeps tone
  // order. Since it reads nothing during a data symbol, a scan still open when the data symbols start can only find
  // the true lead word later, and the lead registers never change while a symbol is read in lead order.
  always_ff @(posedge clk) begin
    if (rst) begin
      scan_restart_q <= 1'b0;
    end else begin
      scan_restart_q <= start_symbol && !handoff.info.sym.data && (handoff.info.sym.legacy_index == 4'd0);
    end
  end

  assign scan_read = scan_active_q && !scan_restart_q && !scan_word_q[10] && slot_odd && active_q
                     && !symbol_q.info.sym.data;

  always_comb begin
    scan_hit = 1'b0;
    for (int i = 0; i < 4; i++) begin
      scan_hit = scan_hit || (tm_rdata[scan_flight_word_q[1:0]][16 * i + TM_TYPE_LSB +: 3] == TYPE_DATA);
    end
  end

  assign scan_land = !scan_restart_q && scan_active_q && scan_wait_q[1];
  assign scan_lead = scan_land && !scan_filler_q && scan_hit && (scan_flight_word_q != '0);
  assign scan_fill = scan_land && scan_filler_q && !scan_hit;

  always_ff @(posedge clk) begin
    if (rst) begin
      scan_active_q <= 1'b0;
      scan_filler_q <= 1'b0;
      scan_word_q <= '0;
      scan_addr_q <= '0;
      scan_bank_q <= '0;
      scan_wait_q <= '0;
      lead_q <= 1'b0;
      filler_q <= 1'b0;
    end else if (scan_restart_q) begin
      scan_active_q <= 1'b1;
      scan_filler_q <= 1'b0;
      scan_word_q <= '0;
      scan_addr_q <= '0;
      scan_bank_q <= '0;
      scan_wait_q <= '0;
      lead_q <= 1'b0;
      filler_q <= 1'b0;
    end else begin
      scan_wait_q <= {scan_wait_q[0], scan_read};
      if (scan_read) begin
        scan_word_q <= scan_word_q + 11'd1;
        scan_addr_q <= (scan_bank_q == 3'd4) ? scan_addr_q + 8'd1 : scan_addr_q;
        scan_bank_q <= (scan_bank_q == 3'd4) ? 3'd0 : scan_bank_q + 3'd1;
      end
      if (scan_land && !scan_filler_q && scan_hit && (scan_flight_word_q == '0)) begin
        scan_filler_q <= 1'b1;
      end else if (scan_lead) begin
        scan_active_q <= 1'b0;
        lead_q <= scan_flight_word_q > 10'(AHEAD);
      end else if (scan_fill) begin
        scan_active_q <= 1'b0;
        // Word 1023 is written last, in the first even slot after the symbol is handed over, which can come after
        // the first odd slot of the lanes. As a filler word it would be read before it lands, so the map keeps
        // tone order.
        lead_q <= scan_flight_word_q != 10'd1023;
        filler_q <= 1'b1;
      end else if (scan_word_q[10] && (scan_wait_q == 2'b00)) begin
        scan_active_q <= 1'b0;
      end
    end
  end

  // A read lands in the cycle in which the next one may leave, so one register holds the word in flight
  always_ff @(posedge clk) begin
    if (scan_read) begin
      scan_flight_word_q <= scan_word_q[9:0];
      scan_flight_addr_q <= scan_addr_q;
      scan_flight_bank_q <= scan_bank_q;
    end
  end

  // The lead registers describe the first word read: AHEAD words below the word that the scan found, or the filler
  // word itself. A lead word from 1 to AHEAD keeps tone order, whose first words are then unused already.
  always_ff @(posedge clk) begin
    if (scan_lead) begin
      start_word_q <= scan_flight_word_q - 10'(AHEAD);
      behind_last_q <= scan_flight_word_q - 10'(AHEAD + 1);
      resume_word_q <= {1'b0, scan_flight_word_q} + 11'd1;
      start_addr_q <= (scan_flight_bank_q < 3'(AHEAD)) ? scan_flight_addr_q - 8'd1 : scan_flight_addr_q;
      start_bank_q <= (scan_flight_bank_q < 3'(AHEAD)) ? scan_flight_bank_q + 3'(5 - AHEAD)
                                                        : scan_flight_bank_q - 3'(AHEAD);
    end else if (scan_fill) begin
      start_word_q <= scan_flight_word_q;
      behind_last_q <= scan_flight_word_q - 10'd1;
      resume_word_q <= {1'b0, scan_flight_word_q} + 11'd1;
      start_addr_q <= scan_flight_addr_q;
      start_bank_q <= scan_flight_bank_q;
    end
  end

  // Read addresses
  always_comb begin
    for (int b = 0; b < CB_BANKS; b++) begin
      cb_ce[b] = (issue && (bank == 3'(b))) || (head_issue && (head_position[2:0] == 3'(b)));
    end
    for (int b = 0; b < 4; b++) begin
      ce_ce[b] = (issue && (word[1:0] == 2'(b))) || (head_issue && (head_first[1:0] == 2'(b)));
      tm_ce[b] = (issue && current.info.sym.data && (word[1:0] == 2'(b))) || (head_issue && (head_first[1:0] == 2'(b)))
                 || (scan_read && (scan_word_q[1:0] == 2'(b)));
    end
  end

  assign cb_addr = head_issue ? head_position[10:3] : addr;
  assign ce_addr = head_issue ? {7'd0, head_first[2]} : word[9:2];
  assign tm_addr = scan_read ? scan_word_q[9:2] : (head_issue ? {7'd0, head_first[2]} : word[9:2]);

  // CB words are freed in order, because the input reuses the oldest word first. The words read first are counted
  // only once every word below them has been read.
  assign cb_read = (issue && (lead_count_q == '0)) || head_use;
  assign cb_skipped = start_symbol ? first_word(handoff) : ((issue && skip) ? (filler_q ? 3'd1 : 3'(AHEAD + 1)) : 3'd0);

  // CE progress on handed-off symbols, for the estimator's interlock
  assign symbol_read_done = issue && last_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_q <= '0;
    end else begin
      // The handoff comes late from the input side, so it only selects
      if (symbol_handed) begin
        pending_q <= symbol_read_done ? pending_q : pending_q + 3'd1;
      end else begin
        pending_q <= symbol_read_done ? pending_q - 3'd1 : pending_q;
      end
    end
  end

  assign ce_reads_clear = pending_q == 3'd0;
  assign ce_reads_one = pending_q == 3'd1;
  assign ce_read_word = ce_read_word_q;
  assign ce_words_read = ce_words_read_q;

  // Read data arrives two cycles later; a data word gives two pairs, a legacy word only its first, because the
  // second pair of a legacy word holds no tone at 4m and so nothing that is summed or traced
  always_ff @(posedge clk) begin
    if (rst) begin
      read_q <= '0;
      pair_b_q <= 1'b0;
    end else begin
      read_q <= {read_q[0], issue};
      pair_b_q <= (read_q[1] && read_info_q[1].info.sym.data) || (head_use && handoff.info.sym.data);
    end
  end

  always_ff @(posedge clk) begin
    read_info_q[0] <= current;
    read_info_q[1] <= read_info_q[0];
    pair_info_q <= head_use ? handoff : read_info_q[1];
    read_first_q[0] <= issue && (start_symbol ? !head_use : first_pending_q);
    read_first_q[1] <= read_first_q[0];
    read_word_q[0] <= word[9:0];
    read_word_q[1] <= read_word_q[0];
    read_last_q[0] <= issue && last_word;
    read_last_q[1] <= read_last_q[0];
    read_cb_bank_q[0] <= bank;
    read_cb_bank_q[1] <= read_cb_bank_q[0];
    pair_word_q <= head_use ? 10'(first_word(handoff)) : read_word_q[1];
    pair_last_q <= !head_use && read_last_q[1];
  end

  // A head start forms its pair only while no read is on its way, so the pair's source is chosen by registers
  // alone and head_use, which comes late, gates only the valid
  assign form = read_q[1] || pair_b_q || head_use;
  assign form_b = pair_b_q;
  assign word_done = form && (pair_b_q || !form_info.info.sym.data);
  assign form_first = !pair_b_q && (!read_q[1] || read_first_q[1]);
  assign form_word = pair_b_q ? pair_word_q : (read_q[1] ? read_word_q[1] : 10'(first_word(handoff)));
  assign form_last = pair_b_q ? pair_last_q : (read_q[1] && read_last_q[1]);
  assign form_info = pair_b_q ? pair_info_q : (read_q[1] ? read_info_q[1] : handoff);

  // The second pair comes from a copy, because an input-side read of the same bank in the even slot after ours
  // replaces the read data in the cycle the second pair is formed.
  always_ff @(posedge clk) begin
    if (head_use) begin
      y_high_q <= head_y_q[127:64];
      h_high_q <= head_h_q[127:64];
      m_high_q <= head_m_q[63:32];
    end else if (read_q[1]) begin
      y_high_q <= cb_rdata[read_cb_bank_q[1]][127:64];
      h_high_q <= ce_rdata[read_word_q[1][1:0]][127:64];
      m_high_q <= tm_rdata[read_word_q[1][1:0]][63:32];
    end
  end

  always_comb begin
    if (pair_b_q) begin
      y_word = {y_high_q, 64'd0};
      h_word = {h_high_q, 64'd0};
      m_word = {m_high_q, 32'd0};
    end else if (read_q[1]) begin
      y_word = cb_rdata[read_cb_bank_q[1]];
      h_word = ce_rdata[read_word_q[1][1:0]];
      m_word = tm_rdata[read_word_q[1][1:0]];
    end else begin
      y_word = head_y_q;
      h_word = head_h_q;
      m_word = head_m_q;
    end
  end

  // Kind, modulation and RU of the two tones
  always_comb begin
    for (int i = 0; i < 2; i++) begin
      logic [15:0] entry;
      logic [5:0] bin;
      logic signed [6:0] r;
      logic [5:0] abs_r;
      tone[i] = {form_word, form_b, 1'(i)};
      entry = m_word[16 * (2 * int'(form_b) + i) +: 16];
      bin = form_word[5:0];
      r = 7'(signed'({1'b0, bin})) - 7'sd32;
      abs_r = r[6] ? 6'(-r) : r[5:0];
      if (form_info.info.sym.data) begin
        ru[i] = entry[7:0];
        modulation[i] = entry[14:11];
        if (entry[10:8] == TYPE_DATA) begin
          kind[i] = KIND_SLICE;
        end else if ((entry[10:8] == TYPE_PILOT) || (entry[10:8] == TYPE_LAST_PILOT)) begin
          kind[i] = KIND_PASS;
        end else begin
          kind[i] = KIND_UNUSED;
        end
      end else begin
        ru[i] = LEGACY_RU;
        modulation[i] = (form_info.info.sym.legacy_index < 4'd4) ? 4'd0 : {2'b00, form_info.info.sym.sig_mod};
        kind[i] = KIND_PASS;
        if (!form_b && (i == 0)) begin
          if ((abs_r >= 6'd1) && (abs_r <= 6'd26) && (abs_r != 6'd7) && (abs_r != 6'd21)) begin
            kind[i] = KIND_SLICE;
          end else if (((abs_r == 6'd27) || (abs_r == 6'd28)) && (form_info.info.sym.legacy_index >= 4'd2)) begin
            kind[i] = KIND_SLICE;
          end
        end
      end
      trace[i] = cfg_trace_en && (kind[i] == KIND_SLICE) && (tone[i] >= trace_first) && (tone[i] <= trace_last);
    end
  end

  // Runs of sliced tones of one RU; pilots and unused tones do not break a run
  always_comb begin
    logic [7:0] previous;
    logic previous_valid;
    previous = last_ru_q;
    previous_valid = last_ru_valid_q && !form_first;
    for (int i = 0; i < 2; i++) begin
      run_start[i] = (kind[i] == KIND_SLICE) && (!previous_valid || (ru[i] != previous));
      if (kind[i] == KIND_SLICE) begin
        previous = ru[i];
        previous_valid = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      last_ru_valid_q <= 1'b0;
    end else if (form) begin
      if (kind[1] == KIND_SLICE) begin
        last_ru_valid_q <= 1'b1;
      end else if (kind[0] == KIND_SLICE) begin
        last_ru_valid_q <= 1'b1;
      end else if (form_first) begin
        last_ru_valid_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (form && (kind[1] == KIND_SLICE)) begin
      last_ru_q <= ru[1];
    end else if (form && (kind[0] == KIND_SLICE)) begin
      last_ru_q <= ru[0];
    end
  end

  // Lane inputs, straight from the read data to keep the symbol-start latency short
  always_comb begin
    for (int i = 0; i < 2; i++) begin
      fe_y[i] = y_word[32 * (2 * int'(form_b) + i) +: 32];
      fe_h[i] = h_word[32 * (2 * int'(form_b) + i) +: 32];
      fe_mod[i] = modulation[i];
      fe_kind[i] = kind[i];
      fe_tag[i] = {trace[i], word_done && form_last, form_info.info.sym.data, run_start[i], ru[i], tone[i]};
      run_key[i] = {form_info.info.sym.parity, form_info.info.sym.seq, ru[i]};
    end
  end

  assign fe_valid = {form, form};
  assign run_push = form ? run_start : 2'b00;

  // Items for the accumulators: each symbol as it starts, and each frame end
  assign item_push = start_symbol || take_end;
  assign item_in = {cfg_sym_rec_en, handoff};

  // The head and its flag are registers, because the accumulators and the result stream decode them in the cycle
  // of a pair
  head_valid_fifo #(
    .WIDTH ($bits(handoff_t) + 1),
    .DEPTH (ITEM_DEPTH)
  ) u_items (
    .clk        (clk),
    .rst        (rst),
    .push       (item_push),
    .push_data  (item_in),
    .pop        (item_pop),
    .head       (item),
    .head_valid (item_valid),
    .count      (item_count)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_ends_q <= '0;
    end else begin
      frame_ends_q <= frame_ends_q + 4'(take_end) - 4'(frame_retired);
    end
  end

  assign frame_end_pending = frame_ends_q != 4'd0;
  assign busy = active_q || (read_q != 2'b00) || pair_b_q || (occupancy_q != '0) || (head_wait_q != 2'b00);

endmodule
