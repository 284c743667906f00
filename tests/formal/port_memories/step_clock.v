module step_clock (
  output reg clk
);

  (* gclk *) reg step;

  initial clk = 1'b0;

  always @(posedge step) begin
    clk <= !clk;
  end

endmodule
