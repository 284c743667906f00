module top_regs_miter (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            req,
  input  logic            req_write,
  input  logic [9:0]      req_addr,
  input  logic [31:0]     req_wdata,
  input  logic [3:0][3:0]  port_irq,
  input  logic [3:0]       reg_rvalid,
  input  logic [3:0][31:0] reg_rdata,
  input  logic [1:0]       counter_done,
  input  logic [1:0][31:0] counter_rdata
);

  logic            release_ack;
  logic [31:0]     release_ack_rdata;
  logic            release_ack_slverr;
  logic            release_irq_core;
  logic [3:0]      release_reg_valid;
  logic            release_reg_write;
  logic [3:0]      release_reg_addr;
  logic [31:0]     release_reg_wdata;
  logic [1:0]      release_counter_start;
  logic            release_counter_write;
  logic            release_counter_port;
  logic [4:0]      release_counter_index;
  logic [31:0]     release_counter_wdata;
  logic            gated_ack;
  logic [31:0]     gated_ack_rdata;
  logic            gated_ack_slverr;
  logic            gated_irq_core;
  logic [3:0]      gated_reg_valid;
  logic            gated_reg_write;
  logic [3:0]      gated_reg_addr;
  logic [31:0]     gated_reg_wdata;
  logic [1:0]      gated_counter_start;
  logic            gated_counter_write;
  logic            gated_counter_port;
  logic [4:0]      gated_counter_index;
  logic [31:0]     gated_counter_wdata;

  top_regs_1p3 u_release (
    .clk           (clk),
    .rst_n         (rst_n),
    .req           (req),
    .req_write     (req_write),
    .req_addr      (req_addr),
    .req_wdata     (req_wdata),
    .ack           (release_ack),
    .ack_rdata     (release_ack_rdata),
    .ack_slverr    (release_ack_slverr),
    .irq_core      (release_irq_core),
    .port_irq      (port_irq),
    .reg_valid     (release_reg_valid),
    .reg_write     (release_reg_write),
    .reg_addr      (release_reg_addr),
    .reg_wdata     (release_reg_wdata),
    .reg_rvalid    (reg_rvalid),
    .reg_rdata     (reg_rdata),
    .counter_start (release_counter_start),
    .counter_write (release_counter_write),
    .counter_port  (release_counter_port),
    .counter_index (release_counter_index),
    .counter_wdata (release_counter_wdata),
    .counter_done  (counter_done),
    .counter_rdata (counter_rdata)
  );

  top_regs u_gated (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .req           (req),
    .req_write     (req_write),
    .req_addr      (req_addr),
    .req_wdata     (req_wdata),
    .ack           (gated_ack),
    .ack_rdata     (gated_ack_rdata),
    .ack_slverr    (gated_ack_slverr),
    .irq_core      (gated_irq_core),
    .port_irq      (port_irq),
    .reg_valid     (gated_reg_valid),
    .reg_write     (gated_reg_write),
    .reg_addr      (gated_reg_addr),
    .reg_wdata     (gated_reg_wdata),
    .reg_rvalid    (reg_rvalid),
    .reg_rdata     (reg_rdata),
    .counter_start (gated_counter_start),
    .counter_write (gated_counter_write),
    .counter_port  (gated_counter_port),
    .counter_index (gated_counter_index),
    .counter_wdata (gated_counter_wdata),
    .counter_done  (counter_done),
    .counter_rdata (counter_rdata)
  );

  // every output in every step, valid or not
  always_comb begin
    assert (gated_ack == release_ack);
    assert (gated_ack_rdata == release_ack_rdata);
    assert (gated_ack_slverr == release_ack_slverr);
    assert (gated_irq_core == release_irq_core);
    assert (gated_reg_valid == release_reg_valid);
    assert (gated_reg_write == release_reg_write);
    assert (gated_reg_addr == release_reg_addr);
    assert (gated_reg_wdata == release_reg_wdata);
    assert (gated_counter_start == release_counter_start);
    assert (gated_counter_write == release_counter_write);
    assert (gated_counter_port == release_counter_port);
    assert (gated_counter_index == release_counter_index);
    assert (gated_counter_wdata == release_counter_wdata);
  end

endmodule
