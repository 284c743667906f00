--- a/rtl/desc_intake.sv
+++ b/rtl/desc_intake.sv
@@ -25,7 +25,9 @@
   localparam int READY_ROOM = 9;
   localparam logic [COUNT_BITS-1:0] READY_LIMIT = COUNT_BITS'(QUEUE_DEPTH - READY_ROOM);
 
-  localparam logic [23:0] CLASS_MAP_RESET = 24'hFAC688;
+  // IEEE 802.1Q recommended mapping for eight classes, with background
+  // (priority 1) below best effort (priority 0)
+  localparam logic [23:0] CLASS_MAP_RESET = 24'hFAC681;
 
   logic [23:0]           active_map;
   logic [2:0]            hold_count;
--- a/rtl/port_regs.sv
+++ b/rtl/port_regs.sv
@@ -44,7 +44,9 @@
   localparam logic [3:0] ADDR_QUEUE_LEVEL0 = 4'd4;
   localparam logic [3:0] ADDR_QUEUE_LEVEL1 = 4'd5;
 
-  localparam logic [23:0] CLASS_MAP_RESET = 24'hFAC688;
+  // IEEE 802.1Q recommended mapping for eight classes, with background
+  // (priority 1) below best effort (priority 0)
+  localparam logic [23:0] CLASS_MAP_RESET = 24'hFAC681;
 
   logic                       write_ctrl;
   logic                       ctrl_pending;
--- a/rtl/top_regs.sv
+++ b/rtl/top_regs.sv
@@ -30,7 +30,9 @@
   input  logic [1:0][31:0] counter_rdata
 );
 
-  localparam logic [31:0] BLOCK_ID = {28'h4547_010, 4'(TRAFFIC_CLASSES)};
+  // metal-only revision on the same base layers
+  localparam logic [3:0] METAL_REVISION = 4'd1;
+  localparam logic [31:0] BLOCK_ID = {24'h4547_01, METAL_REVISION, 4'(TRAFFIC_CLASSES)};
 
   typedef enum logic [1:0] {
     RELEASE,
