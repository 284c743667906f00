// release 1.3's rtl/tx_gearbox.sv (commit dd9620e), written by make release-sources
module tx_gearbox (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        lane_flush,

  input  logic        tx_valid,
  output logic        tx_ready,
  input  logic [31:0] tx_data,
  input  logic [3:0]  tx_en,
  input  logic [3:0]  tx_er,
  input  logic [2:0]  tx_count,

  output logic        fifo_write,
  output logic [9:0]  fifo_entry,
  input  logic        fifo_full
);

  logic [31:0] word_data;
  logic [3:0]  word_en;
  logic [3:0]  word_er;
  logic [2:0]  remaining;
  logic [1:0]  index;
  logic        byte_done;

  assign fifo_write = (remaining != 3'd0);
  assign byte_done = fifo_write && !fifo_full;
  assign tx_ready = !fifo_write || (byte_done && (remaining == 3'd1));

  assign fifo_entry = {word_er[index], word_en[index], word_data[8*index +: 8]};

  // word register
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      word_data <= '0;
      word_en <= '0;
      word_er <= '0;
    end else if (tx_valid && tx_ready) begin
      word_data <= tx_data;
      word_en <= tx_en;
      word_er <= tx_er;
    end
  end

  // byte position
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      remaining <= '0;
      index <= '0;
    end else if (lane_flush) begin
      remaining <= '0;
      index <= '0;
    end else if (tx_valid && tx_ready) begin
      remaining <= tx_count;
      index <= '0;
    end else if (byte_done) begin
      remaining <= remaining - 3'd1;
      index <= index + 2'd1;
    end
  end

endmodule
