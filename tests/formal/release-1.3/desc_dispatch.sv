// release 1.3's rtl/desc_dispatch.sv (commit dd9620e), written by make release-sources
module desc_dispatch (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        fe_desc_valid,
  input  logic [31:0] fe_desc_data,
  output logic [31:0] fe_desc_ready,
  input  logic [3:0]  fe_hold_req,
  input  logic [3:0]  fe_verify_rx,
  input  logic [3:0]  fe_respond_rx,

  output logic [3:0]  desc_valid,
  output logic [3:0][15:0] desc_addr,
  output logic [3:0][10:0] desc_length,
  output logic [3:0][2:0]  desc_priority,
  input  logic [3:0][7:0]  desc_ready,
  output logic [3:0]  hold_req,
  output logic [3:0]  verify_rx,
  output logic [3:0]  respond_rx
);

  logic [1:0] port;
  logic [2:0] priority_level;
  logic [3:0] transfer;

  assign port = fe_desc_data[31:30];
  assign priority_level = fe_desc_data[29:27];

  // the ready bit seen at the pins in this cycle decides the transfer
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      transfer[p] = fe_desc_valid && (port == 2'(p)) && fe_desc_ready[{2'(p), priority_level}];
    end
  end

  // descriptor register at the pins, one copy a port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      desc_valid <= '0;
    end else begin
      desc_valid <= transfer;
    end
  end

  // each copy loads only for its own port, so the other buses stay quiet
  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (transfer[p]) begin
        desc_addr[p] <= fe_desc_data[15:0];
        desc_length[p] <= fe_desc_data[26:16];
        desc_priority[p] <= priority_level;
      end
    end
  end

  // ready bits and port requests
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fe_desc_ready <= '0;
      hold_req <= '0;
      verify_rx <= '0;
      respond_rx <= '0;
    end else begin
      fe_desc_ready <= desc_ready;
      hold_req <= fe_hold_req;
      verify_rx <= fe_verify_rx;
      respond_rx <= fe_respond_rx;
    end
  end

endmodule
