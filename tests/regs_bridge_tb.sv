// Register port unit testbench

`timescale 1ns/1ps

module regs_bridge_tb;

  localparam int WALK_SLOTS = 16;
  localparam int COUNTERS = 10;
  localparam logic [31:0] CTRL_RESET = 32'h0000_3F07;
  localparam logic [31:0] CTRL_MASK = 32'h0000_7F07;
  localparam real CFG_PERIOD = 10.0;
  localparam real WALK_PERIOD = 1.25;
  localparam int MAX_ACK_EDGES = 8;

  logic clk_cfg = 1'b0;
  logic clk_walk = 1'b0;
  logic rst_cfg_n = 1'b0;
  logic rst_walk_n = 1'b0;
  logic scan_en = 1'b0;

  logic        cfg_req = 1'b0;
  logic        cfg_write = 1'b0;
  logic [7:0]  cfg_addr = 8'd0;
  logic [31:0] cfg_wdata = 32'd0;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;

  logic        rst_cfg;
  logic        rst_walk;
  logic        access_valid;
  logic        access_write;
  logic [7:0]  access_addr;
  logic [31:0] access_wdata;
  logic [31:0] access_rdata;

  logic        walker_enable;
  logic        cache_enable;
  logic        prefetch_enable;
  logic [3:0]  axi_cache;
  logic [2:0]  axi_prot;
  logic        invalidate_request;
  logic        invalidate_busy = 1'b0;
  logic        walker_idle = 1'b1;

  logic [COUNTERS-1:0] events = '0;
  logic        error_valid = 1'b0;
  logic [1:0]  error_resp = 2'b00;
  logic [2:0]  error_id = 3'b000;
  logic [33:0] error_line = 34'd0;

  logic         ram_ce = 1'b0;
  logic         ram_we = 1'b0;
  logic [7:0]   ram_addr = 8'd0;
  logic [127:0] data_wdata = '0;
  logic [127:0] data_rdata;
  logic [33:0]  tag_wdata = '0;
  logic [33:0]  tag_rdata;

  // Run state
  int    checks = 0;
  int    failures = 0;
  int    phase_ps = 370;
  int    seed = 1;
  bit    events_on = 1'b0;
  int    event_density = 4;
  int    expected_count [COUNTERS];
  bit    access_open = 1'b0;
  int    strobes = 0;
  int    invalidate_pulses = 0;
  int    worst_latency = 0;
  real   request_time;
  real   ack_time;
  real   done_time;

  // Clocks
  initial begin
    forever #(CFG_PERIOD / 2.0) clk_cfg = ~clk_cfg;
  end

  initial begin
    void'($value$plusargs("phase_ps=%d", phase_ps));
    #(phase_ps / 1000.0);
    forever #(WALK_PERIOD / 2.0) clk_walk = ~clk_walk;
  end

  // Design under test
  ptw_reset_sync u_cfg_reset (
    .clk      (clk_cfg),
    .rst_n_pin(rst_cfg_n),
    .rst      (rst_cfg)
  );

  ptw_reset_sync u_walk_reset (
    .clk      (clk_walk),
    .rst_n_pin(rst_walk_n),
    .rst      (rst_walk)
  );

  ptw_cfg_bridge u_bridge (
    .clk_cfg     (clk_cfg),
    .rst_cfg     (rst_cfg),
    .cfg_req     (cfg_req),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_ack     (cfg_ack),
    .cfg_rdata   (cfg_rdata),
    .clk_walk    (clk_walk),
    .rst_walk    (rst_walk),
    .access_valid(access_valid),
    .access_write(access_write),
    .access_addr (access_addr),
    .access_wdata(access_wdata),
    .access_rdata(access_rdata)
  );

  ptw_regs #(
    .WALK_SLOTS(WALK_SLOTS)
  ) u_regs (
    .clk               (clk_walk),
    .rst               (rst_walk),
    .scan_en           (scan_en),
    .access_valid      (access_valid),
    .access_write      (access_write),
    .access_addr       (access_addr),
    .access_wdata      (access_wdata),
    .access_rdata      (access_rdata),
    .walker_enable     (walker_enable),
    .cache_enable      (cache_enable),
    .prefetch_enable   (prefetch_enable),
    .axi_cache         (axi_cache),
    .axi_prot          (axi_prot),
    .invalidate_request(invalidate_request),
    .invalidate_busy   (invalidate_busy),
    .walker_idle       (walker_idle),
    .event_request     (events[0]),
    .event_lookup      (events[1]),
    .event_hit         (events[2]),
    .event_miss        (events[3]),
    .event_merged      (events[4]),
    .event_read        (events[5]),
    .event_prefetch    (events[6]),
    .event_prefetch_hit(events[7]),
    .event_fault       (events[8]),
    .event_axi_error   (events[9]),
    .error_valid       (error_valid),
    .error_resp        (error_resp),
    .error_id          (error_id),
    .error_line        (error_line)
  );

  ptw_data_ram u_data_ram (
    .clk  (clk_walk),
    .ce   (ram_ce),
    .we   (ram_we),
    .addr (ram_addr),
    .wdata(data_wdata),
    .rdata(data_rdata)
  );

  ptw_tag_ram u_tag_ram (
    .clk  (clk_walk),
    .ce   (ram_ce),
    .we   (ram_we),
    .addr (ram_addr),
    .wdata(tag_wdata),
    .rdata(tag_rdata)
  );

  // Checks
  function automatic void check(bit condition, string what);
    checks++;
    if (!condition) begin
      failures++;
      if (failures <= 25) begin
        $display("[%0t] FAIL %s", $time, what);
      end
    end
  endfunction

  function automatic void check_word(string what, logic [31:0] got, logic [31:0] want);
    check(got === want, $sformatf("%s: read %08h, expected %08h", what, got, want));
  endfunction

  // Drive events and keep the expected counts
  always @(posedge clk_walk) begin
    for (int i = 0; i < COUNTERS; i++) begin
      if (rst_walk) begin
        expected_count[i] = 0;
      end else if (events[i]) begin
        expected_count[i] = expected_count[i] + 1;
      end
    end
    for (int i = 0; i < COUNTERS; i++) begin
      events[i] <= events_on && ($urandom_range(15) < event_density);
    end
  end

  // Watch the walk-side strobes
  always @(posedge clk_walk) begin
    if (access_valid) begin
      strobes++;
    end
    if (invalidate_request) begin
      invalidate_pulses++;
    end
  end

  logic previous_valid = 1'b0;
  logic previous_invalidate = 1'b0;
  always @(posedge clk_walk) begin
    check(!(previous_valid && access_valid), "access_valid high for two cycles");
    check(!(previous_invalidate && invalidate_request), "invalidate_request high for two cycles");
    previous_valid <= access_valid;
    previous_invalidate <= invalidate_request;
  end

  // Watch the register port
  logic        previous_ack = 1'b0;
  logic [31:0] previous_rdata = 32'd0;
  int          edges_since_cfg_reset = 100;
  always @(negedge rst_cfg_n) begin
    edges_since_cfg_reset = 0;
  end

  always @(posedge clk_cfg) begin
    edges_since_cfg_reset++;
  end

  // Acknowledges up to the third edge of a cfg reset may belong to the dropped access
  always @(posedge clk_cfg) begin
    #0.1;
    if (cfg_ack && previous_ack) begin
      check(cfg_rdata === previous_rdata, "cfg_rdata changed while cfg_ack is high");
    end
    if (cfg_ack && !previous_ack && rst_cfg_n && edges_since_cfg_reset > 3) begin
      check(access_open, "cfg_ack rose with no access open");
    end
    previous_ack = cfg_ack;
    previous_rdata = cfg_rdata;
  end

  // Check that cfg_rdata changes only with a rising cfg_ack, and to 0 at the
  // edges where the cfg reset acts
  // The rule is not stated for a reset shorter than the minimum, so the
  // short-reset step turns this check off.
  bit          rdata_rule_on = 1'b1;
  logic        rdata_ack_before = 1'b0;
  logic [31:0] rdata_before = 32'd0;
  always @(posedge clk_cfg) begin
    logic reset_edge;
    reset_edge = rst_cfg;
    #0.1;
    if (rdata_rule_on && reset_edge) begin
      check(cfg_rdata === 32'd0, $sformatf("cfg_rdata %08h at an edge of a cfg reset", cfg_rdata));
    end else if (rdata_rule_on && cfg_rdata !== rdata_before && !(cfg_ack && !rdata_ack_before)) begin
      check(1'b0, $sformatf("cfg_rdata changed from %08h to %08h without a rising cfg_ack", rdata_before,
                            cfg_rdata));
    end
    rdata_ack_before = cfg_ack;
    rdata_before = cfg_rdata;
  end

  // Check that held words are stable when the other domain takes them
  // These look inside the bridge, because data stability is not visible at its ports.
  real         held_request_changed = -1.0e9;
  real         held_rdata_changed = -1.0e9;
  real         closest_rdata_change = 1.0e9;
  logic [40:0] last_held_request = '0;
  logic [31:0] last_held_rdata = '0;
  always @(posedge clk_cfg) begin
    #0.01;
    if ({u_bridge.held_write, u_bridge.held_addr, u_bridge.held_wdata} !== last_held_request) begin
      held_request_changed = $realtime - 0.01;
    end
    last_held_request = {u_bridge.held_write, u_bridge.held_addr, u_bridge.held_wdata};
  end

  always @(posedge clk_walk) begin
    #0.01;
    if (u_bridge.held_rdata !== last_held_rdata) begin
      held_rdata_changed = $realtime - 0.01;
    end
    last_held_rdata = u_bridge.held_rdata;
  end

  always @(posedge clk_walk) begin
    if (!rst_walk && u_bridge.start_access) begin
      check($realtime - held_request_changed >= 2.0,
            $sformatf("access taken %.3f ns after the held request changed",
                      $realtime - held_request_changed));
    end
  end

  always @(posedge clk_cfg) begin
    if (!rst_cfg && u_bridge.request_level && !cfg_ack && u_bridge.acknowledge_seen) begin
      if ($realtime - held_rdata_changed < closest_rdata_change) begin
        closest_rdata_change = $realtime - held_rdata_changed;
      end
      check($realtime - held_rdata_changed >= 15.0,
            $sformatf("read data taken %.3f ns after it changed", $realtime - held_rdata_changed));
    end
  end

  // Run one four-phase transfer
  // The master drops the access when its own reset pin falls.
  task automatic transfer(input logic write, input logic [7:0] addr, input logic [31:0] wdata,
                          output logic [31:0] rdata, output bit completed,
                          input bit check_latency = 1'b1, input bit align = 1'b1);
    int edges;
    completed = 1'b0;
    rdata = 32'd0;
    if (align) begin
      @(posedge clk_cfg);
      #1;
    end
    if (!rst_cfg_n) begin
      return;
    end
    cfg_write = write;
    cfg_addr = addr;
    cfg_wdata = wdata;
    cfg_req = 1'b1;
    access_open = 1'b1;
    request_time = $realtime;
    edges = 0;
    forever begin
      @(posedge clk_cfg or negedge rst_cfg_n);
      if (!rst_cfg_n) begin
        cfg_req = 1'b0;
        access_open = 1'b0;
        return;
      end
      #1;
      edges++;
      if (cfg_ack) begin
        break;
      end
      if (edges > 500) begin
        check(1'b0, $sformatf("no cfg_ack for address %02h", addr));
        cfg_req = 1'b0;
        access_open = 1'b0;
        return;
      end
    end
    ack_time = $realtime - 1.0;
    rdata = cfg_rdata;
    if (check_latency) begin
      check(edges - 1 <= MAX_ACK_EDGES,
            $sformatf("cfg_ack %0d edges after the request was seen", edges - 1));
      if (edges - 1 > worst_latency) begin
        worst_latency = edges - 1;
      end
    end
    access_open = 1'b0;
    cfg_req = 1'b0;
    forever begin
      @(posedge clk_cfg);
      #1;
      if (!cfg_ack) begin
        break;
      end
    end
    done_time = $realtime - 1.0;
    completed = 1'b1;
  endtask

  task automatic cfg_write_word(input logic [7:0] addr, input logic [31:0] value);
    logic [31:0] ignored;
    bit completed;
    transfer(1'b1, addr, value, ignored, completed);
    check(completed, $sformatf("write to %02h completed", addr));
  endtask

  task automatic cfg_read_word(input logic [7:0] addr, output logic [31:0] value);
    bit completed;
    transfer(1'b0, addr, 32'hDEAD_BEEF, value, completed);
    check(completed, $sformatf("read of %02h completed", addr));
  endtask

  task automatic expect_read(input logic [7:0] addr, input logic [31:0] want, input string what);
    logic [31:0] value;
    cfg_read_word(addr, value);
    check_word(what, value, want);
  endtask

  // Stop events and let the last ones land
  task automatic pause_events();
    events_on = 1'b0;
    repeat (3) @(posedge clk_walk);
  endtask

  task automatic expect_counters(input string what);
    logic [31:0] value;
    for (int i = 0; i < COUNTERS; i++) begin
      cfg_read_word(8'h20 + 8'(4 * i), value);
      check_word($sformatf("%s counter %0d", what, i), value, 32'(expected_count[i]));
    end
  endtask

  task automatic expect_error_record(input logic [31:0] error_word, input logic [31:0] address_word,
                                     input string what);
    expect_read(8'h0C, error_word, {what, " ERROR"});
    expect_read(8'h10, address_word, {what, " ERROR_ADDR"});
  endtask

  function automatic logic [31:0] error_word_of(logic [1:0] resp, logic [2:0] id, logic [33:0] line);
    return {1'b1, 1'b0, resp, 1'b0, id, 22'd0, line[33:32]};
  endfunction

  task automatic inject_error(input logic [1:0] resp, input logic [2:0] id, input logic [33:0] line);
    @(posedge clk_walk);
    #0.1;
    error_valid = 1'b1;
    error_resp = resp;
    error_id = id;
    error_line = line;
    @(posedge clk_walk);
    #0.1;
    error_valid = 1'b0;
  endtask

  // Reset pulses at the minimum length
  task automatic pulse_walk_reset(input real delay);
    #(delay);
    rst_walk_n = 1'b0;
    #(4.0 * WALK_PERIOD);
    rst_walk_n = 1'b1;
  endtask

  task automatic pulse_cfg_reset(input real delay);
    #(delay);
    rst_cfg_n = 1'b0;
    #(4.0 * CFG_PERIOD);
    rst_cfg_n = 1'b1;
  endtask

  task automatic wait_walk_reset_end();
    wait (rst_walk_n);
    repeat (3) @(posedge clk_walk);
  endtask

  task automatic wait_cfg_reset_end();
    wait (rst_cfg_n);
    repeat (3) @(posedge clk_cfg);
    #1;
  endtask

  // Check that cfg_ack stays low from the fourth edge of a cfg reset
  task automatic watch_cfg_reset();
    int edges;
    @(negedge rst_cfg_n);
    edges = 0;
    while (!rst_cfg_n || edges < 4) begin
      @(posedge clk_cfg);
      #0.1;
      edges++;
      if (edges >= 4) begin
        check(!cfg_ack, $sformatf("cfg_ack high at edge %0d of a cfg reset", edges));
      end
    end
  endtask

  task automatic expect_unmapped(input string what);
    for (int address = 32'h14; address < 32'h20; address += 4) begin
      expect_read(8'(address), 32'd0, $sformatf("%s unmapped %02h", what, address));
    end
    for (int address = 32'h48; address < 256; address += 4) begin
      expect_read(8'(address), 32'd0, $sformatf("%s unmapped %02h", what, address));
    end
  endtask

  task automatic power_on();
    rst_walk_n = 1'b0;
    rst_cfg_n = 1'b0;
    #(4.0 * CFG_PERIOD);
    rst_walk_n = 1'b1;
    rst_cfg_n = 1'b1;
    wait_cfg_reset_end();
    wait_walk_reset_end();
  endtask

  // ------------------------------------------------------------ test steps

  task automatic step_reset_values();
    $display("[%0t] step: reset values", $time);
    expect_read(8'h00, CTRL_RESET, "CTRL after reset");
    check({axi_prot, axi_cache, prefetch_enable, cache_enable, walker_enable} ===
          {3'b011, 4'b1111, 3'b111}, "CTRL outputs after reset");
    expect_read(8'h04, 32'd0, "CMD");
    expect_read(8'h08, {19'd0, 5'(WALK_SLOTS), 6'd0, walker_idle, invalidate_busy}, "STATUS");
    expect_error_record(32'd0, 32'd0, "after reset");
    expect_counters("after reset");
    foreach (expected_count[i]) begin
      check(expected_count[i] == 0, "model counts zero after reset");
    end
    expect_unmapped("after reset");
  endtask

  task automatic step_memories();
    logic [127:0] data_model [16];
    logic [33:0]  tag_model [16];
    logic [127:0] data_word;
    logic [33:0]  tag_word;
    logic [7:0]   address;
    $display("[%0t] step: macro models", $time);

    // Fill with ones, then overwrite
    for (int i = 0; i < 16; i++) begin
      @(posedge clk_walk);
      #0.1;
      ram_ce = 1'b1;
      ram_we = 1'b1;
      ram_addr = 8'(i * 17);
      data_wdata = '1;
      tag_wdata = '1;
      data_model[i] = '1;
      tag_model[i] = '1;
    end
    for (int i = 0; i < 16; i++) begin
      @(posedge clk_walk);
      #0.1;
      if (i > 0) begin
        check(data_rdata === '1 && tag_rdata === '1,
              $sformatf("macro write cycle at %02h returns the old word", (i - 1) * 17));
      end
      data_word = {$urandom, $urandom, $urandom, $urandom};
      tag_word = {$urandom, $urandom};
      ram_ce = 1'b1;
      ram_we = 1'b1;
      ram_addr = 8'(i * 17);
      data_wdata = data_word;
      tag_wdata = tag_word;
      data_model[i] = data_word;
      tag_model[i] = tag_word;
    end
    @(posedge clk_walk);
    #0.1;
    check(data_rdata === '1 && tag_rdata === '1, "macro write cycle at f0 returns the old word");

    // Read back and mix
    ram_we = 1'b0;
    for (int step = 0; step < 300; step++) begin
      int index;
      index = $urandom_range(15);
      address = 8'(index * 17);
      ram_addr = address;
      ram_we = ($urandom_range(2) == 0);
      data_word = data_model[index];
      tag_word = tag_model[index];
      if (ram_we) begin
        data_wdata = {$urandom, $urandom, $urandom, $urandom};
        tag_wdata = {$urandom, $urandom};
        data_model[index] = data_wdata;
        tag_model[index] = tag_wdata;
      end
      @(posedge clk_walk);
      #0.1;
      check(data_rdata === data_word, $sformatf("data macro word %02h", address));
      check(tag_rdata === tag_word, $sformatf("tag macro word %02h", address));
    end
    ram_ce = 1'b0;
    ram_we = 1'b0;
  endtask

  task automatic step_registers();
    logic [31:0] value;
    logic [31:0] ctrl;
    $display("[%0t] step: CTRL, STATUS and ignored writes", $time);
    for (int i = 0; i < 24; i++) begin
      value = $urandom;
      cfg_write_word(8'h00, value);
      ctrl = value & CTRL_MASK;
      expect_read(8'h00, ctrl, "CTRL readback");
      check({axi_prot, axi_cache, prefetch_enable, cache_enable, walker_enable} ===
            {ctrl[14:12], ctrl[11:8], ctrl[2:0]}, "CTRL outputs");
    end

    // Address bits [1:0] are ignored
    cfg_write_word(8'h03, 32'h0000_5A05);
    expect_read(8'h01, 32'h0000_5A05, "CTRL through byte address 01");
    ctrl = 32'h0000_5A05;

    // Writes outside CTRL, CMD and ERROR change nothing
    cfg_write_word(8'h08, '1);
    cfg_write_word(8'h10, '1);
    cfg_write_word(8'h24, '1);
    cfg_write_word(8'h14, '1);
    cfg_write_word(8'hFC, '1);
    cfg_write_word(8'h0C, 32'h7FFF_FFFF);
    expect_read(8'h00, ctrl, "CTRL after ignored writes");
    expect_read(8'h14, 32'd0, "unmapped after write");
    expect_read(8'hFC, 32'd0, "unmapped after write");
    expect_error_record(32'd0, 32'd0, "after ignored writes");
    check(invalidate_pulses == 0, "no invalidate from ignored writes");

    for (int combination = 0; combination < 4; combination++) begin
      invalidate_busy = combination[0];
      walker_idle = combination[1];
      expect_read(8'h08, {19'd0, 5'(WALK_SLOTS), 6'd0, walker_idle, invalidate_busy}, "STATUS");
    end
    invalidate_busy = 1'b0;
    walker_idle = 1'b1;
  endtask

  task automatic step_counters();
    $display("[%0t] step: event counters", $time);
    for (int round = 0; round < 4; round++) begin
      event_density = (round == 3) ? 16 : 2 + 4 * round;
      events_on = 1'b1;
      repeat (300 + 100 * round) @(posedge clk_walk);
      pause_events();
      expect_counters($sformatf("round %0d", round));
    end
    expect_unmapped("with counts");

    // Clear, with and without the invalidate
    cfg_write_word(8'h04, 32'h0000_0002);
    foreach (expected_count[i]) begin
      expected_count[i] = 0;
    end
    expect_counters("after clear");
    check(invalidate_pulses == 0, "clear alone gives no invalidate");
    cfg_write_word(8'h04, 32'h0000_0001);
    check(invalidate_pulses == 1, "CMD[0] gives one invalidate pulse");
    expect_read(8'h04, 32'd0, "CMD reads 0");
    events_on = 1'b1;
    repeat (200) @(posedge clk_walk);
    pause_events();
    expect_counters("after invalidate");
    cfg_write_word(8'h04, 32'h0000_0003);
    foreach (expected_count[i]) begin
      expected_count[i] = 0;
    end
    check(invalidate_pulses == 2, "CMD = 3 gives one more invalidate pulse");
    expect_counters("after clear with invalidate");
    cfg_write_word(8'h04, 32'hFFFF_FFFC);
    check(invalidate_pulses == 2, "CMD upper bits do nothing");
    events_on = 1'b1;
    repeat (150) @(posedge clk_walk);
    pause_events();
    expect_counters("after CMD upper bits");
  endtask

  task automatic step_error_record();
    logic [33:0] first_line;
    logic [33:0] second_line;
    logic [33:0] third_line;
    $display("[%0t] step: ERROR record", $time);
    first_line = {2'b10, 32'h1234_5678};
    second_line = {2'b01, 32'h0BAD_F00D};
    third_line = {2'b11, 32'hCAFE_0040};
    inject_error(2'b10, 3'd5, first_line);
    expect_error_record(error_word_of(2'b10, 3'd5, first_line), first_line[31:0], "first error");
    expect_unmapped("with an error recorded");
    inject_error(2'b11, 3'd2, second_line);
    expect_error_record(error_word_of(2'b10, 3'd5, first_line), first_line[31:0],
                        "second error ignored");
    cfg_write_word(8'h0C, 32'h7FFF_FFFF);
    expect_error_record(error_word_of(2'b10, 3'd5, first_line), first_line[31:0],
                        "write without bit 31");
    cfg_write_word(8'h0C, 32'h8000_0000);
    expect_error_record(32'd0, 32'd0, "after clear");
    inject_error(2'b11, 3'd7, third_line);
    expect_error_record(error_word_of(2'b11, 3'd7, third_line), third_line[31:0], "third error");

    // Clear and a new error at the same edge
    fork
      cfg_write_word(8'h0C, 32'h8000_0000);
      begin
        @(posedge clk_walk);
        #0.1;
        while (!access_valid) begin
          @(posedge clk_walk);
          #0.1;
        end
        error_valid = 1'b1;
        error_resp = 2'b10;
        error_id = 3'd1;
        error_line = second_line;
        @(posedge clk_walk);
        #0.1;
        error_valid = 1'b0;
      end
    join
    expect_error_record(error_word_of(2'b10, 3'd1, second_line), second_line[31:0],
                        "error at the clear edge");
    cfg_write_word(8'h0C, 32'h8000_0000);
    expect_error_record(32'd0, 32'd0, "final clear");
  endtask

  task automatic step_walk_reset_idle();
    logic [33:0] line;
    $display("[%0t] step: walk reset while idle", $time);
    cfg_write_word(8'h00, 32'h0000_2102);
    line = {2'b01, 32'h0000_1000};
    inject_error(2'b11, 3'd3, line);
    events_on = 1'b1;
    repeat (100) @(posedge clk_walk);
    pause_events();
    pulse_walk_reset(0.3);
    wait_walk_reset_end();
    expect_read(8'h00, CTRL_RESET, "CTRL after walk reset");
    expect_error_record(32'd0, 32'd0, "after walk reset");
    expect_counters("after walk reset");
  endtask

  // Walk reset at every offset of a write
  task automatic step_walk_reset_write();
    logic [31:0] previous_ctrl;
    logic [31:0] value;
    logic [31:0] readback;
    logic [31:0] ignored;
    bit          completed;
    real         fall_time;
    real         rise_time;
    real         write_request;
    real         write_ack;
    real         write_done;
    int          replayed;
    $display("[%0t] step: walk reset across a write", $time);
    replayed = 0;
    for (int offset = 0; offset < 110; offset++) begin
      previous_ctrl = 32'h0000_4101 + 32'(offset % 7);
      value = 32'h0000_1204 + 32'((offset % 5) << 8);
      cfg_write_word(8'h00, previous_ctrl);
      fork
        begin
          #25;
          transfer(1'b1, 8'h00, value, ignored, completed, 1'b0);
        end
        begin
          pulse_walk_reset(0.73 * offset + 0.001);
          fall_time = $realtime - 4.0 * WALK_PERIOD;
          rise_time = $realtime;
        end
      join
      check(completed, $sformatf("write with walk reset at offset %0d completed", offset));
      write_request = request_time;
      write_ack = ack_time;
      write_done = done_time;
      wait_walk_reset_end();
      if (fall_time + 6.0 < write_request) begin
        check(write_ack > rise_time + 2.0 * WALK_PERIOD,
              $sformatf("offset %0d: cfg_ack before the walk domain left reset", offset));
      end
      cfg_read_word(8'h00, readback);
      check(readback === value || readback === CTRL_RESET,
            $sformatf("offset %0d: CTRL %08h after a write of %08h", offset, readback, value));
      if (fall_time < write_ack - 20.0) begin
        check_word($sformatf("offset %0d: write applied again", offset), readback, value);
      end
      if (fall_time > write_done + 1.0) begin
        check_word($sformatf("offset %0d: reset after the write", offset), readback, CTRL_RESET);
      end
      if (readback === value && fall_time > write_request) begin
        replayed++;
      end
    end
    $display("[%0t] walk reset across a write: %0d offsets kept the write", $time, replayed);
  endtask

  // Walk reset at every offset of a read
  task automatic step_walk_reset_read();
    logic [31:0] value;
    logic [31:0] readback;
    bit          completed;
    real         fall_time;
    $display("[%0t] step: walk reset across a read", $time);
    for (int offset = 0; offset < 110; offset++) begin
      value = 32'h0000_6003 + 32'((offset % 3) << 8);
      cfg_write_word(8'h00, value);
      fork
        begin
          #25;
          transfer(1'b0, 8'h00, 32'd0, readback, completed, 1'b0);
        end
        begin
          pulse_walk_reset(0.73 * offset + 0.001);
          fall_time = $realtime - 4.0 * WALK_PERIOD;
        end
      join
      check(completed, $sformatf("read with walk reset at offset %0d completed", offset));
      wait_walk_reset_end();
      check(readback === value || readback === CTRL_RESET,
            $sformatf("offset %0d: read %08h, CTRL was %08h", offset, readback, value));
      if (fall_time < request_time + 3.0) begin
        check_word($sformatf("offset %0d: read served after the reset", offset), readback,
                   CTRL_RESET);
      end
      if (fall_time > ack_time) begin
        check_word($sformatf("offset %0d: read served before the reset", offset), readback, value);
      end
    end
  endtask

  // Cfg reset at every offset of a write
  task automatic step_cfg_reset_write();
    logic [31:0] previous_ctrl;
    logic [31:0] value;
    logic [31:0] readback;
    logic [31:0] ignored;
    logic [31:0] lookups;
    bit          completed;
    real         fall_time;
    real         write_request;
    real         write_ack;
    $display("[%0t] step: cfg reset across a write", $time);
    events_on = 1'b1;
    repeat (50) @(posedge clk_walk);
    pause_events();
    for (int offset = 0; offset < 70; offset++) begin
      previous_ctrl = 32'h0000_2303 + 32'(offset % 4);
      value = 32'h0000_5006 + 32'((offset % 6) << 8);
      cfg_write_word(8'h00, previous_ctrl);
      ack_time = 1.0e9;
      fork
        transfer(1'b1, 8'h00, value, ignored, completed);
        begin
          @(posedge clk_cfg);
          #1;
          fork
            watch_cfg_reset();
          join_none
          pulse_cfg_reset(0.87 * offset + 0.002);
          fall_time = $realtime - 4.0 * CFG_PERIOD;
        end
      join
      write_request = request_time;
      write_ack = ack_time;
      wait_cfg_reset_end();

      // Start the next access in the first cycle after the reset
      transfer(1'b0, 8'h00, 32'd0, readback, completed, 1'b1, 1'b0);
      check(completed, $sformatf("offset %0d: first access after a cfg reset", offset));
      check(readback === value || readback === previous_ctrl,
            $sformatf("offset %0d: CTRL %08h after a dropped write of %08h", offset, readback,
                      value));
      if (write_ack < fall_time) begin
        check_word($sformatf("offset %0d: acknowledged write kept", offset), readback, value);
      end
      if (fall_time < write_request + CFG_PERIOD - 1.5) begin
        check_word($sformatf("offset %0d: write never sampled", offset), readback, previous_ctrl);
      end
    end
    cfg_read_word(8'h24, lookups);
    check_word("walk domain kept its counters", lookups, 32'(expected_count[1]));
  endtask

  // Cfg reset shorter than the minimum across a STATUS read, then a CTRL read
  // Out of the specification, but the port must still recover: the next
  // request waits until the old acknowledge has been seen low, so it never
  // takes the STATUS word.
  task automatic step_short_cfg_reset();
    logic [31:0] value;
    logic [31:0] readback;
    logic [31:0] ignored;
    bit          completed;
    $display("[%0t] step: one-cycle cfg reset across a read", $time);
    rdata_rule_on = 1'b0;
    for (int offset = 0; offset < 48; offset++) begin
      value = 32'h0000_0104 + 32'((offset % 8) << 12);
      cfg_write_word(8'h00, value);
      fork
        transfer(1'b0, 8'h08, 32'd0, ignored, completed, 1'b0);
        begin
          @(posedge clk_cfg);
          #1;
          #(0.97 * offset + 0.003);
          rst_cfg_n = 1'b0;
          #(CFG_PERIOD);
          rst_cfg_n = 1'b1;
        end
      join
      wait_cfg_reset_end();
      transfer(1'b0, 8'h00, 32'd0, readback, completed, 1'b1, 1'b0);
      check(completed, $sformatf("offset %0d: access after a short cfg reset", offset));
      check_word($sformatf("offset %0d: CTRL after a short cfg reset", offset), readback, value);
    end
    rdata_rule_on = 1'b1;
  endtask

  // Walk reset while a read holds cfg_req after its acknowledge
  // The walk side serves the still-high request level again after the reset.
  // Releasing cfg_req at each walk edge over one clk_cfg period makes cfg_ack
  // fall, in some of the rounds, while the replay's acknowledge is still in
  // the synchronizer. cfg_rdata must keep the first acknowledge's data.
  task automatic step_walk_reset_held_read();
    logic [31:0] value;
    int          edges;
    $display("[%0t] step: walk reset with a read held after cfg_ack", $time);
    for (int release_edge = 17; release_edge <= 29; release_edge++) begin
      value = 32'h0000_4803 + 32'((release_edge % 8) << 8);
      cfg_write_word(8'h00, value);

      // read CTRL and keep cfg_req high
      @(posedge clk_cfg);
      #1;
      cfg_write = 1'b0;
      cfg_addr = 8'h00;
      cfg_req = 1'b1;
      access_open = 1'b1;
      edges = 0;
      do begin
        @(posedge clk_cfg);
        #1;
        edges++;
      end while (!cfg_ack && edges < 50);
      access_open = 1'b0;
      check_word($sformatf("held read, release at walk edge %0d", release_edge), cfg_rdata, value);
      repeat (2) @(posedge clk_cfg);

      // reset the walk domain and release cfg_req at the chosen walk edge
      @(posedge clk_walk);
      #0.5;
      rst_walk_n = 1'b0;
      fork
        begin
          repeat (4) @(posedge clk_walk);
          #0.5;
          rst_walk_n = 1'b1;
        end
        begin
          repeat (release_edge) @(posedge clk_walk);
          #0.1;
          cfg_req = 1'b0;
        end
      join
      edges = 0;
      do begin
        @(posedge clk_cfg);
        #1;
        edges++;
      end while (cfg_ack && edges < 50);
      check(!cfg_ack, $sformatf("cfg_ack falls after a held read, release at walk edge %0d", release_edge));
      wait_walk_reset_end();
      repeat (4) @(posedge clk_cfg);
      check_word($sformatf("cfg_rdata after a held read, release at walk edge %0d", release_edge), cfg_rdata,
                 value);
      expect_read(8'h00, CTRL_RESET, $sformatf("CTRL after a held read, release at walk edge %0d", release_edge));
    end
  endtask

  // Both resets at a few offsets of a write
  task automatic step_both_resets();
    logic [31:0] ignored;
    bit          completed;
    $display("[%0t] step: both resets across a write", $time);
    for (int offset = 0; offset < 12; offset++) begin
      cfg_write_word(8'h00, 32'h0000_7707);
      events_on = 1'b1;
      fork
        transfer(1'b1, 8'h00, 32'h0000_0101, ignored, completed);
        begin
          @(posedge clk_cfg);
          #1;
          #(3.3 * offset + 0.004);
          rst_walk_n = 1'b0;
          rst_cfg_n = 1'b0;
          #(4.0 * CFG_PERIOD);
          rst_walk_n = 1'b1;
          rst_cfg_n = 1'b1;
        end
      join
      pause_events();
      wait_cfg_reset_end();
      wait_walk_reset_end();
      expect_read(8'h00, CTRL_RESET, $sformatf("offset %0d: CTRL after both resets", offset));
      expect_counters($sformatf("offset %0d: after both resets", offset));
    end
  endtask

  // ------------------------------------------------------------------- main

  initial begin : main
    int strobes_before;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("[%0t] regs_bridge: walk clock phase %0d ps, seed %0d", $time, phase_ps, seed);
    foreach (expected_count[i]) begin
      expected_count[i] = 0;
    end

    power_on();
    step_reset_values();
    step_memories();
    strobes_before = strobes;
    step_registers();
    $display("[%0t] %0d strobes for the register step", $time, strobes - strobes_before);
    step_counters();
    step_error_record();
    step_walk_reset_idle();
    step_walk_reset_write();
    step_walk_reset_read();
    step_walk_reset_held_read();
    step_cfg_reset_write();
    step_short_cfg_reset();
    step_both_resets();

    // One strobe per transfer without resets
    strobes_before = strobes;
    for (int i = 0; i < 20; i++) begin
      cfg_write_word(8'h14, 32'(i));
    end
    check(strobes - strobes_before == 20, $sformatf("%0d strobes for 20 transfers",
                                                    strobes - strobes_before));

    $display("[%0t] worst cfg_ack latency %0d edges", $time, worst_latency);
    $display("[%0t] read data stable for at least %.3f ns when taken", $time,
             closest_rdata_change);
    $display("[%0t] %0d checks, %0d failed", $time, checks, failures);
    if (failures == 0) begin
      $display("regs_bridge: PASS");
    end else begin
      $display("regs_bridge: FAIL");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #2ms;
    $display("[%0t] watchdog expired", $time);
    $display("regs_bridge: FAIL");
    $finish;
  end

endmodule
