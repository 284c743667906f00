module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gated_clk
);

  logic open;

  always_latch begin
    if (!clk) begin
      open = enable || scan_en;
    end
  end

  assign gated_clk = clk && open;

endmodule
