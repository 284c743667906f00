`timescale 1ns/1ps
// port 2 sends during the first core reset, after its tx reset has acted
module gmii_busy_in_reset;
  initial begin
    #22.0;
    force egr_tb.dut.gmii2_tx_en = 1'b1;
    #8.0;
    release egr_tb.dut.gmii2_tx_en;
  end
endmodule

bind egr_tb gmii_busy_in_reset u_gmii_busy_in_reset();
