module frag_fill (
  input logic        reset_request_n,
  input logic        lane_flush_next,
  input logic        start_express_next,
  input logic        start_preempt_next,
  input logic [15:0] frame_addr_next,
  input logic [10:0] frame_length_next,
  input logic [2:0]  frame_class_next,
  input logic        rd_req_ready_next,
  input logic        rsp_valid_next,
  input logic        rsp_express_next,
  input logic [63:0] rsp_data_next,
  input logic        rsp_miss_next,
  input logic        express_release_next,
  input logic        express_skipping_next,
  input logic        preempt_skipping_next,
  input logic        express_record_take_next,
  input logic        preempt_record_take_next,
  input logic        preempt_take_next
);

  logic        clk;
  logic        rst_n = 1'b0;
  logic        lane_flush;
  logic        start_express;
  logic        start_preempt;
  logic [15:0] frame_addr;
  logic [10:0] frame_length;
  logic [2:0]  frame_class;
  logic        rd_req_ready;
  logic        rsp_valid;
  logic        rsp_express;
  logic [63:0] rsp_data;
  logic        rsp_miss;
  logic        express_release;
  logic        express_skipping;
  logic        preempt_skipping;
  logic        express_record_take;
  logic        preempt_record_take;
  logic        preempt_take;
  logic        rd_req_valid;
  logic [15:0] rd_req_addr;
  logic        rd_req_express;
  logic        express_write;
  logic        preempt_write;
  logic [63:0] write_data;
  logic        write_half;
  logic        preempt_release;
  logic [31:0] preempt_word;
  logic        preempt_word_valid;
  logic [9:0]  preempt_fill;
  logic        last_preempt_response;
  logic        written;
  logic [11:0] staged_words;
  logic [11:0] word_total;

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

  // unit inputs from core_clk registers, everything free but the responses
  always_ff @(posedge clk) begin
    lane_flush <= lane_flush_next;
    start_express <= start_express_next;
    start_preempt <= start_preempt_next;
    frame_addr <= frame_addr_next;
    frame_length <= frame_length_next;
    frame_class <= frame_class_next;
    rd_req_ready <= rd_req_ready_next;
    rsp_valid <= rsp_valid_next;
    rsp_express <= rsp_express_next;
    rsp_data <= rsp_data_next;
    rsp_miss <= rsp_miss_next;
    express_release <= express_release_next;
    express_skipping <= express_skipping_next;
    preempt_skipping <= preempt_skipping_next;
    express_record_take <= express_record_take_next;
    preempt_record_take <= preempt_record_take_next;
    preempt_take <= preempt_take_next;
  end

  pb_fetch u_fetch (
    .core_clk              (clk),
    .rst_n                 (rst_n),
    .scan_en               (1'b0),
    .lane_flush            (lane_flush),
    .start_express         (start_express),
    .start_preempt         (start_preempt),
    .frame_addr            (frame_addr),
    .frame_length          (frame_length),
    .frame_class           (frame_class),
    .express_free          (),
    .preempt_free          (),
    .rd_req_valid          (rd_req_valid),
    .rd_req_ready          (rd_req_ready),
    .rd_req_addr           (rd_req_addr),
    .rd_req_express        (rd_req_express),
    .rsp_valid             (rsp_valid),
    .rsp_express           (rsp_express),
    .rsp_data              (rsp_data),
    .rsp_miss              (rsp_miss),
    .express_write         (express_write),
    .preempt_write         (preempt_write),
    .write_data            (write_data),
    .write_half            (write_half),
    .express_release       (express_release),
    .preempt_release       (preempt_release),
    .express_skipping      (express_skipping),
    .preempt_skipping      (preempt_skipping),
    .express_record_valid  (),
    .express_record_length (),
    .express_record_class  (),
    .express_record_take   (express_record_take),
    .preempt_record_valid  (),
    .preempt_record_length (),
    .preempt_record_class  (),
    .preempt_record_take   (preempt_record_take),
    .fetch_frames          (),
    .read_miss_event       ()
  );

  frag_buffer u_frag (
    .core_clk           (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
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

  frag_window #(.ASSUME(1'b0)) u_window (
    .macro_write   (u_frag.macro_write),
    .read_start    (u_frag.read_start),
    .write_pointer (u_frag.write_pointer),
    .read_pointer  (u_frag.read_pointer)
  );

  // Each response answers a transferred request of its stream, and the
  // port's preemptable responses are at least two cycles apart. The count
  // starts again at a core reset, because the top drops every response for
  // 32 cycles after it.
  for (genvar s = 0; s < 2; s++) begin : g_stream
    logic [3:0] count;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        count <= '0;
      end else begin
        count <= count + 4'(rd_req_valid && rd_req_ready && rd_req_express == 1'(s))
                       - 4'(rsp_valid && rsp_express == 1'(s));
      end
    end

    always_comb begin
      if (rsp_valid && rsp_express == 1'(s)) assume (count != 4'd0);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_preempt_response <= 1'b0;
    end else begin
      last_preempt_response <= rsp_valid && !rsp_express;
    end
  end

  always_comb begin
    if (last_preempt_response) assume (!(rsp_valid && !rsp_express));
  end

  // a read that starts at the edge after its word was written
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      written <= 1'b0;
    end else begin
      written <= u_frag.macro_write;
    end
  end

  always_comb begin
    read_after_write : cover (written && u_frag.read_start
                              && u_frag.write_pointer == 10'(u_frag.read_pointer + 10'd1));
  end

  // Each of the 512 words of preemptable credit is free, charged to a read
  // still due, staged, in the memory unread, or in a read not yet captured.
  assign staged_words = (u_frag.stage_count == 3'd0) ? 12'd0
                      : 12'(u_frag.stage_half[u_frag.stage_out] ? 1 : 2) - 12'(u_frag.stage_upper);
  assign word_total = 12'(u_fetch.g_stream[0].credit) + 12'({u_fetch.g_stream[0].outstanding, 1'b0})
                    + staged_words + 12'(10'(u_frag.write_pointer - u_frag.read_pointer))
                    + 12'(u_frag.capture_pending);

  always_comb begin
    assert (word_total == 12'd512);
    assert (5'(u_fetch.g_stream[0].outstanding) == 5'(g_stream[0].count) + 5'(rd_req_valid && !rd_req_express));
    assert (5'(u_fetch.g_stream[1].outstanding) == 5'(g_stream[1].count) + 5'(rd_req_valid && rd_req_express));
    assert (u_fetch.g_stream[0].outstanding <= 4'd8);
    assert (u_fetch.g_stream[1].outstanding <= 4'd8);

    // with responses two cycles apart one staging entry is enough
    assert (u_frag.stage_count <= 3'd1);
    assert (u_frag.stage_out < 3'd5);
    assert (u_frag.stage_in == ((u_frag.stage_count == 3'd0) ? u_frag.stage_out
                                : (u_frag.stage_out == 3'd4) ? 3'd0 : u_frag.stage_out + 3'd1));
    if (u_frag.stage_count == 3'd0 || u_frag.stage_half[u_frag.stage_out]) assert (!u_frag.stage_upper);
    if (u_frag.stage_count != 3'd0 && !u_frag.stage_upper) assert (last_preempt_response);
    assert (!(u_frag.read_second && u_frag.capture_pending));
  end

endmodule
