// release 1.3's rtl/tc_queues.sv (commit dd9620e), written by make release-sources
module tc_queues
  import egr_pkg::*;
#(
  localparam int INDEX_BITS = $clog2(QUEUE_DEPTH),
  localparam int COUNT_BITS = $clog2(QUEUE_DEPTH + 1)
) (
  input  logic                                  clk,
  input  logic                                  rst_n,

  input  logic                                  push,
  input  logic [CLASS_BITS-1:0]                 push_class,
  input  logic [31:0]                           push_entry,

  input  logic                                  pop,
  input  logic [CLASS_BITS-1:0]                 pop_class,
  output logic [31:0]                           pop_entry,

  output logic [TRAFFIC_CLASSES-1:0]            class_waiting,
  output logic [TRAFFIC_CLASSES*COUNT_BITS-1:0] class_count
);

  localparam logic [COUNT_BITS-1:0] FULL_COUNT = COUNT_BITS'(QUEUE_DEPTH);

  logic [INDEX_BITS-1:0] head  [TRAFFIC_CLASSES];
  logic [INDEX_BITS-1:0] tail  [TRAFFIC_CLASSES];
  logic [COUNT_BITS-1:0] count [TRAFFIC_CLASSES];
  logic                  write_enable;
  logic [7:0]            write_addr;
  logic [7:0]            read_addr;

  function automatic logic [INDEX_BITS-1:0] next_index(input logic [INDEX_BITS-1:0] index);
    if (index == INDEX_BITS'(QUEUE_DEPTH - 1)) begin
      return '0;
    end
    return index + 1'b1;
  endfunction

  function automatic logic [7:0] entry_addr(input logic [CLASS_BITS-1:0] class_index,
                                            input logic [INDEX_BITS-1:0] index);
    return 8'(int'(class_index) * QUEUE_DEPTH) + 8'(index);
  endfunction

  // a descriptor for a full class is dropped
  // The macro has no read-write conflict handling. A pushed class is never
  // full and a popped class never empty, so head and tail of one class
  // differ whenever both ports address it in one cycle.
  assign write_enable = push && count[push_class] != FULL_COUNT;
  assign write_addr = entry_addr(push_class, tail[push_class]);
  assign read_addr = entry_addr(pop_class, head[pop_class]);

  sram_2p_256x32 u_queue_ram (
    .clk          (clk),
    .write_enable (write_enable),
    .write_addr   (write_addr),
    .write_data   (push_entry),
    .read_enable  (pop),
    .read_addr    (read_addr),
    .read_data    (pop_entry)
  );

  // pointers and counts
  for (genvar c = 0; c < TRAFFIC_CLASSES; c++) begin : g_class
    logic class_push;
    logic class_pop;

    assign class_push = write_enable && push_class == CLASS_BITS'(c);
    assign class_pop = pop && pop_class == CLASS_BITS'(c);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        tail[c] <= '0;
      end else if (class_push) begin
        tail[c] <= next_index(tail[c]);
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        head[c] <= '0;
      end else if (class_pop) begin
        head[c] <= next_index(head[c]);
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        count[c] <= '0;
      end else if (class_push && !class_pop) begin
        count[c] <= count[c] + 1'b1;
      end else if (class_pop && !class_push) begin
        count[c] <= count[c] - 1'b1;
      end
    end

    assign class_waiting[c] = count[c] != '0;
    assign class_count[c*COUNT_BITS +: COUNT_BITS] = count[c];
  end

endmodule
