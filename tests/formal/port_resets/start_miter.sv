module start_miter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [7:0]  class_waiting,
  input  logic [7:0]  express_map,
  input  logic        lane_running,
  input  logic        frame_leave,
  input  logic [2:0]  leave_class,
  input  logic [31:0] ram_data,
  input  logic        rd_req_ready,
  input  logic        rsp_valid,
  input  logic        rsp_express,
  input  logic [63:0] rsp_data,
  input  logic        rsp_miss,
  input  logic        express_release,
  input  logic        preempt_release,
  input  logic        express_skipping,
  input  logic        preempt_skipping,
  input  logic        express_record_take,
  input  logic        preempt_record_take
);

  logic        express_miss;
  logic        preempt_miss;
  logic [31:0] pop_entry;

  logic        design_pop;
  logic [2:0]  design_pop_class;
  logic        design_start_express;
  logic        design_start_preempt;
  logic [15:0] design_frame_addr;
  logic [10:0] design_frame_length;
  logic [2:0]  design_frame_class;
  logic        design_express_free;
  logic        design_preempt_free;
  logic        design_rd_req_valid;
  logic [15:0] design_rd_req_addr;
  logic        design_rd_req_express;
  logic        design_express_write;
  logic        design_preempt_write;
  logic [63:0] design_write_data;
  logic        design_write_half;
  logic        design_express_record_valid;
  logic [10:0] design_express_record_length;
  logic [2:0]  design_express_record_class;
  logic        design_preempt_record_valid;
  logic [10:0] design_preempt_record_length;
  logic [2:0]  design_preempt_record_class;
  logic [2:0]  design_fetch_frames;
  logic        design_read_miss_event;

  logic        mutant_pop;
  logic [2:0]  mutant_pop_class;
  logic        mutant_start_express;
  logic        mutant_start_preempt;
  logic [15:0] mutant_frame_addr;
  logic [10:0] mutant_frame_length;
  logic [2:0]  mutant_frame_class;
  logic        mutant_express_free;
  logic        mutant_preempt_free;
  logic        mutant_rd_req_valid;
  logic [15:0] mutant_rd_req_addr;
  logic        mutant_rd_req_express;
  logic        mutant_express_write;
  logic        mutant_preempt_write;
  logic [63:0] mutant_write_data;
  logic        mutant_write_half;
  logic        mutant_express_record_valid;
  logic [10:0] mutant_express_record_length;
  logic [2:0]  mutant_express_record_class;
  logic        mutant_preempt_record_valid;
  logic [10:0] mutant_preempt_record_length;
  logic [2:0]  mutant_preempt_record_class;
  logic [2:0]  mutant_fetch_frames;
  logic        mutant_read_miss_event;

  // misses as egr_port decodes them from the response pins
  assign express_miss = rsp_valid && rsp_miss && rsp_express;
  assign preempt_miss = rsp_valid && rsp_miss && !rsp_express;

  // queue memory read port, shared while the pops agree
  always_ff @(posedge clk) begin
    if (design_pop) pop_entry <= ram_data;
  end

  // port as built
  tx_scheduler u_design_scheduler (
    .clk           (clk),
    .rst_n         (rst_n),
    .class_waiting (class_waiting),
    .express_map   (express_map),
    .express_free  (design_express_free),
    .preempt_free  (design_preempt_free),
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

  pb_fetch u_design_fetch (
    .core_clk              (clk),
    .rst_n                 (rst_n),
    .scan_en               (1'b0),
    .lane_flush            (!lane_running),
    .start_express         (design_start_express),
    .start_preempt         (design_start_preempt),
    .frame_addr            (design_frame_addr),
    .frame_length          (design_frame_length),
    .frame_class           (design_frame_class),
    .express_free          (design_express_free),
    .preempt_free          (design_preempt_free),
    .rd_req_valid          (design_rd_req_valid),
    .rd_req_ready          (rd_req_ready),
    .rd_req_addr           (design_rd_req_addr),
    .rd_req_express        (design_rd_req_express),
    .rsp_valid             (rsp_valid),
    .rsp_express           (rsp_express),
    .rsp_data              (rsp_data),
    .rsp_miss              (rsp_miss),
    .express_write         (design_express_write),
    .preempt_write         (design_preempt_write),
    .write_data            (design_write_data),
    .write_half            (design_write_half),
    .express_release       (express_release),
    .preempt_release       (preempt_release),
    .express_skipping      (express_skipping),
    .preempt_skipping      (preempt_skipping),
    .express_record_valid  (design_express_record_valid),
    .express_record_length (design_express_record_length),
    .express_record_class  (design_express_record_class),
    .express_record_take   (express_record_take),
    .preempt_record_valid  (design_preempt_record_valid),
    .preempt_record_length (design_preempt_record_length),
    .preempt_record_class  (design_preempt_record_class),
    .preempt_record_take   (preempt_record_take),
    .fetch_frames          (design_fetch_frames),
    .read_miss_event       (design_read_miss_event)
  );

  // port with the mutant scheduler
  tx_scheduler_mutant u_mutant_scheduler (
    .clk           (clk),
    .rst_n         (rst_n),
    .class_waiting (class_waiting),
    .express_map   (express_map),
    .express_free  (mutant_express_free),
    .preempt_free  (mutant_preempt_free),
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

  pb_fetch u_mutant_fetch (
    .core_clk              (clk),
    .rst_n                 (rst_n),
    .scan_en               (1'b0),
    .lane_flush            (!lane_running),
    .start_express         (mutant_start_express),
    .start_preempt         (mutant_start_preempt),
    .frame_addr            (mutant_frame_addr),
    .frame_length          (mutant_frame_length),
    .frame_class           (mutant_frame_class),
    .express_free          (mutant_express_free),
    .preempt_free          (mutant_preempt_free),
    .rd_req_valid          (mutant_rd_req_valid),
    .rd_req_ready          (rd_req_ready),
    .rd_req_addr           (mutant_rd_req_addr),
    .rd_req_express        (mutant_rd_req_express),
    .rsp_valid             (rsp_valid),
    .rsp_express           (rsp_express),
    .rsp_data              (rsp_data),
    .rsp_miss              (rsp_miss),
    .express_write         (mutant_express_write),
    .preempt_write         (mutant_preempt_write),
    .write_data            (mutant_write_data),
    .write_half            (mutant_write_half),
    .express_release       (express_release),
    .preempt_release       (preempt_release),
    .express_skipping      (express_skipping),
    .preempt_skipping      (preempt_skipping),
    .express_record_valid  (mutant_express_record_valid),
    .express_record_length (mutant_express_record_length),
    .express_record_class  (mutant_express_record_class),
    .express_record_take   (express_record_take),
    .preempt_record_valid  (mutant_preempt_record_valid),
    .preempt_record_length (mutant_preempt_record_length),
    .preempt_record_class  (mutant_preempt_record_class),
    .preempt_record_take   (preempt_record_take),
    .fetch_frames          (mutant_fetch_frames),
    .read_miss_event       (mutant_read_miss_event)
  );

  // power-up in reset
  // Both ports start from the same power-up values in the registers that have
  // no reset. The mutant's start has none either, so it starts free, which
  // covers any power-up value and any value that it holds when a later reset
  // asserts.
  logic first = 1'b1;
  always_ff @(posedge clk) first <= 1'b0;

  always_comb begin
    if (first) begin
      assume (!rst_n);
      assume (u_design_scheduler.frame_addr == u_mutant_scheduler.frame_addr);
      assume (u_design_scheduler.frame_length == u_mutant_scheduler.frame_length);
      assume (u_design_scheduler.frame_class == u_mutant_scheduler.frame_class);
      assume (u_design_fetch.g_stream[0].slot_addr == u_mutant_fetch.g_stream[0].slot_addr);
      assume (u_design_fetch.g_stream[0].slot_words == u_mutant_fetch.g_stream[0].slot_words);
      assume (u_design_fetch.g_stream[0].slot_half == u_mutant_fetch.g_stream[0].slot_half);
      assume (u_design_fetch.g_stream[0].queue_length == u_mutant_fetch.g_stream[0].queue_length);
      assume (u_design_fetch.g_stream[0].queue_class == u_mutant_fetch.g_stream[0].queue_class);
      assume (u_design_fetch.g_stream[1].slot_addr == u_mutant_fetch.g_stream[1].slot_addr);
      assume (u_design_fetch.g_stream[1].slot_words == u_mutant_fetch.g_stream[1].slot_words);
      assume (u_design_fetch.g_stream[1].slot_half == u_mutant_fetch.g_stream[1].slot_half);
      assume (u_design_fetch.g_stream[1].queue_length == u_mutant_fetch.g_stream[1].queue_length);
      assume (u_design_fetch.g_stream[1].queue_class == u_mutant_fetch.g_stream[1].queue_class);
    end
  end

  // environment of the two units
  // lane_control clears lane_running with the same reset, and the lane stays
  // stopped after a core reset until its clock is seen to run (interface
  // manual, Lane restart). The transmitter takes a record only when it is
  // valid, which the record_take proof shows of mm_transmit. The port's
  // response pin register is reset with the port. Every response answers a
  // request that transferred (interface manual, Packet-buffer read
  // interface), and for 32 cycles after a core reset the block drops every
  // response (What each reset does), so none answers a read from before the
  // reset. A flush leaves its reads outstanding until their responses are
  // dropped.
  always_comb begin
    if (!rst_n) assume (!lane_running);
    if (express_record_take) assume (design_express_record_valid);
    if (preempt_record_take) assume (design_preempt_record_valid);
    if (rsp_valid) begin
      assume (rst_n);
      if (rsp_express) assume (u_design_fetch.g_stream[1].outstanding != 4'd0);
      if (!rsp_express) assume (u_design_fetch.g_stream[0].outstanding != 4'd0);
    end
  end

  // outputs while the port is out of reset
  // The express free flag and the frame count read the start directly. In a
  // reset their only readers, the scheduler and lane_control, are held in
  // reset as well, so they are compared out of reset alone.
  always_comb begin
    if (rst_n) begin
      assert (design_start_express == mutant_start_express);
      assert (design_express_free == mutant_express_free);
      assert (design_fetch_frames == mutant_fetch_frames);
    end
    assert (design_pop == mutant_pop);
    assert (design_pop_class == mutant_pop_class);
    assert (design_start_preempt == mutant_start_preempt);
    assert (design_preempt_free == mutant_preempt_free);
    assert (design_rd_req_valid == mutant_rd_req_valid);
    assert (design_rd_req_addr == mutant_rd_req_addr);
    assert (design_rd_req_express == mutant_rd_req_express);
    assert (design_express_record_valid == mutant_express_record_valid);
    assert (design_preempt_record_valid == mutant_preempt_record_valid);
    assert (design_read_miss_event == mutant_read_miss_event);
    assert (design_express_write == mutant_express_write);
    assert (design_preempt_write == mutant_preempt_write);
    assert (design_write_data == mutant_write_data);
    if (design_express_record_valid) begin
      assert (design_express_record_length == mutant_express_record_length);
      assert (design_express_record_class == mutant_express_record_class);
    end
    if (design_preempt_record_valid) begin
      assert (design_preempt_record_length == mutant_preempt_record_length);
      assert (design_preempt_record_class == mutant_preempt_record_class);
    end
    if (design_express_write || design_preempt_write) begin
      assert (design_write_half == mutant_write_half);
    end
  end

  // induction invariant
  // Every register agrees but the express stream's slot 0 and record 0,
  // which a start in reset loads. They may differ only while nothing of the
  // express stream can read them, and the next express start loads both.
  `define SAME_SCHEDULER(name) (u_design_scheduler.name == u_mutant_scheduler.name)
  `define SAME_FETCH(name) (u_design_fetch.name == u_mutant_fetch.name)

  logic express_entry_differs;

  assign express_entry_differs = !`SAME_FETCH(g_stream[1].slot_addr[0]) || !`SAME_FETCH(g_stream[1].slot_words[0])
                              || !`SAME_FETCH(g_stream[1].slot_half[0])
                              || !`SAME_FETCH(g_stream[1].queue_length[0]) || !`SAME_FETCH(g_stream[1].queue_class[0]);

  always_comb begin
    assert (`SAME_SCHEDULER(read_express) && `SAME_SCHEDULER(read_preempt));
    assert (`SAME_SCHEDULER(held_express) && `SAME_SCHEDULER(held_preempt));
    assert (`SAME_SCHEDULER(entry_class) && `SAME_SCHEDULER(path_express) && `SAME_SCHEDULER(path_count));
    assert (`SAME_SCHEDULER(frame_addr) && `SAME_SCHEDULER(frame_length) && `SAME_SCHEDULER(frame_class));
    assert (`SAME_FETCH(retrying) && `SAME_FETCH(newest_express));
    assert (`SAME_FETCH(rd_req_valid) && `SAME_FETCH(rd_req_addr) && `SAME_FETCH(rd_req_express));
    assert (`SAME_FETCH(g_stream[0].slot_valid) && `SAME_FETCH(g_stream[1].slot_valid));
    assert (`SAME_FETCH(g_stream[0].request_active) && `SAME_FETCH(g_stream[1].request_active));
    assert (`SAME_FETCH(g_stream[0].request_slot) && `SAME_FETCH(g_stream[1].request_slot));
    assert (`SAME_FETCH(g_stream[0].request_index) && `SAME_FETCH(g_stream[1].request_index));
    assert (`SAME_FETCH(g_stream[0].response_slot) && `SAME_FETCH(g_stream[1].response_slot));
    assert (`SAME_FETCH(g_stream[0].response_index) && `SAME_FETCH(g_stream[1].response_index));
    assert (`SAME_FETCH(g_stream[0].outstanding) && `SAME_FETCH(g_stream[1].outstanding));
    assert (`SAME_FETCH(g_stream[0].discard) && `SAME_FETCH(g_stream[1].discard));
    assert (`SAME_FETCH(g_stream[0].credit) && `SAME_FETCH(g_stream[1].credit));
    assert (`SAME_FETCH(g_stream[0].queue_count) && `SAME_FETCH(g_stream[1].queue_count));
    assert (`SAME_FETCH(g_stream[0].arrived) && `SAME_FETCH(g_stream[1].arrived));
    assert (`SAME_FETCH(g_stream[0].slot_addr) && `SAME_FETCH(g_stream[0].slot_words) && `SAME_FETCH(g_stream[0].slot_half));
    assert (`SAME_FETCH(g_stream[0].queue_length) && `SAME_FETCH(g_stream[0].queue_class));
    assert (`SAME_FETCH(g_stream[1].slot_addr[1]) && `SAME_FETCH(g_stream[1].slot_words[1]));
    assert (`SAME_FETCH(g_stream[1].slot_half[1]));
    assert (`SAME_FETCH(g_stream[1].queue_length[1]) && `SAME_FETCH(g_stream[1].queue_class[1]));
    if (express_entry_differs) begin
      assert (!u_design_fetch.g_stream[1].request_active && !u_design_fetch.g_stream[1].request_slot);
      assert (u_design_fetch.g_stream[1].outstanding == 4'd0 && u_design_fetch.g_stream[1].queue_count == 2'd0);
    end
  end

endmodule
