// Four-state reset check of evm_slice: no control output is unknown once the resets have acted
`timescale 1ns/1ps

module evm_slice_xcheck_tb;

  localparam real CLK_PERIOD_NS = 0.941;
  localparam real APB_PERIOD_NS = 10.0;
  localparam int RESET_CYCLES = 100;
  localparam int RUN_CYCLES = 600;

  reg clk = 1'b0;
  reg rst_n = 1'b0;
  reg tone_valid = 1'b0;
  wire tone_ready;
  reg [63:0] tone_data = 64'h0;
  reg tone_sym_start = 1'b0;
  reg tone_frame_start = 1'b0;
  reg tone_frame_end = 1'b0;
  reg [1:0] tone_port = 2'd0;
  wire res_valid;
  reg res_ready = 1'b1;
  wire [63:0] res_data;
  wire res_last;
  reg apb_clk = 1'b0;
  reg apb_rst_n = 1'b0;
  reg [11:0] apb_addr = 12'h0;
  reg apb_sel = 1'b0;
  reg apb_enable = 1'b0;
  reg apb_write = 1'b0;
  reg [31:0] apb_wdata = 32'h0;
  wire [31:0] apb_rdata;
  wire apb_ready;
  wire apb_slverr;
  wire apb_irq;
  reg scan_en = 1'b0;
  reg [15:0] scan_in = 16'h0;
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

  always #(CLK_PERIOD_NS / 2.0) clk = ~clk;

  initial begin
    #(3.37);
    forever #(APB_PERIOD_NS / 2.0) apb_clk = ~apb_clk;
  end

  integer clk_cycles = 0;
  integer apb_cycles = 0;
  integer checked = 0;
  reg checking = 1'b0;
  reg failed = 1'b0;

  always @(posedge clk) clk_cycles = clk_cycles + 1;
  always @(posedge apb_clk) apb_cycles = apb_cycles + 1;

  // Every edge from the checking point on
  always @(posedge clk) begin
    if (checking && ^{tone_ready, res_valid, res_last} === 1'bx) begin
      $display("XCHECK FAIL: core control output unknown at %0t: tone_ready=%b res_valid=%b res_last=%b", $time,
               tone_ready, res_valid, res_last);
      failed = 1'b1;
    end
    if (checking) checked = checked + 1;
  end

  always @(posedge apb_clk) begin
    if (checking && ^{apb_ready, apb_slverr, apb_irq} === 1'bx) begin
      $display("XCHECK FAIL: APB control output unknown at %0t: apb_ready=%b apb_slverr=%b apb_irq=%b", $time,
               apb_ready, apb_slverr, apb_irq);
      failed = 1'b1;
    end
  end

  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    #(0.13);
    rst_n = 1'b1;
    apb_rst_n = 1'b1;

    // Two flops of synchronizer and a registered output in each domain
    repeat (4) @(posedge apb_clk);
    checking = 1'b1;

    // One read of ID exercises apb_ready and apb_slverr
    @(posedge apb_clk);
    #(0.2);
    apb_sel = 1'b1;
    apb_addr = 12'h000;
    @(posedge apb_clk);
    #(0.2);
    apb_enable = 1'b1;
    begin : wait_ready
      integer waits;
      waits = 0;
      @(posedge apb_clk);
      while (apb_ready !== 1'b1 && waits < 200) begin
        @(posedge apb_clk);
        waits = waits + 1;
      end
      if (apb_ready !== 1'b1) begin
        $display("XCHECK FAIL: the ID read never ended");
        failed = 1'b1;
      end
    end
    #(0.2);
    apb_sel = 1'b0;
    apb_enable = 1'b0;

    while (clk_cycles < RESET_CYCLES + RUN_CYCLES) @(posedge clk);
    if (checked < RUN_CYCLES / 2) begin
      $display("XCHECK FAIL: only %0d cycles checked", checked);
      failed = 1'b1;
    end
    if (!failed) $display("XCHECK PASS");
    $finish;
  end

endmodule
