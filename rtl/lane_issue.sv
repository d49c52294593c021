// Back-end issue of the tone lanes. Both lanes pop their head tones together, with the phasor of each tone's run,
// once the phasors are known and the result side has room for everything the pair can produce. A symbol's first
// pair also waits while a frame end ahead of it has not been taken by the accumulators.
module lane_issue
  import evm_pkg::*;
#(
  parameter int BUNDLES = BUNDLE_DEPTH,
  parameter bit PAIRED = 1'b0
) (
  input  logic                              clk,
  input  logic                              rst,

  // Lane heads
  input  logic [1:0]                        hd_valid,
  input  logic [1:0][23:0]                  hd_tag,
  output logic                              be_go,
  output logic [1:0][31:0]                  be_phasor,
  output logic                              pair_popped,

  // Phasors in run order
  input  logic [1:0][31:0]                  phasor,
  input  logic [2:0]                        phasor_count,
  output logic [1:0]                        phasor_take,

  // Room on the result side
  input  logic                              frame_end_pending,
  input  logic [$clog2(BUNDLE_DEPTH+1)-1:0] bundle_count,
  input  logic [$clog2(SYMREC_DEPTH+1)-1:0] symrec_count,
  input  logic                              pair_done,
  input  logic                              ru_sum_done,
  output logic                              busy
);

  logic [1:0]  runs;
  logic [2:0]  needed;
  logic        data_pair;
  logic        last_pair;
  logic [31:0] current_q;
  logic [31:0] first_phasor;
  logic        at_start_q;
  logic [4:0]  reserved_q;
  logic        bundle_pair;
  logic [3:0]  ru_reserved_q;
  logic [3:0]  ru_new;
  logic        ru_one;
  logic        ru_two;
  logic [1:0][2:0] ru_fits;
  logic        phasors_ready;
  logic        bundle_room;
  logic        symrec_room;
  logic        ru_room;

  assign runs[0] = hd_tag[0][TAG_PHASOR_RUN];
  assign runs[1] = hd_tag[1][TAG_PHASOR_RUN];
  assign needed = 3'(runs[0]) + 3'(runs[1]);
  assign data_pair = hd_tag[0][TAG_DATA];
  assign last_pair = hd_tag[0][TAG_SYMBOL_LAST];

  // Conditions of the pop
  assign phasors_ready = phasor_count >= needed;
  assign bundle_pair = hd_tag[0][TAG_TRACE] || hd_tag[1][TAG_TRACE] || last_pair;
  // A pair whose pair_done is high is already in bundle_count or gone, so it leaves the reservation at once.
  // Counting it twice for that cycle stalls a traced pair now and then with the six bundles of one lane.
  assign bundle_room = !bundle_pair || (32'(bundle_count) + 32'(reserved_q) + 2 <= BUNDLES + 32'(pair_done));
  assign symrec_room = !last_pair || (32'(symrec_count) + 2 <= SYMREC_DEPTH);

  // A run is counted from its first tone until its sum is written into RU bank 1. Besides the four sums that the
  // queue holds, that covers the sum being added and the open run, which takes no place in the queue until it
  // closes. The symbol's last pair closes it, so that pair needs room for one more. The count is compared for
  // each number of new runs, and the pair's tags only select.
  assign ru_new = data_pair ? 4'(needed) : 4'd0;
  assign ru_one = data_pair && (runs[0] || runs[1]);
  assign ru_two = data_pair && runs[0] && runs[1];

  always_comb begin
    for (int j = 0; j < 3; j++) begin
      ru_fits[0][j] = 32'(ru_reserved_q) + j <= RU_SUM_DEPTH + 2;
      ru_fits[1][j] = 32'(ru_reserved_q) + j <= RU_SUM_DEPTH + 1;
    end
  end

  assign ru_room = ru_fits[last_pair][2] || (ru_fits[last_pair][1] && !ru_two) || (ru_fits[last_pair][0] && !ru_one);

  assign be_go = (hd_valid == 2'b11) && phasors_ready && bundle_room && symrec_room && ru_room
                 && !(at_start_q && frame_end_pending);
  assign pair_popped = be_go;

  // Phasor of each tone: its run's, taken from the queue at the run's first tone. The second tone's select is
  // read from the count of runs, so that the first tone's run bit drives only the first tone's multiplexer.
  // A paired lane makes the first tone's choice itself, from its own copies of the run bit and of current_q, so
  // it gets the queue's phasor alone.
  assign first_phasor = runs[0] ? phasor[0] : current_q;
  assign be_phasor[0] = PAIRED ? phasor[0] : first_phasor;
  assign be_phasor[1] = runs[1] ? ((needed == 3'd2) ? phasor[1] : phasor[0]) : first_phasor;
  assign phasor_take[0] = be_go && (needed != 3'd0);
  assign phasor_take[1] = be_go && (needed == 3'd2);

  always_ff @(posedge clk) begin
    if (be_go) begin
      current_q <= be_phasor[1];
    end
  end

  // Pairs on their way that may leave a bundle, and RU sums owed; one bundle slot stays free for a frame token
  always_ff @(posedge clk) begin
    if (rst) begin
      at_start_q <= 1'b1;
      reserved_q <= '0;
      ru_reserved_q <= '0;
    end else begin
      if (be_go) begin
        at_start_q <= last_pair;
      end
      reserved_q <= reserved_q + 5'(be_go && bundle_pair) - 5'(pair_done);
      ru_reserved_q <= ru_reserved_q + (be_go ? ru_new : 4'd0) - 4'(ru_sum_done);
    end
  end

  assign busy = (reserved_q != '0) || (ru_reserved_q != '0);

endmodule
