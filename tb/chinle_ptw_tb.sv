// Chinle-PTW top-level testbench

`timescale 1ns / 1ps

module chinle_ptw_tb;
  import ptw_bench::*;

  localparam bit [7:0] CTRL          = 8'h00;
  localparam bit [7:0] CMD           = 8'h04;
  localparam bit [7:0] STATUS        = 8'h08;
  localparam bit [7:0] ERROR         = 8'h0c;
  localparam bit [7:0] ERROR_ADDR    = 8'h10;
  localparam bit [7:0] REQUESTS      = 8'h20;
  localparam bit [7:0] LOOKUPS       = 8'h24;
  localparam bit [7:0] HITS          = 8'h28;
  localparam bit [7:0] MISSES        = 8'h2c;
  localparam bit [7:0] MERGED        = 8'h30;
  localparam bit [7:0] READS         = 8'h34;
  localparam bit [7:0] PREFETCHES    = 8'h38;
  localparam bit [7:0] PREFETCH_HITS = 8'h3c;
  localparam bit [7:0] FAULTS        = 8'h40;
  localparam bit [7:0] AXI_ERRORS    = 8'h44;
  localparam bit [31:0] CTRL_RESET   = 32'h0000_3f07;
  localparam int SWEEP = 256;

  // clocks, resets and ports
  logic         clk_walk = 1'b0;
  logic         clk_cfg = 1'b0;
  logic         rst_walk_n = 1'b0;
  logic         rst_cfg_n = 1'b0;
  logic         req_valid, req_ready;
  logic [35:0]  req_vpn;
  logic [27:0]  req_base;
  logic [3:0]   req_tag;
  logic         rsp_valid, rsp_ready;
  logic [63:0]  rsp_data;
  logic         axi_arvalid, axi_arready;
  logic [39:0]  axi_araddr;
  logic [2:0]   axi_arid;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic [1:0]   axi_arburst;
  logic [3:0]   axi_arcache;
  logic [2:0]   axi_arprot;
  logic         axi_rvalid, axi_rready;
  logic [255:0] axi_rdata;
  logic [2:0]   axi_rid;
  logic [1:0]   axi_rresp;
  logic         axi_rlast;
  logic         cfg_req, cfg_ack, cfg_write;
  logic [7:0]   cfg_addr;
  logic [31:0]  cfg_wdata, cfg_rdata;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = 8'd0;
  logic [7:0]   scan_out;

  real period = 1.25;
  real cfg_period = 10.01;
  string test = "workload";
  int seed = 1;

  chinle_ptw dut (
    .clk_walk    (clk_walk),
    .clk_cfg     (clk_cfg),
    .rst_walk_n  (rst_walk_n),
    .rst_cfg_n   (rst_cfg_n),
    .req_valid   (req_valid),
    .req_ready   (req_ready),
    .req_vpn     (req_vpn),
    .req_base    (req_base),
    .req_tag     (req_tag),
    .rsp_valid   (rsp_valid),
    .rsp_ready   (rsp_ready),
    .rsp_data    (rsp_data),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_araddr  (axi_araddr),
    .axi_arid    (axi_arid),
    .axi_arlen   (axi_arlen),
    .axi_arsize  (axi_arsize),
    .axi_arburst (axi_arburst),
    .axi_arcache (axi_arcache),
    .axi_arprot  (axi_arprot),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rdata   (axi_rdata),
    .axi_rid     (axi_rid),
    .axi_rresp   (axi_rresp),
    .axi_rlast   (axi_rlast),
    .cfg_req     (cfg_req),
    .cfg_ack     (cfg_ack),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_rdata   (cfg_rdata),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  ptw_l2_model l2 (
    .clk     (clk_walk),
    .arvalid (axi_arvalid),
    .arready (axi_arready),
    .araddr  (axi_araddr),
    .arid    (axi_arid),
    .arlen   (axi_arlen),
    .arsize  (axi_arsize),
    .arburst (axi_arburst),
    .arcache (axi_arcache),
    .arprot  (axi_arprot),
    .rvalid  (axi_rvalid),
    .rready  (axi_rready),
    .rdata   (axi_rdata),
    .rid     (axi_rid),
    .rresp   (axi_rresp),
    .rlast   (axi_rlast)
  );

  ptw_tlb_driver tlb (
    .clk       (clk_walk),
    .req_valid (req_valid),
    .req_ready (req_ready),
    .req_vpn   (req_vpn),
    .req_base  (req_base),
    .req_tag   (req_tag),
    .rsp_valid (rsp_valid),
    .rsp_ready (rsp_ready),
    .rsp_data  (rsp_data)
  );

  ptw_cfg_driver cfg (
    .clk       (clk_cfg),
    .cfg_req   (cfg_req),
    .cfg_ack   (cfg_ack),
    .cfg_write (cfg_write),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_rdata (cfg_rdata)
  );

  // clocks, with the register clock slightly off 10 ns so that its phase drifts
  initial begin
    void'($value$plusargs("period_ns=%f", period));
    #(period / 2);
    forever begin
      walk_edge++;
      clk_walk = 1'b1;
      #(period / 2);
      clk_walk = 1'b0;
      #(period / 2);
    end
  end

  initial begin
    #(3.3);
    forever begin
      cfg_edge++;
      clk_cfg = 1'b1;
      #(cfg_period / 2);
      clk_cfg = 1'b0;
      #(cfg_period / 2);
    end
  end

  // reset state, in the last edge of each clock before a pin change
  int  walk_fall = 0;
  int  walk_rise = 1 << 30;
  int  cfg_fall = 0;
  int  cfg_rise = 1 << 30;
  bit  walk_quiet = 1;
  int  walk_ready_edge = 0;
  int  resets = 0;
  bit  monitor_on = 0;
  bit  cfg_monitor_on = 0;
  bit  rdata_monitor_on = 0;
  bit  ar_carried = 0;

  // walk domain rules around a reset
  always @(posedge clk_walk) begin
    int k;
    k = walk_edge;
    if (monitor_on) begin
      bit in_reset;

      // Accept axi_rready one edge late when the reset ends, because a flop that follows
      // the reset register rises then.
      in_reset = k >= walk_fall + 4 && (rst_walk_n === 1'b0 || k <= walk_rise + 3);
      if (axi_rready !== !in_reset && !(rst_walk_n === 1'b1 && k == walk_rise + 4))
        fail($sformatf("axi_rready is %b, expected %b (reset pin fell after edge %0d, rose after %0d)",
                       axi_rready, !in_reset, walk_fall, walk_rise));
      if (walk_quiet && k >= walk_fall + 4) begin
        if (req_ready === 1'b1) begin
          if (rst_walk_n === 1'b0 || k <= walk_rise + 3 + SWEEP)
            fail($sformatf("req_ready high %0d edges after the walk reset ended, before the sweep", k - walk_rise - 3));
          walk_quiet = 0;
          walk_ready_edge = k;
        end
        if (rsp_valid !== 1'b0)
          fail("rsp_valid high during a walk reset or its sweep");
        if (axi_arvalid !== 1'b0 && !ar_carried)
          fail("axi_arvalid high during a walk reset or its sweep");
        if (axi_arvalid !== 1'b1)
          ar_carried = 0;
      end

      // A read already offered when a walk reset alone acts stays on AR until axi_arready.
      if (walk_quiet && k == walk_fall + 3)
        ar_carried = axi_arvalid === 1'b1 && rst_cfg_n === 1'b1;
      if (!walk_quiet && req_ready === 1'bx)
        fail("req_ready unknown");
    end
  end

  // register port rule during its own reset
  always @(posedge clk_cfg) begin
    int k;
    k = cfg_edge;
    // cfg_ack takes its reset value at the fourth edge, so it is seen low from the fifth
    if (cfg_monitor_on && k >= cfg_fall + 5 && (rst_cfg_n === 1'b0 || k <= cfg_rise + 3))
      if (cfg_ack !== 1'b0)
        fail($sformatf("cfg_ack high at clk_cfg edge %0d, reset pin fell after edge %0d", k, cfg_fall));
  end

  // cfg_rdata holds from one acknowledge to the next and is 0 after a register port reset
  bit [31:0] rdata_seen = '0;
  bit        ack_before = 0;
  always @(posedge clk_cfg) begin
    int k;
    k = cfg_edge;
    if (rdata_monitor_on) begin
      if (k >= cfg_fall + 5 && (rst_cfg_n === 1'b0 || k <= cfg_rise + 3)) begin
        if (cfg_rdata !== 32'd0)
          fail($sformatf("cfg_rdata %h at clk_cfg edge %0d, expected 0 in a register port reset (pin fell after edge %0d)",
                         cfg_rdata, k, cfg_fall));
      end else if (cfg_rdata !== rdata_seen && !(cfg_ack === 1'b1 && !ack_before))
        fail($sformatf("cfg_rdata changed from %h to %h at clk_cfg edge %0d without a rising cfg_ack", rdata_seen,
                       cfg_rdata, k));
    end
    rdata_seen = cfg_rdata;
    ack_before = cfg_ack === 1'b1;
  end

  // register handshake: quick requests and the trace
  bit [1:0] cfg_seen = 2'b00;
  int       quick_requests = 0;
  always @(posedge clk_cfg) begin
    if ({cfg_req, cfg_ack} === 2'b10 && cfg_seen === 2'b01)
      quick_requests++;
    if (trace && {cfg_req, cfg_ack} !== cfg_seen)
      note($sformatf("cfg_req %b cfg_ack %b cfg_rdata %h at clk_cfg edge %0d", cfg_req, cfg_ack, cfg_rdata, cfg_edge));
    cfg_seen = {cfg_req, cfg_ack};
  end

  // watchdog
  int watchdog_ns = 400_000;
  initial begin
    void'($value$plusargs("watchdog_ns=%d", watchdog_ns));
    #(watchdog_ns * 1.0);
    fail($sformatf("watchdog: the run did not end within %0d ns", watchdog_ns));
    $display("BENCH FAIL watchdog");
    $finish;
  end

  always @(posedge clk_walk)
    if (errors > error_limit) begin
      $display("BENCH FAIL %0d checks failed, run stopped", errors);
      $finish;
    end

  // ------------------------------------------------------------------
  // reset sequences

  task automatic power_on(int cfg_cycles = 6);
    resets++;
    rst_walk_n = 1'b0;
    rst_cfg_n = 1'b0;
    walk_fall = walk_edge;
    cfg_fall = cfg_edge;
    walk_quiet = 1;
    l2.clear();
    tlb.discard_edge = walk_fall + 3;
    cfg.abort = 1;
    while (walk_edge < walk_fall + 3)
      @(posedge clk_walk);
    #(period * 0.3);
    l2.checking = 1;
    tlb.checking = 1;
    monitor_on = 1;
    cfg_monitor_on = 1;
    repeat (cfg_cycles) @(posedge clk_cfg);
    @(posedge clk_walk);
    #(period * 0.4);
    rst_walk_n = 1'b1;
    rst_cfg_n = 1'b1;
    walk_rise = walk_edge;
    cfg_rise = cfg_edge;
    cfg.bound_from_walk_edge = walk_rise + 3 + SWEEP + 80;
    while (cfg_edge < cfg_rise + 3)
      @(posedge clk_cfg);
    cfg.abort = 0;
    cfg.checking = 1;
    rdata_monitor_on = 1;
    wait_walk_ready();
  endtask

  task automatic wait_walk_ready(int limit = 3000);
    int start;
    start = walk_edge;
    while (walk_quiet) begin
      @(posedge clk_walk);
      if (walk_edge - start > limit) begin
        fail("req_ready does not return after a walk reset");
        break;
      end
    end
  endtask

  task automatic walk_reset(int cycles);
    resets++;
    @(posedge clk_walk);
    #(period * 0.4);
    rst_walk_n = 1'b0;
    walk_fall = walk_edge;
    walk_rise = 1 << 30;
    walk_quiet = 1;
    tlb.discard_edge = walk_fall + 3;
    l2.mark_before_reset();
    repeat (cycles) @(posedge clk_walk);
    l2.expect_cache = CTRL_RESET[11:8];
    l2.expect_prot = CTRL_RESET[14:12];
    #(period * 0.4);
    rst_walk_n = 1'b1;
    walk_rise = walk_edge;
    cfg.bound_from_walk_edge = walk_rise + 3 + SWEEP + 80;
    note($sformatf("walk reset held for %0d cycles", cycles));
  endtask

  task automatic cfg_reset(int cycles);
    resets++;
    @(posedge clk_cfg);
    #(cfg_period * 0.3);
    rst_cfg_n = 1'b0;
    cfg_fall = cfg_edge;
    cfg_rise = 1 << 30;
    cfg.abort = 1;

    // inside a walk reset this is a reset of both domains, so the L2 goes with it
    if (rst_walk_n === 1'b0)
      l2.clear();
    repeat (cycles) @(posedge clk_cfg);
    #(cfg_period * 0.3);
    rst_cfg_n = 1'b1;
    cfg_rise = cfg_edge;
    while (cfg_edge < cfg_rise + 3)
      @(posedge clk_cfg);
    cfg.abort = 0;
    note($sformatf("register port reset held for %0d cycles", cycles));
  endtask

  // both resets together, with the L2 reset too
  task automatic both_reset(int cfg_cycles);
    resets++;
    @(posedge clk_walk);
    #(period * 0.4);
    rst_walk_n = 1'b0;
    rst_cfg_n = 1'b0;
    walk_fall = walk_edge;
    cfg_fall = cfg_edge;
    walk_rise = 1 << 30;
    cfg_rise = 1 << 30;
    walk_quiet = 1;
    tlb.discard_edge = walk_fall + 3;
    l2.clear();
    cfg.abort = 1;
    repeat (cfg_cycles) @(posedge clk_cfg);
    l2.expect_cache = CTRL_RESET[11:8];
    l2.expect_prot = CTRL_RESET[14:12];
    @(posedge clk_walk);
    #(period * 0.4);
    rst_walk_n = 1'b1;
    rst_cfg_n = 1'b1;
    walk_rise = walk_edge;
    cfg_rise = cfg_edge;
    cfg.bound_from_walk_edge = walk_rise + 3 + SWEEP + 80;
    while (cfg_edge < cfg_rise + 3)
      @(posedge clk_cfg);
    cfg.abort = 0;
    note($sformatf("both resets held for %0d register clock cycles", cfg_cycles));
  endtask

  // ------------------------------------------------------------------
  // register access

  function automatic bit [31:0] ctrl_value(bit walker, bit cache, bit prefetch, bit [3:0] axcache = 4'hf,
                                           bit [2:0] axprot = 3'h3);
    return {17'd0, axprot, axcache, 5'd0, prefetch, cache, walker};
  endfunction

  // Register accesses and idle walks run in one server process each, and the tests queue
  // jobs for them. Verilator inlines every task with delays, so this keeps the model small.
  typedef struct {
    bit        write;
    bit [7:0]  address;
    bit [31:0] data;
  } cfg_job_t;

  cfg_job_t  cfg_jobs [$];
  bit [31:0] cfg_results [int];
  int        cfg_next = 0;
  int        cfg_done = -1;

  initial forever begin
    cfg_job_t job;
    bit [31:0] result;
    bit dropped;
    while (cfg_jobs.size() == 0)
      @(posedge clk_cfg);
    job = cfg_jobs.pop_front();
    cfg.access(job.write, job.address, job.data, result, dropped);
    cfg_results[cfg_done + 1] = result;
    cfg_done++;
  end

  task automatic reg_access(bit write, bit [7:0] address, bit [31:0] data, output bit [31:0] value);
    int ticket;
    cfg_job_t job;
    ticket = cfg_next++;
    job.write = write;
    job.address = address;
    job.data = data;
    cfg_jobs.push_back(job);
    while (cfg_done < ticket)
      @(posedge clk_cfg);
    value = cfg_results[ticket];
  endtask

  task automatic reg_read(bit [7:0] address, output bit [31:0] value);
    reg_access(0, address, 32'd0, value);
  endtask

  task automatic reg_write(bit [7:0] address, bit [31:0] value);
    bit [31:0] unused;
    reg_access(1, address, value, unused);
    if (address == CTRL) begin
      l2.expect_cache = value[11:8];
      l2.expect_prot = value[14:12];
    end
  endtask

  task automatic reg_expect(bit [7:0] address, bit [31:0] value, string what, bit [31:0] mask = 32'hffff_ffff);
    bit [31:0] seen;
    reg_read(address, seen);
    if ((seen & mask) !== (value & mask))
      fail($sformatf("%s: register %h reads %h, expected %h (mask %h)", what, address, seen, value, mask));
  endtask

  task automatic invalidate_all();
    bit [31:0] status;
    int polls;
    reg_write(CMD, 32'h1);
    polls = 0;
    do begin
      reg_read(STATUS, status);
      polls++;
    end while (status[0] && polls < 100);
    if (status[0])
      fail("STATUS[0] stays 1 after an invalidate-all");
  endtask

  // ------------------------------------------------------------------
  // waiting

  task automatic wait_cycles(int cycles);
    repeat (cycles) @(posedge clk_walk);
  endtask

  task automatic wait_answer(int serial, int limit = 5000);
    int start;
    start = walk_edge;
    while (!tlb.done(serial)) begin
      @(posedge clk_walk);
      if (walk_edge - start > limit) begin
        fail($sformatf("walk %0d not answered within %0d cycles", serial, limit));
        break;
      end
    end
  endtask

  function automatic bit l2_idle();
    return l2.outstanding(1) == 0 && !l2.beat_valid && l2.script.size() == 0;
  endfunction

  task automatic wait_quiet(int settle = 8, int limit = 20000);
    int start;
    int calm;
    start = walk_edge;
    calm = 0;
    while (calm < settle) begin
      @(posedge clk_walk);
      calm = (tlb.idle() && l2_idle()) ? calm + 1 : 0;
      if (walk_edge - start > limit) begin
        fail($sformatf("walker not quiet after %0d cycles: %0d queued, %0d open, %0d reads", limit,
                       tlb.queue.size(), tlb.open.size(), l2.outstanding(1)));
        break;
      end
    end
  endtask

  // ------------------------------------------------------------------
  // page tables

  bit [27:0] next_page = 28'h0010000;

  function automatic bit [27:0] new_page();
    return next_page++;
  endfunction

  function automatic bit [27:0] table_at(bit [27:0] base, bit [35:0] vpn, int level);
    bit [27:0] page;
    page = base;
    for (int i = 0; i < level; i++) begin
      bit [39:0] address;
      bit [63:0] d;
      address = ptw_ref::entry_address(page, ptw_ref::level_index(vpn, i));
      d = ptw_ref::read_word(address);
      if (!(d[1:0] == 2'b11 && d[47:40] == 8'd0)) begin
        d = ptw_ref::table_descriptor(new_page());
        ptw_ref::write_word(address, d);
      end
      page = d[39:12];
    end
    return page;
  endfunction

  function automatic bit [39:0] entry_of(bit [27:0] base, bit [35:0] vpn, int level);
    return ptw_ref::entry_address(table_at(base, vpn, level), ptw_ref::level_index(vpn, level));
  endfunction

  function automatic void map(bit [27:0] base, bit [35:0] vpn, int level, bit [63:0] leaf);
    ptw_ref::write_word(entry_of(base, vpn, level), leaf);
  endfunction

  function automatic bit [63:0] page_leaf(bit [27:0] page, bit [9:0] low = 10'b01_0000_0001);
    return ptw_ref::leaf_descriptor(3, page, low);
  endfunction

  function automatic bit [33:0] line_of(bit [27:0] base, bit [35:0] vpn, int level);
    return entry_of(base, vpn, level) >> 6;
  endfunction

  function automatic bit [35:0] vpn_of(int i0, int i1, int i2, int i3);
    return {9'(i0), 9'(i1), 9'(i2), 9'(i3)};
  endfunction

  // fill a level 3 line with an aligned run of pages
  function automatic void fill_run(bit [27:0] table_page, int line, bit [27:0] first_page, bit [9:0] low = 10'b01_0000_0001);
    for (int i = 0; i < 8; i++)
      ptw_ref::write_word(ptw_ref::entry_address(table_page, 9'(8 * line + i)), page_leaf(first_page + 28'(i), low));
  endfunction

  // ------------------------------------------------------------------
  // idle walk with every edge predicted

  int fig_hit_latency = -1;
  int fig_fill_wake = -1;
  real fig_lookups = -1.0;
  real fig_fill_cycles = -1.0;

  task automatic idle_walk(bit [35:0] vpn, bit [27:0] base, bit [3:0] tag, string pattern, string what = "");
    ptw_ref::walk_t w;
    int serial, ar_from, e0, s, d, f, predicted;
    bit last_missed;
    wait_quiet(10);
    w = ptw_ref::walk(vpn, base, tag);
    ar_from = l2.ar_line.size();
    serial = tlb.offer(vpn, base, tag);
    wait_answer(serial);
    if (!tlb.done(serial))
      return;
    e0 = tlb.accept_edge[serial];
    s = e0 + 1;
    d = 0;
    f = 0;
    last_missed = 0;
    for (int level = 0; level < w.levels; level++) begin
      int found;
      found = -1;
      for (int i = ar_from; i < l2.ar_line.size(); i++)
        if (l2.ar_line[i] == w.line[level] && l2.ar_shown[i] >= s && l2.ar_edge[i] <= tlb.answer_edge[serial]) begin
          found = i;
          break;
        end
      if (pattern.len() > level && pattern[level] == "h" && found >= 0)
        fail($sformatf("%s level %0d: line %h was read, expected a hit", what, level, {w.line[level], 6'd0}));
      if (pattern.len() > level && pattern[level] == "m" && found < 0)
        fail($sformatf("%s level %0d: line %h was not read, expected a miss", what, level, {w.line[level], 6'd0}));
      if (found >= 0) begin
        if (l2.ar_shown[found] != s + 4)
          fail($sformatf("%s level %0d: axi_arvalid rose at E0+%0d, expected E0+%0d", what, level,
                         l2.ar_shown[found] - e0, s + 4 - e0));
        f = l2.end_edge_of(w.line[level], l2.ar_edge[found]);
        d = f + 1;
        s = f + 2;
        last_missed = 1;
      end else begin
        d = s + 3;
        if (level == 0) begin
          if (d - e0 > fig_hit_latency)
            fig_hit_latency = d - e0;
        end
        s = d + 1;
        last_missed = 0;
      end
    end
    predicted = d + 1;
    if (tlb.shown_edge[serial] != predicted)
      fail($sformatf("%s: rsp_valid rose at E0+%0d, expected E0+%0d (pattern %s)", what,
                     tlb.shown_edge[serial] - e0, predicted - e0, pattern));
    if (last_missed) begin
      int wake;
      wake = tlb.shown_edge[serial] - f - 1;
      if (wake > fig_fill_wake)
        fig_fill_wake = wake;
    end
    note($sformatf("idle walk %s: %0d levels, answered at E0+%0d", what, w.levels, tlb.shown_edge[serial] - e0));
  endtask

  // ------------------------------------------------------------------
  // counters

  bit [31:0] counter [bit [7:0]];

  int base_accepted = 0;
  int base_faults = 0;
  int base_reads = 0;
  int base_errors = 0;

  // bench totals restart with the counters
  function automatic void rebase();
    base_accepted = tlb.accepted;
    base_faults = tlb.faults;
    base_reads = l2.ar_line.size();
    base_errors = error_line.size();
  endfunction

  task automatic read_counters();
    for (bit [7:0] a = REQUESTS; a <= AXI_ERRORS; a += 4) begin
      bit [31:0] value;
      reg_read(a, value);
      counter[a] = value;
    end
  endtask

  // rules that hold between counters at any quiet point
  task automatic check_counter_rules(string what);
    read_counters();
    if (counter[REQUESTS] != 32'(tlb.accepted - base_accepted))
      fail($sformatf("%s: REQUESTS %0d, requests taken %0d", what, counter[REQUESTS], tlb.accepted - base_accepted));
    if (counter[READS] != 32'(l2.ar_line.size() - base_reads))
      fail($sformatf("%s: READS %0d, AR handshakes %0d", what, counter[READS], l2.ar_line.size() - base_reads));
    if (counter[FAULTS] != 32'(tlb.faults - base_faults))
      fail($sformatf("%s: FAULTS %0d, fault responses %0d", what, counter[FAULTS], tlb.faults - base_faults));
    if (counter[AXI_ERRORS] != 32'(error_line.size() - base_errors))
      fail($sformatf("%s: AXI_ERRORS %0d, error lines %0d", what, counter[AXI_ERRORS], error_line.size() - base_errors));
    if (counter[PREFETCHES] > counter[READS] || counter[MERGED] > counter[MISSES] ||
        counter[LOOKUPS] < counter[HITS] + counter[MISSES] + counter[PREFETCHES] ||
        counter[READS] - counter[PREFETCHES] > counter[MISSES] || counter[PREFETCH_HITS] > counter[HITS])
      fail($sformatf("%s: counters disagree: lookups %0d hits %0d misses %0d merged %0d reads %0d prefetches %0d prefetch hits %0d",
                     what, counter[LOOKUPS], counter[HITS], counter[MISSES], counter[MERGED], counter[READS],
                     counter[PREFETCHES], counter[PREFETCH_HITS]));
    note($sformatf("%s: requests %0d lookups %0d hits %0d misses %0d merged %0d reads %0d prefetches %0d faults %0d errors %0d",
                   what, counter[REQUESTS], counter[LOOKUPS], counter[HITS], counter[MISSES], counter[MERGED],
                   counter[READS], counter[PREFETCHES], counter[FAULTS], counter[AXI_ERRORS]));
  endtask

  // clear counters and restart the bench totals with them
  task automatic clear_counters();
    wait_quiet(8);
    reg_write(CMD, 32'h2);
    rebase();
  endtask

  // ------------------------------------------------------------------
  // common test steps

  task automatic expect_counters(int requests, int lookups, int hits, int misses, int merged, int reads,
                                 int prefetches, int prefetch_hits, int faults, int axi_errors, string what);
    int want [bit [7:0]];
    read_counters();
    want[REQUESTS] = requests;
    want[LOOKUPS] = lookups;
    want[HITS] = hits;
    want[MISSES] = misses;
    want[MERGED] = merged;
    want[READS] = reads;
    want[PREFETCHES] = prefetches;
    want[PREFETCH_HITS] = prefetch_hits;
    want[FAULTS] = faults;
    want[AXI_ERRORS] = axi_errors;
    foreach (want[a])
      if (want[a] >= 0 && counter[a] != 32'(want[a]))
        fail($sformatf("%s: counter %h reads %0d, expected %0d", what, a, counter[a], want[a]));
  endtask

  int filler_on = 0;
  bit [35:0] filler_vpn [$];
  bit [27:0] filler_base;

  // keep a request on offer every cycle from a set of cached pages
  task automatic filler();
    while (filler_on) begin
      if (tlb.queue.size() < 3 && filler_vpn.size() > 0)
        void'(tlb.offer(filler_vpn[$urandom_range(filler_vpn.size() - 1)], filler_base, 4'($urandom_range(15))));
      @(posedge clk_walk);
    end
  endtask

  function automatic int ar_index(bit [33:0] line, int from_edge);
    foreach (l2.ar_line[i])
      if (l2.ar_line[i] == line && l2.ar_edge[i] >= from_edge)
        return i;
    return -1;
  endfunction

  function automatic int outstanding_at(int at_edge);
    int count = 0;
    foreach (l2.ar_edge[i])
      if (l2.ar_edge[i] <= at_edge)
        count++;
    foreach (l2.end_edge[i])
      if (l2.end_edge[i] <= at_edge)
        count--;
    return count;
  endfunction

  function automatic bit [63:0] fault_of(bit [3:0] tag, int level, int fault);
    return ptw_ref::fault_response(tag, level, fault);
  endfunction

  // ------------------------------------------------------------------
  // workload

  task automatic loaded_round(bit [27:0] base, bit [35:0] z_vpn, bit [35:0] z2_vpn, bit pair, int y_offset,
                              int x_offset, bit [35:0] y_vpn, bit [35:0] x_vpn);
    bit [33:0] line_a, line_b;
    int serial_z, serial_z2, serial_y, serial_x, f, start;
    wait_quiet(10);
    line_a = line_of(base, z_vpn, 3);
    line_b = line_of(base, z2_vpn, 3);
    l2.hold[line_a] = 1;
    serial_z = tlb.offer(z_vpn, base, 4'h1);
    serial_z2 = -1;
    if (pair) begin
      l2.hold[line_b] = 1;
      serial_z2 = tlb.offer(z2_vpn, base, 4'h2);
    end
    start = walk_edge;
    while (l2.find_line(line_a) < 0 || (pair && l2.find_line(line_b) < 0)) begin
      @(posedge clk_walk);
      if (walk_edge - start > 500) begin
        fail("loaded round: the held lines were never read");
        return;
      end
    end
    wait_cycles(8);
    f = walk_edge + 10;
    if (pair)
      void'(l2.schedule_pair(line_a, line_b, f - 2));
    else
      void'(l2.schedule_line(line_a, f - 1));
    l2.hold.delete(line_a);
    l2.hold.delete(line_b);
    serial_y = tlb.offer(y_vpn, base, 4'h3, f + y_offset);
    serial_x = tlb.offer(x_vpn, base, 4'h4, f + x_offset);
    wait_answer(serial_z);
    wait_answer(serial_y);
    wait_answer(serial_x);
    if (pair)
      wait_answer(serial_z2);
    l2.hold.delete(line_a);
    l2.hold.delete(line_b);
    if (!tlb.done(serial_x) || !tlb.done(serial_y) || !tlb.done(serial_z))
      return;

    // fill wake of the walks woken at their last level
    begin
      int fa, wake;
      fa = l2.end_edge_of(line_a, start);
      wake = tlb.shown_edge[serial_z] - fa - 1;
      if (wake > 1)
        fail($sformatf("loaded round: fill wake %0d cycles (last beat at %0d, rsp_valid at %0d)", wake, fa,
                       tlb.shown_edge[serial_z]));
      if (wake > fig_fill_wake)
        fig_fill_wake = wake;
      if (pair && tlb.done(serial_z2)) begin
        int fb;
        fb = l2.end_edge_of(line_b, start);
        wake = tlb.shown_edge[serial_z2] - fb - 1;
        if (wake > 1)
          fail($sformatf("loaded round: fill wake %0d cycles for the second line", wake));
        if (wake > fig_fill_wake)
          fig_fill_wake = wake;
      end
    end

    // hit latency of the walks taken around the fill
    for (int i = 0; i < 2; i++) begin
      int serial, levels, latency;
      ptw_ref::walk_t w;
      serial = i == 0 ? serial_y : serial_x;
      w = ptw_ref::walk(i == 0 ? y_vpn : x_vpn, base, 4'h0);
      levels = w.levels;
      latency = tlb.shown_edge[serial] - tlb.accept_edge[serial] - 1 - 4 * (levels - 1);

      // A walk taken behind an open walk of its tag may wait for that walk's response.
      if (tlb.tag_shared[serial])
        fail($sformatf("loaded round: walk %0d shared its tag with an open walk, so its latency is not a hit latency",
                       serial));
      if (latency > 5 || latency < 4)
        fail($sformatf("loaded round: hit latency %0d for a walk taken %0d edges from the last beat", latency,
                       tlb.accept_edge[serial] - f));
      if (latency > fig_hit_latency)
        fig_hit_latency = latency;
    end
    note($sformatf("loaded round: requests at F plus %0d and F plus %0d, answered %0d and %0d edges after taken", y_offset,
                   x_offset, tlb.shown_edge[serial_y] - tlb.accept_edge[serial_y],
                   tlb.shown_edge[serial_x] - tlb.accept_edge[serial_x]));
  endtask

  task automatic test_workload();
    bit [27:0] root, l1, l2t, l3;
    bit [35:0] hit_set [$];
    int offsets [6][2] = '{'{0, 1}, '{-1, 0}, '{-2, -1}, '{1, 2}, '{0, 2}, '{-1, 1}};

    // idle tables, every line in its own set
    root = 28'h0000100;
    l1 = 28'h0000201;
    l2t = 28'h0000302;
    l3 = 28'h0000403;
    ptw_ref::write_word(ptw_ref::entry_address(root, 9'h001), ptw_ref::table_descriptor(l1));
    ptw_ref::write_word(ptw_ref::entry_address(l1, 9'h002), ptw_ref::table_descriptor(l2t));
    ptw_ref::write_word(ptw_ref::entry_address(l2t, 9'h003), ptw_ref::table_descriptor(l3));
    for (int line = 0; line < 16; line++)
      fill_run(l3, line, 28'h0080000 + 28'(8 * line), 10'(10'b01_0000_0001 + line));
    ptw_ref::write_word(ptw_ref::entry_address(l3, 9'h021), 64'd0);
    ptw_ref::write_word(ptw_ref::entry_address(l1, 9'h005), ptw_ref::leaf_descriptor(1, 28'h0c00000, 10'b01_0101_0000));
    ptw_ref::write_word(ptw_ref::entry_address(l1, 9'h040), ptw_ref::leaf_descriptor(1, 28'h1000000));
    ptw_ref::write_word(ptw_ref::entry_address(l2t, 9'h004), ptw_ref::leaf_descriptor(2, 28'h0a00000, 10'b01_0000_1100, 3'b001));

    // idle walker, exact edges
    note("phase idle: exact edges");
    l2.latency_min = 6;
    l2.latency_max = 6;
    idle_walk(vpn_of(1, 2, 3, 'h10), root, 4'h1, "mmmm", "cold page");
    idle_walk(vpn_of(1, 2, 3, 'h10), root, 4'h2, "hhhh", "same page");
    idle_walk(vpn_of(1, 2, 3, 'h11), root, 4'h3, "hhhh", "same line");
    idle_walk(vpn_of(1, 2, 3, 'h18), root, 4'h4, "hhhh", "prefetched line");
    idle_walk(vpn_of(1, 2, 3, 'h20), root, 4'h5, "hhhm", "new last-level line");
    idle_walk(vpn_of(1, 5, 0, 0), root, 4'h6, "hh", "level 1 block");
    idle_walk(vpn_of(1, 'h40, 0, 0), root, 4'h7, "hm", "cold level 1 block");
    idle_walk(vpn_of(1, 2, 4, 0), root, 4'h8, "hhh", "level 2 block");
    idle_walk(vpn_of(1, 2, 3, 'h21), root, 4'h9, "hhhm", "faulting page on a hit");
    idle_walk(vpn_of(1, 2, 3, 'h2a), root, 4'ha, "hhhh", "prefetched line again");
    if (fig_hit_latency != 4)
      fail($sformatf("idle hit latency %0d, expected 4", fig_hit_latency));
    if (fig_fill_wake != 1)
      fail($sformatf("idle fill wake %0d, expected 1", fig_fill_wake));

    // requests around a fill, with and without interleaved beats
    note("phase loaded hits");
    reg_write(CTRL, ctrl_value(1, 1, 0));
    for (int r = 0; r < 6; r++)
      loaded_round(root, vpn_of(1, 2, 3, 8 * (8 + r) + r), 36'd0, 0, offsets[r][0], offsets[r][1],
                   vpn_of(1, 5, r, 3 * r), vpn_of(1, 2, 4, 7 * r));
    loaded_round(root, vpn_of(1, 2, 3, 8 * 14 + 1), vpn_of(1, 2, 3, 8 * 15 + 2), 1, 0, 1,
                 vpn_of(1, 5, 9, 9), vpn_of(1, 2, 4, 99));
    reg_write(CTRL, ctrl_value(1, 1, 1));
    wait_quiet(10);

    // every lookup a hit, requests every cycle
    note("phase all-hit");
    for (int i = 'h10; i < 'h30; i++)
      if (i != 'h21)
        hit_set.push_back(vpn_of(1, 2, 3, i));
    for (int i = 0; i < 8; i++) begin
      hit_set.push_back(vpn_of(1, 5, $urandom_range(511), $urandom_range(511)));
      hit_set.push_back(vpn_of(1, 2, 4, $urandom_range(511)));
    end
    filler_vpn = hit_set;
    filler_base = root;
    filler_on = 1;
    fork
      filler();
    join_none
    begin
      bit [31:0] first, last;
      int first_edge, last_edge, reads_before;
      wait_cycles(200);
      reads_before = l2.ar_line.size();
      reg_read(LOOKUPS, first);
      first_edge = cfg.last_req_walk_edge;
      wait_cycles(3000);
      reg_read(LOOKUPS, last);
      last_edge = cfg.last_req_walk_edge;
      filler_on = 0;
      if (l2.ar_line.size() != reads_before)
        fail($sformatf("all-hit phase: %0d lines were read", l2.ar_line.size() - reads_before));
      fig_lookups = real'(last - first) / real'(last_edge - first_edge);
      note($sformatf("all-hit phase: %0d lookups in %0d cycles", last - first, last_edge - first_edge));
    end
    wait_quiet(10);

    // 32 lines back to back on 8 IDs
    note("phase fill stream");
    begin
      bit [27:0] s0, s1, s2, s3;
      int stream [$];
      int lines, cycles, batch, checked;
      s0 = 28'h0000500;
      s1 = 28'h0000601;
      s2 = 28'h0000702;
      s3 = 28'h0000803;
      for (int i = 0; i < 328; i++)
        ptw_ref::write_word(ptw_ref::entry_address(s0, 9'(i)), ptw_ref::table_descriptor(s1));
      ptw_ref::write_word(ptw_ref::entry_address(s1, 9'd7), ptw_ref::table_descriptor(s2));
      ptw_ref::write_word(ptw_ref::entry_address(s2, 9'd9), ptw_ref::table_descriptor(s3));
      fill_run(s3, 0, 28'h0090000);
      fill_run(s3, 1, 28'h0090008, 10'b01_1100_0001);
      idle_walk(vpn_of(320, 7, 9, 0), s0, 4'h0, "mmmm", "stream tables");
      idle_walk(vpn_of(321, 7, 9, 9), s0, 4'h0, "hhhh", "stream tables");

      l2.hold_all = 1;
      l2.latency_min = 1;
      l2.latency_max = 1;
      for (int j = 0; j < 32; j++)
        stream.push_back(tlb.offer(vpn_of(8 * j + $urandom_range(7), 7, 9, $urandom_range(15)), s0, 4'(j)));
      filler_on = 1;
      fork
        filler();
      join_none
      lines = 0;
      cycles = 0;
      batch = 0;
      while (lines < 32) begin
        int start, count, first, last;
        start = walk_edge;
        while (l2.outstanding() < 8 && walk_edge - start < 400)
          @(posedge clk_walk);
        if (l2.outstanding() == 0) begin
          fail("fill stream: no reads to return");
          break;
        end
        first = walk_edge + 2;
        count = l2.script_all(batch >= 2, first);
        while (l2.script.size() > 0 || l2.beat_valid)
          @(posedge clk_walk);
        last = l2.end_edge[$];
        cycles += last - first + 1;
        lines += count;
        note($sformatf("fill stream batch %0d: %0d lines in %0d cycles (%s)", batch, count, last - first + 1,
                       batch >= 2 ? "interleaved" : "in order"));
        batch++;
      end
      l2.hold_all = 0;
      filler_on = 0;
      wait_quiet(10);
      fig_fill_cycles = real'(cycles) / real'(lines);

      // check the first lookup of every streamed request through its read
      checked = 0;
      foreach (stream[j]) begin
        int e0, index;
        if (!tlb.accept_edge.exists(stream[j]))
          continue;
        e0 = tlb.accept_edge[stream[j]];
        index = -1;
        foreach (l2.ar_line[i])
          if (l2.ar_edge[i] >= e0 && l2.ar_line[i][33:6] == s0) begin
            if (l2.ar_shown[i] >= e0 + 5 && l2.ar_shown[i] <= e0 + 6) begin
              index = i;
              break;
            end
          end
        if (index < 0 && outstanding_at(e0 + 5) <= 5)
          fail($sformatf("fill stream: request %0d taken at %0d has no read at E0+5 or E0+6 with IDs free", j, e0));
        if (index >= 0 || outstanding_at(e0 + 5) <= 5)
          checked++;
      end
      note($sformatf("fill stream: first lookup of %0d requests selected by E0+2", checked));
    end
    l2.latency_min = 4;
    l2.latency_max = 4;

    $display("FIGURE hit_latency_cycles %0d", fig_hit_latency);
    $display("FIGURE fill_wake_cycles %0d", fig_fill_wake);
    $display("FIGURE lookups_per_cycle %0.3f", fig_lookups);
    $display("FIGURE fill_cycles_per_line %0.3f", fig_fill_cycles);
    if (fig_hit_latency > 5 || fig_hit_latency < 0)
      fail($sformatf("hit_latency_cycles %0d", fig_hit_latency));
    if (fig_fill_wake > 1 || fig_fill_wake < 0)
      fail($sformatf("fill_wake_cycles %0d", fig_fill_wake));
    if (fig_lookups < 0.95)
      fail($sformatf("lookups_per_cycle %0.3f", fig_lookups));
    if (fig_fill_cycles > 2.0 || fig_fill_cycles < 0)
      fail($sformatf("fill_cycles_per_line %0.3f", fig_fill_cycles));
  endtask

  // ------------------------------------------------------------------
  // random tables

  bit [27:0] roots [4];
  bit [8:0]  index_choice [4][8];
  bit [35:0] recent_vpn [$];
  bit [27:0] recent_base [$];
  bit [27:0] table_pool [4][$];
  int        choices [4] = '{3, 6, 8, 512};
  int        reuse_percent = 40;

  function automatic bit [63:0] random_table(int level);
    bit [27:0] next;
    bit [4:0] bits;
    if (table_pool[level + 1].size() > 2 && $urandom_range(99) < 15)
      next = table_pool[level + 1][$urandom_range(table_pool[level + 1].size() - 1)];
    else begin
      next = new_page();
      table_pool[level + 1].push_back(next);
    end
    bits = ($urandom_range(99) < 25) ? 5'($urandom_range(31)) : 5'd0;
    return ptw_ref::table_descriptor(next, bits);
  endfunction

  function automatic bit [9:0] random_low();
    bit [9:0] low;
    low = 10'($urandom_range(1023));
    low[8] = 1'b1;
    return low;
  endfunction

  function automatic bit [63:0] random_block(int level);
    bit [63:0] d;
    d = ptw_ref::leaf_descriptor(level, 28'($urandom), random_low(), 3'($urandom_range(7)));
    if ($urandom_range(99) < 80)
      d[52] = 1'b0;
    d[58:55] = 4'($urandom_range(15));
    return d;
  endfunction

  function automatic bit [63:0] random_upper(int level);
    int r;
    r = $urandom_range(99);
    if (level == 0) begin
      if (r < 90) return random_table(0);
      if (r < 94) return 64'd0;
      if (r < 97) return random_block(1);
      return random_table(0) | (64'd1 << (40 + $urandom_range(7)));
    end
    if (r < 72) return random_table(level);
    if (r < 84) return random_block(level);
    if (r < 88) return 64'd0;
    if (r < 91) return random_block(level) & ~(64'd1 << 10);
    if (r < 94) return random_block(level) | (64'd1 << (40 + $urandom_range(7)));
    if (r < 97) return random_table(level) | (64'd1 << (40 + $urandom_range(7)));
    return random_block(level) & ~64'd2 & ~64'd1;
  endfunction

  // build a level 3 line of runs, broken runs, hints, loose pages and faults
  function automatic void make_line(bit [27:0] table_page, bit [5:0] line);
    bit [63:0] d [8];
    bit [27:0] first;
    bit [9:0] low;
    bit [2:0] high;
    int kind;
    kind = $urandom_range(99);
    first = {25'($urandom), 3'b000};
    low = random_low();
    high = {2'($urandom_range(3)), 1'b0};
    for (int i = 0; i < 8; i++)
      d[i] = ptw_ref::leaf_descriptor(3, first + 28'(i), low, high);
    if (kind >= 35 && kind < 55) begin
      for (int g = 0; g < 8; g += ($urandom_range(1) ? 4 : 2)) begin
        bit [27:0] group_first;
        group_first = {25'($urandom), 3'b000};
        for (int i = g; i < 8 && i < g + 4; i++)
          d[i] = ptw_ref::leaf_descriptor(3, group_first + 28'(i - g), low, high);
      end
    end else if (kind >= 55 && kind < 70) begin
      int victim;
      victim = $urandom_range(7);
      case ($urandom_range(6))
        0: d[victim][2 + $urandom_range(9)] ^= 1'b1;
        1: d[victim][39:12] += 28'd1;
        2: d[victim][52] = 1'b1;
        3: d[victim] = 64'd0;
        4: d[victim][48 + $urandom_range(3)] ^= 1'b1;
        5: d[victim][54:53] ^= 2'b01;
        default: d[victim][63:55] ^= 9'h1a5;
      endcase
    end else if (kind >= 70 && kind < 85) begin
      for (int i = 0; i < 8; i++)
        d[i] = ptw_ref::leaf_descriptor(3, 28'($urandom), random_low(), {2'($urandom_range(3)), 1'b0});
    end else if (kind >= 85) begin
      for (int i = 0; i < 8; i++)
        d[i][52] = 1'b1;
    end
    for (int i = 0; i < 8; i++) begin
      d[i][58:55] = 4'($urandom_range(15));
      if ($urandom_range(99) < 8)
        case ($urandom_range(3))
          0: d[i] = 64'd0;
          1: d[i][10] = 1'b0;
          2: d[i][1] = 1'b0;
          default: d[i][40 + $urandom_range(7)] = 1'b1;
        endcase
      ptw_ref::write_word(ptw_ref::entry_address(table_page, {line, 3'(i)}), d[i]);
    end
  endfunction

  function automatic void grow(bit [27:0] base, bit [35:0] vpn);
    bit [27:0] page;
    bit grew;
    page = base;
    grew = 0;
    for (int level = 0; level < 4; level++) begin
      bit [8:0] index;
      bit [39:0] address;
      bit [63:0] d;
      index = ptw_ref::level_index(vpn, level);
      address = ptw_ref::entry_address(page, index);
      if (!ptw_ref::has_word(address)) begin
        if (level == 3)
          make_line(page, index[8:3]);
        else
          ptw_ref::write_word(address, random_upper(level));
        grew = 1;
      end
      d = ptw_ref::read_word(address);
      if (level == 3 || ptw_ref::descriptor_fault(d, level) != 0 || !d[1])
        break;
      page = d[39:12];
    end
    if (grew)
      tlb.table_grew();
  endfunction

  function automatic void setup_universe(int l0, int l1, int l2_count);
    choices[0] = l0;
    choices[1] = l1;
    choices[2] = l2_count;
    for (int r = 0; r < 4; r++) begin
      roots[r] = new_page();
      for (int level = 0; level < 3; level++)
        for (int i = 0; i < 8; i++)
          index_choice[level][i] = 9'($urandom_range(511));
    end
  endfunction

  task automatic random_walk();
    bit [27:0] base;
    bit [35:0] vpn;
    if (recent_vpn.size() > 8 && $urandom_range(99) < reuse_percent) begin
      int pick;
      pick = $urandom_range(recent_vpn.size() - 1);
      vpn = recent_vpn[pick];
      base = recent_base[pick];
      if ($urandom_range(1))
        vpn[2:0] = 3'($urandom_range(7));
      else
        vpn[8:0] = 9'($urandom_range(511));
    end else begin
      base = roots[$urandom_range(3)];
      vpn = {index_choice[0][$urandom_range(choices[0] - 1)], index_choice[1][$urandom_range(choices[1] - 1)],
             index_choice[2][$urandom_range(choices[2] - 1)], 9'($urandom_range(511))};
    end
    grow(base, vpn);
    recent_vpn.push_back(vpn);
    recent_base.push_back(base);
    if (recent_vpn.size() > 48) begin
      void'(recent_vpn.pop_front());
      void'(recent_base.pop_front());
    end
    // one open walk per tag, so that every response names its walk
    while (tlb.free_tag() < 0)
      @(posedge clk_walk);
    void'(tlb.offer(vpn, base, 4'(tlb.free_tag())));
  endtask

  task automatic test_random();
    int walks, batch;
    if (seed == 1) begin
      setup_universe(3, 6, 8);
      walks = 1600;
      l2.latency_min = 1;
      l2.latency_max = 40;
      l2.arready_percent = 75;
      l2.gap_percent = 10;
      tlb.rsp_ready_percent = 70;
      tlb.offer_gap_percent = 30;
      reuse_percent = 40;
    end else begin
      setup_universe(2, 3, 4);
      walks = 1400;
      l2.latency_min = 10;
      l2.latency_max = 150;
      l2.arready_percent = 90;
      l2.gap_percent = 0;
      tlb.rsp_ready_percent = 95;
      tlb.offer_gap_percent = 5;
      reuse_percent = 60;
    end
    l2.order_mode = 2;
    l2.error_percent = 2;
    clear_counters();
    rebase();
    batch = 0;
    for (int i = 0; i < walks; i++) begin
      while (tlb.queue.size() > 8)
        @(posedge clk_walk);
      random_walk();

      // every 200 walks, check the counters and change the enables
      if (i % 200 == 199) begin
        bit [31:0] hits_before, hits_after, prefetches_before, prefetches_after;
        bit cache_on, prefetch_on;
        wait_quiet(8);
        check_counter_rules($sformatf("random after %0d walks", i + 1));
        batch++;
        cache_on = batch % 3 != 1;
        prefetch_on = batch % 4 != 2;
        reg_write(CTRL, ctrl_value(1, cache_on, prefetch_on, 4'(batch), 3'(batch)));
        reg_read(HITS, hits_before);
        reg_read(PREFETCHES, prefetches_before);
        note($sformatf("random: cache enable %0d, prefetch enable %0d", cache_on, prefetch_on));
        for (int j = 0; j < 40; j++) begin
          while (tlb.queue.size() > 8)
            @(posedge clk_walk);
          random_walk();
        end
        wait_quiet(8);
        reg_read(HITS, hits_after);
        reg_read(PREFETCHES, prefetches_after);
        if (!cache_on && hits_after != hits_before)
          fail($sformatf("random: %0d hits with the cache enable at 0", hits_after - hits_before));
        if (!prefetch_on && prefetches_after != prefetches_before)
          fail($sformatf("random: %0d prefetches with the prefetch enable at 0", prefetches_after - prefetches_before));
      end
    end
    wait_quiet(8);
    check_counter_rules("random at the end");
  endtask

  // ------------------------------------------------------------------
  // merged waits and response order

  task automatic test_merge();
    bit [27:0] root;
    bit [33:0] line;
    int serial [$];
    int from;
    root = new_page();
    reg_write(CTRL, ctrl_value(1, 1, 0));
    l2.latency_min = 30;
    l2.latency_max = 30;

    // two walks on one cold path
    note("merge: two cold walks on one path");
    for (int i = 0; i < 16; i++)
      map(root, vpn_of(3, 4, 5, 64 + i), 3, page_leaf(28'h0200000 + 28'(i)));
    from = l2.ar_line.size();
    serial.push_back(tlb.offer(vpn_of(3, 4, 5, 64), root, 4'h1));
    serial.push_back(tlb.offer(vpn_of(3, 4, 5, 65), root, 4'h2));
    wait_quiet(8);
    for (int level = 0; level < 4; level++)
      if (l2.reads_of(line_of(root, vpn_of(3, 4, 5, 64), level), from) != 1)
        fail($sformatf("merge: level %0d line read %0d times for two walks", level,
                       l2.reads_of(line_of(root, vpn_of(3, 4, 5, 64), level), from)));

    // ten walks on one cold last-level line
    note("merge: ten walks on one line");
    for (int i = 0; i < 8; i++)
      map(root, vpn_of(3, 4, 5, 128 + i), 3, page_leaf(28'h0300000 + 28'(i)));
    from = l2.ar_line.size();
    for (int i = 0; i < 10; i++)
      void'(tlb.offer(vpn_of(3, 4, 5, 128 + i % 8), root, 4'(i)));
    wait_quiet(8);
    if (l2.reads_of(line_of(root, vpn_of(3, 4, 5, 128), 3), from) != 1)
      fail("merge: a line waited on by ten walks was read more than once");

    // second walk reaching the line around its last beat
    note("merge: lookups around the last beat");
    for (int offset = -6; offset <= 7; offset++) begin
      bit [35:0] first_vpn, second_vpn;
      int s1, s2, t0;
      first_vpn = vpn_of(3, 4, 6, 8 * (offset + 8));
      second_vpn = vpn_of(3, 4, 6, 8 * (offset + 8) + 5);
      map(root, first_vpn, 3, page_leaf(28'h0400000 + 28'(16 * (offset + 8))));
      map(root, second_vpn, 3, page_leaf(28'h0400005 + 28'(16 * (offset + 8))));
      if (offset == -6)
        idle_walk(vpn_of(3, 4, 6, 200), root, 4'h0, "????", "path to the table");
      wait_quiet(6);
      line = line_of(root, first_vpn, 3);
      l2.hold[line] = 1;
      from = l2.ar_line.size();
      s1 = tlb.offer(first_vpn, root, 4'h1);
      while (l2.find_line(line) < 0)
        @(posedge clk_walk);
      t0 = walk_edge + 10;
      s2 = tlb.offer(second_vpn, root, 4'h2, t0);
      void'(l2.schedule_line(line, t0 + 13 + 2 + offset - 1));
      l2.hold.delete(line);
      wait_answer(s1);
      wait_answer(s2);
      l2.hold.delete(line);
      wait_quiet(6);
      if (l2.reads_of(line, from) != 1)
        fail($sformatf("merge: line read %0d times with the second lookup %0d edges from the last beat",
                       l2.reads_of(line, from), offset));
    end

    // the oldest finished walk is offered first
    note("merge: response order");
    map(root, vpn_of(3, 9, 0, 0), 1, ptw_ref::leaf_descriptor(1, 28'h0800000));
    idle_walk(vpn_of(3, 9, 1, 1), root, 4'h0, "?m", "level 1 block");
    idle_walk(vpn_of(3, 4, 5, 64), root, 4'h0, "hhhh", "cached page");
    begin
      int c, a, b, order [$];
      tlb.rsp_hold = 1;
      c = tlb.offer(vpn_of(3, 9, 2, 2), root, 4'h5);
      a = tlb.offer(vpn_of(3, 4, 5, 65), root, 4'h6);
      b = tlb.offer(vpn_of(3, 9, 3, 3), root, 4'h7);
      wait_cycles(60);
      tlb.rsp_hold = 0;
      wait_answer(b);
      order = tlb.answer_order[$-2:$];
      if (order[0] != c || order[1] != a || order[2] != b)
        fail($sformatf("merge: responses in order %0d %0d %0d, expected %0d %0d %0d (oldest first)", order[0],
                       order[1], order[2], c, a, b));
    end

    // same tag on several walks
    note("merge: one tag on four walks");
    for (int i = 0; i < 4; i++)
      void'(tlb.offer(vpn_of(3, 4, 5, 66 + i), root, 4'hc));
    wait_quiet(8);

    // equal tags behind an older miss, and one line at two levels
    tag_order(root);
    tag_slots(root);
    self_map();

    // random merges on a small table set
    note("merge: random walks on few lines");
    l2.latency_min = 5;
    l2.latency_max = 60;
    l2.order_mode = 2;
    tlb.rsp_ready_percent = 80;
    for (int i = 0; i < 300; i++) begin
      bit [35:0] vpn;
      vpn = vpn_of(3, 10 + $urandom_range(1), $urandom_range(3), $urandom_range(63));
      grow(root, vpn);
      while (tlb.queue.size() > 4 || tlb.free_tag() < 0)
        @(posedge clk_walk);
      void'(tlb.offer(vpn, root, 4'(tlb.free_tag())));
    end
    wait_quiet(8);
    tlb.rsp_ready_percent = 100;
    check_counter_rules("merge");
    if (counter[MERGED] == 0)
      fail("merge: MERGED never counted");
  endtask

  // wait until a request is taken, then a number of cycles more
  task automatic wait_taken(int serial, int cycles, string what);
    int start;
    start = walk_edge;
    while (!tlb.accept_edge.exists(serial) && walk_edge - start < 400)
      @(posedge clk_walk);
    if (!tlb.accept_edge.exists(serial))
      fail($sformatf("%s: request %0d not taken", what, serial));
    wait_cycles(cycles);
  endtask

  // Walks of one tag respond in the order of acceptance. Older walks miss on held lines
  // while younger walks hit, and a walk of another tag must pass them all.
  task automatic tag_order(bit [27:0] root);
    bit [33:0] line_a, line_b;
    int older, younger, a, b, c, d;
    for (int i = 0; i < 64; i++)
      map(root, vpn_of(3, 14, 0, i), 3, page_leaf(28'h0880000 + 28'(i)));
    idle_walk(vpn_of(3, 14, 0, 0), root, 4'h0, "????", "path of the tag cases");

    // same tag, the younger hit waits
    note("merge: younger hit behind an older miss of its tag");
    line_a = line_of(root, vpn_of(3, 14, 0, 16), 3);
    l2.hold[line_a] = 1;
    older = tlb.offer(vpn_of(3, 14, 0, 16), root, 4'h6);
    wait_read_of(line_a, "tag order");
    younger = tlb.offer(vpn_of(3, 14, 0, 1), root, 4'h6);
    wait_taken(younger, 60, "tag order");
    if (tlb.done(younger))
      fail($sformatf("merge: hit of tag 6 answered %0d edges after it was taken, while the older walk of tag 6 waits on the L2",
                     tlb.answer_edge[younger] - tlb.accept_edge[younger]));
    l2.hold.delete(line_a);
    wait_answer(older);
    wait_answer(younger);
    if (tlb.done(older) && tlb.done(younger)) begin
      if (tlb.shown_edge[younger] < tlb.answer_edge[older])
        fail($sformatf("merge: younger walk of tag 6 offered at %0d, before the older one responded at %0d",
                       tlb.shown_edge[younger], tlb.answer_edge[older]));
      note($sformatf("merge: younger hit of tag 6 offered %0d edges after the older walk responded",
                     tlb.shown_edge[younger] - tlb.answer_edge[older]));
    end

    // other tag, the younger hit passes
    note("merge: younger hit of another tag beside an older miss");
    line_b = line_of(root, vpn_of(3, 14, 0, 24), 3);
    l2.hold[line_b] = 1;
    older = tlb.offer(vpn_of(3, 14, 0, 24), root, 4'h6);
    wait_read_of(line_b, "tag order");
    younger = tlb.offer(vpn_of(3, 14, 0, 2), root, 4'h7);
    wait_taken(younger, 60, "tag order");
    if (!tlb.done(younger))
      fail("merge: hit of tag 7 held while an older walk of tag 6 waits on the L2");
    else
      note($sformatf("merge: hit of tag 7 offered at E0+%0d beside the held walk of tag 6",
                     tlb.shown_edge[younger] - tlb.accept_edge[younger]));
    if (tlb.done(older))
      fail("merge: walk of tag 6 answered while its line is held");
    l2.hold.delete(line_b);
    wait_answer(older);

    // a chain of tag 8 with tag 9 beside it, the middle walk finishing first
    note("merge: three walks of one tag finishing out of order");
    line_a = line_of(root, vpn_of(3, 14, 0, 32), 3);
    line_b = line_of(root, vpn_of(3, 14, 0, 40), 3);
    l2.hold[line_a] = 1;
    l2.hold[line_b] = 1;
    a = tlb.offer(vpn_of(3, 14, 0, 32), root, 4'h8);
    wait_read_of(line_a, "tag chain");
    b = tlb.offer(vpn_of(3, 14, 0, 41), root, 4'h8);
    wait_read_of(line_b, "tag chain");
    c = tlb.offer(vpn_of(3, 14, 0, 3), root, 4'h8);
    d = tlb.offer(vpn_of(3, 14, 0, 4), root, 4'h9);
    wait_taken(d, 60, "tag chain");
    if (!tlb.done(d))
      fail("merge: hit of tag 9 held behind walks of tag 8");
    if (tlb.done(c))
      fail("merge: hit of tag 8 answered while two older walks of tag 8 wait on the L2");
    l2.hold.delete(line_b);
    wait_cycles(60);
    if (l2.end_edge_of(line_b, tlb.accept_edge[b]) < 0)
      fail("merge: the second line of the chain did not return");
    if (tlb.done(b) || tlb.done(c))
      fail("merge: a finished walk of tag 8 answered before the oldest walk of tag 8");
    l2.hold.delete(line_a);
    wait_answer(a);
    wait_answer(b);
    wait_answer(c);
    if (tlb.done(a) && tlb.done(b) && tlb.done(c) &&
        !(tlb.answer_edge[a] < tlb.answer_edge[b] && tlb.answer_edge[b] < tlb.answer_edge[c]))
      fail($sformatf("merge: tag 8 answered at edges %0d %0d %0d for walks taken in that order", tlb.answer_edge[a],
                     tlb.answer_edge[b], tlb.answer_edge[c]));
    wait_quiet(8);
  endtask

  // wait until every listed walk has answered, or the limit
  task automatic wait_all(int serials [$], int limit);
    int start;
    start = walk_edge;
    while (walk_edge - start < limit) begin
      bit open;
      open = 0;
      foreach (serials[i])
        if (!tlb.done(serials[i]))
          open = 1;
      if (!open)
        break;
      @(posedge clk_walk);
    end
  endtask

  // Older slots of a round: every other slot along each cycle of slot + offset (mod 16),
  // so that the slots at the offset from them are exactly the others.
  function automatic bit [15:0] older_slots(int offset, bit other);
    bit [15:0] mask, seen;
    mask = '0;
    seen = '0;
    for (int first = 0; first < 16; first++)
      if (!seen[first]) begin
        int s;
        bit take;
        s = first;
        take = !other;
        do begin
          seen[s] = 1;
          mask[s] = take;
          take = !take;
          s = (s + offset) % 16;
        end while (s != first);
      end
    return mask;
  endfunction

  // Walks of one tag in every pair of slots. Slots are taken lowest free first, so on an
  // empty walker the n-th walk taken lands in slot n. Each round parks older walks and
  // placeholders of spare tags in all 16 slots, answers the placeholders, and sends a
  // younger hit of each older tag into the freed slot at the round's offset (mod 16)
  // from its older walk. The 60 rounds give every ordered pair of slots a tag and its
  // complement, so each tag bit is seen set and clear in both slots of every pair.
  task automatic tag_slots(bit [27:0] root);
    int        slot_count [16];
    int        tag_count [16];
    int        pairs, round;
    bit [31:0] status;

    // the rounds fill exactly 16 slots
    reg_read(STATUS, status);
    if (status[12:8] != 5'd16) begin
      fail($sformatf("merge: slot rounds need 16 walk slots, STATUS reports %0d", status[12:8]));
      return;
    end

    // four level 3 tables, hits on line 0 of the first, three cold lines a round from line 8
    for (int table_index = 0; table_index < 4; table_index++)
      for (int i = 0; i < 512; i++)
        map(root, vpn_of(3, 15, table_index, i), 3, page_leaf(28'h0900000 + 28'(512 * table_index + i)));
    idle_walk(vpn_of(3, 15, 0, 0), root, 4'h0, "????", "path of the slot rounds");
    slot_count = '{default: 0};
    tag_count = '{default: 0};
    pairs = 0;
    round = 0;

    for (int offset = 1; offset < 16; offset++)
      for (int variant = 0; variant < 4; variant++) begin
        bit [15:0] older_mask;
        bit [35:0] held_vpn [3];
        bit [33:0] held [3];
        bit [3:0]  tag_of [16];
        bit        used [16];
        int        older [16];
        int        younger [16];
        int        older_slot [16];
        int        younger_slot [16];
        bit        first_line [16];
        int        spare [$];
        int        placeholders [$];
        int        free_slots [$];
        int        round_tags [$];
        int        early [$];
        int        everyone [$];
        int        passing [$];
        int        count, last, passer;
        bit        ready_seen;

        wait_quiet(8);
        older_mask = older_slots(offset, variant[0]);
        note($sformatf("merge: slot round %0d, older walks in slots %h, younger walks at offset %0d", round,
                       older_mask, offset));
        for (int k = 0; k < 3; k++) begin
          int n;
          n = 3 * round + k;
          held_vpn[k] = vpn_of(3, 15, n / 56, 8 * (8 + n % 56));
          held[k] = line_of(root, held_vpn[k], 3);
          l2.hold[held[k]] = 1;
        end

        // older tags, complemented in half the rounds, and the spare tags
        used = '{default: 0};
        for (int s = 0; s < 16; s++)
          if (older_mask[s]) begin
            tag_of[s] = 4'(s ^ offset) ^ {4{variant[1]}};
            used[tag_of[s]] = 1;
          end
        for (int t = 15; t >= 0; t--)
          if (!used[t])
            spare.push_back(t);

        // fill every slot in slot order
        count = 0;
        for (int s = 0; s < 16; s++) begin
          if (older_mask[s]) begin
            bit [3:0] t;
            t = tag_of[s];
            older[t] = tlb.offer(held_vpn[count % 2] + 36'(count / 2), root, t);
            older_slot[t] = s;
            first_line[t] = count % 2 == 0;
            round_tags.push_back(t);
            count++;
            last = older[t];
          end else begin
            last = tlb.offer(held_vpn[2] + 36'(placeholders.size()), root, 4'(spare[placeholders.size()]));
            placeholders.push_back(last);
            free_slots.push_back(s);
          end
        end
        wait_taken(last, 40, "slot round");
        for (int k = 0; k < 3; k++)
          if (l2.find_line(held[k]) < 0)
            fail($sformatf("merge: slot round %0d: held line %h was not read", round, {held[k], 6'd0}));

        // every slot busy, so no request can be taken
        ready_seen = 0;
        repeat (8) begin
          @(posedge clk_walk);
          if (req_ready !== 1'b0)
            ready_seen = 1;
        end
        if (ready_seen)
          fail($sformatf("merge: slot round %0d: req_ready high with 16 walks parked on held lines", round));

        // release the placeholders, which pass the older walks of other tags
        l2.hold.delete(held[2]);
        wait_all(placeholders, 100);
        foreach (placeholders[i])
          if (!tlb.done(placeholders[i]))
            fail($sformatf("merge: slot round %0d: walk of tag %0d in slot %0d held while only older walks of other tags wait",
                           round, spare[i], free_slots[i]));
        foreach (round_tags[i])
          if (tlb.done(older[round_tags[i]]))
            fail($sformatf("merge: slot round %0d: walk of tag %0d answered while its line is held", round,
                           round_tags[i]));
        wait_cycles(4);

        // younger hits into the freed slots, and a hit of a spare tag before the last one
        foreach (free_slots[j]) begin
          int q;
          bit [3:0] t;
          q = (free_slots[j] - offset + 16) % 16;
          t = tag_of[q];
          if (!older_mask[q])
            fail($sformatf("merge: slot round %0d: slot %0d has no older walk", round, q));
          if (j == 7) begin
            passer = tlb.offer(vpn_of(3, 15, 0, 7), root, 4'(spare[0]));
            passing.push_back(passer);
            wait_taken(passer, 0, "slot round");
            wait_all(passing, 60);
            if (!tlb.done(passer))
              fail($sformatf("merge: slot round %0d: hit of tag %0d held behind walks of other tags", round, spare[0]));
            wait_cycles(4);
          end
          younger[t] = tlb.offer(vpn_of(3, 15, 0, j), root, t);
          younger_slot[t] = free_slots[j];
          last = younger[t];
        end
        wait_taken(last, 40, "slot round");
        foreach (round_tags[i]) begin
          bit [3:0] t;
          t = round_tags[i];
          if (tlb.done(younger[t]))
            fail($sformatf("merge: slot round %0d: hit of tag %0d in slot %0d answered while the older walk of tag %0d in slot %0d waits on the L2",
                           round, t, younger_slot[t], t, older_slot[t]));
        end

        // first held line, whose tags answer while the others wait
        foreach (round_tags[i])
          if (first_line[round_tags[i]]) begin
            early.push_back(older[round_tags[i]]);
            early.push_back(younger[round_tags[i]]);
          end
        l2.hold.delete(held[0]);
        wait_all(early, 150);
        foreach (round_tags[i]) begin
          bit [3:0] t;
          t = round_tags[i];
          if (first_line[t] && !(tlb.done(older[t]) && tlb.done(younger[t])))
            fail($sformatf("merge: slot round %0d: tag %0d (slots %0d and %0d) not answered while only walks of other tags wait",
                           round, t, older_slot[t], younger_slot[t]));
          if (!first_line[t] && (tlb.done(older[t]) || tlb.done(younger[t])))
            fail($sformatf("merge: slot round %0d: tag %0d answered while the older walk's line is held", round, t));
        end

        // second held line, then the order of each pair
        l2.hold.delete(held[1]);
        foreach (round_tags[i]) begin
          everyone.push_back(older[round_tags[i]]);
          everyone.push_back(younger[round_tags[i]]);
        end
        wait_all(everyone, 150);
        foreach (round_tags[i]) begin
          bit [3:0] t;
          t = round_tags[i];
          if (!tlb.done(older[t]) || !tlb.done(younger[t]))
            fail($sformatf("merge: slot round %0d: tag %0d not answered after both lines returned", round, t));
          else if (tlb.shown_edge[younger[t]] < tlb.answer_edge[older[t]])
            fail($sformatf("merge: slot round %0d: younger walk of tag %0d (slot %0d) offered at %0d, before the older one (slot %0d) responded at %0d",
                           round, t, younger_slot[t], tlb.shown_edge[younger[t]], older_slot[t],
                           tlb.answer_edge[older[t]]));
          else
            pairs++;
          slot_count[older_slot[t]]++;
          tag_count[t]++;
        end
        round++;
      end

    // report what the rounds covered
    begin
      int slot_min, tag_min;
      slot_min = 1 << 30;
      tag_min = 1 << 30;
      foreach (slot_count[s])
        if (slot_count[s] < slot_min)
          slot_min = slot_count[s];
      foreach (tag_count[t])
        if (tag_count[t] < tag_min)
          tag_min = tag_count[t];
      note($sformatf("merge: %0d slot rounds answered %0d tag pairs in order, older walk in each slot at least %0d times, each tag at least %0d times",
                     round, pairs, slot_min, tag_min));
    end
    wait_quiet(8);
  endtask

  // Level 0 table P maps itself at index 501 (a self-mapping entry), so a walk (501, 501, 501, j)
  // reads line j / 8 of P at level 3, which a walk (j, ...) reads at level 0. The entries
  // of P are table descriptors with the access flag set, which level 3 takes as pages.
  // Index 501 keeps the self-mapping line out of the low sets that every other table here uses.
  task automatic self_map();
    bit [27:0] table_page, first_table;
    bit [33:0] self_line, line_up, line_down;
    bit [31:0] merged_then;
    int from, low, high;
    table_page = new_page();
    ptw_ref::write_word(ptw_ref::entry_address(table_page, 9'd501),
                        ptw_ref::table_descriptor(table_page) | (64'd1 << 10));
    self_line = ptw_ref::line_of(ptw_ref::entry_address(table_page, 9'd501));

    // Lines 2 and 3 of P point at eight aligned tables each. Line 2 counts up, so the
    // level 3 view of it is a run of eight pages, and line 3 counts down.
    do
      first_table = new_page();
    while (first_table[2:0] != 3'd0);
    next_page = first_table + 28'd16;
    for (int i = 0; i < 8; i++) begin
      ptw_ref::write_word(ptw_ref::entry_address(table_page, 9'(16 + i)),
                          ptw_ref::table_descriptor(first_table + 28'(i)) | (64'd1 << 10));
      ptw_ref::write_word(ptw_ref::entry_address(table_page, 9'(24 + i)),
                          ptw_ref::table_descriptor(first_table + 28'(15 - i)) | (64'd1 << 10));
    end
    for (int i = 16; i < 32; i++)
      map(table_page, vpn_of(i, 1, 2, 3), 3, page_leaf(28'h0890000 + 28'(i)));
    line_up = ptw_ref::line_of(ptw_ref::entry_address(table_page, 9'd16));
    line_down = ptw_ref::line_of(ptw_ref::entry_address(table_page, 9'd24));

    // check that the tables give the intended lines and pages
    begin
      ptw_ref::walk_t up, down;
      up = ptw_ref::walk(vpn_of(501, 501, 501, 17), table_page, 4'h0);
      down = ptw_ref::walk(vpn_of(501, 501, 501, 26), table_page, 4'h0);
      if (up.levels != 4 || up.line[2] != self_line || up.line[3] != line_up || up.rsp[8:6] != 3'd0 ||
          up.rsp[36:9] != first_table + 28'd1 || up.rsp[53:49] != 5'd3)
        fail($sformatf("self map: reference gives %s for the level 3 view of line 2", decode(up.rsp)));
      if (down.levels != 4 || down.line[3] != line_down || down.rsp[36:9] != first_table + 28'd13 ||
          down.rsp[53:49] != 5'd0)
        fail($sformatf("self map: reference gives %s for the level 3 view of line 3", decode(down.rsp)));
      if (ptw_ref::walk(vpn_of(17, 1, 2, 3), table_page, 4'h0).line[0] != line_up ||
          ptw_ref::walk(vpn_of(25, 1, 2, 3), table_page, 4'h0).line[0] != line_down)
        fail("self map: reference walks do not start on lines 2 and 3");
    end

    // cache the self-mapping line
    note("merge: self-mapping entry");
    low = tlb.offer(vpn_of(501, 501, 501, 501), table_page, 4'h0);
    wait_answer(low);

    // level 0 read in flight, a level 3 lookup joins it
    note("merge: line at level 0 and level 3 at once, level 0 first");
    from = l2.ar_line.size();
    reg_read(MERGED, merged_then);
    l2.hold[line_up] = 1;
    low = tlb.offer(vpn_of(17, 1, 2, 3), table_page, 4'h1);
    wait_read_of(line_up, "self map");
    high = tlb.offer(vpn_of(501, 501, 501, 17), table_page, 4'h2);
    self_map_parked(low, high, line_up, from, merged_then);

    // level 3 read in flight, a level 0 lookup joins it
    note("merge: line at level 0 and level 3 at once, level 3 first");
    from = l2.ar_line.size();
    reg_read(MERGED, merged_then);
    l2.hold[line_down] = 1;
    high = tlb.offer(vpn_of(501, 501, 501, 26), table_page, 4'h3);
    wait_read_of(line_down, "self map");
    low = tlb.offer(vpn_of(25, 1, 2, 3), table_page, 4'h4);
    self_map_parked(high, low, line_down, from, merged_then);

    // both lines cached, looked up at the other level
    note("merge: line at level 0 and level 3, cached");
    from = l2.ar_line.size();
    idle_walk(vpn_of(501, 501, 501, 20), table_page, 4'h5, "hhhh", "level 3 on a line read at level 0");
    idle_walk(vpn_of(25, 1, 2, 3), table_page, 4'h6, "hhhh", "level 0 on a line read at level 3");
    idle_walk(vpn_of(501, 501, 501, 31), table_page, 4'h7, "hhhh", "level 3 on a line read at level 3");
    idle_walk(vpn_of(19, 1, 2, 3), table_page, 4'h8, "hmmm", "level 0 on a line read at level 0");

    // both levels of one line in the select close together
    for (int offset = 10; offset <= 14; offset++) begin
      high = tlb.offer(vpn_of(501, 501, 501, 16 + offset % 8), table_page, 4'h9);
      wait_taken(high, 0, "self map");
      low = tlb.offer(vpn_of(17, 1, 2, 3), table_page, 4'ha, walk_edge + offset - 1);
      wait_answer(high);
      wait_answer(low);
      wait_quiet(6);
    end
    note("self map: level 0 and level 3 lookups of line 2 within a few edges of each other");
    if (l2.reads_of(line_up, from) != 0 || l2.reads_of(line_down, from) != 0 || l2.reads_of(self_line, from) != 0)
      fail($sformatf("self map: cached lines read again (%0d, %0d, %0d times)", l2.reads_of(line_up, from),
                     l2.reads_of(line_down, from), l2.reads_of(self_line, from)));
  endtask

  // two walks parked on one read at two levels, then released
  task automatic self_map_parked(int first, int second, bit [33:0] line, int from, bit [31:0] merged_then);
    bit [31:0] merged_now;
    wait_taken(second, 40, "self map");
    reg_read(MERGED, merged_now);
    if (tlb.done(first) || tlb.done(second))
      fail("self map: a walk answered while the shared line is held");
    if (l2.reads_of(line, from) != 1)
      fail($sformatf("self map: line %h read %0d times for two walks", {line, 6'd0}, l2.reads_of(line, from)));
    if (merged_now - merged_then != 1)
      fail($sformatf("self map: MERGED rose by %0d, expected 1", merged_now - merged_then));
    l2.hold.delete(line);
    wait_answer(first);
    wait_answer(second);
    wait_quiet(8);
    if (l2.reads_of(line, from) != 1)
      fail($sformatf("self map: line %h read %0d times in all", {line, 6'd0}, l2.reads_of(line, from)));
    note($sformatf("self map: walks %0d and %0d answered from one read of line %h", first, second, {line, 6'd0}));
  endtask

  // ------------------------------------------------------------------
  // prefetch

  task automatic test_prefetch();
    bit [27:0] root, l3;
    bit [31:0] count_then, count_now;
    root = new_page();
    reg_write(CTRL, ctrl_value(1, 1, 0));
    for (int i = 0; i < 32; i++)
      for (int j = 0; j < 8; j++)
        map(root, vpn_of(2, 3, 4, 8 * i + j), 3, page_leaf(28'h0500000 + 28'(8 * i + j)));
    l3 = table_at(root, vpn_of(2, 3, 4, 0), 3);

    // cached set for the saturating walks
    for (int i = 0; i < 4; i++)
      idle_walk(vpn_of(2, 3, 4, 8 * i), root, 4'h0, "????", "preload");
    idle_walk(vpn_of(2, 3, 4, 8 * 19), root, 4'h0, "???m", "preload");
    filler_vpn.delete();
    for (int i = 0; i < 32; i++)
      filler_vpn.push_back(vpn_of(2, 3, 4, i));
    filler_base = root;
    reg_write(CTRL, ctrl_value(1, 1, 1));

    // one last-level miss among saturating hits
    for (int round = 0; round < 4; round++) begin
      bit [33:0] demand, adjacent;
      int serial, d, p;
      demand = {l3, 6'(8 + 2 * round)};
      adjacent = demand ^ 34'd1;
      reg_read(PREFETCHES, count_then);
      filler_on = 1;
      fork
        filler();
      join_none
      wait_cycles(100);
      serial = tlb.offer(vpn_of(2, 3, 4, 8 * (8 + 2 * round) + round), root, 4'h9);
      wait_answer(serial);
      wait_cycles(60);
      filler_on = 0;
      wait_quiet(8);
      d = ar_index(demand, tlb.accept_edge[serial]);
      p = ar_index(adjacent, tlb.accept_edge[serial]);
      if (d < 0 || p < 0)
        fail($sformatf("prefetch: demand read %0d, prefetch read %0d under saturating hits", d, p));
      else if (l2.ar_shown[p] - l2.ar_shown[d] > 12)
        fail($sformatf("prefetch: read of the adjacent line %0d cycles after the demand read", l2.ar_shown[p] - l2.ar_shown[d]));
      else
        note($sformatf("prefetch: adjacent line read %0d cycles after the demand read", l2.ar_shown[p] - l2.ar_shown[d]));
      reg_read(PREFETCHES, count_now);
      if (count_now != count_then + 1)
        fail($sformatf("prefetch: PREFETCHES went from %0d to %0d", count_then, count_now));
    end

    // walk hits on a prefetched line
    reg_read(PREFETCH_HITS, count_then);
    idle_walk(vpn_of(2, 3, 4, 8 * 9 + 3), root, 4'h0, "hhhh", "prefetched line");
    reg_read(PREFETCH_HITS, count_now);
    if (count_now != count_then + 1)
      fail($sformatf("prefetch: PREFETCH_HITS went from %0d to %0d", count_then, count_now));

    // no probe with the prefetch enable at 0
    reg_write(CTRL, ctrl_value(1, 1, 0));
    idle_walk(vpn_of(2, 3, 4, 8 * 16), root, 4'h0, "hhhm", "prefetch off");
    wait_cycles(40);
    if (l2.reads_of({l3, 6'd17}) != 0)
      fail("prefetch: adjacent line read with the prefetch enable at 0");
    reg_write(CTRL, ctrl_value(1, 1, 1));

    // no read of a cached adjacent line
    idle_walk(vpn_of(2, 3, 4, 8 * 18), root, 4'h0, "hhhm", "adjacent line cached");
    wait_cycles(40);
    if (l2.reads_of({l3, 6'd19}) != 1)
      fail("prefetch: a cached adjacent line was read again");

    // a walk parks on a prefetch read
    begin
      int s1, s2, from;
      from = l2.ar_line.size();
      l2.hold[{l3, 6'd21}] = 1;
      s1 = tlb.offer(vpn_of(2, 3, 4, 8 * 20), root, 4'h1);
      wait_answer(s1);
      wait_cycles(10);
      s2 = tlb.offer(vpn_of(2, 3, 4, 8 * 21 + 6), root, 4'h2);
      wait_cycles(60);
      l2.hold.delete({l3, 6'd21});
      wait_answer(s2);
      wait_quiet(8);
      if (l2.reads_of({l3, 6'd21}, from) != 1)
        fail("prefetch: a walk that found its line in flight read it again");
    end

    // a probe for a line already in flight
    begin
      int s1, s2, from;
      from = l2.ar_line.size();
      l2.hold[{l3, 6'd22}] = 1;
      s1 = tlb.offer(vpn_of(2, 3, 4, 8 * 22), root, 4'h3);
      wait_cycles(40);
      s2 = tlb.offer(vpn_of(2, 3, 4, 8 * 23 + 1), root, 4'h4);
      wait_answer(s2);
      wait_cycles(20);
      l2.hold.delete({l3, 6'd22});
      wait_answer(s1);
      wait_quiet(8);
      if (l2.reads_of({l3, 6'd22}, from) != 1)
        fail("prefetch: a line in flight was read again by a probe");
    end
    check_counter_rules("prefetch");
  endtask

  // ------------------------------------------------------------------
  // invalidate-all

  int req_ready_rise = 0;
  bit req_ready_last = 0;
  always @(posedge clk_walk) begin
    if (req_ready === 1'b1 && !req_ready_last)
      req_ready_rise = walk_edge - 1;
    req_ready_last = req_ready === 1'b1;
  end

  task automatic test_invalidate();
    bit [27:0] root;
    bit [35:0] page_vpn;
    bit [33:0] line;
    bit [31:0] status;
    int w1, w2, w3, from;
    root = new_page();
    reg_write(CTRL, ctrl_value(1, 1, 0));
    l2.latency_min = 6;
    l2.latency_max = 6;

    // old line returns long after the descriptor changed
    note("invalidate: line read before the command");
    for (int i = 0; i < 16; i++)
      map(root, vpn_of(6, 7, 8, i), 3, page_leaf(28'h0600000 + 28'(i)));
    idle_walk(vpn_of(6, 7, 8, 0), root, 4'h0, "mmmm", "path");
    page_vpn = vpn_of(6, 7, 8, 9);
    line = line_of(root, page_vpn, 3);
    l2.hold[line] = 1;
    from = l2.ar_line.size();
    w1 = tlb.offer(page_vpn, root, 4'h1);
    while (l2.find_line(line) < 0)
      @(posedge clk_walk);
    map(root, page_vpn, 3, page_leaf(28'h0700009, 10'b01_0011_0000));
    fork
      begin
        wait_cycles(600);
        l2.hold.delete(line);
      end
    join_none
    reg_write(CMD, 32'h1);
    reg_read(STATUS, status);
    if (status[1:0] != 2'b01)
      fail($sformatf("invalidate: STATUS %h while draining, expected [0]=1 [1]=0", status));
    w2 = tlb.offer(page_vpn, root, 4'h2);
    wait_answer(w2, 4000);
    if (tlb.done(w1) && tlb.done(w2)) begin
      int first_end, second;
      if (tlb.accept_edge[w2] < tlb.answer_edge[w1] + SWEEP)
        fail($sformatf("invalidate: request taken %0d edges after the drained walk answered", tlb.accept_edge[w2] - tlb.answer_edge[w1]));
      first_end = l2.end_edge_of(line, 0);
      second = ar_index(line, first_end);
      if (l2.reads_of(line, from) != 2 || second < 0)
        fail("invalidate: the new walk did not read the line again after the old read ended");
    end
    reg_read(STATUS, status);
    if (status[1:0] != 2'b10)
      fail($sformatf("invalidate: STATUS %h when done, expected [0]=0 [1]=1", status));

    // a walk taken before the command misses while it drains
    note("invalidate: fill installed while draining");
    begin
      bit [35:0] p_vpn, q_vpn;
      bit [33:0] l2_line, p_line;
      bit [27:0] p_table;
      int last_event;
      p_vpn = vpn_of(6, 7, 40, 3);
      q_vpn = vpn_of(6, 7, 8, 2);
      map(root, p_vpn, 3, page_leaf(28'h0610003));
      for (int i = 0; i < 8; i++)
        map(root, {p_vpn[35:3], 3'(i)}, 3, page_leaf(28'h0610000 + 28'(i)));
      p_table = table_at(root, p_vpn, 3);
      l2_line = line_of(root, p_vpn, 2);
      p_line = line_of(root, p_vpn, 3);
      l2.hold[l2_line] = 1;
      w1 = tlb.offer(p_vpn, root, 4'h3);
      while (l2.find_line(l2_line) < 0)
        @(posedge clk_walk);
      fork
        begin
          wait_cycles(200);
          l2.hold.delete(l2_line);
        end
      join_none
      reg_write(CMD, 32'h1);
      w2 = tlb.offer(q_vpn, root, 4'h4);
      wait_answer(w1, 4000);
      wait_answer(w2, 4000);
      if (ar_index(p_line, tlb.accept_edge[w1]) < 0)
        fail("invalidate: the drained walk did not read its last-level line");
      last_event = tlb.answer_edge[w1];
      if (l2.end_edge_of(p_line, tlb.accept_edge[w1]) > last_event)
        last_event = l2.end_edge_of(p_line, tlb.accept_edge[w1]);
      if (tlb.accept_edge[w2] < last_event + SWEEP)
        fail($sformatf("invalidate: request taken %0d edges after the drain ended", tlb.accept_edge[w2] - last_event));
      reg_read(STATUS, status);
      if (status[0])
        fail("invalidate: STATUS[0] still 1");

      // clear the page table after the command is done
      for (int i = 0; i < 8; i++)
        ptw_ref::write_word(ptw_ref::entry_address(p_table, {p_vpn[8:3], 3'(i)}), 64'd0);
      from = l2.ar_line.size();
      w3 = tlb.offer(p_vpn, root, 4'h5);
      wait_answer(w3);
      if (l2.reads_of(p_line, from) != 1)
        fail("invalidate: the walk after the command did not read the cleared line");
    end

    // every level misses after an invalidate-all
    note("invalidate: walks miss after the sweep");
    idle_walk(vpn_of(6, 7, 8, 2), root, 4'h6, "hhhh", "cached before");
    invalidate_all();
    idle_walk(vpn_of(6, 7, 8, 2), root, 4'h7, "mmmm", "after invalidate");

    // a second command while one runs is merged
    note("invalidate: two commands");
    begin
      int start;
      wait_quiet(8);
      start = walk_edge;
      reg_write(CMD, 32'h1);
      reg_write(CMD, 32'h1);
      do
        reg_read(STATUS, status);
      while (status[0] && walk_edge - start < 3000);
      wait_cycles(4);
      if (req_ready_rise - start > 2 * SWEEP + 100 || req_ready_rise - start < SWEEP)
        fail($sformatf("invalidate: req_ready back %0d cycles after two commands", req_ready_rise - start));
      else
        note($sformatf("invalidate: req_ready back %0d cycles after two commands", req_ready_rise - start));
    end

    // a request offered during the sweep is taken only after it
    note("invalidate: request offered during the sweep");
    begin
      int serial;
      wait_quiet(8);
      reg_write(CMD, 32'h1);
      serial = tlb.offer(vpn_of(6, 7, 8, 4), root, 4'h8);
      wait_answer(serial, 3000);
      if (tlb.done(serial) && tlb.accept_edge[serial] < cfg.last_req_walk_edge + SWEEP)
        fail($sformatf("invalidate: request taken %0d cycles after the command was raised",
                       tlb.accept_edge[serial] - cfg.last_req_walk_edge));
      wait_quiet(8);
      idle_walk(vpn_of(6, 7, 8, 5), root, 4'h9, "hhhh", "after the sweep");
    end
    check_counter_rules("invalidate");

    // reads that outlive a walk reset
    note("invalidate: read left by a walk reset");
    leftover_read(root);
    note("invalidate: read held on AR across a walk reset");
    for (int i = 0; i < 8; i++)
      ar_across_reset(i);
  endtask

  // A read left outstanding by a walk reset alone keeps STATUS[1] at 0, and an
  // invalidate-all waits for its last beat before the sweep.
  task automatic leftover_read(bit [27:0] root);
    bit [35:0] vpn;
    bit [33:0] line;
    bit [31:0] status;
    int serial, start, release_edge, last_beat;
    vpn = vpn_of(6, 9, 1, 0);
    map(root, vpn, 3, page_leaf(28'h0620000));
    line = line_of(root, vpn, 1);
    l2.hold[line] = 1;
    serial = tlb.offer(vpn, root, 4'h1);
    wait_read_of(line, "leftover read");
    walk_reset(4);
    wait_walk_ready();
    reg_read(STATUS, status);
    if (status[1] != 1'b0)
      fail("invalidate: STATUS[1] is 1 with a read left by a walk reset outstanding");

    // hold the old read well past one sweep
    reg_write(CMD, 32'h1);
    start = walk_edge;
    while (walk_edge - start < 3 * SWEEP) begin
      reg_read(STATUS, status);
      if (status[0] != 1'b1) begin
        fail($sformatf("invalidate: STATUS[0] fell %0d cycles after the command with a read left by a walk reset outstanding",
                       walk_edge - start));
        break;
      end
    end
    release_edge = walk_edge;
    l2.hold.delete(line);
    do
      reg_read(STATUS, status);
    while (status[0] && walk_edge - release_edge < 3000);
    last_beat = l2.end_edge_of(line, release_edge);
    if (last_beat < 0)
      fail("invalidate: the read left by the walk reset never ended");
    else if (walk_edge < last_beat + SWEEP)
      fail($sformatf("invalidate: sweep ended %0d cycles after the last beat of the old read", walk_edge - last_beat));
    if (status[1:0] != 2'b10)
      fail($sformatf("invalidate: STATUS %h after the old read and the sweep, expected [0]=0 [1]=1", status));
    note("invalidate: drain waited for a read left by a walk reset");
  endtask

  // A read offered with axi_arready low when a walk reset acts keeps its ID from reuse
  // until its last beat. Held reads on the lower IDs put the offered read on ID busy_ids.
  task automatic ar_across_reset(int busy_ids);
    bit [27:0] root, other;
    bit [35:0] vpn;
    bit [33:0] held [$];
    int serial, held_id, start;
    vpn = vpn_of(6, 10, 1, 0);
    wait_quiet(8);
    for (int i = 0; i < busy_ids; i++) begin
      root = new_page();
      held.push_back(line_of(root, vpn, 0));
      l2.hold[held[i]] = 1;
      void'(tlb.offer(vpn, root, 4'(i)));
      wait_read_of(held[i], "read before the walk reset");
    end
    root = new_page();
    map(root, vpn, 3, page_leaf(28'h0630000));
    l2.arready_percent = 0;
    serial = tlb.offer(vpn, root, 4'hc);
    start = walk_edge;
    while (axi_arvalid !== 1'b1 && walk_edge - start < 200)
      @(posedge clk_walk);
    held_id = int'(axi_arid);
    wait_cycles(4);
    walk_reset(4);
    wait_walk_ready();

    // a new walk misses while the old read still waits on AR
    other = new_page();
    map(other, vpn, 3, page_leaf(28'h0640000));
    serial = tlb.offer(vpn, other, 4'hd);
    wait_cycles(40);
    if (axi_arvalid !== 1'b1 || int'(axi_arid) != held_id)
      fail("invalidate: the read offered across the walk reset did not stay on AR");
    l2.arready_percent = 100;
    wait_cycles(40);
    foreach (held[i])
      l2.hold.delete(held[i]);
    wait_answer(serial);
    wait_quiet(8);
    note($sformatf("invalidate: read on ID %0d held on AR across a walk reset", held_id));
  endtask

  // ------------------------------------------------------------------
  // register port

  task automatic test_registers();
    bit [27:0] root;
    bit [31:0] value;
    bit [35:0] v1, v3, v4a, v4b, v5, v6;

    // reset values
    note("registers: reset values");
    reg_expect(CTRL, CTRL_RESET, "CTRL after reset");
    reg_expect(ERROR, 32'd0, "ERROR after reset");
    reg_expect(ERROR_ADDR, 32'd0, "ERROR_ADDR after reset");
    reg_expect(CMD, 32'd0, "CMD reads 0");
    for (bit [7:0] a = REQUESTS; a <= AXI_ERRORS; a += 4)
      reg_expect(a, 32'd0, "counter after reset");
    reg_read(STATUS, value);
    if (value[1:0] != 2'b10)
      fail($sformatf("STATUS %h after reset, expected [0]=0 [1]=1", value));
    if (value[12:8] < 12 || value[12:8] > 24)
      fail($sformatf("STATUS reports %0d walk slots", value[12:8]));
    note($sformatf("registers: %0d walk slots", value[12:8]));

    // unused addresses
    begin
      bit [7:0] unused [6] = '{8'h14, 8'h18, 8'h1c, 8'h48, 8'h80, 8'hfc};
      foreach (unused[i]) begin
        reg_write(unused[i], 32'hffff_ffff);
        reg_expect(unused[i], 32'd0, "unused address");
      end
    end
    reg_expect(CTRL, CTRL_RESET, "CTRL after writes elsewhere");
    reg_write(CMD, 32'hffff_fffc);
    reg_expect(CTRL, CTRL_RESET, "CTRL after a CMD write without commands");
    reg_write(CTRL | 8'h3, 32'h0000_5a03);
    reg_expect(CTRL, 32'h0000_5a03, "CTRL written through an address with bits [1:0] set", 32'h0000_7f07);
    l2.expect_cache = 4'ha;
    l2.expect_prot = 3'h5;

    // exact counts of a known sequence
    note("registers: counters");
    root = new_page();
    for (int i = 0; i < 128; i++)
      map(root, vpn_of(9, 10, 11, i), 3, page_leaf(28'h0900000 + 28'(i)));
    ptw_ref::write_word(entry_of(root, vpn_of(9, 10, 11, 5), 3), 64'd0);
    v1 = vpn_of(9, 10, 11, 1);
    v3 = vpn_of(9, 10, 11, 5);
    v4a = vpn_of(9, 10, 11, 17);
    v4b = vpn_of(9, 10, 11, 18);
    v5 = vpn_of(9, 10, 11, 32);
    v6 = vpn_of(9, 10, 11, 41);
    clear_counters();
    rebase();
    expect_counters(0, 0, 0, 0, 0, 0, 0, 0, 0, 0, "after CMD[1]");
    l2.latency_min = 30;
    l2.latency_max = 30;
    idle_walk(v1, root, 4'h1, "mmmm", "cold");
    expect_counters(1, 4, 0, 4, 0, 4, 0, 0, 0, 0, "one cold walk");
    idle_walk(v1, root, 4'h2, "hhhh", "warm");
    expect_counters(2, 8, 4, 4, 0, 4, 0, 0, 0, 0, "one warm walk");
    idle_walk(v3, root, 4'h3, "hhhm", "fault on a hit");
    expect_counters(3, 12, 7, 5, 0, 5, 0, 0, 1, 0, "a fault");
    begin
      int a, b;
      a = tlb.offer(v4a, root, 4'h4);
      b = tlb.offer(v4b, root, 4'h5);
      wait_answer(a);
      wait_answer(b);
      wait_quiet(8);
    end
    expect_counters(5, 20, 13, 7, 1, 6, 0, 0, 1, 0, "two walks on one line");
    reg_write(CTRL, 32'h0000_5a07);
    idle_walk(v5, root, 4'h6, "hhhm", "probe");
    wait_quiet(10);
    expect_counters(6, 25, 16, 8, 1, 8, 1, 0, 1, 0, "a prefetch");
    idle_walk(v6, root, 4'h7, "hhhh", "prefetched line");
    expect_counters(7, 29, 20, 8, 1, 8, 1, 1, 1, 0, "a prefetch hit");
    reg_write(CMD, 32'h2);
    rebase();
    for (bit [7:0] a = REQUESTS; a <= AXI_ERRORS; a += 4)
      reg_expect(a, 32'd0, "counter after CMD[1]");
    check_counter_rules("registers");

    // STATUS[1] with a walk in flight
    note("registers: STATUS and the walker enable");
    begin
      bit [33:0] line;
      int w, waiting;
      l2.latency_min = 6;
      l2.latency_max = 6;
      line = line_of(root, vpn_of(9, 10, 11, 50), 3);
      l2.hold[line] = 1;
      w = tlb.offer(vpn_of(9, 10, 11, 50), root, 4'h8);
      while (l2.find_line(line) < 0)
        @(posedge clk_walk);
      reg_read(STATUS, value);
      if (value[1] != 1'b0)
        fail("STATUS[1] is 1 with a walk in flight");

      // stop taking requests with a walk in flight
      reg_write(CTRL, 32'h0000_5a06);
      waiting = tlb.offer(vpn_of(9, 10, 11, 1), root, 4'h9);
      l2.hold.delete(line);
      wait_answer(w);
      wait_cycles(300);
      if (tlb.accept_edge.exists(waiting))
        fail("registers: request taken with the walker enable at 0");
      reg_read(STATUS, value);
      if (value[1] != 1'b1)
        fail("STATUS[1] is 0 with the walker idle");
      reg_write(CTRL, 32'h0000_5a07);
      wait_answer(waiting);
    end

    // miss everywhere with the cache enable at 0
    note("registers: cache enable");
    idle_walk(vpn_of(9, 10, 11, 2), root, 4'ha, "hhhh", "cached");
    reg_write(CTRL, 32'h0000_5a01);
    idle_walk(vpn_of(9, 10, 11, 2), root, 4'hb, "mmmm", "cache off");
    idle_walk(vpn_of(9, 10, 11, 96), root, 4'hb, "mmmm", "cache off, new line");
    reg_write(CTRL, 32'h0000_5a03);
    idle_walk(vpn_of(9, 10, 11, 3), root, 4'hc, "hhhh", "cache back on");
    idle_walk(vpn_of(9, 10, 11, 97), root, 4'hd, "hhhm", "line read with the cache off");

    // AR attributes follow CTRL
    reg_write(CTRL, 32'h0000_1507);
    l2.expect_cache = 4'h5;
    l2.expect_prot = 3'h1;
    map(root, vpn_of(9, 12, 11, 2), 3, page_leaf(28'h0900100));
    idle_walk(vpn_of(9, 12, 11, 2), root, 4'he, "?mmm", "new attributes");
    reg_write(CTRL, CTRL_RESET);
    l2.expect_cache = 4'hf;
    l2.expect_prot = 3'h3;

    // ERROR clear with nothing recorded
    reg_write(ERROR, 32'h8000_0000);
    reg_expect(ERROR, 32'd0, "ERROR cleared while empty");

    // back-to-back accesses from an eager master
    // The jobs are queued together, so that each request rises 1 ns after the
    // previous cfg_ack falls, the earliest that the port allows.
    note("registers: back-to-back accesses");
    begin
      cfg_job_t job;
      int first, quick;
      bit [31:0] wanted;
      first = cfg_next;
      quick = quick_requests;
      cfg.eager = 1;
      for (int i = 0; i < 8; i++) begin
        job.write = 1;
        job.address = CTRL;
        job.data = 32'h0000_4007 | (32'(i) << 8);
        cfg_jobs.push_back(job);
        job.write = 0;
        job.data = 32'd0;
        cfg_jobs.push_back(job);
        cfg_next += 2;
      end
      while (cfg_done < cfg_next - 1)
        @(posedge clk_cfg);
      cfg.eager = 0;
      if (quick_requests - quick < 15)
        fail($sformatf("only %0d of 15 back-to-back requests were seen at the first edge after cfg_ack fell",
                       quick_requests - quick));
      note($sformatf("registers: %0d back-to-back requests seen at the first edge after cfg_ack fell",
                     quick_requests - quick));
      for (int i = 0; i < 8; i++) begin
        wanted = 32'h0000_4007 | (32'(i) << 8);
        if (cfg_results[first + 2 * i + 1] !== wanted)
          fail($sformatf("back-to-back access %0d: CTRL reads %h, expected %h", i, cfg_results[first + 2 * i + 1], wanted));
      end
      if (cfg_rdata !== 32'h0000_4707)
        fail($sformatf("cfg_rdata %h after the back-to-back accesses, expected 00004707", cfg_rdata));
      reg_write(CTRL, CTRL_RESET);
    end
    check_counter_rules("registers at the end");
  endtask

  // ------------------------------------------------------------------
  // AXI errors

  task automatic merged_error(bit [27:0] base, bit [35:0] first, bit [35:0] second, bit [35:0] third, int level,
                              bit [3:0] plan, string what);
    bit [33:0] line;
    bit [35:0] vpn [3];
    int serial [3];
    vpn[0] = first;
    vpn[1] = second;
    vpn[2] = third;
    line = line_of(base, vpn[0], level);
    l2.error_plan[line] = plan;
    for (int i = 0; i < 3; i++)
      serial[i] = tlb.offer_expect(vpn[i], base, 4'(i + 1), fault_of(4'(i + 1), level, 4));
    for (int i = 0; i < 3; i++)
      wait_answer(serial[i]);
    l2.error_plan.delete(line);
    wait_quiet(8);
    note($sformatf("axi errors: %s answered", what));
  endtask

  task automatic test_axi_errors();
    bit [27:0] root, high_root;
    bit [35:0] group [3];
    bit [33:0] line_l, line_m;
    bit [31:0] value;
    int id;
    root = new_page();
    reg_write(CTRL, ctrl_value(1, 1, 0));
    for (int i = 0; i < 64; i++)
      map(root, vpn_of(12, 13, 14, i), 3, page_leaf(28'h0a00000 + 28'(i)));
    idle_walk(vpn_of(12, 13, 14, 0), root, 4'h0, "mmmm", "path");
    clear_counters();
    rebase();
    l2.latency_min = 40;
    l2.latency_max = 40;

    // SLVERR on the first beat, three merged walks
    group[0] = vpn_of(12, 13, 14, 16);
    group[1] = vpn_of(12, 13, 14, 19);
    group[2] = vpn_of(12, 13, 14, 23);
    line_l = line_of(root, group[0], 3);
    merged_error(root, group[0], group[1], group[2], 3, 4'b0010, "SLVERR on beat 1");
    id = l2.ar_id[ar_index(line_l, 0)];
    reg_read(AXI_ERRORS, value);
    if (value != 1)
      fail($sformatf("axi errors: AXI_ERRORS %0d after one error line", value));
    reg_expect(ERROR, {1'b1, 1'b0, 2'd2, 1'b0, 3'(id), 22'd0, line_l[33:32]}, "ERROR after SLVERR");
    reg_expect(ERROR_ADDR, line_l[31:0], "ERROR_ADDR after SLVERR");

    // DECERR on the second beat, three merged walks
    group[0] = vpn_of(12, 13, 14, 32);
    group[1] = vpn_of(12, 13, 14, 33);
    group[2] = vpn_of(12, 13, 14, 39);
    line_m = line_of(root, group[0], 3);
    merged_error(root, group[0], group[1], group[2], 3, 4'b1100, "DECERR on beat 2");
    reg_read(AXI_ERRORS, value);
    if (value != 2)
      fail($sformatf("axi errors: AXI_ERRORS %0d after two error lines", value));
    reg_expect(ERROR, {1'b1, 1'b0, 2'd2, 1'b0, 3'(id), 22'd0, line_l[33:32]}, "ERROR keeps the first error");

    // bit 31 written anywhere but ERROR leaves the record
    begin
      bit [31:0] unused;
      reg_write(CTRL, ctrl_value(1, 1, 0) | 32'h8000_0000);
      reg_write(CMD, 32'h8000_0000);
      reg_write(8'h48, 32'h8000_0000);
      reg_access(0, ERROR, 32'h8000_0000, unused);
      reg_access(0, STATUS, 32'h8000_0000, unused);
      reg_expect(ERROR, {1'b1, 1'b0, 2'd2, 1'b0, 3'(id), 22'd0, line_l[33:32]}, "ERROR after bit 31 written elsewhere");
      reg_expect(CTRL, ctrl_value(1, 1, 0), "CTRL after a write of bit 31");
    end

    // the next walk through each line reads it again
    begin
      int from;
      from = l2.ar_line.size();
      idle_walk(vpn_of(12, 13, 14, 17), root, 4'h4, "hhhm", "after SLVERR");
      idle_walk(vpn_of(12, 13, 14, 34), root, 4'h5, "hhhm", "after DECERR");
      if (l2.reads_of(line_l, from) != 1 || l2.reads_of(line_m, from) != 1)
        fail("axi errors: a line that ended in an error was not read again");
    end

    // clear the record, then an error at level 0 with high address bits
    reg_write(ERROR, 32'h8000_0000);
    reg_expect(ERROR, 32'd0, "ERROR after clearing", 32'h8000_0000);
    high_root = 28'hb00_0040;
    map(high_root, vpn_of(200, 1, 2, 3), 3, page_leaf(28'h0b00000));
    group[0] = vpn_of(200, 1, 2, 3);
    group[1] = vpn_of(201, 1, 2, 3);
    group[2] = vpn_of(202, 1, 2, 3);
    map(high_root, group[1], 3, page_leaf(28'h0b00001));
    map(high_root, group[2], 3, page_leaf(28'h0b00002));
    merged_error(high_root, group[0], group[1], group[2], 0, 4'b1010, "SLVERR on both beats at level 0");
    begin
      bit [33:0] line;
      line = line_of(high_root, group[0], 0);
      id = l2.ar_id[ar_index(line, 0)];
      reg_expect(ERROR, {1'b1, 1'b0, 2'd2, 1'b0, 3'(id), 22'd0, line[33:32]}, "ERROR at level 0");
      reg_expect(ERROR_ADDR, line[31:0], "ERROR_ADDR at level 0");
    end

    // an error on a prefetch read wakes nobody
    note("axi errors: prefetch read");
    reg_write(CTRL, ctrl_value(1, 1, 1));
    begin
      bit [33:0] adjacent;
      int from;
      adjacent = line_of(root, vpn_of(12, 13, 14, 48), 3) ^ 34'd1;
      l2.error_plan[adjacent] = 4'b0011;
      idle_walk(vpn_of(12, 13, 14, 48), root, 4'h6, "hhhm", "probe that fails");
      wait_quiet(10);
      l2.error_plan.delete(adjacent);
      reg_read(AXI_ERRORS, value);
      if (value != 4)
        fail($sformatf("axi errors: AXI_ERRORS %0d after a failed prefetch", value));
      from = l2.ar_line.size();
      idle_walk(vpn_of(12, 13, 14, 60), root, 4'h7, "hhhm", "line of the failed prefetch");
      if (l2.reads_of(adjacent, from) != 1)
        fail("axi errors: the line of a failed prefetch was served from the cache");
    end

    // random errors on merged walks
    note("axi errors: random");
    l2.error_percent = 30;
    l2.latency_min = 5;
    l2.latency_max = 50;
    l2.order_mode = 2;
    for (int i = 0; i < 200; i++) begin
      bit [35:0] vpn;
      vpn = vpn_of(12, 20 + $urandom_range(2), $urandom_range(3), $urandom_range(511));
      grow(root, vpn);
      while (tlb.queue.size() > 4 || tlb.free_tag() < 0)
        @(posedge clk_walk);
      void'(tlb.offer(vpn, root, 4'(tlb.free_tag())));
    end
    wait_quiet(8);
    l2.error_percent = 0;
    check_counter_rules("axi errors");
  endtask

  // ------------------------------------------------------------------
  // resets

  bit traffic_on = 1;

  // stops early when a reset sequence turns traffic_on off
  task automatic random_traffic(int count);
    traffic_on = 1;
    for (int i = 0; i < count && traffic_on; i++) begin
      while (tlb.queue.size() > 6 && traffic_on)
        @(posedge clk_walk);
      if (traffic_on)
        random_walk();
    end
  endtask

  // counters restart at the reset, so they count only what the bench saw since
  task automatic expect_reset_registers(string what);
    reg_expect(CTRL, CTRL_RESET, {what, ": CTRL"});
    reg_expect(ERROR, 32'd0, {what, ": ERROR"});
    l2.expect_cache = 4'hf;
    l2.expect_prot = 3'h3;
    wait_quiet(8);
    check_counter_rules(what);
  endtask

  task automatic test_resets();
    setup_universe(8, 4, 6);
    l2.order_mode = 2;
    l2.arready_percent = 85;
    tlb.rsp_ready_percent = 80;

    // eight reads outstanding at a walk reset, returned after the sweep
    note("resets: walk reset with every ID outstanding");
    begin
      bit [33:0] old_lines [$];
      int start;
      l2.hold_all = 1;
      l2.latency_min = 2;
      l2.latency_max = 8;
      fork
        random_traffic(40);
      join_none
      start = walk_edge;
      while (l2.outstanding() < 8 && walk_edge - start < 2000)
        @(posedge clk_walk);
      if (l2.outstanding() < 8)
        fail($sformatf("resets: only %0d reads outstanding before the walk reset", l2.outstanding()));
      foreach (l2.reads[i])
        if (l2.reads[i].busy)
          old_lines.push_back(l2.reads[i].line);
      traffic_on = 0;
      walk_reset(6);
      tlb.drop_queue();
      rebase();

      // rewrite every line in flight so that old data would be seen
      foreach (old_lines[i])
        for (int j = 0; j < 8; j++) begin
          bit [39:0] address;
          bit [63:0] d;
          address = {old_lines[i], 3'(j), 3'b000};
          d = ptw_ref::read_word(address);
          if (d[0])
            ptw_ref::write_word(address, d ^ (64'd1 << 12));
        end
      wait_walk_ready();
      l2.spread_old(walk_edge + 1, walk_edge + 500);
      l2.hold_all = 0;

      // walks through the same lines while the old data comes back
      foreach (recent_vpn[i])
        void'(tlb.offer(recent_vpn[i], recent_base[i], 4'(i)));
      random_traffic(100);
      expect_reset_registers("after a walk reset with every ID outstanding");
    end

    // walk reset in mid-traffic, then nothing for a while
    note("resets: walk reset in mid-traffic");
    l2.latency_min = 1;
    l2.latency_max = 60;
    fork
      random_traffic(60);
    join_none
    wait_cycles(150);
    traffic_on = 0;
    walk_reset(4);
    tlb.drop_queue();
    rebase();
    wait_walk_ready();
    wait_cycles(600);
    if (tlb.open.size() != 0)
      fail("resets: walks left open after a walk reset");
    expect_reset_registers("after a minimum walk reset");
    random_traffic(60);
    wait_quiet(8);

    // register port reset alone, with an access in progress
    note("resets: register port reset in mid-traffic");
    begin
      bit [31:0] value;
      bit dropped;
      reg_write(CTRL, 32'h0000_2b07);
      l2.expect_cache = 4'hb;
      l2.expect_prot = 3'h2;
      fork
        random_traffic(80);
      join_none
      wait_cycles(100);
      fork
        cfg.access(0, LOOKUPS, 32'd0, value, dropped);
      join_none
      wait_cycles(3);
      cfg_reset(4);
      reg_expect(CTRL, 32'h0000_2b07, "CTRL after a register port reset");
      wait_quiet(8);
      check_counter_rules("after a register port reset");
      fork
        random_traffic(40);
      join_none
      wait_cycles(60);
      cfg_reset(7);
      reg_read(STATUS, value);
      wait_quiet(8);
    end

    // both resets together in mid-traffic, at the minimum length
    note("resets: both resets in mid-traffic");
    fork
      random_traffic(60);
    join_none
    wait_cycles(200);
    traffic_on = 0;
    both_reset(4);
    tlb.drop_queue();
    rebase();
    wait_walk_ready();
    expect_reset_registers("after both resets");
    random_traffic(80);
    wait_quiet(8);

    // a request held across a walk reset is taken once the sweep ends
    note("resets: request waiting across a walk reset");
    begin
      int serial;
      bit [31:0] value;
      serial = tlb.offer(recent_vpn[0], recent_base[0], 4'h3);
      wait_answer(serial);
      serial = tlb.offer(recent_vpn[1], recent_base[1], 4'h4, walk_edge + 6);
      walk_reset(5);
      rebase();
      fork
        reg_read(CTRL, value);
      join_none
      wait_answer(serial, 2000);
      if (tlb.done(serial))
        note($sformatf("resets: waiting request taken %0d edges after the reset ended",
                       tlb.accept_edge[serial] - walk_rise));
      wait_quiet(8);
    end

    // a long walk reset during heavy traffic and a register port reset inside it
    note("resets: overlapping resets");
    fork
      random_traffic(60);
    join_none
    wait_cycles(120);
    traffic_on = 0;
    fork
      walk_reset(80);
      begin
        wait_cycles(20);
        cfg_reset(4);
      end
    join
    tlb.drop_queue();
    rebase();
    wait_walk_ready();
    expect_reset_registers("after overlapping resets");
    random_traffic(60);
    wait_quiet(8);
    check_counter_rules("resets at the end");
  endtask

  // read held across a walk reset, released near the acknowledge of its replay
  // The walk side serves a request level that is still high after a walk reset
  // again, and raises its acknowledge level at walk edge walk_fall + 23. If
  // cfg_req falls in that clk_cfg cycle, cfg_ack falls while the acknowledge
  // level is still in the synchronizer. cfg_rdata must keep the data of the
  // first acknowledge, which differs from the replay's because the walk reset
  // returns CTRL to its reset value. Releasing at each edge from 17 to 29 hits
  // that cycle at any clk_cfg phase.
  task automatic held_read_across_walk_reset();
    bit [31:0] written;
    for (int release_edge = 17; release_edge <= 29; release_edge++) begin
      bit [31:0] result;
      bit dropped, read_done;
      int ack_edge;

      // set CTRL away from its reset value
      written = 32'h0000_4803 | (32'(release_edge % 8) << 8);
      reg_write(CTRL, written);
      wait_cycles(20);

      // read it and keep cfg_req high after cfg_ack
      read_done = 0;
      cfg.hold_req = 1;
      fork
        begin
          cfg.access(0, CTRL, 32'd0, result, dropped);
          read_done = 1;
        end
      join_none
      while (cfg_ack !== 1'b1 && !read_done)
        @(posedge clk_cfg);
      ack_edge = cfg_edge;
      repeat (2) @(posedge clk_cfg);

      // reset the walk domain and release cfg_req after the chosen edge
      walk_reset(4);
      while (walk_edge < walk_fall + release_edge)
        @(posedge clk_walk);
      #(period * 0.1);
      cfg.hold_req = 0;
      while (!read_done)
        @(posedge clk_cfg);
      wait_walk_ready();

      // the read and cfg_rdata keep the first acknowledge's data
      if (dropped || result !== written)
        fail($sformatf("held read across a walk reset, cfg_req released at walk edge %0d: read %h, expected %h",
                       release_edge, result, written));
      if (cfg_rdata !== written)
        fail($sformatf("held read across a walk reset, cfg_req released at walk edge %0d: cfg_rdata %h, expected %h of the last acknowledged read",
                       release_edge, cfg_rdata, written));
      note($sformatf("read held across a walk reset, cfg_req released %0d walk edges after the reset pin fell: cfg_ack rose at clk_cfg edge %0d, cfg_rdata %h",
                     release_edge, ack_edge, cfg_rdata));
      reg_expect(CTRL, CTRL_RESET, "CTRL after a walk reset with a read held");
    end
  endtask

  // walk reset or register port reset in each cycle of a register write
  task automatic test_reset_transfer();
    bit [31:0] value, wanted;
    for (int kind = 0; kind < 3; kind++)
      for (int offset = 0; offset < 12; offset++) begin
        bit [31:0] result;
        bit dropped;
        int fall_after;
        int cfg_req_edge;
        int write_ack_edge;
        bit write_done;
        wanted = 32'h0000_4007 | (32'(offset) << 8);
        wait_cycles(20);
        write_done = 0;
        fork
          begin
            cfg.access(1, CTRL, wanted, result, dropped);
            write_ack_edge = cfg.last_ack_walk_edge;
            write_done = 1;
          end
        join_none
        @(posedge clk_cfg);
        cfg_req_edge = walk_edge;
        repeat (offset) @(posedge clk_cfg);
        #($urandom_range(900) / 100.0);
        case (kind)
          0: walk_reset(4 + offset % 3);
          1: cfg_reset(4 + offset % 2);
          default: both_reset(4);
        endcase
        fall_after = walk_fall;
        wait_walk_ready();
        while (!write_done)
          @(posedge clk_cfg);
        wait_cycles(40);
        reg_read(CTRL, value);
        case (kind)
          0: begin
            // a write whose acknowledge came after the reset took effect is applied again
            if (write_ack_edge <= fall_after && value != CTRL_RESET)
              fail($sformatf("reset during a write, offset %0d: CTRL %h, the write ended before the reset", offset, value));
            else if (write_ack_edge > fall_after + 12 && value != wanted)
              fail($sformatf("reset during a write, offset %0d: CTRL %h, expected the write %h applied again (cfg_req at walk edge %0d, reset pin fell after %0d, cfg_ack seen at %0d)",
                             offset, value, wanted, cfg_req_edge, fall_after, write_ack_edge));
            else if (value != wanted && value != CTRL_RESET)
              fail($sformatf("reset during a write, offset %0d: CTRL %h", offset, value));
          end
          1: begin
            if (value != wanted && value != CTRL_RESET)
              fail($sformatf("register port reset during a write, offset %0d: CTRL %h", offset, value));
          end
          default: begin
            if (value != CTRL_RESET)
              fail($sformatf("both resets during a write, offset %0d: CTRL %h", offset, value));
          end
        endcase
        note($sformatf("reset kind %0d at register clock %0d of a write: CTRL %h", kind, offset, value));
        reg_write(CTRL, CTRL_RESET);
        reg_expect(CTRL, CTRL_RESET, "CTRL after a reset during a write");
      end

    // register port reset in each cycle of a read
    for (int offset = 0; offset < 12; offset++) begin
      bit [31:0] result;
      bit dropped, read_done;
      read_done = 0;
      wait_cycles(20);
      fork
        begin
          cfg.access(0, CTRL, 32'd0, result, dropped);
          read_done = 1;
        end
      join_none
      @(posedge clk_cfg);
      repeat (offset) @(posedge clk_cfg);
      #($urandom_range(900) / 100.0);
      cfg_reset(4);
      while (!read_done)
        @(posedge clk_cfg);
      if (!dropped && result != CTRL_RESET)
        fail($sformatf("register port reset during a read, offset %0d: read %h", offset, result));
      note($sformatf("register port reset at register clock %0d of a read: %s", offset, dropped ? "dropped" : "completed"));
      reg_expect(CTRL, CTRL_RESET, "CTRL read after a register port reset");
    end

    held_read_across_walk_reset();

    // walks keep working afterwards
    setup_universe(2, 2, 2);
    random_traffic(100);
    wait_quiet(8);
    rebase();
  endtask

  // ------------------------------------------------------------------
  // faulting descriptors served from the cache

  task automatic test_demand_fault();
    bit [27:0] root, l3;
    bit [35:0] vpn;
    bit [33:0] line;
    int from;
    root = new_page();
    reg_write(CTRL, ctrl_value(1, 1, 0));
    l2.latency_min = 8;
    l2.latency_max = 8;
    for (int i = 0; i < 128; i++)
      map(root, vpn_of(20, 21, 22, i), 3, page_leaf(28'h0c00000 + 28'(i)));
    l3 = table_at(root, vpn_of(20, 21, 22, 0), 3);
    ptw_ref::write_word(entry_of(root, vpn_of(20, 21, 22, 5), 3), page_leaf(28'h0c00005) & ~(64'd1 << 10));

    // every fault kind once, on an idle walker
    note("demand fault: fault kinds");
    begin
      bit [27:0] kinds;
      bit [63:0] leaf [3];
      kinds = new_page();
      leaf[0] = ptw_ref::leaf_descriptor(1, 28'h0d40000);
      leaf[1] = ptw_ref::leaf_descriptor(2, 28'h0d50000);
      leaf[2] = page_leaf(28'h0d60000);
      for (int c = 0; c < 15; c++) begin
        bit [35:0] v;
        int level;
        bit [63:0] d;
        v = vpn_of(c, 1, 2, 3);
        level = c % 3 + 1;
        map(kinds, v, 3, leaf[2]);
        case (c)
          0, 1, 2: begin
            // table descriptor with output address bits [47:40] set
            level = c;
            d = ptw_ref::read_word(entry_of(kinds, v, level)) | (64'd1 << (40 + 3 * c));
          end
          3, 4:    d = leaf[c - 3] | (64'd1 << (41 + c));
          5:       d = leaf[2] | (64'd1 << 42);
          6, 7:    d = leaf[c - 6] & ~(64'd1 << 10);
          8:       d = leaf[2] & ~(64'd1 << 10);
          9:       d = (leaf[2] & ~(64'd1 << 10)) | (64'd1 << 47);
          10:      d = 64'd1;
          11:      d = 64'h0000_0000_0010_0001;
          12:      d = leaf[2] & ~64'd1;
          13:      d = leaf[1] | (64'd1 << 52);
          default: d = leaf[0] | (64'd1 << 52) | (64'hf << 55);
        endcase
        if (c == 3 || c == 6 || c == 14)
          level = 1;
        if (c == 4 || c == 7 || c == 12 || c == 13)
          level = 2;
        if (c == 5 || c == 8 || c == 9)
          level = 3;
        if (c == 10)
          level = 0;
        if (c == 11)
          level = 3;
        ptw_ref::write_word(entry_of(kinds, v, level), d);
        idle_walk(v, kinds, 4'(c), "????", $sformatf("fault kind %0d", c));
      end
    end

    // invalid, then valid without an invalidate
    note("demand fault: invalid then valid");
    vpn = vpn_of(20, 21, 22, 3);
    line = line_of(root, vpn, 3);
    ptw_ref::write_word(entry_of(root, vpn, 3), 64'd0);
    idle_walk(vpn, root, 4'h1, "mmmm", "first touch");
    ptw_ref::write_word(entry_of(root, vpn, 3), page_leaf(28'h0c10003));
    from = l2.ar_line.size();
    idle_walk(vpn, root, 4'h2, "hhhm", "after the entry became valid");
    if (l2.ar_line.size() - from != 1 || l2.reads_of(line, from) != 1)
      fail($sformatf("demand fault: %0d reads for the retry, expected exactly one of its line", l2.ar_line.size() - from));

    // the refetch replaces its own way and keeps the other line of the set
    begin
      bit [35:0] mate;
      bit [27:0] mate_table;
      mate = vpn_of(20, 21, 23, 3);
      do
        mate_table = new_page();
      while (mate_table[1:0] != l3[1:0]);
      ptw_ref::write_word(entry_of(root, mate, 2), ptw_ref::table_descriptor(mate_table));
      for (int i = 0; i < 8; i++)
        ptw_ref::write_word(ptw_ref::entry_address(mate_table, 9'(i)), page_leaf(28'h0c20000 + 28'(i)));
      vpn = vpn_of(20, 21, 22, 5);
      idle_walk(mate, root, 4'h3, "hhmm", "line in the same set");
      idle_walk(vpn_of(20, 21, 22, 3), root, 4'h3, "hhhh", "first line used last");
      idle_walk(vpn, root, 4'h4, "hhhm", "access flag clear");
      ptw_ref::write_word(entry_of(root, vpn, 3), page_leaf(28'h0c00005));
      from = l2.ar_line.size();
      idle_walk(vpn, root, 4'h5, "hhhm", "access flag set");
      if (l2.ar_line.size() - from != 1)
        fail("demand fault: the access flag retry took more than one read");
      idle_walk(mate, root, 4'h6, "hhhh", "other line of the set");
    end

    // a faulting table descriptor at level 2
    note("demand fault: table descriptor");
    vpn = vpn_of(20, 21, 30, 7);
    idle_walk(vpn, root, 4'h7, "hhm", "invalid level 2 entry");
    map(root, vpn, 3, page_leaf(28'h0c30007));
    from = l2.ar_line.size();
    idle_walk(vpn, root, 4'h8, "hhmm", "valid level 2 entry");
    if (l2.reads_of(line_of(root, vpn, 2), from) != 1)
      fail("demand fault: level 2 line not read exactly once more");

    // a line brought in by the prefetcher with an invalid entry
    note("demand fault: prefetched line");
    reg_write(CTRL, ctrl_value(1, 1, 1));
    vpn = vpn_of(20, 21, 22, 8 * 5 + 2);
    ptw_ref::write_word(entry_of(root, vpn, 3), 64'd0);
    idle_walk(vpn_of(20, 21, 22, 8 * 4), root, 4'h9, "hhhm", "demand miss with a probe");
    wait_quiet(10);
    if (l2.reads_of(line_of(root, vpn, 3)) != 1)
      fail("demand fault: the adjacent line was not prefetched");
    ptw_ref::write_word(entry_of(root, vpn, 3), page_leaf(28'h0c40002));
    from = l2.ar_line.size();
    idle_walk(vpn, root, 4'ha, "hhhm", "entry made valid in a prefetched line");
    if (l2.reads_of(line_of(root, vpn, 3), from) != 1)
      fail("demand fault: prefetched line not read exactly once more");

    // a walk joins a prefetch read that carries the old invalid entry
    note("demand fault: walk joins an older read");
    begin
      bit [35:0] trigger;
      bit [33:0] target;
      int serial, joined;
      trigger = vpn_of(20, 21, 22, 8 * 7 + 1);
      vpn = vpn_of(20, 21, 22, 8 * 6 + 3);
      target = line_of(root, vpn, 3);
      ptw_ref::write_word(entry_of(root, vpn, 3), 64'd0);
      l2.hold[target] = 1;
      serial = tlb.offer(trigger, root, 4'hb);
      wait_answer(serial);
      while (l2.find_line(target) < 0)
        @(posedge clk_walk);
      from = l2.ar_line.size();
      ptw_ref::write_word(entry_of(root, vpn, 3), page_leaf(28'h0c50003, 10'b01_0010_1101));
      joined = tlb.offer(vpn, root, 4'hc);
      wait_cycles(80);
      if (tlb.done(joined))
        fail("demand fault: the joining walk was answered before the old read returned");
      l2.hold.delete(target);
      wait_answer(joined);
      wait_quiet(10);
      if (l2.reads_of(target, from) != 1)
        fail($sformatf("demand fault: joining walk read its line %0d more times, expected 1", l2.reads_of(target, from)));
    end

    // joined reads in every slot
    note("demand fault: joined reads in every slot");
    begin
      bit [31:0] status;
      reg_read(STATUS, status);
      joined_rounds(new_page(), int'(status[12:8]));
    end

    // fault refetches on high IDs, with no prefetch to take an ID
    note("demand fault: refetch ways");
    reg_write(CTRL, ctrl_value(1, 1, 0));
    refetch_ways(new_page(), 5);
    refetch_ways(new_page(), 1);
    note("demand fault: one free ID");
    lone_free_id(new_page());
    check_counter_rules("demand fault");
  endtask

  // wait for a read of a line to appear on AR
  task automatic wait_read_of(bit [33:0] line, string what, int limit = 400);
    int start;
    start = walk_edge;
    while (l2.find_line(line) < 0) begin
      @(posedge clk_walk);
      if (walk_edge - start > limit) begin
        fail($sformatf("%s: line %h never read", what, {line, 6'd0}));
        break;
      end
    end
  endtask

  // A walk in slot s joins a prefetch read that carries a faulting entry. The blockers
  // park on a held level 2 line so that the joining walk lands in slot s.
  task automatic joined_rounds(bit [27:0] root, int slots);
    bit [31:0] status;
    for (int i = 0; i < 64; i++)
      for (int k = 0; k < 8; k++) begin
        map(root, vpn_of(50, 51, 52 + i / 32, 16 * (i % 32) + k), 3, page_leaf(28'h0e00000 + 28'(16 * i + k)));
        map(root, vpn_of(50, 51, 52 + i / 32, 16 * (i % 32) + 8 + k), 3, k == 3 ? 64'd0 :
            page_leaf(28'h0e00000 + 28'(16 * i + 8 + k)));
      end
    for (int r = 0; r < 2 * slots; r++)
      map(root, vpn_of(50, 60, 8 * r, 0), 2, ptw_ref::leaf_descriptor(2, 28'h0f40000 + 28'(r << 9)));
    idle_walk(vpn_of(50, 60, 8 * 63, 0), root, 4'h0, "mmmm", "blocker path");

    for (int r = 0; r < 2 * slots; r++) begin
      bit [35:0] trigger, target, blocker;
      bit [33:0] line, held;
      bit error;
      int from, start, joined, serial;
      int blockers [$];
      bit [31:0] merged;
      error = r >= slots;
      trigger = vpn_of(50, 51, 52 + r / 32, 16 * (r % 32) + 1);
      target = vpn_of(50, 51, 52 + r / 32, 16 * (r % 32) + 8 + 3);
      blocker = vpn_of(50, 60, 8 * r, 0);
      line = line_of(root, target, 3);
      held = line_of(root, blocker, 2);
      wait_quiet(8);

      // trigger a prefetch of the target line and hold it
      l2.hold[line] = 1;
      if (error)
        l2.error_plan[line] = 4'(1 << (2 * (r % 2) + 1)) | (r % 3 == 0 ? 4'b1010 : 4'b0000);
      serial = tlb.offer(trigger, root, 4'h1);
      wait_answer(serial);
      wait_read_of(line, "joined read");
      from = l2.ar_line.size();

      // a prefetch outstanding with no walk in flight
      if (r == 0) begin
        wait_cycles(20);
        reg_read(STATUS, status);
        if (status[1] != 1'b0)
          fail("STATUS[1] is 1 with a prefetch read outstanding");
      end

      // fill the slots below the target slot, then send the joining walk
      reg_read(MERGED, merged);
      ptw_ref::write_word(entry_of(root, target, 3), page_leaf(28'h0e80000 + 28'(r)));
      l2.hold[held] = 1;
      for (int i = 0; i < r % slots; i++)
        blockers.push_back(tlb.offer(blocker, root, 4'(i)));
      if (error)
        joined = tlb.offer_expect(target, root, 4'hf, fault_of(4'hf, 3, 4));
      else
        joined = tlb.offer(target, root, 4'hf);
      start = walk_edge;
      while (!tlb.accept_edge.exists(joined) && walk_edge - start < 400)
        @(posedge clk_walk);
      wait_cycles(120);
      if (tlb.done(joined))
        fail($sformatf("joined round %0d: the walk was answered before the prefetch read returned", r));

      // every blocker but the first and the joining walk wait on a read in flight
      begin
        bit [31:0] now;
        reg_read(MERGED, now);
        if (now - merged != 32'(r % slots == 0 ? 1 : r % slots))
          fail($sformatf("joined round %0d: %0d lookups merged, expected %0d", r, now - merged,
                         r % slots == 0 ? 1 : r % slots));
      end

      // release the prefetch, then the blockers
      l2.hold.delete(line);
      wait_answer(joined);
      l2.hold.delete(held);
      foreach (blockers[i])
        wait_answer(blockers[i]);
      wait_quiet(8);
      l2.error_plan.delete(line);
      if (l2.reads_of(line, from) != (error ? 0 : 1))
        fail($sformatf("joined round %0d (slot %0d, %s): line read %0d more times, expected %0d", r, r % slots,
                       error ? "error line" : "faulting line", l2.reads_of(line, from), error ? 0 : 1));
    end
    note($sformatf("demand fault: joined retry and error line in each of %0d slots", slots));
  endtask

  // Fault refetches of lines in way 1 and way 0 run at once on high IDs. Each must go back
  // into its own way, so the other line of each set stays cached.
  task automatic refetch_ways(bit [27:0] root, int held_count);
    bit [27:0] pages [4];
    bit [35:0] vpn [4];
    bit [33:0] lines [4];
    bit [33:0] held [5];
    int walks [$];
    int first_id, second_id;
    for (int i = 0; i < 4; i++) begin
      do
        pages[i] = new_page();
      while (pages[i][1:0] != 2'(i / 2));
      vpn[i] = vpn_of(70, 71, 10 + i, 80 + i);
      map(root, vpn[i], 2, ptw_ref::table_descriptor(pages[i]));
      for (int k = 0; k < 8; k++)
        ptw_ref::write_word(ptw_ref::entry_address(pages[i], 9'(80 + k)), page_leaf(28'h0f80000 + 28'(8 * i + k)));
      lines[i] = line_of(root, vpn[i], 3);
    end

    // X0 and X1 share a set, as do Y0 and Y1, and X1 and Y0 are cached with an invalid entry.
    // Start from an empty cache so that X0 and Y0 are placed in way 0.
    invalidate_all();
    ptw_ref::write_word(entry_of(root, vpn[1], 3), 64'd0);
    ptw_ref::write_word(entry_of(root, vpn[2], 3), 64'd0);
    idle_walk(vpn[0], root, 4'h1, "mmmm", "line X0");
    idle_walk(vpn[1], root, 4'h2, "hhhm", "line X1");
    idle_walk(vpn[2], root, 4'h3, "hhhm", "line Y0");
    idle_walk(vpn[3], root, 4'h4, "hhhm", "line Y1");
    idle_walk(vpn[0], root, 4'h5, "hhhh", "line X0 again");
    idle_walk(vpn[3], root, 4'h6, "hhhh", "line Y1 again");
    ptw_ref::write_word(entry_of(root, vpn[1], 3), page_leaf(28'h0f90001));
    ptw_ref::write_word(entry_of(root, vpn[2], 3), page_leaf(28'h0f90002));

    // occupy the lowest IDs with held reads
    for (int k = 0; k < held_count; k++)
      map(root, vpn_of(70, 72, 8 * k, 0), 2, ptw_ref::leaf_descriptor(2, 28'h0fa0000 + 28'(k << 9)));
    idle_walk(vpn_of(70, 72, 8 * 60, 0), root, 4'h7, "h???", "path of the held reads");
    for (int k = 0; k < held_count; k++) begin
      held[k] = line_of(root, vpn_of(70, 72, 8 * k, 0), 2);
      l2.hold[held[k]] = 1;
      walks.push_back(tlb.offer(vpn_of(70, 72, 8 * k, 0), root, 4'(k)));
    end
    for (int k = 0; k < held_count; k++)
      wait_read_of(held[k], "refetch ways");

    // both refetches in flight, released way 1 first
    l2.hold[lines[1]] = 1;
    l2.hold[lines[2]] = 1;
    walks.push_back(tlb.offer(vpn[1], root, 4'h8));
    wait_read_of(lines[1], "refetch of X1");
    walks.push_back(tlb.offer(vpn[2], root, 4'h9));
    wait_read_of(lines[2], "refetch of Y0");
    first_id = l2.find_line(lines[1]);
    second_id = l2.find_line(lines[2]);
    wait_cycles(10);
    l2.hold.delete(lines[1]);
    wait_cycles(10);
    l2.hold.delete(lines[2]);
    wait_cycles(20);
    for (int k = 0; k < held_count; k++)
      l2.hold.delete(held[k]);
    foreach (walks[i])
      wait_answer(walks[i]);
    note($sformatf("demand fault: refetches of way 1 and way 0 on IDs %0d and %0d", first_id, second_id));
    for (int i = 0; i < 4; i++)
      idle_walk(vpn[i], root, 4'(10 + i), "hhhh", $sformatf("line %s%0d after the refetches", i < 2 ? "X" : "Y", i % 2));
  endtask

  // With seven IDs held and only one free, a miss is issued at once.
  task automatic lone_free_id(bit [27:0] root);
    bit [33:0] held [8];
    bit [33:0] line;
    bit [35:0] vpn;
    int walks [$];
    int free_id, serial, found;
    for (int k = 0; k < 9; k++)
      map(root, vpn_of(70, 73, 8 * k, 0), 2, ptw_ref::leaf_descriptor(2, 28'h0fb0000 + 28'(k << 9)));
    idle_walk(vpn_of(70, 73, 8 * 60, 0), root, 4'h0, "????", "path of the held reads");
    for (int k = 0; k < 8; k++) begin
      held[k] = line_of(root, vpn_of(70, 73, 8 * k, 0), 2);
      l2.hold[held[k]] = 1;
      walks.push_back(tlb.offer(vpn_of(70, 73, 8 * k, 0), root, 4'(k)));
    end
    for (int k = 0; k < 8; k++)
      wait_read_of(held[k], "lone free ID");

    // release the read on ID 1 alone
    free_id = 1;
    l2.hold.delete(l2.reads[free_id].line);
    while (l2.reads[free_id].busy)
      @(posedge clk_walk);
    wait_cycles(10);
    vpn = vpn_of(70, 73, 8 * 8, 0);
    line = line_of(root, vpn, 2);
    serial = tlb.offer(vpn, root, 4'h8);
    wait_cycles(60);
    found = ar_index(line, 0);
    if (!tlb.accept_edge.exists(serial))
      fail("lone free ID: the request was not taken");
    else if (found < 0)
      fail($sformatf("lone free ID: no read issued on the free ID %0d within 60 cycles of the request", free_id));
    else if (l2.ar_shown[found] - tlb.accept_edge[serial] > 20)
      fail($sformatf("lone free ID: read shown %0d edges after the request was taken", l2.ar_shown[found] - tlb.accept_edge[serial]));
    foreach (held[k])
      l2.hold.delete(held[k]);
    foreach (walks[i])
      wait_answer(walks[i]);
    wait_answer(serial);
    wait_quiet(8);
  endtask

  // ------------------------------------------------------------------
  // evictions and interleaved lines

  task automatic test_evict_interleave();
    bit [27:0] root, l2_table;
    bit [27:0] tables [4];
    bit [35:0] vpn [4];
    root = new_page();
    reg_write(CTRL, ctrl_value(1, 1, 0));
    l2.latency_min = 6;
    l2.latency_max = 6;

    // lines of one set with tags 0x0a0, 0x050, 0x300 and 0x0f0
    note("evict: lines of one set");
    tables = '{{26'h00000a0, 2'b01}, {26'h0000050, 2'b01}, {26'h0000300, 2'b01}, {26'h00000f0, 2'b01}};
    for (int t = 0; t < 4; t++) begin
      vpn[t] = vpn_of(30, 31, 32 + t, 8 * 5 + t);
      ptw_ref::write_word(entry_of(root, vpn[t], 2), ptw_ref::table_descriptor(tables[t]));
      for (int i = 0; i < 8; i++)
        ptw_ref::write_word(ptw_ref::entry_address(tables[t], 9'(40 + i)),
                            page_leaf(28'h0d00000 + 28'(64 * t + 8 * i), 10'(10'b01_0000_0001 + t)));
    end
    idle_walk(vpn[0], root, 4'h1, "mmmm", "line A");
    idle_walk(vpn[1], root, 4'h2, "hhhm", "line C, tag not a superset");
    idle_walk(vpn[0], root, 4'h3, "hhhh", "line A again");
    idle_walk(vpn[2], root, 4'h4, "hhhm", "line B evicts the older line");
    idle_walk(vpn[1], root, 4'h5, "hhhm", "line C was evicted");
    idle_walk(vpn[3], root, 4'h6, "hhhm", "tag equal to the union");
    for (int i = 0; i < 8; i++)
      idle_walk({vpn[2][35:3], 3'(i)}, root, 4'h7, "hhh?", "every entry of line B");
    invalidate_all();
    for (int t = 0; t < 4; t++)
      idle_walk(vpn[t], root, 4'(8 + t), t == 0 ? "mmmm" : "hhhm", "after invalidate-all");

    // A0 B0 A1 B1 with requests around A's last beat
    note("interleave: two lines in consecutive cycles");
    for (int round = 0; round < 6; round++) begin
      bit [35:0] a_vpn, b_vpn;
      bit [33:0] line_a, line_b;
      bit [27:0] a_table, b_table;
      int za, zb, f, extra [$];
      a_table = new_page();
      b_table = new_page();
      a_vpn = vpn_of(40, 41, 2 * round, 8 * round + 1);
      b_vpn = vpn_of(40, 41, 2 * round + 1, 8 * (round + 8) + 2);
      map(root, a_vpn, 2, ptw_ref::table_descriptor(a_table));
      map(root, b_vpn, 2, ptw_ref::table_descriptor(b_table));
      for (int i = 0; i < 128; i++) begin
        ptw_ref::write_word(ptw_ref::entry_address(a_table, 9'(i)), page_leaf(28'h0e00000 + 28'(i) + 28'(256 * round), 10'b01_0000_0101));
        ptw_ref::write_word(ptw_ref::entry_address(b_table, 9'(i)), page_leaf(28'h0f00000 + 28'(3 * i) + 28'(256 * round), 10'b11_1100_1001) | (64'd1 << 53));
      end
      idle_walk({a_vpn[35:9], 9'd63}, root, 4'h0, "????", "path to A");
      idle_walk({b_vpn[35:9], 9'd63}, root, 4'h0, "????", "path to B");
      wait_quiet(10);
      line_a = line_of(root, a_vpn, 3);
      line_b = line_of(root, b_vpn, 3);
      l2.hold[line_a] = 1;
      l2.hold[line_b] = 1;
      za = tlb.offer(a_vpn, root, 4'h1);
      zb = tlb.offer(b_vpn, root, 4'h2);
      while (l2.find_line(line_a) < 0 || l2.find_line(line_b) < 0)
        @(posedge clk_walk);
      wait_cycles(8);
      f = walk_edge + 10;
      void'(l2.schedule_pair(line_a, line_b, f - 2));
      l2.hold.delete(line_a);
      l2.hold.delete(line_b);

      // requests taken around the edge A completes, some of them into line A
      extra.push_back(tlb.offer({a_vpn[35:3], 3'd4}, root, 4'h3, f + round % 3 - 1));
      extra.push_back(tlb.offer({b_vpn[35:3], 3'd5}, root, 4'h4, f + round % 3));
      extra.push_back(tlb.offer({a_vpn[35:3], 3'd6}, root, 4'h5, f + 2));
      wait_answer(za);
      wait_answer(zb);
      foreach (extra[i])
        wait_answer(extra[i]);
      l2.hold.delete(line_a);
      l2.hold.delete(line_b);
      if (l2.end_edge_of(line_a, f - 2) != f)
        note($sformatf("interleave round %0d: A ended at %0d, planned %0d", round, l2.end_edge_of(line_a, f - 2), f));

      // every entry of both lines, later and again
      for (int pass = 0; pass < 2; pass++)
        for (int i = 0; i < 8; i++) begin
          void'(tlb.offer({a_vpn[35:3], 3'(i)}, root, 4'(i)));
          void'(tlb.offer({b_vpn[35:3], 3'(i)}, root, 4'(8 + i)));
        end
      wait_quiet(10);
      note($sformatf("interleave round %0d done", round));
    end
    check_counter_rules("evict and interleave");
  endtask

  // ------------------------------------------------------------------
  // walk reset with a read of the same line outstanding

  // find the read that ended on an ID at or after an edge
  function automatic int end_index(int id, int from_edge);
    foreach (l2.end_id[i])
      if (l2.end_id[i] == id && l2.end_edge[i] >= from_edge)
        return i;
    return -1;
  endfunction

  task automatic test_walk_reset_same_line();
    bit [27:0] base;
    bit [35:0] vpn;
    bit [39:0] entry_address;
    bit [63:0] entry, stale;
    bit [33:0] line, stale_line;
    bit [27:0] other_base [7];
    bit [35:0] other_vpn [7];
    int first, second, old_id, new_id, serial, later, start, old_end, new_end;

    // map line L and a cold level 0 line for each of seven other walks
    base = 28'h0001000;
    vpn = 36'd0;
    map(base, vpn, 3, page_leaf(28'h00a0000));
    line = line_of(base, vpn, 0);
    for (int i = 0; i < 7; i++) begin
      other_base[i] = 28'h0002000 + 28'(i);
      other_vpn[i] = vpn_of(8 * (i + 1), i, i, i);
      map(other_base[i], other_vpn[i], 3, page_leaf(28'h00b0000 + 28'(8 * i)));
    end

    // The old read of L carries a level 0 entry that points at an empty table. The entry is
    // restored once that read is on the bus, so a walk that used the old beats would fault.
    entry_address = entry_of(base, vpn, 0);
    entry = ptw_ref::read_word(entry_address);
    stale = ptw_ref::table_descriptor(new_page());
    stale_line = ptw_ref::line_of(ptw_ref::entry_address(stale[39:12], ptw_ref::level_index(vpn, 1)));
    ptw_ref::write_word(entry_address, stale);

    // issue the first read of L and hold its beats
    note("walk_reset_same_line: first walk, read of L held");
    l2.hold_all = 1;
    start = walk_edge;
    void'(tlb.offer(vpn, base, 4'h1));
    while (ar_index(line, start) < 0 && walk_edge - start < 200)
      @(posedge clk_walk);
    first = ar_index(line, start);
    if (first < 0) begin
      fail("walk_reset_same_line: line L was never read");
      return;
    end
    old_id = l2.ar_id[first];
    note($sformatf("walk_reset_same_line: AR of L %h on ID %0d at edge %0d", {line, 6'd0}, old_id, l2.ar_edge[first]));
    ptw_ref::write_word(entry_address, entry);
    if (l2.reads[old_id].data[0] !== stale)
      fail("walk_reset_same_line: the old read does not carry the stale entry");

    // reset the walk domain alone
    wait_cycles(4);
    walk_reset(4);
    tlb.drop_queue();
    rebase();

    // Offer the same request during the sweep, so that req_valid is high while req_ready is low.
    serial = tlb.offer(vpn, base, 4'h2);
    wait_walk_ready();
    start = walk_edge;
    while (!tlb.accept_edge.exists(serial) && walk_edge - start < 20)
      @(posedge clk_walk);
    if (!tlb.accept_edge.exists(serial)) begin
      fail("walk_reset_same_line: the request on offer was not taken when req_ready rose");
      return;
    end
    if (tlb.accept_edge[serial] != walk_ready_edge)
      fail($sformatf("walk_reset_same_line: request taken at edge %0d, req_ready first high at %0d",
                     tlb.accept_edge[serial], walk_ready_edge));
    note($sformatf("walk_reset_same_line: request taken at edge %0d, %0d edges after the reset ended",
                   tlb.accept_edge[serial], tlb.accept_edge[serial] - walk_rise));
    reg_expect(REQUESTS, 32'd1, "walk_reset_same_line: REQUESTS after the sweep");

    // wait for the second read of L
    start = walk_edge;
    while (ar_index(line, walk_rise) < 0 && walk_edge - start < 200)
      @(posedge clk_walk);
    second = ar_index(line, walk_rise);
    if (second < 0) begin
      fail("walk_reset_same_line: line L was not read again after the walk reset");
      return;
    end
    new_id = l2.ar_id[second];
    note($sformatf("walk_reset_same_line: second AR of L on ID %0d at edge %0d", new_id, l2.ar_edge[second]));
    if (new_id == old_id)
      fail($sformatf("walk_reset_same_line: second read of L reuses ID %0d before its RLAST", old_id));
    if (end_index(old_id, l2.ar_edge[first]) >= 0 || !l2.reads[old_id].busy)
      fail("walk_reset_same_line: the old read ended before the second read of L");

    // take every free ID with cold lines and leave one walk waiting for an ID
    for (int i = 0; i < 7; i++)
      void'(tlb.offer(other_vpn[i], other_base[i], 4'(3 + i)));
    start = walk_edge;
    while (l2.outstanding() < 7 && walk_edge - start < 300)
      @(posedge clk_walk);
    wait_cycles(40);
    if (l2.outstanding() != 7)
      fail($sformatf("walk_reset_same_line: %0d new reads outstanding beside the old read, expected 7",
                     l2.outstanding()));
    for (int i = second; i < l2.ar_id.size(); i++)
      if (l2.ar_id[i] == old_id)
        fail($sformatf("walk_reset_same_line: AR %h on ID %0d before its RLAST", {l2.ar_line[i], 6'd0}, old_id));

    // release the two beats of the old read
    note("walk_reset_same_line: releasing the old read");
    start = walk_edge;
    l2.script.push_back(old_id);
    l2.script.push_back(old_id);
    l2.script_edge = walk_edge + 2;
    while (end_index(old_id, start) < 0 && walk_edge - start < 20)
      @(posedge clk_walk);
    if (end_index(old_id, start) < 0) begin
      fail("walk_reset_same_line: the beats of the old read were not taken");
      return;
    end
    old_end = l2.end_edge[end_index(old_id, start)];
    if (old_end - l2.end_first[end_index(old_id, start)] != 1)
      fail($sformatf("walk_reset_same_line: old beats taken at edges %0d and %0d, expected back to back",
                     l2.end_first[end_index(old_id, start)], old_end));

    // check that the old beats woke nothing and freed their ID
    wait_cycles(30);
    if (tlb.done(serial))
      fail("walk_reset_same_line: the new walk was answered from the old read");
    if (l2.outstanding() != 8)
      fail($sformatf("walk_reset_same_line: %0d reads outstanding after the old RLAST, expected 8 with the waiting walk",
                     l2.outstanding()));
    for (int i = second; i < l2.ar_id.size(); i++)
      if (l2.ar_id[i] == old_id && l2.ar_edge[i] <= old_end)
        fail($sformatf("walk_reset_same_line: AR on ID %0d at edge %0d, its RLAST at %0d", old_id, l2.ar_edge[i],
                       old_end));

    // A walk through L now waits on the new read. It would hit on L if the old beats had
    // been installed.
    later = tlb.offer(vpn, base, 4'hb);
    wait_cycles(30);
    if (l2.reads_of(line, first) != 2)
      fail($sformatf("walk_reset_same_line: line L read %0d times with its new read in flight", l2.reads_of(line, first)));

    // answer every later read normally
    note("walk_reset_same_line: answering the new reads");
    l2.hold_all = 0;
    wait_answer(serial, 1000);
    if (!tlb.done(serial))
      return;
    if (tlb.answer[serial] !== ptw_ref::walk(vpn, base, 4'h2).rsp)
      fail($sformatf("walk_reset_same_line: new walk answered %s", decode(tlb.answer[serial])));
    if (end_index(new_id, l2.ar_edge[second]) < 0) begin
      fail("walk_reset_same_line: no RLAST of the new read of L");
    end else begin
      new_end = l2.end_edge[end_index(new_id, l2.ar_edge[second])];
      if (tlb.shown_edge[serial] <= new_end)
        fail($sformatf("walk_reset_same_line: rsp_valid rose at edge %0d, before the RLAST of ID %0d at %0d",
                       tlb.shown_edge[serial], new_id, new_end));
    end
    wait_answer(later, 1000);
    if (tlb.done(later) && tlb.answer[later] !== ptw_ref::walk(vpn, base, 4'hb).rsp)
      fail($sformatf("walk_reset_same_line: later walk answered %s", decode(tlb.answer[later])));
    wait_quiet(10);
    if (l2.reads_of(stale_line) != 0)
      fail("walk_reset_same_line: the table of the old entry was read");
    if (l2.reads_of(line, first) != 2)
      fail($sformatf("walk_reset_same_line: line L read %0d times", l2.reads_of(line, first)));
    reg_expect(STATUS, 32'h2, "walk_reset_same_line: STATUS[1] at the end", 32'h2);
    expect_counters(9, -1, -1, -1, -1, -1, -1, -1, 0, 0, "walk_reset_same_line");
    check_counter_rules("walk_reset_same_line");
  endtask

  // Each test runs in its own process. This keeps the generated functions small, which
  // shortens the C++ build.
  bit started = 0;
  bit finished = 0;

  initial begin
    wait (started);
    if (test == "workload") begin
      test_workload();
      finished = 1;
    end
  end

  initial begin
    wait (started);
    if (test == "random") begin
      test_random();
      finished = 1;
    end
  end

  initial begin
    wait (started);
    if (test == "merge") begin
      test_merge();
      finished = 1;
    end
  end

  initial begin
    wait (started);
    if (test == "prefetch") begin
      test_prefetch();
      finished = 1;
    end
  end

  initial begin
    wait (started);
    if (test == "invalidate") begin
      test_invalidate();
      finished = 1;
    end
  end

  initial begin
    wait (started);
    if (test == "registers") begin
      test_registers();
      finished = 1;
    end
  end

  initial begin
    wait (started);
    if (test == "axi_errors") begin
      test_axi_errors();
      finished = 1;
    end
  end

  initial begin
    wait (started);
    if (test == "resets") begin
      test_walk_reset_same_line();
      test_resets();
      finished = 1;
    end
  end

  initial begin
    wait (started);
    if (test == "reset_transfer") begin
      test_reset_transfer();
      finished = 1;
    end
  end

  initial begin
    wait (started);
    if (test == "demand_fault") begin
      test_demand_fault();
      finished = 1;
    end
  end

  initial begin
    wait (started);
    if (test == "evict_interleave") begin
      test_evict_interleave();
      finished = 1;
    end
  end

  initial begin
    wait (started);
    if (test == "walk_reset_same_line") begin
      test_walk_reset_same_line();
      finished = 1;
    end
  end

  initial begin
    wait (started);
    if (!(test inside {"workload", "random", "merge", "prefetch", "invalidate", "registers", "axi_errors",
                       "resets", "reset_transfer", "demand_fault", "evict_interleave", "walk_reset_same_line"})) begin
      fail($sformatf("unknown test %s", test));
      finished = 1;
    end
  end

  // ------------------------------------------------------------------
  // run

  initial begin
    int model_errors;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    void'($urandom(seed));
    note($sformatf("test %s seed %0d, clk_walk %0.3f ns", test, seed, period));

    model_errors = ptw_ref::self_check();
    if (model_errors != 0)
      fail($sformatf("reference model self-check: %0d errors", model_errors));

    power_on();
    note("power-on reset done");

    started = 1;
    while (!finished)
      @(posedge clk_walk);

    wait_quiet(16);
    foreach (tlb.open[i])
      fail($sformatf("walk %0d (vpn %h base %h tag %0d, taken at %0d) never answered, expected %s", tlb.open[i].serial,
                     tlb.open[i].vpn, tlb.open[i].base, tlb.open[i].tag, tlb.open[i].accept_edge,
                     decode(tlb.open[i].expected)));
    note($sformatf("%0d walks taken, %0d answered, %0d discarded by resets, %0d reads", tlb.accepted,
                   tlb.answered, tlb.discarded, l2.ar_line.size()));
    note($sformatf("%0d register accesses, slowest cfg_ack %0d clk_cfg edges after cfg_req", cfg.accesses,
                   cfg.worst_wait));
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d checks failed", errors);
    $finish;
  end

endmodule
