module stat_turns (
  input logic             reset_request_n,
  input logic [1:0]       stat_valid_next,
  input logic [1:0][4:0]  stat_counter_next,
  input logic             access_start_next,
  input logic             access_write_next,
  input logic             access_port_next,
  input logic [4:0]       access_index_next
);

  logic            clk;
  logic            rst_n = 1'b0;
  logic [1:0]      stat_valid;
  logic [1:0][4:0] stat_counter;
  logic            access_start;
  logic            access_write;
  logic            access_port;
  logic [4:0]      access_index;
  logic [1:0]      stat_ready;
  logic [1:0]      low_cycles [2];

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

  // records at every turn and counter accesses as often as every cycle
  always_ff @(posedge clk) begin
    stat_valid <= stat_valid_next;
    stat_counter <= stat_counter_next;
    access_start <= access_start_next;
    access_write <= access_write_next;
    access_port <= access_port_next;
    access_index <= access_index_next;
  end

  stats_engine u_engine (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .stat_valid       (stat_valid),
    .stat_ready       (stat_ready),
    .stat_counter     (stat_counter),
    .stat_amount      ({2{11'd1}}),
    .access_start     (access_start),
    .access_write     (access_write),
    .access_port      (access_port),
    .access_index     (access_index),
    .access_wdata     (32'd0),
    .access_done      (),
    .access_rdata     (),
    .mem_write_enable (),
    .mem_write_addr   (),
    .mem_write_data   (),
    .mem_read_enable  (),
    .mem_read_addr    (),
    .mem_read_data    (32'd0)
  );

  for (genvar p = 0; p < 2; p++) begin : g_port
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        low_cycles[p] <= '0;
      end else if (stat_ready[p]) begin
        low_cycles[p] <= '0;
      end else if (low_cycles[p] != 2'd3) begin
        low_cycles[p] <= low_cycles[p] + 2'd1;
      end
    end

    // each port's ready is never low for more than three cycles in a row
    always_comb begin
      ready_turns : assert (stat_ready[p] || low_cycles[p] != 2'd3);
    end
  end

endmodule
