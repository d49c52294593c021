// Input-side read-ahead of the tone map and the channel estimate. We read each word up to three words ahead of
// the beat in S1, in the even slot, into four entries indexed by the low word bits, so the pilot tracker and the
// estimator find both words ready when a beat arrives. Estimator writes share the even slot and give way to the
// read when both want the same CE bank.
module input_fetch
  import evm_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              slot_odd,
  input  logic              active,

  // Stage S1
  input  logic              s1_valid,
  input  logic [10:0]       s1_beat,
  input  logic              s1_frame_start,

  // Tone-map reads
  output logic              tm_fetch,
  output logic [9:0]        tm_fetch_word,
  input  logic [3:0][63:0]  tm_rdata_bank,

  // Channel-estimate port, input side
  output logic [3:0]        ce_ce,
  output logic [3:0]        ce_we,
  output logic [7:0]        ce_read_addr,
  output logic [7:0]        ce_write_addr,
  output logic [127:0]      ce_wdata,
  input  logic [3:0][127:0] ce_rdata_bank,

  // Estimator writes
  input  logic              est_write,
  input  logic [9:0]        est_write_word,
  input  logic [127:0]      est_write_data,
  output logic              est_write_done,

  // Words of the beat in S1
  output logic [63:0]       tm_word,
  output logic [127:0]      ce_word
);

  logic [9:0]            reference_q;
  logic [9:0]            reference_next;
  logic [9:0]            next_q;
  logic [9:0]            next_word;
  logic [9:0]            distance_q;
  logic                  read_now;
  logic                  write_now;
  logic [1:0]            land_q;
  logic [1:0][9:0]       land_word_q;
  logic [3:0][63:0]      tm_entry_q;
  logic [3:0][127:0]     ce_entry_q;
  logic [1:0]            landing;
  logic [9:0]            s1_word;

  assign s1_word = s1_beat[10:1];

  // Position of the stream. The distance between the two is a register of its own, so that the memory enables do
  // not wait for the subtraction.
  assign reference_next = s1_valid ? s1_word : reference_q;
  assign read_now = active && !slot_odd && !s1_frame_start && (distance_q <= 10'd3) && (distance_q != 10'd0);

  // A frame starts three words ahead: the first L-LTF symbol needs no words, and the lead then holds at full rate.
  always_comb begin
    next_word = next_q;
    if (s1_frame_start) begin
      next_word = 10'd3;
    end else if (read_now) begin
      next_word = next_q + 10'd1;
    end else if (active && ((distance_q == 10'd0) || (distance_q > 10'd512))) begin
      next_word = reference_q + 10'd3;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      reference_q <= '0;
      next_q <= 10'd3;
      distance_q <= 10'd3;
    end else begin
      reference_q <= reference_next;
      next_q <= next_word;
      distance_q <= next_word - reference_next;
    end
  end

  // Reads land two cycles later
  always_ff @(posedge clk) begin
    if (rst) begin
      land_q <= '0;
    end else begin
      land_q <= {land_q[0], read_now};
    end
  end

  always_ff @(posedge clk) begin
    land_word_q[0] <= next_q;
    land_word_q[1] <= land_word_q[0];
  end

  assign landing = land_word_q[1][1:0];

  always_ff @(posedge clk) begin
    if (land_q[1]) begin
      tm_entry_q[landing] <= tm_rdata_bank[landing];
      ce_entry_q[landing] <= ce_rdata_bank[landing];
    end
  end

  // Estimator write in the same slot when the banks differ
  assign write_now = est_write && !slot_odd && !(read_now && (est_write_word[1:0] == next_q[1:0]));
  assign est_write_done = write_now;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      ce_we[b] = write_now && (est_write_word[1:0] == 2'(b));
      ce_ce[b] = ce_we[b] || (read_now && (next_q[1:0] == 2'(b)));
    end
  end

  assign ce_read_addr = next_q[9:2];
  assign ce_write_addr = est_write_word[9:2];
  assign ce_wdata = est_write_data;
  assign tm_fetch = read_now;
  assign tm_fetch_word = next_q;

  // Words for S1
  assign tm_word = tm_entry_q[s1_word[1:0]];
  assign ce_word = ce_entry_q[s1_word[1:0]];

endmodule
