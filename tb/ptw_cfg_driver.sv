// Register port driver

`timescale 1ns / 1ps

module ptw_cfg_driver (
  input  logic        clk,
  output logic        cfg_req,
  input  logic        cfg_ack,
  output logic        cfg_write,
  output logic [7:0]  cfg_addr,
  output logic [31:0] cfg_wdata,
  input  logic [31:0] cfg_rdata
);
  import ptw_bench::*;

  bit checking = 0;
  bit bound_on = 1;
  bit abort = 0;
  bit hold_req = 0;
  bit eager = 0;
  int bound_from_walk_edge = 0;
  int accesses = 0;
  int last_req_walk_edge = 0;
  int last_ack_walk_edge = 0;
  int worst_wait = 0;

  initial begin
    cfg_req = 1'b0;
    cfg_write = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;
  end

  task automatic access(input bit write, input bit [7:0] address, input bit [31:0] data,
                        output bit [31:0] result, output bit dropped);
    int seen;
    int waited;
    bit bounded;
    dropped = 0;
    result = '0;

    // wait for the previous acknowledge to fall
    waited = 0;
    while (cfg_ack === 1'b1 && !abort) begin
      @(posedge clk);
      if (++waited > 400) begin
        fail("cfg_ack stays high between accesses");
        break;
      end
    end

    // raise the request between clk_cfg edges
    // An eager master raises it 1 ns after it has seen cfg_ack fall, in the
    // clk_cfg cycle right after the edge that cleared cfg_ack.
    if (eager)
      #(1.0);
    else begin
      @(posedge clk);
      #(2.0);
    end
    cfg_req = 1'b1;
    cfg_write = write;
    cfg_addr = address;
    cfg_wdata = data;
    seen = cfg_edge + 1;
    last_req_walk_edge = walk_edge;
    bounded = checking && bound_on && walk_edge >= bound_from_walk_edge;

    // wait for the acknowledge
    waited = 0;
    forever begin
      @(posedge clk);
      if (abort) begin
        dropped = 1;
        break;
      end
      if (cfg_ack === 1'b1) begin
        result = cfg_rdata;
        break;
      end
      if (++waited > 400) begin
        fail($sformatf("no cfg_ack for access to %h", address));
        dropped = 1;
        break;
      end
    end
    last_ack_walk_edge = walk_edge;
    if (!dropped && bounded) begin
      if (cfg_edge - 1 - seen > worst_wait)
        worst_wait = cfg_edge - 1 - seen;
      if (cfg_edge - 1 - seen > 8)
        fail($sformatf("cfg_ack rose %0d clk_cfg edges after cfg_req was seen (address %h)", cfg_edge - 1 - seen, address));
    end

    // finish the four-phase handshake
    // With hold_req set, cfg_req stays high until the test clears it, and then
    // falls at once, so that a test can place the fall against the walk clock.
    if (hold_req)
      wait (!hold_req || abort);
    else
      #(2.0);
    cfg_req = 1'b0;
    if (dropped)
      return;
    waited = 0;
    forever begin
      if (eager)
        @(posedge clk or negedge cfg_ack);
      else
        @(posedge clk);
      if (abort || cfg_ack !== 1'b1)
        break;
      if (++waited > 400) begin
        fail("cfg_ack does not fall after cfg_req");
        break;
      end
    end
    accesses++;
  endtask

  task automatic write(input bit [7:0] address, input bit [31:0] data);
    bit [31:0] unused;
    bit dropped;
    access(1, address, data, unused, dropped);
  endtask

  task automatic read(input bit [7:0] address, output bit [31:0] data);
    bit dropped;
    access(0, address, 32'd0, data, dropped);
  endtask

endmodule
