diff --git a/rtl/chinle_ptw.sv b/rtl/chinle_ptw.sv
index 309fff9..871ce3e 100644
--- a/rtl/chinle_ptw.sv
+++ b/rtl/chinle_ptw.sv
@@ -182,9 +182,10 @@ module chinle_ptw
     .rst_pending(rst_cfg_pending_unused)
   );
 
-  // The power-on clear of the AR register and the outstanding bits needs the
-  // register port reset pin in clk_walk. Only the second stage is used, so
-  // that a power-on clears axi_arvalid at the edge where the reset asserts.
+  // The power-on clear of the AR register and the outstanding bits, and the
+  // bridge's replay record, need the register port reset pin in clk_walk. Only
+  // the second stage is used, so that a power-on clears axi_arvalid at the edge
+  // where the reset asserts.
   ptw_reset_sync u_reset_cfg_walk (
     .clk        (clk_walk),
     .rst_n_pin  (rst_cfg_n),
@@ -204,6 +205,7 @@ module chinle_ptw
     .cfg_rdata   (cfg_rdata),
     .clk_walk    (clk_walk),
     .rst_walk    (rst_walk),
+    .rst_cfg_walk(rst_cfg_walk_pending),
     .access_valid(access_valid),
     .access_write(access_write),
     .access_addr (access_addr),
diff --git a/rtl/ptw_cfg_bridge.sv b/rtl/ptw_cfg_bridge.sv
index 81cd45d..58d09e1 100644
--- a/rtl/ptw_cfg_bridge.sv
+++ b/rtl/ptw_cfg_bridge.sv
@@ -12,6 +12,7 @@ module ptw_cfg_bridge (
 
   input  logic        clk_walk,
   input  logic        rst_walk,
+  input  logic        rst_cfg_walk,
   output logic        access_valid,
   output logic        access_write,
   output logic [7:0]  access_addr,
@@ -35,6 +36,11 @@ module ptw_cfg_bridge (
   logic [4:0]  settle_count;
   logic        start_access;
   logic [31:0] held_rdata;
+  logic        cfg_ack_seen;
+  logic        reset_start;
+  logic        access_made;
+  logic        replay_pending;
+  logic        level_taken;
 
   // ---------------------------------------------------------------- clk_cfg
 
@@ -101,32 +107,70 @@ module ptw_cfg_bridge (
   // Count down the hold-off after a walk reset
   // The cfg side can take held_rdata up to two clk_cfg cycles after the reset
   // drops the acknowledge, so a replayed access must not reload it before then.
-  // The count starts when the reset asserts, not when it ends. A request level
-  // that is still high 18 edges after the reset register was set belongs to an
-  // access whose cfg_ack had not risen when the reset took effect, and that
-  // access is served again. A level already falling has been seen low by then.
+  // The count starts when the reset asserts, not when it ends.
   always_ff @(posedge clk_walk) begin
     reset_delayed <= rst_walk;
   end
 
+  assign reset_start = rst_walk & ~reset_delayed;
+
   always_ff @(posedge clk_walk) begin
-    if (rst_walk && !reset_delayed) begin
+    if (reset_start) begin
       settle_count <= SETTLE_CYCLES;
     end else if (settle_count != 5'd0) begin
       settle_count <= settle_count - 5'd1;
     end
   end
 
+  // Synchronize cfg_ack
+  ptw_sync #(
+    .WIDTH(1)
+  ) u_cfg_ack_sync (
+    .clk(clk_walk),
+    .d  (cfg_ack),
+    .q  (cfg_ack_seen)
+  );
+
+  // Record the access that the reset interrupts
+  // The walk reset does not clear these flops, because they are loaded at the
+  // edge where it takes effect. A made access whose cfg_ack was not yet seen
+  // is applied once more, from the access registers, after the hold-off. A
+  // level that was taken stays blocked until it falls, so an access that was
+  // acknowledged before the reset is never served again. The register port
+  // reset, which ends every access, clears them.
+  assign access_made = access_valid | capture_pending | acknowledge_level;
+
+  always_ff @(posedge clk_walk) begin
+    if (rst_cfg_walk) begin
+      replay_pending <= 1'b0;
+    end else if (reset_start) begin
+      replay_pending <= (replay_pending | access_made) & ~cfg_ack_seen;
+    end else if (capture_pending) begin
+      replay_pending <= 1'b0;
+    end
+  end
+
+  always_ff @(posedge clk_walk) begin
+    if (rst_cfg_walk) begin
+      level_taken <= 1'b0;
+    end else if (reset_start) begin
+      level_taken <= level_taken | access_made;
+    end else if (!request_seen) begin
+      level_taken <= 1'b0;
+    end
+  end
+
   assign start_access = request_seen & ~acknowledge_level & ~access_valid & ~capture_pending &
-                        (settle_count == 5'd0);
+                        ~replay_pending & ~level_taken & (settle_count == 5'd0);
 
-  // Issue one strobe per request level
+  // Issue one strobe per request level, or the replay
   always_ff @(posedge clk_walk) begin
     if (rst_walk) begin
       access_valid <= 1'b0;
       capture_pending <= 1'b0;
     end else begin
-      access_valid <= start_access;
+      access_valid <= start_access |
+                      (replay_pending & ~access_valid & ~capture_pending & (settle_count == 5'd0));
       capture_pending <= access_valid;
     end
   end
@@ -149,11 +193,14 @@ module ptw_cfg_bridge (
   end
 
   // Raise the acknowledge after the read data, drop it with the request
+  // A replay acknowledges only the level that it was made for, because a level
+  // raised during the reset is a new access that is still to be served.
   always_ff @(posedge clk_walk) begin
     if (rst_walk) begin
       acknowledge_level <= 1'b0;
     end else begin
-      acknowledge_level <= (acknowledge_level | capture_pending) & request_seen;
+      acknowledge_level <= (acknowledge_level | (capture_pending & (~replay_pending | level_taken))) &
+                           request_seen;
     end
   end
 
diff --git a/tests/regs_bridge_tb.sv b/tests/regs_bridge_tb.sv
index 78a144b..b7b8c73 100644
--- a/tests/regs_bridge_tb.sv
+++ b/tests/regs_bridge_tb.sv
@@ -27,6 +27,7 @@ module regs_bridge_tb;
 
   logic        rst_cfg;
   logic        rst_walk;
+  logic        rst_cfg_walk;
   logic        access_valid;
   logic        access_write;
   logic [7:0]  access_addr;
@@ -96,6 +97,13 @@ module regs_bridge_tb;
     .rst      (rst_walk)
   );
 
+  ptw_reset_sync u_cfg_walk_reset (
+    .clk        (clk_walk),
+    .rst_n_pin  (rst_cfg_n),
+    .rst        (),
+    .rst_pending(rst_cfg_walk)
+  );
+
   ptw_cfg_bridge u_bridge (
     .clk_cfg     (clk_cfg),
     .rst_cfg     (rst_cfg),
@@ -107,6 +115,7 @@ module regs_bridge_tb;
     .cfg_rdata   (cfg_rdata),
     .clk_walk    (clk_walk),
     .rst_walk    (rst_walk),
+    .rst_cfg_walk(rst_cfg_walk),
     .access_valid(access_valid),
     .access_write(access_write),
     .access_addr (access_addr),
