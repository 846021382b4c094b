// Registered tag comparison of the walk slots
// Every input of ptw_slots is free, and changes only while the clock is low,
// as an input from other flops of clk_walk does. The property itself is
// asserted in ptw_slots under FORMAL.

module tag_pairs
  import ptw_pkg::*;
(
  input logic clk,
  // seven controls, request, seven handshakes, l3_slot and l3_index, the
  // lookup outcome, the fill controls, and the two descriptor sets
  input logic [7 + 36 + 28 + 4 + 7 + 16 + 3 + $bits(outcome_t) + 3 + 1 + 2 + 3 +
               16 * $bits(descriptor_t) - 1:0] free
);

  localparam int SLOTS = 16;

  logic                  rst;
  logic                  rst_pending;
  logic                  scan_en;
  logic                  walker_enable;
  logic                  invalidate_request;
  logic                  invalidate_busy;
  logic                  req_valid;
  logic [35:0]           req_vpn;
  logic [27:0]           req_base;
  logic [3:0]            req_tag;
  logic                  rsp_ready;
  logic                  grant_new;
  logic                  install_deferred;
  logic                  grant_cont;
  logic                  resource_ready;
  logic                  l3_valid;
  logic                  l3_probe;
  logic [SLOTS-1:0]      l3_slot;
  logic [2:0]            l3_index;
  outcome_t              look_outcome;
  logic [2:0]            look_wait_id;
  logic                  look_joined;
  descriptor_t [7:0]     lookup_descriptors;
  logic                  fill_valid;
  logic                  fill_error;
  logic [2:0]            fill_id;
  descriptor_t [7:0]     fill_descriptors;

  always_ff @(negedge clk) begin
    {rst, rst_pending, scan_en, walker_enable, invalidate_request, invalidate_busy, req_valid,
     req_vpn, req_base, req_tag, rsp_ready, grant_new, install_deferred, grant_cont,
     resource_ready, l3_valid, l3_probe, l3_slot, l3_index, look_outcome, look_wait_id,
     look_joined, lookup_descriptors, fill_valid, fill_error, fill_id, fill_descriptors} <= free;
  end

  ptw_slots #(
    .WALK_SLOTS(SLOTS)
  ) u_slots (
    .clk               (clk),
    .rst               (rst),
    .rst_pending       (rst_pending),
    .scan_en           (scan_en),
    .walker_enable     (walker_enable),
    .invalidate_request(invalidate_request),
    .invalidate_busy   (invalidate_busy),
    .req_valid         (req_valid),
    .req_ready         (),
    .req_vpn           (req_vpn),
    .req_base          (req_base),
    .req_tag           (req_tag),
    .rsp_valid         (),
    .rsp_ready         (rsp_ready),
    .rsp_data          (),
    .new_valid         (),
    .new_waited        (),
    .new_slot          (),
    .new_line          (),
    .new_index         (),
    .grant_new         (grant_new),
    .install_deferred  (install_deferred),
    .cont_valid        (),
    .cont_slot         (),
    .cont_line         (),
    .cont_index        (),
    .cont_level        (),
    .grant_cont        (grant_cont),
    .resource_ready    (resource_ready),
    .l3_valid          (l3_valid),
    .l3_probe          (l3_probe),
    .l3_slot           (l3_slot),
    .l3_index          (l3_index),
    .look_outcome      (look_outcome),
    .look_wait_id      (look_wait_id),
    .look_joined       (look_joined),
    .lookup_descriptors(lookup_descriptors),
    .fill_valid        (fill_valid),
    .fill_error        (fill_error),
    .fill_id           (fill_id),
    .fill_descriptors  (fill_descriptors),
    .slots_idle        (),
    .event_request     (),
    .event_fault       ()
  );

endmodule
