--- a/tb/egr_tb_apb.svh
+++ b/tb/egr_tb_apb.svh
@@ -212,12 +212,12 @@
   task automatic check_reset_values(string when);
     logic [31:0] value;
     reg_read(A_ID, value);
-    if (value[31:4] != 28'h4547_010 || value[3:0] < 4 || value[3:0] > 8)
-      fail($sformatf("%s: ID reads %08x, expected 4547010N with N from 4 to 8", when, value));
+    if (value[31:4] != 28'h4547_011 || value[3:0] < 4 || value[3:0] > 8)
+      fail($sformatf("%s: ID reads %08x, expected 4547011N with N from 4 to 8", when, value));
     reg_expect(A_IRQ_ENABLE, 32'h0, "IRQ_ENABLE");
     for (int p = 0; p < PORTS; p++) begin
       reg_expect(port_reg(p, 12'h00), 32'h0, "PORT_CTRL");
-      reg_expect(port_reg(p, 12'h04), 32'h00FA_C688, "CLASS_MAP");
+      reg_expect(port_reg(p, 12'h04), 32'h00FA_C681, "CLASS_MAP");
       reg_expect(port_reg(p, 12'h08), 32'h0, "EXPRESS_MAP");
       reg_expect(port_reg(p, 12'h10), 32'h0, "QUEUE_LEVEL0");
       reg_expect(port_reg(p, 12'h14), 32'h0, "QUEUE_LEVEL1");
@@ -239,12 +239,12 @@
 
     // low address bits are ignored
     reg_read(12'h003, value);
-    if (value[31:4] != 28'h4547_010) fail($sformatf("ID read at 003 returns %08x", value));
+    if (value[31:4] != 28'h4547_011) fail($sformatf("ID read at 003 returns %08x", value));
 
     // read-only registers ignore writes
     reg_write(A_ID, 32'h0);
     reg_read(A_ID, value);
-    if (value[31:4] != 28'h4547_010) fail($sformatf("ID changed by a write: %08x", value));
+    if (value[31:4] != 28'h4547_011) fail($sformatf("ID changed by a write: %08x", value));
     reg_write(port_reg(1, 12'h10), 32'hFFFF_FFFF);
     reg_expect(port_reg(1, 12'h10), 32'h0, "QUEUE_LEVEL0 after a write");
     reg_write(port_reg(2, 12'h0C), 32'hFFFF_FFFF);
@@ -262,7 +262,7 @@
     write_express_map(0, 32'h0);
     write_class_map(2, 32'hFFFF_FFFF);
     reg_expect(port_reg(2, 12'h04), 32'h00FF_FFFF, "CLASS_MAP");
-    write_class_map(2, 32'h00FA_C688);
+    write_class_map(2, 32'h00FA_C681);
 
     // counters are writable and keep 32 bits
     write_counter(1, 5, 32'hA5C3_0F96);
--- a/tb/egr_tb_gmii.svh
+++ b/tb/egr_tb_gmii.svh
@@ -601,7 +601,9 @@
         if (p == trace_port) note($sformatf("port %0d: tx_en rises", p));
         rx_busy[p] = 1'b1;
         rx_abort[p] = 1'b0;
-        rx_ignore[p] = 1'b0;
+        // A packet that starts before the port has seen its lane stop is cut
+        // by the stop, and its frame was discarded when the lane stopped.
+        rx_ignore[p] = lane_down[p];
         rx_first[p] = 1'b0;
         rx_data[p].delete();
         rx_cycle[p].delete();
--- a/tb/egr_tb_runs.svh
+++ b/tb/egr_tb_runs.svh
@@ -19,9 +19,9 @@
   function automatic void model_init();
     for (int p = 0; p < PORTS; p++) begin
       reg_port_ctrl[p] = '0;
-      reg_class_map[p] = 32'h00FA_C688;
+      reg_class_map[p] = 32'h00FA_C681;
       reg_express_map[p] = '0;
-      map_in_use[p] = 32'h00FA_C688;
+      map_in_use[p] = 32'h00FA_C681;
       map_write_open[p] = 1'b0;
       susp_frame[p] = -1;
       rx_first[p] = 1'b1;
@@ -61,9 +61,9 @@
       rx_core_reset(p);
       express_close_all(p, cyc);
       reg_port_ctrl[p] = '0;
-      reg_class_map[p] = 32'h00FA_C688;
+      reg_class_map[p] = 32'h00FA_C681;
       reg_express_map[p] = '0;
-      map_in_use[p] = 32'h00FA_C688;
+      map_in_use[p] = 32'h00FA_C681;
       map_write_open[p] = 1'b0;
       v_state[p] = V_DISABLED;
       v_answer_at[p] = 0;
@@ -339,11 +339,54 @@
     return n;
   endfunction
 
+  // A priority 1 and then a priority 0 frame are queued on every port while a
+  // long frame is still being fetched, so that the scheduler finds both
+  // waiting. Under the reset class map the priority 0 frame goes first.
+  task automatic reset_map_order(string when);
+    int first [PORTS];
+    int background [PORTS];
+    int best_effort [PORTS];
+    int waited;
+    for (int p = 0; p < PORTS; p++) first[p] = add_frame(p, 2, 1518);
+    for (int p = 0; p < PORTS; p++) begin
+      waited = 0;
+      while (f_fetches[first[p]] == 0 && waited < 1000) begin
+        @(posedge core_clk);
+        waited++;
+      end
+      background[p] = add_frame(p, 1, 60);
+      best_effort[p] = add_frame(p, 0, 60);
+    end
+    for (int p = 0; p < PORTS; p++) begin
+      waited = 0;
+      while ((f_state[background[p]] == F_PREPARED || f_state[best_effort[p]] == F_PREPARED) && waited < 1000) begin
+        @(posedge core_clk);
+        waited++;
+      end
+      if (f_fetches[first[p]] == 0 || f_last_issue[first[p]] != 0)
+        fail($sformatf("bench: %s: port %0d frames %0d and %0d were not both queued while frame %0d was fetched", when, p,
+                       background[p], best_effort[p], first[p]));
+    end
+
+    for (int p = 0; p < PORTS; p++) begin
+      waited = 0;
+      while (!f_on_wire[background[p]] && !f_on_wire[best_effort[p]] && waited < 4000) begin
+        @(posedge core_clk);
+        waited++;
+      end
+      if (!f_on_wire[best_effort[p]])
+        fail($sformatf("%s: port %0d sent priority 1 frame %0d ahead of priority 0 frame %0d under the reset class map", when, p,
+                       background[p], best_effort[p]));
+    end
+    wait_quiet(20000, when);
+  endtask
+
   // runs
   task automatic run_normal();
     logic [31:0] value;
     bring_up(1'b0);
     check_reset_values("after reset");
+    reset_map_order("after reset");
     check_access_rules();
     reg_irq_enable = 32'h0000_FFFF;
     reg_write(A_IRQ_ENABLE, reg_irq_enable);
@@ -859,6 +902,7 @@
     reg_irq_enable = 32'h0;
     reg_write(A_IRQ_ENABLE, 32'h0);
     check_reset_values("after the core reset in mid-traffic");
+    reset_map_order("after the core reset in mid-traffic");
     for (int p = 0; p < PORTS; p++) configure(p, (p % 2 == 0) ? 32'h0000_0001 : 32'h0, 8'hC0);
     check_counters("after the core reset in mid-traffic");
 
@@ -1080,7 +1124,7 @@
           int p;
           wait_cycles(rand_range(400, 900));
           p = (i % 2 == 0) ? 1 : i / 2;
-          write_class_map(p, (reg_class_map[p] == 32'h00FA_C688) ? 32'h00FA_CE88 : 32'h00FA_C688);
+          write_class_map(p, (reg_class_map[p] == 32'h00FA_C681) ? 32'h00FA_CE81 : 32'h00FA_C681);
         end
       end
     join
