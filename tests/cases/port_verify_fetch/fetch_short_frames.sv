`timescale 1ns/1ps

module fetch_short_frames;

  localparam int FRAMES = 12;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        start_express = 1'b0;
  logic [15:0] frame_addr = '0;
  logic [10:0] frame_length = '0;
  logic        rsp_valid;
  logic        rsp_express;
  logic [63:0] rsp_data;
  logic        express_record_take;
  logic        express_release = 1'b0;

  logic        design_express_free;
  logic        design_rd_req_valid;
  logic [15:0] design_rd_req_addr;
  logic        design_rd_req_express;
  logic        design_express_write;
  logic        design_write_half;
  logic        design_express_record_valid;
  logic [10:0] design_express_record_length;
  logic [2:0]  design_fetch_frames;
  logic        mutant_express_free;
  logic        mutant_rd_req_valid;
  logic [15:0] mutant_rd_req_addr;
  logic        mutant_rd_req_express;
  logic        mutant_express_write;
  logic        mutant_write_half;
  logic        mutant_express_record_valid;
  logic [10:0] mutant_express_record_length;
  logic [2:0]  mutant_fetch_frames;

  int latency;
  int length;
  int started;
  int kept;
  int cycle;
  int failures;
  int differing;
  int cleared;

  always #4 clk = !clk;

  pb_fetch u_design (
    .core_clk              (clk),
    .rst_n                 (rst_n),
    .scan_en               (1'b0),
    .lane_flush            (1'b0),
    .start_express         (start_express),
    .start_preempt         (1'b0),
    .frame_addr            (frame_addr),
    .frame_length          (frame_length),
    .frame_class           (3'd0),
    .express_free          (design_express_free),
    .preempt_free          (),
    .rd_req_valid          (design_rd_req_valid),
    .rd_req_ready          (1'b1),
    .rd_req_addr           (design_rd_req_addr),
    .rd_req_express        (design_rd_req_express),
    .rsp_valid             (rsp_valid),
    .rsp_express           (rsp_express),
    .rsp_data              (rsp_data),
    .rsp_miss              (1'b0),
    .express_write         (design_express_write),
    .preempt_write         (),
    .write_data            (),
    .write_half            (design_write_half),
    .express_release       (express_release),
    .preempt_release       (1'b0),
    .express_skipping      (1'b0),
    .preempt_skipping      (1'b0),
    .express_record_valid  (design_express_record_valid),
    .express_record_length (design_express_record_length),
    .express_record_class  (),
    .express_record_take   (express_record_take),
    .preempt_record_valid  (),
    .preempt_record_length (),
    .preempt_record_class  (),
    .preempt_record_take   (1'b0),
    .fetch_frames          (design_fetch_frames),
    .read_miss_event       ()
  );

  pb_fetch_mutant u_mutant (
    .core_clk              (clk),
    .rst_n                 (rst_n),
    .scan_en               (1'b0),
    .lane_flush            (1'b0),
    .start_express         (start_express),
    .start_preempt         (1'b0),
    .frame_addr            (frame_addr),
    .frame_length          (frame_length),
    .frame_class           (3'd0),
    .express_free          (mutant_express_free),
    .preempt_free          (),
    .rd_req_valid          (mutant_rd_req_valid),
    .rd_req_ready          (1'b1),
    .rd_req_addr           (mutant_rd_req_addr),
    .rd_req_express        (mutant_rd_req_express),
    .rsp_valid             (rsp_valid),
    .rsp_express           (rsp_express),
    .rsp_data              (rsp_data),
    .rsp_miss              (1'b0),
    .express_write         (mutant_express_write),
    .preempt_write         (),
    .write_data            (),
    .write_half            (mutant_write_half),
    .express_release       (express_release),
    .preempt_release       (1'b0),
    .express_skipping      (1'b0),
    .preempt_skipping      (1'b0),
    .express_record_valid  (mutant_express_record_valid),
    .express_record_length (mutant_express_record_length),
    .express_record_class  (),
    .express_record_take   (express_record_take),
    .preempt_record_valid  (),
    .preempt_record_length (),
    .preempt_record_class  (),
    .preempt_record_take   (1'b0),
    .fetch_frames          (mutant_fetch_frames),
    .read_miss_event       ()
  );

  // packet buffer with a fixed latency
  logic [16:0] pipe [32];

  always_ff @(posedge clk) begin
    pipe[0] <= {design_rd_req_valid, design_rd_req_addr};
    for (int k = 1; k < 32; k++) begin
      pipe[k] <= pipe[k - 1];
    end
  end

  assign rsp_valid = rst_n && pipe[latency - 1][16];
  assign rsp_express = 1'b1;
  assign rsp_data = 64'(pipe[latency - 1][15:0]);

  // scheduler, starting in the cycle after a free one
  always_ff @(posedge clk) begin
    start_express <= rst_n && design_express_free && started < FRAMES;
    if (rst_n && design_express_free && started < FRAMES) begin
      frame_addr <= 16'(started * 256);
      frame_length <= 11'(length);
      started <= started + 1;
    end
  end

  // transmitter, taking each record at once
  // Each kept word's entry is freed in the next cycle, so credit never holds
  // back the reads of a short frame.
  assign express_record_take = design_express_record_valid;

  always_ff @(posedge clk) begin
    express_release <= design_express_write;
    if (design_express_write) kept <= kept + 1;
  end

  // the two copies' outputs, their data fields while valid
  always @(negedge clk) begin
    if (rst_n) begin
      cycle <= cycle + 1;
      if (u_design.g_stream[1].slot_valid != u_mutant.g_stream[1].slot_valid) cleared <= cleared + 1;
      if (design_express_free != mutant_express_free
          || design_rd_req_valid != mutant_rd_req_valid
          || (design_rd_req_valid && (design_rd_req_addr != mutant_rd_req_addr
                                      || design_rd_req_express != mutant_rd_req_express))
          || design_express_write != mutant_express_write
          || (design_express_write && design_write_half != mutant_write_half)
          || design_express_record_valid != mutant_express_record_valid
          || (design_express_record_valid && design_express_record_length != mutant_express_record_length)
          || design_fetch_frames != mutant_fetch_frames) begin
        if (differing == 0) begin
          $display("latency %0d: outputs differ in cycle %0d after reset: express_free %b/%b, rd_req_valid %b/%b, rd_req_addr %h/%h",
                   latency, cycle, design_express_free, mutant_express_free,
                   design_rd_req_valid, mutant_rd_req_valid, design_rd_req_addr, mutant_rd_req_addr);
        end
        differing <= differing + 1;
      end
    end
  end

  initial begin
    if (!$value$plusargs("length=%d", length)) length = 60;
    for (latency = 1; latency <= 24; latency++) begin
      rst_n = 1'b0;
      started = 0;
      kept = 0;
      cycle = 0;
      differing = 0;
      for (int k = 0; k < 32; k++) pipe[k] = '0;
      repeat (4) @(posedge clk);
      #1 rst_n = 1'b1;
      repeat (FRAMES * 40) @(posedge clk);
      if (differing != 0) begin
        failures++;
      end else if (kept != FRAMES * ((length + 7) / 8)) begin
        $display("latency %0d: %0d words kept, %0d expected", latency, kept, FRAMES * ((length + 7) / 8));
        failures++;
      end
    end
    if (failures != 0) begin
      $fatal(1, "FAIL fetch-short-frames: outputs differ at %0d of 24 latencies with %0d-byte frames", failures, length);
    end
    $display("PASS fetch-short-frames: %0d express frames of %0d bytes at each latency from 1 to 24 give equal outputs, with the mutant's express slot cleared early in %0d cycles",
             FRAMES, length, cleared);
    $finish;
  end

endmodule
