module read_hold (
  input  logic        clk,
  input  logic        write_enable,
  input  logic [7:0]  write_addr,
  input  logic [31:0] write_data,
  input  logic        read_enable,
  input  logic [7:0]  read_addr
);

  logic [31:0] read_data;
  logic [31:0] last_data;
  logic        last_read;
  logic        first = 1'b1;

  sram_2p_256x32 u_ram (
    .clk          (clk),
    .write_enable (write_enable),
    .write_addr   (write_addr),
    .write_data   (write_data),
    .read_enable  (read_enable),
    .read_addr    (read_addr),
    .read_data    (read_data)
  );

  always_ff @(posedge clk) begin
    first <= 1'b0;
    last_data <= read_data;
    last_read <= read_enable;
  end

  // a write, even to the address last read, leaves the read data as it was
  always_comb begin
    if (!first && !last_read) assert (read_data == last_data);
  end

endmodule
