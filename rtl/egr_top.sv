module egr_top (
  input  logic        core_clk,
  input  logic        core_rst_n,

  output logic        pb_rd_req_valid,
  input  logic        pb_rd_req_ready,
  output logic [15:0] pb_rd_req_addr,
  output logic [2:0]  pb_rd_req_tag,
  input  logic        pb_rd_rsp_valid,
  input  logic [2:0]  pb_rd_rsp_tag,
  input  logic [63:0] pb_rd_rsp_data,
  input  logic        pb_rd_rsp_miss,

  input  logic        fe_desc_valid,
  input  logic [63:0] fe_desc_data,
  output logic [31:0] fe_desc_ready,
  input  logic [3:0]  fe_hold_req,
  input  logic [3:0]  fe_verify_rx,
  input  logic [3:0]  fe_respond_rx,

  input  logic        tx_clk0,
  input  logic        tx_clk_valid0,
  output logic [7:0]  gmii0_txd,
  output logic        gmii0_tx_en,
  output logic        gmii0_tx_er,
  input  logic        tx_clk1,
  input  logic        tx_clk_valid1,
  output logic [7:0]  gmii1_txd,
  output logic        gmii1_tx_en,
  output logic        gmii1_tx_er,
  input  logic        tx_clk2,
  input  logic        tx_clk_valid2,
  output logic [7:0]  gmii2_txd,
  output logic        gmii2_tx_en,
  output logic        gmii2_tx_er,
  input  logic        tx_clk3,
  input  logic        tx_clk_valid3,
  output logic [7:0]  gmii3_txd,
  output logic        gmii3_tx_en,
  output logic        gmii3_tx_er,

  input  logic        apb_clk,
  input  logic        apb_rst_n,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        irq,

  input  logic        scan_clk,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  logic core_clock;
  logic apb_clock;
  logic core_reset_n;
  logic apb_reset_n;

  logic [3:0]       desc_valid;
  logic [3:0][15:0] desc_addr;
  logic [3:0][10:0] desc_length;
  logic [3:0][2:0]  desc_priority;
  logic [3:0][7:0]  desc_ready;
  logic [3:0]       hold_req;
  logic [3:0]       verify_rx;
  logic [3:0]       respond_rx;

  logic [3:0]       rd_req_valid;
  logic [3:0]       rd_req_ready;
  logic [3:0][15:0] rd_req_addr;
  logic [3:0]       rd_req_express;
  logic [3:0]       rd_rsp_valid;
  logic [3:0]       rd_rsp_express;
  logic [3:0][63:0] rd_rsp_data;
  logic [3:0]       rd_rsp_miss;

  logic [3:0]       stat_valid;
  logic [3:0]       stat_ready;
  logic [3:0][4:0]  stat_counter;
  logic [3:0][10:0] stat_amount;

  logic [3:0]       reg_valid;
  logic             reg_write;
  logic [3:0]       reg_addr;
  logic [31:0]      reg_wdata;
  logic [3:0]       reg_rvalid;
  logic [3:0][31:0] reg_rdata;
  logic [3:0][3:0]  port_irq;

  logic             apb_req;
  logic             apb_req_write;
  logic [9:0]       apb_req_addr;
  logic [31:0]      apb_req_wdata;
  logic             core_ack;
  logic [31:0]      core_ack_rdata;
  logic             core_ack_slverr;
  logic             irq_core;

  logic [1:0]       counter_start;
  logic             counter_write;
  logic             counter_port;
  logic [4:0]       counter_index;
  logic [31:0]      counter_wdata;
  logic [1:0]       counter_done;
  logic [1:0][31:0] counter_rdata;

  logic [1:0]       stats_write_enable;
  logic [1:0][7:0]  stats_write_addr;
  logic [1:0][31:0] stats_write_data;
  logic [1:0]       stats_read_enable;
  logic [1:0][7:0]  stats_read_addr;
  logic [1:0][31:0] stats_read_data;

  // clock roots, scan_clk in test mode
  clock_mux u_core_clock_mux (
    .func_clk    (core_clk),
    .test_clk    (scan_clk),
    .select_test (test_mode),
    .clk         (core_clock)
  );

  clock_mux u_apb_clock_mux (
    .func_clk    (apb_clk),
    .test_clk    (scan_clk),
    .select_test (test_mode),
    .clk         (apb_clock)
  );

  // reset release for the top's own registers
  reset_sync u_core_reset_sync (
    .clk         (core_clock),
    .async_rst_n (core_rst_n),
    .test_mode   (test_mode),
    .test_rst_n  (core_rst_n),
    .rst_n       (core_reset_n)
  );

  reset_sync u_apb_reset_sync (
    .clk         (apb_clock),
    .async_rst_n (apb_rst_n),
    .test_mode   (test_mode),
    .test_rst_n  (apb_rst_n),
    .rst_n       (apb_reset_n)
  );

  // forwarding engine side
  desc_dispatch u_desc_dispatch (
    .clk           (core_clock),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .fe_desc_valid (fe_desc_valid),
    .fe_desc_data  (fe_desc_data[31:0]),
    .fe_desc_ready (fe_desc_ready),
    .fe_hold_req   (fe_hold_req),
    .fe_verify_rx  (fe_verify_rx),
    .fe_respond_rx (fe_respond_rx),
    .desc_valid    (desc_valid),
    .desc_addr     (desc_addr),
    .desc_length   (desc_length),
    .desc_priority (desc_priority),
    .desc_ready    (desc_ready),
    .hold_req      (hold_req),
    .verify_rx     (verify_rx),
    .respond_rx    (respond_rx)
  );

  // packet buffer side
  pb_arbiter u_pb_arbiter (
    .clk              (core_clock),
    .rst_n            (core_reset_n),
    .scan_en          (scan_en),
    .port_req_valid   (rd_req_valid),
    .port_req_ready   (rd_req_ready),
    .port_req_addr    (rd_req_addr),
    .port_req_express (rd_req_express),
    .pb_rd_req_valid  (pb_rd_req_valid),
    .pb_rd_req_ready  (pb_rd_req_ready),
    .pb_rd_req_addr   (pb_rd_req_addr),
    .pb_rd_req_tag    (pb_rd_req_tag),
    .pb_rd_rsp_valid  (pb_rd_rsp_valid),
    .pb_rd_rsp_tag    (pb_rd_rsp_tag),
    .pb_rd_rsp_data   (pb_rd_rsp_data),
    .pb_rd_rsp_miss   (pb_rd_rsp_miss),
    .port_rsp_valid   (rd_rsp_valid),
    .port_rsp_express (rd_rsp_express),
    .port_rsp_data    (rd_rsp_data),
    .port_rsp_miss    (rd_rsp_miss)
  );

  // register access
  apb_bridge u_apb_bridge (
    .clk         (apb_clock),
    .rst_n       (apb_reset_n),
    .core_rst_n  (core_rst_n),
    .test_mode   (test_mode),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .irq         (irq),
    .req         (apb_req),
    .req_write   (apb_req_write),
    .req_addr    (apb_req_addr),
    .req_wdata   (apb_req_wdata),
    .ack         (core_ack),
    .ack_rdata   (core_ack_rdata),
    .ack_slverr  (core_ack_slverr),
    .irq_core    (irq_core)
  );

  top_regs u_top_regs (
    .clk           (core_clock),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .req           (apb_req),
    .req_write     (apb_req_write),
    .req_addr      (apb_req_addr),
    .req_wdata     (apb_req_wdata),
    .ack           (core_ack),
    .ack_rdata     (core_ack_rdata),
    .ack_slverr    (core_ack_slverr),
    .irq_core      (irq_core),
    .port_irq      (port_irq),
    .reg_valid     (reg_valid),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_rvalid    (reg_rvalid),
    .reg_rdata     (reg_rdata),
    .counter_start (counter_start),
    .counter_write (counter_write),
    .counter_port  (counter_port),
    .counter_index (counter_index),
    .counter_wdata (counter_wdata),
    .counter_done  (counter_done),
    .counter_rdata (counter_rdata)
  );

  // statistics, ports 0 and 1 in u_stats_ram0, ports 2 and 3 in u_stats_ram1
  stats_engine u_stats_engine0 (
    .clk              (core_clock),
    .rst_n            (core_reset_n),
    .scan_en          (scan_en),
    .stat_valid       (stat_valid[1:0]),
    .stat_ready       (stat_ready[1:0]),
    .stat_counter     (stat_counter[1:0]),
    .stat_amount      (stat_amount[1:0]),
    .access_start     (counter_start[0]),
    .access_write     (counter_write),
    .access_port      (counter_port),
    .access_index     (counter_index),
    .access_wdata     (counter_wdata),
    .access_done      (counter_done[0]),
    .access_rdata     (counter_rdata[0]),
    .mem_write_enable (stats_write_enable[0]),
    .mem_write_addr   (stats_write_addr[0]),
    .mem_write_data   (stats_write_data[0]),
    .mem_read_enable  (stats_read_enable[0]),
    .mem_read_addr    (stats_read_addr[0]),
    .mem_read_data    (stats_read_data[0])
  );

  sram_2p_256x32 u_stats_ram0 (
    .clk          (core_clock),
    .write_enable (stats_write_enable[0]),
    .write_addr   (stats_write_addr[0]),
    .write_data   (stats_write_data[0]),
    .read_enable  (stats_read_enable[0]),
    .read_addr    (stats_read_addr[0]),
    .read_data    (stats_read_data[0])
  );

  stats_engine u_stats_engine1 (
    .clk              (core_clock),
    .rst_n            (core_reset_n),
    .scan_en          (scan_en),
    .stat_valid       (stat_valid[3:2]),
    .stat_ready       (stat_ready[3:2]),
    .stat_counter     (stat_counter[3:2]),
    .stat_amount      (stat_amount[3:2]),
    .access_start     (counter_start[1]),
    .access_write     (counter_write),
    .access_port      (counter_port),
    .access_index     (counter_index),
    .access_wdata     (counter_wdata),
    .access_done      (counter_done[1]),
    .access_rdata     (counter_rdata[1]),
    .mem_write_enable (stats_write_enable[1]),
    .mem_write_addr   (stats_write_addr[1]),
    .mem_write_data   (stats_write_data[1]),
    .mem_read_enable  (stats_read_enable[1]),
    .mem_read_addr    (stats_read_addr[1]),
    .mem_read_data    (stats_read_data[1])
  );

  sram_2p_256x32 u_stats_ram1 (
    .clk          (core_clock),
    .write_enable (stats_write_enable[1]),
    .write_addr   (stats_write_addr[1]),
    .write_data   (stats_write_data[1]),
    .read_enable  (stats_read_enable[1]),
    .read_addr    (stats_read_addr[1]),
    .read_data    (stats_read_data[1])
  );

  // port partitions
  egr_port u_port0 (
    .core_clk       (core_clock),
    .tx_clk         (tx_clk0),
    .scan_clk       (scan_clk),
    .core_rst_n     (core_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[1:0]),
    .scan_out       (scan_out[1:0]),
    .desc_valid     (desc_valid[0]),
    .desc_addr      (desc_addr[0]),
    .desc_length    (desc_length[0]),
    .desc_priority  (desc_priority[0]),
    .desc_ready     (desc_ready[0]),
    .hold_req       (hold_req[0]),
    .verify_rx      (verify_rx[0]),
    .respond_rx     (respond_rx[0]),
    .rd_req_valid   (rd_req_valid[0]),
    .rd_req_ready   (rd_req_ready[0]),
    .rd_req_addr    (rd_req_addr[0]),
    .rd_req_express (rd_req_express[0]),
    .rd_rsp_valid   (rd_rsp_valid[0]),
    .rd_rsp_express (rd_rsp_express[0]),
    .rd_rsp_data    (rd_rsp_data[0]),
    .rd_rsp_miss    (rd_rsp_miss[0]),
    .stat_valid     (stat_valid[0]),
    .stat_ready     (stat_ready[0]),
    .stat_counter   (stat_counter[0]),
    .stat_amount    (stat_amount[0]),
    .reg_valid      (reg_valid[0]),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rvalid     (reg_rvalid[0]),
    .reg_rdata      (reg_rdata[0]),
    .irq            (port_irq[0]),
    .tx_clk_valid   (tx_clk_valid0),
    .gmii_txd       (gmii0_txd),
    .gmii_tx_en     (gmii0_tx_en),
    .gmii_tx_er     (gmii0_tx_er)
  );

  egr_port u_port1 (
    .core_clk       (core_clock),
    .tx_clk         (tx_clk1),
    .scan_clk       (scan_clk),
    .core_rst_n     (core_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[3:2]),
    .scan_out       (scan_out[3:2]),
    .desc_valid     (desc_valid[1]),
    .desc_addr      (desc_addr[1]),
    .desc_length    (desc_length[1]),
    .desc_priority  (desc_priority[1]),
    .desc_ready     (desc_ready[1]),
    .hold_req       (hold_req[1]),
    .verify_rx      (verify_rx[1]),
    .respond_rx     (respond_rx[1]),
    .rd_req_valid   (rd_req_valid[1]),
    .rd_req_ready   (rd_req_ready[1]),
    .rd_req_addr    (rd_req_addr[1]),
    .rd_req_express (rd_req_express[1]),
    .rd_rsp_valid   (rd_rsp_valid[1]),
    .rd_rsp_express (rd_rsp_express[1]),
    .rd_rsp_data    (rd_rsp_data[1]),
    .rd_rsp_miss    (rd_rsp_miss[1]),
    .stat_valid     (stat_valid[1]),
    .stat_ready     (stat_ready[1]),
    .stat_counter   (stat_counter[1]),
    .stat_amount    (stat_amount[1]),
    .reg_valid      (reg_valid[1]),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rvalid     (reg_rvalid[1]),
    .reg_rdata      (reg_rdata[1]),
    .irq            (port_irq[1]),
    .tx_clk_valid   (tx_clk_valid1),
    .gmii_txd       (gmii1_txd),
    .gmii_tx_en     (gmii1_tx_en),
    .gmii_tx_er     (gmii1_tx_er)
  );

  egr_port u_port2 (
    .core_clk       (core_clock),
    .tx_clk         (tx_clk2),
    .scan_clk       (scan_clk),
    .core_rst_n     (core_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[5:4]),
    .scan_out       (scan_out[5:4]),
    .desc_valid     (desc_valid[2]),
    .desc_addr      (desc_addr[2]),
    .desc_length    (desc_length[2]),
    .desc_priority  (desc_priority[2]),
    .desc_ready     (desc_ready[2]),
    .hold_req       (hold_req[2]),
    .verify_rx      (verify_rx[2]),
    .respond_rx     (respond_rx[2]),
    .rd_req_valid   (rd_req_valid[2]),
    .rd_req_ready   (rd_req_ready[2]),
    .rd_req_addr    (rd_req_addr[2]),
    .rd_req_express (rd_req_express[2]),
    .rd_rsp_valid   (rd_rsp_valid[2]),
    .rd_rsp_express (rd_rsp_express[2]),
    .rd_rsp_data    (rd_rsp_data[2]),
    .rd_rsp_miss    (rd_rsp_miss[2]),
    .stat_valid     (stat_valid[2]),
    .stat_ready     (stat_ready[2]),
    .stat_counter   (stat_counter[2]),
    .stat_amount    (stat_amount[2]),
    .reg_valid      (reg_valid[2]),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rvalid     (reg_rvalid[2]),
    .reg_rdata      (reg_rdata[2]),
    .irq            (port_irq[2]),
    .tx_clk_valid   (tx_clk_valid2),
    .gmii_txd       (gmii2_txd),
    .gmii_tx_en     (gmii2_tx_en),
    .gmii_tx_er     (gmii2_tx_er)
  );

  egr_port u_port3 (
    .core_clk       (core_clock),
    .tx_clk         (tx_clk3),
    .scan_clk       (scan_clk),
    .core_rst_n     (core_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7:6]),
    .scan_out       (scan_out[7:6]),
    .desc_valid     (desc_valid[3]),
    .desc_addr      (desc_addr[3]),
    .desc_length    (desc_length[3]),
    .desc_priority  (desc_priority[3]),
    .desc_ready     (desc_ready[3]),
    .hold_req       (hold_req[3]),
    .verify_rx      (verify_rx[3]),
    .respond_rx     (respond_rx[3]),
    .rd_req_valid   (rd_req_valid[3]),
    .rd_req_ready   (rd_req_ready[3]),
    .rd_req_addr    (rd_req_addr[3]),
    .rd_req_express (rd_req_express[3]),
    .rd_rsp_valid   (rd_rsp_valid[3]),
    .rd_rsp_express (rd_rsp_express[3]),
    .rd_rsp_data    (rd_rsp_data[3]),
    .rd_rsp_miss    (rd_rsp_miss[3]),
    .stat_valid     (stat_valid[3]),
    .stat_ready     (stat_ready[3]),
    .stat_counter   (stat_counter[3]),
    .stat_amount    (stat_amount[3]),
    .reg_valid      (reg_valid[3]),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rvalid     (reg_rvalid[3]),
    .reg_rdata      (reg_rdata[3]),
    .irq            (port_irq[3]),
    .tx_clk_valid   (tx_clk_valid3),
    .gmii_txd       (gmii3_txd),
    .gmii_tx_en     (gmii3_tx_en),
    .gmii_tx_er     (gmii3_tx_er)
  );

endmodule
