`timescale 1ns/1ps

module write_sync_case;

  localparam real TX_HALF = 3.9996;
  localparam int PACKET_BYTES = 12;
  localparam int GAP_BYTES = 12;
  localparam int STOP_CYCLES = 30;
  localparam int PAUSE_CYCLES = 6;
  localparam int WATCHDOG = 2000;

  logic       core_clk = 1'b0;
  logic       tx_clk = 1'b0;
  logic       core_rst_n = 1'b0;
  logic       tx_clk_valid = 1'b1;
  logic       tx_hold = 1'b0;
  logic       rst_n;
  logic       tx_rst_n;
  logic       clock_valid;
  logic       lane_running;
  logic       lane_flush;
  logic       lane_stop_event;
  logic       fifo_write;
  logic [9:0] fifo_entry;
  logic       fifo_full;
  logic [7:0] gmii_txd;
  logic       gmii_tx_en;
  logic       gmii_tx_er;

  // core_clk 125 MHz, tx_clk 100 ppm fast and held low while tx_hold is set
  always #4 core_clk = ~core_clk;

  initial begin
    #1.7;
    forever begin
      #(TX_HALF) tx_clk = 1'b1;
      #(TX_HALF) tx_clk = 1'b0;
      if (tx_hold) wait (!tx_hold);
    end
  end

  // the port's core reset release, lane control and tx FIFO
  reset_sync u_core_reset (
    .clk         (core_clk),
    .async_rst_n (core_rst_n),
    .test_mode   (1'b0),
    .test_rst_n  (core_rst_n),
    .rst_n       (rst_n)
  );

  lane_control u_lane (
    .core_clk           (core_clk),
    .rst_n              (rst_n),
    .core_rst_n         (core_rst_n),
    .test_mode          (1'b0),
    .tx_clk             (tx_clk),
    .tx_clk_valid       (tx_clk_valid),
    .tx_rst_n           (tx_rst_n),
    .fetch_frames       (3'd0),
    .transmit_frames    (2'd0),
    .clock_valid        (clock_valid),
    .lane_running       (lane_running),
    .lane_flush         (lane_flush),
    .lane_stop_event    (lane_stop_event),
    .lane_restart_event (),
    .lane_discard_event ()
  );

  tx_async_fifo u_fifo (
    .core_clk   (core_clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .lane_flush (lane_flush),
    .fifo_write (fifo_write),
    .fifo_entry (fifo_entry),
    .fifo_full  (fifo_full),
    .tx_clk     (tx_clk),
    .tx_rst_n   (tx_rst_n),
    .gmii_txd   (gmii_txd),
    .gmii_tx_en (gmii_tx_en),
    .gmii_tx_er (gmii_tx_er)
  );

  // gearbox in place of the transmitter
  // Packets and gaps follow each other while the lane runs. The first byte is
  // offered two edges after the flush ends and taken at the third, the
  // earliest at which the transmitter's first word can reach the FIFO.
  function automatic logic [9:0] packet_entry(int packet, int index);
    if (index < 7) return {2'b01, 8'h55};
    if (index == 7) return {2'b01, 8'hd5};
    if (index < PACKET_BYTES) return {2'b01, 8'(packet * 16 + index - 8)};
    return 10'd0;
  endfunction

  int running_edges;
  int packet;
  int entry_index;
  int restart_packet;

  assign fifo_write = (running_edges >= 2);
  assign fifo_entry = packet_entry(packet, entry_index);

  always @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      running_edges <= 0;
      entry_index <= 0;
    end else if (lane_flush) begin
      running_edges <= 0;
      entry_index <= 0;
      if (entry_index != 0) packet <= packet + 1;
      restart_packet <= (entry_index != 0) ? packet + 1 : packet;
    end else begin
      if (running_edges < 2) running_edges <= running_edges + 1;
      if (fifo_write && !fifo_full) begin
        if (entry_index == PACKET_BYTES + GAP_BYTES - 1) begin
          entry_index <= 0;
          packet <= packet + 1;
        end else begin
          entry_index <= entry_index + 1;
        end
      end
    end
  end

  initial begin
    packet = 0;
    restart_packet = 0;
  end

  // GMII after each tx reset
  // Entries written while the tx domain is in reset cross through both
  // synchronizer stages after it ends, so no byte leaves before the third tx
  // edge. The first packet after the reset must then arrive whole.
  string scenario = "power-up";
  int    failures = 0;
  int    released_edges;
  bit    first_pending = 1'b0;
  int    first_edge;
  int    packet_bytes;
  int    packets_checked = 0;
  logic  was_in_reset = 1'b1;

  always @(posedge tx_clk) begin
    #0.1;
    if (!tx_rst_n) begin
      was_in_reset = 1'b1;
    end else begin
      if (was_in_reset) begin
        was_in_reset = 1'b0;
        released_edges = 0;
        first_pending = 1'b1;
        packet_bytes = 0;
      end else begin
        released_edges = released_edges + 1;
        if (first_pending && gmii_tx_en) begin
          if (packet_bytes == 0) begin
            first_edge = released_edges;
            if (released_edges < 3) begin
              $display("FAIL write-sync-case: %s: first byte at tx edge %0d after the tx reset ended",
                       scenario, released_edges);
              failures = failures + 1;
            end
          end
          if ({gmii_tx_er, gmii_tx_en, gmii_txd} != packet_entry(restart_packet, packet_bytes)) begin
            $display("FAIL write-sync-case: %s: byte %0d of packet %0d is %h, expected %h", scenario,
                     packet_bytes, restart_packet, {gmii_tx_er, gmii_tx_en, gmii_txd},
                     packet_entry(restart_packet, packet_bytes));
            failures = failures + 1;
          end
          packet_bytes = packet_bytes + 1;
        end else if (first_pending && packet_bytes != 0) begin
          if (packet_bytes != PACKET_BYTES) begin
            $display("FAIL write-sync-case: %s: packet %0d ended after %0d bytes", scenario, restart_packet,
                     packet_bytes);
            failures = failures + 1;
          end
          $display("%s: packet %0d of %0d bytes, first byte at tx edge %0d after the tx reset ended", scenario,
                   restart_packet, packet_bytes, first_edge);
          first_pending = 1'b0;
          packets_checked = packets_checked + 1;
        end
      end
    end
  end

  always @(negedge tx_rst_n or posedge tx_clk) begin
    #0.2;
    if (!tx_rst_n && (gmii_tx_en || gmii_tx_er || gmii_txd != 8'h00)) begin
      $display("FAIL write-sync-case: %s: GMII not idle in the tx reset", scenario);
      failures = failures + 1;
    end
  end

  // stops seen by the lane's monitor
  int stops = 0;

  always @(posedge core_clk) begin
    if (rst_n && lane_stop_event) stops <= stops + 1;
  end

  // scenarios
  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  int failed_resets = 0;
  int scenario_failures = 0;

  task automatic wait_checked(int count, int lane_stops);
    int waited = 0;
    while (packets_checked < count && waited < WATCHDOG) begin
      @(posedge core_clk);
      waited = waited + 1;
    end
    if (packets_checked < count) begin
      $display("FAIL write-sync-case: %s: no packet checked within %0d core cycles", scenario, WATCHDOG);
      failures = failures + 1;
    end
    if (stops != lane_stops) begin
      $display("FAIL write-sync-case: %s: the monitor saw %0d lane stops, expected %0d", scenario, stops, lane_stops);
      failures = failures + 1;
    end
    if (failures != scenario_failures) failed_resets = failed_resets + 1;
    scenario_failures = failures;
  endtask

  task automatic wait_mid_packet;
    @(posedge gmii_tx_en);
    repeat (4) @(posedge tx_clk);
  endtask

  initial begin
    wait_core(6);
    #2.3 core_rst_n = 1'b1;
    wait_checked(1, 0);

    scenario = "core reset mid-packet";
    wait_mid_packet();
    #1.1 core_rst_n = 1'b0;
    wait_core(4);
    #2.3 core_rst_n = 1'b1;
    wait_checked(2, 0);

    scenario = "clock-valid low mid-packet";
    wait_mid_packet();
    #0.7 tx_clk_valid = 1'b0;
    wait_core(10);
    #3.1 tx_clk_valid = 1'b1;
    wait_checked(3, 1);

    scenario = "tx clock stopped mid-packet";
    wait_mid_packet();
    tx_hold = 1'b1;
    wait_core(STOP_CYCLES);
    tx_hold = 1'b0;
    wait_checked(4, 2);

    // The clock stops again for less than the monitor's 16 cycles between the
    // two edges that release the tx reset, while the core side writes.
    scenario = "tx clock paused after the restart";
    wait_mid_packet();
    tx_hold = 1'b1;
    wait_core(STOP_CYCLES);
    tx_hold = 1'b0;
    @(posedge lane_running);
    @(posedge tx_clk);
    tx_hold = 1'b1;
    if (tx_rst_n) begin
      $display("FAIL write-sync-case: %s: the tx reset ended before the pause", scenario);
      failures = failures + 1;
    end
    wait_core(PAUSE_CYCLES);
    tx_hold = 1'b0;
    wait_checked(5, 3);

    if (failures != 0) begin
      $display("FAIL write-sync-case: %0d of 5 tx resets failed", failed_resets);
      $fatal(1);
    end
    $display("PASS write-sync-case: %0d tx resets, each followed by a whole packet from the third tx edge on",
             packets_checked);
    $finish;
  end

  initial begin
    #200000;
    $display("FAIL write-sync-case: time-out in %s", scenario);
    $fatal(1);
  end

endmodule
