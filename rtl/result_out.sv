// Result stream. Trace beats, symbol records and frame-record tokens arrive from the accumulators in event order,
// one bundle per lane pair; we send each bundle's beats in order, and a token hands the stream to the readout
// until the record's last beat, so nothing is sent inside a frame record. The port has a skid register, so
// res_ready only steers multiplexers.
module result_out
  import evm_pkg::*;
#(
  parameter int BUNDLES = BUNDLE_DEPTH,
  localparam int BW = $clog2(BUNDLES + 1)
) (
  input  logic                              clk,
  input  logic                              rst,

  // Events from the accumulators
  input  logic                              bundle_push,
  input  logic [103:0]                      bundle_data,
  output logic [$clog2(BUNDLE_DEPTH+1)-1:0] bundle_count,
  output logic                              bundle_free,
  input  logic                              symrec_push,
  input  logic [107:0]                      symrec_data,
  output logic [$clog2(SYMREC_DEPTH+1)-1:0] symrec_count,
  input  logic                              readout_valid,
  input  logic [63:0]                       readout_data,
  input  logic                              readout_last,
  output logic                              readout_take,

  // Result port
  output logic                              res_valid,
  input  logic                              res_ready,
  output logic [63:0]                       res_data,
  output logic                              res_last,
  output logic                              ev_frame_done,
  output logic                              busy
);

  logic [103:0] bundle;
  logic         bundle_valid;
  logic [103:0] stored;
  logic         stored_valid;
  logic         bundle_store;
  logic [BW-1:0] stored_count;
  logic [107:0] symrec;
  logic         symrec_valid;
  logic [4:0]   done_q;
  logic [4:0]   wanted;
  logic [4:0]   remaining;
  logic [4:0]   pick;
  logic         finish;
  logic         take;
  logic         beat_valid;
  logic [63:0]  beat_data;
  logic         beat_last;
  logic         beat_frame_end;
  logic [11:0]  tone_odd;

  logic         out_valid_q;
  logic [63:0]  out_data_q;
  logic         out_last_q;
  logic         out_frame_end_q;
  logic         skid_valid_q;
  logic [63:0]  skid_data_q;
  logic         skid_last_q;
  logic         skid_frame_end_q;

  small_fifo #(
    .WIDTH  (104),
    .DEPTH  (BUNDLES),
    .PUSHES (1)
  ) u_bundles (
    .clk         (clk),
    .rst         (rst),
    .push        (bundle_store),
    .push_data   (bundle_data),
    .pop         (take && finish && stored_valid),
    .head        (stored),
    .head_valid  (stored_valid),
    .count       (stored_count),
    .entries     (),
    .entry_valid ()
  );

  small_fifo #(
    .WIDTH  (108),
    .DEPTH  (SYMREC_DEPTH),
    .PUSHES (1)
  ) u_symrecs (
    .clk         (clk),
    .rst         (rst),
    .push        (symrec_push),
    .push_data   (symrec_data),
    .pop         (take && pick[3]),
    .head        (symrec),
    .head_valid  (symrec_valid),
    .count       (symrec_count),
    .entries     (),
    .entry_valid ()
  );

  // A bundle that arrives to an empty queue is taken in its own cycle, and stored only if it is not finished then
  assign bundle = stored_valid ? stored : bundle_data;
  assign bundle_valid = stored_valid || bundle_push;
  assign bundle_store = bundle_push && (stored_valid || !(take && finish));

  assign bundle_count = ($clog2(BUNDLE_DEPTH+1))'(stored_count);
  assign bundle_free = stored_count < BW'(BUNDLES);

  // Beats of the head bundle: lane 0 trace, lane 1 trace, the two record beats, then a frame record
  assign wanted = {bundle[103], bundle[100], bundle[100], bundle[102], bundle[101]};
  assign remaining = wanted & ~done_q;

  always_comb begin
    pick = '0;
    for (int p = 4; p >= 0; p--) begin
      if (remaining[p]) begin
        pick = 5'b00001 << p;
      end
    end
  end

  assign tone_odd = {bundle[99:89], 1'b1};

  always_comb begin
    beat_valid = bundle_valid && (remaining != '0);
    beat_data = {REC_TRACE, bundle[99:88], bundle[87:80], bundle[79:40]};
    beat_last = 1'b1;
    beat_frame_end = 1'b0;
    finish = (remaining & ~pick) == '0;
    if (pick[1]) begin
      beat_data = {REC_TRACE, tone_odd, bundle[87:80], bundle[39:0]};
    end else if (pick[2]) begin
      beat_valid = bundle_valid && symrec_valid;
      beat_data = {REC_SYMBOL, symrec[107:100], symrec[99:96], symrec[95:80], symrec[79:64], 16'd0};
      beat_last = 1'b0;
    end else if (pick[3]) begin
      beat_data = symrec[63:0];
    end else if (pick[4]) begin
      beat_valid = bundle_valid && readout_valid;
      beat_data = readout_data;
      beat_last = readout_last;
      beat_frame_end = readout_last;
      finish = readout_last;
    end
  end

  assign take = beat_valid && !skid_valid_q;
  assign readout_take = take && pick[4];

  always_ff @(posedge clk) begin
    if (rst) begin
      done_q <= '0;
    end else if (take) begin
      done_q <= finish ? 5'd0 : (pick[4] ? done_q : (done_q | pick));
    end
  end

  // Output register and skid
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
    end else if (!out_valid_q || res_ready) begin
      out_valid_q <= skid_valid_q || take;
      skid_valid_q <= 1'b0;
    end else if (take) begin
      skid_valid_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!out_valid_q || res_ready) begin
      if (skid_valid_q) begin
        out_data_q <= skid_data_q;
        out_last_q <= skid_last_q;
        out_frame_end_q <= skid_frame_end_q;
      end else begin
        out_data_q <= beat_data;
        out_last_q <= beat_last;
        out_frame_end_q <= beat_frame_end;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      skid_data_q <= beat_data;
      skid_last_q <= beat_last;
      skid_frame_end_q <= beat_frame_end;
    end
  end

  assign res_valid = out_valid_q;
  assign res_data = out_data_q;
  assign res_last = out_valid_q && out_last_q;
  assign ev_frame_done = out_valid_q && res_ready && out_frame_end_q;
  assign busy = stored_valid || out_valid_q || skid_valid_q;

endmodule
