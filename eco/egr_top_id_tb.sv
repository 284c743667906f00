`timescale 1ns/10ps

module egr_top_id_tb;

  localparam logic [31:0] ID_EXPECTED = 32'h4547_0118;
  localparam logic [31:0] CLASS_MAP_EXPECTED = 32'h00FA_C681;
  localparam int CORE_RESET_CYCLES = 4;
  localparam int APB_RESET_CYCLES = 4;
  localparam int SETTLE_CYCLES = 300;

  // clocks
  logic core_clk = 1'b0;
  logic apb_clk = 1'b0;
  logic [3:0] tx_clk = 4'b0000;
  always #4.0 core_clk = ~core_clk;
  always #10.0 apb_clk = ~apb_clk;
  for (genvar port = 0; port < 4; port++) begin : g_tx_clock
    initial begin
      #(0.9 * port + 0.5);
      forever #3.9995 tx_clk[port] = ~tx_clk[port];
    end
  end

  logic core_rst_n = 1'b0;
  logic apb_rst_n = 1'b0;
  logic [3:0] tx_clk_valid = 4'b1111;

  logic pb_rd_req_valid;
  logic [15:0] pb_rd_req_addr;
  logic [2:0] pb_rd_req_tag;
  logic [31:0] fe_desc_ready;
  logic [7:0] gmii_txd [4];
  logic [3:0] gmii_tx_en;
  logic [3:0] gmii_tx_er;

  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic [11:0] apb_paddr = 12'd0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic irq;
  logic [7:0] scan_out;

  // no frame traffic: descriptors, read responses and receive pulses held low
  egr_top dut (
    .core_clk (core_clk),
    .core_rst_n (core_rst_n),
    .pb_rd_req_valid (pb_rd_req_valid),
    .pb_rd_req_ready (1'b1),
    .pb_rd_req_addr (pb_rd_req_addr),
    .pb_rd_req_tag (pb_rd_req_tag),
    .pb_rd_rsp_valid (1'b0),
    .pb_rd_rsp_tag (3'd0),
    .pb_rd_rsp_data (64'd0),
    .pb_rd_rsp_miss (1'b0),
    .fe_desc_valid (1'b0),
    .fe_desc_data (64'd0),
    .fe_desc_ready (fe_desc_ready),
    .fe_hold_req (4'b0000),
    .fe_verify_rx (4'b0000),
    .fe_respond_rx (4'b0000),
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
    .apb_pwrite (1'b0),
    .apb_paddr (apb_paddr),
    .apb_pwdata (32'd0),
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

  // resets at their minimum lengths from power-up
  initial begin
    repeat (CORE_RESET_CYCLES) @(posedge core_clk);
    #1.0 core_rst_n = 1'b1;
  end

  initial begin
    repeat (APB_RESET_CYCLES) @(posedge apb_clk);
    #1.0 apb_rst_n = 1'b1;
  end

  int errors = 0;
  int reads = 0;
  int cycles = 0;
  always @(posedge core_clk) cycles++;

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] expected, input string name);
    int waits;
    @(posedge apb_clk);
    apb_paddr <= address;
    apb_psel <= 1'b1;
    @(posedge apb_clk);
    apb_penable <= 1'b1;
    @(posedge apb_clk);
    for (waits = 0; apb_pready !== 1'b1 && waits < 400; waits++) @(posedge apb_clk);
    reads++;
    if (apb_pready !== 1'b1) begin
      errors++;
      $display("FAIL eco-gatesim: read of %s (%03x) got no apb_pready in 400 cycles", name, address);
    end else if (apb_pslverr !== 1'b0 || apb_prdata !== expected) begin
      errors++;
      $display("FAIL eco-gatesim: %s (%03x) reads %08x with pslverr %b, expected %08x", name, address, apb_prdata,
               apb_pslverr, expected);
    end else begin
      $display("read %s (%03x): %08x after %0d wait cycles", name, address, apb_prdata, waits);
    end
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  initial begin
    wait (core_rst_n === 1'b1 && apb_rst_n === 1'b1);
    repeat (SETTLE_CYCLES) @(posedge core_clk);
    apb_expect(12'h000, ID_EXPECTED, "ID");
    for (int port = 0; port < 4; port++)
      apb_expect(12'(12'h104 + 12'h40 * port), CLASS_MAP_EXPECTED, $sformatf("port %0d CLASS_MAP", port));
    if (errors == 0 && reads == 5) begin
      $display("PASS eco-gatesim: ID %08x and CLASS_MAP %08x at every port, %0d core cycles", ID_EXPECTED,
               CLASS_MAP_EXPECTED, cycles);
      $finish;
    end
    $display("FAIL eco-gatesim: %0d of %0d reads wrong, %0d core cycles", errors, reads, cycles);
    $finish;
  end

  // a stuck run ends
  initial begin
    #40000;
    $display("FAIL eco-gatesim: time-out at %0t", $realtime);
    $finish;
  end

endmodule
