module tx_scheduler
  import egr_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  input  logic [TRAFFIC_CLASSES-1:0] class_waiting,
  input  logic [7:0]                 express_map,
  input  logic                       express_free,
  input  logic                       preempt_free,
  input  logic                       express_miss,
  input  logic                       preempt_miss,
  input  logic                       lane_running,
  input  logic                       frame_leave,
  input  logic [2:0]                 leave_class,

  output logic                       pop,
  output logic [CLASS_BITS-1:0]      pop_class,
  input  logic [31:0]                pop_entry,

  output logic                       start_express,
  output logic                       start_preempt,
  output logic [15:0]                frame_addr,
  output logic [10:0]                frame_length,
  output logic [2:0]                 frame_class
);

  logic                       read_express;
  logic                       read_preempt;
  logic                       held_express;
  logic                       held_preempt;
  logic                       entry_busy;
  logic                       express_open;
  logic                       preempt_open;
  logic                       express_give;
  logic                       preempt_give;
  logic [TRAFFIC_CLASSES-1:0] eligible;
  logic                       pop_express;
  logic [CLASS_BITS-1:0]      entry_class;
  logic [2:0]                 path_count [TRAFFIC_CLASSES];
  logic [TRAFFIC_CLASSES-1:0] path_express;
  logic [TRAFFIC_CLASSES-1:0] path_clear;

  // eligible classes
  // One entry at a time is read and handed over, because the capture
  // register holds it until its start.
  assign entry_busy = read_express || read_preempt || held_express || held_preempt;
  assign express_open = express_free && lane_running && !entry_busy;
  assign preempt_open = preempt_free && lane_running && !entry_busy;

  // A class is read for the stream that EXPRESS_MAP gives it only while none
  // of its frames is still on the path of the other stream: in the capture
  // register, the fetch unit's records, the stream buffers, on the wire or
  // suspended. So the frames of a class keep their order across a write of
  // EXPRESS_MAP.
  always_comb begin
    for (int c = 0; c < TRAFFIC_CLASSES; c++) begin
      path_clear[c] = (path_count[c] == 3'd0) || (path_express[c] == express_map[c]);
      eligible[c] = class_waiting[c] && path_clear[c] && (express_map[c] ? express_open : preempt_open);
    end
  end

  // strict priority, highest class first
  always_comb begin
    pop_class = '0;
    for (int c = 0; c < TRAFFIC_CLASSES; c++) begin
      if (eligible[c]) begin
        pop_class = CLASS_BITS'(c);
      end
    end
  end

  assign pop = eligible != '0;
  assign pop_express = express_map[pop_class];

  // queue read in flight
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_express <= 1'b0;
      read_preempt <= 1'b0;
    end else begin
      read_express <= pop && pop_express;
      read_preempt <= pop && !pop_express;
    end
  end

  // start to the fetch unit
  // The start is registered, so the stream must still be free in the cycle
  // before it. A miss in that cycle makes the fetch unit busy again without
  // a start, and the entry then waits here, as it does while the lane is
  // stopped.
  assign express_give = express_free && !express_miss && lane_running;
  assign preempt_give = preempt_free && !preempt_miss && lane_running;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_express <= 1'b0;
      start_preempt <= 1'b0;
      held_express <= 1'b0;
      held_preempt <= 1'b0;
    end else begin
      start_express <= (read_express || held_express) && express_give;
      start_preempt <= (read_preempt || held_preempt) && preempt_give;
      held_express <= (read_express || held_express) && !express_give;
      held_preempt <= (read_preempt || held_preempt) && !preempt_give;
    end
  end

  // frames of each class on the path, and the stream they were read for. A
  // frame leaves it when its check word or its abort is sent; a lane stop
  // drops every frame but the entry in the capture register, which waits.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_class <= '0;
    end else if (pop) begin
      entry_class <= pop_class;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      path_express <= '0;
      for (int c = 0; c < TRAFFIC_CLASSES; c++) begin
        path_count[c] <= '0;
      end
    end else begin
      for (int c = 0; c < TRAFFIC_CLASSES; c++) begin
        if (!lane_running) begin
          path_count[c] <= 3'(entry_busy && entry_class == CLASS_BITS'(c));
        end else begin
          path_count[c] <= path_count[c] + 3'(pop && pop_class == CLASS_BITS'(c))
                         - 3'(frame_leave && leave_class == 3'(c));
        end
        if (pop && pop_class == CLASS_BITS'(c)) begin
          path_express[c] <= pop_express;
        end
      end
    end
  end

  for (genvar c = 0; c < TRAFFIC_CLASSES; c++) begin : g_path_check
    path_count_bounded : assert property (@(posedge clk) disable iff (!rst_n)
      path_count[c] <= 3'd5);
    path_leave_counted : assert property (@(posedge clk) disable iff (!rst_n)
      !(lane_running && frame_leave && leave_class == 3'(c)) || path_count[c] != 3'd0);
  end

  always_ff @(posedge clk) begin
    if (read_express || read_preempt) begin
      frame_addr <= pop_entry[15:0];
      frame_length <= pop_entry[26:16];
      frame_class <= pop_entry[29:27];
    end
  end

endmodule
