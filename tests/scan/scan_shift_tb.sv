// Shift testbench for the scan-inserted evm_slice netlist
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int MAX_CYCLES = 65536;

  logic clk = 1'b0;
  logic apb_clk = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;
  logic [15:0] stimulus [0:MAX_CYCLES-1];
  string stimulus_file;
  string dump_file;
  int cycles;
  int dump;

  // Both resets held asserted, every functional input at 0
  evm_slice dut (
    .clk(clk),
    .rst_n(1'b0),
    .apb_clk(apb_clk),
    .apb_rst_n(1'b0),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .tone_valid(1'b0),
    .tone_ready(),
    .tone_data(64'd0),
    .tone_sym_start(1'b0),
    .tone_frame_start(1'b0),
    .tone_frame_end(1'b0),
    .tone_port(2'd0),
    .res_valid(),
    .res_ready(1'b0),
    .res_data(),
    .res_last(),
    .apb_addr(12'd0),
    .apb_sel(1'b0),
    .apb_enable(1'b0),
    .apb_write(1'b0),
    .apb_wdata(32'd0),
    .apb_rdata(),
    .apb_ready(),
    .apb_slverr(),
    .apb_irq()
  );

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("dump=%s", dump_file) ||
        !$value$plusargs("cycles=%d", cycles))
      $fatal(1, "scan_shift_tb needs +stimulus=FILE +dump=FILE +cycles=N");
    if (cycles < 1 || cycles > MAX_CYCLES)
      $fatal(1, "cycles %0d out of range", cycles);
    $readmemb(stimulus_file, stimulus, 0, cycles - 1);
    dump = $fopen(dump_file, "w");
    if (dump == 0)
      $fatal(1, "cannot write %s", dump_file);

    // 10 ns shift cycle: inputs change with the falling edge, outputs are sampled 1 ns before the rising one
    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_in = stimulus[cycle];
      #4;
      $fdisplay(dump, "%b", scan_out);
      #1;
      clk = 1'b1;
      apb_clk = 1'b1;
      #5;
      clk = 1'b0;
      apb_clk = 1'b0;
    end

    $fdisplay(dump, "end");
    $fclose(dump);
    $finish;
  end

endmodule
