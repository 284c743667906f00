// release 1.3's rtl/desc_intake.sv (commit dd9620e), written by make release-sources
module desc_intake
  import egr_pkg::*;
#(
  localparam int COUNT_BITS = $clog2(QUEUE_DEPTH + 1)
) (
  input  logic                                  clk,
  input  logic                                  rst_n,

  input  logic                                  desc_valid,
  input  logic [15:0]                           desc_addr,
  input  logic [10:0]                           desc_length,
  input  logic [2:0]                            desc_priority,
  output logic [7:0]                            desc_ready,

  input  logic [23:0]                           class_map,
  input  logic                                  class_map_write,
  input  logic [TRAFFIC_CLASSES*COUNT_BITS-1:0] class_count,

  output logic                                  push,
  output logic [CLASS_BITS-1:0]                 push_class,
  output logic [31:0]                           push_entry
);

  // a ready seen at the top covers at most eight descriptors still on their way
  localparam int READY_ROOM = 9;
  localparam logic [COUNT_BITS-1:0] READY_LIMIT = COUNT_BITS'(QUEUE_DEPTH - READY_ROOM);

  // IEEE 802.1Q recommended mapping for eight classes, with background
  // (priority 1) below best effort (priority 0)
  localparam logic [23:0] CLASS_MAP_RESET = 24'hFAC681;

  logic [23:0]           active_map;
  logic [2:0]            hold_count;
  logic                  map_hold;
  logic [CLASS_BITS-1:0] priority_class [8];
  logic [TRAFFIC_CLASSES-1:0] class_room;
  logic [7:0]            ready_next;

  function automatic logic [CLASS_BITS-1:0] map_class(input logic [2:0] value);
    if (TRAFFIC_CLASSES < 8 && int'(value) >= TRAFFIC_CLASSES) begin
      return CLASS_BITS'(TRAFFIC_CLASSES - 1);
    end
    return value[CLASS_BITS-1:0];
  endfunction

  // class map switch
  // The map in use changes only when the readies have been low for eight
  // cycles, so that descriptors granted on the old readies are all queued by
  // the old map.
  assign map_hold = hold_count != 3'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_count <= 3'd0;
    end else if (class_map_write) begin
      hold_count <= 3'd7;
    end else if (map_hold) begin
      hold_count <= hold_count - 3'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_map <= CLASS_MAP_RESET;
    end else if (hold_count == 3'd1 && !class_map_write) begin
      active_map <= class_map;
    end
  end

  // room for each priority
  always_comb begin
    for (int c = 0; c < TRAFFIC_CLASSES; c++) begin
      class_room[c] = class_count[c*COUNT_BITS +: COUNT_BITS] <= READY_LIMIT;
    end
    for (int q = 0; q < 8; q++) begin
      priority_class[q] = map_class(active_map[3*q +: 3]);
      ready_next[q] = class_room[priority_class[q]] && !map_hold && !class_map_write;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      desc_ready <= 8'd0;
    end else begin
      desc_ready <= ready_next;
    end
  end

  // queue entry
  assign push = desc_valid;
  assign push_class = priority_class[desc_priority];
  assign push_entry = {2'b00, 3'(push_class), desc_length, desc_addr};

endmodule
