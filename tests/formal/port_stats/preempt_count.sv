module preempt_count #(
  parameter int FRAME_CYCLES = 64
) (
  input logic        reset_request_n,
  input logic        tx_clk,
  input logic        tx_clk_valid,
  input logic [15:0] other_events_next,
  input logic        express_frame_next,
  input logic        preempt_frame_next,
  input logic [2:0]  sent_class_next,
  input logic [10:0] sent_length_next,
  input logic        stat_ready_next,
  input logic [2:0]  fetch_frames_next,
  input logic [1:0]  transmit_frames_next
);

  import egr_pkg::*;

  logic        clk;
  logic        rst_n = 1'b0;
  logic [15:0] other_events;
  logic        express_frame;
  logic        preempt_frame;
  logic [2:0]  sent_class;
  logic [10:0] sent_length;
  logic        stat_ready;
  logic [2:0]  fetch_frames;
  logic [1:0]  transmit_frames;
  logic        lane_running;
  logic        lane_flush;
  logic        lane_stop_event;
  logic        lane_discard_event;
  logic [15:0] event_pulse;
  logic        design_valid;
  logic [4:0]  design_counter;
  logic [10:0] design_amount;
  logic        mutant_valid;
  logic [4:0]  mutant_counter;
  logic [10:0] mutant_amount;
  logic [3:0]  settle_cycles;
  logic [1:0]  low_cycles;
  logic [7:0]  run_cycles;
  logic [7:0]  gap_cycles;
  logic [7:0]  records_ahead;
  logic [7:0]  wait_cycles;
  logic [7:0]  take_bound;

  step_clock u_clock (
    .clk (clk)
  );

  // core reset, asserted at any time and released at a clock edge
  always_ff @(posedge clk or negedge reset_request_n) begin
    if (!reset_request_n) begin
      rst_n <= 1'b0;
    end else begin
      rst_n <= 1'b1;
    end
  end

  // event pulses of the other units from core_clk registers
  always_ff @(posedge clk) begin
    other_events <= other_events_next;
    express_frame <= express_frame_next;
    preempt_frame <= preempt_frame_next;
    sent_class <= sent_class_next;
    sent_length <= sent_length_next;
    stat_ready <= stat_ready_next;
    fetch_frames <= fetch_frames_next;
    transmit_frames <= transmit_frames_next;
  end

  // lane stops and discards from any tx clock and clock-valid
  lane_control u_lane (
    .core_clk           (clk),
    .rst_n              (rst_n),
    .core_rst_n         (rst_n),
    .test_mode          (1'b0),
    .tx_clk             (tx_clk),
    .tx_clk_valid       (tx_clk_valid),
    .tx_rst_n           (),
    .fetch_frames       (fetch_frames),
    .transmit_frames    (transmit_frames),
    .clock_valid        (),
    .lane_running       (lane_running),
    .lane_flush         (lane_flush),
    .lane_stop_event    (lane_stop_event),
    .lane_restart_event (),
    .lane_discard_event (lane_discard_event)
  );

  always_comb begin
    event_pulse = other_events;
    event_pulse[STAT_EXPRESS_FRAMES - 16] = express_frame;
    event_pulse[STAT_PREEMPT_FRAMES - 16] = preempt_frame;
    event_pulse[STAT_LANE_DISCARDS - 16] = lane_discard_event;
    event_pulse[STAT_LANE_DROPS - 16] = lane_stop_event;
  end

  stat_events u_design (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .frame_sent   (express_frame || preempt_frame),
    .sent_class   (sent_class),
    .sent_length  (sent_length),
    .event_pulse  (event_pulse),
    .stat_valid   (design_valid),
    .stat_ready   (stat_ready),
    .stat_counter (design_counter),
    .stat_amount  (design_amount)
  );

  stat_events_mutant u_mutant (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .frame_sent   (express_frame || preempt_frame),
    .sent_class   (sent_class),
    .sent_length  (sent_length),
    .event_pulse  (event_pulse),
    .stat_valid   (mutant_valid),
    .stat_ready   (stat_ready),
    .stat_counter (mutant_counter),
    .stat_amount  (mutant_amount)
  );

  // The engine's ready is never low for more than three cycles in a row. The
  // engine leaves the core reset through its own synchronizer, so the bound
  // holds from eight cycles after the port's release.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle_cycles <= '0;
      low_cycles <= '0;
    end else begin
      if (settle_cycles != 4'd8) begin
        settle_cycles <= settle_cycles + 4'd1;
      end
      if (stat_ready) begin
        low_cycles <= '0;
      end else if (low_cycles != 2'd3) begin
        low_cycles <= low_cycles + 2'd1;
      end
    end
  end

  always_comb begin
    if (settle_cycles == 4'd8) assume (stat_ready || low_cycles != 2'd3);
  end

  // one frame event at a time, each at least FRAME_CYCLES after the last one
  // and after the lane's last restart
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_cycles <= '0;
      gap_cycles <= '0;
    end else begin
      if (!lane_running) begin
        run_cycles <= '0;
      end else if (run_cycles != 8'(FRAME_CYCLES)) begin
        run_cycles <= run_cycles + 8'd1;
      end
      if (express_frame || preempt_frame) begin
        gap_cycles <= '0;
      end else if (gap_cycles != 8'(FRAME_CYCLES)) begin
        gap_cycles <= gap_cycles + 8'd1;
      end
    end
  end

  always_comb begin
    assume (!(express_frame && preempt_frame));
    if (express_frame || preempt_frame) assume (run_cycles == 8'(FRAME_CYCLES) && gap_cycles == 8'(FRAME_CYCLES));
  end

  // Bound on the cycles until the pending preemptable-frame record is taken.
  // Records ahead of it are the frame slot's two, a lane stop, discards and
  // an express frame. Each needs at most four cycles, and while discards
  // still arrive, one a cycle, at most seven of them can wait.
  assign records_ahead = 8'(u_design.frame_due) + 8'(u_design.bytes_due)
                       + 8'(u_design.g_kind[STAT_LANE_DROPS - 16].pending)
                       + 8'(u_design.g_kind[STAT_EXPRESS_FRAMES - 16].pending);
  assign wait_cycles = u_design.stat_valid ? 8'(2'd3 - low_cycles) : 8'd0;
  assign take_bound = (u_lane.discard_pending != 4'd0)
                    ? 8'(u_lane.discard_pending) + 8'd3 + 8'd4 * (records_ahead + 8'd7)
                    : wait_cycles + 8'd4 * (records_ahead + 8'(u_design.g_kind[STAT_LANE_DISCARDS - 16].pending));

  always_comb begin
    if (u_design.g_kind[STAT_PREEMPT_FRAMES - 16].pending != '0) begin
      assert (settle_cycles == 4'd8);
      if (lane_running) take_in_time : assert (take_bound + ((run_cycles < gap_cycles) ? run_cycles : gap_cycles) < 8'(FRAME_CYCLES));
    end
    assert (run_cycles <= 8'(FRAME_CYCLES) && gap_cycles <= 8'(FRAME_CYCLES) && settle_cycles <= 4'd8);
    if (settle_cycles != 4'd8) assert (run_cycles <= 8'(settle_cycles) && gap_cycles <= 8'(settle_cycles));
  end

  // the two units hold the same state
  for (genvar k = 0; k < 16; k++) begin : g_same
    always_comb begin
      assert (u_design.g_kind[k].pending == u_mutant.g_kind[k].pending);
    end
  end

  always_comb begin
    assert (u_design.frame_due == u_mutant.frame_due && u_design.bytes_due == u_mutant.bytes_due);
    if (u_design.frame_due || u_design.bytes_due) begin
      assert (u_design.slot_class == u_mutant.slot_class && u_design.slot_length == u_mutant.slot_length);
    end
  end

  always_comb begin
    single_pending : assert (!(preempt_frame && u_design.g_kind[STAT_PREEMPT_FRAMES - 16].pending != '0));
    same_valid : assert (design_valid == mutant_valid);
    if (design_valid) same_record : assert (design_counter == mutant_counter && design_amount == mutant_amount);
  end

endmodule
