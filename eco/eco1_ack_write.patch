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
 
diff --git a/tb/chinle_ptw_tb.sv b/tb/chinle_ptw_tb.sv
index ce39e34..8cbdbf8 100644
--- a/tb/chinle_ptw_tb.sv
+++ b/tb/chinle_ptw_tb.sv
@@ -252,6 +252,14 @@ module chinle_ptw_tb;
     cfg_seen = {cfg_req, cfg_ack};
   end
 
+  // record the walk edge of each rising cfg_req and cfg_ack
+  int cfg_req_rise_edge = 0;
+  int cfg_ack_rise_edge = 0;
+  always @(posedge cfg_req)
+    cfg_req_rise_edge = walk_edge;
+  always @(posedge cfg_ack)
+    cfg_ack_rise_edge = walk_edge;
+
   // watchdog
   int watchdog_ns = 400_000;
   initial begin
@@ -2688,13 +2696,13 @@ module chinle_ptw_tb;
   endtask
 
   // read held across a walk reset, released near the acknowledge of its replay
-  // The walk side serves a request level that is still high after a walk reset
-  // again, and raises its acknowledge level at walk edge walk_fall + 23. If
-  // cfg_req falls in that clk_cfg cycle, cfg_ack falls while the acknowledge
-  // level is still in the synchronizer. cfg_rdata must keep the data of the
-  // first acknowledge, which differs from the replay's because the walk reset
-  // returns CTRL to its reset value. Releasing at each edge from 17 to 29 hits
-  // that cycle at any clk_cfg phase.
+  // Release 1.2's walk side serves a request level that is still high after a
+  // walk reset again, and raises its acknowledge level at walk edge
+  // walk_fall + 23. If cfg_req falls in that clk_cfg cycle, cfg_ack falls
+  // while the acknowledge level is still in the synchronizer. cfg_rdata must
+  // keep the data of the first acknowledge, which differs from the replay's
+  // because the walk reset returns CTRL to its reset value. Releasing at each
+  // edge from 17 to 29 hits that cycle at any clk_cfg phase.
   task automatic held_read_across_walk_reset();
     bit [31:0] written;
     for (int release_edge = 17; release_edge <= 29; release_edge++) begin
@@ -2744,6 +2752,188 @@ module chinle_ptw_tb;
     end
   endtask
 
+  // ------------------------------------------------------------------
+  // register accesses across a walk reset, judged by the edge of cfg_ack
+
+  int rule_runs;
+  int rule_kept;
+  int rule_first_ack;
+  int rule_last_ack;
+  int rule_first_kept;
+  int rule_last_cleared;
+  int rule_errors;
+
+  function automatic void start_rule_group();
+    rule_runs = 0;
+    rule_kept = 0;
+    rule_first_ack = 1 << 20;
+    rule_last_ack = -(1 << 20);
+    rule_first_kept = 1 << 20;
+    rule_last_cleared = -(1 << 20);
+    rule_errors = errors;
+  endfunction
+
+  function automatic void report_rule_group(string what, bit write);
+    string outcome;
+    if (!write)
+      outcome = $sformatf("%0d returned the value before the reset", rule_kept);
+    else if (rule_kept == 0)
+      outcome = "CTRL kept none";
+    else if (rule_kept == rule_runs)
+      outcome = "CTRL kept every write";
+    else
+      outcome = $sformatf("CTRL kept %0d, from cfg_ack at edge %0d, reset value up to edge %0d", rule_kept,
+                          rule_first_kept, rule_last_cleared);
+    note($sformatf("%s: %0d runs, cfg_ack %0d to %0d walk edges after the reset pin fell, %s, %0d checks failed", what,
+                   rule_runs, rule_first_ack, rule_last_ack, outcome, errors - rule_errors));
+  endfunction
+
+  // One CTRL access with the walk reset pin falling after walk edge offset,
+  // counted from the last edge before cfg_req rose. With release_after at 0 or
+  // more, cfg_req stays high after cfg_ack until that walk edge after the pin
+  // fell. A write whose cfg_ack rose before the pin fell must be cleared by
+  // the reset and never applied again. One whose cfg_ack rose 12 or more walk
+  // edges after the pin fell must be applied after the reset. Edges 0 to 11
+  // may give either value, but no other.
+  task automatic access_across_walk_reset(bit write, int offset, int cycles, int release_after, bit [31:0] previous,
+                                          bit [31:0] value, string what);
+    bit [31:0] result, readback;
+    bit dropped, done;
+    int req_edge, ack_after;
+    string where;
+
+    reg_write(CTRL, previous);
+    wait_cycles(20);
+
+    // start the access and place the reset against it
+    // The cfg_ack latency bound holds only with both domains out of reset, so
+    // it is off for this access.
+    done = 0;
+    cfg.hold_req = release_after >= 0;
+    cfg.bound_on = 0;
+    fork
+      begin
+        cfg.access(write, CTRL, value, result, dropped);
+        done = 1;
+      end
+    join_none
+    wait (cfg_req === 1'b1);
+    req_edge = walk_edge;
+    while (walk_edge < req_edge + offset - 1)
+      @(posedge clk_walk);
+    fork
+      walk_reset(cycles);
+      if (release_after >= 0) begin
+        @(negedge rst_walk_n);
+        #(0.01);
+        while (walk_edge < walk_fall + release_after)
+          @(posedge clk_walk);
+        #(period * 0.3);
+        cfg.hold_req = 0;
+      end
+    join
+    wait_walk_ready();
+    while (!done)
+      @(posedge clk_cfg);
+    cfg.bound_on = 1;
+    wait_cycles(40);
+
+    // judge the outcome by the edge of cfg_ack
+    ack_after = cfg_ack_rise_edge - walk_fall;
+    where = $sformatf("%s of CTRL with a walk reset of %0d cycles (cfg_req at walk edge %0d, pin fell after %0d, cfg_ack at edge %0d after the pin fell",
+                      what, cycles, req_edge, walk_fall, ack_after);
+    if (release_after >= 0)
+      where = $sformatf("%s, cfg_req held to edge %0d)", where, release_after);
+    else
+      where = {where, ")"};
+    if (dropped)
+      fail($sformatf("%s: access dropped", where));
+    rule_runs++;
+    if (ack_after < rule_first_ack)
+      rule_first_ack = ack_after;
+    if (ack_after > rule_last_ack)
+      rule_last_ack = ack_after;
+    if (write) begin
+      reg_read(CTRL, readback);
+      if (ack_after < 0 && readback != CTRL_RESET)
+        fail($sformatf("%s: CTRL %h, expected the reset value %h because cfg_ack rose before the reset", where,
+                       readback, CTRL_RESET));
+      else if (ack_after >= 12 && readback != value)
+        fail($sformatf("%s: CTRL %h, expected the write %h applied after the reset", where, readback, value));
+      else if (readback != value && readback != CTRL_RESET)
+        fail($sformatf("%s: CTRL %h, neither the write %h nor the reset value", where, readback, value));
+      if (readback == value) begin
+        rule_kept++;
+        if (ack_after < rule_first_kept)
+          rule_first_kept = ack_after;
+      end else if (ack_after > rule_last_cleared)
+        rule_last_cleared = ack_after;
+    end else begin
+      if (cfg_rdata !== result)
+        fail($sformatf("%s: cfg_rdata %h after the reset, the read was acknowledged with %h", where, cfg_rdata,
+                       result));
+      if (result != previous && result != CTRL_RESET)
+        fail($sformatf("%s: read %h, CTRL was %h", where, result, previous));
+      else if (ack_after < 0 && result != previous)
+        fail($sformatf("%s: read %h, expected %h because cfg_ack rose before the reset", where, result, previous));
+      if (result == previous)
+        rule_kept++;
+      reg_expect(CTRL, CTRL_RESET, $sformatf("%s: CTRL after the read", where));
+    end
+    reg_write(CTRL, CTRL_RESET);
+  endtask
+
+  task automatic test_register_walk_reset();
+    int ack_delay;
+    int lengths [4] = '{4, 20, 40, 80};
+    int round;
+
+    // measure one write without a reset
+    reg_write(CTRL, CTRL_RESET);
+    wait_cycles(20);
+    reg_write(CTRL, 32'h0000_2102);
+    ack_delay = cfg_ack_rise_edge - cfg_req_rise_edge;
+    note($sformatf("register walk reset: cfg_ack %0d walk edges after cfg_req", ack_delay));
+    round = 0;
+
+    // hold a write acknowledged before the reset, and release it at edges 0 to 40
+    foreach (lengths[l]) begin
+      start_rule_group();
+      for (int release_after = 0; release_after <= 40; release_after += 8) begin
+        access_across_walk_reset(1, ack_delay + 16, lengths[l], release_after, 32'h0000_4101 + 32'(round % 7),
+                                 32'h0000_1305 + 32'((round % 4) << 8), "held write");
+        round++;
+      end
+      report_rule_group($sformatf("held write, walk reset of %0d cycles", lengths[l]), 1);
+    end
+
+    // sweep the reset pin over each edge of a write, to past a clk_cfg period after cfg_ack
+    // Every written value keeps CTRL[0] set, because req_ready stays low after
+    // the reset while the walker is disabled.
+    foreach (lengths[l]) begin
+      start_rule_group();
+      for (int offset = 1; offset <= ack_delay + 12; offset++) begin
+        access_across_walk_reset(1, offset, lengths[l], -1, 32'h0000_5101 + 32'(round % 4),
+                                 32'h0000_1205 + 32'((round % 5) << 8), "write");
+        round++;
+      end
+      report_rule_group($sformatf("write, walk reset of %0d cycles", lengths[l]), 1);
+    end
+
+    // sweep a held read in the same way, at the shortest reset and a long one
+    foreach (lengths[l]) begin
+      if (lengths[l] != 4 && lengths[l] != 40)
+        continue;
+      start_rule_group();
+      for (int offset = 1; offset <= ack_delay + 12; offset++) begin
+        access_across_walk_reset(0, offset, lengths[l], 40, 32'h0000_6003 + 32'((round % 3) << 8), 32'd0,
+                                 "held read");
+        round++;
+      end
+      report_rule_group($sformatf("held read, walk reset of %0d cycles", lengths[l]), 0);
+    end
+  endtask
+
   // walk reset or register port reset in each cycle of a register write
   task automatic test_reset_transfer();
     bit [31:0] value, wanted;
@@ -3556,6 +3746,7 @@ module chinle_ptw_tb;
     if (test == "resets") begin
       test_walk_reset_same_line();
       test_resets();
+      test_register_walk_reset();
       finished = 1;
     end
   end
diff --git a/tests/cases/register_write_walk_reset.rst b/tests/cases/register_write_walk_reset.rst
new file mode 100644
index 0000000..a733df2
--- /dev/null
+++ b/tests/cases/register_write_walk_reset.rst
@@ -0,0 +1,90 @@
+Register write across a walk reset
+==================================
+
+A CTRL write that meets a walk reset alone has one of two outcomes. It is
+cleared by the reset when its ``cfg_ack`` rose before the reset took effect,
+and it is applied once after the reset when its ``cfg_ack`` rose later or had
+not yet risen. Whether ``cfg_req`` is still high when the reset ends makes no
+difference. Edges in this note are ``clk_walk`` edges counted from the last
+edge before ``rst_walk_n`` fell. The reset register is set at edge 3 and the
+walk registers are reset at edge 4. For a ``cfg_ack`` that rises at edges 0
+to 11 either outcome is accepted, but CTRL must hold exactly the reset value
+(0x0000_3F07) or the written value.
+
+Release 1.2 gets two cases wrong, and both run in ``+test=resets``.
+
+Held write
+----------
+
+#. Write CTRL with a value other than its reset value.
+#. Write CTRL again (for example 0x0000_1305) and keep ``cfg_req`` high
+   after ``cfg_ack`` rises.
+#. Two ``clk_cfg`` cycles after ``cfg_ack``, pull ``rst_walk_n`` low for 4,
+   20, 40 or 80 cycles.
+#. Lower ``cfg_req`` just after edge 0, 8, 16, 24, 32 or 40.
+#. Read CTRL once the walk domain is ready again.
+
+CTRL must read 0x0000_3F07. Release 1.2 applies the write again when the
+hold-off ends (16 cycles after the reset register is set) if ``cfg_req`` is
+still high then:
+
+.. code-block:: text
+
+   CHECK FAIL held write of CTRL with a walk reset of 4 cycles (cfg_req at walk
+   edge 18927, pin fell after 18973, cfg_ack at edge -15 after the pin fell,
+   cfg_req held to edge 24): CTRL 00001605, expected the reset value 00003f07
+   because cfg_ack rose before the reset
+
+Long reset
+----------
+
+#. Write CTRL with a value other than its reset value.
+#. Write CTRL again and lower ``cfg_req`` in the ``clk_cfg`` cycle of
+   ``cfg_ack``.
+#. Pull ``rst_walk_n`` low for 4, 20, 40 or 80 cycles, falling just after
+   each edge from the first after ``cfg_req`` rose to 12 edges past the
+   usual ``cfg_ack``.
+#. Read CTRL once the walk domain is ready again.
+
+When the walk side raised its acknowledge level shortly before the pin fell,
+``cfg_ack`` rises at about edge 16, ``cfg_req`` falls, and the request level
+is low well before a 40-cycle reset ends at edge 43. CTRL must then hold the
+write. Release 1.2 loses it:
+
+.. code-block:: text
+
+   CHECK FAIL write of CTRL with a walk reset of 40 cycles (cfg_req at walk
+   edge 94002, pin fell after 94017, cfg_ack at edge 16 after the pin fell):
+   CTRL 00003f07, expected the write 00001305 applied after the reset
+
+Results
+-------
+
+.. list-table::
+   :header-rows: 1
+
+   * - group in ``+test=resets``
+     - release 1.2
+     - fixed bridge
+   * - held write, resets of 4 and 20 cycles
+     - 3 failures each (``cfg_req`` held to edge 24 or later)
+     - pass, CTRL at its reset value
+   * - held write, resets of 40 and 80 cycles
+     - pass
+     - pass
+   * - write, resets of 4 and 20 cycles
+     - pass
+     - pass
+   * - write, resets of 40 and 80 cycles
+     - 7 and 8 failures, ``cfg_ack`` at edges 12 to 19
+     - pass, the outcome changes between edges 0 and 3
+   * - held read, resets of 4 and 40 cycles
+     - pass
+     - pass
+
+The unit testbench (``tests/run_regs_bridge.sh``) runs the same rule in
+finer steps. It counts the CTRL writes that the walk side applies after the
+reset, which must be exactly one or none. It also counts the reads served
+after the reset, and none is allowed for a read whose ``cfg_ack`` rose
+before the pin fell. Its last run uses a ``clk_cfg`` period of 10.01 ns so
+that the phase of the two clocks drifts.
diff --git a/tests/regs_bridge_tb.sv b/tests/regs_bridge_tb.sv
index 78a144b..33d98de 100644
--- a/tests/regs_bridge_tb.sv
+++ b/tests/regs_bridge_tb.sv
@@ -27,6 +27,7 @@ module regs_bridge_tb;
 
   logic        rst_cfg;
   logic        rst_walk;
+  logic        rst_cfg_walk;
   logic        access_valid;
   logic        access_write;
   logic [7:0]  access_addr;
@@ -72,15 +73,41 @@ module regs_bridge_tb;
   real   ack_time;
   real   done_time;
 
+  // Walk reset rule state, in walk edges
+  int    walk_edges = 0;
+  int    fall_edge = 0;
+  bit    walk_reset_fell = 1'b0;
+  int    request_edge = 0;
+  int    ack_edge = 0;
+  int    strobe_edge = 0;
+  bit    after_walk_reset = 1'b0;
+  int    late_ctrl_writes = 0;
+  int    late_reads = 0;
+
   // Clocks
+  // A clk_cfg period slightly off 10 ns makes its phase drift against
+  // clk_walk. Only the walk reset rule steps run with it.
   initial begin
-    forever #(CFG_PERIOD / 2.0) clk_cfg = ~clk_cfg;
+    real cfg_period;
+    int  cfg_period_ps;
+    cfg_period = CFG_PERIOD;
+    if ($value$plusargs("cfg_period_ps=%d", cfg_period_ps)) begin
+      cfg_period = cfg_period_ps / 1000.0;
+    end
+    forever #(cfg_period / 2.0) clk_cfg = ~clk_cfg;
   end
 
+  // Run clk_walk and count each rising edge just before it
   initial begin
     void'($value$plusargs("phase_ps=%d", phase_ps));
     #(phase_ps / 1000.0);
-    forever #(WALK_PERIOD / 2.0) clk_walk = ~clk_walk;
+    forever begin
+      #(WALK_PERIOD / 2.0);
+      if (!clk_walk) begin
+        walk_edges++;
+      end
+      clk_walk = ~clk_walk;
+    end
   end
 
   // Design under test
@@ -96,6 +123,13 @@ module regs_bridge_tb;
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
@@ -107,6 +141,7 @@ module regs_bridge_tb;
     .cfg_rdata   (cfg_rdata),
     .clk_walk    (clk_walk),
     .rst_walk    (rst_walk),
+    .rst_cfg_walk(rst_cfg_walk),
     .access_valid(access_valid),
     .access_write(access_write),
     .access_addr (access_addr),
@@ -302,6 +337,42 @@ module regs_bridge_tb;
     end
   end
 
+  // Record the walk edges of cfg_ack and of the walk-side accesses
+  always @(posedge cfg_ack) begin
+    ack_edge = walk_edges;
+  end
+
+  always @(posedge clk_walk) begin
+    if (access_valid && !rst_walk) begin
+      strobe_edge = walk_edges;
+    end
+  end
+
+  // Count the accesses applied after a walk reset
+  always @(posedge clk_walk) begin
+    if (rst_walk) begin
+      after_walk_reset = 1'b1;
+    end else if (after_walk_reset && access_valid) begin
+      if (access_write && access_addr[7:2] == 6'd0) begin
+        late_ctrl_writes++;
+      end
+      if (!access_write) begin
+        late_reads++;
+      end
+    end
+  end
+
+  // Check the edge numbering against the reset register
+  always @(posedge clk_walk) begin
+    #0.1;
+    if (walk_reset_fell && walk_edges == fall_edge + 2) begin
+      check(rst_walk === 1'b0, "walk reset register set before edge 3 after the pin fell");
+    end
+    if (walk_reset_fell && walk_edges == fall_edge + 3) begin
+      check(rst_walk === 1'b1, "walk reset register not set at edge 3 after the pin fell");
+    end
+  end
+
   // Run one four-phase transfer
   // The master drops the access when its own reset pin falls.
   task automatic transfer(input logic write, input logic [7:0] addr, input logic [31:0] wdata,
@@ -881,7 +952,7 @@ module regs_bridge_tb;
   endtask
 
   // Walk reset while a read holds cfg_req after its acknowledge
-  // The walk side serves the still-high request level again after the reset.
+  // Release 1.2's walk side serves the still-high request level again after the reset.
   // Releasing cfg_req at each walk edge over one clk_cfg period makes cfg_ack
   // fall, in some of the rounds, while the replay's acknowledge is still in
   // the synchronizer. cfg_rdata must keep the first acknowledge's data.
@@ -970,40 +1041,352 @@ module regs_bridge_tb;
     end
   endtask
 
+  function automatic string kind_of(input logic write);
+    if (write) begin
+      return "write";
+    end
+    return "read";
+  endfunction
+
+  // Pull rst_walk_n low just after walk edge after_edge for the given cycles
+  task automatic walk_reset_after(input int after_edge, input int cycles);
+    while (walk_edges < after_edge) begin
+      @(posedge clk_walk);
+    end
+    #0.3;
+    rst_walk_n = 1'b0;
+    fall_edge = walk_edges;
+    walk_reset_fell = 1'b1;
+    repeat (cycles) @(posedge clk_walk);
+    #0.3;
+    rst_walk_n = 1'b1;
+  endtask
+
+  // Run one CTRL access for the walk reset rule
+  // With release_after at 0 or more, cfg_req stays high after cfg_ack until
+  // that walk edge after the reset pin fell, or until cfg_ack if that is later.
+  // At -1 cfg_req falls in the clk_cfg cycle of cfg_ack.
+  task automatic rule_access(input logic write, input logic [31:0] wdata, input int release_after,
+                             output logic [31:0] rdata, output bit completed);
+    int edges;
+    completed = 1'b0;
+    rdata = 32'd0;
+    @(posedge clk_cfg);
+    #1;
+    cfg_write = write;
+    cfg_addr = 8'h00;
+    cfg_wdata = wdata;
+    request_edge = walk_edges;
+    cfg_req = 1'b1;
+    access_open = 1'b1;
+    edges = 0;
+    do begin
+      @(posedge clk_cfg);
+      #1;
+      edges++;
+    end while (!cfg_ack && edges < 500);
+    access_open = 1'b0;
+    if (!cfg_ack) begin
+      check(1'b0, $sformatf("no cfg_ack for a %s of CTRL", kind_of(write)));
+      cfg_req = 1'b0;
+      return;
+    end
+    rdata = cfg_rdata;
+
+    // Hold the request
+    if (release_after >= 0) begin
+      wait (walk_reset_fell);
+      if (walk_edges < fall_edge + release_after) begin
+        while (walk_edges < fall_edge + release_after) begin
+          @(posedge clk_walk);
+        end
+        #0.5;
+      end
+    end
+    cfg_req = 1'b0;
+    edges = 0;
+    do begin
+      @(posedge clk_cfg);
+      #1;
+      edges++;
+    end while (cfg_ack && edges < 500);
+    check(!cfg_ack, $sformatf("cfg_ack stays high after cfg_req fell (%s of CTRL)", kind_of(write)));
+    completed = !cfg_ack;
+  endtask
+
+  // Keep the outcomes of one group of the walk reset rule, by the edge of cfg_ack
+  int group_runs;
+  int group_kept;
+  int first_ack_after;
+  int last_ack_after;
+  int first_kept_ack;
+  int last_cleared_ack;
+  int group_failures;
+
+  function automatic void start_group();
+    group_failures = failures;
+    group_runs = 0;
+    group_kept = 0;
+    first_ack_after = 1 << 20;
+    last_ack_after = -(1 << 20);
+    first_kept_ack = 1 << 20;
+    last_cleared_ack = -(1 << 20);
+  endfunction
+
+  // Run one CTRL write or read across a walk reset and check it against the rule
+  // The pin falls just after walk edge offset, counted from the edge before
+  // cfg_req rose. A write whose cfg_ack rose before the pin fell must be
+  // cleared and never applied again. One whose cfg_ack rose 12 or more edges
+  // after the pin fell must be applied exactly once after the reset. Edges 0
+  // to 11 may give either, but never anything else.
+  task automatic access_across_walk_reset(input logic write, input int offset, input int cycles,
+                                          input int release_after, input logic [31:0] previous,
+                                          input logic [31:0] value, input string what);
+    logic [31:0] rdata;
+    logic [31:0] readback;
+    bit          completed;
+    int          ack_after;
+    int          ctrl_writes;
+    int          reads;
+    string       host;
+    string       where;
+
+    cfg_write_word(8'h00, previous);
+    walk_reset_fell = 1'b0;
+    after_walk_reset = 1'b0;
+    late_ctrl_writes = 0;
+    late_reads = 0;
+    fork
+      rule_access(write, value, release_after, rdata, completed);
+      begin
+        wait (cfg_req);
+        walk_reset_after(request_edge + offset, cycles);
+      end
+    join
+    wait_walk_reset_end();
+    repeat (48) @(posedge clk_walk);
+    ack_after = ack_edge - fall_edge;
+    ctrl_writes = late_ctrl_writes;
+    reads = late_reads;
+    if (release_after < 0) begin
+      host = "cfg_req released at cfg_ack";
+    end else begin
+      host = $sformatf("cfg_req held to edge %0d", release_after);
+    end
+    where = $sformatf("%s, walk reset of %0d cycles after edge %0d from cfg_req, %s, cfg_ack at edge %0d", what,
+                      cycles, offset, host, ack_after);
+    check(completed, {where, ": access did not complete"});
+    if (!write) begin
+      check(cfg_rdata === rdata, $sformatf("%s: cfg_rdata %08h after the reset, acknowledged with %08h", where,
+                                           cfg_rdata, rdata));
+    end
+    cfg_read_word(8'h00, readback);
+    group_runs++;
+    if (ack_after < first_ack_after) begin
+      first_ack_after = ack_after;
+    end
+    if (ack_after > last_ack_after) begin
+      last_ack_after = ack_after;
+    end
+
+    // Check a write
+    if (write) begin
+      check(ctrl_writes <= 1, $sformatf("%s: write applied %0d times after the reset", where, ctrl_writes));
+      check((readback === value && ctrl_writes == 1) || (readback === CTRL_RESET && ctrl_writes == 0),
+            $sformatf("%s: CTRL %08h after %0d applications of %08h", where, readback, ctrl_writes, value));
+      if (ack_after < 0) begin
+        check(readback === CTRL_RESET && ctrl_writes == 0,
+              $sformatf("%s: CTRL %08h, expected the reset value %08h (write acknowledged before the reset, applied %0d times after it)",
+                        where, readback, CTRL_RESET, ctrl_writes));
+      end else if (ack_after >= 12) begin
+        check(readback === value && ctrl_writes == 1,
+              $sformatf("%s: CTRL %08h, expected the write %08h applied once after the reset (applied %0d times)",
+                        where, readback, value, ctrl_writes));
+      end
+      if (readback === value) begin
+        group_kept++;
+        if (ack_after < first_kept_ack) begin
+          first_kept_ack = ack_after;
+        end
+      end else if (ack_after > last_cleared_ack) begin
+        last_cleared_ack = ack_after;
+      end
+    end
+
+    // Check a read
+    if (!write) begin
+      check(rdata === previous || rdata === CTRL_RESET,
+            $sformatf("%s: read %08h, CTRL was %08h", where, rdata, previous));
+      check(reads <= 1, $sformatf("%s: read served %0d times after the reset", where, reads));
+      if (ack_after < 0) begin
+        check(rdata === previous, $sformatf("%s: read %08h, expected %08h", where, rdata, previous));
+        check(reads == 0, $sformatf("%s: read served again after its cfg_ack", where));
+      end
+      check_word({where, ": CTRL after a read"}, readback, CTRL_RESET);
+      if (rdata === previous) begin
+        group_kept++;
+      end
+    end
+
+    // Check that CTRL stays
+    repeat (64) @(posedge clk_walk);
+    check(late_ctrl_writes == ctrl_writes,
+          $sformatf("%s: CTRL written %0d more times after the check", where, late_ctrl_writes - ctrl_writes));
+    check({axi_prot, axi_cache, prefetch_enable, cache_enable, walker_enable} ===
+          {readback[14:12], readback[11:8], readback[2:0]},
+          $sformatf("%s: CTRL outputs differ from the read value %08h", where, readback));
+  endtask
+
+  // Print one group of the walk reset rule
+  function automatic void report_group(input logic write, input string what);
+    string outcome;
+    if (!write) begin
+      outcome = $sformatf("%0d kept the value before the reset", group_kept);
+    end else if (group_kept == 0) begin
+      outcome = "none kept the write";
+    end else if (group_kept == group_runs) begin
+      outcome = "all kept the write";
+    end else begin
+      outcome = $sformatf("%0d kept the write, from cfg_ack at edge %0d, reset value up to edge %0d", group_kept,
+                          first_kept_ack, last_cleared_ack);
+    end
+    $display("[%0t] %s: %0d runs, cfg_ack at edges %0d to %0d, %s, %0d checks failed", $time, what, group_runs,
+             first_ack_after, last_ack_after, outcome, failures - group_failures);
+  endfunction
+
+  // Measure one access without a reset, in walk edges from the edge before cfg_req
+  task automatic measure_access(input logic write, output int access_offset, output int ack_offset);
+    logic [31:0] ignored;
+    bit          completed;
+    cfg_write_word(8'h00, 32'h0000_2102);
+    rule_access(write, 32'h0000_2102, -1, ignored, completed);
+    check(completed, "reference access completed");
+    access_offset = strobe_edge - request_edge;
+    ack_offset = ack_edge - request_edge;
+  endtask
+
+  // Sweep the walk reset from before the walk-side access to past a clk_cfg period after cfg_ack
+  task automatic step_walk_reset_rule_sweep(input logic write);
+    int    access_offset;
+    int    ack_offset;
+    int    lengths [4] = '{4, 20, 40, 80};
+    int    releases [2] = '{-1, 40};
+    int    round;
+    string what;
+    measure_access(write, access_offset, ack_offset);
+    $display("[%0t] step: walk reset at each edge of a %s (access at edge %0d, cfg_ack at edge %0d from cfg_req)",
+             $time, kind_of(write), access_offset, ack_offset);
+    round = 0;
+    foreach (lengths[l]) begin
+      foreach (releases[r]) begin
+        what = $sformatf("%s across a walk reset of %0d cycles, cfg_req released at cfg_ack", kind_of(write),
+                         lengths[l]);
+        if (releases[r] >= 0) begin
+          what = $sformatf("%s across a walk reset of %0d cycles, cfg_req held to edge %0d", kind_of(write),
+                           lengths[l], releases[r]);
+        end
+        start_group();
+        for (int offset = access_offset - 8; offset <= ack_offset + 10; offset++) begin
+          if (offset < 1) begin
+            continue;
+          end
+          if (write) begin
+            access_across_walk_reset(1'b1, offset, lengths[l], releases[r], 32'h0000_5101 + 32'(round % 4),
+                                     32'h0000_1204 + 32'((round % 5) << 8), "write");
+          end else begin
+            access_across_walk_reset(1'b0, offset, lengths[l], releases[r], 32'h0000_6003 + 32'((round % 3) << 8),
+                                     32'd0, "read");
+          end
+          round++;
+        end
+        report_group(write, what);
+      end
+    end
+  endtask
+
+  // Hold cfg_req after cfg_ack and release it at each edge from 0 to 40 of a walk reset
+  task automatic step_walk_reset_rule_release(input logic write);
+    int    access_offset;
+    int    ack_offset;
+    int    lengths [2] = '{4, 40};
+    int    falls [3];
+    string names [3] = '{"after cfg_ack", "at the walk-side access", "before the walk-side access"};
+    int    round;
+    string what;
+    measure_access(write, access_offset, ack_offset);
+    $display("[%0t] step: %s held across a walk reset, released at each edge from 0 to 40", $time,
+             kind_of(write));
+    falls = '{ack_offset + 16, access_offset + 1, access_offset - 3};
+    round = 0;
+    foreach (lengths[l]) begin
+      foreach (falls[f]) begin
+        if (!write && f == 2) begin
+          continue;
+        end
+        what = $sformatf("held %s, reset pin falling after edge %0d from cfg_req (%s)", kind_of(write), falls[f],
+                         names[f]);
+        start_group();
+        for (int release_after = 0; release_after <= 40; release_after++) begin
+          if (write) begin
+            access_across_walk_reset(1'b1, falls[f], lengths[l], release_after, 32'h0000_4101 + 32'(round % 7),
+                                     32'h0000_1305 + 32'((round % 4) << 8), {"held write, ", names[f]});
+          end else begin
+            access_across_walk_reset(1'b0, falls[f], lengths[l], release_after, 32'h0000_4803 + 32'((round % 8) << 8),
+                                     32'd0, {"held read, ", names[f]});
+          end
+          round++;
+        end
+        report_group(write, $sformatf("%s, reset of %0d cycles", what, lengths[l]));
+      end
+    end
+  endtask
+
   // ------------------------------------------------------------------- main
 
   initial begin : main
-    int strobes_before;
+    int    strobes_before;
+    string steps;
+    steps = "all";
+    void'($value$plusargs("steps=%s", steps));
     void'($value$plusargs("seed=%d", seed));
     void'($urandom(seed));
     $display("[%0t] regs_bridge: walk clock phase %0d ps, seed %0d", $time, phase_ps, seed);
+    if (steps == "walk_reset_rule") begin
+      $display("[%0t] regs_bridge: walk reset rule steps only", $time);
+    end
     foreach (expected_count[i]) begin
       expected_count[i] = 0;
     end
 
     power_on();
-    step_reset_values();
-    step_memories();
-    strobes_before = strobes;
-    step_registers();
-    $display("[%0t] %0d strobes for the register step", $time, strobes - strobes_before);
-    step_counters();
-    step_error_record();
-    step_walk_reset_idle();
-    step_walk_reset_write();
-    step_walk_reset_read();
-    step_walk_reset_held_read();
-    step_cfg_reset_write();
-    step_short_cfg_reset();
-    step_both_resets();
-
-    // One strobe per transfer without resets
-    strobes_before = strobes;
-    for (int i = 0; i < 20; i++) begin
-      cfg_write_word(8'h14, 32'(i));
+    if (steps != "walk_reset_rule") begin
+      step_reset_values();
+      step_memories();
+      strobes_before = strobes;
+      step_registers();
+      $display("[%0t] %0d strobes for the register step", $time, strobes - strobes_before);
+      step_counters();
+      step_error_record();
+      step_walk_reset_idle();
+      step_walk_reset_write();
+      step_walk_reset_read();
+      step_walk_reset_held_read();
+      step_cfg_reset_write();
+      step_short_cfg_reset();
+      step_both_resets();
+
+      // One strobe per transfer without resets
+      strobes_before = strobes;
+      for (int i = 0; i < 20; i++) begin
+        cfg_write_word(8'h14, 32'(i));
+      end
+      check(strobes - strobes_before == 20, $sformatf("%0d strobes for 20 transfers",
+                                                      strobes - strobes_before));
     end
-    check(strobes - strobes_before == 20, $sformatf("%0d strobes for 20 transfers",
-                                                    strobes - strobes_before));
+    step_walk_reset_rule_sweep(1'b1);
+    step_walk_reset_rule_sweep(1'b0);
+    step_walk_reset_rule_release(1'b1);
+    step_walk_reset_rule_release(1'b0);
 
     $display("[%0t] worst cfg_ack latency %0d edges", $time, worst_latency);
     $display("[%0t] read data stable for at least %.3f ns when taken", $time,
diff --git a/tests/run_regs_bridge.sh b/tests/run_regs_bridge.sh
index f57f053..83ae481 100755
--- a/tests/run_regs_bridge.sh
+++ b/tests/run_regs_bridge.sh
@@ -44,26 +44,39 @@ verilator --binary --timing -j 4 --top-module regs_bridge_tb \
   --Mdir "$out_dir/obj" -o regs_bridge_tb "${sources[@]}" \
   > "$out_dir/build.log" 2>&1 || { tail -20 "$out_dir/build.log"; fail "build"; }
 
-# Run once per walk clock phase
+# Run one simulation and keep its verdict
 passed=0
 failed=0
-seed=1
-for phase in $phases; do
-  log=$out_dir/run_phase_$phase.log
-  echo "regs_bridge: running with the walk clock $phase ps behind clk_cfg, seed $seed"
-  timeout 120 "$out_dir/obj/regs_bridge_tb" +phase_ps="$phase" +seed="$seed" > "$log" 2>&1
-  status=$?
-  grep -E "step:|FAIL|watchdog|latency|stable|checks|kept the write" "$log" | head -40
+run_once() {
+  local log=$1 label=$2
+  shift 2
+  timeout 120 "$out_dir/obj/regs_bridge_tb" "$@" > "$log" 2>&1
+  local status=$?
+  grep -E "step:|FAIL|watchdog|latency|stable|checks|kept the|runs, cfg_ack" "$log" | head -80
+  local last
   last=$(grep -v '^- ' "$log" | grep -v '^\s*$' | tail -1)
   if [ $status -eq 0 ] && [ "$last" = "regs_bridge: PASS" ]; then
     passed=$((passed + 1))
   else
-    echo "regs_bridge: phase $phase ps failed (exit $status, last line '$last')"
+    echo "regs_bridge: $label failed (exit $status, last line '$last')"
     failed=$((failed + 1))
   fi
+}
+
+# Run once per walk clock phase
+seed=1
+for phase in $phases; do
+  echo "regs_bridge: running with the walk clock $phase ps behind clk_cfg, seed $seed"
+  run_once "$out_dir/run_phase_$phase.log" "phase $phase ps" +phase_ps="$phase" +seed="$seed"
   seed=$((seed + 1))
 done
 
+# Run the walk reset rule steps again with clk_cfg drifting against clk_walk
+drift_ps=${DRIFT_CFG_PERIOD_PS:-10010}
+echo "regs_bridge: running the walk reset rule steps with clk_cfg at $drift_ps ps, seed $seed"
+run_once "$out_dir/run_drift_$drift_ps.log" "drift run at $drift_ps ps" +phase_ps=370 +seed="$seed" \
+  +cfg_period_ps="$drift_ps" +steps=walk_reset_rule
+
 echo "$passed passed, $failed failed"
 if [ $failed -ne 0 ] || [ $passed -eq 0 ]; then
   echo "regs_bridge: FAIL"
