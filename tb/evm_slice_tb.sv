// Self-checking top-level testbench of evm_slice
`timescale 1ns/1ps

module evm_slice_tb;

  // Case file limits
  localparam int MAX_BEATS = 1 << 19;
  localparam int MAX_RESULTS = 1 << 17;
  localparam int MAX_CONFIG = 1 << 14;
  localparam int MAX_FRAMES = 256;
  localparam int MAX_CAPTURE = 4096;

  // Stream geometry
  localparam int SYMBOL_BEATS = 2048;
  localparam int TONES = 4096;
  localparam int RECORD_BEATS = 2311;
  localparam int LATENCY_LIMIT = 40;
  localparam int LEGACY_LATENCY_LOW = 24;
  localparam int LEGACY_LATENCY_HIGH = 25;

  // Register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_ERR = 12'h00C;
  localparam logic [11:0] REG_IRQ_EN = 12'h010;
  localparam logic [11:0] REG_IRQ_STAT = 12'h014;
  localparam logic [11:0] REG_FRAME_COUNT = 12'h018;
  localparam logic [11:0] REG_TRACE = 12'h01C;
  localparam logic [11:0] REG_TM_ADDR = 12'h020;
  localparam logic [11:0] REG_TM_DATA = 12'h024;
  localparam logic [11:0] REG_PORT_CFG = 12'h040;

  // ID without its lane count; LANES (1 or 2) is read from ID[7:4] after power-up
  localparam logic [31:0] ID_FIXED = 32'h4556_0200;
  logic [31:0] ID_VALUE = 32'h4556_0220;
  int lanes = 2;
  localparam logic [31:0] CTRL_MASK = 32'h0000_000F;
  localparam logic [31:0] IRQ_MASK = 32'h0000_0007;
  localparam logic [31:0] TRACE_MASK = 32'h0FFF_0FFF;
  localparam logic [31:0] TM_ADDR_MASK = 32'h0000_0FFE;
  localparam logic [31:0] PORT_CFG_MASK = 32'h0003_1FF1;
  localparam logic [31:0] PORT_CFG_RESET = 32'h0000_0151;

  // Minimum reset lengths
  localparam int CORE_RESET_CYCLES = 64;
  localparam real APB_PERIOD_NS = 10.0;
  localparam real APB_RESET_NS = 40.0;

  // Sweep after a core reset, and the slack we allow around its end
  localparam int CLEAR_CYCLES = 256;
  localparam int CLEAR_SLACK = 8;
  localparam int SYNC_EDGES = 2;

  // Accepted beat flags
  localparam int F_FRAME_FIRST = 0;
  localparam int F_EHT_FIRST = 1;
  localparam int F_DATA_FIRST = 2;
  localparam int F_SYMBOL_LAST = 3;
  localparam int F_FRAME_LAST = 4;
  localparam int F_IN_FRAME = 5;
  localparam int F_DROPPED = 6;
  localparam int F_ABORT = 7;

  // L-LTF sequence, bit r + 26 set where L(r) = -1
  localparam logic [52:0] LLTF_NEGATIVE = 53'h0159F53029814C;

  // Ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic tone_valid = 1'b0;
  wire tone_ready;
  logic [63:0] tone_data = '0;
  logic tone_sym_start = 1'b0;
  logic tone_frame_start = 1'b0;
  logic tone_frame_end = 1'b0;
  logic [1:0] tone_port = 2'd0;
  wire res_valid;
  logic res_ready = 1'b0;
  wire [63:0] res_data;
  wire res_last;
  logic apb_clk = 1'b0;
  logic apb_rst_n = 1'b0;
  logic [11:0] apb_addr = '0;
  logic apb_sel = 1'b0;
  logic apb_enable = 1'b0;
  logic apb_write = 1'b0;
  logic [31:0] apb_wdata = '0;
  wire [31:0] apb_rdata;
  wire apb_ready;
  wire apb_slverr;
  wire apb_irq;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  evm_slice dut (
    .clk(clk),
    .rst_n(rst_n),
    .tone_valid(tone_valid),
    .tone_ready(tone_ready),
    .tone_data(tone_data),
    .tone_sym_start(tone_sym_start),
    .tone_frame_start(tone_frame_start),
    .tone_frame_end(tone_frame_end),
    .tone_port(tone_port),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_data(res_data),
    .res_last(res_last),
    .apb_clk(apb_clk),
    .apb_rst_n(apb_rst_n),
    .apb_addr(apb_addr),
    .apb_sel(apb_sel),
    .apb_enable(apb_enable),
    .apb_write(apb_write),
    .apb_wdata(apb_wdata),
    .apb_rdata(apb_rdata),
    .apb_ready(apb_ready),
    .apb_slverr(apb_slverr),
    .apb_irq(apb_irq),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Cycle counts
  longint cycle = 0;
  longint apb_cycle = 0;

  // Run options
  string test_name = "workload";
  int seed = 1;
  real period_ns = 0.941;
  real apb_phase_ns = 2.137;
  real clk_first_edge = 0.47;
  real apb_first_edge = 2.138;
  bit failed = 1'b0;

  // Random numbers of our own, so that a run repeats whatever the simulator seeds
  int unsigned rng_test = 32'h1234_5678;
  int unsigned rng_gap = 32'h2468_ACE1;
  int unsigned rng_ready = 32'h1357_9BDF;
  int unsigned rng_stretch = 32'h0F1E_2D3C;
  int unsigned rng_poll = 32'h5A5A_3C3C;

  function automatic int unsigned next_random(inout int unsigned state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  function automatic int pick(inout int unsigned state, input int low, input int high);
    return low + int'(next_random(state) % 32'(high - low + 1));
  endfunction

  task automatic fail(input string why);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL %s: %s (clk cycle %0d, %0t)", test_name, why, cycle, $time);
    end
    $finish;
  endtask

  // Clocks
  initial begin
    real half_low;
    real half_high;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    if (period_ns < 0.1 || period_ns > 100.0) begin
      $display("BENCH FAIL: clock period %f ns out of range", period_ns);
      $finish;
    end
    half_low = real'($rtoi(period_ns * 500.0)) / 1000.0;
    half_high = period_ns - half_low;
    clk_first_edge = half_low;
    #(half_low);
    forever begin
      clk = 1'b1;
      #(half_high);
      clk = 1'b0;
      #(half_low);
    end
  end

  initial begin
    #(0.001);
    apb_phase_ns = 2.137 + 0.613 * real'(seed % 8);
    apb_first_edge = 0.001 + apb_phase_ns;
    #(apb_phase_ns);
    forever begin
      apb_clk = 1'b1;
      #(APB_PERIOD_NS / 2.0);
      apb_clk = 1'b0;
      #(APB_PERIOD_NS / 2.0);
    end
  end

  always @(posedge clk) cycle <= cycle + 1;
  always @(posedge apb_clk) apb_cycle <= apb_cycle + 1;

  // Reset bookkeeping
  longint core_fall_cycle = 0;
  longint core_rise_cycle = 0;
  longint core_rise_apb_cycle = 0;
  longint core_fall_apb_cycle = 0;
  longint apb_fall_cycle = 0;
  longint apb_rise_cycle = 0;
  bit powered = 1'b0;

  // Frame records taken in the current play
  int records_taken = 0;
  bit rec_start_next = 1'b1;
  logic [3:0] rec_kind = '0;
  bit rec_in_progress = 1'b0;
  int rec_beats = 0;
  longint record_done_cycle [MAX_FRAMES];
  int sweep_slverr_done = 0;

  // Register shadows
  logic [31:0] ctrl_shadow = 32'h1;
  logic [31:0] trace_shadow = '0;
  logic [31:0] irq_en_shadow = '0;
  logic [31:0] tm_addr_shadow = '0;
  logic [31:0] port_cfg [4];
  logic [15:0] map_shadow [TONES];
  bit map_known [TONES / 2];
  longint irq_quiet_from = 0;

  task automatic shadows_to_reset();
    ctrl_shadow = 32'h1;
    trace_shadow = '0;
    irq_en_shadow = '0;
    tm_addr_shadow = '0;
    for (int p = 0; p < 4; p++) port_cfg[p] = PORT_CFG_RESET;
  endtask


  // ------------------------------------------------------------------
  // Case files
  // ------------------------------------------------------------------

  logic [71:0] beat_mem [MAX_BEATS];
  logic [67:0] exp_mem [MAX_RESULTS];
  logic [47:0] cfg_mem [MAX_CONFIG];
  logic [31:0] count_mem [3];
  int beat_count = 0;
  int exp_count = 0;
  int cfg_count = 0;
  string case_name = "";

  // Per expected beat: first of its record, record type, frame index
  bit exp_first [MAX_RESULTS];
  logic [3:0] exp_type [MAX_RESULTS];
  int exp_frame [MAX_RESULTS];
  int next_lane_record [MAX_RESULTS + 1];
  int exp_frames = 0;
  int frame_record_last [MAX_FRAMES];
  logic [4:0] exp_err_or = '0;

  // Latency bookkeeping: first trace beat of each (frame, symbol)
  int first_trace_index [int];
  longint symbol_end_cycle [int];
  bit symbol_legacy [int];
  int symbol_record_keys [$];

  task automatic need_file(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) fail($sformatf("case file %s is missing", path));
    $fclose(fd);
  endtask

  task automatic load_case(input string name);
    string dir;
    dir = {"tests/cases/", name, "/"};
    case_name = name;
    need_file({dir, "counts.hex"});
    need_file({dir, "beats.hex"});
    need_file({dir, "config.hex"});
    need_file({dir, "expected.hex"});
    $readmemh({dir, "counts.hex"}, count_mem);
    beat_count = int'(count_mem[0]);
    cfg_count = int'(count_mem[1]);
    exp_count = int'(count_mem[2]);
    if (beat_count <= 0 || beat_count > MAX_BEATS || cfg_count < 0 || cfg_count > MAX_CONFIG || exp_count < 0
        || exp_count > MAX_RESULTS)
      fail($sformatf("case %s: counts %0d %0d %0d out of the bench's range", name, beat_count, cfg_count, exp_count));
    $readmemh({dir, "beats.hex"}, beat_mem, 0, beat_count - 1);
    if (cfg_count > 0) $readmemh({dir, "config.hex"}, cfg_mem, 0, cfg_count - 1);
    if (exp_count > 0) $readmemh({dir, "expected.hex"}, exp_mem, 0, exp_count - 1);
    index_results();
    $display("case %s: %0d beats, %0d configuration operations, %0d result beats, %0d frame records", name,
             beat_count, cfg_count, exp_count, exp_frames);
  endtask

  // Records of the expected stream, and the ERR bits that the frame records imply
  task automatic index_results();
    bit first;
    logic [3:0] kind;
    int start;
    first = 1'b1;
    kind = '0;
    start = 0;
    exp_frames = 0;
    exp_err_or = '0;
    first_trace_index.delete();
    symbol_record_keys.delete();
    for (int i = 0; i < exp_count; i++) begin
      if (first) begin
        kind = exp_mem[i][63:60];
        start = i;
      end
      exp_first[i] = first;
      exp_type[i] = kind;
      exp_frame[i] = exp_frames;
      if (first && kind == 4'd1) exp_err_or = exp_err_or | exp_mem[i][53:49];
      if (kind == 4'd3) begin
        int key;
        key = exp_frames * 256 + int'(exp_mem[i][47:40]);
        if (!first_trace_index.exists(key)) first_trace_index[key] = i;
      end
      if (first && kind == 4'd2) symbol_record_keys.push_back(exp_frames * 256 + int'(exp_mem[i][59:52]));
      first = exp_mem[i][64];
      if (exp_mem[i][64]) begin
        if (kind == 4'd1) begin
          if (i - start + 1 != RECORD_BEATS)
            fail($sformatf("case %s: frame record at expected beat %0d has %0d beats", case_name, start, i - start + 1));
          if (exp_frames >= MAX_FRAMES) fail("case has too many frames for the bench");
          frame_record_last[exp_frames] = i;
          exp_frames++;
        end
        else if (kind == 4'd2 && i - start + 1 != 2) fail($sformatf("symbol record at expected beat %0d is not 2 beats", start));
        else if (kind == 4'd3 && i != start) fail($sformatf("trace record at expected beat %0d is not 1 beat", start));
        else if (kind != 4'd1 && kind != 4'd2 && kind != 4'd3) fail($sformatf("expected beat %0d has record type %0d", start, kind));
      end
    end
    if (exp_count > 0 && !exp_mem[exp_count - 1][64]) fail("the expected stream ends inside a record");
    next_lane_record[exp_count] = -1;
    for (int i = exp_count - 1; i >= 0; i--)
      next_lane_record[i] = (exp_first[i] && (exp_type[i] == 4'd2 || exp_type[i] == 4'd3)) ? i : next_lane_record[i + 1];
  endtask

  // Index of the last beat of frame f in the beat file
  function automatic int frame_last_beat(input int frame);
    int seen;
    seen = -1;
    for (int i = 0; i < beat_count; i++) begin
      if (beat_mem[i][65] && beat_mem[i][64]) seen++;
      if (seen == frame && (i + 1 == beat_count || (beat_mem[i + 1][65] && beat_mem[i + 1][64]))) return i;
    end
    return beat_count - 1;
  endfunction

  // ------------------------------------------------------------------
  // Frame tracking, as the specification's marker rules define frames
  // ------------------------------------------------------------------

  typedef struct {
    bit in_frame;
    int pos;
    int sym;
    int frame;
    int ended;
    int first_legacy;
    int first_eht;
    int first_data;
  } track_t;

  function automatic bit config_valid(input logic [31:0] cfg);
    int legacy_count;
    int ltf_count;
    legacy_count = int'(cfg[7:4]);
    ltf_count = int'(cfg[11:8]);
    return legacy_count >= 2 && (ltf_count == 1 || ltf_count == 2 || ltf_count == 4 || ltf_count == 6 || ltf_count == 8);
  endfunction

  function automatic void track_clear(inout track_t state);
    state.in_frame = 1'b0;
    state.pos = 0;
    state.sym = 0;
    state.frame = -1;
    state.ended = 0;
    state.first_legacy = 0;
    state.first_eht = 0;
    state.first_data = 0;
  endfunction

  function automatic logic [7:0] track_step(inout track_t state, input logic [71:0] word);
    logic [7:0] flags;
    logic [31:0] cfg;
    bit frame_end;
    bit frame_start;
    bit sym_start;
    flags = '0;
    frame_end = word[66];
    frame_start = word[65];
    sym_start = word[64];
    if (frame_start && sym_start) begin
      if (state.in_frame) begin
        flags[F_ABORT] = 1'b1;
        state.ended++;
      end
      cfg = port_cfg[word[68:67]];
      state.frame = state.frame + 1;
      state.pos = 0;
      state.sym = 0;
      state.first_legacy = cfg[0] ? 2 : 1;
      state.first_eht = state.first_legacy + int'(cfg[7:4]);
      state.first_data = state.first_eht + int'(cfg[11:8]);
      state.in_frame = config_valid(cfg);
      if (!state.in_frame) state.ended++;
      flags[F_FRAME_FIRST] = 1'b1;
    end
    else if (!state.in_frame) begin
      flags[F_DROPPED] = 1'b1;
    end
    else begin
      state.pos = state.pos + 1;
      if (state.pos == SYMBOL_BEATS) begin
        state.pos = 0;
        state.sym = state.sym + 1;
      end
      if (sym_start != (state.pos == 0) || frame_start) begin
        state.in_frame = 1'b0;
        state.ended++;
        flags[F_ABORT] = 1'b1;
      end
    end
    if (state.in_frame && frame_end && !(state.pos == SYMBOL_BEATS - 1 && state.sym >= state.first_data)) begin
      state.in_frame = 1'b0;
      state.ended++;
      flags[F_ABORT] = 1'b1;
    end
    if (state.in_frame) begin
      flags[F_IN_FRAME] = 1'b1;
      if (state.pos == 0 && state.sym == state.first_eht) flags[F_EHT_FIRST] = 1'b1;
      if (state.pos == 0 && state.sym == state.first_data) flags[F_DATA_FIRST] = 1'b1;
      if (state.pos == SYMBOL_BEATS - 1) flags[F_SYMBOL_LAST] = 1'b1;
      if (frame_end) begin
        flags[F_FRAME_LAST] = 1'b1;
        state.in_frame = 1'b0;
        state.ended++;
      end
    end
    return flags;
  endfunction

  // ------------------------------------------------------------------
  // Saturation frame, built here
  // ------------------------------------------------------------------

  localparam int SAT_DATA_SYMBOLS = 512;
  localparam int SAT_SYMBOLS = 4 + SAT_DATA_SYMBOLS;
  localparam int SAT_BEATS = SAT_SYMBOLS * SYMBOL_BEATS;
  localparam int SAT_UNUSED = 65;
  localparam int SAT_RU0_DATA = 3996;
  localparam int SAT_RU1_DATA = 32;
  localparam int SAT_OCCUPIED = 4031;
  localparam logic [31:0] SAT_PORT_CFG = 32'h0000_0120;
  bit generated = 1'b0;

  // Tone map: RU 0 at 4096-QAM with pilots at 100 and 4000, RU 1 at 2049..2081
  function automatic logic [15:0] sat_map_entry(input int k);
    if (k < 32 || k > 4063 || k == 2048) return 16'h0000;
    if (k == 100) return {1'b0, 4'd6, 3'd2, 8'd0};
    if (k == 4000) return {1'b0, 4'd6, 3'd3, 8'd0};
    if (k >= 2049 && k <= 2080) return {1'b0, 4'd6, 3'd1, 8'd1};
    if (k == 2081) return {1'b0, 4'd6, 3'd3, 8'd1};
    return {1'b0, 4'd6, 3'd1, 8'd0};
  endfunction

  function automatic logic [31:0] sat_tone(input int sym, input int k);
    logic [15:0] entry;
    int m;
    int r;
    entry = sat_map_entry(k);
    if (sym == 0) begin
      if (k % 4 != 0) return '0;
      m = k / 4;
      r = (m % 64) - 32;
      if (r == 0 || r < -26 || r > 26) return '0;
      return LLTF_NEGATIVE[r + 26] ? 32'h0000_E000 : 32'h0000_2000;
    end
    if (sym == 1 || sym == 2) return '0;
    if (sym == 3) return (entry[10:8] == 3'd0) ? 32'h0 : 32'h0000_2000;
    if (entry[10:8] == 3'd1 && entry[7:0] == 8'd0) return 32'h8000_8000;
    return '0;
  endfunction

  function automatic logic [71:0] sat_beat(input int index);
    int sym;
    int pos;
    logic [71:0] word;
    sym = index / SYMBOL_BEATS;
    pos = index % SYMBOL_BEATS;
    word = '0;
    word[31:0] = sat_tone(sym, 2 * pos);
    word[63:32] = sat_tone(sym, 2 * pos + 1);
    word[64] = (pos == 0);
    word[65] = (index == 0);
    word[66] = (index == SAT_BEATS - 1);
    return word;
  endfunction

  function automatic logic [71:0] beat_word(input int index);
    if (generated) return sat_beat(index);
    return beat_mem[index];
  endfunction

  // ------------------------------------------------------------------
  // Tone source
  // ------------------------------------------------------------------

  bit play_on = 1'b0;
  int play_next = 0;
  int play_stop = 0;
  int gap_pct = 0;
  int gap_left = 0;

  // Gaps of 1 to SHORT_GAP_LONGEST cycles, each started in short_gap_pct percent of the source's chances
  localparam int SHORT_GAP_LONGEST = 10;
  int short_gap_pct = 0;
  bit drop_offer = 1'b0;
  logic [71:0] manual_queue [$];
  logic [71:0] offer_word = '0;
  int offer_index = -1;
  bit offer_data_first = 1'b0;
  int offer_frame = 0;
  track_t offer_track;
  track_t accept_track;

  // Backpressure plan
  bit stretch_on = 1'b0;
  int stretch_lead = 200;
  int ready_low_left = 0;
  int stretch_length = 0;
  int stretch_count = 0;
  int stretch_seen = 0;

  // Accepted beats
  int accepted_total = 0;
  int play_accepted = 0;
  longint first_accept_cycle = -1;
  longint last_accept_cycle = -1;
  longint last_progress_cycle = 0;
  int frames_started = 0;
  bit in_frame_now = 1'b0;
  longint in_frame_since = 0;
  bit dropped_seen = 1'b0;
  bit hold_expected = 1'b0;
  longint hold_change_cycle = 0;
  longint last_frame_end_cycle = -1;
  longint sat_check_cycle = -1;

  // A DMA stall and a source pause placed at fixed beats of a case
  int dma_stall_beat = -1;
  int dma_stall_cycles = 0;
  int source_pause_beat = -1;
  int source_pause_cycles = 0;

  initial begin
    for (int p = 0; p < 4; p++) port_cfg[p] = PORT_CFG_RESET;
    for (int k = 0; k < TONES; k++) map_shadow[k] = '0;
    for (int j = 0; j < TONES / 2; j++) map_known[j] = 1'b0;
    track_clear(offer_track);
    track_clear(accept_track);
  end

  function automatic bit beat_starts_frame(input int index);
    logic [71:0] word;
    if (index < 0 || index >= play_stop) return 1'b0;
    word = beat_word(index);
    return word[65] && word[64];
  endfunction

  task automatic present(input logic [71:0] word, input int index);
    logic [7:0] flags;
    tone_valid <= 1'b1;
    tone_data <= word[63:0];
    tone_sym_start <= word[64];
    tone_frame_start <= word[65];
    tone_frame_end <= word[66];
    tone_port <= word[68:67];
    offer_word = word;
    offer_index = index;
    flags = track_step(offer_track, word);
    offer_data_first = flags[F_DATA_FIRST];
    offer_frame = offer_track.frame;
    if (stretch_on && index >= 0) begin
      bit lead_frame;
      bit lead_eht;
      lead_frame = beat_starts_frame(index + stretch_lead) && offer_track.frame >= 0;
      lead_eht = offer_track.in_frame
                 && offer_track.sym * SYMBOL_BEATS + offer_track.pos + stretch_lead == offer_track.first_eht * SYMBOL_BEATS;
      if (lead_frame || lead_eht) begin
        stretch_length <= stretch_lead + pick(rng_stretch, 400, 3000);
        stretch_count <= stretch_count + 1;
        stretch_lead = pick(rng_stretch, 20, 400);
      end
    end
  endtask

  task automatic note_accept(input logic [71:0] word);
    logic [7:0] flags;
    flags = track_step(accept_track, word);
    accepted_total++;
    play_accepted++;
    if (first_accept_cycle < 0) first_accept_cycle = cycle;
    last_accept_cycle = cycle;
    last_progress_cycle = cycle;
    if (flags[F_FRAME_FIRST]) begin
      frames_started++;
      in_frame_since = cycle;
    end
    if (flags[F_DROPPED]) begin
      dropped_seen = 1'b1;
    end
    if (flags[F_SYMBOL_LAST]) begin
      symbol_end_cycle[accept_track.frame * 256 + (accept_track.sym % 256)] = cycle;
      symbol_legacy[accept_track.frame * 256 + (accept_track.sym % 256)] =
        accept_track.sym >= accept_track.first_legacy && accept_track.sym < accept_track.first_eht;
    end
    if (flags[F_DATA_FIRST] && accept_track.frame > 0) check_readout_before_data(accept_track.frame);
    if (in_frame_now && !accept_track.in_frame) last_frame_end_cycle = cycle;
    if (flags[F_FRAME_FIRST] && !accept_track.in_frame) last_frame_end_cycle = cycle;
    in_frame_now = accept_track.in_frame;
    if (flags[F_FRAME_LAST] && ctrl_shadow[3]) begin
      hold_expected = 1'b1;
      hold_change_cycle = cycle;
    end
    if (generated && offer_index == SAT_BEATS - SYMBOL_BEATS / 2) sat_check_cycle = cycle;
    if (play_accepted == dma_stall_beat) begin
      stretch_length <= dma_stall_cycles;
      stretch_count <= stretch_count + 1;
    end
    if (play_accepted == source_pause_beat) gap_left = source_pause_cycles;
  endtask

  always @(posedge clk) begin
    bit taken;
    taken = tone_valid && tone_ready;
    if (taken) note_accept(offer_word);
    if (drop_offer) begin
      tone_valid <= 1'b0;
      drop_offer = 1'b0;
    end
    else if (!tone_valid || taken) begin
      if (manual_queue.size() > 0) begin
        present(manual_queue.pop_front(), -1);
      end
      else if (play_on && play_next < play_stop) begin
        if (gap_left > 0) begin
          gap_left--;
          tone_valid <= 1'b0;
        end
        else if (short_gap_pct > 0 && pick(rng_gap, 0, 99) < short_gap_pct) begin
          gap_left = pick(rng_gap, 0, SHORT_GAP_LONGEST - 1);
          tone_valid <= 1'b0;
        end
        else if (gap_pct > 0 && pick(rng_gap, 0, 99) < gap_pct) begin
          gap_left = (pick(rng_gap, 0, 31) == 0) ? pick(rng_gap, 20, 300) : pick(rng_gap, 0, 6);
          tone_valid <= 1'b0;
        end
        else begin
          present(beat_word(play_next), play_next);
          play_next++;
        end
      end
      else begin
        tone_valid <= 1'b0;
      end
    end
  end

  task automatic play_reset();
    play_accepted = 0;
    track_clear(offer_track);
    track_clear(accept_track);
    in_frame_now = 1'b0;
    symbol_end_cycle.delete();
    symbol_legacy.delete();
    records_taken = 0;
    rec_in_progress = 1'b0;
  endtask

  task automatic play(input int first, input int stop);
    play_next = first;
    play_stop = stop;
    play_on = 1'b1;
  endtask

  task automatic wait_played(input longint limit_cycles);
    longint start;
    start = cycle;
    while (play_next < play_stop || tone_valid) begin
      @(posedge clk);
      if (cycle - start > limit_cycles)
        fail($sformatf("tone stream stalled: beat %0d of %0d offered, tone_ready %0b", play_next, play_stop, tone_ready));
    end
  endtask

  task automatic offer_manual(input logic [71:0] word);
    manual_queue.push_back(word);
  endtask

  task automatic wait_manual_taken(input int limit_cycles);
    int waited;
    waited = 0;
    while (manual_queue.size() > 0 || tone_valid) begin
      @(posedge clk);
      waited++;
      if (waited > limit_cycles) fail("a beat offered by the bench was not accepted");
    end
  endtask

  function automatic logic [71:0] stray_beat();
    return {8'h00, 32'h0000_0100, 32'h0000_0100};
  endfunction

  // ------------------------------------------------------------------
  // Result sink and checks
  // ------------------------------------------------------------------

  int res_mode = 0;          // 0 no beat allowed, 1 compare, 2 capture
  int exp_next = 0;
  int exp_stop = 0;
  int frame_offset = 0;
  logic [64:0] capture_mem [MAX_CAPTURE];
  int capture_count = 0;
  int ready_mode = 0;        // 0 always ready, 1 random
  int ready_run = 0;
  bit offered_before = 1'b0;
  bit stall_before = 1'b0;
  logic [64:0] stall_beat = '0;
  longint lane_lag = 0;
  bit latency_on = 1'b0;
  int latency_checked = 0;
  int latency_worst = 0;
  int latency_missed = 0;
  string latency_misses = "";
  int legacy_checked = 0;
  int legacy_low = 0;
  int legacy_high = 0;


  // Error-power bounds of symbol records (frame, symbol number, lowest, highest), for cases that carry them
  localparam int MAX_BOUNDS = 64;
  logic [143:0] bound_mem [MAX_BOUNDS];
  int bound_index [int];
  int bounds_checked = 0;
  int bounds_missed = 0;

  function automatic logic [64:0] expected_beat(input int index);
    logic [64:0] beat;
    beat = exp_mem[index][64:0];
    if (exp_first[index] && exp_type[index] == 4'd1) beat[31:16] = beat[31:16] + 16'(frame_offset);
    return beat;
  endfunction

  task automatic load_bounds(input string name);
    string path;
    path = {"tests/cases/", name, "/bounds.hex"};
    need_file(path);
    for (int i = 0; i < MAX_BOUNDS; i++) bound_mem[i] = '0;
    $readmemh(path, bound_mem);
    bound_index.delete();
    for (int i = 0; i < MAX_BOUNDS; i++) begin
      if (bound_mem[i][63:0] != 0) bound_index[int'(bound_mem[i][143:136]) * 256 + int'(bound_mem[i][135:128])] = i;
    end
    if (bound_index.size() == 0) fail($sformatf("case %s: bounds.hex holds no bound", name));
    bounds_checked = 0;
    bounds_missed = 0;
  endtask

  // Beat 1 of a symbol record against the case's bound for that symbol; a miss is listed and fails the run later
  task automatic check_bound(input int index, input logic [63:0] power);
    int key;
    logic [63:0] low;
    logic [63:0] high;
    real offset_db;
    key = exp_frame[index] * 256 + int'(exp_mem[index - 1][59:52]);
    if (!bound_index.exists(key)) return;
    low = bound_mem[bound_index[key]][127:64];
    high = bound_mem[bound_index[key]][63:0];
    offset_db = 10.0 * $log10(real'(power) / $sqrt(real'(low) * real'(high)));
    bounds_checked++;
    if (power < low || power > high) begin
      bounds_missed++;
      $display("bound miss: case %s, frame %0d symbol %0d: error power %0d, bounds %0d to %0d (%.1f dB from the reference)",
               case_name, key / 256, key % 256, power, low, high, offset_db);
    end
    else
      $display("bound: case %s, frame %0d symbol %0d: error power %0d within %0d to %0d (%.2f dB from the reference)",
               case_name, key / 256, key % 256, power, low, high, offset_db);
  endtask

  task automatic bounds_summary();
    if (bounds_checked != bound_index.size())
      fail($sformatf("case %s: %0d of %0d bounded symbol records were seen", case_name, bounds_checked,
                     bound_index.size()));
    if (bounds_missed > 0)
      fail($sformatf("case %s: error power outside its bounds on %0d of %0d symbol records", case_name, bounds_missed,
                     bounds_checked));
    bound_index.delete();
  endtask

  task automatic check_readout_before_data(input int frame);
    if (records_taken >= frame) return;
    if (rec_in_progress && records_taken == frame - 1 && rec_beats >= RECORD_BEATS - 16) return;
    fail($sformatf("the first data beat of frame %0d was accepted while frame %0d's readout had sent %0d of %0d beats",
                   frame, frame - 1, rec_in_progress ? rec_beats : 0, RECORD_BEATS));
  endtask

  task automatic note_latency(input int index);
    int key;
    int delay;
    if (exp_type[index] != 4'd3) return;
    key = exp_frame[index] * 256 + int'(exp_mem[index][47:40]);
    if (!first_trace_index.exists(key) || first_trace_index[key] != index) return;
    if (!symbol_end_cycle.exists(key))
      fail($sformatf("trace beat %0d of symbol %0d was offered before that symbol's last beat was accepted", index,
                     key % 256));
    delay = int'(cycle - symbol_end_cycle[key]);
    latency_checked++;
    if (delay > latency_worst) latency_worst = delay;
    if (delay > LATENCY_LIMIT) begin
      latency_missed++;
      $display("latency miss: case %s, frame %0d symbol %0d: first trace beat offered %0d cycles after the symbol's last beat (limit %0d)",
               case_name, key / 256, key % 256, delay, LATENCY_LIMIT);
    end

    // Legacy-field symbols with one lane
    if (lanes == 1 && symbol_legacy[key]) begin
      if (legacy_checked == 0 || delay < legacy_low) legacy_low = delay;
      if (legacy_checked == 0 || delay > legacy_high) legacy_high = delay;
      legacy_checked++;
      if (delay < LEGACY_LATENCY_LOW || delay > LEGACY_LATENCY_HIGH) begin
        latency_missed++;
        $display("latency miss: case %s, frame %0d symbol %0d: legacy-field symbol's first trace beat offered %0d cycles after its last beat (%0d or %0d)",
                 case_name, key / 256, key % 256, delay, LEGACY_LATENCY_LOW, LEGACY_LATENCY_HIGH);
      end
    end
  endtask

  // A lane record taken later than the lanes' own pace shows that they fell behind the input, for example behind a
  // frame record that is sent whole first. The input may then stall until they catch up, one cycle for each cycle
  // that it does not move.
  task automatic note_lane_lag(input int index);
    int key;
    longint due;
    if (index < 0 || !exp_first[index] || (exp_type[index] != 4'd2 && exp_type[index] != 4'd3)) return;
    key = exp_frame[index] * 256 + int'(exp_type[index] == 4'd2 ? exp_mem[index][59:52] : exp_mem[index][47:40]);
    if (!symbol_end_cycle.exists(key)) return;
    due = symbol_end_cycle[key] + LATENCY_LIMIT + 16
          + (exp_type[index] == 4'd2 ? lane_symbol_cycles() : longint'(exp_mem[index][59:48]) / lanes);
    if (cycle > due && cycle - due > lane_lag) lane_lag = cycle - due;
    if (lane_lag > 3 * lane_symbol_cycles()) lane_lag = 3 * lane_symbol_cycles();
  endtask

  // Frame records of two or more frames still to send hold the lanes' records behind them
  always @(posedge clk) begin
    if (powered && res_mode == 1 && (ctrl_shadow[1] || ctrl_shadow[2])) begin
      if (accept_track.ended - records_taken >= 2) lane_lag = 3 * lane_symbol_cycles();
      if (exp_next < exp_stop) note_lane_lag(next_lane_record[exp_next]);
    end
  end

  always @(posedge clk) begin
    if (rst_n && powered) begin
      if (res_valid && !offered_before && latency_on && res_mode == 1 && exp_next < exp_stop) note_latency(exp_next);
      if (res_valid && res_ready) begin
        last_progress_cycle = cycle;
        if (rec_start_next) begin
          rec_kind = res_data[63:60];
          rec_beats = 0;
          rec_in_progress = (rec_kind == 4'd1);
        end
        rec_beats++;
        rec_start_next = res_last;
        if (res_last && rec_kind == 4'd1) begin
          if (records_taken < MAX_FRAMES) record_done_cycle[records_taken] = cycle;
          records_taken++;
          rec_in_progress = 1'b0;
        end
        case (res_mode)
          1: begin
            logic [64:0] want;
            if (exp_next >= exp_stop)
              fail($sformatf("result beat %0d is extra: got last=%0b data=%016h", exp_next, res_last, res_data));
            want = expected_beat(exp_next);
            if ({res_last, res_data} !== want)
              fail($sformatf("result beat %0d of case %s: expected last=%0b data=%016h, got last=%0b data=%016h", exp_next,
                             case_name, want[64], want[63:0], res_last, res_data));
            if (exp_type[exp_next] == 4'd2 && !exp_first[exp_next]) check_bound(exp_next, res_data);
            exp_next++;
          end
          2: begin
            if (capture_count >= MAX_CAPTURE) fail("more result beats than the bench can hold");
            capture_mem[capture_count] = {res_last, res_data};
            capture_count++;
          end
          default: fail($sformatf("a result beat came when none was due: last=%0b data=%016h", res_last, res_data));
        endcase
      end
    end
    if (!rst_n) begin
      rec_start_next = 1'b1;
      rec_in_progress = 1'b0;
    end
    offered_before <= res_valid && !res_ready && rst_n;
  end

  // DMA side
  longint stall_end_cycle = -1;
  int hold_record_after = -1;

  always @(posedge clk) begin
    if (stretch_count != stretch_seen) begin
      stretch_seen = stretch_count;
      ready_low_left = stretch_length;
    end
    if (ready_low_left > 0) begin
      ready_low_left--;
      res_ready <= 1'b0;
      if (ready_low_left == 0) stall_end_cycle = cycle;
    end
    else if (hold_record_after >= 0 && rec_in_progress && rec_beats >= hold_record_after) begin
      res_ready <= 1'b0;
    end
    else if (ready_mode == 0) begin
      res_ready <= 1'b1;
    end
    else if (ready_run > 0) begin
      ready_run--;
    end
    else if (res_ready) begin
      res_ready <= 1'b0;
      ready_run = (pick(rng_ready, 0, 63) == 0) ? pick(rng_ready, 100, 600) : pick(rng_ready, 0, 8);
    end
    else begin
      res_ready <= 1'b1;
      ready_run = pick(rng_ready, 0, 40);
    end
  end

  // Stream protocol
  always @(posedge clk) begin
    if (powered && rst_n && cycle > core_fall_cycle + 4) begin
      if (stall_before && (!res_valid || {res_last, res_data} !== stall_beat))
        fail($sformatf("result beat changed or was withdrawn before it was taken: was last=%0b data=%016h, now valid=%0b last=%0b data=%016h",
                       stall_beat[64], stall_beat[63:0], res_valid, res_last, res_data));
    end
    stall_before <= res_valid && !res_ready && rst_n;
    stall_beat <= {res_last, res_data};
  end

  // No result beat during a core reset, nor after it until the bench plays a frame again
  bit results_quiet = 1'b0;

  always @(posedge clk) begin
    if (powered && !rst_n && cycle >= core_fall_cycle + 4 && res_valid) fail("res_valid is high during the core reset");
    if (powered && rst_n && results_quiet && res_valid)
      fail($sformatf("res_valid is high %0d cycles after a core reset, before any beat was offered", cycle - core_rise_cycle));
  end

  // Known control outputs after reset
  always @(posedge clk) begin
    if (powered && rst_n && cycle > core_rise_cycle + 4) begin
      if ($isunknown({tone_ready, res_valid})) fail("tone_ready or res_valid is unknown");
      if (res_valid && $isunknown(res_last)) fail("res_last is unknown on a valid beat");
    end
  end

  always @(posedge apb_clk) begin
    if (powered && apb_rst_n && apb_cycle > apb_rise_cycle + 4) begin
      if ($isunknown({apb_ready, apb_slverr, apb_irq})) fail("apb_ready, apb_slverr or apb_irq is unknown");
    end
  end

  // ------------------------------------------------------------------
  // Tone-ready rules
  // ------------------------------------------------------------------

  bit strict_ready = 1'b0;
  bit loose_ready = 1'b0;
  bit apb_in_flight = 1'b0;
  logic [11:0] apb_flight_addr = '0;
  logic [11:0] apb_last_addr = '0;
  bit apb_last_write = 1'b0;
  longint apb_done_cycle = 0;
  realtime apb_end_time = 0.0;

  function automatic bit access_window(input logic [11:0] addr, input bit write_only);
    if (apb_in_flight && apb_flight_addr[11:2] == addr[11:2] && (!write_only || apb_write)) return 1'b1;
    if (apb_last_addr[11:2] == addr[11:2] && (!write_only || apb_last_write) && cycle < apb_done_cycle + 3) return 1'b1;
    return 1'b0;
  endfunction

  bit accepted_prev = 1'b0;

  always @(posedge clk) begin
    bit must_low;
    bit may_low;
    bit reset_window;
    bit ctrl_window;
    bit enable_low;
    bit readout_wait;
    string why;
    if (powered) begin
      reset_window = !rst_n || cycle < core_rise_cycle + CLEAR_CYCLES + CLEAR_SLACK;
      ctrl_window = access_window(REG_CTRL, 1'b1);
      enable_low = !ctrl_shadow[0] && !in_frame_now;
      must_low = 1'b0;
      why = "";
      if (!rst_n && cycle >= core_fall_cycle + 4) begin
        must_low = 1'b1;
        why = "during the core reset";
      end
      else if (rst_n && cycle < core_rise_cycle + SYNC_EDGES + CLEAR_CYCLES) begin
        must_low = 1'b1;
        why = "during the clearing sweep";
      end
      else if (enable_low && !ctrl_window && !reset_window) begin
        must_low = 1'b1;
        why = "with CTRL.enable at 0 and no frame in progress";
      end
      else if (hold_expected && !ctrl_window) begin
        must_low = 1'b1;
        why = "in the hold state";
      end
      else if (lanes == 1 && accepted_prev && rst_n) begin
        must_low = 1'b1;
        why = "in the cycle after an accepted beat with one lane";
      end
      if (must_low && tone_ready) fail({"tone_ready is high ", why});
      readout_wait = offer_data_first && tone_valid && offer_frame > 0
                     && (records_taken < offer_frame || cycle < record_done_cycle[offer_frame - 1] + 4);
      may_low = reset_window || ctrl_window || enable_low || hold_expected || access_window(REG_TM_DATA, 1'b0)
                || readout_wait || lane_lag > 0 || (lanes == 1 && accepted_prev);
      if (lane_lag > 0 && !(tone_valid && tone_ready)) lane_lag--;
      if (strict_ready && !tone_ready && !may_low)
        fail($sformatf("tone_ready is low with none of the specification's causes: beat %0d of the case offered (frame %0d symbol %0d beat %0d), %0d frame records taken, DMA ready",
                       offer_index, offer_track.frame, offer_track.sym, offer_track.pos, records_taken));
    end
    accepted_prev = tone_valid && tone_ready;
  end

  // From the first beat of a frame offered to its last accepted, tone_ready is low only in the cycle after an
  // accepted beat with one lane
  bit ready_held = 1'b0;
  bit ready_held_play = 1'b0;
  bit ready_held_taken = 1'b0;
  bit ready_held_offered = 1'b0;
  longint ready_held_first = 0;
  int ready_held_cycles = 0;
  int ready_held_idle = 0;

  always @(posedge clk) begin
    if (ready_held) begin
      ready_held_cycles++;
      if (!tone_valid) ready_held_idle++;
      if (tone_valid && !ready_held_offered) begin
        ready_held_offered = 1'b1;
        ready_held_first = cycle;
      end
      if (!tone_ready && !(lanes == 1 && ready_held_taken))
        fail($sformatf("case %s: tone_ready is low at frame %0d symbol %0d beat %0d (beat %0d of the case offered last), with the DMA ready",
                       case_name, offer_track.frame, offer_track.sym, offer_track.pos, offer_index));
    end
    ready_held_taken = tone_valid && tone_ready;
  end

  // ------------------------------------------------------------------
  // APB master
  // ------------------------------------------------------------------

  // Signals change 0.2 ns after an edge, so that the slice samples them at the next one
  task automatic apb_transfer(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit error, output bit aborted, output int waits,
                              input bit at_once = 1'b0);
    rdata = '0;
    error = 1'b0;
    aborted = 1'b0;
    waits = 0;
    // A transfer that follows another at once goes straight to its setup phase
    if (!at_once && $realtime - apb_end_time > 0.5) begin
      @(posedge apb_clk);
      #(0.2);
    end
    if (!apb_rst_n) begin
      aborted = 1'b1;
      return;
    end
    apb_sel = 1'b1;
    apb_enable = 1'b0;
    apb_write = write;
    apb_addr = addr;
    apb_wdata = wdata;
    apb_in_flight = 1'b1;
    apb_flight_addr = addr;
    @(posedge apb_clk);
    #(0.2);
    if (!apb_rst_n) begin
      apb_sel = 1'b0;
      apb_in_flight = 1'b0;
      apb_last_addr = addr;
      apb_last_write = write;
      apb_done_cycle = cycle + 20;
      aborted = 1'b1;
      return;
    end
    apb_enable = 1'b1;
    forever begin
      @(posedge apb_clk);
      waits++;
      if (!apb_rst_n) begin
        #(0.2);
        apb_sel = 1'b0;
        apb_enable = 1'b0;
        apb_in_flight = 1'b0;
        apb_last_addr = addr;
        apb_last_write = write;
        apb_done_cycle = cycle + 20;
        aborted = 1'b1;
        return;
      end
      if (apb_ready) break;
      if (waits > 4000) fail($sformatf("APB access to 0x%03h never ended", addr));
    end
    rdata = apb_rdata;
    error = apb_slverr;
    apb_last_addr = addr;
    apb_last_write = write;
    apb_done_cycle = cycle;
    last_progress_cycle = cycle;
    #(0.2);
    apb_sel = 1'b0;
    apb_enable = 1'b0;
    apb_in_flight = 1'b0;
    apb_end_time = $realtime;
  endtask

  // Shadow updates for an access that the slice took
  task automatic note_access(input bit write, input logic [11:0] addr, input logic [31:0] data);
    if (write) begin
      case ({addr[11:2], 2'b00})
        REG_CTRL: begin
          ctrl_shadow = data & CTRL_MASK;
          if (data[8] && hold_expected) begin
            hold_expected = 1'b0;
            hold_change_cycle = cycle;
          end
        end
        REG_TRACE: trace_shadow = data & TRACE_MASK;
        REG_IRQ_EN: begin
          irq_en_shadow = data & IRQ_MASK;
          irq_quiet_from = apb_cycle + 4;
        end
        REG_TM_ADDR: tm_addr_shadow = data & TM_ADDR_MASK;
        REG_TM_DATA: begin
          map_shadow[tm_addr_shadow] = data[15:0];
          map_shadow[tm_addr_shadow + 1] = data[31:16];
          map_known[tm_addr_shadow / 2] = 1'b1;
          tm_addr_shadow = (tm_addr_shadow + 2) % TONES;
        end
        REG_PORT_CFG, REG_PORT_CFG + 12'h4, REG_PORT_CFG + 12'h8, REG_PORT_CFG + 12'hC:
          port_cfg[addr[3:2]] = data & PORT_CFG_MASK;
        default: ;
      endcase
    end
    else if ({addr[11:2], 2'b00} == REG_TM_DATA) begin
      tm_addr_shadow = (tm_addr_shadow + 2) % TONES;
    end
  endtask

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    bit error;
    bit aborted;
    int waits;
    apb_transfer(1'b1, addr, data, unused, error, aborted, waits);
    if (aborted) fail($sformatf("write to 0x%03h was cut by an APB reset", addr));
    if (error) fail($sformatf("write of %08h to 0x%03h ended with apb_slverr", data, addr));
    note_access(1'b1, addr, data);
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
    bit error;
    bit aborted;
    int waits;
    apb_transfer(1'b0, addr, '0, data, error, aborted, waits);
    if (aborted) fail($sformatf("read of 0x%03h was cut by an APB reset", addr));
    if (error) fail($sformatf("read of 0x%03h ended with apb_slverr", addr));
    note_access(1'b0, addr, '0);
  endtask

  task automatic reg_expect(input logic [11:0] addr, input logic [31:0] want, input string what);
    logic [31:0] got;
    reg_read(addr, got);
    if (got !== want) fail($sformatf("%s: register 0x%03h reads %08h, expected %08h", what, addr, got, want));
  endtask

  // An access that must fail at once with no effect
  task automatic reg_refused_at_once(input bit write, input logic [11:0] addr, input string what);
    logic [31:0] data;
    bit error;
    bit aborted;
    int waits;
    apb_transfer(write, addr, 32'hFFFF_FFFF, data, error, aborted, waits);
    if (aborted) fail($sformatf("%s: access to 0x%03h was cut", what, addr));
    if (!error) fail($sformatf("%s: access to 0x%03h ended without apb_slverr", what, addr));
    if (waits != 1) fail($sformatf("%s: access to 0x%03h took %0d access cycles, not one", what, addr, waits));
    if (!write && data !== 32'h0) fail($sformatf("%s: failed read of 0x%03h returned %08h, not 0", what, addr, data));
  endtask

  // An access to an unlisted address: slverr after the normal access time, reads 0, no effect
  task automatic reg_refused_unlisted(input bit write, input logic [11:0] addr, input string what);
    logic [31:0] data;
    bit error;
    bit aborted;
    int waits;
    apb_transfer(write, addr, 32'hFFFF_FFFF, data, error, aborted, waits);
    if (aborted) fail($sformatf("%s: access to 0x%03h was cut", what, addr));
    if (!error) fail($sformatf("%s: access to 0x%03h ended without apb_slverr", what, addr));
    if (waits < 2) fail($sformatf("%s: access to 0x%03h ended in %0d access cycles, without reaching the core", what, addr, waits));
    if (!write && data !== 32'h0) fail($sformatf("%s: failed read of 0x%03h returned %08h, not 0", what, addr, data));
  endtask

  // APB reset: ready and error stay low
  always @(posedge apb_clk) begin
    if (powered && !apb_rst_n && apb_cycle >= apb_fall_cycle + 3 && (apb_ready || apb_slverr))
      fail("apb_ready or apb_slverr is high during the APB reset");
  end

  // Interrupt stays low while nothing is enabled
  always @(posedge apb_clk) begin
    if (powered && apb_rst_n && irq_en_shadow == 0 && !access_window(REG_IRQ_EN, 1'b1) && apb_cycle >= irq_quiet_from
        && apb_irq)
      fail("apb_irq is high with IRQ_EN at 0");
  end

  // ------------------------------------------------------------------
  // Resets
  // ------------------------------------------------------------------

  real core_reset_ns;

  task automatic core_reset_begin();
    rst_n = 1'b0;
    core_fall_cycle = cycle;
    core_fall_apb_cycle = apb_cycle;
  endtask

  task automatic core_reset_end();
    rst_n = 1'b1;
    core_rise_cycle = cycle;
    core_rise_apb_cycle = apb_cycle;
    shadows_to_reset();
    hold_expected = 1'b0;
    in_frame_now = 1'b0;
    track_clear(accept_track);
    track_clear(offer_track);
    frames_started = 0;
    irq_quiet_from = apb_cycle + 6;
  endtask

  task automatic apb_reset_begin();
    apb_rst_n = 1'b0;
    apb_fall_cycle = apb_cycle;
  endtask

  task automatic apb_reset_end();
    apb_rst_n = 1'b1;
    apb_rise_cycle = apb_cycle;
    irq_quiet_from = apb_cycle + 6;
  endtask

  // A reset edge on a clock edge would race the synchronizer in simulation, so it moves 0.1 ns later
  function automatic bit near_edge(input real first_edge, input real period);
    real phase;
    phase = $realtime - first_edge;
    phase = phase - period * $floor(phase / period);
    return phase < 0.05 || phase > period - 0.05;
  endfunction

  task automatic away_from_edges();
    if (near_edge(clk_first_edge, period_ns) || near_edge(apb_first_edge, APB_PERIOD_NS)) #(0.1);
    if (near_edge(clk_first_edge, period_ns) || near_edge(apb_first_edge, APB_PERIOD_NS)) #(0.1);
  endtask

  // kind: 1 core, 2 APB, 3 both, each at its minimum length
  task automatic reset_pulse(input int kind);
    real length;
    length = (kind & 1) ? core_reset_ns : APB_RESET_NS;
    away_from_edges();
    if (kind & 1) core_reset_begin();
    if (kind & 2) apb_reset_begin();
    #(length);
    away_from_edges();
    if (kind & 1) core_reset_end();
    if (kind & 2) apb_reset_end();
  endtask

  task automatic wait_clk(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_apb(input int count);
    repeat (count) @(posedge apb_clk);
  endtask

  // Both resets from the start state that the simulator gave, then the sweep
  task automatic power_up();
    rst_n = 1'b0;
    apb_rst_n = 1'b0;
    core_fall_cycle = 0;
    apb_fall_cycle = 0;
    #(core_reset_ns + 0.3);
    powered = 1'b1;
    core_reset_end();
    apb_reset_end();
    check_sweep_status();
    wait_sweep_done();
    learn_lanes();
  endtask

  // The lane count sets the lanes' pace: a symbol takes 4,096 / LANES cycles at the lanes
  task automatic learn_lanes();
    logic [31:0] data;
    bit error;
    bit aborted;
    int waits;
    apb_transfer(1'b0, REG_ID, '0, data, error, aborted, waits);
    if (aborted || error) fail("ID read failed after power-up");
    if ((data & 32'hFFFF_FF0F) != ID_FIXED || !(data[7:4] inside {4'd1, 4'd2}))
      fail($sformatf("ID reads %08h, expected 4556_02L0 with L = 1 or 2", data));
    ID_VALUE = data;
    lanes = int'(data[7:4]);
  endtask

  function automatic longint lane_symbol_cycles();
    return longint'(TONES / lanes);
  endfunction

  // STATUS reads 0x4 during the sweep once the APB side sees the release
  task automatic check_sweep_status();
    logic [31:0] data;
    bit error;
    bit aborted;
    int waits;
    int tries;
    tries = 0;
    forever begin
      apb_transfer(1'b0, REG_STATUS, '0, data, error, aborted, waits, tries == 0);
      if (aborted) fail("STATUS read cut by an APB reset");
      if (!error) break;
      if (data !== 32'h0) fail("a failed STATUS read returned data");
      tries++;
      if (apb_cycle > core_rise_apb_cycle + 8) fail("accesses still fail 8 apb_clk cycles after the core reset ended");
    end
    if (cycle >= core_rise_cycle + CLEAR_CYCLES)
      fail("the sweep ended before a STATUS read could see it; the bench's timing assumption is wrong");
    if (data !== 32'h4) fail($sformatf("STATUS reads %08h during the clearing sweep, expected 00000004", data));
  endtask

  task automatic wait_sweep_done();
    while (cycle < core_rise_cycle + CLEAR_CYCLES + CLEAR_SLACK) @(posedge clk);
    if (!tone_ready && ctrl_shadow[0]) fail("tone_ready is still low after the clearing sweep");
  endtask

  // ------------------------------------------------------------------
  // Case runs
  // ------------------------------------------------------------------

  // With changed_only set, a tone-map pair that the bench itself wrote with the same value is left out, and TM_ADDR
  // is written where a gap opens, so that TM_ADDR ends where the whole load would have left it.
  task automatic apply_config(input bit skip_map, input logic [31:0] ctrl_or, input bit changed_only = 1'b0);
    logic [31:0] tm_addr_next;
    int skipped;
    int written;
    tm_addr_next = tm_addr_shadow;
    skipped = 0;
    written = 0;
    for (int i = 0; i < cfg_count; i++) begin
      logic [3:0] op;
      logic [11:0] addr;
      logic [31:0] data;
      op = cfg_mem[i][47:44];
      addr = cfg_mem[i][43:32];
      data = cfg_mem[i][31:0];
      if (skip_map && (addr == REG_TM_DATA || addr == REG_TM_ADDR)) continue;
      if (changed_only && op == 4'd0 && addr == REG_TM_ADDR) begin
        tm_addr_next = data & TM_ADDR_MASK;
        continue;
      end
      if (changed_only && op == 4'd0 && addr == REG_TM_DATA
          && map_known[tm_addr_next / 2] && {map_shadow[tm_addr_next + 1], map_shadow[tm_addr_next]} == data) begin
        tm_addr_next = (tm_addr_next + 2) % TONES;
        skipped++;
        continue;
      end
      if (changed_only && tm_addr_shadow != tm_addr_next) reg_write(REG_TM_ADDR, tm_addr_next);
      if (op == 4'd0 && addr == REG_TM_DATA) written++;
      if (op == 4'd0) begin
        if (addr == REG_CTRL) data = data | ctrl_or;
        reg_write(addr, data);
      end
      else if (op == 4'd1) begin
        if (skip_map) continue;
        if (addr == REG_CTRL) data = data | ctrl_or;
        reg_expect(addr, data, $sformatf("case %s configuration read %0d", case_name, i));
      end
      else fail($sformatf("case %s: configuration line %0d has op %0d", case_name, i, op));
      tm_addr_next = tm_addr_shadow;
    end
    if (changed_only) $display("case %s: %0d tone-map pairs already held, %0d written", case_name, skipped, written);
  endtask

  // STATUS poller during a stream
  bit poll_on = 1'b0;
  bit poll_busy = 1'b0;
  int poll_count = 0;

  task automatic poll_status_once();
    logic [31:0] data;
    bit error;
    bit aborted;
    int waits;
    longint t_start;
    bit frame_at_start;
    longint since_at_start;
    longint idle_at_start;
    int started_at_start;
    longint hold_change_at_start;
    bit rec_at_start;
    int rec_beats_at_start;
    int records_at_start;
    t_start = cycle;
    frame_at_start = in_frame_now;
    since_at_start = in_frame_since;
    idle_at_start = last_frame_end_cycle;
    started_at_start = frames_started;
    hold_change_at_start = hold_change_cycle;
    rec_at_start = rec_in_progress;
    rec_beats_at_start = rec_beats;
    records_at_start = records_taken;
    apb_transfer(1'b0, REG_STATUS, '0, data, error, aborted, waits);
    if (aborted) return;
    if (error) fail("STATUS read ended with apb_slverr during traffic");
    poll_count++;
    if (data[31:4] != 0) fail($sformatf("STATUS reads %08h: bits above 3 are set", data));
    if (data[2]) fail("STATUS.clearing is set outside the sweep");
    if (frame_at_start && in_frame_now && frames_started == started_at_start && since_at_start <= t_start && !data[0])
      fail("STATUS.frame_active is 0 in the middle of a frame");
    if (strict_ready && !frame_at_start && !in_frame_now && frames_started == started_at_start
        && idle_at_start + lane_symbol_cycles() + 300 <= t_start && data[0] && lane_lag == 0)
      fail("STATUS.frame_active is 1 more than a symbol after the frame's last beat with no backpressure");
    if (hold_change_cycle == hold_change_at_start && data[1] != hold_expected)
      fail($sformatf("STATUS.hold is %0b, expected %0b", data[1], hold_expected));
    if (rec_at_start && rec_in_progress && rec_beats_at_start >= 1 && rec_beats <= RECORD_BEATS - 17
        && records_taken == records_at_start && !data[3])
      fail("STATUS.readout is 0 while a frame record is being sent");
    if (!rec_at_start && !rec_in_progress && frame_at_start && in_frame_now && frames_started == started_at_start
        && records_at_start == accept_track.frame && records_taken == records_at_start && data[3])
      fail("STATUS.readout is 1 in the middle of a frame with no readout due");
  endtask

  task automatic poller();
    poll_busy = 1'b1;
    while (poll_on) begin
      poll_status_once();
      wait_apb(pick(rng_poll, 0, 12));
    end
    poll_busy = 1'b0;
  endtask

  task automatic poll_start();
    poll_on = 1'b1;
    fork
      poller();
    join_none
  endtask

  task automatic poll_stop();
    poll_on = 1'b0;
    while (poll_busy) @(posedge apb_clk);
  endtask

  task automatic expect_results(input int first, input int stop);
    exp_next = first;
    exp_stop = stop;
    res_mode = 1;
  endtask

  task automatic wait_results(input longint limit_cycles);
    longint start;
    start = cycle;
    while (exp_next < exp_stop) begin
      @(posedge clk);
      if (cycle - last_progress_cycle > 60000 || cycle - start > limit_cycles)
        fail($sformatf("results stalled: %0d of %0d beats of case %s taken, res_valid %0b, tone beat %0d of %0d",
                       exp_next, exp_stop, case_name, res_valid, play_next, play_stop));
    end
  endtask

  // After every beat is through: no extra beat, registers agree with the records
  task automatic check_end_state(input int records, input bit marker_free);
    logic [31:0] err;
    logic [31:0] irq_stat;
    logic [31:0] status;
    wait_clk(400);
    reg_expect(REG_STATUS, 32'h0, "STATUS after the last record");
    reg_expect(REG_FRAME_COUNT, 32'(records), "FRAME_COUNT after the last record");
    reg_read(REG_ERR, err);
    if (err[31:5] != 0) fail($sformatf("ERR reads %08h: tm_refused or unlisted bits set", err));
    if (err[4:1] !== exp_err_or[4:1])
      fail($sformatf("ERR reads %08h, but the frame records' status bits give %02h", err, {exp_err_or, 1'b0}));
    if (exp_err_or[0] && !err[0]) fail("ERR.marker is 0 although a frame record carries a marker error");
    if (marker_free && err[0]) fail("ERR.marker is 1 although no frame had a marker error and no beat was dropped");
    reg_read(REG_IRQ_STAT, irq_stat);
    if (irq_stat !== {29'h0, 1'b0, err != 0, records > 0})
      fail($sformatf("IRQ_STAT reads %08h with ERR %08h and %0d frame records", irq_stat, err, records));
    if (apb_irq !== ((irq_stat & irq_en_shadow) != 0)) fail("apb_irq does not follow IRQ_STAT and IRQ_EN");
  endtask

  task automatic run_case(input string name, input bit bursty);
    power_up();
    play_case(name, bursty);
  endtask

  // A core reset between two cases of one run, so that the second starts from frame 0 with reset registers
  task automatic restart_core();
    wait_clk(20);
    reset_pulse(1);
    check_sweep_status();
    wait_sweep_done();
  endtask

  task automatic play_case(input string name, input bit bursty, input bit keep_map = 1'b0, input string variant = "",
                           input bit changed_map = 1'b0);
    longint limit;
    longint play_start;
    play_start = cycle;
    load_case(name);
    if (variant != "") case_name = {name, " ", variant};
    apply_config(keep_map, 32'h0, changed_map);
    play_reset();
    strict_ready = !bursty && !loose_ready;
    if (bursty) begin
      gap_pct = 12;
      ready_mode = 1;
      stretch_on = 1'b1;
      stretch_lead = pick(rng_stretch, 20, 400);
    end
    expect_results(0, exp_count);
    limit = longint'(beat_count) * (bursty ? 6 : 2) + longint'(exp_count) * (bursty ? 8 : 2) + 100000;
    poll_start();
    if (ready_held_play) begin
      ready_held_offered = 1'b0;
      ready_held = 1'b1;
    end
    play(0, beat_count);
    wait_played(limit);
    ready_held = 1'b0;
    wait_results(limit);
    poll_stop();
    check_end_state(exp_frames, !dropped_seen && !exp_err_or[0]);
    $display("case %s: %0d beats in, %0d result beats matched, %0d STATUS polls, %0d cycles", case_name, play_accepted,
             exp_next, poll_count, cycle - play_start);
  endtask

  // ------------------------------------------------------------------
  // Tests
  // ------------------------------------------------------------------

  task automatic test_workload();
    longint span;
    int symbols;
    int figure;
    run_case("workload", 1'b0);
    symbols = beat_count / SYMBOL_BEATS;
    span = last_accept_cycle - first_accept_cycle + 1;
    figure = int'((span + longint'(symbols) - 1) / longint'(symbols));
    $display("workload: %0d symbols in %0d cycles", symbols, span);
    $display("FIGURE symbol_cycles %0d", figure);
    if (span > longint'(symbols) * lane_symbol_cycles())
      fail($sformatf("throughput: %0d cycles for %0d symbols, more than %0d per symbol with %0d lanes", span, symbols,
                     lane_symbol_cycles(), lanes));
  endtask

  // Maps whose runs keep the run pace on average but start in bursts must not slow the lanes below their pace. In
  // case run_ends four run ends fall within nine tones every 512 tones. In the run_singles cases two runs start every
  // 8 x LANES tones near each block, so each lane count plays the map built for it.
  task automatic check_pace(input string name, input bit changed_map);
    longint span;
    int symbols;
    restart_core();
    first_accept_cycle = -1;
    play_case(name, 1'b0, 1'b0, "", changed_map);
    symbols = beat_count / SYMBOL_BEATS;
    span = last_accept_cycle - first_accept_cycle + 1;
    $display("case %s: %0d symbols in %0d cycles (%.1f per symbol)", name, symbols, span,
             real'(span) / real'(symbols));
    if (span > longint'(symbols) * lane_symbol_cycles())
      fail($sformatf("throughput of case %s: %0d cycles for %0d symbols, more than %0d per symbol with %0d lanes",
                     name, span, symbols, lane_symbol_cycles(), lanes));
  endtask

  task automatic latency_summary();
    foreach (symbol_record_keys[i]) begin
      if (!first_trace_index.exists(symbol_record_keys[i]))
        fail($sformatf("frame %0d symbol %0d is sliced but has no trace beat, so its latency was not measured",
                       symbol_record_keys[i] / 256, symbol_record_keys[i] % 256));
    end
    if (latency_checked == 0) fail($sformatf("case %s: no symbol's latency was measured", case_name));
    $display("latency, case %s: %0d symbols, worst %0d cycles (limit %0d), %0d missed", case_name,
             latency_checked, latency_worst, LATENCY_LIMIT, latency_missed);
    if (lanes != 1)
      $display("latency, case %s: the legacy-field figure is given for one lane only and was not checked", case_name);
    else if (legacy_checked == 0)
      fail($sformatf("case %s: no legacy-field symbol's latency was measured", case_name));
    else
      $display("latency, case %s: %0d legacy-field symbols, %0d to %0d cycles (%0d or %0d)", case_name, legacy_checked,
               legacy_low, legacy_high, LEGACY_LATENCY_LOW, LEGACY_LATENCY_HIGH);
    if (latency_missed > 0)
      latency_misses = {latency_misses, latency_misses == "" ? "" : ", ", $sformatf("%s (%0d symbols, worst %0d)",
                        case_name, latency_missed, latency_worst)};
    latency_checked = 0;
    latency_worst = 0;
    latency_missed = 0;
    legacy_checked = 0;
  endtask

  // A miss is listed when it happens and fails the run once every case has been measured. Cases latency_gap and
  // latency_mid load only the tone-map pairs that differ from the map before them.
  task automatic test_latency();
    latency_on = 1'b1;
    run_case("latency", 1'b0);
    latency_summary();
    restart_core();
    play_case("latency_gap", 1'b0, 1'b0, "", 1'b1);
    latency_summary();
    restart_core();
    play_case("latency_edges", 1'b0);
    latency_summary();
    restart_core();
    play_case("latency_mid", 1'b0, 1'b0, "", 1'b1);
    latency_summary();
    latency_on = 1'b0;
    play_sparse_maps();
    latency_on = 1'b1;
    restart_core();
    play_case("latency_full", 1'b0);
    latency_summary();
    if (latency_misses != "") fail({"latency missed in case ", latency_misses});

    // Variants of the map of latency_full that need a beat in every cycle, so two lanes: a pilot burst that fills
    // the tracker's queue as a symbol starts, and data in every CB word but the last
    latency_on = 1'b0;
    if (lanes == 2) begin
      restart_core();
      play_case("pilot_burst", 1'b0, 1'b0, "", 1'b1);
      restart_core();
      play_frames_apart("unused_filler_dense");
    end
    else
      $display("cases pilot_burst and unused_filler_dense: not played, since they need two lanes");

    // Kept out of the workload run, whose activity gives the power figure
    check_pace("run_ends", 1'b0);
    check_pace(lanes == 1 ? "run_singles_3_one_lane" : "run_singles_3_two_lanes", 1'b1);
    check_pace(lanes == 1 ? "run_singles_4_one_lane" : "run_singles_4_two_lanes", 1'b1);
  endtask

  // Case ltf_limits shares the map of case ltf, which survives the core reset between them.
  //
  // In case interlock the lanes stop on RL-SIG's top subchannel for the DMA while the second EHT-LTF symbol starts,
  // so its first CE words queue behind the four that the interlock holds. The first play pauses the source after
  // two of them until well after the DMA resumes. The second plays the same frame and stall with the source
  // offering a beat whenever tone_ready allows, which fills the estimator's seven-entry write queue, and keeps the
  // tone map that survived the core reset to save a second load.
  task automatic test_ltf();
    run_case("ltf", 1'b0);
    restart_core();
    play_case("ltf_limits", 1'b0, 1'b1);
    restart_core();
    dma_stall_beat = 3 * SYMBOL_BEATS + 1;
    dma_stall_cycles = 4600;
    source_pause_beat = 4 * SYMBOL_BEATS + 4;
    source_pause_cycles = 1200;
    play_case("interlock", 1'b0);

    // Same stall, no pause. The list of tone_ready causes is not checked here, because the cycle in which a full
    // write queue must stop the input depends on the depth of the estimator's pipeline.
    restart_core();
    source_pause_beat = -1;
    loose_ready = 1'b1;
    play_case("interlock", 1'b0, 1'b1, "without the source pause");
    loose_ready = 1'b0;
    dma_stall_beat = -1;
  endtask

  // Case flatness_stall: the DMA holds the first frame's record from 1,000 beats before that frame's last beat
  // until the second frame's EHT-LTF is in and its flatness committed, which takes 4 symbols of the second frame
  // at the lanes' pace and 2,000 cycles of margin. The source offers a beat whenever tone_ready allows.
  task automatic test_backpressure();
    int lead;
    run_case("legacy", 1'b1);
    restart_core();
    gap_pct = 0;
    ready_mode = 0;
    stretch_on = 1'b0;
    load_case("flatness_stall");
    lead = 1000;
    dma_stall_beat = frame_last_beat(0) + 1 - lead;
    dma_stall_cycles = (lead + 4 * SYMBOL_BEATS) * int'(lane_symbol_cycles() / SYMBOL_BEATS) + 2000;
    play_case("flatness_stall", 1'b0, 1'b1);
    dma_stall_beat = -1;
    if (!symbol_end_cycle.exists(256 + 3) || symbol_end_cycle[256 + 3] + 100 > stall_end_cycle)
      fail($sformatf("case flatness_stall: the second frame's EHT-LTF was not in 100 cycles before the DMA stall ended (cycle %0d)",
                     stall_end_cycle));
    else
      $display("backpressure: DMA stall of %0d cycles ended %0d cycles after the second frame's EHT-LTF was in",
               dma_stall_cycles, stall_end_cycle - symbol_end_cycle[256 + 3]);
  endtask

  // Random legacy phases: the records must match and their error power must lie within the case's bounds. Case
  // legacy_digits then drives every Booth digit of the legacy phasor through the extra-tone derotation, and its
  // records must match exactly.
  task automatic test_legacy();
    power_up();
    if (lanes == 2) begin
      check_full_rate();
      restart_core();
    end
    else
      $display("case full_rate is played with two lanes only, since with one lane tone_ready falls after every beat");
    play_case("legacy", 1'b0, 1'b0, "", lanes == 2);
    restart_core();
    load_bounds("legacy_phase");
    play_case("legacy_phase", 1'b0, 1'b1);
    bounds_summary();
    restart_core();
    play_case("legacy_digits", 1'b0, 1'b1);
  endtask

  // Frames offered one at a time, each once the record of the frame before it has been taken. CTRL is written before
  // each frame, with the trace off in even frames and on in odd ones.
  task automatic play_frames_apart(input string name);
    logic [31:0] ctrl_base;
    longint play_start;
    int first;
    int last;
    play_start = cycle;
    load_case(name);
    apply_config(1'b0, 32'h0, 1'b1);
    ctrl_base = ctrl_shadow & ~32'h4;
    play_reset();
    strict_ready = !loose_ready;
    expect_results(0, exp_count);
    first = 0;
    for (int frame = 0; frame < exp_frames; frame++) begin
      while (records_taken < frame) begin
        @(posedge clk);
        if (cycle - last_progress_cycle > 60000)
          fail($sformatf("case %s: frame %0d's record was not taken", case_name, frame - 1));
      end
      reg_write(REG_CTRL, (frame % 2 == 1) ? (ctrl_base | 32'h4) : ctrl_base);
      last = frame_last_beat(frame);
      play(first, last + 1);
      wait_played(longint'(last + 1 - first) * 2 + 20000);
      first = last + 1;
    end
    wait_results(longint'(exp_count) * 2 + 100000);
    check_end_state(exp_frames, !dropped_seen && !exp_err_or[0]);
    $display("case %s: %0d frames one at a time, %0d beats in, %0d result beats matched, %0d cycles", case_name,
             exp_frames, play_accepted, exp_next, cycle - play_start);
  endtask

  // Sparse maps, played between latency_mid and latency_full so that each loads only the tone-map pairs that differ
  // from the map before it. Cases ru_overflow and ru_overflow_random leave more than four RUs out of the pilot sums.
  // In phasor_stall, phasor_stall_mid, phasor_queue_stall and phasor_queue_bursts the DMA stops from the first
  // accepted beat of the first data symbol (symbol 4) for 30,000 cycles, so that the input runs as far ahead of the
  // lanes as the circular buffer allows. Case phasor_queue_full_rate closes three RUs on tones 0 to 2 with the DMA
  // ready, and tone_ready must stay high through its frame with two lanes.
  //
  // With two lanes, case pilot_burst_end comes straight after ru_overflow_random, whose data symbol overflowed. A
  // symbol end that the tracker loses in a pilot burst then shows as an overflow carried over into its frame's
  // status.
  task automatic play_sparse_maps();
    restart_core();
    play_case("ru_overflow", 1'b0, 1'b0, "", 1'b1);
    restart_core();
    dma_stall_beat = 4 * SYMBOL_BEATS + 1;
    dma_stall_cycles = 30000;
    play_case("phasor_stall", 1'b0, 1'b0, "", 1'b1);
    restart_core();
    play_case("phasor_stall_mid", 1'b0, 1'b0, "", 1'b1);
    restart_core();
    play_case("phasor_queue_stall", 1'b0, 1'b0, "", 1'b1);
    restart_core();
    ready_held_play = 1'b1;
    dma_stall_beat = -1;
    play_case("phasor_queue_full_rate", 1'b0, 1'b0, "", 1'b1);
    ready_held_play = 1'b0;

    // The list of tone_ready causes is not checked with res_ready at random, as in the bursty runs
    restart_core();
    dma_stall_beat = 4 * SYMBOL_BEATS + 1;
    ready_mode = 1;
    loose_ready = 1'b1;
    play_case("phasor_queue_bursts", 1'b0, 1'b0, "", 1'b1);
    loose_ready = 1'b0;
    ready_mode = 0;
    dma_stall_beat = -1;
    restart_core();
    play_case("ru_overflow_random", 1'b0, 1'b0, "", 1'b1);
    if (lanes == 2) begin
      restart_core();
      play_case("pilot_burst_end", 1'b0, 1'b0, "", 1'b1);
    end
    else
      $display("case pilot_burst_end: not played, since it needs two lanes");
  endtask

  task automatic test_unused();
    run_case("unused", 1'b0);
    restart_core();
    play_frames_apart("unused_filler");
  endtask

  // ------------------------------------------------------------------
  // Tone input at full rate
  // ------------------------------------------------------------------

  // The frames of case full_rate, each offered a few cycles after a TM_DATA write ends with the parity of its start
  // cycle after the core reset alternating from frame to frame, or all four back to back after one write
  task automatic play_full_rate(input string variant, input int gap_percent, input bit back_to_back, input int parity);
    int first;
    int stop;
    int starts;
    int delay;
    int odd_starts;
    longint start;
    longint write_end;
    case_name = {"full_rate ", variant};
    play_reset();
    frame_offset = frames_started;
    expect_results(0, exp_count);
    ready_held_cycles = 0;
    ready_held_idle = 0;
    odd_starts = 0;
    starts = back_to_back ? 1 : exp_frames;
    stop = 0;
    for (int index = 0; index < starts; index++) begin
      first = stop;
      stop = back_to_back ? beat_count : frame_last_beat(index) + 1;
      reg_write(REG_TM_ADDR, 32'(TONES - 2));
      reg_write(REG_TM_DATA, {map_shadow[TONES - 1], map_shadow[TONES - 2]});
      write_end = apb_done_cycle;
      delay = pick(rng_test, 2, 6);
      if ((write_end + longint'(delay) - core_rise_cycle) % 2 != longint'((index + parity) % 2)) delay++;
      while (cycle < write_end + longint'(delay) - 1) @(posedge clk);
      ready_held_offered = 1'b0;
      ready_held = 1'b1;
      play(first, stop);
      @(posedge clk);
      short_gap_pct = gap_percent;
      start = cycle;
      while (play_accepted < stop) begin
        @(posedge clk);
        if (cycle - start > 4 * longint'(stop - first) + 20000)
          fail($sformatf("case %s: the source stalled at beat %0d", case_name, play_next));
      end
      ready_held = 1'b0;
      short_gap_pct = 0;
      if (ready_held_first - write_end < 1 || ready_held_first - write_end > 8)
        fail($sformatf("case %s: beat %0d was offered %0d cycles after the TM_DATA write ended, not 1 to 8", case_name,
                       first, ready_held_first - write_end));
      if ((ready_held_first - core_rise_cycle) % 2 == 1) odd_starts++;
      start = cycle;
      while (exp_next <= frame_record_last[back_to_back ? exp_frames - 1 : index]) begin
        @(posedge clk);
        if (cycle - start > 100000) fail($sformatf("case %s: the frame records stopped at beat %0d", case_name, exp_next));
      end
    end
    if (!back_to_back && (odd_starts == 0 || odd_starts == exp_frames))
      fail($sformatf("case %s: every frame started on the same cycle parity after the core reset", case_name));
    if (gap_percent > 0 && (ready_held_idle * 10 < ready_held_cycles * 2 || ready_held_idle * 10 > ready_held_cycles * 3))
      fail($sformatf("case %s: the source was idle in %0d of %0d cycles, outside 20 to 30 percent", case_name,
                     ready_held_idle, ready_held_cycles));
    $display("case %s: %0d frames offered 1 to 8 cycles after a TM_DATA write (%0d starts on an odd cycle after the core reset), source idle in %0d of %0d cycles, tone_ready high throughout",
             case_name, exp_frames, odd_starts, ready_held_idle, ready_held_cycles);
  endtask

  // Case full_rate, which loads the map of case legacy. Its frames are played one by one and back to back, at the
  // full rate and with short gaps that leave the source idle in 20 to 30 percent of the cycles.
  task automatic check_full_rate();
    load_case("full_rate");
    apply_config(1'b0, 32'h0);
    strict_ready = 1'b1;
    play_full_rate("one by one at the full rate", 0, 1'b0, 0);
    play_full_rate("one by one with gaps", 6, 1'b0, 0);
    play_full_rate("back to back at the full rate", 0, 1'b1, 0);
    play_full_rate("back to back with gaps", 6, 1'b1, 1);
    check_end_state(4 * exp_frames, !dropped_seen && !exp_err_or[0]);
    frame_offset = 0;
  endtask

  // ------------------------------------------------------------------
  // Registers
  // ------------------------------------------------------------------

  task automatic check_reset_values(input string when);
    reg_expect(REG_ID, ID_VALUE, {"ID ", when});
    reg_expect(REG_CTRL, 32'h1, {"CTRL ", when});
    reg_expect(REG_STATUS, 32'h0, {"STATUS ", when});
    reg_expect(REG_ERR, 32'h0, {"ERR ", when});
    reg_expect(REG_IRQ_EN, 32'h0, {"IRQ_EN ", when});
    reg_expect(REG_IRQ_STAT, 32'h0, {"IRQ_STAT ", when});
    reg_expect(REG_FRAME_COUNT, 32'h0, {"FRAME_COUNT ", when});
    reg_expect(REG_TRACE, 32'h0, {"TRACE ", when});
    reg_expect(REG_TM_ADDR, 32'h0, {"TM_ADDR ", when});
    for (int p = 0; p < 4; p++) reg_expect(REG_PORT_CFG + 12'(4 * p), PORT_CFG_RESET, {"PORT_CFG ", when});
  endtask

  task automatic check_rw(input logic [11:0] addr, input logic [31:0] mask, input logic [31:0] restore);
    reg_write(addr, 32'hFFFF_FFFF);
    reg_expect(addr, mask, "RW all ones");
    reg_write(addr, 32'h0);
    reg_expect(addr, 32'h0, "RW zero");
    reg_write(addr, 32'hA5C3_5A3C);
    reg_expect(addr, 32'hA5C3_5A3C & mask, "RW pattern");
    reg_write(addr, restore);
  endtask

  task automatic check_registers();
    logic [11:0] unlisted [18] = '{12'h028, 12'h02C, 12'h030, 12'h034, 12'h038, 12'h03C, 12'h050, 12'h054, 12'h05C,
                                   12'h060, 12'h080, 12'h0FC, 12'h100, 12'h200, 12'h400, 12'h7FC, 12'h800, 12'hFFC};
    check_reset_values("after reset");

    // Unlisted addresses
    foreach (unlisted[i]) begin
      reg_refused_unlisted(1'b0, unlisted[i], "unlisted address");
      reg_refused_unlisted(1'b1, unlisted[i], "unlisted address");
    end
    check_reset_values("after writes to unlisted addresses");

    // Byte address bits 1:0
    reg_expect(12'h001, ID_VALUE, "ID at 0x001");
    reg_expect(12'h003, ID_VALUE, "ID at 0x003");
    reg_write(12'h006, 32'h3);
    reg_expect(REG_CTRL, 32'h3, "CTRL written at 0x006");
    reg_write(REG_CTRL, 32'h1);
    reg_expect(12'h047, PORT_CFG_RESET, "PORT_CFG[1] at 0x047");

    // Read-only registers ignore writes
    reg_write(REG_ID, 32'h0);
    reg_write(REG_STATUS, 32'hFFFF_FFFF);
    reg_write(REG_FRAME_COUNT, 32'hFFFF_FFFF);
    reg_expect(REG_ID, ID_VALUE, "ID after a write");
    reg_expect(REG_STATUS, 32'h0, "STATUS after a write");
    reg_expect(REG_FRAME_COUNT, 32'h0, "FRAME_COUNT after a write");

    // W1C registers with nothing set
    reg_write(REG_ERR, 32'hFFFF_FFFF);
    reg_write(REG_IRQ_STAT, 32'hFFFF_FFFF);
    reg_expect(REG_ERR, 32'h0, "ERR after clearing nothing");
    reg_expect(REG_IRQ_STAT, 32'h0, "IRQ_STAT after clearing nothing");

    // Read-write registers
    check_rw(REG_TRACE, TRACE_MASK, 32'h0);
    check_rw(REG_IRQ_EN, IRQ_MASK, 32'h0);
    check_rw(REG_TM_ADDR, TM_ADDR_MASK, 32'h0);
    for (int p = 0; p < 4; p++) check_rw(REG_PORT_CFG + 12'(4 * p), PORT_CFG_MASK, PORT_CFG_RESET);
    reg_write(REG_CTRL, 32'hFFFF_FFFF);
    reg_expect(REG_CTRL, 32'hF, "CTRL all ones (release reads 0)");
    wait_clk(40);

    // Enable gates the input while idle
    reg_write(REG_CTRL, 32'h0);
    reg_expect(REG_CTRL, 32'h0, "CTRL zero");
    wait_clk(60);
    reg_write(REG_CTRL, 32'h1);
    wait_clk(10);
    if (!tone_ready) fail("tone_ready stays low after CTRL.enable is set again");
  endtask

  task automatic check_tone_map_access();
    logic [31:0] words [3] = '{32'h8123_0456, 32'h7FED_CBA9, 32'h0F0F_F0F0};
    reg_write(REG_TM_ADDR, 32'h101);
    reg_expect(REG_TM_ADDR, 32'h100, "TM_ADDR bit 0");
    foreach (words[i]) reg_write(REG_TM_DATA, words[i]);
    reg_expect(REG_TM_ADDR, 32'h106, "TM_ADDR after three writes");
    reg_write(REG_TM_ADDR, 32'h100);
    foreach (words[i]) reg_expect(REG_TM_DATA, words[i], "TM_DATA read back");
    reg_expect(REG_TM_ADDR, 32'h106, "TM_ADDR after three reads");

    // Wrap at 4096
    reg_write(REG_TM_ADDR, 32'hFFE);
    reg_write(REG_TM_DATA, 32'h1357_2468);
    reg_expect(REG_TM_ADDR, 32'h0, "TM_ADDR wraps after a write");
    reg_write(REG_TM_DATA, 32'hCAFE_0BAD);
    reg_write(REG_TM_ADDR, 32'hFFE);
    reg_expect(REG_TM_DATA, 32'h1357_2468, "TM_DATA at 4094");
    reg_expect(REG_TM_DATA, 32'hCAFE_0BAD, "TM_DATA at 0");
    reg_expect(REG_TM_ADDR, 32'h2, "TM_ADDR wraps after a read");
  endtask

  // Wait for apb_irq to reach a level within a number of apb_clk cycles
  task automatic expect_irq(input bit level, input int limit, input string what);
    int waited;
    waited = 0;
    while (apb_irq !== level) begin
      @(posedge apb_clk);
      waited++;
      if (waited > limit) fail($sformatf("apb_irq did not become %0b within %0d apb_clk cycles: %s", level, limit, what));
    end
  endtask

  task automatic check_irq_and_w1c();
    longint accepted_at;
    // A stray beat outside a frame is a marker error
    reg_write(REG_IRQ_EN, 32'h0);
    offer_manual(stray_beat());
    wait_manual_taken(1000);
    wait_apb(6);
    reg_expect(REG_ERR, 32'h1, "ERR after a stray beat");
    reg_expect(REG_IRQ_STAT, 32'h2, "IRQ_STAT after a stray beat");
    if (apb_irq) fail("apb_irq is high with IRQ_EN at 0");

    // Clearing writes touch only the bits written with 1
    reg_write(REG_ERR, 32'h3E);
    reg_expect(REG_ERR, 32'h1, "ERR after clearing other bits");
    reg_write(REG_ERR, 32'h0);
    reg_expect(REG_ERR, 32'h1, "ERR after writing 0");
    reg_write(REG_ERR, 32'h1);
    reg_expect(REG_ERR, 32'h0, "ERR after clearing marker");
    reg_expect(REG_IRQ_STAT, 32'h2, "IRQ_STAT keeps error after ERR is cleared");

    // Enabling a set status raises the interrupt, clearing it drops it
    if (apb_irq) fail("apb_irq high before IRQ_EN is written");
    reg_write(REG_IRQ_EN, 32'h2);
    expect_irq(1'b1, 4, "IRQ_EN.error with IRQ_STAT.error set");
    reg_write(REG_IRQ_STAT, 32'h5);
    wait_apb(4);
    if (!apb_irq) fail("apb_irq fell when other IRQ_STAT bits were cleared");
    reg_write(REG_IRQ_STAT, 32'h2);
    expect_irq(1'b0, 4, "IRQ_STAT.error cleared");
    reg_write(REG_IRQ_EN, 32'h5);
    wait_apb(6);
    if (apb_irq) fail("apb_irq high with only frame_done and hold enabled and nothing set");

    // An event raises the interrupt two to three apb_clk cycles later
    reg_write(REG_IRQ_EN, 32'h2);
    offer_manual(stray_beat());
    wait_manual_taken(1000);
    accepted_at = last_accept_cycle;
    if (apb_irq) fail("apb_irq rose before the error it reports");
    expect_irq(1'b1, 5, "marker error with IRQ_EN.error");
    reg_write(REG_IRQ_EN, 32'h0);
    expect_irq(1'b0, 4, "IRQ_EN cleared");
    reg_write(REG_IRQ_STAT, 32'h7);
    reg_write(REG_ERR, 32'h3F);
    reg_expect(REG_ERR, 32'h0, "ERR after clearing all");
    reg_expect(REG_IRQ_STAT, 32'h0, "IRQ_STAT after clearing all");
  endtask

  // An APB reset alone leaves apb_irq high while IRQ_STAT.error and IRQ_EN.error stay set
  bit irq_held = 1'b0;

  always @(apb_irq) begin
    if (irq_held && apb_irq !== 1'b1)
      fail("apb_irq fell during or after an APB reset alone, with IRQ_STAT.error and IRQ_EN.error set");
  end

  task automatic check_irq_through_apb_reset();
    reg_write(REG_IRQ_EN, 32'h2);
    offer_manual(stray_beat());
    wait_manual_taken(1000);
    expect_irq(1'b1, 5, "marker error with IRQ_EN.error, before the APB resets");
    irq_held = 1'b1;
    for (int periods = 4; periods <= 7; periods++) begin
      wait_apb(2);
      #(pick(rng_test, 0, 9999) * 0.001);
      away_from_edges();
      apb_reset_begin();
      #(real'(periods) * APB_PERIOD_NS);
      away_from_edges();
      apb_reset_end();
      wait_apb(8);
      reg_expect(REG_IRQ_STAT, 32'h2, $sformatf("IRQ_STAT after an APB reset of %0d apb_clk periods", periods));
      reg_expect(REG_IRQ_EN, 32'h2, $sformatf("IRQ_EN after an APB reset of %0d apb_clk periods", periods));
    end
    irq_held = 1'b0;
    reg_expect(REG_ERR, 32'h1, "ERR after the APB resets");
    reg_write(REG_IRQ_EN, 32'h0);
    expect_irq(1'b0, 4, "IRQ_EN cleared after the APB resets");
    reg_write(REG_IRQ_STAT, 32'h7);
    reg_write(REG_ERR, 32'h3F);
    $display("regs: apb_irq stayed high through APB resets of 4, 5, 6 and 7 apb_clk periods");
  endtask

  // A clearing write and a new marker error swept across each other: the outcome may step from cleared to set once
  task automatic check_set_wins_sweep();
    bit outcome [100];
    int steps;
    int crossing;
    logic [31:0] data;
    bit error;
    bit aborted;
    int waits;
    for (int k = 0; k < 100; k++) begin
      offer_manual(stray_beat());
      wait_manual_taken(1000);
      wait_apb(4);
      @(posedge apb_clk);
      fork
        apb_transfer(1'b1, REG_ERR, 32'h1, data, error, aborted, waits);
        begin
          #(real'(k) * period_ns + 0.05);
          offer_manual(stray_beat());
        end
      join
      if (error || aborted) fail("ERR clearing write failed");
      wait_manual_taken(1000);
      wait_apb(6);
      reg_read(REG_ERR, data);
      outcome[k] = data[0];
    end
    steps = 0;
    crossing = -1;
    for (int k = 1; k < 100; k++) begin
      if (outcome[k] != outcome[k - 1]) begin
        steps++;
        crossing = k;
      end
    end
    if (outcome[0] || !outcome[99] || steps != 1)
      fail($sformatf("ERR.marker against its clearing write: %0d changes over the sweep, first %0b, last %0b", steps,
                     outcome[0], outcome[99]));
    $display("regs: a marker error from %0d clk cycles after the clearing write's setup phase survives it", crossing);
    reg_write(REG_ERR, 32'h3F);
    reg_write(REG_IRQ_STAT, 32'h7);
  endtask

  // TM_DATA during a frame, then an aborted frame's empty record
  task automatic check_refused_and_empty_record();
    logic [31:0] status;
    logic [31:0] data;
    bit error;
    bit aborted;
    int waits;
    logic [63:0] head;
    int frame_number;
    reg_write(REG_TM_ADDR, 32'h200);
    reg_write(REG_TM_DATA, 32'h5A5A_A5A5);
    reg_write(REG_TM_ADDR, 32'h200);
    reg_write(REG_IRQ_EN, 32'h1);
    frame_number = frames_started;

    // Eight beats of a frame on port 1, then the source pauses
    for (int i = 0; i < 8; i++) offer_manual({3'b000, 2'd1, 1'b0, i == 0, i == 0, 64'h0});
    wait_manual_taken(1000);
    reg_read(REG_STATUS, status);
    if (status !== 32'h1) fail($sformatf("STATUS reads %08h inside a paused frame, expected 00000001", status));

    // Clearing CTRL.enable lets the frame in progress run on
    reg_write(REG_CTRL, 32'h0);
    wait_clk(40);
    if (!tone_ready) fail("tone_ready fell when CTRL.enable was cleared inside a frame");
    apb_transfer(1'b1, REG_TM_DATA, 32'h1234_5678, data, error, aborted, waits);
    if (!error) fail("a TM_DATA write during a frame ended without apb_slverr");
    apb_transfer(1'b0, REG_TM_DATA, '0, data, error, aborted, waits);
    if (!error) fail("a TM_DATA read during a frame ended without apb_slverr");
    reg_expect(REG_TM_ADDR, 32'h200, "TM_ADDR after refused accesses");
    reg_expect(REG_ERR, 32'h20, "ERR after refused accesses");
    reg_write(REG_ERR, 32'h20);

    // A symbol start at beat 8 aborts the frame, and the input then closes
    res_mode = 2;
    capture_count = 0;
    offer_manual({3'b000, 2'd1, 1'b0, 1'b0, 1'b1, 64'h0});
    wait_manual_taken(1000);
    wait_clk(20);
    if (tone_ready) fail("tone_ready is high after the frame ended with CTRL.enable at 0");
    reg_write(REG_CTRL, 32'h1);
    while (capture_count < RECORD_BEATS) begin
      @(posedge clk);
      if (cycle - last_progress_cycle > 20000) fail($sformatf("aborted frame's record stopped at %0d beats", capture_count));
    end
    expect_irq(1'b1, 6, "IRQ_STAT.frame_done after the record");
    wait_clk(200);
    if (capture_count != RECORD_BEATS) fail("extra beats after the aborted frame's record");
    res_mode = 0;
    for (int i = 0; i < RECORD_BEATS; i++) begin
      if (capture_mem[i][64] != (i == RECORD_BEATS - 1)) fail($sformatf("empty record: res_last wrong at beat %0d", i));
    end
    head = capture_mem[0][63:0];
    if (head[63:60] != 4'd1 || head[59:58] != 2'd1 || head[57:56] != 2'd0 || head[55:48] != 8'h03 || head[47:32] != 16'd0
        || head[31:16] != 16'(frame_number) || head[15:0] != 16'd0)
      fail($sformatf("aborted frame's record header %016h, expected type 1, port 1, status 03, no symbols, frame %0d", head,
                     frame_number));
    if (capture_mem[1][63:0] != 0 || capture_mem[2][63:0] != 0 || capture_mem[5][63:16] != 0 || capture_mem[6][63:0] != 0)
      fail("aborted frame's record: sums or counts of symbols are not 0");
    for (int i = 7; i < RECORD_BEATS; i++) begin
      if (capture_mem[i][63:0] != 0) fail($sformatf("aborted frame's record: beat %0d is %016h, not 0", i, capture_mem[i][63:0]));
    end
    reg_expect(REG_STATUS, 32'h0, "STATUS after the aborted frame");
    reg_expect(REG_FRAME_COUNT, 32'(frame_number + 1), "FRAME_COUNT after the aborted frame");
    reg_expect(REG_ERR, 32'h1, "ERR after the aborted frame");
    reg_expect(REG_IRQ_STAT, 32'h3, "IRQ_STAT after the aborted frame");
    reg_write(REG_IRQ_EN, 32'h0);
    reg_write(REG_IRQ_STAT, 32'h7);
    reg_write(REG_ERR, 32'h3F);
    reg_write(REG_TM_ADDR, 32'h200);
    reg_expect(REG_TM_DATA, 32'h5A5A_A5A5, "tone map after refused writes");
  endtask

  // Restore every writable register to its reset value
  task automatic registers_to_reset();
    reg_write(REG_TRACE, 32'h0);
    reg_write(REG_IRQ_EN, 32'h0);
    reg_write(REG_TM_ADDR, 32'h0);
    for (int p = 0; p < 4; p++) reg_write(REG_PORT_CFG + 12'(4 * p), PORT_CFG_RESET);
  endtask

  // Hold after one frame of a first case, a second case's map loaded in the hold window
  task automatic check_hold(input string first_case, input string second_case);
    int last_beat;
    int records_before;
    int frame_base;
    logic [31:0] status;
    logic [31:0] ctrl_value;
    load_case(first_case);
    apply_config(1'b0, 32'h8);
    if (!ctrl_shadow[3]) reg_write(REG_CTRL, ctrl_shadow | 32'h8);
    reg_write(REG_IRQ_EN, 32'h4);
    last_beat = frame_last_beat(0);
    frame_base = frames_started;
    play_reset();
    frame_offset = frame_base;
    expect_results(0, frame_record_last[0] + 1);
    play(0, last_beat + 1);
    wait_played(longint'(last_beat) * 2 + 20000);
    if (!hold_expected) fail("the bench did not see the frame end");
    expect_irq(1'b1, 8, "IRQ_STAT.hold on entry to the hold state");
    wait_results(100000);
    wait_clk(300);
    reg_read(REG_STATUS, status);
    if (status !== 32'h2) fail($sformatf("STATUS reads %08h in the hold state after the frame, expected 00000002", status));
    reg_read(REG_IRQ_STAT, status);
    if (status[2] !== 1'b1 || status[0] !== 1'b1)
      fail($sformatf("IRQ_STAT reads %08h in the hold state after the frame record, expected hold and frame_done", status));
    records_before = frames_started;
    reg_write(REG_IRQ_STAT, 32'h4);
    expect_irq(1'b0, 4, "IRQ_STAT.hold cleared");
    reg_write(REG_IRQ_EN, 32'h0);
    reg_write(REG_IRQ_STAT, 32'h7);

    // The next link's map and registers, loaded in the hold window
    load_case(second_case);
    registers_to_reset();
    apply_config(1'b0, 32'h0);
    ctrl_value = ctrl_shadow;
    reg_read(REG_STATUS, status);
    if (status !== 32'h2) fail($sformatf("STATUS reads %08h after loading a map in the hold state", status));
    wait_clk(50);

    // Release, then the second case runs on its own map
    reg_write(REG_CTRL, ctrl_value | 32'h100);
    wait_clk(4);
    if (!tone_ready) fail("tone_ready is low after CTRL.release");
    reg_expect(REG_STATUS, 32'h0, "STATUS after release");
    play_reset();
    frame_offset = records_before;
    expect_results(0, exp_count);
    poll_start();
    play(0, beat_count);
    wait_played(longint'(beat_count) * 2 + 100000);
    wait_results(longint'(exp_count) * 2 + 100000);
    poll_stop();
    frame_offset = 0;
    reg_expect(REG_FRAME_COUNT, 32'(records_before + exp_frames), "FRAME_COUNT after both cases");
  endtask

  // Burst of aborted frames
  localparam int BURST_PAIRS = 9;
  localparam logic [31:0] BURST_REFUSED_CFG = 32'h0000_0351;

  function automatic int map_occupied();
    int count;
    count = 0;
    for (int k = 0; k < TONES; k++) begin
      if (map_shadow[k][10:8] inside {3'd1, 3'd2, 3'd3}) count++;
    end
    return count;
  endfunction

  // Record of a frame that ended before its first symbol was complete
  task automatic expect_empty_record(input int frame, input logic [1:0] port, input logic [7:0] status,
                                     input int occupied);
    for (int i = 0; i < RECORD_BEATS; i++) exp_mem[exp_count + i] = '0;
    exp_mem[exp_count][63:0] = {4'd1, port, 2'b00, status, 16'd0, 16'(frame), 16'd0};
    exp_mem[exp_count + 4][31:0] = 32'hFFFF_FFFF;
    exp_mem[exp_count + 5][15:0] = 16'(occupied);
    exp_mem[exp_count + RECORD_BEATS - 1][64] = 1'b1;
    exp_count = exp_count + RECORD_BEATS;
  endtask

  // Each pair is a frame on port 0 that the next beat aborts, and that beat's frame on port 1, which N_E = 3 refuses,
  // so every beat ends a frame. Records leave only every 2,311 cycles, so the frame ends queue for the lanes and
  // tone_ready falls, which the tone-ready rules here do not model. The burst follows a core reset, so its frames are
  // numbered from 0, and 18 frames are more than can wait at once and carry their numbers into bit 4.
  task automatic check_abort_burst();
    int occupied;
    restart_core();
    for (int j = 0; j < TONES / 2; j++) begin
      if (!map_known[j]) fail("burst of aborted frames: the bench has not loaded the whole tone map");
    end
    occupied = map_occupied();
    reg_write(REG_PORT_CFG + 12'h4, BURST_REFUSED_CFG);
    case_name = "burst of aborted frames";
    play_reset();
    frame_offset = 0;
    exp_count = 0;
    for (int pair = 0; pair < BURST_PAIRS; pair++) begin
      expect_empty_record(2 * pair, 2'd0, 8'h03, occupied);
      expect_empty_record(2 * pair + 1, 2'd1, 8'h05, occupied);
    end
    index_results();
    strict_ready = 1'b0;
    expect_results(0, exp_count);
    for (int pair = 0; pair < BURST_PAIRS; pair++) begin
      offer_manual({3'b000, 2'd0, 1'b0, 1'b1, 1'b1, 64'h0});
      offer_manual({3'b000, 2'd1, 1'b0, 1'b1, 1'b1, 64'h0});
    end
    wait_manual_taken(2 * BURST_PAIRS * RECORD_BEATS + 20000);
    wait_results(longint'(exp_count) * 2 + 20000);
    check_end_state(exp_frames, 1'b0);
    strict_ready = 1'b1;
    $display("regs: %0d frames aborted in a burst before a symbol was complete, %0d result beats matched", exp_frames,
             exp_next);
  endtask

  task automatic test_regs();
    power_up();
    strict_ready = 1'b1;
    check_registers();
    check_tone_map_access();
    check_irq_and_w1c();
    check_irq_through_apb_reset();
    check_set_wins_sweep();
    check_refused_and_empty_record();
    check_hold("unused", "latency");
    check_abort_burst();
  endtask

  // ------------------------------------------------------------------
  // Saturation
  // ------------------------------------------------------------------

  task automatic test_saturate();
    logic [31:0] err;
    longint ru_sum;
    power_up();
    strict_ready = 1'b1;
    generated = 1'b1;
    reg_write(REG_TM_ADDR, 32'h0);
    for (int j = 0; j < TONES / 2; j++) reg_write(REG_TM_DATA, {sat_map_entry(2 * j + 1), sat_map_entry(2 * j)});
    reg_write(REG_PORT_CFG, SAT_PORT_CFG);
    reg_write(REG_CTRL, 32'h1);
    play_reset();
    res_mode = 2;
    capture_count = 0;
    play(0, SAT_BEATS);
    while (sat_check_cycle < 0) begin
      @(posedge clk);
      if (cycle - last_progress_cycle > 20000) fail("saturation frame stalled");
    end
    reg_read(REG_ERR, err);
    if (err != 0) fail($sformatf("ERR reads %08h before the last data symbol, when no sum can have saturated", err));
    wait_played(SAT_BEATS / 8);
    while (capture_count < RECORD_BEATS) begin
      @(posedge clk);
      if (cycle - last_progress_cycle > 20000) fail($sformatf("saturation frame record stopped at %0d beats", capture_count));
    end
    wait_clk(200);
    if (capture_count != RECORD_BEATS) fail($sformatf("%0d result beats for the saturation frame", capture_count));
    res_mode = 0;

    // Record header and totals
    sat_expect(0, {4'd1, 2'd0, 2'd0, 8'h08, 16'(SAT_DATA_SYMBOLS), 16'd0, 16'd0}, "header");
    sat_expect(1, 64'h0, "unused-tone power");
    sat_expect(2, {32'(SAT_UNUSED * SAT_DATA_SYMBOLS), 32'((SAT_RU0_DATA + SAT_RU1_DATA) * SAT_DATA_SYMBOLS)}, "tone counts");
    sat_expect(3, 64'(SAT_OCCUPIED) << 26, "flatness sum");
    sat_expect(4, {32'h0400_0000, 32'h0400_0000}, "largest and smallest P_H");
    sat_expect(5, {16'd0, 16'd1536, 16'd0, 16'(SAT_OCCUPIED)}, "legacy and occupied counts");
    sat_expect(6, 64'd1536 * 64'd65536, "legacy error power");

    // Per-RU sums do not saturate, per-tone sums of RU 0 do
    for (int ru = 0; ru < 256; ru++) begin
      ru_sum = 0;
      if (ru == 0) ru_sum = longint'(SAT_RU0_DATA) << 32;
      if (ru == 1) ru_sum = longint'(SAT_RU1_DATA) << 26;
      sat_expect(7 + ru, 64'(ru_sum), $sformatf("RU %0d sum", ru));
    end
    for (int j = 0; j < TONES / 2; j++) sat_expect(263 + j, {sat_tone_sum(2 * j + 1), sat_tone_sum(2 * j)}, $sformatf("tones %0d and %0d", 2 * j, 2 * j + 1));
    reg_expect(REG_ERR, 32'h4, "ERR after the saturation frame");
    reg_expect(REG_IRQ_STAT, 32'h3, "IRQ_STAT after the saturation frame");
    reg_expect(REG_FRAME_COUNT, 32'h1, "FRAME_COUNT after the saturation frame");
    $display("saturate: %0d data symbols, per-tone sums of RU 0 saturated, ERR.saturation set", SAT_DATA_SYMBOLS);
  endtask

  function automatic logic [31:0] sat_tone_sum(input int k);
    logic [15:0] entry;
    entry = sat_map_entry(k);
    if (entry[10:8] != 3'd1) return 32'h0;
    if (entry[7:0] == 8'd0) return 32'hFFFF_FFFF;
    return 32'h0400_0000;
  endfunction

  task automatic sat_expect(input int beat, input logic [63:0] want, input string what);
    if (capture_mem[beat][63:0] !== want || capture_mem[beat][64] != (beat == RECORD_BEATS - 1))
      fail($sformatf("saturation record beat %0d (%s): expected %016h, got %016h last=%0b", beat, what, want,
                     capture_mem[beat][63:0], capture_mem[beat][64]));
  endtask

  // ------------------------------------------------------------------
  // Reset test
  // ------------------------------------------------------------------

  // Background reads of ID: they pass, fail at once while the core is in reset, or are cut by an APB reset
  bit idle_reads_on = 1'b0;
  bit idle_reads_busy = 1'b0;
  int idle_reads_done = 0;
  int idle_reads_refused = 0;

  task automatic idle_reader();
    logic [31:0] data;
    bit error;
    bit aborted;
    int waits;
    longint start_apb;
    bit core_down;
    bit released;
    idle_reads_busy = 1'b1;
    released = 1'b0;
    while (idle_reads_on) begin
      start_apb = apb_cycle + 1;
      core_down = !rst_n;
      apb_transfer(1'b0, REG_ID, '0, data, error, aborted, waits, released);
      released = 1'b0;
      if (aborted) begin
        wait (apb_rst_n);
        released = 1'b1;
        continue;
      end
      idle_reads_done++;
      if (error) begin
        idle_reads_refused++;
        if (data !== 32'h0) fail("a failed read returned data");
        if (!core_down && rst_n && apb_cycle > core_rise_apb_cycle + 6)
          fail("a read ended with apb_slverr while the core was not in reset");
      end
      else begin
        if (data !== ID_VALUE) fail($sformatf("ID reads %08h during the reset test", data));
        if (!rst_n && start_apb >= core_fall_apb_cycle + 5)
          fail("an access ended normally while the core was in reset");
      end
      if (!rst_n && start_apb >= core_fall_apb_cycle + 5 && waits != 1)
        fail("an access during the core reset did not end at once");
      wait_apb(pick(rng_poll, 0, 3));
    end
    idle_reads_busy = 1'b0;
  endtask

  task automatic idle_reads_start();
    idle_reads_on = 1'b1;
    fork
      idle_reader();
    join_none
  endtask

  task automatic idle_reads_stop();
    idle_reads_on = 1'b0;
    while (idle_reads_busy) @(posedge apb_clk);
  endtask

  // The first access after an APB reset waits and is carried out once
  task automatic access_after_apb_release(output logic [31:0] tm_addr);
    bit error;
    bit aborted;
    int waits;
    apb_transfer(1'b0, REG_TM_ADDR, '0, tm_addr, error, aborted, waits, 1'b1);
    if (aborted) fail("the access after the APB reset was cut");
    if (error) fail("the access in the first cycle after the APB reset ended with apb_slverr");
  endtask

  // Keep reading until an access passes, for at most a few cycles of the APB clock after the core release
  task automatic read_when_up(input logic [11:0] addr, output logic [31:0] data);
    bit error;
    bit aborted;
    int waits;
    bit first;
    first = 1'b1;
    forever begin
      apb_transfer(1'b0, addr, '0, data, error, aborted, waits, first);
      first = 1'b0;
      if (aborted) fail("read cut by an APB reset");
      if (!error) break;
      if (data !== 32'h0) fail("a failed read returned data");
      if (apb_cycle > core_rise_apb_cycle + 10 && apb_cycle > apb_rise_cycle + 10)
        fail("accesses still fail 10 apb_clk cycles after both resets ended");
    end
    note_access(1'b0, addr, '0);
  endtask

  task automatic tm_read_pair(input int tone, output logic [31:0] pair);
    reg_write(REG_TM_ADDR, 32'(tone));
    reg_read(REG_TM_DATA, pair);
  endtask

  // One point of a sweep: a TM_DATA write with a reset edge at a given time after its setup edge
  task automatic sweep_point(input int kind, input real offset_ns, input int tone);
    logic [31:0] old_pair;
    logic [31:0] new_pair;
    logic [31:0] other_pair;
    logic [31:0] got;
    logic [31:0] tm_addr;
    logic [31:0] data;
    bit error;
    bit aborted;
    bit written;
    int waits;
    int other;
    old_pair = {map_shadow[tone + 1], map_shadow[tone]};
    new_pair = ~old_pair;
    other = tone ^ 2;
    other_pair = {map_shadow[other + 1], map_shadow[other]};
    reg_write(REG_TM_ADDR, 32'(tone));
    @(posedge apb_clk);
    fork
      apb_transfer(1'b1, REG_TM_DATA, new_pair, data, error, aborted, waits);
      begin
        #(APB_PERIOD_NS + offset_ns);
        reset_pulse(kind);
      end
    join
    if ((kind & 2) == 0 && aborted) fail("a TM_DATA write was cut without an APB reset");

    // The first access after the release
    if (kind == 2) begin
      access_after_apb_release(tm_addr);
      if (!aborted && !error && tm_addr != 32'((tone + 2) % TONES))
        fail($sformatf("APB reset at %.3f ns: the write completed but TM_ADDR reads %03h", offset_ns, tm_addr));
      if (tm_addr != 32'(tone) && tm_addr != 32'((tone + 2) % TONES))
        fail($sformatf("APB reset at %.3f ns into a TM_DATA write: TM_ADDR reads %03h, not %03h or %03h (repeated access)",
                       offset_ns, tm_addr, tone, (tone + 2) % TONES));
    end
    else begin
      read_when_up(REG_TM_ADDR, tm_addr);
      if (tm_addr != 32'h0) fail($sformatf("TM_ADDR reads %03h after a core reset", tm_addr));
      wait_sweep_done();
    end

    // The pair holds the old or the new value, whole, and the word's other pair is untouched
    tm_read_pair(tone, got);
    if (got != old_pair && got != new_pair)
      fail($sformatf("reset kind %0d at %.3f ns: tone-map pair %0d reads %08h, neither old %08h nor new %08h", kind,
                     offset_ns, tone, got, old_pair, new_pair));
    if (!aborted && !error && got != new_pair)
      fail($sformatf("reset kind %0d at %.3f ns: the write was acknowledged but the map holds %08h", kind, offset_ns, got));
    if (kind == 2 && (tm_addr == 32'((tone + 2) % TONES)) != (got == new_pair))
      fail($sformatf("APB reset at %.3f ns: TM_ADDR and the map disagree (half an access)", offset_ns));
    if (error && kind == 1 && got == new_pair) sweep_slverr_done++;
    written = (got == new_pair);
    tm_read_pair(other, got);
    if (got != other_pair)
      fail($sformatf("reset kind %0d at %.3f ns: neighbouring pair %0d changed to %08h", kind, offset_ns, other, got));
    if (written) begin
      reg_write(REG_TM_ADDR, 32'(tone));
      reg_write(REG_TM_DATA, old_pair);
    end
  endtask

  task automatic sweep_resets(input int kind);
    real span;
    real start;
    logic [31:0] data;
    int points;
    int tone;
    tone = 2 * pick(rng_test, 0, 2047);
    reg_write(REG_TM_ADDR, 32'(tone));
    @(posedge apb_clk);
    start = $realtime;
    reg_write(REG_TM_DATA, {map_shadow[tone + 1], map_shadow[tone]});
    span = $realtime - start;
    points = $rtoi((span + APB_PERIOD_NS) / period_ns) + 1;
    for (int point = 0; point < points; point++) begin
      tone = 2 * pick(rng_test, 0, 2047);
      sweep_point(kind, real'(point) * period_ns, tone);
    end
    $display("resets: kind %0d swept over %0d points of a %.1f ns transfer", kind, points, span);
  endtask

  // Registers that a core reset must clear, after a stray beat accepted at the end of the sweep
  task automatic check_after_core_reset(input string when);
    logic [31:0] pair;
    reg_expect(REG_ERR, 32'h1, {"ERR ", when});
    reg_expect(REG_IRQ_STAT, 32'h2, {"IRQ_STAT ", when});
    reg_write(REG_ERR, 32'h1);
    reg_write(REG_IRQ_STAT, 32'h2);
    check_reset_values(when);
    for (int i = 0; i < 16; i++) begin
      int tone;
      tone = 2 * pick(rng_test, 0, 2047);
      tm_read_pair(tone, pair);
      if (pair != {map_shadow[tone + 1], map_shadow[tone]})
        fail($sformatf("tone map pair %0d reads %08h after a core reset, expected %08h", tone, pair,
                       {map_shadow[tone + 1], map_shadow[tone]}));
    end
    reg_write(REG_TM_ADDR, 32'h0);
  endtask

  // A reset in the middle of frame 0, with reads going on; the stray beat waits through the reset and sweep
  task automatic reset_mid_frame(input int kind, input int last_beat);
    int at_beat;
    longint ready_at;
    at_beat = pick(rng_test, 100, last_beat - 100);
    play_reset();
    expect_results(0, frame_record_last[0] + 1);
    idle_reads_start();
    play(0, last_beat + 1);
    while (play_accepted < at_beat) @(posedge clk);
    #(pick(rng_test, 0, 900) * 0.001);
    play_on = 1'b0;
    drop_offer = 1'b1;
    reset_pulse(kind);
    offer_manual(stray_beat());
    while (!(tone_valid && tone_ready)) @(posedge clk);
    ready_at = cycle;
    if (ready_at < core_rise_cycle + SYNC_EDGES + CLEAR_CYCLES || ready_at > core_rise_cycle + CLEAR_CYCLES + CLEAR_SLACK)
      fail($sformatf("after the reset a waiting beat was accepted %0d cycles after the release, outside %0d to %0d",
                     ready_at - core_rise_cycle, SYNC_EDGES + CLEAR_CYCLES, CLEAR_CYCLES + CLEAR_SLACK));
    wait_manual_taken(100);
    wait_clk(20);
    idle_reads_stop();
    if (tone_valid) fail("the tone source still offers after the reset");
    res_mode = 0;
    check_after_core_reset($sformatf("after reset kind %0d at beat %0d", kind, at_beat));
  endtask

  // A longer core reset: every access while the APB side sees it fails at once and changes nothing
  task automatic accesses_in_core_reset();
    logic [31:0] pair;
    logic [31:0] old_pair;
    old_pair = {map_shadow[1], map_shadow[0]};
    reg_write(REG_TRACE, 32'h0123_0456);
    core_reset_begin();
    wait_apb(5);
    reg_refused_at_once(1'b0, REG_ID, "read during the core reset");
    reg_refused_at_once(1'b0, REG_CTRL, "read during the core reset");
    reg_refused_at_once(1'b0, REG_TM_DATA, "read during the core reset");
    reg_refused_at_once(1'b1, REG_TRACE, "write during the core reset");
    reg_refused_at_once(1'b1, REG_TM_ADDR, "write during the core reset");
    reg_refused_at_once(1'b1, REG_TM_DATA, "write during the core reset");
    reg_refused_at_once(1'b1, REG_CTRL, "write during the core reset");
    reg_refused_at_once(1'b0, 12'h0FC, "read of an unlisted address during the core reset");
    #(core_reset_ns);
    core_reset_end();
    read_when_up(REG_TRACE, pair);
    if (pair != 32'h0) fail($sformatf("TRACE reads %08h after a core reset", pair));
    wait_sweep_done();
    reg_expect(REG_CTRL, 32'h1, "CTRL after refused writes in the core reset");
    reg_expect(REG_TM_ADDR, 32'h0, "TM_ADDR after refused writes in the core reset");
    reg_expect(REG_TM_DATA, old_pair, "tone map pair 0 after a refused write in the core reset");
    reg_write(REG_TM_ADDR, 32'h0);
  endtask

  // A core reset at the minimum length with the units in a given state, then case resets_frame, whose records must
  // match exactly and whose frame number must start again from 0
  task automatic reset_and_replay(input string state, input int kind);
    idle_reads_start();
    reset_pulse(kind);
    hold_record_after = -1;
    res_mode = 0;
    frame_offset = 0;
    results_quiet = 1'b1;
    wait_sweep_done();
    idle_reads_stop();
    check_reset_values({"after a core reset ", state});
    results_quiet = 1'b0;
    play_case("resets_frame", 1'b0, 1'b1, state);
  endtask

  // The loaded case's records, numbered after the frames since the last core reset
  task automatic play_before_reset(input string state, input int stop);
    case_name = {case_name, " before a reset ", state};
    play_reset();
    frame_offset = frames_started;
    expect_results(0, exp_count);
    play(0, stop);
  endtask

  // Plays beats [0, stop) of the loaded case and applies the reset some cycles after the last is accepted
  task automatic reset_after_beat(input string state, input int stop, input int delay, input int kind);
    play_before_reset(state, stop);
    while (play_accepted < stop) @(posedge clk);
    wait_clk(delay);
    reset_and_replay(state, kind);
  endtask

  // Clock gates are closed while their units are idle, and every register behind them has a synchronous reset
  // only. These resets catch each unit busy, or idle with state that the previous frame left.
  task automatic reset_units();
    load_case("resets_frame");
    apply_config(1'b1, 32'h0);
    reset_after_beat("in the second EHT-LTF symbol", 4 * SYMBOL_BEATS + 1000, 1, 3);
    reset_after_beat("after the last beat, lanes and tracker busy", beat_count, 30, 1);

    // The DMA stops after the first 100 beats of the frame record
    hold_record_after = 100;
    play_before_reset("with the DMA holding a frame record", beat_count);
    while (!(rec_in_progress && res_valid && !res_ready)) @(posedge clk);
    wait_clk(200);
    reset_and_replay("with the DMA holding a frame record", 1);

    // A frame aborted in its data symbol, its record sent, then the units idle
    load_case("resets_abort");
    play_before_reset("idle after a frame aborted in its data symbol", beat_count);
    wait_played(longint'(beat_count) * 2 + 20000);
    wait_results(100000);
    wait_clk(300);
    reset_and_replay("idle after a frame aborted in its data symbol", 1);
  endtask

  task automatic test_resets();
    int last_beat;
    int at_beat;
    longint start;
    power_up();
    strict_ready = 1'b1;
    check_reset_values("after power-up");
    load_case("latency");
    apply_config(1'b0, 32'h0);
    last_beat = frame_last_beat(0);

    // Each reset swept over a TM_DATA write
    sweep_resets(2);
    sweep_resets(1);
    sweep_resets(3);
    $display("resets: %0d core-reset points ended with apb_slverr after the core had written the map", sweep_slverr_done);
    accesses_in_core_reset();

    // APB reset in the middle of frame 0: traffic goes on and registers keep their values
    apply_config(1'b1, 32'h0);
    play_reset();
    expect_results(0, frame_record_last[0] + 1);
    idle_reads_start();
    play(0, last_beat + 1);
    at_beat = pick(rng_test, 100, last_beat - 100);
    while (play_accepted < at_beat) @(posedge clk);
    #(pick(rng_test, 0, 9000) * 0.001);
    reset_pulse(2);
    wait_played(longint'(last_beat) * 2 + 20000);
    wait_results(100000);
    idle_reads_stop();
    reg_expect(REG_CTRL, ctrl_shadow, "CTRL after an APB reset");
    reg_expect(REG_TRACE, trace_shadow, "TRACE after an APB reset");
    for (int p = 0; p < 4; p++) reg_expect(REG_PORT_CFG + 12'(4 * p), port_cfg[p], "PORT_CFG after an APB reset");
    reg_expect(REG_FRAME_COUNT, 32'h1, "FRAME_COUNT after an APB reset");
    $display("resets: APB reset at beat %0d of frame 0, %0d result beats matched", at_beat, exp_next);

    // Core reset, then both, each in the middle of frame 0
    reset_mid_frame(1, last_beat);
    apply_config(1'b1, 32'h0);
    reset_mid_frame(3, last_beat);
    apply_config(1'b1, 32'h0);

    // Frame 0 again after everything
    play_reset();
    expect_results(0, frame_record_last[0] + 1);
    play(0, last_beat + 1);
    wait_played(longint'(last_beat) * 2 + 20000);
    wait_results(100000);
    reg_expect(REG_FRAME_COUNT, 32'h1, "FRAME_COUNT after the resets");
    reset_units();
    $display("resets: %0d background reads, %0d refused", idle_reads_done, idle_reads_refused);
  endtask

  // ------------------------------------------------------------------
  // Main sequence and watchdog
  // ------------------------------------------------------------------

  initial begin
    real limit_ms;
    #(0.002);
    rng_test = rng_test ^ (32'(seed) * 32'h9E37_79B9);
    rng_gap = rng_gap ^ (32'(seed) * 32'h85EB_CA6B);
    rng_ready = rng_ready ^ (32'(seed) * 32'hC2B2_AE35);
    rng_stretch = rng_stretch ^ (32'(seed) * 32'h27D4_EB2F);
    rng_poll = rng_poll ^ (32'(seed) * 32'h1656_67B1);
    if (rng_test == 0) rng_test = 1;
    if (rng_gap == 0) rng_gap = 1;
    if (rng_ready == 0) rng_ready = 1;
    core_reset_ns = real'(CORE_RESET_CYCLES) * period_ns;
    if (core_reset_ns < 4.0 * APB_PERIOD_NS) core_reset_ns = 4.0 * APB_PERIOD_NS;
    $display("test %s, seed %0d, clk %.3f ns, apb_clk 10 ns from %.3f ns", test_name, seed, period_ns, apb_phase_ns + 0.001);
    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "backpressure": test_backpressure();
      "resets": test_resets();
      "regs": test_regs();
      "saturate": test_saturate();
      "ltf": test_ltf();
      "legacy": test_legacy();
      "unused": test_unused();
      "markers", "ofdma", "ltf2x": run_case(test_name, 1'b0);
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    if (!failed) begin
      $display("BENCH PASS");
      $finish;
    end
  end

  // Watchdog: nothing moves for 200,000 cycles, or the simulated time runs out
  always @(posedge clk) begin
    if (powered && cycle - last_progress_cycle > 200000) fail("watchdog: no beat and no APB access for 200,000 cycles");
  end

  initial begin
    #(5.0e6);
    fail("watchdog: 5 ms of simulated time");
  end

endmodule
