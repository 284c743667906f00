module verify_miter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        lane_flush,
  input  logic        preempt_enable,
  input  logic        verify_enable,
  input  logic [15:0] verify_time,
  input  logic        ctrl_update,
  input  logic        verify_rx,
  input  logic        respond_rx,
  input  logic        verify_sent,
  input  logic        respond_sent
);

  logic       design_send_verify;
  logic       design_send_respond;
  logic       design_preemption_active;
  logic [2:0] design_verify_state;
  logic       design_verify_received;
  logic       design_respond_received;
  logic       design_verify_succeeded;
  logic       design_verify_failed;
  logic       mutant_send_verify;
  logic       mutant_send_respond;
  logic       mutant_preemption_active;
  logic [2:0] mutant_verify_state;
  logic       mutant_verify_received;
  logic       mutant_respond_received;
  logic       mutant_verify_succeeded;
  logic       mutant_verify_failed;

  mm_verify u_design (
    .core_clk               (clk),
    .rst_n                  (rst_n),
    .scan_en                (scan_en),
    .lane_flush             (lane_flush),
    .preempt_enable         (preempt_enable),
    .verify_enable          (verify_enable),
    .verify_time            (verify_time),
    .ctrl_update            (ctrl_update),
    .verify_rx              (verify_rx),
    .respond_rx             (respond_rx),
    .send_verify            (design_send_verify),
    .send_respond           (design_send_respond),
    .verify_sent            (verify_sent),
    .respond_sent           (respond_sent),
    .preemption_active      (design_preemption_active),
    .verify_state           (design_verify_state),
    .verify_received_event  (design_verify_received),
    .respond_received_event (design_respond_received),
    .verify_succeeded_event (design_verify_succeeded),
    .verify_failed_event    (design_verify_failed)
  );

  mm_verify_mutant u_mutant (
    .core_clk               (clk),
    .rst_n                  (rst_n),
    .scan_en                (scan_en),
    .lane_flush             (lane_flush),
    .preempt_enable         (preempt_enable),
    .verify_enable          (verify_enable),
    .verify_time            (verify_time),
    .ctrl_update            (ctrl_update),
    .verify_rx              (verify_rx),
    .respond_rx             (respond_rx),
    .send_verify            (mutant_send_verify),
    .send_respond           (mutant_send_respond),
    .verify_sent            (verify_sent),
    .respond_sent           (respond_sent),
    .preemption_active      (mutant_preemption_active),
    .verify_state           (mutant_verify_state),
    .verify_received_event  (mutant_verify_received),
    .respond_received_event (mutant_respond_received),
    .verify_succeeded_event (mutant_verify_succeeded),
    .verify_failed_event    (mutant_verify_failed)
  );

  // a core reset up to the first clock edge, then every input free, scan_en
  // included
  logic first = 1'b1;

  always_ff @(posedge clk) first <= 1'b0;

  always_comb begin
    if (first) assume (!rst_n);
  end

  // every output in every step
  always_comb begin
    assert (design_send_verify == mutant_send_verify);
    assert (design_send_respond == mutant_send_respond);
    assert (design_preemption_active == mutant_preemption_active);
    assert (design_verify_state == mutant_verify_state);
    assert (design_verify_received == mutant_verify_received);
    assert (design_respond_received == mutant_respond_received);
    assert (design_verify_succeeded == mutant_verify_succeeded);
    assert (design_verify_failed == mutant_verify_failed);
  end

  // The inverted bit 1 makes the prescaler count 2, 1, 0, 3 where the design
  // counts 0, 1, 2, 3 in every group of four, and the carry into bit 2 comes
  // in the same cycle, so the two prescalers reach 127 together and the rest
  // of the state stays equal. These invariants make the proof inductive, and
  // the bad case leaves them out to find a difference at the outputs.
`ifndef OUTPUTS_ONLY
  always_comb begin
    assert (u_mutant.prescale == (u_design.prescale ^ {5'd0, !u_design.prescale[0], 1'b0}));
    assert (u_mutant.wait_units == u_design.wait_units);
    assert (u_mutant.waiting == u_design.waiting);
    assert (u_mutant.attempts == u_design.attempts);
  end
`endif

endmodule
