// release 1.4's rtl/apb_bridge.sv (commit 4ab49a0), written by make apb-reset-sources
module apb_bridge (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_rst_n,
  input  logic        test_mode,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        irq,

  output logic        req,
  output logic        req_write,
  output logic [9:0]  req_addr,
  output logic [31:0] req_wdata,
  input  logic        ack,
  input  logic [31:0] ack_rdata,
  input  logic        ack_slverr,
  input  logic        irq_core
);

  typedef enum logic [1:0] {
    SYNC,
    IDLE,
    ERROR,
    WAIT_ACK
  } state_t;

  state_t      state;
  logic        core_up;
  logic        ack_seen;
  logic        irq_seen;
  logic        psel_q;
  logic        pwrite_q;
  logic [9:0]  paddr_q;
  logic [31:0] pwdata_q;

  // Low as soon as core_rst_n falls, and for two apb_clk edges after it
  // rises, so that even the shortest core reset is seen here.
  reset_sync u_core_up (
    .clk         (clk),
    .async_rst_n (core_rst_n),
    .test_mode   (test_mode),
    .test_rst_n  (core_rst_n),
    .rst_n       (core_up)
  );

  // Resets to 1 so that the idle test after a reset waits for a real low.
  sync_2ff #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_ack_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (ack),
    .sync_out (ack_seen)
  );

  // Cleared by the core reset only, so irq shows the status again at the
  // first edge after an APB reset.
  sync_2ff #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_irq_sync (
    .clk      (clk),
    .rst_n    (core_up),
    .async_in (irq_core),
    .sync_out (irq_seen)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq <= 1'b0;
    end else begin
      irq <= irq_seen;
    end
  end

  // bus registers at the pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      psel_q <= 1'b0;
    end else begin
      psel_q <= apb_psel;
    end
  end

  always_ff @(posedge clk) begin
    pwrite_q <= apb_pwrite;
    paddr_q <= apb_paddr[11:2];
    pwdata_q <= apb_pwdata;
  end

  // The request fields have no reset. They must stay still while the core
  // side may sample them, also across an APB reset.
  always_ff @(posedge clk) begin
    if (state == IDLE && psel_q) begin
      req_write <= pwrite_q;
      req_addr <= paddr_q;
      req_wdata <= pwdata_q;
    end
  end

  // access sequencer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= SYNC;
      req <= 1'b0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
    end else begin
      case (state)
        // Skips the bus for the cycle of PREADY and the next, whose registered
        // copy still shows the finished access, and waits for the core side
        // to drop its acknowledge.
        SYNC: begin
          apb_pready <= 1'b0;
          apb_pslverr <= 1'b0;
          if (!apb_pready && !ack_seen) begin
            state <= IDLE;
          end
        end

        IDLE: begin
          if (psel_q) begin
            if (core_up) begin
              req <= 1'b1;
              state <= WAIT_ACK;
            end else begin
              state <= ERROR;
            end
          end
        end

        ERROR: begin
          apb_pready <= 1'b1;
          apb_pslverr <= 1'b1;
          apb_prdata <= '0;
          state <= SYNC;
        end

        WAIT_ACK: begin
          if (!core_up) begin
            req <= 1'b0;
            apb_pready <= 1'b1;
            apb_pslverr <= 1'b1;
            apb_prdata <= '0;
            state <= SYNC;
          end else if (ack_seen) begin
            req <= 1'b0;
            apb_pready <= 1'b1;
            apb_pslverr <= ack_slverr;
            apb_prdata <= ack_rdata;
            state <= SYNC;
          end
        end
      endcase
    end
  end

endmodule
