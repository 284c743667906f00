module capture_miter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [7:0]  class_waiting,
  input  logic [7:0]  express_map,
  input  logic        express_free,
  input  logic        preempt_free,
  input  logic        express_miss,
  input  logic        preempt_miss,
  input  logic        lane_running,
  input  logic        frame_leave,
  input  logic [2:0]  leave_class,
  input  logic [31:0] ram_data
);

  logic [31:0] pop_entry;
  logic        design_pop;
  logic [2:0]  design_pop_class;
  logic        design_start_express;
  logic        design_start_preempt;
  logic [15:0] design_frame_addr;
  logic [10:0] design_frame_length;
  logic [2:0]  design_frame_class;
  logic        mutant_pop;
  logic [2:0]  mutant_pop_class;
  logic        mutant_start_express;
  logic        mutant_start_preempt;
  logic [15:0] mutant_frame_addr;
  logic [10:0] mutant_frame_length;
  logic [2:0]  mutant_frame_class;

  // queue memory read port
  // Its output changes only at a clock edge with the read enable high, which
  // tc_queues drives from pop, and may then take any value. Both schedulers
  // share it while their pops agree, which is asserted below.
  always_ff @(posedge clk) begin
    if (design_pop) pop_entry <= ram_data;
  end

  tx_scheduler u_design (
    .clk           (clk),
    .rst_n         (rst_n),
    .class_waiting (class_waiting),
    .express_map   (express_map),
    .express_free  (express_free),
    .preempt_free  (preempt_free),
    .express_miss  (express_miss),
    .preempt_miss  (preempt_miss),
    .lane_running  (lane_running),
    .frame_leave   (frame_leave),
    .leave_class   (leave_class),
    .pop           (design_pop),
    .pop_class     (design_pop_class),
    .pop_entry     (pop_entry),
    .start_express (design_start_express),
    .start_preempt (design_start_preempt),
    .frame_addr    (design_frame_addr),
    .frame_length  (design_frame_length),
    .frame_class   (design_frame_class)
  );

  tx_scheduler_mutant u_mutant (
    .clk           (clk),
    .rst_n         (rst_n),
    .class_waiting (class_waiting),
    .express_map   (express_map),
    .express_free  (express_free),
    .preempt_free  (preempt_free),
    .express_miss  (express_miss),
    .preempt_miss  (preempt_miss),
    .lane_running  (lane_running),
    .frame_leave   (frame_leave),
    .leave_class   (leave_class),
    .pop           (mutant_pop),
    .pop_class     (mutant_pop_class),
    .pop_entry     (pop_entry),
    .start_express (mutant_start_express),
    .start_preempt (mutant_start_preempt),
    .frame_addr    (mutant_frame_addr),
    .frame_length  (mutant_frame_length),
    .frame_class   (mutant_frame_class)
  );

  // from a core reset in the first cycle; later resets are free
  logic first = 1'b1;
  always_ff @(posedge clk) first <= 1'b0;

  always_comb begin
    if (first) assume (!rst_n);
    if (!first) begin
      assert (design_pop == mutant_pop);
      assert (design_pop_class == mutant_pop_class);
      assert (design_start_express == mutant_start_express);
      assert (design_start_preempt == mutant_start_preempt);
      if (design_start_express || design_start_preempt) begin
        assert (design_frame_addr == mutant_frame_addr);
        assert (design_frame_length == mutant_frame_length);
        assert (design_frame_class == mutant_frame_class);
      end
    end
  end

endmodule
