// behavioural models of the two kit cells that the RTL instantiates, for a
// bench built outside sign-off

module sg13g2_mux2_2 (
  output wire X,
  input  wire A0,
  input  wire A1,
  input  wire S
);

  assign X = S ? A1 : A0;

endmodule

// the enable is latched while the clock is low
module sg13g2_slgcp_1 (
  output wire GCLK,
  input  wire CLK,
  input  wire GATE,
  input  wire SCE
);

  logic open;

  always_latch begin
    if (!CLK) open = GATE || SCE;
  end

  assign GCLK = CLK && open;

endmodule
