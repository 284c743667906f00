module frag_write_clock (
  input logic        reset_request_n,
  input logic        lane_flush_next,
  input logic        preempt_write_next,
  input logic [63:0] write_data_next,
  input logic        write_half_next,
  input logic        preempt_take_next
);

  logic        clk;
  logic        rst_n = 1'b0;
  logic        lane_flush;
  logic        preempt_write;
  logic [63:0] write_data;
  logic        write_half;
  logic        preempt_take;
  logic [31:0] preempt_word;
  logic        preempt_word_valid;
  logic [9:0]  preempt_fill;
  logic        preempt_release;
  logic [31:0] mutant_read_data;
  logic [8:0]  watch;
  logic        fresh;
  logic [8:0]  read_address;
  logic        in_window;
  logic        tracked;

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

  // unit inputs from core_clk registers
  always_ff @(posedge clk) begin
    lane_flush <= lane_flush_next;
    preempt_write <= preempt_write_next;
    write_data <= write_data_next;
    write_half <= write_half_next;
    preempt_take <= preempt_take_next;
  end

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

  // The mutant's memory beside the real one, on the same pins. The read data
  // of the unit reaches only its queue registers, so the mutant unit differs
  // from the real one only where the two read data differ at a capture.
  sram_2p_512x32_mutant u_mutant_ram (
    .clk          (clk),
    .write_enable (u_frag.macro_write),
    .write_addr   (u_frag.write_pointer[8:0]),
    .write_data   (u_frag.macro_write_data),
    .read_enable  (u_frag.read_start),
    .read_addr    (u_frag.read_pointer[8:0]),
    .read_data    (mutant_read_data)
  );

  frag_window #(.ASSUME(1'b1)) u_window (
    .macro_write   (u_frag.macro_write),
    .read_start    (u_frag.read_start),
    .write_pointer (u_frag.write_pointer),
    .read_pointer  (u_frag.read_pointer)
  );

  // one address, any of the 512
  always_ff @(posedge clk) begin
    watch <= watch;
  end

  // written since the last core reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fresh <= 1'b0;
    end else if (u_frag.macro_write && u_frag.write_pointer[8:0] == watch) begin
      fresh <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (u_frag.read_start) begin
      read_address <= u_frag.read_pointer[8:0];
    end
  end

  assign in_window = {1'b0, 9'(watch - u_frag.read_pointer[8:0])} < 10'(u_frag.write_pointer - u_frag.read_pointer);
  assign tracked = (u_frag.read_second || u_frag.capture_pending) && read_address == watch;

  always_comb begin
    assert (u_frag.stage_in < 3'd5 && u_frag.stage_out < 3'd5);
    assert (!in_window || fresh);

    // The mutant writes at the falling edge before the real memory does, so
    // the two differ at a written address only in that half cycle.
    if (fresh && (clk || !(u_frag.macro_write && u_frag.write_pointer[8:0] == watch))) begin
      assert (u_frag.u_frag_ram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[watch]
              == u_mutant_ram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[watch]);
    end
    if (!clk && u_frag.macro_write && u_frag.write_pointer[8:0] == watch) begin
      assert (u_mutant_ram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[watch] == u_frag.macro_write_data);
    end

    if (tracked) begin
      read_data_agrees : assert (u_frag.macro_read_data == mutant_read_data);
    end
  end

endmodule
