diff --git a/rtl/ptw_cfg_bridge.sv b/rtl/ptw_cfg_bridge.sv
index 88c754c..2b0834a 100644
--- a/rtl/ptw_cfg_bridge.sv
+++ b/rtl/ptw_cfg_bridge.sv
@@ -142,7 +142,9 @@ module ptw_cfg_bridge (
   // is applied once more, from the access registers, after the hold-off. A
   // level that was taken stays blocked until it falls, so an access that was
   // acknowledged before the reset is never served again. The register port
-  // reset, which ends every access, clears them.
+  // reset clears the replay at once, but a taken level only once it has
+  // fallen, because the reset reaches this side before the cfg side lowers
+  // the level.
   assign access_made = access_valid | capture_pending | acknowledge_level;
 
   assign settled = settle_count == 5'd0;
@@ -175,7 +177,7 @@ module ptw_cfg_bridge (
 
   always_ff @(posedge clk_walk) begin
     if (rst_cfg_walk) begin
-      level_taken <= 1'b0;
+      level_taken <= level_taken & request_seen;
     end else if (reset_start) begin
       level_taken <= level_taken | access_made;
     end else if (!request_seen) begin
diff --git a/rtl/ptw_read.sv b/rtl/ptw_read.sv
index 50783d1..8aeba90 100644
--- a/rtl/ptw_read.sv
+++ b/rtl/ptw_read.sv
@@ -332,7 +332,7 @@ module ptw_read
 
   always_comb begin
     for (int place = 0; place < 2; place++) begin
-      probe_aged[place] = probe_entry_wait[place] + 4'(~probe_entry_wait[place][3]);
+      probe_aged[place] = probe_entry_wait[place] + {3'd0, ~probe_entry_wait[place][3]};
     end
     probe_kept_valid[0] = grant_probe ? probe_entry_valid[1] : probe_entry_valid[0];
     probe_kept_valid[1] = grant_probe ? 1'b0 : probe_entry_valid[1];
@@ -354,14 +354,16 @@ module ptw_read
       probe_entry_wait[1] <= probe_aged[1];
 
       // Take the new probe into the first free place, or drop it
+      // The wait counts the queueing edge, so a probe queued at edge Q
+      // outranks continuations from the select at Q + 8 on.
       if (probe_push && !probe_kept_valid[0]) begin
         probe_entry_valid[0] <= 1'b1;
         probe_entry_line[0] <= {l3_line[33:1], ~l3_line[0]};
-        probe_entry_wait[0] <= 4'd0;
+        probe_entry_wait[0] <= 4'd1;
       end else if (probe_push && !probe_kept_valid[1]) begin
         probe_entry_valid[1] <= 1'b1;
         probe_entry_line[1] <= {l3_line[33:1], ~l3_line[0]};
-        probe_entry_wait[1] <= 4'd0;
+        probe_entry_wait[1] <= 4'd1;
       end
     end
   end
diff --git a/tb/chinle_ptw_tb.sv b/tb/chinle_ptw_tb.sv
index 8cbdbf8..87c6ba3 100644
--- a/tb/chinle_ptw_tb.sv
+++ b/tb/chinle_ptw_tb.sv
@@ -1943,6 +1943,89 @@ module chinle_ptw_tb;
     check_counter_rules("prefetch");
   endtask
 
+  // A probe that has waited 8 cycles takes the select from continuations. The first
+  // walk misses at level 3 while fifteen walks that hit keep continuations on offer.
+  task automatic test_prefetch_age();
+    bit [27:0] root, l1, l2t, l3 [16];
+    bit [31:0] status;
+    bit [33:0] demand, adjacent;
+    int serial [16];
+    int e0, s, d, p;
+
+    // tables with every cached line in its own set
+    root = 28'h0001100;
+    l1 = 28'h0001201;
+    l2t = 28'h0001302;
+    ptw_ref::write_word(ptw_ref::entry_address(root, 9'd1), ptw_ref::table_descriptor(l1));
+    ptw_ref::write_word(ptw_ref::entry_address(l1, 9'd2), ptw_ref::table_descriptor(l2t));
+    for (int k = 0; k < 16; k++) begin
+      l3[k] = 28'h0002003 + 28'(k << 4);
+      ptw_ref::write_word(ptw_ref::entry_address(l2t, 9'(k)), ptw_ref::table_descriptor(l3[k]));
+      fill_run(l3[k], 16 + k, 28'h0600000 + 28'(8 * k));
+    end
+    fill_run(l3[0], 40, 28'h0610000);
+    fill_run(l3[0], 41, 28'h0610008);
+    demand = {l3[0], 6'd40};
+    adjacent = {l3[0], 6'd41};
+
+    // check that sixteen walks fill every slot
+    reg_read(STATUS, status);
+    if (status[12:8] != 5'd16)
+      fail($sformatf("prefetch_age: STATUS gives %0d walk slots, the case needs 16", status[12:8]));
+
+    // warm levels 0 to 2 and one level 3 line of each table
+    note("prefetch_age: warming the cache with the prefetch enable at 0");
+    reg_write(CTRL, ctrl_value(1, 1, 0));
+    for (int k = 0; k < 16; k++)
+      idle_walk(vpn_of(1, 2, k, 8 * (16 + k)), root, 4'h0, k == 0 ? "mmmm" : k == 8 ? "hhmm" : "hhhm",
+                $sformatf("warm table %0d", k));
+    l2.latency_min = 30;
+    l2.latency_max = 30;
+    clear_counters();
+    reg_write(CTRL, ctrl_value(1, 1, 1));
+    wait_quiet(10);
+
+    // one level 3 miss, then fifteen walks that hit at every level
+    note("prefetch_age: sixteen requests on consecutive cycles");
+    serial[0] = tlb.offer(vpn_of(1, 2, 0, 8 * 40 + 5), root, 4'h0);
+    for (int k = 1; k < 16; k++)
+      serial[k] = tlb.offer(vpn_of(1, 2, k, 8 * (16 + k) + k % 8), root, 4'(k));
+    foreach (serial[k])
+      wait_answer(serial[k]);
+    wait_quiet(8);
+
+    // find the select edge of the level 3 miss
+    // The sixteen new requests take the selects from E0+1 to E0+16. The first walk is
+    // the oldest from then on, so its next lookups are selected at E0+17, E0+21 and E0+25.
+    e0 = tlb.accept_edge[serial[0]];
+    foreach (serial[k])
+      if (tlb.accept_edge[serial[k]] != e0 + k)
+        fail($sformatf("prefetch_age: request %0d taken at E0+%0d, expected E0+%0d", k,
+                       tlb.accept_edge[serial[k]] - e0, k));
+    s = e0 + 25;
+
+    // check the demand and prefetch reads
+    // The demand line returns 30 cycles after its read, so its install cannot cost the
+    // probe an edge here and the prefetch read must rise at exactly S+15.
+    d = ar_index(demand, e0);
+    p = ar_index(adjacent, e0);
+    if (d < 0 || p < 0) begin
+      fail($sformatf("prefetch_age: no %s read after the requests", d < 0 ? "demand" : "prefetch"));
+    end else begin
+      note($sformatf("prefetch_age: demand read rose at S+%0d, prefetch read at S+%0d, %0d cycles apart",
+                     l2.ar_shown[d] - s, l2.ar_shown[p] - s, l2.ar_shown[p] - l2.ar_shown[d]));
+      if (l2.ar_shown[d] != s + 4)
+        fail($sformatf("prefetch_age: demand read rose at S+%0d, expected S+4", l2.ar_shown[d] - s));
+      if (l2.ar_shown[p] != s + 15)
+        fail($sformatf("prefetch_age: prefetch read rose at S+%0d, expected S+15 (probe selected at S+%0d, expected S+11)",
+                       l2.ar_shown[p] - s, l2.ar_shown[p] - s - 4));
+    end
+    expect_counters(16, 65, 63, 1, 0, 2, 1, 0, 0, 0, "prefetch_age");
+    check_counter_rules("prefetch_age");
+    l2.latency_min = 4;
+    l2.latency_max = 4;
+  endtask
+
   // ------------------------------------------------------------------
   // invalidate-all
 
@@ -3713,6 +3796,8 @@ module chinle_ptw_tb;
     wait (started);
     if (test == "prefetch") begin
       test_prefetch();
+      invalidate_all();
+      test_prefetch_age();
       finished = 1;
     end
   end
diff --git a/tests/regs_bridge_tb.sv b/tests/regs_bridge_tb.sv
index bcce50e..fbc595e 100644
--- a/tests/regs_bridge_tb.sv
+++ b/tests/regs_bridge_tb.sv
@@ -1430,6 +1430,164 @@ module regs_bridge_tb;
     end
   endtask
 
+  // runs of the held access step with a failed check
+  int failed_runs;
+
+  // Hold a CTRL access after cfg_ack through a walk reset, then reset the register port
+  // The host lowers cfg_req only at the fall of rst_cfg_n, which comes after rst_walk_n
+  // has risen, during or after the hold-off. The level stays blocked after the walk
+  // reset, and the register port reset must not free it for one more strobe while the
+  // walk side still sees it high.
+  task automatic held_access_cfg_reset(input logic write, input real request_delay, input real walk_delay,
+                                       input real walk_low, input real cfg_delay, input real cfg_low,
+                                       input logic [31:0] previous, input logic [31:0] value,
+                                       input string what);
+    logic [31:0] rdata;
+    logic [31:0] readback;
+    real         request_at;
+    real         acked_at;
+    real         walk_fall_at;
+    real         walk_rise_at;
+    real         cfg_fall_at;
+    bit          acked;
+    int          edges;
+    int          ctrl_writes;
+    int          reads;
+    int          strobes_at_fall;
+    int          case_failures;
+    string       where;
+
+    case_failures = failures;
+    cfg_write_word(8'h00, previous);
+    walk_reset_fell = 1'b0;
+    after_walk_reset = 1'b0;
+    late_ctrl_writes = 0;
+    late_reads = 0;
+    acked = 1'b0;
+    rdata = 32'd0;
+
+    // raise the request
+    @(posedge clk_cfg);
+    #(request_delay);
+    cfg_write = write;
+    cfg_addr = 8'h00;
+    cfg_wdata = value;
+    request_edge = walk_edges;
+    cfg_req = 1'b1;
+    access_open = 1'b1;
+    request_at = $realtime;
+    fork
+      // wait for cfg_ack, then keep cfg_req high until rst_cfg_n falls
+      begin
+        edges = 0;
+        do begin
+          @(posedge clk_cfg);
+          #1;
+          edges++;
+        end while (!cfg_ack && edges < 500);
+        access_open = 1'b0;
+        acked = cfg_ack;
+        acked_at = $realtime - 1.0;
+        rdata = cfg_rdata;
+        @(negedge rst_cfg_n);
+        cfg_req = 1'b0;
+      end
+
+      // walk reset, then the register port reset
+      begin
+        #(walk_delay);
+        rst_walk_n = 1'b0;
+        fall_edge = walk_edges;
+        walk_reset_fell = 1'b1;
+        walk_fall_at = $realtime;
+        strobes_at_fall = strobes;
+        #(walk_low);
+        rst_walk_n = 1'b1;
+        walk_rise_at = $realtime;
+        fork
+          watch_cfg_reset();
+        join_none
+        #(cfg_delay);
+        rst_cfg_n = 1'b0;
+        cfg_fall_at = $realtime;
+        #(cfg_low);
+        rst_cfg_n = 1'b1;
+      end
+    join
+    wait_cfg_reset_end();
+    repeat (48) @(posedge clk_walk);
+    ctrl_writes = late_ctrl_writes;
+    reads = late_reads;
+    where = $sformatf("%s, cfg_req at %.1f ns, cfg_ack at +%.1f, walk reset at +%.1f for %.1f ns, cfg reset at +%.1f (%.1f ns after the walk reset) for %.1f ns",
+                      what, request_at, acked_at - request_at, walk_fall_at - request_at, walk_low,
+                      cfg_fall_at - request_at, cfg_fall_at - walk_rise_at, cfg_low);
+
+    // check the case itself
+    check(acked, {where, ": no cfg_ack before the resets"});
+    check(acked_at < walk_fall_at, {where, ": cfg_ack rose after the walk reset pin fell"});
+
+    // check the outcome
+    check(strobes == strobes_at_fall, $sformatf("%s: %0d access strobes after the walk reset pin fell", where,
+                                                strobes - strobes_at_fall));
+    cfg_read_word(8'h00, readback);
+    if (write) begin
+      check(ctrl_writes == 0, $sformatf("%s: write strobed %0d times after the walk reset", where, ctrl_writes));
+    end else begin
+      check_word({where, ": read data"}, rdata, previous);
+      check(reads == 0, $sformatf("%s: read strobed %0d times after the walk reset", where, reads));
+    end
+    check_word({where, ": CTRL"}, readback, CTRL_RESET);
+    repeat (64) @(posedge clk_walk);
+    check(late_ctrl_writes == ctrl_writes,
+          $sformatf("%s: CTRL written %0d more times after the check", where, late_ctrl_writes - ctrl_writes));
+    check({axi_prot, axi_cache, prefetch_enable, cache_enable, walker_enable} ===
+          {readback[14:12], readback[11:8], readback[2:0]},
+          $sformatf("%s: CTRL outputs differ from the read value %08h", where, readback));
+    if (failures == case_failures) begin
+      $display("[%0t] %s: ok", $time, where);
+    end else begin
+      $display("[%0t] %s: %0d failed", $time, where, failures - case_failures);
+      failed_runs++;
+    end
+  endtask
+
+  // Register port reset after a walk reset, with a CTRL write or read held after cfg_ack
+  task automatic step_held_access_cfg_reset();
+    int  start_failures;
+    int  runs;
+    real walk_delay;
+    real walk_low;
+    real cfg_delay;
+    real cfg_low;
+    for (int kind = 0; kind < 2; kind++) begin
+      logic write;
+      write = kind == 0;
+      $display("[%0t] step: cfg reset after a walk reset, %s held after cfg_ack", $time, kind_of(write));
+      start_failures = failures;
+      failed_runs = 0;
+
+      // fixed case, timed as a write at 407 ns with rst_walk_n low from 492.2
+      // to 516.9 ns and rst_cfg_n low from 570.3 ns for 48 ns
+      held_access_cfg_reset(write, 2.0, 85.2, 24.7, 53.4, 48.0, 32'h0000_2102, write ? 32'h0000_4303 : 32'd0,
+                            $sformatf("held %s, fixed case", kind_of(write)));
+      runs = 1;
+
+      // random phases of the request and of the three reset edges
+      for (int round = 0; round < 20; round++) begin
+        walk_delay = $urandom_range(100000, 40000) / 1000.0;
+        walk_low = $urandom_range(50000, 5000) / 1000.0;
+        cfg_delay = $urandom_range(100000, 500) / 1000.0;
+        cfg_low = $urandom_range(80000, 40500) / 1000.0;
+        held_access_cfg_reset(write, $urandom_range(9500, 500) / 1000.0, walk_delay, walk_low, cfg_delay, cfg_low,
+                              32'h0000_5102 + 32'((round % 4) << 8), write ? 32'h0000_4303 + 32'(round % 5) : 32'd0,
+                              $sformatf("held %s, random round %0d", kind_of(write), round));
+        runs++;
+      end
+      $display("[%0t] cfg reset after a walk reset, %s held: %0d runs, %0d of them failed, %0d checks failed", $time,
+               kind_of(write), runs, failed_runs, failures - start_failures);
+    end
+  endtask
+
   // ------------------------------------------------------------------- main
 
   initial begin : main
@@ -1477,6 +1635,7 @@ module regs_bridge_tb;
     step_walk_reset_rule_release(1'b1);
     step_walk_reset_rule_release(1'b0);
     step_walk_reset_in_hold_off();
+    step_held_access_cfg_reset();
 
     $display("[%0t] worst cfg_ack latency %0d edges", $time, worst_latency);
     $display("[%0t] read data stable for at least %.3f ns when taken", $time,
