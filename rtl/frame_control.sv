// Frame sequencing of the slice. The port events from tone_input move the frame through its fields (L-LTF,
// legacy, EHT-LTF, data) with the counts copied from PORT_CFG at the frame's first beat, and every finished
// legacy or data symbol, and every frame end, is handed to the lane side in one queue. We also own the tone
// map port on the input side (read-ahead, APB access, occupied-tone count) and the clearing sweep after reset.
module frame_control
  import evm_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  output logic             slot_odd,

  // Registers
  input  logic             cfg_enable,
  input  logic             cfg_hold_en,
  input  logic             release_pulse,
  input  logic [3:0][31:0] port_cfg,
  input  logic             tm_req,
  input  logic             tm_write,
  input  logic [11:0]      tm_index,
  input  logic [31:0]      tm_wdata,
  output logic             tm_done,
  output logic             tm_refused,
  output logic [31:0]      tm_rdata,
  output logic             st_frame_active,
  output logic             st_frame_active_next,
  output logic             st_hold,
  output logic             st_clearing,
  output logic             ev_err_config,
  output logic             ev_hold,

  // Port events
  input  logic             ev_start,
  input  logic             ev_start_aborted,
  input  logic             ev_config_error,
  input  logic             ev_abort,
  input  logic             ev_symbol_end,
  input  logic             ev_frame_end,
  input  logic             ev_beat,
  input  logic             in_frame_next,
  input  logic [1:0]       port,
  input  logic [2:0]       cb_start_bank,
  input  logic [7:0]       cb_start_addr,

  // Frame state for the port
  output logic             in_frame,
  output logic             dropping,
  output logic             data_symbol,
  output logic             cb_symbol,
  output logic             cb_after_end,
  output logic             interlock_symbol,
  output logic             interlock_after_end,
  output logic             estimate_symbol,
  output logic             estimate_after_end,
  output logic             first_data_symbol,
  output logic             first_data_after_end,
  output logic [3:0]       config_ok,
  output logic             block_next,
  output logic             tm_block,
  output logic             readout_pending,
  output logic [3:0]       input_seq,
  output logic [2:0]       input_first_word,

  // Context of the beat in stage S1
  output logic [1:0]       s1_field,
  output logic             s1_first,
  output logic             s1_last_ltf,
  output logic [3:0]       s1_count,
  output logic             s1_ltf2x,
  output logic             s1_p_neg,
  output logic             s1_pol_neg,
  output logic             s1_parity,
  output logic [3:0]       s1_seq,
  output logic             s1_cb,
  output logic             s1_sliced,
  output logic             s1_estimate,
  output logic             s1_estimate_next,
  output logic             s1_interlock,
  output logic             s1_abort_token,
  output logic [3:0]       s1_abort_seq,

  // Handoff to the lane side
  output handoff_t         handoff,
  output logic             handoff_valid,
  input  logic             handoff_pop,
  input  logic             frame_retired,
  input  logic             readout_done,

  // Clearing sweep
  output logic             sweep_active,
  output logic             sweep_active_next,
  output logic [7:0]       sweep_addr,

  // Tone map, input side
  input  logic             tm_fetch,
  input  logic [9:0]       tm_fetch_word,
  output logic [3:0]       tm_ce,
  output logic             tm_we,
  output logic [7:0]       tm_addr,
  output logic [63:0]      tm_wdata_word,
  input  logic [3:0][63:0] tm_rdata_bank,
  output logic [15:0]      occupied_count
);

  typedef enum logic [1:0] {
    FRAME_IDLE,
    FRAME_RUN,
    FRAME_DROP
  } frame_state_t;

  typedef enum logic [2:0] {
    TM_IDLE,
    TM_READ,
    TM_WAIT,
    TM_DATA,
    TM_WRITE
  } tm_state_t;

  frame_state_t frame_q;
  logic [1:0]   field_q;
  logic [3:0]   index_q;
  logic [7:0]   symbol_q;
  logic [15:0]  data_count_q;
  logic [3:0]   seq_q;
  (* keep *) logic [3:0] seq_step;
  logic [6:0]   lfsr_q;
  logic         parity_q;
  logic [15:0]  frame_number_q;
  logic [15:0]  next_number_q;
  logic         number_step_q;
  logic [15:0]  number_now;
  logic [1:0]   frame_port_q;
  logic         flat_valid_q;
  logic         two_lltf_q;
  logic [3:0]   legacy_count_q;
  logic [3:0]   ltf_count_q;
  logic         ltf2x_q;
  logic [1:0]   sig_mod_q;
  logic [2:0]   first_word_q;

  logic         slot_q;
  logic         pol_neg;
  logic         sliced_now;
  logic [1:0]   next_field;
  logic [3:0]   next_index;
  logic [3:0]   lltf_count;

  logic [31:0]  start_cfg;
  logic [3:0]   start_legacy;
  logic [3:0]   start_ltf;

  logic [1:0]   eff_field;
  logic [3:0]   eff_index;
  logic         eff_two_lltf;
  logic [3:0]   eff_ltf_count;
  logic         eff_ltf2x;

  logic [1:0]           push;
  logic [1:0][$bits(handoff_t)-1:0] push_data;
  (* keep *) handoff_t  symbol_desc;
  (* keep *) handoff_t  abort_desc;
  (* keep *) handoff_t  end_desc;
  (* keep *) handoff_t  bad_desc;
  logic [3:0]           queue_count;
  logic [1:0]           push_q;
  logic [1:0][$bits(handoff_t)-1:0] push_data_q;
  logic                 head_valid_q;
  handoff_t             head_q;
  logic                 head_free;
  logic                 stored_valid;
  logic                 older_valid;
  logic                 direct;
  logic                 stored_pop;
  handoff_t             stored_head;
  logic [3:0]           stored_count;

  logic                 symbol_push;
  logic [3:0]   open_frames_q;
  (* keep *) logic [3:0] open_stay;
  (* keep *) logic [3:0] open_more;
  (* keep *) logic [3:0] readouts_stay;
  (* keep *) logic [3:0] readouts_one;
  (* keep *) logic [3:0] readouts_two;
  (* keep *) logic queue_near_full;
  (* keep *) logic block_steady;
  logic [3:0]   readouts_q;
  logic         one_end_q;
  logic         two_ends_q;
  logic         hold_q;
  logic         hold_next;

  logic         sweep_q;
  logic [7:0]   sweep_count_q;
  logic         sweep_next;
  logic [3:0]   sweep_read_q;
  logic [15:0]  sweep_hit_q;
  logic [4:0]   sweep_found;
  logic [4:0]   sweep_found_q;

  tm_state_t    tm_state_q;
  tm_state_t    tm_state_next;
  logic         tm_busy_next;
  logic [9:0]   tm_word;
  logic [1:0]   tm_bank_q;
  logic [63:0]  tm_merged_q;
  logic [31:0]  tm_old_q;
  logic         tm_refused_q;
  logic         tm_done_q;
  logic [31:0]  tm_rdata_q;
  logic [15:0]  occupied_q;
  logic         tm_access_read;
  logic         tm_access_write;

  function automatic logic occupied(input logic [15:0] entry);
    return (entry[10:8] == TYPE_DATA) || (entry[10:8] == TYPE_PILOT) || (entry[10:8] == TYPE_LAST_PILOT);
  endfunction

  function automatic logic count_valid(input logic [3:0] count);
    return (count == 4'd1) || (count == 4'd2) || (count == 4'd4) || (count == 4'd6) || (count == 4'd8);
  endfunction

  // Slot phase: the input side owns the even cycles of each shared group, the lanes the odd ones
  always_ff @(posedge clk) begin
    if (rst) begin
      slot_q <= 1'b0;
    end else begin
      slot_q <= !slot_q;
    end
  end

  assign slot_odd = slot_q;

  // Configuration check of each port
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      config_ok[p] = count_valid(port_cfg[p][11:8]) && (port_cfg[p][7:4] >= 4'd2);
    end
  end

  assign start_cfg = port_cfg[port];
  assign start_legacy = start_cfg[7:4];
  assign start_ltf = start_cfg[11:8];

  assign seq_step = seq_q + 4'd1;

  // Pilot polarity of the current legacy or data symbol, x^7 + x^4 + 1 from all ones
  assign pol_neg = lfsr_q[6] ^ lfsr_q[3];

  // Field that follows the current symbol
  assign lltf_count = two_lltf_q ? 4'd2 : 4'd1;

  always_comb begin
    next_field = field_q;
    next_index = index_q + 4'd1;
    case (field_q)
      FIELD_LLTF: begin
        if (index_q + 4'd1 == lltf_count) begin
          next_field = FIELD_LEGACY;
          next_index = 4'd0;
        end
      end
      FIELD_LEGACY: begin
        if (index_q + 4'd1 == legacy_count_q) begin
          next_field = FIELD_ELTF;
          next_index = 4'd0;
        end
      end
      FIELD_ELTF: begin
        if (index_q + 4'd1 == ltf_count_q) begin
          next_field = FIELD_DATA;
          next_index = 4'd0;
        end
      end
      default: begin
        next_index = index_q;
      end
    endcase
  end

  assign sliced_now = (field_q == FIELD_LEGACY) || (field_q == FIELD_DATA);

  // Frame state
  always_ff @(posedge clk) begin
    if (rst) begin
      frame_q <= FRAME_IDLE;
      field_q <= FIELD_LLTF;
      index_q <= '0;
      symbol_q <= '0;
      data_count_q <= '0;
      seq_q <= '0;
      lfsr_q <= 7'h7F;
      parity_q <= 1'b0;
      next_number_q <= '0;
      number_step_q <= 1'b0;
      flat_valid_q <= 1'b0;
    end else begin
      if (ev_start) begin
        frame_q <= FRAME_RUN;
        field_q <= FIELD_LLTF;
        index_q <= '0;
        symbol_q <= '0;
        data_count_q <= '0;
        lfsr_q <= 7'h7F;
        parity_q <= 1'b0;
        flat_valid_q <= 1'b0;
      end else if (ev_abort || ev_start_aborted) begin
        frame_q <= FRAME_DROP;
      end else if (ev_frame_end) begin
        frame_q <= FRAME_IDLE;
      end

      next_number_q <= number_now;
      number_step_q <= ev_start || ev_start_aborted;

      if ((ev_abort && sliced_now) || (ev_symbol_end && sliced_now)) begin
        seq_q <= seq_step;
      end

      if (ev_symbol_end) begin
        field_q <= next_field;
        index_q <= next_index;
        symbol_q <= symbol_q + 8'd1;
        if (sliced_now) begin
          lfsr_q <= {lfsr_q[5:0], pol_neg};
          parity_q <= !parity_q;
        end
        if (field_q == FIELD_DATA) begin
          data_count_q <= data_count_q + 16'd1;
        end
        if ((field_q == FIELD_ELTF) && (next_field == FIELD_DATA)) begin
          flat_valid_q <= 1'b1;
        end
      end
    end
  end

  // First CB word of the current symbol that the lane side may read early, a register because it goes to the far
  // lane side
  always_ff @(posedge clk) begin
    if (rst) begin
      first_word_q <= 3'd6;
    end else if (ev_start) begin
      first_word_q <= 3'd6;
    end else if (ev_symbol_end) begin
      first_word_q <= (next_field == FIELD_DATA) ? 3'd0 : ((next_index < 4'd2) ? 3'd6 : 3'd4);
    end
  end

  // Frame constants, copied at the first beat
  always_ff @(posedge clk) begin
    if (ev_start) begin
      frame_number_q <= number_now;
      frame_port_q <= port;
      two_lltf_q <= start_cfg[0];
      legacy_count_q <= start_legacy;
      ltf_count_q <= start_ltf;
      ltf2x_q <= start_cfg[12];
      sig_mod_q <= start_cfg[17:16];
    end
  end

  // Frame numbers are counted a cycle after each start, because the start is decoded from the port
  assign number_now = next_number_q + 16'(number_step_q);

  // State flags for the port decode
  assign in_frame = frame_q == FRAME_RUN;
  assign input_seq = seq_q;
  assign input_first_word = first_word_q;
  assign dropping = frame_q == FRAME_DROP;
  assign data_symbol = field_q == FIELD_DATA;
  assign cb_symbol = sliced_now;
  assign cb_after_end = (next_field == FIELD_LEGACY) || (next_field == FIELD_DATA);
  assign interlock_symbol = ((field_q == FIELD_LLTF) || (field_q == FIELD_ELTF)) && (index_q == 4'd0);
  assign interlock_after_end = (field_q == FIELD_LEGACY) && (next_field == FIELD_ELTF);
  assign estimate_symbol = (field_q == FIELD_LLTF) || (field_q == FIELD_ELTF)
                           || ((field_q == FIELD_LEGACY) && (index_q < 4'd2));
  assign estimate_after_end = (next_field == FIELD_LLTF) || (next_field == FIELD_ELTF)
                              || ((next_field == FIELD_LEGACY) && (next_index < 4'd2));
  assign first_data_symbol = (field_q == FIELD_DATA) && (data_count_q == 16'd0);
  assign first_data_after_end = (field_q == FIELD_ELTF) && (next_field == FIELD_DATA);

  // Context of the beat entering S1 (a frame's first beat takes the new frame's values)
  assign eff_field = ev_start ? FIELD_LLTF : field_q;
  assign eff_index = ev_start ? 4'd0 : index_q;
  assign eff_two_lltf = ev_start ? start_cfg[0] : two_lltf_q;
  assign eff_ltf_count = ev_start ? start_ltf : ltf_count_q;
  assign eff_ltf2x = ev_start ? start_cfg[12] : ltf2x_q;

  always_ff @(posedge clk) begin
    if (ev_beat || ev_start) begin
      s1_field <= eff_field;
      s1_first <= eff_index == 4'd0;
      s1_last_ltf <= (eff_field == FIELD_ELTF) && (eff_index + 4'd1 == eff_ltf_count);
      s1_ltf2x <= eff_ltf2x;
      s1_p_neg <= P_ROW_NEGATIVE[eff_index[2:0]];
      s1_pol_neg <= pol_neg;
      s1_parity <= parity_q;
      s1_seq <= seq_q;
      s1_cb <= !ev_start && sliced_now;
      s1_sliced <= !ev_start && sliced_now;
      s1_estimate <= (eff_field == FIELD_LLTF) || (eff_field == FIELD_ELTF)
                     || ((eff_field == FIELD_LEGACY) && (eff_index < 4'd2));
      s1_interlock <= ((eff_field == FIELD_LLTF) || (eff_field == FIELD_ELTF)) && (eff_index == 4'd0);
      case (eff_field)
        FIELD_LLTF: s1_count <= eff_two_lltf ? 4'd2 : 4'd1;
        FIELD_ELTF: s1_count <= eff_ltf_count;
        default: s1_count <= 4'd2;
      endcase
    end
  end

  // An aborted legacy or data symbol still closes its sequence number in the pilot tracker
  always_ff @(posedge clk) begin
    if (rst) begin
      s1_abort_token <= 1'b0;
    end else begin
      s1_abort_token <= ev_abort && sliced_now;
    end
  end

  always_ff @(posedge clk) begin
    if (ev_abort) begin
      s1_abort_seq <= seq_q;
    end
  end

  // Handoff descriptors
  always_comb begin
    symbol_desc = '0;
    symbol_desc.info.sym.data = field_q == FIELD_DATA;
    symbol_desc.info.sym.legacy_index = index_q;
    symbol_desc.info.sym.sig_mod = sig_mod_q;
    symbol_desc.info.sym.parity = parity_q;
    symbol_desc.info.sym.seq = seq_q;
    symbol_desc.info.sym.symbol = symbol_q;
    symbol_desc.info.sym.cb_bank = cb_start_bank;
    symbol_desc.info.sym.cb_addr = cb_start_addr;

    end_desc = '0;
    end_desc.frame_end = 1'b1;
    end_desc.info.frame.port = frame_port_q;
    end_desc.info.frame.frame_number = frame_number_q;
    end_desc.info.frame.data_symbols = data_count_q + 16'(field_q == FIELD_DATA);
    end_desc.info.frame.flat_valid = flat_valid_q;

    abort_desc = '0;
    abort_desc.frame_end = 1'b1;
    abort_desc.info.frame.port = frame_port_q;
    abort_desc.info.frame.frame_number = frame_number_q;
    abort_desc.info.frame.status = 3'b011;
    abort_desc.info.frame.data_symbols = data_count_q;
    abort_desc.info.frame.flat_valid = flat_valid_q;

    bad_desc = '0;
    bad_desc.frame_end = 1'b1;
    bad_desc.info.frame.port = port;
    bad_desc.info.frame.frame_number = number_now;
    bad_desc.info.frame.status = config_ok[port] ? 3'b011 : 3'b101;
  end

  // Pushes come from a symbol end, an abort or a refused start. The data selects need only tell these apart
  // where a push can happen, so they use the frame state and the abort alone, and not the port's start check.
  assign symbol_push = ev_symbol_end && sliced_now;

  always_comb begin
    push = 2'b00;
    if (symbol_push) begin
      push[0] = 1'b1;
      push[1] = ev_frame_end;
    end else if (ev_abort) begin
      push[0] = 1'b1;
      push[1] = ev_start_aborted;
    end else if (ev_start_aborted) begin
      push[0] = 1'b1;
    end
  end

  always_comb begin
    if (ev_abort) begin
      push_data[0] = abort_desc;
      push_data[1] = bad_desc;
    end else if (in_frame) begin
      push_data[0] = symbol_desc;
      push_data[1] = end_desc;
    end else begin
      push_data[0] = bad_desc;
      push_data[1] = end_desc;
    end
  end

  // The lane side sees the queue's oldest entry in head_q. Descriptors are registered in push_q and then
  // always enter the queue, because the events come straight from the tone port and the pop comes late from
  // the lane side, and neither may reach the queue's entries. Only a symbol descriptor that finds everything
  // empty goes straight to head_q, so that the symbol start loses no cycle. Its fields are all registers, so
  // the head's data never waits for the port.
  assign head_free = !head_valid_q || handoff_pop;
  assign stored_valid = stored_count != '0;
  assign older_valid = stored_valid || (push_q != 2'b00);
  assign direct = head_free && !older_valid && symbol_push;

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid_q <= 1'b0;
    end else if (head_free) begin
      head_valid_q <= stored_valid || direct;
    end
  end

  always_ff @(posedge clk) begin
    if (head_free) begin
      head_q <= stored_valid ? stored_head : symbol_desc;
    end
  end

  assign handoff = head_q;
  assign handoff_valid = head_valid_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      push_q <= 2'b00;
    end else begin
      push_q <= {push[1], push[0] && !direct};
    end
  end

  always_ff @(posedge clk) begin
    push_data_q <= push_data;
  end

  assign stored_pop = head_free && stored_valid;

  small_fifo #(
    .WIDTH  ($bits(handoff_t)),
    .DEPTH  (DESC_DEPTH),
    .PUSHES (2)
  ) u_handoff (
    .clk         (clk),
    .rst         (rst),
    .push        (push_q),
    .push_data   (push_data_q),
    .pop         (stored_pop),
    .head        (stored_head),
    .head_valid  (),
    .count       (stored_count),
    .entries     (),
    .entry_valid ()
  );

  assign queue_count = stored_count + 4'(head_valid_q) + 4'(push_q[0]) + 4'(push_q[1]);

  // Frames in flight and readouts owed. Both counts are worked out for every number of port events, and the
  // events only select. The outcomes are kept nets, so that synthesis cannot move the select into the adders. A
  // frame end and an abort never come together, and two frames end only when an abort meets a refused start.
  // Frame ends are counted one cycle late, from a register, which delays only readout_pending, and that is read
  // at the next frame's first data symbol.
  assign open_stay = open_frames_q - 4'(frame_retired);
  assign open_more = open_frames_q + 4'd1 - 4'(frame_retired);
  assign readouts_stay = readouts_q - 4'(readout_done);
  assign readouts_one = readouts_q + 4'd1 - 4'(readout_done);
  assign readouts_two = readouts_q + 4'd2 - 4'(readout_done);

  always_ff @(posedge clk) begin
    if (rst) begin
      open_frames_q <= '0;
      one_end_q <= 1'b0;
      two_ends_q <= 1'b0;
      readouts_q <= '0;
    end else begin
      open_frames_q <= (ev_start || ev_start_aborted) ? open_more : open_stay;
      one_end_q <= ev_frame_end || (ev_abort != ev_start_aborted);
      two_ends_q <= ev_abort && ev_start_aborted;
      if (two_ends_q) begin
        readouts_q <= readouts_two;
      end else if (one_end_q) begin
        readouts_q <= readouts_one;
      end else begin
        readouts_q <= readouts_stay;
      end
    end
  end

  assign st_frame_active = open_frames_q != 4'd0;
  assign readout_pending = readouts_q != 4'd0;
  assign ev_err_config = ev_config_error;

  // Hold after a frame's last beat
  assign hold_next = (hold_q && !release_pulse) || (ev_frame_end && cfg_hold_en);

  always_ff @(posedge clk) begin
    if (rst) begin
      hold_q <= 1'b0;
    end else begin
      hold_q <= hold_next;
    end
  end

  assign ev_hold = ev_frame_end && cfg_hold_en;
  assign st_hold = hold_q;

  // Clearing sweep after reset
  assign sweep_next = sweep_q && (sweep_count_q != 8'hFF);

  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_q <= 1'b1;
      sweep_count_q <= '0;
    end else begin
      sweep_q <= sweep_next;
      sweep_count_q <= sweep_count_q + 8'(sweep_q);
    end
  end

  assign sweep_active = sweep_q;
  assign sweep_addr = sweep_count_q;
  assign st_clearing = sweep_q;

  // Ready conditions that do not depend on the CB or the lanes. The terms that no port event changes are formed
  // first, so the events pass only the last gates.
  assign queue_near_full = queue_count >= 4'(DESC_DEPTH - 3);
  assign block_steady = sweep_next || (hold_q && !release_pulse) || tm_busy_next || queue_near_full;
  assign block_next = block_steady || (ev_frame_end && cfg_hold_en) || (!cfg_enable && !in_frame_next);
  assign tm_block = tm_req && !st_frame_active;

  // Tone-map access from APB, a read-modify-write of one 64-bit word for a write
  assign tm_word = tm_index[11:2];

  always_comb begin
    tm_state_next = tm_state_q;
    case (tm_state_q)
      TM_IDLE: begin
        if (tm_block) begin
          tm_state_next = TM_READ;
        end
      end
      TM_READ: begin
        if (!slot_q && !sweep_q) begin
          tm_state_next = TM_WAIT;
        end
      end
      TM_WAIT: begin
        tm_state_next = TM_DATA;
      end
      TM_DATA: begin
        tm_state_next = tm_write ? TM_WRITE : TM_IDLE;
      end
      default: begin
        if (!slot_q) begin
          tm_state_next = TM_IDLE;
        end
      end
    endcase
  end

  assign tm_busy_next = tm_state_next != TM_IDLE;

  always_ff @(posedge clk) begin
    if (rst) begin
      tm_state_q <= TM_IDLE;
      tm_refused_q <= 1'b0;
      tm_done_q <= 1'b0;
    end else begin
      tm_state_q <= tm_state_next;
      tm_refused_q <= tm_req && st_frame_active;
      tm_done_q <= ((tm_state_q == TM_DATA) && !tm_write) || ((tm_state_q == TM_WRITE) && !slot_q);
    end
  end

  always_ff @(posedge clk) begin
    if (tm_state_q == TM_READ) begin
      tm_bank_q <= tm_word[1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (tm_state_q == TM_DATA) begin
      tm_old_q <= tm_index[1] ? tm_rdata_bank[tm_bank_q][63:32] : tm_rdata_bank[tm_bank_q][31:0];
      tm_merged_q <= tm_index[1] ? {tm_wdata, tm_rdata_bank[tm_bank_q][31:0]}
                                 : {tm_rdata_bank[tm_bank_q][63:32], tm_wdata};
    end
  end

  always_ff @(posedge clk) begin
    if ((tm_state_q == TM_DATA) && !tm_write) begin
      tm_rdata_q <= tm_index[1] ? tm_rdata_bank[tm_bank_q][63:32] : tm_rdata_bank[tm_bank_q][31:0];
    end
  end

  assign tm_done = tm_done_q;
  assign tm_refused = tm_refused_q;
  assign tm_rdata = tm_rdata_q;

  // Tone-map port: the sweep reads all banks, APB one word, the read-ahead one word in the even slot
  assign tm_access_read = (tm_state_q == TM_READ) && !slot_q && !sweep_q;
  assign tm_access_write = (tm_state_q == TM_WRITE) && !slot_q;

  always_comb begin
    tm_ce = '0;
    tm_we = 1'b0;
    tm_addr = tm_fetch_word[9:2];
    tm_wdata_word = tm_merged_q;
    if (sweep_q) begin
      tm_ce = 4'hF;
      tm_addr = sweep_count_q;
    end else if (tm_access_read || tm_access_write) begin
      tm_ce[tm_word[1:0]] = 1'b1;
      tm_we = tm_access_write;
      tm_addr = tm_word[9:2];
    end else if (tm_fetch && !slot_q) begin
      tm_ce[tm_fetch_word[1:0]] = 1'b1;
    end
  end

  // Occupied tones of the map: counted by the sweep, then kept up to date by every write
  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_read_q <= '0;
    end else begin
      sweep_read_q <= {sweep_read_q[2:0], sweep_q};
    end
  end

  // The read data comes from the far TM banks, so each entry's flag is registered before the count
  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      for (int e = 0; e < 4; e++) begin
        sweep_hit_q[4 * b + e] <= occupied(tm_rdata_bank[b][16 * e +: 16]);
      end
    end
  end

  always_comb begin
    sweep_found = '0;
    for (int i = 0; i < 16; i++) begin
      sweep_found = sweep_found + 5'(sweep_hit_q[i]);
    end
  end

  // The word's count is registered before the running sum
  always_ff @(posedge clk) begin
    sweep_found_q <= sweep_found;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      occupied_q <= '0;
    end else if (sweep_read_q[3]) begin
      occupied_q <= occupied_q + 16'(sweep_found_q);
    end else if (tm_access_write) begin
      occupied_q <= occupied_q + 16'(occupied(tm_merged_q[tm_index[1] * 32 +: 16]))
                    + 16'(occupied(tm_merged_q[tm_index[1] * 32 + 16 +: 16]))
                    - 16'(occupied(tm_old_q[15:0])) - 16'(occupied(tm_old_q[31:16]));
    end
  end

  assign occupied_count = occupied_q;

  // Flags of the next cycle, for the clock-gate enables
  assign st_frame_active_next = !rst && (((ev_start || ev_start_aborted) ? open_more : open_stay) != 4'd0);
  assign s1_estimate_next = (ev_beat || ev_start) ? ((eff_field == FIELD_LLTF) || (eff_field == FIELD_ELTF)
                                                     || ((eff_field == FIELD_LEGACY) && (eff_index < 4'd2)))
                                                  : s1_estimate;
  assign sweep_active_next = rst || sweep_next;

endmodule
