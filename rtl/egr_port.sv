module egr_port (
  input  logic        core_clk,
  input  logic        tx_clk,
  input  logic        scan_clk,
  input  logic        core_rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out,

  input  logic        desc_valid,
  input  logic [15:0] desc_addr,
  input  logic [10:0] desc_length,
  input  logic [2:0]  desc_priority,
  output logic [7:0]  desc_ready,
  input  logic        hold_req,
  input  logic        verify_rx,
  input  logic        respond_rx,

  output logic        rd_req_valid,
  input  logic        rd_req_ready,
  output logic [15:0] rd_req_addr,
  output logic        rd_req_express,
  input  logic        rd_rsp_valid,
  input  logic        rd_rsp_express,
  input  logic [63:0] rd_rsp_data,
  input  logic        rd_rsp_miss,

  output logic        stat_valid,
  input  logic        stat_ready,
  output logic [4:0]  stat_counter,
  output logic [10:0] stat_amount,

  input  logic        reg_valid,
  input  logic        reg_write,
  input  logic [3:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_rvalid,
  output logic [31:0] reg_rdata,
  output logic [3:0]  irq,

  input  logic        tx_clk_valid,
  output logic [7:0]  gmii_txd,
  output logic        gmii_tx_en,
  output logic        gmii_tx_er
);

  import egr_pkg::*;

  localparam int COUNT_BITS = $clog2(QUEUE_DEPTH + 1);

  logic root_core_clk;
  logic root_tx_clk;
  logic rst_n;
  logic tx_rst_n;

  logic        pin_desc_valid;
  logic [15:0] pin_desc_addr;
  logic [10:0] pin_desc_length;
  logic [2:0]  pin_desc_priority;
  logic        pin_hold_req;
  logic        pin_verify_rx;
  logic        pin_respond_rx;
  logic        pin_rsp_valid;
  logic        pin_rsp_express;
  logic [63:0] pin_rsp_data;
  logic        pin_rsp_miss;
  logic        pin_reg_valid;
  logic        pin_reg_write;
  logic [3:0]  pin_reg_addr;
  logic [31:0] pin_reg_wdata;

  logic                                  push;
  logic [CLASS_BITS-1:0]                 push_class;
  logic [31:0]                           push_entry;
  logic                                  pop;
  logic [CLASS_BITS-1:0]                 pop_class;
  logic [31:0]                           pop_entry;
  logic [TRAFFIC_CLASSES-1:0]            class_waiting;
  logic [TRAFFIC_CLASSES*COUNT_BITS-1:0] class_count;

  logic        start_express;
  logic        start_preempt;
  logic [15:0] frame_addr;
  logic [10:0] frame_length;
  logic [2:0]  frame_class;
  logic        express_free;
  logic        preempt_free;
  logic        express_miss;
  logic        preempt_miss;

  logic        preempt_enable;
  logic        verify_enable;
  logic [1:0]  add_frag_size;
  logic [15:0] verify_time;
  logic        ctrl_update;
  logic [23:0] class_map;
  logic        class_map_write;
  logic [7:0]  express_map;

  logic        express_write;
  logic        preempt_write;
  logic [63:0] write_data;
  logic        write_half;
  logic        express_release;
  logic        preempt_release;
  logic        express_skipping;
  logic        preempt_skipping;

  logic        express_record_valid;
  logic [10:0] express_record_length;
  logic [2:0]  express_record_class;
  logic        express_record_take;
  logic        preempt_record_valid;
  logic [10:0] preempt_record_length;
  logic [2:0]  preempt_record_class;
  logic        preempt_record_take;

  logic        express_take;
  logic [31:0] express_word;
  logic [4:0]  express_fill;
  logic        preempt_take;
  logic [31:0] preempt_word;
  logic        preempt_word_valid;
  logic [9:0]  preempt_fill;

  logic        preemption_active;
  logic [2:0]  verify_state;
  logic        send_verify;
  logic        send_respond;
  logic        verify_sent;
  logic        respond_sent;

  logic        tx_valid;
  logic        tx_ready;
  logic [31:0] tx_data;
  logic [3:0]  tx_en;
  logic [3:0]  tx_er;
  logic [2:0]  tx_count;
  logic        fifo_write;
  logic [9:0]  fifo_entry;
  logic        fifo_full;

  logic [2:0]  fetch_frames;
  logic [1:0]  transmit_frames;
  logic        config_boundary;
  logic        clock_valid;
  logic        lane_running;
  logic        lane_flush;

  logic        read_miss_event;
  logic        express_frame_event;
  logic        preempt_frame_event;
  logic [2:0]  sent_class;
  logic [10:0] sent_length;
  logic        continuation_event;
  logic        express_split_event;
  logic        underrun_split_event;
  logic        hold_split_event;
  logic        abort_event;
  logic        verify_received_event;
  logic        respond_received_event;
  logic        verify_succeeded_event;
  logic        verify_failed_event;
  logic        lane_stop_event;
  logic        lane_restart_event;
  logic        lane_discard_event;
  logic [15:0] event_pulse;

  // clock roots and core reset
  clock_mux u_core_clock_mux (
    .func_clk    (core_clk),
    .test_clk    (scan_clk),
    .select_test (test_mode),
    .clk         (root_core_clk)
  );

  clock_mux u_tx_clock_mux (
    .func_clk    (tx_clk),
    .test_clk    (scan_clk),
    .select_test (test_mode),
    .clk         (root_tx_clk)
  );

  reset_sync u_core_reset (
    .clk         (root_core_clk),
    .async_rst_n (core_rst_n),
    .test_mode   (test_mode),
    .test_rst_n  (core_rst_n),
    .rst_n       (rst_n)
  );

  // scan chains are stitched by the flow
  assign scan_out = 2'b00;

  // pin registers
  always_ff @(posedge root_core_clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_desc_valid <= 1'b0;
      pin_hold_req <= 1'b0;
      pin_verify_rx <= 1'b0;
      pin_respond_rx <= 1'b0;
      pin_rsp_valid <= 1'b0;
      pin_reg_valid <= 1'b0;
    end else begin
      pin_desc_valid <= desc_valid;
      pin_hold_req <= hold_req;
      pin_verify_rx <= verify_rx;
      pin_respond_rx <= respond_rx;
      pin_rsp_valid <= rd_rsp_valid;
      pin_reg_valid <= reg_valid;
    end
  end

  always_ff @(posedge root_core_clk) begin
    pin_desc_addr <= desc_addr;
    pin_desc_length <= desc_length;
    pin_desc_priority <= desc_priority;
    pin_rsp_express <= rd_rsp_express;
    pin_rsp_data <= rd_rsp_data;
    pin_rsp_miss <= rd_rsp_miss;
    pin_reg_write <= reg_write;
    pin_reg_addr <= reg_addr;
    pin_reg_wdata <= reg_wdata;
  end

  // queues and scheduling
  desc_intake u_intake (
    .clk             (root_core_clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .desc_valid      (pin_desc_valid),
    .desc_addr       (pin_desc_addr),
    .desc_length     (pin_desc_length),
    .desc_priority   (pin_desc_priority),
    .desc_ready      (desc_ready),
    .class_map       (class_map),
    .class_map_write (class_map_write),
    .class_count     (class_count),
    .push            (push),
    .push_class      (push_class),
    .push_entry      (push_entry)
  );

  tc_queues u_queues (
    .clk           (root_core_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .push          (push),
    .push_class    (push_class),
    .push_entry    (push_entry),
    .pop           (pop),
    .pop_class     (pop_class),
    .pop_entry     (pop_entry),
    .class_waiting (class_waiting),
    .class_count   (class_count)
  );

  assign express_miss = pin_rsp_valid && pin_rsp_miss && pin_rsp_express;
  assign preempt_miss = pin_rsp_valid && pin_rsp_miss && !pin_rsp_express;

  tx_scheduler u_scheduler (
    .clk           (root_core_clk),
    .rst_n         (rst_n),
    .class_waiting (class_waiting),
    .express_map   (express_map),
    .express_free  (express_free),
    .preempt_free  (preempt_free),
    .express_miss  (express_miss),
    .preempt_miss  (preempt_miss),
    .lane_running  (lane_running),
    .frame_leave   (express_frame_event || preempt_frame_event || abort_event),
    .leave_class   (sent_class),
    .pop           (pop),
    .pop_class     (pop_class),
    .pop_entry     (pop_entry),
    .start_express (start_express),
    .start_preempt (start_preempt),
    .frame_addr    (frame_addr),
    .frame_length  (frame_length),
    .frame_class   (frame_class)
  );

  // stream path
  pb_fetch u_fetch (
    .core_clk              (root_core_clk),
    .rst_n                 (rst_n),
    .scan_en               (scan_en),
    .lane_flush            (lane_flush),
    .start_express         (start_express),
    .start_preempt         (start_preempt),
    .frame_addr            (frame_addr),
    .frame_length          (frame_length),
    .frame_class           (frame_class),
    .express_free          (express_free),
    .preempt_free          (preempt_free),
    .rd_req_valid          (rd_req_valid),
    .rd_req_ready          (rd_req_ready),
    .rd_req_addr           (rd_req_addr),
    .rd_req_express        (rd_req_express),
    .rsp_valid             (pin_rsp_valid),
    .rsp_express           (pin_rsp_express),
    .rsp_data              (pin_rsp_data),
    .rsp_miss              (pin_rsp_miss),
    .express_write         (express_write),
    .preempt_write         (preempt_write),
    .write_data            (write_data),
    .write_half            (write_half),
    .express_release       (express_release),
    .preempt_release       (preempt_release),
    .express_skipping      (express_skipping),
    .preempt_skipping      (preempt_skipping),
    .express_record_valid  (express_record_valid),
    .express_record_length (express_record_length),
    .express_record_class  (express_record_class),
    .express_record_take   (express_record_take),
    .preempt_record_valid  (preempt_record_valid),
    .preempt_record_length (preempt_record_length),
    .preempt_record_class  (preempt_record_class),
    .preempt_record_take   (preempt_record_take),
    .fetch_frames          (fetch_frames),
    .read_miss_event       (read_miss_event)
  );

  express_fifo u_express_fifo (
    .core_clk        (root_core_clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .lane_flush      (lane_flush),
    .express_write   (express_write),
    .write_data      (write_data),
    .write_half      (write_half),
    .express_take    (express_take),
    .express_word    (express_word),
    .express_fill    (express_fill),
    .express_release (express_release)
  );

  frag_buffer u_frag_buffer (
    .core_clk           (root_core_clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .lane_flush         (lane_flush),
    .preempt_write      (preempt_write),
    .write_data         (write_data),
    .write_half         (write_half),
    .preempt_take       (preempt_take),
    .preempt_word       (preempt_word),
    .preempt_word_valid (preempt_word_valid),
    .preempt_fill       (preempt_fill),
    .preempt_release    (preempt_release)
  );

  mm_transmit u_transmit (
    .core_clk              (root_core_clk),
    .rst_n                 (rst_n),
    .scan_en               (scan_en),
    .lane_flush            (lane_flush),
    .preemption_active     (preemption_active),
    .add_frag_size         (add_frag_size),
    .hold_req              (pin_hold_req),
    .send_verify           (send_verify),
    .send_respond          (send_respond),
    .verify_sent           (verify_sent),
    .respond_sent          (respond_sent),
    .express_record_valid  (express_record_valid),
    .express_record_length (express_record_length),
    .express_record_class  (express_record_class),
    .express_record_take   (express_record_take),
    .preempt_record_valid  (preempt_record_valid),
    .preempt_record_length (preempt_record_length),
    .preempt_record_class  (preempt_record_class),
    .preempt_record_take   (preempt_record_take),
    .express_word          (express_word),
    .express_fill          (express_fill),
    .express_take          (express_take),
    .preempt_word          (preempt_word),
    .preempt_word_valid    (preempt_word_valid),
    .preempt_fill          (preempt_fill),
    .preempt_take          (preempt_take),
    .express_skipping      (express_skipping),
    .preempt_skipping      (preempt_skipping),
    .tx_valid              (tx_valid),
    .tx_ready              (tx_ready),
    .tx_data               (tx_data),
    .tx_en                 (tx_en),
    .tx_er                 (tx_er),
    .tx_count              (tx_count),
    .transmit_frames       (transmit_frames),
    .config_boundary       (config_boundary),
    .express_frame_event   (express_frame_event),
    .preempt_frame_event   (preempt_frame_event),
    .sent_class            (sent_class),
    .sent_length           (sent_length),
    .continuation_event    (continuation_event),
    .express_split_event   (express_split_event),
    .underrun_split_event  (underrun_split_event),
    .hold_split_event      (hold_split_event),
    .abort_event           (abort_event)
  );

  mm_verify u_verify (
    .core_clk               (root_core_clk),
    .rst_n                  (rst_n),
    .scan_en                (scan_en),
    .lane_flush             (lane_flush),
    .preempt_enable         (preempt_enable),
    .verify_enable          (verify_enable),
    .verify_time            (verify_time),
    .ctrl_update            (ctrl_update),
    .verify_rx              (pin_verify_rx),
    .respond_rx             (pin_respond_rx),
    .send_verify            (send_verify),
    .send_respond           (send_respond),
    .verify_sent            (verify_sent),
    .respond_sent           (respond_sent),
    .preemption_active      (preemption_active),
    .verify_state           (verify_state),
    .verify_received_event  (verify_received_event),
    .respond_received_event (respond_received_event),
    .verify_succeeded_event (verify_succeeded_event),
    .verify_failed_event    (verify_failed_event)
  );

  tx_gearbox u_gearbox (
    .core_clk   (root_core_clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .lane_flush (lane_flush),
    .tx_valid   (tx_valid),
    .tx_ready   (tx_ready),
    .tx_data    (tx_data),
    .tx_en      (tx_en),
    .tx_er      (tx_er),
    .tx_count   (tx_count),
    .fifo_write (fifo_write),
    .fifo_entry (fifo_entry),
    .fifo_full  (fifo_full)
  );

  tx_async_fifo u_tx_fifo (
    .core_clk   (root_core_clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .lane_flush (lane_flush),
    .fifo_write (fifo_write),
    .fifo_entry (fifo_entry),
    .fifo_full  (fifo_full),
    .tx_clk     (root_tx_clk),
    .tx_rst_n   (tx_rst_n),
    .gmii_txd   (gmii_txd),
    .gmii_tx_en (gmii_tx_en),
    .gmii_tx_er (gmii_tx_er)
  );

  lane_control u_lane (
    .core_clk           (root_core_clk),
    .rst_n              (rst_n),
    .core_rst_n         (core_rst_n),
    .test_mode          (test_mode),
    .tx_clk             (root_tx_clk),
    .tx_clk_valid       (tx_clk_valid),
    .tx_rst_n           (tx_rst_n),
    .fetch_frames       (fetch_frames),
    .transmit_frames    (transmit_frames),
    .clock_valid        (clock_valid),
    .lane_running       (lane_running),
    .lane_flush         (lane_flush),
    .lane_stop_event    (lane_stop_event),
    .lane_restart_event (lane_restart_event),
    .lane_discard_event (lane_discard_event)
  );

  // registers and events
  port_regs u_regs (
    .clk                    (root_core_clk),
    .rst_n                  (rst_n),
    .scan_en                (scan_en),
    .reg_valid              (pin_reg_valid),
    .reg_write              (pin_reg_write),
    .reg_addr               (pin_reg_addr),
    .reg_wdata              (pin_reg_wdata),
    .reg_rvalid             (reg_rvalid),
    .reg_rdata              (reg_rdata),
    .config_boundary        (config_boundary),
    .preempt_enable         (preempt_enable),
    .verify_enable          (verify_enable),
    .add_frag_size          (add_frag_size),
    .verify_time            (verify_time),
    .ctrl_update            (ctrl_update),
    .class_map              (class_map),
    .class_map_write        (class_map_write),
    .express_map            (express_map),
    .verify_state           (verify_state),
    .preemption_active      (preemption_active),
    .lane_running           (lane_running),
    .hold_req               (pin_hold_req),
    .clock_valid            (clock_valid),
    .class_count            (class_count),
    .lane_stop_event        (lane_stop_event),
    .lane_restart_event     (lane_restart_event),
    .verify_succeeded_event (verify_succeeded_event),
    .verify_failed_event    (verify_failed_event),
    .irq                    (irq)
  );

  always_comb begin
    event_pulse = '0;
    event_pulse[STAT_DESC_ACCEPTED - 16]    = pin_desc_valid;
    event_pulse[STAT_EXPRESS_FRAMES - 16]   = express_frame_event;
    event_pulse[STAT_PREEMPT_FRAMES - 16]   = preempt_frame_event;
    event_pulse[STAT_CONTINUATIONS - 16]    = continuation_event;
    event_pulse[STAT_EXPRESS_SPLITS - 16]   = express_split_event;
    event_pulse[STAT_UNDERRUN_SPLITS - 16]  = underrun_split_event;
    event_pulse[STAT_HOLD_SPLITS - 16]      = hold_split_event;
    event_pulse[STAT_ABORTS - 16]           = abort_event;
    event_pulse[STAT_LANE_DISCARDS - 16]    = lane_discard_event;
    event_pulse[STAT_LANE_DROPS - 16]       = lane_stop_event;
    event_pulse[STAT_READ_MISSES - 16]      = read_miss_event;
    event_pulse[STAT_VERIFY_SENT - 16]      = verify_sent;
    event_pulse[STAT_RESPOND_SENT - 16]     = respond_sent;
    event_pulse[STAT_VERIFY_RECEIVED - 16]  = verify_received_event;
    event_pulse[STAT_RESPOND_RECEIVED - 16] = respond_received_event;
    event_pulse[STAT_VERIFY_FAILURES - 16]  = verify_failed_event;
  end

  stat_events u_stats (
    .clk          (root_core_clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .frame_sent   (express_frame_event || preempt_frame_event),
    .sent_class   (sent_class),
    .sent_length  (sent_length),
    .event_pulse  (event_pulse),
    .stat_valid   (stat_valid),
    .stat_ready   (stat_ready),
    .stat_counter (stat_counter),
    .stat_amount  (stat_amount)
  );

endmodule
