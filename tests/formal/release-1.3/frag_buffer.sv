// release 1.3's rtl/frag_buffer.sv (commit dd9620e), written by make release-sources
module frag_buffer (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        lane_flush,

  input  logic        preempt_write,
  input  logic [63:0] write_data,
  input  logic        write_half,

  input  logic        preempt_take,
  output logic [31:0] preempt_word,
  output logic        preempt_word_valid,
  output logic [9:0]  preempt_fill,
  output logic        preempt_release
);

  localparam int STAGES = 5;

  logic [63:0] stage_data [STAGES];
  logic [STAGES-1:0] stage_half;
  logic [STAGES-1:0] stage_clk;
  logic [2:0]  stage_in;
  logic [2:0]  stage_out;
  logic        stage_upper;
  logic [2:0]  stage_count;
  logic        stage_pop;

  logic        macro_write;
  logic [31:0] macro_write_data;
  logic [9:0]  write_pointer;
  logic [9:0]  read_pointer;
  logic        read_start;
  logic        read_second;
  logic        capture_pending;
  logic        capture;
  logic [31:0] macro_read_data;

  logic [31:0] queue_data [2];
  logic [1:0]  queue_clk;
  logic        queue_in;
  logic        queue_out;
  logic [1:0]  queue_count;

  // write staging. Five entries hold the words of eight back-to-back
  // responses, every read the stream may have outstanding, without a loss.
  for (genvar i = 0; i < STAGES; i++) begin : g_stage
    logic [63:0] data;
    logic        half;

    clock_gate u_gate (
      .clk       (core_clk),
      .enable    (preempt_write && (stage_in == 3'(i))),
      .scan_en   (scan_en),
      .gated_clk (stage_clk[i])
    );

    always_ff @(posedge stage_clk[i]) begin
      data <= write_data;
      half <= write_half;
    end

    assign stage_data[i] = data;
    assign stage_half[i] = half;
  end

  assign macro_write = (stage_count != 3'd0);
  assign macro_write_data = stage_upper ? stage_data[stage_out][63:32] : stage_data[stage_out][31:0];
  assign stage_pop = macro_write && (stage_upper || stage_half[stage_out]);

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_in <= '0;
      stage_out <= '0;
      stage_upper <= 1'b0;
      stage_count <= '0;
      write_pointer <= '0;
    end else if (lane_flush) begin
      stage_in <= '0;
      stage_out <= '0;
      stage_upper <= 1'b0;
      stage_count <= '0;
      write_pointer <= '0;
    end else begin
      if (preempt_write) begin
        stage_in <= (stage_in == 3'(STAGES - 1)) ? 3'd0 : stage_in + 3'd1;
      end
      if (stage_pop) begin
        stage_out <= (stage_out == 3'(STAGES - 1)) ? 3'd0 : stage_out + 3'd1;
        stage_upper <= 1'b0;
      end else if (macro_write) begin
        stage_upper <= 1'b1;
      end
      stage_count <= stage_count + 3'(preempt_write) - 3'(stage_pop);
      if (macro_write) begin
        write_pointer <= write_pointer + 10'd1;
      end
    end
  end

  // fragment memory
  sram_2p_512x32 u_frag_ram (
    .clk          (core_clk),
    .write_enable (macro_write),
    .write_addr   (write_pointer[8:0]),
    .write_data   (macro_write_data),
    .read_enable  (read_start),
    .read_addr    (read_pointer[8:0]),
    .read_data    (macro_read_data)
  );

  // two-cycle read. The enable is high at the first edge only and the address
  // is held through the second, so the macro does not start again, and the
  // data is captured at the edge after. The capture is a two-cycle path.
  assign read_start = (write_pointer != read_pointer)
                   && !read_second
                   && ({1'b0, queue_count} + 3'(read_second) + 3'(capture_pending) < 3'd2)
                   && !lane_flush;
  assign capture = capture_pending && !lane_flush;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_second <= 1'b0;
      capture_pending <= 1'b0;
      read_pointer <= '0;
    end else begin
      read_second <= read_start;
      capture_pending <= read_second && !lane_flush;
      if (lane_flush) begin
        read_pointer <= '0;
      end else if (read_second) begin
        read_pointer <= read_pointer + 10'd1;
      end
    end
  end

  // read queue, two captured words in front of the transmitter
  for (genvar i = 0; i < 2; i++) begin : g_queue
    logic [31:0] data;

    clock_gate u_gate (
      .clk       (core_clk),
      .enable    (capture && (queue_in == 1'(i))),
      .scan_en   (scan_en),
      .gated_clk (queue_clk[i])
    );

    always_ff @(posedge queue_clk[i]) begin
      data <= macro_read_data;
    end

    assign queue_data[i] = data;
  end

  assign preempt_word = queue_data[queue_out];
  assign preempt_word_valid = (queue_count != 2'd0);
  assign preempt_release = capture;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_in <= 1'b0;
      queue_out <= 1'b0;
      queue_count <= '0;
      preempt_fill <= '0;
    end else if (lane_flush) begin
      queue_in <= 1'b0;
      queue_out <= 1'b0;
      queue_count <= '0;
      preempt_fill <= '0;
    end else begin
      if (capture) begin
        queue_in <= !queue_in;
      end
      if (preempt_take) begin
        queue_out <= !queue_out;
      end
      queue_count <= queue_count + 2'(capture) - 2'(preempt_take);
      preempt_fill <= preempt_fill + 10'(macro_write) - 10'(preempt_take);
    end
  end

  // read timing of the macro, relied on by the two-cycle path constraint
  read_holds_address : assert property (@(posedge core_clk) disable iff (!rst_n)
    !$past(read_start) || (!read_start && read_pointer[8:0] == $past(read_pointer[8:0])));

  capture_follows_read : assert property (@(posedge core_clk) disable iff (!rst_n)
    !capture || ($past(read_start, 2) && !$past(read_start)));

  read_is_captured : assert property (@(posedge core_clk) disable iff (!rst_n)
    !$past(read_start, 2) || $past(lane_flush) || lane_flush || capture);

  no_write_read_collision : assert property (@(posedge core_clk) disable iff (!rst_n)
    !(macro_write && read_start && write_pointer[8:0] == read_pointer[8:0]));

  staging_never_overflows : assert property (@(posedge core_clk) disable iff (!rst_n)
    !(preempt_write && stage_count == 3'(STAGES) && !stage_pop));

endmodule
