`timescale 1ns/10ps

module egr_top_xprop_tb;

  // clocks
  logic core_clk = 1'b0;
  logic apb_clk = 1'b0;
  logic [3:0] tx_clk = 4'b0000;
  always #4.0 core_clk = ~core_clk;
  always #10.0 apb_clk = ~apb_clk;
  // tx clocks 7.999 ns, started at different phases
  initial begin
    #1.3;
    forever #3.9995 tx_clk[0] = ~tx_clk[0];
  end
  initial begin
    #2.1;
    forever #3.9995 tx_clk[1] = ~tx_clk[1];
  end
  initial begin
    #0.7;
    forever #3.9995 tx_clk[2] = ~tx_clk[2];
  end
  initial begin
    #3.4;
    forever #3.9995 tx_clk[3] = ~tx_clk[3];
  end

  logic core_rst_n = 1'b0;
  logic apb_rst_n = 1'b0;
  logic [3:0] tx_clk_valid = 4'b0000;

  logic pb_rd_req_valid;
  logic pb_rd_req_ready = 1'b1;
  logic [15:0] pb_rd_req_addr;
  logic [2:0] pb_rd_req_tag;
  logic pb_rd_rsp_valid = 1'b0;
  logic [2:0] pb_rd_rsp_tag = 3'd0;
  logic [63:0] pb_rd_rsp_data = 64'd0;
  logic pb_rd_rsp_miss = 1'b0;

  logic fe_desc_valid = 1'b0;
  logic [63:0] fe_desc_data = 64'd0;
  logic [31:0] fe_desc_ready;
  logic [3:0] fe_hold_req = 4'b0000;
  logic [3:0] fe_verify_rx = 4'b0000;
  logic [3:0] fe_respond_rx = 4'b0000;

  logic [7:0] gmii_txd [4];
  logic [3:0] gmii_tx_en;
  logic [3:0] gmii_tx_er;

  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = 12'd0;
  logic [31:0] apb_pwdata = 32'd0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic irq;
  logic [7:0] scan_out;

  egr_top dut (
    .core_clk (core_clk),
    .core_rst_n (core_rst_n),
    .pb_rd_req_valid (pb_rd_req_valid),
    .pb_rd_req_ready (pb_rd_req_ready),
    .pb_rd_req_addr (pb_rd_req_addr),
    .pb_rd_req_tag (pb_rd_req_tag),
    .pb_rd_rsp_valid (pb_rd_rsp_valid),
    .pb_rd_rsp_tag (pb_rd_rsp_tag),
    .pb_rd_rsp_data (pb_rd_rsp_data),
    .pb_rd_rsp_miss (pb_rd_rsp_miss),
    .fe_desc_valid (fe_desc_valid),
    .fe_desc_data (fe_desc_data),
    .fe_desc_ready (fe_desc_ready),
    .fe_hold_req (fe_hold_req),
    .fe_verify_rx (fe_verify_rx),
    .fe_respond_rx (fe_respond_rx),
    .tx_clk0 (tx_clk[0]),
    .tx_clk_valid0 (tx_clk_valid[0]),
    .gmii0_txd (gmii_txd[0]),
    .gmii0_tx_en (gmii_tx_en[0]),
    .gmii0_tx_er (gmii_tx_er[0]),
    .tx_clk1 (tx_clk[1]),
    .tx_clk_valid1 (tx_clk_valid[1]),
    .gmii1_txd (gmii_txd[1]),
    .gmii1_tx_en (gmii_tx_en[1]),
    .gmii1_tx_er (gmii_tx_er[1]),
    .tx_clk2 (tx_clk[2]),
    .tx_clk_valid2 (tx_clk_valid[2]),
    .gmii2_txd (gmii_txd[2]),
    .gmii2_tx_en (gmii_tx_en[2]),
    .gmii2_tx_er (gmii_tx_er[2]),
    .tx_clk3 (tx_clk[3]),
    .tx_clk_valid3 (tx_clk_valid[3]),
    .gmii3_txd (gmii_txd[3]),
    .gmii3_tx_en (gmii_tx_en[3]),
    .gmii3_tx_er (gmii_tx_er[3]),
    .apb_clk (apb_clk),
    .apb_rst_n (apb_rst_n),
    .apb_psel (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite (apb_pwrite),
    .apb_paddr (apb_paddr),
    .apb_pwdata (apb_pwdata),
    .apb_prdata (apb_prdata),
    .apb_pready (apb_pready),
    .apb_pslverr (apb_pslverr),
    .irq (irq),
    .scan_clk (1'b0),
    .test_mode (1'b0),
    .scan_en (1'b0),
    .scan_in (8'd0),
    .scan_out (scan_out)
  );

  // resets at the interface manual's minimum lengths
  // Both are held low from power-up for exactly their minimum of four cycles
  // of their own clock, counted from the first rising edge.
  localparam int CORE_RESET_CYCLES = 4;
  localparam int APB_RESET_CYCLES = 4;
  // The statistics clearing (256 cycles after the 32 quiet cycles) and the
  // lane restart (within 2 us of tx_clk_validN) end the sequence.
  localparam int SETTLE_CYCLES = 300;
  localparam int TRAFFIC_CYCLES = 250;

  logic checking = 1'b0;
  int errors = 0;
  int samples = 0;
  int requests = 0;
  int frame_bytes [4] = '{0, 0, 0, 0};
  int apb_waits = -1;

  initial begin
    $timeformat(-9, 1, " ns", 10);
    tx_clk_valid = 4'b1111;
    repeat (CORE_RESET_CYCLES) @(posedge core_clk);
    #1.0 core_rst_n = 1'b1;
  end

  initial begin
    repeat (APB_RESET_CYCLES) @(posedge apb_clk);
    #1.0 apb_rst_n = 1'b1;
  end

  // packet buffer
  // It takes every request and answers four cycles later with the address as data.
  logic [3:0] pending_valid = 4'b0000;
  logic [2:0] pending_tag [4];
  logic [15:0] pending_addr [4];
  always @(posedge core_clk) begin
    pb_rd_rsp_valid <= pending_valid[3];
    pb_rd_rsp_tag <= pending_tag[3];
    pb_rd_rsp_data <= {4{pending_addr[3]}};
    pending_valid <= {pending_valid[2:0], pb_rd_req_valid === 1'b1 && pb_rd_req_ready};
    pending_tag[0] <= pb_rd_req_tag;
    pending_addr[0] <= pb_rd_req_addr;
    for (int stage = 1; stage < 4; stage++) begin
      pending_tag[stage] <= pending_tag[stage - 1];
      pending_addr[stage] <= pending_addr[stage - 1];
    end
  end

  // one 60-byte frame for each port at priority 0
  task automatic send_descriptor(input int port);
    fe_desc_data <= {32'd0, 2'(port), 3'd0, 11'd60, 16'(16'h0100 * port)};
    fe_desc_valid <= 1'b1;
    @(posedge core_clk);
    while (fe_desc_ready[8 * port] !== 1'b1) @(posedge core_clk);
    fe_desc_valid <= 1'b0;
  endtask

  task automatic apb_read(input logic [11:0] address);
    @(posedge apb_clk);
    apb_paddr <= address;
    apb_pwrite <= 1'b0;
    apb_psel <= 1'b1;
    @(posedge apb_clk);
    apb_penable <= 1'b1;
    @(posedge apb_clk);
    for (apb_waits = 0; apb_pready !== 1'b1 && apb_waits < 400; apb_waits++) @(posedge apb_clk);
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  // control outputs
  task automatic check(input string name, input logic value);
    if ($isunknown(value)) begin
      errors++;
      if (errors <= 20) $display("FAIL %t: %s is %b", $realtime, name, value);
    end
  endtask

  always @(negedge core_clk) begin
    if (checking) begin
      samples++;
      if (pb_rd_req_valid === 1'b1) requests++;
      check("pb_rd_req_valid", pb_rd_req_valid);
      if (pb_rd_req_valid === 1'b1) begin
        for (int bit_index = 0; bit_index < 16; bit_index++) check($sformatf("pb_rd_req_addr[%0d]", bit_index), pb_rd_req_addr[bit_index]);
        for (int bit_index = 0; bit_index < 3; bit_index++) check($sformatf("pb_rd_req_tag[%0d]", bit_index), pb_rd_req_tag[bit_index]);
      end
      for (int bit_index = 0; bit_index < 32; bit_index++) check($sformatf("fe_desc_ready[%0d]", bit_index), fe_desc_ready[bit_index]);
    end
  end

  always @(negedge apb_clk) begin
    if (checking) begin
      check("apb_pready", apb_pready);
      check("apb_pslverr", apb_pslverr);
      check("irq", irq);
    end
  end

  for (genvar port = 0; port < 4; port++) begin : g_gmii
    always @(negedge tx_clk[port]) begin
      if (checking) begin
        if (gmii_tx_en[port] === 1'b1) frame_bytes[port]++;
        check($sformatf("gmii%0d_tx_en", port), gmii_tx_en[port]);
        check($sformatf("gmii%0d_tx_er", port), gmii_tx_er[port]);
      end
    end
  end

  initial begin
    wait (core_rst_n === 1'b1 && apb_rst_n === 1'b1);
    repeat (SETTLE_CYCLES) @(posedge core_clk);
    checking = 1'b1;
    fork
      begin
        for (int port = 0; port < 4; port++) send_descriptor(port);
      end
      apb_read(12'h000);
    join
    repeat (TRAFFIC_CYCLES) @(posedge core_clk);
    $display("activity: %0d read requests, bytes sent %0d %0d %0d %0d, APB read ended after %0d wait cycles (pslverr %b)",
      requests, frame_bytes[0], frame_bytes[1], frame_bytes[2], frame_bytes[3], apb_waits, apb_pslverr);
    if (samples == 0) begin
      $display("FAIL no cycle was sampled");
      $finish(1);
    end
    if (errors) begin
      $display("FAIL xprop: %0d unknown control outputs in %0d core cycles after the reset sequence", errors, samples);
      $finish(1);
    end
    $display("PASS xprop: control outputs known in %0d core cycles after the reset sequence", samples);
    $finish(0);
  end

  // a stuck run ends
  initial begin
    #20000;
    $display("FAIL xprop: time-out at %t", $realtime);
    $finish(1);
  end

endmodule
