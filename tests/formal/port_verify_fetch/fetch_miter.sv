module fetch_miter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        lane_flush,
  input  logic        start_express,
  input  logic        start_preempt,
  input  logic [15:0] frame_addr,
  input  logic [10:0] frame_length,
  input  logic [2:0]  frame_class,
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

  pb_fetch u_design (
    .core_clk              (clk),
    .rst_n                 (rst_n),
    .scan_en               (1'b0),
    .lane_flush            (lane_flush),
    .start_express         (start_express),
    .start_preempt         (start_preempt),
    .frame_addr            (frame_addr),
    .frame_length          (frame_length),
    .frame_class           (frame_class),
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

  pb_fetch_mutant u_mutant (
    .core_clk              (clk),
    .rst_n                 (rst_n),
    .scan_en               (1'b0),
    .lane_flush            (lane_flush),
    .start_express         (start_express),
    .start_preempt         (start_preempt),
    .frame_addr            (frame_addr),
    .frame_length          (frame_length),
    .frame_class           (frame_class),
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

  // a core reset up to the first clock edge, then a free reset
  logic first = 1'b1;

  always_ff @(posedge clk) first <= 1'b0;

  always_comb begin
    if (first) assume (!rst_n);
  end

  // unreset registers alike at power-up
  // The copies stand for one chip with and without the change, so the slot
  // and record registers, which have no reset, start equal.
  always_comb begin
    if (first) begin
      for (int i = 0; i < 2; i++) begin
        assume (u_mutant.g_stream[0].slot_addr[i] == u_design.g_stream[0].slot_addr[i]);
        assume (u_mutant.g_stream[0].slot_words[i] == u_design.g_stream[0].slot_words[i]);
        assume (u_mutant.g_stream[0].queue_length[i] == u_design.g_stream[0].queue_length[i]);
        assume (u_mutant.g_stream[0].queue_class[i] == u_design.g_stream[0].queue_class[i]);
        assume (u_mutant.g_stream[1].slot_addr[i] == u_design.g_stream[1].slot_addr[i]);
        assume (u_mutant.g_stream[1].slot_words[i] == u_design.g_stream[1].slot_words[i]);
        assume (u_mutant.g_stream[1].queue_length[i] == u_design.g_stream[1].queue_length[i]);
        assume (u_mutant.g_stream[1].queue_class[i] == u_design.g_stream[1].queue_class[i]);
      end
      assume (u_mutant.g_stream[0].slot_half == u_design.g_stream[0].slot_half);
      assume (u_mutant.g_stream[1].slot_half == u_design.g_stream[1].slot_half);
    end
  end

  // starts from the scheduler
  // A start follows a cycle in which its stream was free and no miss of that
  // stream arrived (specification, Scheduler). Its length is that of the
  // descriptor, 60 to 1518 bytes (interface manual, Descriptor interface).
  logic [1:0] start_allowed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_allowed <= '0;
    end else begin
      start_allowed[1] <= design_express_free && !(rsp_valid && rsp_miss && rsp_express);
      start_allowed[0] <= design_preempt_free && !(rsp_valid && rsp_miss && !rsp_express);
    end
  end

  always_comb begin
    if (start_express) assume (start_allowed[1]);
    if (start_preempt) assume (start_allowed[0]);
    if (start_express || start_preempt) assume (frame_length >= 11'd60 && frame_length <= 11'd1518);
  end

  // packet-buffer responses
  // A stream is answered only for requests that have transferred and are not
  // yet answered (interface manual, Packet-buffer read interface), and the
  // top drops the responses to reads from before a core reset (interface
  // manual, What each reset does). Latency, order between the streams,
  // misses and ready are free, as are lane_flush, the credit releases, the
  // skips and the record takes. scan_en is held low.
  logic [4:0] due_express;
  logic [4:0] due_preempt;
  logic       transfer;

  assign transfer = design_rd_req_valid && rd_req_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      due_express <= '0;
      due_preempt <= '0;
    end else begin
      due_express <= due_express + 5'(transfer && design_rd_req_express) - 5'(rsp_valid && rsp_express);
      due_preempt <= due_preempt + 5'(transfer && !design_rd_req_express) - 5'(rsp_valid && !rsp_express);
    end
  end

  always_comb begin
    if (rsp_valid && rsp_express) assume (due_express != 5'd0);
    if (rsp_valid && !rsp_express) assume (due_preempt != 5'd0);
  end

  // every output, its data fields while valid
  always_comb begin
    assert (design_express_free == mutant_express_free);
    assert (design_preempt_free == mutant_preempt_free);
    assert (design_rd_req_valid == mutant_rd_req_valid);
    assert (design_rd_req_addr == mutant_rd_req_addr);
    assert (design_rd_req_express == mutant_rd_req_express);
    assert (design_express_write == mutant_express_write);
    assert (design_preempt_write == mutant_preempt_write);
    assert (design_write_data == mutant_write_data);
    if (design_express_write || design_preempt_write) assert (design_write_half == mutant_write_half);
    assert (design_express_record_valid == mutant_express_record_valid);
    if (design_express_record_valid) begin
      assert (design_express_record_length == mutant_express_record_length);
      assert (design_express_record_class == mutant_express_record_class);
    end
    assert (design_preempt_record_valid == mutant_preempt_record_valid);
    if (design_preempt_record_valid) begin
      assert (design_preempt_record_length == mutant_preempt_record_length);
      assert (design_preempt_record_class == mutant_preempt_record_class);
    end
    assert (design_fetch_frames == mutant_fetch_frames);
    assert (design_read_miss_event == mutant_read_miss_event);
  end

  // Invariants that make the proof inductive. Both copies hold the same
  // state except the express slot_valid, where the mutant may have cleared
  // the slot under the response pointer early. That slot is read only when
  // the request pointer finishes a frame in the other slot, and the design
  // never gets there: the frame under the response pointer still has a read
  // outstanding, and a frame of eight or more words cannot issue its last
  // read beside it with at most eight outstanding.
  logic [3:0] live;
  logic [8:0] remaining;

  assign live = u_design.g_stream[1].outstanding - u_design.g_stream[1].discard;
  assign remaining = 9'(u_design.g_stream[1].slot_words[u_design.g_stream[1].response_slot])
                   - 9'(u_design.g_stream[1].response_index);

  // equal state
  always_comb begin
    assert (u_mutant.newest_express == u_design.newest_express);
    assert (u_mutant.retrying == u_design.retrying);
    for (int i = 0; i < 2; i++) begin
      assert (u_mutant.g_stream[0].slot_addr[i] == u_design.g_stream[0].slot_addr[i]);
      assert (u_mutant.g_stream[0].slot_words[i] == u_design.g_stream[0].slot_words[i]);
      assert (u_mutant.g_stream[0].queue_length[i] == u_design.g_stream[0].queue_length[i]);
      assert (u_mutant.g_stream[0].queue_class[i] == u_design.g_stream[0].queue_class[i]);
      assert (u_mutant.g_stream[1].slot_addr[i] == u_design.g_stream[1].slot_addr[i]);
      assert (u_mutant.g_stream[1].slot_words[i] == u_design.g_stream[1].slot_words[i]);
      assert (u_mutant.g_stream[1].queue_length[i] == u_design.g_stream[1].queue_length[i]);
      assert (u_mutant.g_stream[1].queue_class[i] == u_design.g_stream[1].queue_class[i]);
    end
    assert (u_mutant.g_stream[0].slot_valid == u_design.g_stream[0].slot_valid);
    assert (u_mutant.g_stream[0].slot_half == u_design.g_stream[0].slot_half);
    assert (u_mutant.g_stream[0].request_active == u_design.g_stream[0].request_active);
    assert (u_mutant.g_stream[0].request_slot == u_design.g_stream[0].request_slot);
    assert (u_mutant.g_stream[0].request_index == u_design.g_stream[0].request_index);
    assert (u_mutant.g_stream[0].response_slot == u_design.g_stream[0].response_slot);
    assert (u_mutant.g_stream[0].response_index == u_design.g_stream[0].response_index);
    assert (u_mutant.g_stream[0].outstanding == u_design.g_stream[0].outstanding);
    assert (u_mutant.g_stream[0].discard == u_design.g_stream[0].discard);
    assert (u_mutant.g_stream[0].credit == u_design.g_stream[0].credit);
    assert (u_mutant.g_stream[0].queue_count == u_design.g_stream[0].queue_count);
    assert (u_mutant.g_stream[0].arrived == u_design.g_stream[0].arrived);
    assert (u_mutant.g_stream[1].slot_half == u_design.g_stream[1].slot_half);
    assert (u_mutant.g_stream[1].request_active == u_design.g_stream[1].request_active);
    assert (u_mutant.g_stream[1].request_slot == u_design.g_stream[1].request_slot);
    assert (u_mutant.g_stream[1].request_index == u_design.g_stream[1].request_index);
    assert (u_mutant.g_stream[1].response_slot == u_design.g_stream[1].response_slot);
    assert (u_mutant.g_stream[1].response_index == u_design.g_stream[1].response_index);
    assert (u_mutant.g_stream[1].outstanding == u_design.g_stream[1].outstanding);
    assert (u_mutant.g_stream[1].discard == u_design.g_stream[1].discard);
    assert (u_mutant.g_stream[1].credit == u_design.g_stream[1].credit);
    assert (u_mutant.g_stream[1].queue_count == u_design.g_stream[1].queue_count);
    assert (u_mutant.g_stream[1].arrived == u_design.g_stream[1].arrived);
  end

  // the mutant's express slots: cleared early only under the response pointer
  always_comb begin
    for (int i = 0; i < 2; i++) begin
      if (u_mutant.g_stream[1].slot_valid[i]) assert (u_design.g_stream[1].slot_valid[i]);
      if (u_design.g_stream[1].slot_valid[i] && !u_mutant.g_stream[1].slot_valid[i])
        assert (u_design.g_stream[1].response_slot == 1'(i));
    end
  end

  // the mutant's early clear, which the cover task shows to be reachable
  always_comb begin
    cover (u_design.g_stream[1].slot_valid != u_mutant.g_stream[1].slot_valid);
  end

  // the design's express reads, counted
  always_comb begin
    assert (u_design.g_stream[1].outstanding <= 4'd8);
    assert (due_express <= 5'd8);
    assert (u_design.g_stream[1].discard <= u_design.g_stream[1].outstanding);
    assert (5'(u_design.g_stream[1].outstanding) == due_express + 5'(design_rd_req_valid && design_rd_req_express));
    if (start_allowed[1]) assert (!u_design.g_stream[1].request_active);
    for (int i = 0; i < 2; i++) begin
      if (u_design.g_stream[1].slot_valid[i]) assert (u_design.g_stream[1].slot_words[i] >= 8'd8);
    end
    if (!u_design.g_stream[1].request_active) assert (u_design.g_stream[1].request_index == 8'd0);
    if (u_design.g_stream[1].request_active) begin
      assert (u_design.g_stream[1].slot_valid[u_design.g_stream[1].request_slot]);
      assert (u_design.g_stream[1].request_index < u_design.g_stream[1].slot_words[u_design.g_stream[1].request_slot]);
    end
    if (u_design.g_stream[1].request_slot == u_design.g_stream[1].response_slot) begin
      if (u_design.g_stream[1].request_active) begin
        assert (u_design.g_stream[1].response_index <= u_design.g_stream[1].request_index);
        assert (9'(live) == 9'(u_design.g_stream[1].request_index) - 9'(u_design.g_stream[1].response_index));
      end else begin
        assert (u_design.g_stream[1].slot_valid == 2'b00);
        assert (u_design.g_stream[1].response_index == 8'd0);
        assert (live == 4'd0);
      end
    end else begin
      assert (u_design.g_stream[1].slot_valid[u_design.g_stream[1].response_slot]);
      assert (u_design.g_stream[1].response_index < u_design.g_stream[1].slot_words[u_design.g_stream[1].response_slot]);
      assert (9'(live) == remaining + 9'(u_design.g_stream[1].request_index));
      if (!u_design.g_stream[1].request_active) assert (!u_design.g_stream[1].slot_valid[u_design.g_stream[1].request_slot]);
    end
  end

endmodule
