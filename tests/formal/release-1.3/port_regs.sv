// release 1.3's rtl/port_regs.sv (commit dd9620e), written by make release-sources
module port_regs
  import egr_pkg::*;
#(
  localparam int COUNT_BITS = $clog2(QUEUE_DEPTH + 1)
) (
  input  logic                                  clk,
  input  logic                                  rst_n,

  input  logic                                  reg_valid,
  input  logic                                  reg_write,
  input  logic [3:0]                            reg_addr,
  input  logic [31:0]                           reg_wdata,
  output logic                                  reg_rvalid,
  output logic [31:0]                           reg_rdata,

  input  logic                                  config_boundary,
  output logic                                  preempt_enable,
  output logic                                  verify_enable,
  output logic [1:0]                            add_frag_size,
  output logic [15:0]                           verify_time,
  output logic                                  ctrl_update,
  output logic [23:0]                           class_map,
  output logic                                  class_map_write,
  output logic [7:0]                            express_map,

  input  logic [2:0]                            verify_state,
  input  logic                                  preemption_active,
  input  logic                                  lane_running,
  input  logic                                  hold_req,
  input  logic                                  clock_valid,
  input  logic [TRAFFIC_CLASSES*COUNT_BITS-1:0] class_count,

  input  logic                                  lane_stop_event,
  input  logic                                  lane_restart_event,
  input  logic                                  verify_succeeded_event,
  input  logic                                  verify_failed_event,
  output logic [3:0]                            irq
);

  localparam logic [3:0] ADDR_PORT_CTRL    = 4'd0;
  localparam logic [3:0] ADDR_CLASS_MAP    = 4'd1;
  localparam logic [3:0] ADDR_EXPRESS_MAP  = 4'd2;
  localparam logic [3:0] ADDR_PORT_STATUS  = 4'd3;
  localparam logic [3:0] ADDR_QUEUE_LEVEL0 = 4'd4;
  localparam logic [3:0] ADDR_QUEUE_LEVEL1 = 4'd5;

  // IEEE 802.1Q recommended mapping for eight classes, with background
  // (priority 1) below best effort (priority 0)
  localparam logic [23:0] CLASS_MAP_RESET = 24'hFAC681;

  logic                       write_ctrl;
  logic                       ctrl_pending;
  logic                       ctrl_apply;
  logic                       ctrl_preempt;
  logic                       ctrl_verify;
  logic [1:0]                 ctrl_frag_size;
  logic [15:0]                ctrl_verify_time;
  logic [TRAFFIC_CLASSES-1:0] express_bits;
  logic [63:0]                levels;
  logic [31:0]                read_value;

  assign write_ctrl = reg_valid && reg_write && reg_addr == ADDR_PORT_CTRL;
  assign class_map_write = reg_valid && reg_write && reg_addr == ADDR_CLASS_MAP;

  // PORT_CTRL as written
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl_preempt <= 1'b0;
      ctrl_verify <= 1'b0;
      ctrl_frag_size <= 2'd0;
      ctrl_verify_time <= 16'd0;
    end else if (write_ctrl) begin
      ctrl_preempt <= reg_wdata[0];
      ctrl_verify <= reg_wdata[1];
      ctrl_frag_size <= reg_wdata[3:2];
      ctrl_verify_time <= reg_wdata[31:16];
    end
  end

  // PORT_CTRL in effect
  // A written value waits for a packet boundary with no preemptable frame
  // suspended, and ctrl_update marks the cycle in which it has arrived.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl_pending <= 1'b0;
    end else if (write_ctrl) begin
      ctrl_pending <= 1'b1;
    end else if (config_boundary) begin
      ctrl_pending <= 1'b0;
    end
  end

  assign ctrl_apply = ctrl_pending && config_boundary;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl_update <= 1'b0;
    end else begin
      ctrl_update <= ctrl_apply;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      preempt_enable <= 1'b0;
      verify_enable <= 1'b0;
      add_frag_size <= 2'd0;
      verify_time <= 16'd0;
    end else if (ctrl_apply) begin
      preempt_enable <= ctrl_preempt;
      verify_enable <= ctrl_verify;
      add_frag_size <= ctrl_frag_size;
      verify_time <= ctrl_verify_time;
    end
  end

  // CLASS_MAP and EXPRESS_MAP
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      class_map <= CLASS_MAP_RESET;
    end else if (class_map_write) begin
      class_map <= reg_wdata[23:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      express_bits <= '0;
    end else if (reg_valid && reg_write && reg_addr == ADDR_EXPRESS_MAP) begin
      express_bits <= reg_wdata[TRAFFIC_CLASSES-1:0];
    end
  end

  assign express_map = 8'(express_bits);

  // read data
  always_comb begin
    levels = '0;
    for (int c = 0; c < TRAFFIC_CLASSES; c++) begin
      levels[8*c +: 8] = 8'(class_count[c*COUNT_BITS +: COUNT_BITS]);
    end
  end

  always_comb begin
    case (reg_addr)
      ADDR_PORT_CTRL:    read_value = {ctrl_verify_time, 12'd0, ctrl_frag_size, ctrl_verify, ctrl_preempt};
      ADDR_CLASS_MAP:    read_value = {8'd0, class_map};
      ADDR_EXPRESS_MAP:  read_value = 32'(express_bits);
      ADDR_PORT_STATUS:  read_value = {25'd0, clock_valid, hold_req, lane_running, preemption_active, verify_state};
      ADDR_QUEUE_LEVEL0: read_value = levels[31:0];
      ADDR_QUEUE_LEVEL1: read_value = levels[63:32];
      default:           read_value = 32'd0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_rvalid <= 1'b0;
    end else begin
      reg_rvalid <= reg_valid && !reg_write;
    end
  end

  always_ff @(posedge clk) begin
    if (reg_valid && !reg_write) begin
      reg_rdata <= read_value;
    end
  end

  // interrupt events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq <= 4'd0;
    end else begin
      irq <= {verify_failed_event, verify_succeeded_event, lane_restart_event, lane_stop_event};
    end
  end

endmodule
