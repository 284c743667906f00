// release 1.3's rtl/top_regs.sv (commit dd9620e), written by make release-sources
module top_regs
  import egr_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,

  input  logic            req,
  input  logic            req_write,
  input  logic [9:0]      req_addr,
  input  logic [31:0]     req_wdata,
  output logic            ack,
  output logic [31:0]     ack_rdata,
  output logic            ack_slverr,
  output logic            irq_core,

  input  logic [3:0][3:0]  port_irq,
  output logic [3:0]       reg_valid,
  output logic             reg_write,
  output logic [3:0]       reg_addr,
  output logic [31:0]      reg_wdata,
  input  logic [3:0]       reg_rvalid,
  input  logic [3:0][31:0] reg_rdata,

  output logic [1:0]       counter_start,
  output logic             counter_write,
  output logic             counter_port,
  output logic [4:0]       counter_index,
  output logic [31:0]      counter_wdata,
  input  logic [1:0]       counter_done,
  input  logic [1:0][31:0] counter_rdata
);

  // metal-only revision on the same base layers
  localparam logic [3:0] METAL_REVISION = 4'd1;
  localparam logic [31:0] BLOCK_ID = {24'h4547_01, METAL_REVISION, 4'(TRAFFIC_CLASSES)};

  typedef enum logic [1:0] {
    RELEASE,
    IDLE,
    ISSUE,
    WAIT_REPLY
  } state_t;

  state_t           state;
  logic             req_seen;
  logic             abandoned;
  logic             cmd_write;
  logic [9:0]       cmd_addr;
  logic [31:0]      cmd_wdata;
  logic [3:0][3:0]  irq_q;
  logic [3:0]       rvalid_q;
  logic [3:0][31:0] rdata_q;
  logic [15:0]      irq_status;
  logic [15:0]      irq_enable;
  logic [15:0]      irq_clear;
  logic             hit_id;
  logic             hit_status;
  logic             hit_enable;
  logic             hit_window;
  logic             hit_counter;
  logic [1:0]       window_port;
  logic             counter_engine;
  logic [31:0]      local_rdata;
  logic             reply_ready;
  logic [31:0]      reply_rdata;
  logic             finish;
  logic [31:0]      finish_rdata;
  logic             finish_slverr;

  // Resets to 1, so after a core reset nothing starts before the APB side
  // has been seen idle.
  sync_2ff #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_req_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (req),
    .sync_out (req_seen)
  );

  // address decode
  assign hit_id = (cmd_addr == 10'h000);
  assign hit_status = (cmd_addr == 10'h002);
  assign hit_enable = (cmd_addr == 10'h003);
  assign hit_window = (cmd_addr[9:6] == 4'b0001) && (cmd_addr[3:0] < 4'd6);
  assign hit_counter = (cmd_addr[9:7] == 3'b100);
  assign window_port = cmd_addr[5:4];
  assign counter_engine = cmd_addr[6];

  always_comb begin
    local_rdata = '0;
    if (hit_id) begin
      local_rdata = BLOCK_ID;
    end else if (hit_status) begin
      local_rdata = {16'd0, irq_status};
    end else if (hit_enable) begin
      local_rdata = {16'd0, irq_enable};
    end
  end

  // replies from the ports and the counter engines
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rvalid_q <= '0;
      irq_q <= '0;
    end else begin
      rvalid_q <= reg_rvalid;
      irq_q <= port_irq;
    end
  end

  always_ff @(posedge clk) begin
    rdata_q <= reg_rdata;
  end

  always_comb begin
    if (hit_counter) begin
      reply_ready = counter_done[counter_engine];
      reply_rdata = counter_rdata[counter_engine];
    end else begin
      reply_ready = rvalid_q[window_port];
      reply_rdata = rdata_q[window_port];
    end
  end

  // an access ends in ISSUE unless it waits for a read reply or a counter
  always_comb begin
    finish = 1'b0;
    finish_rdata = local_rdata;
    finish_slverr = 1'b0;
    case (state)
      ISSUE: begin
        finish = !hit_counter && !(hit_window && !cmd_write);
        finish_slverr = !(hit_id || hit_status || hit_enable || hit_window || hit_counter);
      end
      WAIT_REPLY: begin
        finish = reply_ready;
        finish_rdata = reply_rdata;
      end
      default: begin
        finish = 1'b0;
      end
    endcase
  end

  // command capture and fields toward the ports and engines
  always_ff @(posedge clk) begin
    if (state == IDLE && req_seen) begin
      cmd_write <= req_write;
      cmd_addr <= req_addr;
      cmd_wdata <= req_wdata;
    end
  end

  assign reg_write = cmd_write;
  assign reg_addr = cmd_addr[3:0];
  assign reg_wdata = cmd_wdata;
  assign counter_write = cmd_write;
  assign counter_port = cmd_addr[5];
  assign counter_index = cmd_addr[4:0];
  assign counter_wdata = cmd_wdata;

  // Returned data has no reset, so a core reset never changes it while the
  // APB side may be sampling it.
  always_ff @(posedge clk) begin
    if (finish) begin
      ack_rdata <= finish_rdata;
      ack_slverr <= finish_slverr;
    end
  end

  // access sequencer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= RELEASE;
      ack <= 1'b0;
      abandoned <= 1'b0;
      reg_valid <= '0;
      counter_start <= '0;
    end else begin
      reg_valid <= '0;
      counter_start <= '0;
      case (state)
        RELEASE: begin
          if (!req_seen) begin
            ack <= 1'b0;
            state <= IDLE;
          end
        end

        IDLE: begin
          abandoned <= 1'b0;
          if (req_seen) begin
            state <= ISSUE;
          end
        end

        ISSUE, WAIT_REPLY: begin
          if (!req_seen) begin
            abandoned <= 1'b1;
          end
          if (state == ISSUE) begin
            if (hit_window) begin
              reg_valid[window_port] <= 1'b1;
            end
            if (hit_counter) begin
              counter_start[counter_engine] <= 1'b1;
            end
          end
          // An access whose request fell before it finished belongs to an
          // APB side that has been reset. It takes effect but is not
          // acknowledged, and a new request is taken from IDLE.
          if (finish) begin
            if (abandoned || !req_seen) begin
              state <= IDLE;
            end else begin
              ack <= 1'b1;
              state <= RELEASE;
            end
          end else begin
            state <= WAIT_REPLY;
          end
        end
      endcase
    end
  end

  // interrupt status, a set wins over a clear in the same cycle
  assign irq_clear = (state == ISSUE && hit_status && cmd_write) ? cmd_wdata[15:0] : 16'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_status <= '0;
      irq_enable <= '0;
      irq_core <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_q;
      if (state == ISSUE && hit_enable && cmd_write) begin
        irq_enable <= cmd_wdata[15:0];
      end
      irq_core <= |(irq_status & irq_enable);
    end
  end

endmodule
