module record_take (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        lane_flush,
  input  logic        preemption_active,
  input  logic [1:0]  add_frag_size,
  input  logic        hold_req,
  input  logic        send_verify,
  input  logic        send_respond,
  input  logic        express_record_valid,
  input  logic [10:0] express_record_length,
  input  logic [2:0]  express_record_class,
  input  logic        preempt_record_valid,
  input  logic [10:0] preempt_record_length,
  input  logic [2:0]  preempt_record_class,
  input  logic [31:0] express_word,
  input  logic [4:0]  express_fill,
  input  logic [31:0] preempt_word,
  input  logic        preempt_word_valid,
  input  logic [9:0]  preempt_fill,
  input  logic        tx_ready
);

  logic express_record_take;
  logic preempt_record_take;

  mm_transmit u_transmit (
    .core_clk              (core_clk),
    .rst_n                 (rst_n),
    .scan_en               (1'b0),
    .lane_flush            (lane_flush),
    .preemption_active     (preemption_active),
    .add_frag_size         (add_frag_size),
    .hold_req              (hold_req),
    .send_verify           (send_verify),
    .send_respond          (send_respond),
    .verify_sent           (),
    .respond_sent          (),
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
    .express_take          (),
    .preempt_word          (preempt_word),
    .preempt_word_valid    (preempt_word_valid),
    .preempt_fill          (preempt_fill),
    .preempt_take          (),
    .express_skipping      (),
    .preempt_skipping      (),
    .tx_valid              (),
    .tx_ready              (tx_ready),
    .tx_data               (),
    .tx_en                 (),
    .tx_er                 (),
    .tx_count              (),
    .transmit_frames       (),
    .config_boundary       (),
    .express_frame_event   (),
    .preempt_frame_event   (),
    .sent_class            (),
    .sent_length           (),
    .continuation_event    (),
    .express_split_event   (),
    .underrun_split_event  (),
    .hold_split_event      (),
    .abort_event           ()
  );

  // in every state, whatever its inputs
  always_comb begin
    if (express_record_take) assert (express_record_valid);
    if (preempt_record_take) assert (preempt_record_valid);
  end

endmodule
