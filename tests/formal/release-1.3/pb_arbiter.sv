// release 1.3's rtl/pb_arbiter.sv (commit dd9620e), written by make release-sources
module pb_arbiter (
  input  logic            clk,
  input  logic            rst_n,

  input  logic [3:0]       port_req_valid,
  output logic [3:0]       port_req_ready,
  input  logic [3:0][15:0] port_req_addr,
  input  logic [3:0]       port_req_express,

  output logic             pb_rd_req_valid,
  input  logic             pb_rd_req_ready,
  output logic [15:0]      pb_rd_req_addr,
  output logic [2:0]       pb_rd_req_tag,

  input  logic             pb_rd_rsp_valid,
  input  logic [2:0]       pb_rd_rsp_tag,
  input  logic [63:0]      pb_rd_rsp_data,
  input  logic             pb_rd_rsp_miss,

  output logic [3:0]       port_rsp_valid,
  output logic [3:0]       port_rsp_express,
  output logic [3:0][63:0] port_rsp_data,
  output logic [3:0]       port_rsp_miss
);

  logic [5:0]       quiet_count;
  logic             live;
  logic [3:0]       held;
  logic [3:0][15:0] held_addr;
  logic [3:0]       held_express;
  logic [3:0]       take;
  logic [3:0]       leave;
  logic [3:0]       eligible;
  logic [1:0]       last_port;
  logic [1:0]       grant_port;
  logic             grant_found;
  logic             load;
  logic [3:0]       rsp_match;

  // no reads and no responses for 32 cycles after reset
  assign live = quiet_count[5];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quiet_count <= '0;
    end else if (!live) begin
      quiet_count <= quiet_count + 6'd1;
    end
  end

  // input register of each port
  assign take = port_req_valid & port_req_ready;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      leave[p] = load && (grant_port == 2'(p));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held <= '0;
      port_req_ready <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        if (take[p]) begin
          held[p] <= 1'b1;
          port_req_ready[p] <= 1'b0;
        end else if (leave[p]) begin
          held[p] <= 1'b0;
          port_req_ready[p] <= 1'b1;
        end else begin
          port_req_ready[p] <= !held[p];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (take[p]) begin
        held_addr[p] <= port_req_addr[p];
        held_express[p] <= port_req_express[p];
      end
    end
  end

  // A preemptable request of the port whose preemptable request sits in the
  // output register must not follow it directly. The output register only
  // loads when it is empty or transfers, so the block needs no ready term.
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      eligible[p] = held[p] && !(pb_rd_req_valid && !pb_rd_req_tag[0] && (pb_rd_req_tag[2:1] == 2'(p)) && !held_express[p]);
    end
  end

  // round robin from the port after the last grant
  always_comb begin
    grant_found = 1'b0;
    grant_port = last_port;
    for (int i = 1; i <= 4; i++) begin
      if (!grant_found && eligible[2'(last_port + i)]) begin
        grant_found = 1'b1;
        grant_port = 2'(last_port + i);
      end
    end
  end

  assign load = live && grant_found && (!pb_rd_req_valid || pb_rd_req_ready);

  // request output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_port <= '0;
      pb_rd_req_valid <= 1'b0;
      pb_rd_req_addr <= '0;
      pb_rd_req_tag <= '0;
    end else if (load) begin
      last_port <= grant_port;
      pb_rd_req_valid <= 1'b1;
      pb_rd_req_addr <= held_addr[grant_port];
      pb_rd_req_tag <= {grant_port, held_express[grant_port]};
    end else if (pb_rd_req_ready) begin
      pb_rd_req_valid <= 1'b0;
    end
  end

  // response register at the pins, one copy a port
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      rsp_match[p] = pb_rd_rsp_valid && (pb_rd_rsp_tag[2:1] == 2'(p));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_rsp_valid <= '0;
    end else begin
      port_rsp_valid <= rsp_match & {4{live}};
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (rsp_match[p]) begin
        port_rsp_express[p] <= pb_rd_rsp_tag[0];
        port_rsp_data[p] <= pb_rd_rsp_data;
        port_rsp_miss[p] <= pb_rd_rsp_miss;
      end
    end
  end

`ifndef SYNTHESIS
  preempt_spacing: assert property (@(posedge clk) disable iff (!rst_n)
    (pb_rd_req_valid && pb_rd_req_ready && !pb_rd_req_tag[0])
    |=> !(pb_rd_req_valid && pb_rd_req_ready && !pb_rd_req_tag[0]
          && (pb_rd_req_tag[2:1] == $past(pb_rd_req_tag[2:1]))));
`endif

endmodule
