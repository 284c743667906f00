// release 1.3's rtl/stat_events.sv (commit dd9620e), written by make release-sources
module stat_events
  import egr_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        frame_sent,
  input  logic [2:0]  sent_class,
  input  logic [10:0] sent_length,
  input  logic [15:0] event_pulse,

  output logic        stat_valid,
  input  logic        stat_ready,
  output logic [4:0]  stat_counter,
  output logic [10:0] stat_amount
);

  // pending counts of the single events, counters 16 to 31
  // Descriptors can arrive every cycle while the queues have room and misses
  // can repeat every sixth cycle, so these two get deep counts and the lowest
  // priority. A lane stop discards its frames on successive cycles. Every
  // other event marks a packet or a lane stop, so one of a kind is always
  // sent before the next arrives and a single bit holds it.
  localparam int WIDE_BITS = 9;
  localparam int DISCARD_BITS = 3;
  localparam int SINGLE_BITS = 1;

  function automatic int pending_bits(input int kind);
    if (kind == int'(STAT_DESC_ACCEPTED) - 16 || kind == int'(STAT_READ_MISSES) - 16) begin
      return WIDE_BITS;
    end
    if (kind == int'(STAT_LANE_DISCARDS) - 16) begin
      return DISCARD_BITS;
    end
    return SINGLE_BITS;
  endfunction

  // service order, first to last
  // Lane stops go first because a lane can stop again soon after it
  // restarts, and the discards of a stop follow them.
  function automatic int service_kind(input int rank);
    case (rank)
      0:       return int'(STAT_LANE_DROPS) - 16;
      1:       return int'(STAT_LANE_DISCARDS) - 16;
      14:      return int'(STAT_READ_MISSES) - 16;
      15:      return int'(STAT_DESC_ACCEPTED) - 16;
      default: return (rank < 9) ? rank - 1 : rank + 2;
    endcase
  endfunction

  logic        frame_due;
  logic        bytes_due;
  logic [2:0]  slot_class;
  logic [10:0] slot_length;
  logic [15:0] kind_due;
  logic [15:0] kind_take;
  logic        load;
  logic        take_frame;
  logic        take_bytes;
  logic        next_valid;
  logic [4:0]  next_counter;
  logic [10:0] next_amount;

  // frame record
  // A frame sent whole makes two records, its frame count and its bytes.
  // Frames end at least 84 byte times apart, and the record slot empties
  // within four cycles, so one slot holds them.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_due <= 1'b0;
      bytes_due <= 1'b0;
    end else if (frame_sent) begin
      frame_due <= 1'b1;
      bytes_due <= 1'b1;
    end else begin
      frame_due <= frame_due && !take_frame;
      bytes_due <= bytes_due && !take_bytes;
    end
  end

  always_ff @(posedge clk) begin
    if (frame_sent) begin
      slot_class <= sent_class;
      slot_length <= sent_length;
    end
  end

  // single events
  for (genvar k = 0; k < 16; k++) begin : g_kind
    localparam int BITS = pending_bits(k);

    logic [BITS-1:0] pending;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        pending <= '0;
      end else if (event_pulse[k] && !kind_take[k]) begin
        pending <= pending + 1'b1;
      end else if (kind_take[k] && !event_pulse[k]) begin
        pending <= pending - 1'b1;
      end
    end

    assign kind_due[k] = pending != '0;
  end

  // next record
  assign load = !stat_valid || stat_ready;

  always_comb begin
    take_frame = 1'b0;
    take_bytes = 1'b0;
    kind_take = '0;
    next_valid = 1'b1;
    next_counter = STAT_FRAMES_CLASS0 + 5'(slot_class);
    next_amount = 11'd1;
    if (frame_due) begin
      take_frame = load;
    end else if (bytes_due) begin
      take_bytes = load;
      next_counter = STAT_BYTES_CLASS0 + 5'(slot_class);
      next_amount = slot_length;
    end else begin
      next_valid = kind_due != '0;
      for (int rank = 15; rank >= 0; rank--) begin
        if (kind_due[service_kind(rank)]) begin
          kind_take = '0;
          kind_take[service_kind(rank)] = load;
          next_counter = 5'(service_kind(rank) + 16);
        end
      end
    end
  end

  // record register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stat_valid <= 1'b0;
    end else if (load) begin
      stat_valid <= next_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      stat_counter <= next_counter;
      stat_amount <= next_amount;
    end
  end

endmodule
