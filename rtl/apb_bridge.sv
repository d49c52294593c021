// APB slave of the register block, in the apb_clk domain. The first cycle of an access phase copies the address,
// write flag and write data into held registers and toggles the request to the core. The access ends in the cycle
// after the synchronized acknowledge toggles, with the read data and error that the core held for it. While the
// core is seen in reset, every access ends at once with apb_slverr and both toggles stay at 0.
module apb_bridge (
  input  logic        apb_clk,
  input  logic        apb_rst,
  input  logic        core_rst_seen,

  // APB
  input  logic [11:0] apb_addr,
  input  logic        apb_sel,
  input  logic        apb_enable,
  input  logic        apb_write,
  input  logic [31:0] apb_wdata,
  output logic [31:0] apb_rdata,
  output logic        apb_ready,
  output logic        apb_slverr,

  // Request to the core
  output logic        req_toggle,
  output logic [11:2] req_addr,
  output logic        req_write,
  output logic [31:0] req_wdata,

  // Response from the core
  input  logic        ack_toggle,
  input  logic [31:0] rsp_rdata,
  input  logic        rsp_error
);

  logic        ack_sync;
  logic        handshake_idle;
  logic        access_open;
  logic        access_start;
  logic        access_refused;
  logic        ack_arrived;
  logic        end_refused;

  logic        request_q;
  logic        ack_seen_q;
  logic        busy_q;
  logic        ready_q;
  logic        slverr_q;
  logic [31:0] rdata_q;
  logic [11:2] held_addr_q;
  logic        held_write_q;
  logic [31:0] held_wdata_q;

  sync_2ff u_sync_ack (
    .clk (apb_clk),
    .rst (1'b0),
    .d   (ack_toggle),
    .q   (ack_sync)
  );

  // Access decode
  assign handshake_idle = apb_rst || core_rst_seen;
  assign access_open = apb_sel && !busy_q && !ready_q;
  assign access_start = access_open && apb_enable && !core_rst_seen;
  assign access_refused = access_open && core_rst_seen;
  assign ack_arrived = busy_q && (ack_sync != ack_seen_q);
  assign end_refused = access_refused || (busy_q && core_rst_seen);

  // Held request
  // These registers have no reset, so that an APB reset cannot change them while the core copies them.
  always_ff @(posedge apb_clk) begin
    if (access_start) begin
      held_addr_q <= apb_addr[11:2];
      held_write_q <= apb_write;
      held_wdata_q <= apb_wdata;
    end
  end

  // Handshake toggles
  always_ff @(posedge apb_clk) begin
    if (handshake_idle) begin
      request_q <= 1'b0;
      ack_seen_q <= 1'b0;
    end else begin
      if (access_start) begin
        request_q <= !request_q;
      end
      ack_seen_q <= ack_sync;
    end
  end

  // Access state
  // A core reset clears the acknowledge toggle, which looks like a completion. The refusal takes precedence, and
  // core_rst_seen is never later than that change, since the toggle clears two clk cycles after the reset rises and
  // both pass through equal synchronizers.
  always_ff @(posedge apb_clk) begin
    if (apb_rst) begin
      busy_q <= 1'b0;
      ready_q <= 1'b0;
      slverr_q <= 1'b0;
    end else begin
      ready_q <= end_refused || ack_arrived;
      slverr_q <= end_refused || (ack_arrived && rsp_error);
      if (access_start) begin
        busy_q <= 1'b1;
      end else if (ack_arrived || core_rst_seen) begin
        busy_q <= 1'b0;
      end
    end
  end

  // Read data
  always_ff @(posedge apb_clk) begin
    if (end_refused) begin
      rdata_q <= '0;
    end else if (ack_arrived) begin
      rdata_q <= rsp_rdata;
    end
  end

  assign apb_rdata = rdata_q;
  assign apb_ready = ready_q;
  assign apb_slverr = slverr_q;
  assign req_toggle = request_q;
  assign req_addr = held_addr_q;
  assign req_write = held_write_q;
  assign req_wdata = held_wdata_q;

endmodule
