// Register port request rule

module cfg_request_rule (
  input logic        clk,
  input logic        rst_cfg_n,
  input logic        cfg_req,
  input logic        cfg_write,
  input logic [7:0]  cfg_addr,
  input logic [31:0] cfg_wdata,
  input logic        rst_walk,
  input logic [31:0] access_rdata
);

  logic        rst_cfg;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;
  logic        access_valid;
  logic        access_write;
  logic [7:0]  access_addr;
  logic [31:0] access_wdata;

  ptw_reset_sync u_reset (
    .clk        (clk),
    .rst_n_pin  (rst_cfg_n),
    .rst        (rst_cfg),
    .rst_pending()
  );

  // One step is one clk_cfg edge. The script cuts acknowledge_seen to a free
  // signal, so the walk side, its clock and its resets may do anything.
  ptw_cfg_bridge u_bridge (
    .clk_cfg     (clk),
    .rst_cfg     (rst_cfg),
    .cfg_req     (cfg_req),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_ack     (cfg_ack),
    .cfg_rdata   (cfg_rdata),
    .clk_walk    (clk),
    .rst_walk    (rst_walk),
    .access_valid(access_valid),
    .access_write(access_write),
    .access_addr (access_addr),
    .access_wdata(access_wdata),
    .access_rdata(access_rdata)
  );

  logic        first = 1'b1;
  logic        req_before = 1'b0;
  logic        ack_before = 1'b0;
  logic [2:0]  low_samples = 3'd0;
  logic [1:0]  high_samples = 2'd0;
  logic        ack_low_seen = 1'b0;
  logic        ack_high_seen = 1'b0;
  logic        reset_seen = 1'b0;
  logic        completed = 1'b0;
  logic        write_before;
  logic [7:0]  addr_before;
  logic [31:0] wdata_before;
  logic        port_ready;

  // Count the port out of reset from the third edge after the pin rises
  assign port_ready = rst_cfg_n && high_samples == 2'd3;

  // Record what the master has seen
  // An access starts when cfg_req rises, or when a reset that it was held
  // across ends.
  always_ff @(posedge clk) begin
    first <= 1'b0;
    req_before <= cfg_req;
    ack_before <= cfg_ack;
    if (rst_cfg_n) begin
      low_samples <= 3'd0;
      if (high_samples != 2'd3)
        high_samples <= high_samples + 2'd1;
    end else begin
      high_samples <= 2'd0;
      if (low_samples != 3'd4)
        low_samples <= low_samples + 3'd1;
    end
    ack_low_seen <= cfg_req ? 1'b0 : (ack_low_seen | !cfg_ack);
    if (!port_ready || (cfg_req && !req_before))
      ack_high_seen <= 1'b0;
    else if (cfg_ack)
      ack_high_seen <= 1'b1;
    if (rst_cfg)
      reset_seen <= 1'b1;
    if (reset_seen && ack_before && !cfg_ack && !rst_cfg)
      completed <= 1'b1;
    write_before <= cfg_write;
    addr_before <= cfg_addr;
    wdata_before <= cfg_wdata;
  end

  // Keep the master and the reset pin to the interface rules
  always_comb begin
    // start at power-on with the pin low
    if (first)
      assume (!rst_cfg_n);

    // hold a reset for at least 4 clk_cfg cycles
    if (low_samples != 3'd0 && low_samples != 3'd4)
      assume (!rst_cfg_n);

    // start an access out of reset, once cfg_ack has been seen low
    if (cfg_req && !req_before) begin
      assume (port_ready);
`ifndef LOOSE
      assume (ack_low_seen || !cfg_ack);
`endif
    end

    // hold cfg_req until cfg_ack rises, unless a reset drops the access
    if (!cfg_req && req_before && port_ready)
      assume (ack_high_seen || cfg_ack);

    // hold the access fields with cfg_req
    if (cfg_req && req_before)
      assume (cfg_write == write_before && cfg_addr == addr_before && cfg_wdata == wdata_before);
  end

  // Check the request level's set condition with cfg_ack left out
  // Out of reset, the condition of the RTL and the one without !cfg_ack differ
  // only in this state.
  always_comb begin
    if (!first) begin
      assert (rst_cfg || !(!u_bridge.request_level && cfg_ack && cfg_req && !u_bridge.acknowledge_seen));
      assert (rst_cfg || !(!u_bridge.request_level && cfg_ack && cfg_req));
    end
  end

  // Reach the states next to it after a reset
  always_comb begin
    if (reset_seen && !rst_cfg) begin
      cover (u_bridge.request_level && cfg_ack && !cfg_req);
      cover (!u_bridge.request_level && cfg_ack && !u_bridge.acknowledge_seen);
      cover (completed && cfg_req && !req_before);
      cover (completed && cfg_req && !req_before && ack_before && !cfg_ack);
    end
  end

endmodule
