// Model of the ASAP7 integrated clock gate, from the statetable in its Liberty cell
module ICGx1_ASAP7_75t_L (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg latched;

  // Transparent while CLK is low, holding while it is high
  always @(CLK or ENA or SE) begin
    if (!CLK) latched = ENA | SE;
  end

  assign GCLK = CLK & latched;

endmodule
