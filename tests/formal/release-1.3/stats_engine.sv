// release 1.3's rtl/stats_engine.sv (commit dd9620e), written by make release-sources
module stats_engine (
  input  logic            clk,
  input  logic            rst_n,

  input  logic [1:0]       stat_valid,
  output logic [1:0]       stat_ready,
  input  logic [1:0][4:0]  stat_counter,
  input  logic [1:0][10:0] stat_amount,

  input  logic             access_start,
  input  logic             access_write,
  input  logic             access_port,
  input  logic [4:0]       access_index,
  input  logic [31:0]      access_wdata,
  output logic             access_done,
  output logic [31:0]      access_rdata,

  output logic             mem_write_enable,
  output logic [7:0]       mem_write_addr,
  output logic [31:0]      mem_write_data,
  output logic             mem_read_enable,
  output logic [7:0]       mem_read_addr,
  input  logic [31:0]      mem_read_data
);

  logic [8:0]        clear_count;
  logic              active;
  logic [63:0]       touched;
  logic [5:0]        clear_counter;
  logic              clear_skip;
  logic              clear_write;
  logic              s3_writes;
  logic              s1_zero;
  logic              s2_zero;
  logic              s3_zero;
  logic [2:0]        phase;
  logic              withheld;
  logic              withhold;
  logic [1:0]        in_valid;
  logic [1:0][4:0]   in_counter;
  logic [1:0][10:0]  in_amount;
  logic              pending;
  logic              apb_write;
  logic [5:0]        apb_addr;
  logic [31:0]       apb_wdata;
  logic              apb_issue;
  logic              op_valid;
  logic [5:0]        op_addr;
  logic [10:0]       op_amount;
  logic              s1_valid;
  logic [5:0]        s1_addr;
  logic [10:0]       s1_amount;
  logic              s1_apb;
  logic              s1_write;
  logic              s1_skip_read;
  logic              s2_valid;
  logic [5:0]        s2_addr;
  logic [10:0]       s2_amount;
  logic              s2_apb;
  logic              s2_write;
  logic              s3_valid;
  logic [5:0]        s3_addr;
  logic [10:0]       s3_amount;
  logic              s3_apb;
  logic              s3_write;
  logic [31:0]       capture;
  logic [31:0]       base;
  logic [31:0]       result;
  logic              last_valid;
  logic [5:0]        last_addr;
  logic [31:0]       last_data;
  logic              older_valid;
  logic [5:0]        older_addr;
  logic [31:0]       older_data;

  // Memory clear after reset, one address in every cycle without an update.
  // Events are counted during the clear: a counter that an update has
  // written is marked and left alone, and one that is neither marked nor
  // cleared yet is read as 0.
  assign active = clear_count[8];
  assign clear_counter = {clear_count[7], clear_count[4:0]};
  assign clear_skip = (clear_count[6:5] == 2'b00) && touched[clear_counter];
  assign clear_write = !active && !s3_writes && !clear_skip;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_count <= '0;
    end else if (!active && !s3_writes) begin
      clear_count <= clear_count + 9'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      touched <= '0;
    end else if (s3_writes) begin
      touched[s3_addr] <= 1'b1;
    end
  end

  // Each port has the ready every second cycle. A counter access that finds
  // the slot taken withholds the next turn once, which frees the slot two
  // cycles later. During the clear one turn in eight cycles is withheld, so
  // that the clear finishes however busy the ports are.
  assign apb_issue = pending && active && (in_valid == 2'b00);
  assign withhold = (pending && active && !apb_issue && !withheld) || (!active && (phase == 3'd7));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
      withheld <= 1'b0;
      stat_ready <= '0;
    end else begin
      phase <= phase + 3'd1;
      withheld <= withhold;
      stat_ready[0] <= !phase[0] && !withhold;
      stat_ready[1] <= phase[0] && !withhold;
    end
  end

  // event registers, one a port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= '0;
    end else begin
      in_valid <= stat_valid & stat_ready;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (stat_valid[p] && stat_ready[p]) begin
        in_counter[p] <= stat_counter[p];
        in_amount[p] <= stat_amount[p];
      end
    end
  end

  // counter access from the register file
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else if (access_start) begin
      pending <= 1'b1;
    end else if (apb_issue) begin
      pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (access_start) begin
      apb_write <= access_write;
      apb_addr <= {access_port, access_index};
      apb_wdata <= access_wdata;
    end
  end

  // slot select, at most one event register is full
  always_comb begin
    op_valid = 1'b1;
    op_addr = apb_addr;
    op_amount = in_amount[0];
    if (in_valid[0]) begin
      op_addr = {1'b0, in_counter[0]};
    end else if (in_valid[1]) begin
      op_addr = {1'b1, in_counter[1]};
      op_amount = in_amount[1];
    end else if (!apb_issue) begin
      op_valid = 1'b0;
    end
  end

  // read stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
    end else begin
      s1_valid <= op_valid;
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
    end
  end

  // The op in S2 writes in the cycle in which this op reads. The read is
  // skipped then, and the value comes from the forwarding registers.
  always_ff @(posedge clk) begin
    s1_addr <= op_addr;
    s1_amount <= op_amount;
    s1_apb <= (in_valid == 2'b00);
    s1_write <= apb_write;
    s1_skip_read <= s2_valid && (s2_addr == op_addr);
  end

  assign s1_zero = !active && !touched[s1_addr] && (clear_count <= {1'b0, s1_addr[5], 2'b00, s1_addr[4:0]});
  assign mem_read_enable = s1_valid && !s1_skip_read && !s1_zero;
  assign mem_read_addr = {s1_addr[5], 2'b00, s1_addr[4:0]};

  // macro output stage
  always_ff @(posedge clk) begin
    s2_addr <= s1_addr;
    s2_amount <= s1_amount;
    s2_apb <= s1_apb;
    s2_write <= s1_write;
    s2_zero <= s1_zero;
    s3_zero <= s2_zero;
    s3_addr <= s2_addr;
    s3_amount <= s2_amount;
    s3_apb <= s2_apb;
    s3_write <= s2_write;
    capture <= mem_read_data;
  end

  // update stage, newest value of the counter first
  always_comb begin
    if (last_valid && (last_addr == s3_addr)) begin
      base = last_data;
    end else if (older_valid && (older_addr == s3_addr)) begin
      base = older_data;
    end else if (s3_zero) begin
      base = 32'd0;
    end else begin
      base = capture;
    end
  end

  always_comb begin
    if (s3_apb && s3_write) begin
      result = apb_wdata;
    end else if (s3_apb) begin
      result = base;
    end else begin
      result = base + {21'd0, s3_amount};
    end
  end

  assign s3_writes = s3_valid && !(s3_apb && !s3_write);
  assign mem_write_enable = s3_writes || clear_write;
  assign mem_write_addr = s3_writes ? {s3_addr[5], 2'b00, s3_addr[4:0]} : clear_count[7:0];
  assign mem_write_data = s3_writes ? result : 32'd0;

  // forwarding registers, the last two results
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_valid <= 1'b0;
      older_valid <= 1'b0;
      access_done <= 1'b0;
    end else begin
      last_valid <= s3_valid;
      older_valid <= last_valid;
      access_done <= s3_valid && s3_apb;
    end
  end

  always_ff @(posedge clk) begin
    last_addr <= s3_addr;
    last_data <= result;
    older_addr <= last_addr;
    older_data <= last_data;
    if (s3_valid && s3_apb) begin
      access_rdata <= base;
    end
  end

endmodule
