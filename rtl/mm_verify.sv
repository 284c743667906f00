module mm_verify (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        lane_flush,

  input  logic        preempt_enable,
  input  logic        verify_enable,
  input  logic [15:0] verify_time,
  input  logic        ctrl_update,

  input  logic        verify_rx,
  input  logic        respond_rx,
  output logic        send_verify,
  output logic        send_respond,
  input  logic        verify_sent,
  input  logic        respond_sent,

  output logic        preemption_active,
  output logic [2:0]  verify_state,

  output logic        verify_received_event,
  output logic        respond_received_event,
  output logic        verify_succeeded_event,
  output logic        verify_failed_event
);

  localparam logic [2:0] DISABLED   = 3'd0;
  localparam logic [2:0] INITIAL    = 3'd1;
  localparam logic [2:0] VERIFYING  = 3'd2;
  localparam logic [2:0] SUCCEEDED  = 3'd3;
  localparam logic [2:0] FAILED     = 3'd4;

  logic        enabled;
  logic        waiting;
  logic [6:0]  prescale;
  logic [15:0] wait_units;
  logic        wait_over;
  logic [1:0]  attempts;
  logic        verify_done;
  logic        timer_start;
  logic        timer_stop;
  logic        timer_count;
  logic        prescale_clk;
  logic        units_clk;

  assign enabled = preempt_enable && verify_enable;
  // a verify still on the wire when the respond arrives leaves SUCCEEDED as it is
  assign verify_done = verify_sent && (verify_state == INITIAL || verify_state == VERIFYING);
  // a wait ends only in VERIFYING: a respond that has just left it ends the wait
  assign wait_over = waiting && (verify_state == VERIFYING) && (prescale == 7'd127) && (wait_units == 16'd1);

  assign verify_succeeded_event = (verify_state == VERIFYING) && respond_rx && !lane_flush && !ctrl_update;
  assign verify_failed_event = wait_over && (attempts == 2'd3) && !respond_rx && !lane_flush
                            && !ctrl_update;

  // verify state
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      verify_state <= DISABLED;
      send_verify <= 1'b0;
      attempts <= '0;
    end else if (!enabled) begin
      verify_state <= DISABLED;
      send_verify <= 1'b0;
      attempts <= '0;
    end else if (verify_state == DISABLED || ctrl_update || lane_flush) begin
      verify_state <= INITIAL;
      send_verify <= 1'b1;
      attempts <= '0;
    end else if (verify_succeeded_event) begin
      verify_state <= SUCCEEDED;
      send_verify <= 1'b0;
    end else if (verify_failed_event) begin
      verify_state <= FAILED;
    end else if (verify_done) begin
      verify_state <= VERIFYING;
      send_verify <= 1'b0;
      attempts <= attempts + 2'd1;
    end else if (wait_over) begin
      send_verify <= 1'b1;
    end
  end

  // response timer, VERIFY_TIME units of 128 cycles from the end of the verify
  assign timer_start = verify_done && enabled && !lane_flush && !ctrl_update;
  assign timer_stop = wait_over || verify_state != VERIFYING || !enabled || lane_flush || ctrl_update;
  assign timer_count = waiting && !timer_start && !timer_stop;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting <= 1'b0;
    end else if (verify_done && enabled && !lane_flush && !ctrl_update) begin
      waiting <= 1'b1;
    end else if (wait_over || verify_state != VERIFYING || !enabled || lane_flush
                 || ctrl_update) begin
      waiting <= 1'b0;
    end
  end

  clock_gate u_prescale_gate (
    .clk       (core_clk),
    .enable    (timer_start || timer_count || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (prescale_clk)
  );

  always_ff @(posedge prescale_clk or negedge rst_n) begin
    if (!rst_n) begin
      prescale <= '0;
    end else if (timer_start) begin
      prescale <= '0;
    end else begin
      prescale <= prescale + 7'd1;
    end
  end

  clock_gate u_units_gate (
    .clk       (core_clk),
    .enable    (timer_start || (timer_count && prescale == 7'd127) || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (units_clk)
  );

  always_ff @(posedge units_clk or negedge rst_n) begin
    if (!rst_n) begin
      wait_units <= '0;
    end else if (timer_start) begin
      wait_units <= (verify_time == 16'd0) ? 16'd1 : verify_time;
    end else begin
      wait_units <= wait_units - 16'd1;
    end
  end

  timer_starts : assert property (@(posedge core_clk) disable iff (!rst_n)
    !$past(timer_start) || (prescale == '0 && wait_units != '0));

  // respond requests, a new pulse wins over the one just sent
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      send_respond <= 1'b0;
    end else if (verify_rx && preempt_enable && !lane_flush) begin
      send_respond <= 1'b1;
    end else if (respond_sent || lane_flush) begin
      send_respond <= 1'b0;
    end
  end

  assign preemption_active = preempt_enable && (!verify_enable || verify_state == SUCCEEDED);
  assign verify_received_event = verify_rx;
  assign respond_received_event = respond_rx;

endmodule
