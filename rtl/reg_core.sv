// Register map of the slice, in the core domain. A change of the synchronized request toggle starts an access: we
// copy the held address and data, carry out the access (a TM_DATA access waits for the frame control), load the
// held response and then return the acknowledge toggle. The handshake stays idle while the core reset or the
// synchronized APB reset is asserted, but an access that has started always runs to its end.
module reg_core
  import evm_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             apb_rst_seen,

  // Request from the APB bridge
  input  logic             req_toggle,
  input  logic [11:2]      req_addr,
  input  logic             req_write,
  input  logic [31:0]      req_wdata,
  output logic             ack_toggle,
  output logic [31:0]      rsp_rdata,
  output logic             rsp_error,

  // Configuration
  output logic             cfg_enable,
  output logic             cfg_sym_rec_en,
  output logic             cfg_trace_en,
  output logic             cfg_hold_en,
  output logic             release_pulse,
  output logic [3:0][31:0] port_cfg,
  output logic [11:0]      trace_first,
  output logic [11:0]      trace_last,

  // Tone-map access
  output logic             tm_req,
  output logic             tm_write,
  output logic [11:0]      tm_index,
  output logic [31:0]      tm_wdata,
  input  logic             tm_done,
  input  logic             tm_refused,
  input  logic [31:0]      tm_rdata,

  // Status and events
  input  logic             st_frame_active,
  input  logic             st_hold,
  input  logic             st_clearing,
  input  logic             st_readout,
  input  logic             ev_err_marker,
  input  logic             ev_err_config,
  input  logic             ev_err_saturation,
  input  logic             ev_err_zero,
  input  logic             ev_err_ru_overflow,
  input  logic             ev_frame_done,
  input  logic             ev_hold,
  output logic             irq
);

  // Word addresses
  localparam logic [11:2] WORD_ID = ADDR_ID[11:2];
  localparam logic [11:2] WORD_CTRL = ADDR_CTRL[11:2];
  localparam logic [11:2] WORD_STATUS = ADDR_STATUS[11:2];
  localparam logic [11:2] WORD_ERR = ADDR_ERR[11:2];
  localparam logic [11:2] WORD_IRQ_EN = ADDR_IRQ_EN[11:2];
  localparam logic [11:2] WORD_IRQ_STAT = ADDR_IRQ_STAT[11:2];
  localparam logic [11:2] WORD_FRAME_COUNT = ADDR_FRAME_COUNT[11:2];
  localparam logic [11:2] WORD_TRACE = ADDR_TRACE[11:2];
  localparam logic [11:2] WORD_TM_ADDR = ADDR_TM_ADDR[11:2];
  localparam logic [11:2] WORD_TM_DATA = ADDR_TM_DATA[11:2];
  localparam logic [11:4] BLOCK_PORT_CFG = ADDR_PORT_CFG0[11:4];

  localparam logic [31:0] ID_VALUE = {16'h4556, 8'h02, 4'(LANES), 4'h0};
  localparam logic [31:0] PORT_CFG_MASK = 32'h0003_1FF1;

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_ACCESS,
    STATE_TONE_MAP,
    STATE_ANSWER
  } state_t;

  state_t           state_q;
  logic             request_sync;
  logic             request_seen_q;
  logic             ack_q;
  logic             handshake_idle;
  logic             handshake_idle_q;
  logic             request_new;

  logic [11:2]      access_addr_q;
  logic             access_write_q;
  logic [31:0]      access_wdata_q;
  logic             write_strobe;
  logic             select_port_cfg;
  logic             select_tm_data;
  logic             listed;
  logic [31:0]      read_value;
  logic [31:0]      rsp_rdata_q;
  logic             rsp_error_q;

  logic [3:0]       ctrl_q;
  logic             release_q;
  logic [5:0]       err_q;
  logic [5:0]       err_set;
  logic [5:0]       err_clear;
  logic [5:0]       err_next;
  logic [2:0]       irq_en_q;
  logic [2:0]       irq_en_next;
  logic [2:0]       irq_stat_q;
  logic [2:0]       irq_stat_set;
  logic [2:0]       irq_stat_clear;
  logic [2:0]       irq_stat_next;
  logic             irq_q;
  logic [5:0]       event_q;
  logic             frame_done_q;
  logic             hold_q;
  logic [15:0]      frame_count_low_q;
  logic             frame_count_carry_q;
  logic [15:0]      frame_count_high_q;
  logic [31:0]      frame_count;
  logic [11:0]      trace_first_q;
  logic [11:0]      trace_last_q;
  logic [11:1]      tm_addr_q;
  logic             tm_req_q;
  logic [3:0][31:0] port_cfg_q;

  // Request detection
  sync_2ff u_sync_request (
    .clk (clk),
    .rst (1'b0),
    .d   (req_toggle),
    .q   (request_sync)
  );

  assign handshake_idle = rst || apb_rst_seen;
  assign request_new = !handshake_idle && (request_sync != request_seen_q) && (state_q == STATE_IDLE);

  // Handshake toggles
  // The acknowledge clears one cycle after the request copy, so that a core reset reaches the bridge's
  // synchronizer well ahead of the acknowledge change that it causes.
  always_ff @(posedge clk) begin
    handshake_idle_q <= handshake_idle;
  end

  always_ff @(posedge clk) begin
    if (handshake_idle) begin
      request_seen_q <= 1'b0;
    end else if (request_new) begin
      request_seen_q <= request_sync;
    end
  end

  always_ff @(posedge clk) begin
    if (handshake_idle_q) begin
      ack_q <= 1'b0;
    end else if (!handshake_idle && (state_q == STATE_ANSWER)) begin
      ack_q <= request_seen_q;
    end
  end

  // Access sequence
  always_ff @(posedge clk) begin
    if (rst) begin
      state_q <= STATE_IDLE;
      tm_req_q <= 1'b0;
    end else begin
      tm_req_q <= 1'b0;
      case (state_q)
        STATE_IDLE: begin
          if (request_new) begin
            state_q <= STATE_ACCESS;
          end
        end
        STATE_ACCESS: begin
          if (select_tm_data) begin
            state_q <= STATE_TONE_MAP;
            tm_req_q <= 1'b1;
          end else begin
            state_q <= STATE_ANSWER;
          end
        end
        STATE_TONE_MAP: begin
          if (tm_done || tm_refused) begin
            state_q <= STATE_ANSWER;
          end
        end
        default: begin
          state_q <= STATE_IDLE;
        end
      endcase
    end
  end

  // Request copy
  // The bridge holds these stable from before the request toggles until the acknowledge returns.
  always_ff @(posedge clk) begin
    if (request_new) begin
      access_addr_q <= req_addr;
      access_write_q <= req_write;
      access_wdata_q <= req_wdata;
    end
  end

  // Address decode
  assign write_strobe = (state_q == STATE_ACCESS) && access_write_q;
  assign select_port_cfg = access_addr_q[11:4] == BLOCK_PORT_CFG;
  assign select_tm_data = access_addr_q == WORD_TM_DATA;

  always_comb begin
    listed = 1'b1;
    read_value = '0;
    case (access_addr_q)
      WORD_ID: read_value = ID_VALUE;
      WORD_CTRL: read_value[3:0] = ctrl_q;
      WORD_STATUS: read_value[3:0] = {st_readout, st_clearing, st_hold, st_frame_active};
      WORD_ERR: read_value[5:0] = err_q;
      WORD_IRQ_EN: read_value[2:0] = irq_en_q;
      WORD_IRQ_STAT: read_value[2:0] = irq_stat_q;
      WORD_FRAME_COUNT: read_value = frame_count;
      WORD_TRACE: read_value = {4'h0, trace_last_q, 4'h0, trace_first_q};
      WORD_TM_ADDR: read_value[11:1] = tm_addr_q;
      WORD_TM_DATA: read_value = '0;
      default: begin
        if (select_port_cfg) begin
          read_value = port_cfg_q[access_addr_q[3:2]];
        end else begin
          listed = 1'b0;
        end
      end
    endcase
  end

  // Response
  // No reset here: the bridge may still be taking the response of a finished access when a core reset begins.
  always_ff @(posedge clk) begin
    if ((state_q == STATE_ACCESS) && !select_tm_data) begin
      rsp_rdata_q <= read_value;
      rsp_error_q <= !listed;
    end else if ((state_q == STATE_TONE_MAP) && (tm_done || tm_refused)) begin
      rsp_rdata_q <= tm_done ? tm_rdata : '0;
      rsp_error_q <= tm_refused;
    end
  end

  // Control
  always_ff @(posedge clk) begin
    if (rst) begin
      ctrl_q <= CTRL_RESET[3:0];
      release_q <= 1'b0;
    end else begin
      release_q <= write_strobe && (access_addr_q == WORD_CTRL) && access_wdata_q[8];
      if (write_strobe && (access_addr_q == WORD_CTRL)) begin
        ctrl_q <= access_wdata_q[3:0];
      end
    end
  end

  // Event inputs
  // Events from the far units are registered here first and counted one cycle later, which software cannot see.
  always_ff @(posedge clk) begin
    if (rst) begin
      event_q <= '0;
      frame_done_q <= 1'b0;
      hold_q <= 1'b0;
    end else begin
      event_q <= {tm_refused, ev_err_ru_overflow, ev_err_zero, ev_err_saturation, ev_err_config, ev_err_marker};
      frame_done_q <= ev_frame_done;
      hold_q <= ev_hold;
    end
  end

  // Errors and interrupts
  // A clearing write and a new event on the same bit in one cycle leave the bit set.
  assign err_set = event_q;
  assign err_clear = (write_strobe && (access_addr_q == WORD_ERR)) ? access_wdata_q[5:0] : 6'h00;
  assign err_next = (err_q & ~err_clear) | err_set;

  assign irq_stat_set = {hold_q, |err_set, frame_done_q};
  assign irq_stat_clear = (write_strobe && (access_addr_q == WORD_IRQ_STAT)) ? access_wdata_q[2:0] : 3'h0;
  assign irq_stat_next = (irq_stat_q & ~irq_stat_clear) | irq_stat_set;
  assign irq_en_next = (write_strobe && (access_addr_q == WORD_IRQ_EN)) ? access_wdata_q[2:0] : irq_en_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      err_q <= '0;
      irq_en_q <= '0;
      irq_stat_q <= '0;
      irq_q <= 1'b0;
    end else begin
      err_q <= err_next;
      irq_en_q <= irq_en_next;
      irq_stat_q <= irq_stat_next;
      irq_q <= |(irq_stat_q & irq_en_q);
    end
  end

  // Frame counter, in halves with the carry registered between them
  always_ff @(posedge clk) begin
    if (rst) begin
      frame_count_low_q <= '0;
      frame_count_carry_q <= 1'b0;
      frame_count_high_q <= '0;
    end else begin
      if (frame_done_q) begin
        {frame_count_carry_q, frame_count_low_q} <= 17'(frame_count_low_q) + 17'd1;
      end else begin
        frame_count_carry_q <= 1'b0;
      end
      frame_count_high_q <= frame_count_high_q + 16'(frame_count_carry_q);
    end
  end

  assign frame_count = {frame_count_high_q + 16'(frame_count_carry_q), frame_count_low_q};

  // Trace window
  always_ff @(posedge clk) begin
    if (rst) begin
      trace_first_q <= '0;
      trace_last_q <= '0;
    end else if (write_strobe && (access_addr_q == WORD_TRACE)) begin
      trace_first_q <= access_wdata_q[11:0];
      trace_last_q <= access_wdata_q[27:16];
    end
  end

  // Tone-map address
  always_ff @(posedge clk) begin
    if (rst) begin
      tm_addr_q <= '0;
    end else if (write_strobe && (access_addr_q == WORD_TM_ADDR)) begin
      tm_addr_q <= access_wdata_q[11:1];
    end else if (tm_done) begin
      tm_addr_q <= tm_addr_q + 11'd1;
    end
  end

  // Port configuration
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int p = 0; p < 4; p++) begin
        port_cfg_q[p] <= PORT_CFG_RESET;
      end
    end else if (write_strobe && select_port_cfg) begin
      port_cfg_q[access_addr_q[3:2]] <= access_wdata_q & PORT_CFG_MASK;
    end
  end

  assign ack_toggle = ack_q;
  assign rsp_rdata = rsp_rdata_q;
  assign rsp_error = rsp_error_q;

  assign cfg_enable = ctrl_q[0];
  assign cfg_sym_rec_en = ctrl_q[1];
  assign cfg_trace_en = ctrl_q[2];
  assign cfg_hold_en = ctrl_q[3];
  assign release_pulse = release_q;
  assign port_cfg = port_cfg_q;
  assign trace_first = trace_first_q;
  assign trace_last = trace_last_q;

  assign tm_req = tm_req_q;
  assign tm_write = access_write_q;
  assign tm_index = {tm_addr_q, 1'b0};
  assign tm_wdata = access_wdata_q;

  assign irq = irq_q;

endmodule
