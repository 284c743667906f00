`timescale 1ns/1ps

module map_switch_case;

  import egr_pkg::*;

  localparam int COUNT_BITS = $clog2(QUEUE_DEPTH + 1);
  localparam int CYCLES = 4096;
  localparam int GRANT_DELAY = 5;
  localparam int ROOM_LIMIT = QUEUE_DEPTH - 9;
  localparam logic [23:0] RESET_MAP = 24'hFAC681;
  localparam logic [3:0] ADDR_CLASS_MAP = 4'd1;
  localparam logic [3:0] ADDR_QUEUE_LEVEL0 = 4'd4;
  localparam logic [3:0] ADDR_QUEUE_LEVEL1 = 4'd5;
  localparam int FULL_PRIORITY = 5;

  // maps written, priority q to class 7-q, q+3, 6 for all, and a mixed one
  localparam logic [23:0] REVERSE_MAP = 24'h053977;
  localparam logic [23:0] SHIFTED_MAP = 24'h447D63;
  localparam logic [23:0] SINGLE_MAP = 24'hDB6DB6;
  localparam logic [23:0] MIXED_MAP = 24'hB3163A;

  logic        clk = 1'b0;
  logic        core_rst_n = 1'b1;
  logic        desc_valid = 1'b0;
  logic [15:0] desc_addr = '0;
  logic [10:0] desc_length = '0;
  logic [2:0]  desc_priority = '0;
  logic        reg_valid = 1'b0;
  logic        reg_write = 1'b0;
  logic [3:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic [7:0]  desc_ready;
  logic        reg_rvalid;
  logic [31:0] reg_rdata;

  logic        rst_n;
  logic        pin_desc_valid;
  logic [15:0] pin_desc_addr;
  logic [10:0] pin_desc_length;
  logic [2:0]  pin_desc_priority;
  logic        pin_reg_valid;
  logic        pin_reg_write;
  logic [3:0]  pin_reg_addr;
  logic [31:0] pin_reg_wdata;
  logic [23:0] class_map;
  logic        class_map_write;
  logic [TRAFFIC_CLASSES*COUNT_BITS-1:0] class_count;
  logic        push;
  logic [CLASS_BITS-1:0] push_class;
  logic [31:0] push_entry;

  always #4 clk = !clk;

  // port front end as in egr_port
  reset_sync u_core_reset (
    .clk         (clk),
    .async_rst_n (core_rst_n),
    .test_mode   (1'b0),
    .test_rst_n  (core_rst_n),
    .rst_n       (rst_n)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_desc_valid <= 1'b0;
      pin_reg_valid <= 1'b0;
    end else begin
      pin_desc_valid <= desc_valid;
      pin_reg_valid <= reg_valid;
    end
  end

  always_ff @(posedge clk) begin
    pin_desc_addr <= desc_addr;
    pin_desc_length <= desc_length;
    pin_desc_priority <= desc_priority;
    pin_reg_write <= reg_write;
    pin_reg_addr <= reg_addr;
    pin_reg_wdata <= reg_wdata;
  end

  desc_intake u_intake (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .desc_valid      (pin_desc_valid),
    .desc_addr       (pin_desc_addr),
    .desc_length     (pin_desc_length),
    .desc_priority   (pin_desc_priority),
    .desc_ready      (desc_ready),
    .class_map       (class_map),
    .class_map_write (class_map_write),
    .class_count     (class_count),
    .push            (push),
    .push_class      (push_class),
    .push_entry      (push_entry)
  );

  tc_queues u_queues (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .push          (push),
    .push_class    (push_class),
    .push_entry    (push_entry),
    .pop           (1'b0),
    .pop_class     ('0),
    .pop_entry     (),
    .class_waiting (),
    .class_count   (class_count)
  );

  port_regs u_regs (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .scan_en                (1'b0),
    .reg_valid              (pin_reg_valid),
    .reg_write              (pin_reg_write),
    .reg_addr               (pin_reg_addr),
    .reg_wdata              (pin_reg_wdata),
    .reg_rvalid             (reg_rvalid),
    .reg_rdata              (reg_rdata),
    .config_boundary        (1'b0),
    .preempt_enable         (),
    .verify_enable          (),
    .add_frag_size          (),
    .verify_time            (),
    .ctrl_update            (),
    .class_map              (class_map),
    .class_map_write        (class_map_write),
    .express_map            (),
    .verify_state           (3'd0),
    .preemption_active      (1'b0),
    .lane_running           (1'b0),
    .hold_req               (1'b0),
    .clock_valid            (1'b0),
    .class_count            (class_count),
    .lane_stop_event        (1'b0),
    .lane_restart_event     (1'b0),
    .verify_succeeded_event (1'b0),
    .verify_failed_event    (1'b0),
    .irq                    ()
  );

  // expected state, by pin cycle
  int          cycle;
  logic [23:0] map_in_use;
  logic [23:0] map_register;
  logic [23:0] pending_map;
  int          switch_cycle;
  int          ready_from;
  int          write_cycle;
  int          last_write;
  bit          in_reset;
  int          class_total [TRAFFIC_CLASSES];
  logic [23:0] map_at [CYCLES];
  int          count_at [CYCLES][TRAFFIC_CLASSES];
  bit          low_at [CYCLES];
  logic [7:0]  ready_at [CYCLES];

  int          expected_cycle [$];
  int          expected_priority [$];
  int          expected_class [$];
  int          read_cycle [$];
  logic [31:0] read_value [$];
  string       read_name [$];

  string       scenario;
  int          failures;
  int          scenario_failures;
  int          failed_scenarios;
  int          scenarios;
  int          descriptors;
  int          ready_checks;

  function automatic int class_of(logic [23:0] map, int priority_value);
    int value = int'(map[3*priority_value +: 3]);
    return value >= TRAFFIC_CLASSES ? TRAFFIC_CLASSES - 1 : value;
  endfunction

  function automatic string offset(int at);
    if (write_cycle < 0) begin
      return $sformatf("%0d", at);
    end
    if (at >= write_cycle) begin
      return $sformatf("w+%0d", at - write_cycle);
    end
    return $sformatf("w-%0d", write_cycle - at);
  endfunction

  function automatic void fail(string message);
    $display("FAIL map-switch-case: %s: %s", scenario, message);
    failures++;
  endfunction

  // one pin cycle
  // The ready of cycle t comes from the class counts of the descriptors at the
  // pins up to cycle t-3 and from the map in use at cycle t-2.
  task automatic next_cycle;
    @(posedge clk);
    #1;
    cycle++;
    if (cycle + 16 >= CYCLES) begin
      $display("FAIL map-switch-case: %s ran past %0d cycles", scenario, CYCLES - 16);
      $fatal(1);
    end
    desc_valid = 1'b0;
    reg_valid = 1'b0;
    reg_write = 1'b0;

    if (switch_cycle == cycle) begin
      map_in_use = pending_map;
      switch_cycle = -1;
    end
    map_at[cycle] = map_in_use;

    ready_at[cycle] = '0;
    for (int q = 0; q < 8; q++) begin
      if (!in_reset && cycle >= ready_from && !low_at[cycle]) begin
        ready_at[cycle][q] = count_at[cycle-3][class_of(map_at[cycle-2], q)] <= ROOM_LIMIT;
      end
    end
  endtask

  task automatic wait_cycles(int count);
    repeat (count) next_cycle();
  endtask

  function automatic bit granted(int priority_value);
    for (int t = cycle - GRANT_DELAY; t <= cycle; t++) begin
      if (t >= 0 && ready_at[t][priority_value]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic send(int priority_value);
    int class_index = class_of(map_in_use, priority_value);
    if (!granted(priority_value)) begin
      fail($sformatf("the stimulus sends priority %0d in cycle %s without a ready in the %0d cycles before",
        priority_value, offset(cycle), GRANT_DELAY));
    end
    desc_valid = 1'b1;
    desc_priority = 3'(priority_value);
    desc_addr = 16'(cycle);
    desc_length = 11'(60 + priority_value);
    expected_cycle.push_back(cycle);
    expected_priority.push_back(priority_value);
    expected_class.push_back(class_index);
    class_total[class_index]++;
    descriptors++;
  endtask

  task automatic write_map(logic [23:0] value);
    if (in_reset || cycle < ready_from - 1) begin
      fail($sformatf("the stimulus writes CLASS_MAP in cycle %0d, before the core reset has ended", cycle));
    end
    reg_valid = 1'b1;
    reg_write = 1'b1;
    reg_addr = ADDR_CLASS_MAP;
    reg_wdata = {8'd0, value};
    if (write_cycle < 0) begin
      write_cycle = cycle;
    end
    last_write = cycle;
    map_register = value;
    pending_map = value;
    switch_cycle = cycle + 8;
    for (int t = cycle + 2; t <= cycle + 9; t++) begin
      low_at[t] = 1'b1;
    end
  endtask

  task automatic read_register(logic [3:0] addr, string name);
    logic [63:0] levels = '0;
    for (int c = 0; c < TRAFFIC_CLASSES; c++) begin
      levels[8*c +: 8] = 8'(class_total[c]);
    end
    reg_valid = 1'b1;
    reg_write = 1'b0;
    reg_addr = addr;
    read_cycle.push_back(cycle + 2);
    read_name.push_back(name);
    case (addr)
      ADDR_CLASS_MAP:    read_value.push_back({8'd0, map_register});
      ADDR_QUEUE_LEVEL0: read_value.push_back(levels[31:0]);
      default:           read_value.push_back(levels[63:32]);
    endcase
  endtask

  // a core reset of the documented minimum, four core cycles
  task automatic core_reset;
    next_cycle();
    core_rst_n = 1'b0;
    in_reset = 1'b1;
    map_in_use = RESET_MAP;
    map_register = RESET_MAP;
    switch_cycle = -1;
    write_cycle = -1;
    for (int c = 0; c < TRAFFIC_CLASSES; c++) begin
      class_total[c] = 0;
    end
    for (int t = cycle; t < CYCLES; t++) begin
      low_at[t] = 1'b0;
    end
    expected_cycle.delete();
    expected_priority.delete();
    expected_class.delete();
    read_cycle.delete();
    read_value.delete();
    read_name.delete();
    ready_from = CYCLES;
    for (int q = 0; q < 8; q++) begin
      ready_at[cycle][q] = 1'b0;
    end
    wait_cycles(4);
    core_rst_n = 1'b1;
    in_reset = 1'b0;

    // two synchronizer stages, then the ready register
    ready_from = cycle + 3;
  endtask

  // priority 5 up to the ready limit, so that one ready depends on the map
  task automatic fill_class;
    while (cycle < ready_from) begin
      next_cycle();
    end
    while (ready_at[cycle][FULL_PRIORITY]) begin
      send(FULL_PRIORITY);
      next_cycle();
    end
    wait_cycles(4);
  endtask

  // every priority whose ready is high, one a cycle
  task automatic send_ready;
    for (int q = 0; q < 8; q++) begin
      if (ready_at[cycle][q]) begin
        send(q);
      end
      next_cycle();
    end
  endtask

  task automatic read_levels;
    wait_cycles(4);
    read_register(ADDR_CLASS_MAP, "CLASS_MAP");
    next_cycle();
    read_register(ADDR_QUEUE_LEVEL0, "QUEUE_LEVEL0");
    next_cycle();
    read_register(ADDR_QUEUE_LEVEL1, "QUEUE_LEVEL1");
    wait_cycles(4);
  endtask

  task automatic begin_scenario(string name);
    scenario = name;
    scenario_failures = failures;
    scenarios++;
    core_reset();
  endtask

  task automatic end_scenario;
    @(negedge clk);
    #1;
    if (expected_cycle.size() != 0 || read_cycle.size() != 0) begin
      fail($sformatf("%0d descriptors and %0d reads were not seen", expected_cycle.size(), read_cycle.size()));
    end
    if (failures != scenario_failures) begin
      failed_scenarios++;
    end else begin
      $display("%s: passed", scenario);
    end
  endtask

  // checks at the falling edge of each cycle
  always @(negedge clk) begin
    if (cycle > 3) begin
      for (int c = 0; c < TRAFFIC_CLASSES; c++) begin
        count_at[cycle][c] = class_total[c];
      end

      if (desc_ready !== ready_at[cycle]) begin
        fail($sformatf("fe_desc_ready in cycle %s is %b, expected %b", offset(cycle), desc_ready, ready_at[cycle]));
      end
      ready_checks++;

      if (push === 1'b1) begin
        if (expected_cycle.size() == 0 || expected_cycle[0] != cycle - 1) begin
          fail($sformatf("a descriptor was queued in cycle %s without one at the pins", offset(cycle)));
        end else begin
          if (push_class !== CLASS_BITS'(expected_class[0]) || push_entry[29:27] !== 3'(expected_class[0])
              || push_entry[15:0] !== 16'(expected_cycle[0])) begin
            fail($sformatf("priority %0d at the pins in cycle %s queued in class %0d, expected class %0d",
              expected_priority[0], offset(expected_cycle[0]), push_class, expected_class[0]));
          end
          void'(expected_cycle.pop_front());
          void'(expected_priority.pop_front());
          void'(expected_class.pop_front());
        end
      end else if (expected_cycle.size() != 0 && expected_cycle[0] == cycle - 1) begin
        fail($sformatf("priority %0d at the pins in cycle %s was not queued", expected_priority[0], offset(cycle - 1)));
        void'(expected_cycle.pop_front());
        void'(expected_priority.pop_front());
        void'(expected_class.pop_front());
      end

      if (read_cycle.size() != 0 && read_cycle[0] == cycle) begin
        if (reg_rvalid !== 1'b1 || reg_rdata !== read_value[0]) begin
          fail($sformatf("%s read as %h (valid %b), expected %h", read_name[0], reg_rdata, reg_rvalid, read_value[0]));
        end
        void'(read_cycle.pop_front());
        void'(read_value.pop_front());
        void'(read_name.pop_front());
      end else if (reg_rvalid === 1'b1) begin
        fail($sformatf("a read answer in cycle %0d without a read", cycle));
      end
    end
  end

  int in_flight [9] = '{0, 1, 2, 3, 4, 6, 7, 0, 1};
  int reset_offsets [5] = '{1, 2, 5, 8, 9};

  initial begin
    int start;

    cycle = 0;
    in_reset = 1'b0;
    switch_cycle = -1;
    write_cycle = -1;
    ready_from = CYCLES;
    map_in_use = RESET_MAP;
    map_register = RESET_MAP;
    for (int t = 0; t < CYCLES; t++) begin
      low_at[t] = 1'b0;
      ready_at[t] = '0;
      map_at[t] = RESET_MAP;
      for (int c = 0; c < TRAFFIC_CLASSES; c++) begin
        count_at[t][c] = 0;
      end
    end
    wait_cycles(3);

    // descriptors in every cycle around a write
    begin_scenario("write among descriptors");
    fill_class();
    send_ready();
    start = cycle + 2;
    for (int k = 0; k < 9; k++) begin
      if (cycle == start) begin
        write_map(REVERSE_MAP);
      end
      send(in_flight[k]);
      next_cycle();
    end
    while (cycle < last_write + 10) begin
      next_cycle();
    end
    send_ready();
    read_levels();
    end_scenario();

    // a second write restarts the change and only its value is used
    begin_scenario("second write in a change");
    fill_class();
    start = cycle + 2;
    for (int k = 0; k < 9; k++) begin
      if (cycle == start) begin
        write_map(SINGLE_MAP);
      end
      if (cycle == start + 4) begin
        write_map(SHIFTED_MAP);
      end
      send(in_flight[k]);
      next_cycle();
    end
    while (cycle < last_write + 10) begin
      next_cycle();
    end
    send_ready();
    read_levels();
    end_scenario();

    // a core reset in each phase of a change
    foreach (reset_offsets[i]) begin
      begin_scenario($sformatf("core reset at w+%0d", reset_offsets[i]));
      fill_class();
      write_map(MIXED_MAP);
      wait_cycles(reset_offsets[i] - 1);
      core_reset();
      while (!ready_at[cycle][0]) begin
        next_cycle();
      end
      send_ready();
      read_levels();
      end_scenario();
    end

    // a write in the first cycle that reaches the registers after a reset
    begin_scenario("write after a reset");
    while (cycle < ready_from - 1) begin
      next_cycle();
    end
    write_map(REVERSE_MAP);
    next_cycle();
    for (int q = 0; q < 6; q++) begin
      send(q);
      next_cycle();
    end
    while (cycle < last_write + 10) begin
      next_cycle();
    end
    send_ready();
    read_levels();
    end_scenario();

    if (failed_scenarios != 0) begin
      $display("FAIL map-switch-case: %0d of %0d scenarios failed", failed_scenarios, scenarios);
      $fatal(1);
    end else begin
      $display("PASS map-switch-case: %0d scenarios, %0d descriptors queued by the map in use, %0d cycles of readies checked",
        scenarios, descriptors, ready_checks);
    end
    $finish;
  end

  initial begin
    #100000;
    $display("FAIL map-switch-case: time-out in %s", scenario);
    $fatal(1);
  end

endmodule
