// Top of the EVM analyzer slice: reset synchronizers, the APB bridge and registers, the core units with their
// clock gates, and the 19 memories with the even/odd slot sharing of each group.
module evm_slice
  import evm_pkg::*;
#(
  parameter int LANES = 1
) (
  input  logic        clk,
  input  logic        rst_n,

  // Tone input
  input  logic        tone_valid,
  output logic        tone_ready,
  input  logic [63:0] tone_data,
  input  logic        tone_sym_start,
  input  logic        tone_frame_start,
  input  logic        tone_frame_end,
  input  logic [1:0]  tone_port,

  // Results
  output logic        res_valid,
  input  logic        res_ready,
  output logic [63:0] res_data,
  output logic        res_last,

  // APB
  input  logic        apb_clk,
  input  logic        apb_rst_n,
  input  logic [11:0] apb_addr,
  input  logic        apb_sel,
  input  logic        apb_enable,
  input  logic        apb_write,
  input  logic [31:0] apb_wdata,
  output logic [31:0] apb_rdata,
  output logic        apb_ready,
  output logic        apb_slverr,
  output logic        apb_irq,

  // Scan
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // Result events in flight: two lanes can trace a pair per cycle, twice the output rate, so they need a deeper
  // queue than one lane. One lane keeps about four bundles on their way from the back end at full trace rate, and
  // the previous symbol's record holds the next symbol's first trace bundles for about four cycles. With six
  // entries the lane stalled there, and a single lane never wins the cycles back within the data field.
  localparam int BUNDLES = (LANES == 2) ? BUNDLE_DEPTH : 8;

  // Resets and crossings
  logic             rst;
  logic             apb_rst;
  logic             core_rst_seen;
  logic             apb_rst_seen;
  logic             irq;

  logic             req_toggle;
  logic [11:2]      req_addr;
  logic             req_write;
  logic [31:0]      req_wdata;
  logic             ack_toggle;
  logic [31:0]      rsp_rdata;
  logic             rsp_error;

  // Registers
  logic             cfg_enable;
  logic             cfg_sym_rec_en;
  logic             cfg_trace_en;
  logic             cfg_hold_en;
  logic             release_pulse;
  logic [3:0][31:0] port_cfg;
  logic [11:0]      trace_first;
  logic [11:0]      trace_last;
  logic             tm_req;
  logic             tm_write;
  logic [11:0]      tm_index;
  logic [31:0]      tm_wdata;
  logic             tm_done;
  logic             tm_refused;
  logic [31:0]      tm_rdata;
  logic             st_frame_active;
  logic             st_hold;
  logic             st_clearing;
  logic             st_readout;
  logic             ev_err_marker;
  logic             ev_err_config;
  logic             ev_err_saturation;
  logic             ev_err_zero;
  logic             ev_err_ru_overflow;
  logic             ev_frame_done;
  logic             ev_hold;

  // Clock gates
  logic             gclk_est;
  logic             gclk_lane;
  logic             gclk_acc;
  logic             gclk_res;
  logic             en_est;
  logic             en_lane;
  logic             en_acc;
  logic             en_res;

  // Input side
  logic             slot_odd;
  logic             in_frame;
  logic             dropping;
  logic             data_symbol;
  logic             cb_symbol;
  logic             cb_after_end;
  logic             interlock_symbol;
  logic             interlock_after_end;
  logic             estimate_symbol;
  logic             estimate_after_end;
  logic             first_data_symbol;
  logic             first_data_after_end;
  logic [3:0]       config_ok;
  logic             block_next;
  logic             tm_block;
  logic             readout_pending;
  logic             ev_start;
  logic             ev_start_aborted;
  logic             ev_config_error;
  logic             ev_abort;
  logic             ev_symbol_end;
  logic             ev_frame_end;
  logic             ev_beat;
  logic             in_frame_next;
  logic [1:0]       port;
  logic             word0_written;
  logic [3:0]       input_seq;
  logic [2:0]       input_first_word;
  logic [2:0]       cb_skipped;

  logic             s1_valid;
  logic [63:0]      s1_data;
  logic [10:0]      s1_beat;
  logic             s1_symbol_end;
  logic             s1_frame_start;
  logic             s1_abort;
  logic [1:0]       s1_field;
  logic             s1_first;
  logic             s1_last_ltf;
  logic [3:0]       s1_count;
  logic             s1_ltf2x;
  logic             s1_p_neg;
  logic             s1_pol_neg;
  logic             s1_parity;
  logic [3:0]       s1_seq;
  logic             s1_cb;
  logic             s1_sliced;
  logic             s1_estimate;
  logic             s1_interlock;
  logic             s1_abort_token;
  logic [3:0]       s1_abort_seq;

  handoff_t         handoff;
  logic             handoff_valid;
  logic             handoff_pop;
  logic             frame_retired;
  logic             readout_done;
  logic             sweep_active;
  logic [7:0]       sweep_addr;
  logic [15:0]      occupied_count;

  logic             tm_fetch;
  logic [9:0]       tm_fetch_word;
  logic [63:0]      in_tm_word;
  logic [127:0]     in_ce_word;

  logic             est_write;
  logic [9:0]       est_write_word;
  logic [127:0]     est_write_data;
  logic             est_write_done;
  logic             est_queue_full;
  logic [63:0]      flat_sum;
  logic [31:0]      flat_max;
  logic [31:0]      flat_min;
  logic             flat_pending;
  logic             est_busy;

  // Lane side
  logic             cb_read;
  logic             ce_reads_clear;
  logic             ce_reads_one;
  logic [10:0]      ce_read_word;
  logic [10:0]      ce_words_read;
  logic [1:0]       fe_valid;
  logic [1:0]       fe_ready;
  logic [1:0][31:0] fe_y;
  logic [1:0][31:0] fe_h;
  logic [1:0][3:0]  fe_mod;
  logic [1:0][1:0]  fe_kind;
  logic [1:0][23:0] fe_tag;
  logic [1:0]       hd_valid;
  logic [1:0][23:0] hd_tag;
  logic             be_go;
  logic [1:0][31:0] be_phasor;
  logic             pair_popped;
  logic [1:0]       out_valid;
  logic [1:0][23:0] out_tag;
  logic [1:0][1:0]  out_kind;
  logic [1:0]       out_zero;
  logic [1:0][11:0] out_e_i;
  logic [1:0][11:0] out_e_q;
  logic [1:0][7:0]  out_d_i;
  logic [1:0][7:0]  out_d_q;
  logic [1:0][23:0] out_e_pow;
  logic [1:0][31:0] out_y_pow;

  logic [1:0]       run_push;
  logic [1:0][12:0] run_key;
  logic [4:0]       run_count;
  logic             calc_valid;
  logic [12:0]      calc_key;
  logic [31:0]      calc_phasor;
  logic [RU_QUEUE_DEPTH-1:0]       pending_valid;
  logic [RU_QUEUE_DEPTH-1:0][12:0] pending_key;
  logic [RU_QUEUE_DEPTH-1:0][31:0] pending_phasor;
  logic [3:0]       closed_seq;
  logic [11:0]      probe_key;
  logic             probe_busy;
  logic [15:0]      overflow_seq;
  logic [1:0][31:0] phasor;
  logic [2:0]       phasor_count;
  logic [1:0]       phasor_take;
  logic [$bits(handoff_t):0] item;
  logic             item_valid;
  logic             item_pop;
  logic             frame_end_pending;
  logic             track_busy;
  logic             feed_busy;
  logic             fetch_busy;
  logic             issue_busy;

  // Results
  logic             pair_done;
  logic             ru_sum_done;
  logic             bundle_push;
  logic [103:0]     bundle_data;
  logic [$clog2(BUNDLE_DEPTH+1)-1:0] bundle_count;
  logic             bundle_free;
  logic             symrec_push;
  logic [107:0]     symrec_data;
  logic [$clog2(SYMREC_DEPTH+1)-1:0] symrec_count;
  logic             readout_valid;
  logic [63:0]      readout_data;
  logic             readout_last;
  logic             readout_take;
  logic             acc_busy;
  logic             res_busy;

  // Memory ports by group
  logic [4:0]       in_cb_ce;
  logic             in_cb_we;
  logic [7:0]       in_cb_addr;
  logic [127:0]     in_cb_wdata;
  logic [2:0]       cb_start_bank;
  logic [7:0]       cb_start_addr;
  logic [4:0]       lane_cb_ce;
  logic [7:0]       lane_cb_addr;
  logic [3:0]       in_ce_ce;
  logic [3:0]       in_ce_we;
  logic [7:0]       in_ce_read_addr;
  logic [7:0]       in_ce_write_addr;
  logic [127:0]     in_ce_wdata;
  logic [3:0]       lane_ce_ce;
  logic [7:0]       lane_ce_addr;
  logic [3:0]       in_tm_ce;
  logic             in_tm_we;
  logic [7:0]       in_tm_addr;
  logic [63:0]      in_tm_wdata;
  logic [3:0]       lane_tm_ce;
  logic [7:0]       lane_tm_addr;
  logic [3:0]       es_ce;
  logic [3:0]       es_we;
  logic [7:0]       es_addr;
  logic [127:0]     es_wdata;
  logic             trk_ru_ce;
  logic             trk_ru_we;
  logic [7:0]       trk_ru_addr;
  logic [63:0]      trk_ru_wdata;
  logic             fetch_ru_ce;
  logic [7:0]       fetch_ru_addr;
  logic             acc_ru_ce;
  logic             acc_ru_we;
  logic [7:0]       acc_ru_addr;
  logic [63:0]      acc_ru_wdata;

  logic [4:0][127:0] cb_rdata;
  logic [3:0][127:0] ce_rdata;
  logic [3:0][127:0] es_rdata;
  logic [3:0][63:0]  tm_rdata_bank;
  logic [1:0][63:0]  ru_rdata;

  logic             cb_ram_ce [0:4];
  logic             cb_ram_we [0:4];
  logic [7:0]       cb_ram_addr [0:4];
  logic [127:0]     cb_ram_wdata [0:4];
  logic [127:0]     cb_ram_rdata [0:4];
  logic             ce_ram_ce [0:3];
  logic             ce_ram_we [0:3];
  logic [7:0]       ce_ram_addr [0:3];
  logic [127:0]     ce_ram_wdata [0:3];
  logic [127:0]     ce_ram_rdata [0:3];
  logic             es_ram_ce [0:3];
  logic             es_ram_we [0:3];
  logic [7:0]       es_ram_addr [0:3];
  logic [127:0]     es_ram_wdata [0:3];
  logic [127:0]     es_ram_rdata [0:3];
  logic             tm_ram_ce [0:3];
  logic             tm_ram_we [0:3];
  logic [7:0]       tm_ram_addr [0:3];
  logic [63:0]      tm_ram_wdata [0:3];
  logic [63:0]      tm_ram_rdata [0:3];
  logic             ru_ram_ce [0:1];
  logic             ru_ram_we [0:1];
  logic [7:0]       ru_ram_addr [0:1];
  logic [63:0]      ru_ram_wdata [0:1];
  logic [63:0]      ru_ram_rdata [0:1];

  // Reset synchronizers and crossings
  sync_2ff u_sync_core_rst (
    .clk (clk),
    .rst (1'b0),
    .d   (!rst_n),
    .q   (rst)
  );

  sync_2ff u_sync_apb_rst (
    .clk (apb_clk),
    .rst (1'b0),
    .d   (!apb_rst_n),
    .q   (apb_rst)
  );

  sync_2ff u_sync_core_rst_to_apb (
    .clk (apb_clk),
    .rst (1'b0),
    .d   (rst),
    .q   (core_rst_seen)
  );

  sync_2ff u_sync_apb_rst_to_core (
    .clk (clk),
    .rst (1'b0),
    .d   (apb_rst),
    .q   (apb_rst_seen)
  );

  // The interrupt level belongs to the core, so only the core's reset clears its copy in the APB domain
  sync_2ff u_sync_irq (
    .clk (apb_clk),
    .rst (core_rst_seen),
    .d   (irq),
    .q   (apb_irq)
  );

  apb_bridge u_apb_bridge (
    .apb_clk       (apb_clk),
    .apb_rst       (apb_rst),
    .core_rst_seen (core_rst_seen),
    .apb_addr      (apb_addr),
    .apb_sel       (apb_sel),
    .apb_enable    (apb_enable),
    .apb_write     (apb_write),
    .apb_wdata     (apb_wdata),
    .apb_rdata     (apb_rdata),
    .apb_ready     (apb_ready),
    .apb_slverr    (apb_slverr),
    .req_toggle    (req_toggle),
    .req_addr      (req_addr),
    .req_write     (req_write),
    .req_wdata     (req_wdata),
    .ack_toggle    (ack_toggle),
    .rsp_rdata     (rsp_rdata),
    .rsp_error     (rsp_error)
  );

  reg_core #(
    .LANES (LANES)
  ) u_reg_core (
    .clk                (clk),
    .rst                (rst),
    .apb_rst_seen       (apb_rst_seen),
    .req_toggle         (req_toggle),
    .req_addr           (req_addr),
    .req_write          (req_write),
    .req_wdata          (req_wdata),
    .ack_toggle         (ack_toggle),
    .rsp_rdata          (rsp_rdata),
    .rsp_error          (rsp_error),
    .cfg_enable         (cfg_enable),
    .cfg_sym_rec_en     (cfg_sym_rec_en),
    .cfg_trace_en       (cfg_trace_en),
    .cfg_hold_en        (cfg_hold_en),
    .release_pulse      (release_pulse),
    .port_cfg           (port_cfg),
    .trace_first        (trace_first),
    .trace_last         (trace_last),
    .tm_req             (tm_req),
    .tm_write           (tm_write),
    .tm_index           (tm_index),
    .tm_wdata           (tm_wdata),
    .tm_done            (tm_done),
    .tm_refused         (tm_refused),
    .tm_rdata           (tm_rdata),
    .st_frame_active    (st_frame_active),
    .st_hold            (st_hold),
    .st_clearing        (st_clearing),
    .st_readout         (st_readout),
    .ev_err_marker      (ev_err_marker),
    .ev_err_config      (ev_err_config),
    .ev_err_saturation  (ev_err_saturation),
    .ev_err_zero        (ev_err_zero),
    .ev_err_ru_overflow (ev_err_ru_overflow),
    .ev_frame_done      (ev_frame_done),
    .ev_hold            (ev_hold),
    .irq                (irq)
  );

  // Clock gates; each enable is high in reset so that synchronous resets reach the gated flops
  assign en_est = rst || (s1_valid && s1_estimate) || s1_abort || est_busy;
  assign en_lane = rst || st_frame_active || track_busy || feed_busy || fetch_busy || issue_busy || est_busy;
  assign en_acc = rst || st_frame_active || sweep_active || acc_busy;
  assign en_res = rst || st_frame_active || acc_busy || res_busy;

  clock_gate u_gate_est (
    .clk     (clk),
    .en      (en_est),
    .test_en (scan_en),
    .gclk    (gclk_est)
  );

  clock_gate u_gate_lane (
    .clk     (clk),
    .en      (en_lane),
    .test_en (scan_en),
    .gclk    (gclk_lane)
  );

  clock_gate u_gate_acc (
    .clk     (clk),
    .en      (en_acc),
    .test_en (scan_en),
    .gclk    (gclk_acc)
  );

  clock_gate u_gate_res (
    .clk     (clk),
    .en      (en_res),
    .test_en (scan_en),
    .gclk    (gclk_res)
  );

  // Input side
  tone_input #(
    .LANES (LANES)
  ) u_tone_input (
    .clk                  (clk),
    .rst                  (rst),
    .slot_odd             (slot_odd),
    .tone_valid           (tone_valid),
    .tone_ready           (tone_ready),
    .tone_data            (tone_data),
    .tone_sym_start       (tone_sym_start),
    .tone_frame_start     (tone_frame_start),
    .tone_frame_end       (tone_frame_end),
    .tone_port            (tone_port),
    .in_frame             (in_frame),
    .dropping             (dropping),
    .data_symbol          (data_symbol),
    .cb_symbol            (cb_symbol),
    .cb_after_end         (cb_after_end),
    .interlock_symbol     (interlock_symbol),
    .interlock_after_end  (interlock_after_end),
    .estimate_symbol      (estimate_symbol),
    .estimate_after_end   (estimate_after_end),
    .first_data_symbol    (first_data_symbol),
    .first_data_after_end (first_data_after_end),
    .config_ok            (config_ok),
    .block_next           (block_next),
    .tm_block             (tm_block),
    .readout_pending      (readout_pending),
    .cb_read              (cb_read),
    .cb_skipped           (cb_skipped),
    .ce_reads_clear       (ce_reads_clear),
    .ce_reads_one         (ce_reads_one),
    .ce_words_read        (ce_words_read),
    .est_queue_full       (est_queue_full),
    .ev_start             (ev_start),
    .ev_start_aborted     (ev_start_aborted),
    .ev_config_error      (ev_config_error),
    .ev_abort             (ev_abort),
    .ev_symbol_end        (ev_symbol_end),
    .ev_frame_end         (ev_frame_end),
    .ev_marker            (ev_err_marker),
    .ev_beat              (ev_beat),
    .in_frame_next        (in_frame_next),
    .port                 (port),
    .word0_written        (word0_written),
    .s1_valid             (s1_valid),
    .s1_data              (s1_data),
    .s1_beat              (s1_beat),
    .s1_symbol_end        (s1_symbol_end),
    .s1_frame_start       (s1_frame_start),
    .s1_abort             (s1_abort),
    .s1_cb                (s1_cb),
    .cb_ce                (in_cb_ce),
    .cb_we                (in_cb_we),
    .cb_addr              (in_cb_addr),
    .cb_wdata             (in_cb_wdata),
    .cb_start_bank        (cb_start_bank),
    .cb_start_addr        (cb_start_addr)
  );

  frame_control u_frame_control (
    .clk                  (clk),
    .rst                  (rst),
    .slot_odd             (slot_odd),
    .cfg_enable           (cfg_enable),
    .cfg_hold_en          (cfg_hold_en),
    .release_pulse        (release_pulse),
    .port_cfg             (port_cfg),
    .tm_req               (tm_req),
    .tm_write             (tm_write),
    .tm_index             (tm_index),
    .tm_wdata             (tm_wdata),
    .tm_done              (tm_done),
    .tm_refused           (tm_refused),
    .tm_rdata             (tm_rdata),
    .st_frame_active      (st_frame_active),
    .st_hold              (st_hold),
    .st_clearing          (st_clearing),
    .ev_err_config        (ev_err_config),
    .ev_hold              (ev_hold),
    .ev_start             (ev_start),
    .ev_start_aborted     (ev_start_aborted),
    .ev_config_error      (ev_config_error),
    .ev_abort             (ev_abort),
    .ev_symbol_end        (ev_symbol_end),
    .ev_frame_end         (ev_frame_end),
    .ev_beat              (ev_beat),
    .in_frame_next        (in_frame_next),
    .port                 (port),
    .cb_start_bank        (cb_start_bank),
    .cb_start_addr        (cb_start_addr),
    .in_frame             (in_frame),
    .dropping             (dropping),
    .data_symbol          (data_symbol),
    .cb_symbol            (cb_symbol),
    .cb_after_end         (cb_after_end),
    .interlock_symbol     (interlock_symbol),
    .interlock_after_end  (interlock_after_end),
    .estimate_symbol      (estimate_symbol),
    .estimate_after_end   (estimate_after_end),
    .first_data_symbol    (first_data_symbol),
    .first_data_after_end (first_data_after_end),
    .config_ok            (config_ok),
    .block_next           (block_next),
    .tm_block             (tm_block),
    .readout_pending      (readout_pending),
    .input_seq            (input_seq),
    .input_first_word     (input_first_word),
    .s1_field             (s1_field),
    .s1_first             (s1_first),
    .s1_last_ltf          (s1_last_ltf),
    .s1_count             (s1_count),
    .s1_ltf2x             (s1_ltf2x),
    .s1_p_neg             (s1_p_neg),
    .s1_pol_neg           (s1_pol_neg),
    .s1_parity            (s1_parity),
    .s1_seq               (s1_seq),
    .s1_cb                (s1_cb),
    .s1_sliced            (s1_sliced),
    .s1_estimate          (s1_estimate),
    .s1_interlock         (s1_interlock),
    .s1_abort_token       (s1_abort_token),
    .s1_abort_seq         (s1_abort_seq),
    .handoff              (handoff),
    .handoff_valid        (handoff_valid),
    .handoff_pop          (handoff_pop),
    .frame_retired        (frame_retired),
    .readout_done         (readout_done),
    .sweep_active         (sweep_active),
    .sweep_addr           (sweep_addr),
    .tm_fetch             (tm_fetch),
    .tm_fetch_word        (tm_fetch_word),
    .tm_ce                (in_tm_ce),
    .tm_we                (in_tm_we),
    .tm_addr              (in_tm_addr),
    .tm_wdata_word        (in_tm_wdata),
    .tm_rdata_bank        (tm_rdata_bank),
    .occupied_count       (occupied_count)
  );

  input_fetch u_input_fetch (
    .clk            (gclk_lane),
    .rst            (rst),
    .slot_odd       (slot_odd),
    .active         (in_frame),
    .s1_valid       (s1_valid),
    .s1_beat        (s1_beat),
    .s1_frame_start (s1_frame_start),
    .tm_fetch       (tm_fetch),
    .tm_fetch_word  (tm_fetch_word),
    .tm_rdata_bank  (tm_rdata_bank),
    .ce_ce          (in_ce_ce),
    .ce_we          (in_ce_we),
    .ce_read_addr   (in_ce_read_addr),
    .ce_write_addr  (in_ce_write_addr),
    .ce_wdata       (in_ce_wdata),
    .ce_rdata_bank  (ce_rdata),
    .est_write      (est_write),
    .est_write_word (est_write_word),
    .est_write_data (est_write_data),
    .est_write_done (est_write_done),
    .tm_word        (in_tm_word),
    .ce_word        (in_ce_word)
  );

  chan_est u_chan_est (
    .clk            (gclk_est),
    .rst            (rst),
    .s1_valid       (s1_valid),
    .s1_data        (s1_data),
    .s1_beat        (s1_beat),
    .s1_symbol_end  (s1_symbol_end),
    .s1_abort       (s1_abort),
    .s1_field       (s1_field),
    .s1_first       (s1_first),
    .s1_last_ltf    (s1_last_ltf),
    .s1_count       (s1_count),
    .s1_ltf2x       (s1_ltf2x),
    .s1_p_neg       (s1_p_neg),
    .s1_estimate    (s1_estimate),
    .s1_interlock   (s1_interlock),
    .tm_word        (in_tm_word),
    .ce_word        (in_ce_word),
    .phasor_valid   (calc_valid),
    .phasor_key     (calc_key),
    .phasor_value   (calc_phasor),
    .ce_reads_clear (ce_reads_clear),
    .ce_reads_one   (ce_reads_one),
    .ce_read_word   (ce_read_word),
    .est_write      (est_write),
    .est_write_word (est_write_word),
    .est_write_data (est_write_data),
    .est_write_done (est_write_done),
    .queue_full     (est_queue_full),
    .flat_sum       (flat_sum),
    .flat_max       (flat_max),
    .flat_min       (flat_min),
    .flat_pending   (flat_pending),
    .busy           (est_busy)
  );

  pilot_track #(
    .LANES (LANES)
  ) u_pilot_track (
    .clk                (gclk_lane),
    .rst                (rst),
    .slot_odd           (slot_odd),
    .s1_valid           (s1_valid),
    .s1_data            (s1_data),
    .s1_beat            (s1_beat),
    .s1_symbol_end      (s1_symbol_end),
    .s1_field           (s1_field),
    .s1_pol_neg         (s1_pol_neg),
    .s1_parity          (s1_parity),
    .s1_seq             (s1_seq),
    .s1_sliced          (s1_sliced),
    .s1_abort_token     (s1_abort_token),
    .s1_abort_seq       (s1_abort_seq),
    .tm_word            (in_tm_word),
    .ce_word            (in_ce_word),
    .ru_ce              (trk_ru_ce),
    .ru_we              (trk_ru_we),
    .ru_addr            (trk_ru_addr),
    .ru_wdata           (trk_ru_wdata),
    .ru_rdata           (ru_rdata[0]),
    .calc_valid         (calc_valid),
    .calc_key           (calc_key),
    .calc_phasor        (calc_phasor),
    .pending_valid      (pending_valid),
    .pending_key        (pending_key),
    .pending_phasor     (pending_phasor),
    .closed_seq         (closed_seq),
    .probe_key          (probe_key),
    .probe_busy         (probe_busy),
    .overflow_seq       (overflow_seq),
    .ev_err_ru_overflow (ev_err_ru_overflow),
    .busy               (track_busy)
  );

  // Lane side
  lane_feed #(
    .LANES (LANES)
  ) u_lane_feed (
    .clk               (gclk_lane),
    .rst               (rst),
    .slot_odd          (slot_odd),
    .cfg_sym_rec_en    (cfg_sym_rec_en),
    .cfg_trace_en      (cfg_trace_en),
    .trace_first       (trace_first),
    .trace_last        (trace_last),
    .handoff           (handoff),
    .handoff_valid     (handoff_valid),
    .handoff_pop       (handoff_pop),
    .symbol_handed     (ev_symbol_end && cb_symbol),
    .head_ready        (word0_written),
    .head_seq          (input_seq),
    .head_first        (input_first_word),
    .head_cb_bank      (cb_start_bank),
    .head_cb_addr      (cb_start_addr),
    .cb_ce             (lane_cb_ce),
    .cb_addr           (lane_cb_addr),
    .cb_rdata          (cb_rdata),
    .ce_ce             (lane_ce_ce),
    .ce_addr           (lane_ce_addr),
    .ce_rdata          (ce_rdata),
    .tm_ce             (lane_tm_ce),
    .tm_addr           (lane_tm_addr),
    .tm_rdata          (tm_rdata_bank),
    .cb_read           (cb_read),
    .cb_skipped        (cb_skipped),
    .ce_reads_clear    (ce_reads_clear),
    .ce_reads_one      (ce_reads_one),
    .ce_read_word      (ce_read_word),
    .ce_words_read     (ce_words_read),
    .fe_valid          (fe_valid),
    .fe_y              (fe_y),
    .fe_h              (fe_h),
    .fe_mod            (fe_mod),
    .fe_kind           (fe_kind),
    .fe_tag            (fe_tag),
    .pair_popped       (pair_popped),
    .run_push          (run_push),
    .run_key           (run_key),
    .run_count         (run_count),
    .item              (item),
    .item_valid        (item_valid),
    .item_pop          (item_pop),
    .frame_retired     (frame_retired),
    .frame_end_pending (frame_end_pending),
    .busy              (feed_busy)
  );

  // With one lane, its instance takes both tones of every pair on successive cycles
  if (LANES == 1) begin : g_pair
    tone_lane #(
      .TAGW   (24),
      .PAIRED (1'b1)
    ) u_tone_lane (
      .clk       (gclk_lane),
      .rst       (rst),
      .test_en   (scan_en),
      .fe_valid  (fe_valid[0]),
      .fe_ready  (fe_ready[0]),
      .fe_y      (fe_y),
      .fe_h      (fe_h),
      .fe_mod    (fe_mod),
      .fe_kind   (fe_kind),
      .fe_tag    (fe_tag),
      .hd_valid  (hd_valid[0]),
      .hd_tag    (hd_tag),
      .be_go     (be_go),
      .be_phasor (be_phasor),
      .out_valid (out_valid[0]),
      .out_tag   (out_tag),
      .out_kind  (out_kind),
      .out_zero  (out_zero),
      .out_e_i   (out_e_i),
      .out_e_q   (out_e_q),
      .out_d_i   (out_d_i),
      .out_d_q   (out_d_q),
      .out_e_pow (out_e_pow),
      .out_y_pow (out_y_pow)
    );

    assign fe_ready[1] = fe_ready[0];
    assign hd_valid[1] = hd_valid[0];
    assign out_valid[1] = out_valid[0];
  end else begin : g_lanes
    for (genvar l = 0; l < 2; l++) begin : g_lane
      tone_lane #(
        .TAGW      (24),
        .PAIRED    (1'b0),
        .ODD_TONES (l == 1)
      ) u_tone_lane (
        .clk       (gclk_lane),
        .rst       (rst),
        .test_en   (scan_en),
        .fe_valid  (fe_valid[l]),
        .fe_ready  (fe_ready[l]),
        .fe_y      (fe_y[l]),
        .fe_h      (fe_h[l]),
        .fe_mod    (fe_mod[l]),
        .fe_kind   (fe_kind[l]),
        .fe_tag    (fe_tag[l]),
        .hd_valid  (hd_valid[l]),
        .hd_tag    (hd_tag[l]),
        .be_go     (be_go),
        .be_phasor (be_phasor[l]),
        .out_valid (out_valid[l]),
        .out_tag   (out_tag[l]),
        .out_kind  (out_kind[l]),
        .out_zero  (out_zero[l]),
        .out_e_i   (out_e_i[l]),
        .out_e_q   (out_e_q[l]),
        .out_d_i   (out_d_i[l]),
        .out_d_q   (out_d_q[l]),
        .out_e_pow (out_e_pow[l]),
        .out_y_pow (out_y_pow[l])
      );
    end
  end

  phasor_fetch u_phasor_fetch (
    .clk            (gclk_lane),
    .rst            (rst),
    .slot_odd       (slot_odd),
    .run_push       (run_push),
    .run_key        (run_key),
    .run_count      (run_count),
    .calc_valid     (calc_valid),
    .calc_key       (calc_key),
    .calc_phasor    (calc_phasor),
    .pending_valid  (pending_valid),
    .pending_key    (pending_key),
    .pending_phasor (pending_phasor),
    .closed_seq     (closed_seq),
    .probe_key      (probe_key),
    .probe_busy     (probe_busy),
    .ru_ce          (fetch_ru_ce),
    .ru_addr        (fetch_ru_addr),
    .ru_rdata       (ru_rdata[0]),
    .phasor         (phasor),
    .phasor_count   (phasor_count),
    .phasor_take    (phasor_take),
    .busy           (fetch_busy)
  );

  lane_issue #(
    .BUNDLES (BUNDLES),
    .PAIRED  (LANES == 1)
  ) u_lane_issue (
    .clk               (gclk_lane),
    .rst               (rst),
    .hd_valid          (hd_valid),
    .hd_tag            (hd_tag),
    .be_go             (be_go),
    .be_phasor         (be_phasor),
    .pair_popped       (pair_popped),
    .phasor            (phasor),
    .phasor_count      (phasor_count),
    .phasor_take       (phasor_take),
    .frame_end_pending (frame_end_pending),
    .bundle_count      (bundle_count),
    .symrec_count      (symrec_count),
    .pair_done         (pair_done),
    .ru_sum_done       (ru_sum_done),
    .busy              (issue_busy)
  );

  // Accumulators and results
  accum u_accum (
    .clk               (gclk_acc),
    .rst               (rst),
    .slot_odd          (slot_odd),
    .out_valid         (out_valid),
    .out_tag           (out_tag),
    .out_kind          (out_kind),
    .out_zero          (out_zero),
    .out_e_i           (out_e_i),
    .out_e_q           (out_e_q),
    .out_d_i           (out_d_i),
    .out_d_q           (out_d_q),
    .out_e_pow         (out_e_pow),
    .out_y_pow         (out_y_pow),
    .pair_done         (pair_done),
    .ru_sum_done       (ru_sum_done),
    .item              (item),
    .item_valid        (item_valid),
    .item_pop          (item_pop),
    .frame_retired     (frame_retired),
    .overflow_seq      (overflow_seq),
    .flat_sum          (flat_sum),
    .flat_max          (flat_max),
    .flat_min          (flat_min),
    .flat_pending      (flat_pending),
    .occupied_count    (occupied_count),
    .sweep_active      (sweep_active),
    .sweep_addr        (sweep_addr),
    .es_ce             (es_ce),
    .es_we             (es_we),
    .es_addr           (es_addr),
    .es_wdata          (es_wdata),
    .es_rdata          (es_rdata),
    .ru_ce             (acc_ru_ce),
    .ru_we             (acc_ru_we),
    .ru_addr           (acc_ru_addr),
    .ru_wdata          (acc_ru_wdata),
    .ru_rdata          (ru_rdata[1]),
    .bundle_push       (bundle_push),
    .bundle_data       (bundle_data),
    .symrec_push       (symrec_push),
    .symrec_data       (symrec_data),
    .bundle_free       (bundle_free),
    .readout_valid     (readout_valid),
    .readout_data      (readout_data),
    .readout_last      (readout_last),
    .readout_take      (readout_take),
    .readout_busy      (st_readout),
    .readout_done      (readout_done),
    .ev_err_saturation (ev_err_saturation),
    .ev_err_zero       (ev_err_zero),
    .busy              (acc_busy)
  );

  result_out #(
    .BUNDLES (BUNDLES)
  ) u_result_out (
    .clk           (gclk_res),
    .rst           (rst),
    .bundle_push   (bundle_push),
    .bundle_data   (bundle_data),
    .bundle_count  (bundle_count),
    .bundle_free   (bundle_free),
    .symrec_push   (symrec_push),
    .symrec_data   (symrec_data),
    .symrec_count  (symrec_count),
    .readout_valid (readout_valid),
    .readout_data  (readout_data),
    .readout_last  (readout_last),
    .readout_take  (readout_take),
    .res_valid     (res_valid),
    .res_ready     (res_ready),
    .res_data      (res_data),
    .res_last      (res_last),
    .ev_frame_done (ev_frame_done),
    .busy          (res_busy)
  );

  // Memory groups: the input side uses the even slots, the lanes the odd ones
  always_comb begin
    for (int b = 0; b < CB_BANKS; b++) begin
      cb_ram_ce[b] = in_cb_ce[b] || lane_cb_ce[b];
      cb_ram_we[b] = in_cb_ce[b] && in_cb_we;
      cb_ram_addr[b] = in_cb_ce[b] ? in_cb_addr : lane_cb_addr;
      cb_ram_wdata[b] = in_cb_wdata;
      cb_rdata[b] = cb_ram_rdata[b];
    end
    for (int b = 0; b < 4; b++) begin
      ce_ram_ce[b] = in_ce_ce[b] || lane_ce_ce[b];
      ce_ram_we[b] = in_ce_we[b];
      ce_ram_addr[b] = in_ce_we[b] ? in_ce_write_addr : (in_ce_ce[b] ? in_ce_read_addr : lane_ce_addr);
      ce_ram_wdata[b] = in_ce_wdata;
      ce_rdata[b] = ce_ram_rdata[b];
      tm_ram_ce[b] = in_tm_ce[b] || lane_tm_ce[b];
      tm_ram_we[b] = in_tm_ce[b] && in_tm_we;
      tm_ram_addr[b] = in_tm_ce[b] ? in_tm_addr : lane_tm_addr;
      tm_ram_wdata[b] = in_tm_wdata;
      tm_rdata_bank[b] = tm_ram_rdata[b];
      es_ram_ce[b] = es_ce[b];
      es_ram_we[b] = es_we[b];
      es_ram_addr[b] = es_addr;
      es_ram_wdata[b] = es_wdata;
      es_rdata[b] = es_ram_rdata[b];
    end
    ru_ram_ce[0] = trk_ru_ce || fetch_ru_ce;
    ru_ram_we[0] = trk_ru_we;
    ru_ram_addr[0] = trk_ru_ce ? trk_ru_addr : fetch_ru_addr;
    ru_ram_wdata[0] = trk_ru_wdata;
    ru_ram_ce[1] = acc_ru_ce;
    ru_ram_we[1] = acc_ru_we;
    ru_ram_addr[1] = acc_ru_addr;
    ru_ram_wdata[1] = acc_ru_wdata;
    ru_rdata[0] = ru_ram_rdata[0];
    ru_rdata[1] = ru_ram_rdata[1];
  end

  sram_256x128 u_cb_ram [0:4] (
    .clk   (clk),
    .ce    (cb_ram_ce),
    .we    (cb_ram_we),
    .addr  (cb_ram_addr),
    .wdata (cb_ram_wdata),
    .rdata (cb_ram_rdata)
  );

  sram_256x128 u_ce_ram [0:3] (
    .clk   (clk),
    .ce    (ce_ram_ce),
    .we    (ce_ram_we),
    .addr  (ce_ram_addr),
    .wdata (ce_ram_wdata),
    .rdata (ce_ram_rdata)
  );

  sram_256x128 u_es_ram [0:3] (
    .clk   (clk),
    .ce    (es_ram_ce),
    .we    (es_ram_we),
    .addr  (es_ram_addr),
    .wdata (es_ram_wdata),
    .rdata (es_ram_rdata)
  );

  sram_256x64 u_tm_ram [0:3] (
    .clk   (clk),
    .ce    (tm_ram_ce),
    .we    (tm_ram_we),
    .addr  (tm_ram_addr),
    .wdata (tm_ram_wdata),
    .rdata (tm_ram_rdata)
  );

  sram_256x64 u_ru_ram [0:1] (
    .clk   (clk),
    .ce    (ru_ram_ce),
    .we    (ru_ram_we),
    .addr  (ru_ram_addr),
    .wdata (ru_ram_wdata),
    .rdata (ru_ram_rdata)
  );

  // Scan chains are stitched in the layout
  assign scan_out = '0;

endmodule
