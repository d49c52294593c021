package evm_pkg;

  // Stream geometry
  localparam int TONES = 4096;
  localparam int BEATS_PER_SYMBOL = 2048;
  localparam int WORDS_PER_SYMBOL = 1024;
  localparam int CB_WORDS = 1280;
  localparam int CB_BANKS = 5;

  // Tone-map entry
  localparam int TM_RU_LSB = 0;
  localparam int TM_TYPE_LSB = 8;
  localparam int TM_MOD_LSB = 11;
  localparam int TM_SIGN_BIT = 15;

  localparam logic [2:0] TYPE_UNUSED = 3'd0;
  localparam logic [2:0] TYPE_DATA = 3'd1;
  localparam logic [2:0] TYPE_PILOT = 3'd2;
  localparam logic [2:0] TYPE_LAST_PILOT = 3'd3;

  // Legacy fields share one phasor entry
  localparam logic [7:0] LEGACY_RU = 8'd255;
  localparam int LEGACY_LAST_PILOT_TONE = 4052;

  // Record types
  localparam logic [3:0] REC_FRAME = 4'd1;
  localparam logic [3:0] REC_SYMBOL = 4'd2;
  localparam logic [3:0] REC_TRACE = 4'd3;
  localparam int FRAME_HEADER_BEATS = 7;
  localparam int FRAME_RECORD_BEATS = 2311;

  // Register addresses (byte)
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_ERR = 12'h00C;
  localparam logic [11:0] ADDR_IRQ_EN = 12'h010;
  localparam logic [11:0] ADDR_IRQ_STAT = 12'h014;
  localparam logic [11:0] ADDR_FRAME_COUNT = 12'h018;
  localparam logic [11:0] ADDR_TRACE = 12'h01C;
  localparam logic [11:0] ADDR_TM_ADDR = 12'h020;
  localparam logic [11:0] ADDR_TM_DATA = 12'h024;
  localparam logic [11:0] ADDR_PORT_CFG0 = 12'h040;

  localparam logic [31:0] PORT_CFG_RESET = 32'h0000_0151;
  localparam logic [31:0] CTRL_RESET = 32'h0000_0001;

  // Slicer grid gain, Q10, by modulation code 0..6 (codes 7..15 slice as BPSK)
  function automatic logic [15:0] grid_gain(input logic [3:0] code);
    case (code)
      4'd1: grid_gain = 16'd1448;
      4'd2: grid_gain = 16'd3238;
      4'd3: grid_gain = 16'd6636;
      4'd4: grid_gain = 16'd13351;
      4'd5: grid_gain = 16'd26742;
      4'd6: grid_gain = 16'd53503;
      default: grid_gain = 16'd1024;
    endcase
  endfunction

  // Largest odd point per axis, L - 1
  function automatic logic [6:0] grid_max(input logic [3:0] code);
    case (code)
      4'd2: grid_max = 7'd3;
      4'd3: grid_max = 7'd7;
      4'd4: grid_max = 7'd15;
      4'd5: grid_max = 7'd31;
      4'd6: grid_max = 7'd63;
      default: grid_max = 7'd1;
    endcase
  endfunction

  // Averaging weight K_N = round(65536 / N)
  function automatic logic [16:0] average_weight(input logic [3:0] count);
    case (count)
      4'd2: average_weight = 17'd32768;
      4'd4: average_weight = 17'd16384;
      4'd6: average_weight = 17'd10923;
      4'd8: average_weight = 17'd8192;
      default: average_weight = 17'd65536;
    endcase
  endfunction

  // First row of the P matrix, bit n set where P(n) = -1
  localparam logic [7:0] P_ROW_NEGATIVE = 8'b0010_0010;

  // L-LTF sequence L(r), bit (r + 26) set where L(r) = -1, r = -26..26 (bit 26 is DC)
  localparam logic [52:0] LLTF_NEGATIVE = 53'h0159F53029814C;

  // Core control
  localparam int LANE_CREDIT = 40;
  localparam int INTERLOCK_SLACK = 4;
  localparam int DESC_DEPTH = 8;
  localparam int ITEM_DEPTH = 8;
  localparam int RUN_QUEUE_DEPTH = 16;
  localparam int RU_QUEUE_DEPTH = 8;
  localparam int BUNDLE_DEPTH = 16;
  localparam int SYMREC_DEPTH = 2;
  localparam int RU_SUM_DEPTH = 6;

  // Field of an input symbol
  localparam logic [1:0] FIELD_LLTF = 2'd0;
  localparam logic [1:0] FIELD_LEGACY = 2'd1;
  localparam logic [1:0] FIELD_ELTF = 2'd2;
  localparam logic [1:0] FIELD_DATA = 2'd3;

  // Tone kinds at the lanes
  localparam logic [1:0] KIND_PASS = 2'd0;
  localparam logic [1:0] KIND_SLICE = 2'd1;
  localparam logic [1:0] KIND_UNUSED = 2'd2;

  // Symbol handoff from the input side to the lanes, and frame ends in the same order
  typedef struct packed {
    logic [6:0]  pad;
    logic        data;
    logic [3:0]  legacy_index;
    logic [1:0]  sig_mod;
    logic        parity;
    logic [3:0]  seq;
    logic [7:0]  symbol;
    logic [2:0]  cb_bank;
    logic [7:0]  cb_addr;
  } symbol_info_t;

  typedef struct packed {
    logic [1:0]  port;
    logic [15:0] frame_number;
    logic [2:0]  status;
    logic [15:0] data_symbols;
    logic        flat_valid;
  } frame_info_t;

  typedef union packed {
    symbol_info_t sym;
    frame_info_t  frame;
  } handoff_info_t;

  typedef struct packed {
    logic          frame_end;
    handoff_info_t info;
  } handoff_t;

  // Lane tag, carried through each tone lane
  localparam int TAG_PHASOR_RUN = 20;
  localparam int TAG_DATA = 21;
  localparam int TAG_SYMBOL_LAST = 22;
  localparam int TAG_TRACE = 23;

  // Tag bits that the lane issue reads at the heads and the accumulators read in the results, for the even and the
  // odd tone of a pair. The even tone's index has bit 0 clear, and the odd tone's index is not read.
  localparam logic [23:0] TAG_HEAD_EVEN = 24'hF0_0000;
  localparam logic [23:0] TAG_HEAD_ODD = 24'h90_0000;
  localparam logic [23:0] TAG_RESULT_EVEN = 24'hDF_FFFE;
  localparam logic [23:0] TAG_RESULT_ODD = 24'h9F_F000;

  // Arithmetic latencies in cycles
  localparam int PHASOR_LATENCY = 21;
  localparam int PILOT_PRODUCT_LATENCY = 2;

endpackage
