`timescale 1ns/1ps

module apb_reset_case;
  import egr_pkg::*;

  localparam int WATCHDOG = 2000;
  localparam int NEXT_READ_CYCLES = 30;
  localparam int MOST_CHOICES = 12;
  localparam logic [31:0] ID_VALUE = {24'h4547_01, 4'd1, 4'(TRAFFIC_CLASSES)};

  // bridge and top_regs states
  localparam logic [1:0] BRIDGE_IDLE = 2'd1;
  localparam logic [1:0] BRIDGE_WAIT_ACK = 2'd3;
  localparam logic [1:0] REGS_IDLE = 2'd1;

  logic        apb_clk = 1'b0;
  logic        core_clk = 1'b0;
  logic        apb_rst_n = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        irq;
  logic        apb_reset_n;
  logic        core_reset_n;
  logic        req;
  logic        req_write;
  logic [9:0]  req_addr;
  logic [31:0] req_wdata;
  logic        ack;
  logic [31:0] ack_rdata;
  logic        ack_slverr;
  logic        irq_core;
  logic [3:0]  reg_valid;
  logic        reg_write;
  logic [3:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic [1:0]  counter_start;
  logic        counter_write;
  logic        counter_port;
  logic [4:0]  counter_index;
  logic [31:0] counter_wdata;

  // apb_clk 50 MHz, core_clk 125 MHz, shifted by core_delay once
  real core_delay = 0.0;

  always #10 apb_clk = ~apb_clk;

  initial begin
    #1.3;
    forever begin
      #4 core_clk = 1'b1;
      #4 core_clk = 1'b0;
      if (core_delay > 0.0) begin
        #(core_delay);
        core_delay = 0.0;
      end
    end
  end

  // the top's reset release and register access, ports and engines silent
  reset_sync u_core_reset_sync (
    .clk         (core_clk),
    .async_rst_n (core_rst_n),
    .test_mode   (1'b0),
    .test_rst_n  (core_rst_n),
    .rst_n       (core_reset_n)
  );

  reset_sync u_apb_reset_sync (
    .clk         (apb_clk),
    .async_rst_n (apb_rst_n),
    .test_mode   (1'b0),
    .test_rst_n  (apb_rst_n),
    .rst_n       (apb_reset_n)
  );

  apb_bridge u_bridge (
    .clk         (apb_clk),
    .rst_n       (apb_reset_n),
    .core_rst_n  (core_rst_n),
    .test_mode   (1'b0),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .irq         (irq),
    .req         (req),
    .req_write   (req_write),
    .req_addr    (req_addr),
    .req_wdata   (req_wdata),
    .ack         (ack),
    .ack_rdata   (ack_rdata),
    .ack_slverr  (ack_slverr),
    .irq_core    (irq_core)
  );

  top_regs u_regs (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .scan_en       (1'b0),
    .req           (req),
    .req_write     (req_write),
    .req_addr      (req_addr),
    .req_wdata     (req_wdata),
    .ack           (ack),
    .ack_rdata     (ack_rdata),
    .ack_slverr    (ack_slverr),
    .irq_core      (irq_core),
    .port_irq      ('0),
    .reg_valid     (reg_valid),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_rvalid    ('0),
    .reg_rdata     ('0),
    .counter_start (counter_start),
    .counter_write (counter_write),
    .counter_port  (counter_port),
    .counter_index (counter_index),
    .counter_wdata (counter_wdata),
    .counter_done  ('0),
    .counter_rdata ('0)
  );

  // A zero-delay simulation lets every flip-flop take the reset's fall on
  // the same side of an edge. So each edge is run with the fall 1 ns after
  // and 1 ns before it, and every combination of the two outcomes is then
  // forced onto the bridge flip-flops that differ, just after the edge.

  // every flip-flop of the bridge, release 1.4's without u_core_ready_sync
`ifdef BRIDGE_WITHOUT_CORE_READY
  `define BRIDGE_FLOPS {u_bridge.state, u_bridge.req, u_bridge.apb_pready, u_bridge.apb_pslverr, \
    u_bridge.apb_prdata, u_bridge.psel_q, u_bridge.pwrite_q, u_bridge.paddr_q, u_bridge.pwdata_q, \
    u_bridge.req_write, u_bridge.req_addr, u_bridge.req_wdata, u_bridge.irq, \
    u_bridge.u_core_up.stage1, u_bridge.u_core_up.stage2, u_bridge.u_ack_sync.stage1, u_bridge.u_ack_sync.stage2, \
    u_bridge.u_irq_sync.stage1, u_bridge.u_irq_sync.stage2}
  localparam int FLOP_COUNT = 19;
  string FLOP_NAMES [FLOP_COUNT] = '{"state", "req", "apb_pready", "apb_pslverr",
    "apb_prdata", "psel_q", "pwrite_q", "paddr_q", "pwdata_q",
    "req_write", "req_addr", "req_wdata", "irq",
    "u_core_up.stage1", "u_core_up.stage2", "u_ack_sync.stage1", "u_ack_sync.stage2",
    "u_irq_sync.stage1", "u_irq_sync.stage2"};
  int FLOP_WIDTHS [FLOP_COUNT] = '{2, 1, 1, 1, 32, 1, 1, 10, 32, 1, 10, 32, 1, 1, 1, 1, 1, 1, 1};
`else
  `define BRIDGE_FLOPS {u_bridge.state, u_bridge.req, u_bridge.apb_pready, u_bridge.apb_pslverr, \
    u_bridge.apb_prdata, u_bridge.psel_q, u_bridge.pwrite_q, u_bridge.paddr_q, u_bridge.pwdata_q, \
    u_bridge.req_write, u_bridge.req_addr, u_bridge.req_wdata, u_bridge.irq, \
    u_bridge.u_core_up.stage1, u_bridge.u_core_up.stage2, u_bridge.u_ack_sync.stage1, u_bridge.u_ack_sync.stage2, \
    u_bridge.u_irq_sync.stage1, u_bridge.u_irq_sync.stage2, \
    u_bridge.u_core_ready_sync.stage1, u_bridge.u_core_ready_sync.stage2}
  localparam int FLOP_COUNT = 21;
  string FLOP_NAMES [FLOP_COUNT] = '{"state", "req", "apb_pready", "apb_pslverr",
    "apb_prdata", "psel_q", "pwrite_q", "paddr_q", "pwdata_q",
    "req_write", "req_addr", "req_wdata", "irq",
    "u_core_up.stage1", "u_core_up.stage2", "u_ack_sync.stage1", "u_ack_sync.stage2",
    "u_irq_sync.stage1", "u_irq_sync.stage2",
    "u_core_ready_sync.stage1", "u_core_ready_sync.stage2"};
  int FLOP_WIDTHS [FLOP_COUNT] = '{2, 1, 1, 1, 32, 1, 1, 10, 32, 1, 10, 32, 1, 1, 1, 1, 1, 1, 1, 1, 1};
`endif
  localparam int FLOP_BITS = $bits(`BRIDGE_FLOPS);

  logic [FLOP_BITS-1:0] forced;

  function automatic string bit_name(int position);
    int low = FLOP_BITS;
    for (int f = 0; f < FLOP_COUNT; f++) begin
      low -= FLOP_WIDTHS[f];
      if (position >= low) begin
        if (FLOP_WIDTHS[f] == 1) return FLOP_NAMES[f];
        return $sformatf("%s[%0d]", FLOP_NAMES[f], position - low);
      end
    end
    return "?";
  endfunction

  // accesses that top_regs takes
  int taken = 0;

  always @(posedge core_clk) begin
    if (core_reset_n && u_regs.state == REGS_IDLE && u_regs.req_seen) taken++;
  end

  // APB read of ID
  task automatic read_id(output logic [31:0] data, output logic error, output bit ended);
    int waits = 0;
    ended = 1'b0;
    data = '0;
    error = 1'b0;
    @(negedge apb_clk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = 12'h000;
    @(negedge apb_clk);
    apb_penable = 1'b1;
    while (!apb_pready && waits < WATCHDOG) begin
      @(negedge apb_clk);
      waits++;
    end
    if (apb_pready) begin
      ended = 1'b1;
      data = apb_prdata;
      error = apb_pslverr;
      @(negedge apb_clk);
    end
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  // 1 ns before the edge where the bridge decides: IDLE with psel_q, or
  // cycle k of WAIT_ACK
  task automatic find_edge(input int target, output bit found);
    int waits = 0;
    int in_wait = 0;
    found = 1'b0;
    while (!found && waits < 100) begin
      @(posedge apb_clk);
      #19;
      if (target == 0) begin
        found = (u_bridge.state == BRIDGE_IDLE) && u_bridge.psel_q;
      end else if (u_bridge.state == BRIDGE_WAIT_ACK) begin
        in_wait++;
        found = (in_wait == target);
      end
      waits++;
    end
  endtask

  task automatic reset_both();
    apb_rst_n = 1'b0;
    core_rst_n = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    repeat (6) @(posedge apb_clk);
    #3;
    apb_rst_n = 1'b1;
    core_rst_n = 1'b1;
    repeat (10) @(posedge apb_clk);
  endtask

  // results of one scenario
  bit                   edge_found;
  bit                   ack_at_fall;
  logic [FLOP_BITS-1:0] sampled;
  bit                   first_ended;
  logic [31:0]          first_data;
  logic                 first_error;
  bit                   next_ended;
  logic [31:0]          next_data;
  logic                 next_error;
  bit                   forced_held;
  int                   taken_after_fall;
  logic                 req_at_end;
  logic [1:0]           regs_state_at_end;

  // The core reset falls 1 ns before the chosen edge (early) or 1 ns after
  // it, and is released 32 ns (4 core cycles) later.
  task automatic run_scenario(input int target, input bit early, input logic [FLOP_BITS-1:0] choose_old,
                              input logic [FLOP_BITS-1:0] old_value);
    int taken_at_fall;
    reset_both();

    edge_found = 1'b0;
    forced_held = 1'b1;
    taken_at_fall = 0;
    fork
      read_id(first_data, first_error, first_ended);
      begin
        find_edge(target, edge_found);
        if (edge_found) begin
          if (early) begin
            ack_at_fall = ack;
            taken_at_fall = taken;
            core_rst_n = 1'b0;
            #1.5;
            sampled = `BRIDGE_FLOPS;
            forced = (old_value & choose_old) | (sampled & ~choose_old);
            force `BRIDGE_FLOPS = forced;
            #0.5;
            release `BRIDGE_FLOPS;
            #0.5;
            forced_held = (`BRIDGE_FLOPS == forced);
            #29.5;
          end else begin
            #2;
            ack_at_fall = ack;
            taken_at_fall = taken;
            core_rst_n = 1'b0;
            #0.5;
            sampled = `BRIDGE_FLOPS;
            #31.5;
          end
          core_rst_n = 1'b1;
        end
      end
    join

    if (edge_found && first_ended) begin
      repeat (NEXT_READ_CYCLES) @(posedge apb_clk);
      read_id(next_data, next_error, next_ended);
      repeat (20) @(posedge apb_clk);
    end else begin
      next_ended = 1'b0;
    end
    taken_after_fall = taken - taken_at_fall;
    req_at_end = req;
    regs_state_at_end = u_regs.state;
  endtask

  int scenarios = 0;
  int failures = 0;

  function automatic string edge_name(int target);
    if (target == 0) return "IDLE with psel_q";
    return $sformatf("WAIT_ACK cycle %0d", target);
  endfunction

  function automatic string regs_state_name(logic [1:0] state);
    case (state)
      2'd0: return "RELEASE";
      2'd1: return "IDLE";
      2'd2: return "ISSUE";
      default: return "WAIT_REPLY";
    endcase
  endfunction

  bit scenario_failed;

  function automatic void fail(string text);
    scenario_failed = 1'b1;
    $display("FAIL apb-reset-case: %s", text);
  endfunction

  // The read that met the reset ends with PSLVERR and data 0, or normally
  // with ID when top_regs had already acknowledged it. The next read ends
  // normally with ID, and top_regs takes that read alone after the fall.
  function automatic void judge(string scenario);
    scenarios++;
    scenario_failed = 1'b0;
    if (!edge_found) begin
      fail($sformatf("%s: the chosen edge was never reached", scenario));
    end else if (!forced_held) begin
      fail($sformatf("%s: the forced values did not hold after their release", scenario));
    end else if (!first_ended) begin
      fail($sformatf("%s: the read that met the reset got no apb_pready in %0d apb_clk cycles", scenario, WATCHDOG));
    end else begin
      if (first_error && first_data != 32'h0)
        fail($sformatf("%s: the read that met the reset ended with PSLVERR and data %08x", scenario, first_data));
      if (!first_error && !(ack_at_fall && first_data == ID_VALUE))
        fail($sformatf("%s: the read that met the reset ended without PSLVERR, data %08x, ack %0d at the fall",
                       scenario, first_data, ack_at_fall));
      if (!next_ended)
        fail($sformatf("%s: the next read of ID got no apb_pready in %0d apb_clk cycles (req %0d, top_regs in %s)",
                       scenario, WATCHDOG, req_at_end, regs_state_name(regs_state_at_end)));
      else if (next_error || next_data != ID_VALUE)
        fail($sformatf("%s: the next read of ID ended with PSLVERR %0d and data %08x", scenario, next_error, next_data));
      if (taken_after_fall != 1)
        fail($sformatf("%s: top_regs took %0d accesses after the fall, expected 1", scenario, taken_after_fall));
    end
    if (scenario_failed) failures++;
  endfunction

  // A choice is one bit of a control register, or a whole data register,
  // whose bits only decide which value is returned.
  int                   choices;
  logic [FLOP_BITS-1:0] choice_bits [MOST_CHOICES];
  string                choice_names [MOST_CHOICES];

  function automatic void add_choice(logic [FLOP_BITS-1:0] bits, string name);
    if (choices < MOST_CHOICES) begin
      choice_bits[choices] = bits;
      choice_names[choices] = name;
    end
    choices++;
  endfunction

  function automatic void find_choices(logic [FLOP_BITS-1:0] differ);
    logic [FLOP_BITS-1:0] bits;
    int low = FLOP_BITS;
    choices = 0;
    for (int f = 0; f < FLOP_COUNT; f++) begin
      low -= FLOP_WIDTHS[f];
      bits = '0;
      for (int position = low; position < low + FLOP_WIDTHS[f]; position++) begin
        if (differ[position] && FLOP_WIDTHS[f] <= 2) add_choice(FLOP_BITS'(1) << position, bit_name(position));
        bits[position] = differ[position];
      end
      if (bits != '0 && FLOP_WIDTHS[f] > 2) add_choice(bits, FLOP_NAMES[f]);
    end
  endfunction

  function automatic string choice_list(int combination);
    string text = "";
    for (int choice = 0; choice < choices; choice++) begin
      if (combination[choice] && text == "") text = choice_names[choice];
      else if (combination[choice]) text = {text, ", ", choice_names[choice]};
    end
    return text;
  endfunction

  // a normal read sets the number of WAIT_ACK cycles
  int wait_cycles;

  initial begin
    logic [FLOP_BITS-1:0] old_value;
    logic [FLOP_BITS-1:0] new_value;
    logic [FLOP_BITS-1:0] choose_old;
    string where;
    int bad_before;
    int edges;

    // The clocks' periods of 8 and 20 ns repeat their offsets every 4 ns,
    // so four phases 1 ns apart meet every offset to 1 ns.
    edges = 0;
    for (int phase = 0; phase < 4; phase++) begin
      if (phase > 0) core_delay = 1.0;

      wait_cycles = 0;
      reset_both();
      fork
        read_id(first_data, first_error, first_ended);
        repeat (WATCHDOG) begin
          @(posedge apb_clk);
          #19;
          if (u_bridge.state == BRIDGE_WAIT_ACK) wait_cycles++;
        end
      join
      if (!first_ended || first_error || first_data != ID_VALUE || wait_cycles == 0) begin
        $display("FAIL apb-reset-case: a read of ID without reset ended %0d, PSLVERR %0d, data %08x, %0d WAIT_ACK cycles",
                 first_ended, first_error, first_data, wait_cycles);
        $fatal(1);
      end

      for (int target = 0; target <= wait_cycles; target++) begin
        where = $sformatf("core_clk phase %0d, %s", phase, edge_name(target));
        bad_before = failures;
        edges++;

        run_scenario(target, 1'b0, '0, '0);
        judge($sformatf("%s, fall after the edge", where));
        old_value = sampled;

        run_scenario(target, 1'b1, '0, '0);
        judge($sformatf("%s, fall before the edge, every flip-flop new", where));
        new_value = sampled;

        // Each bridge flip-flop that differs between the two samples the
        // falling reset, or a signal that it clears, at this edge.
        find_choices(old_value ^ new_value);
        if (choices == 0 || choices > MOST_CHOICES) begin
          $display("FAIL apb-reset-case: %s: %0d choices, expected 1 to %0d", where, choices, MOST_CHOICES);
          failures++;
          choices = 0;
        end

        for (int combination = 1; combination < (1 << choices); combination++) begin
          choose_old = '0;
          for (int choice = 0; choice < choices; choice++) begin
            if (combination[choice]) choose_old |= choice_bits[choice];
          end
          run_scenario(target, 1'b1, choose_old, old_value);
          judge($sformatf("%s, fall before the edge, old value in %s", where, choice_list(combination)));
        end
        $display("apb-reset-case: %s: the fall decides %s, %0d combinations, %0d failed", where,
                 choice_list((1 << choices) - 1), 1 << choices, failures - bad_before);
      end
    end

    if (failures != 0) begin
      $display("FAIL apb-reset-case: %0d of %0d scenarios failed", failures, scenarios);
      $fatal(1);
    end
    $display("PASS apb-reset-case: %0d scenarios, a core reset falling at %0d edges of a read of ID",
             scenarios, edges);
    $finish;
  end

endmodule
