// Walk slots

module ptw_slots
  import ptw_pkg::*;
#(
  parameter int WALK_SLOTS = 16
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  rst_pending,
  input  logic                  scan_en,
  input  logic                  walker_enable,
  input  logic                  invalidate_request,
  input  logic                  invalidate_busy,

  input  logic                  req_valid,
  output logic                  req_ready,
  input  logic [35:0]           req_vpn,
  input  logic [27:0]           req_base,
  input  logic [3:0]            req_tag,
  output logic                  rsp_valid,
  input  logic                  rsp_ready,
  output logic [63:0]           rsp_data,

  output logic                  new_valid,
  output logic                  new_waited,
  output logic [WALK_SLOTS-1:0] new_slot,
  output logic [33:0]           new_line,
  output logic [2:0]            new_index,
  input  logic                  grant_new,
  input  logic                  install_deferred,

  output logic                  cont_valid,
  output logic [WALK_SLOTS-1:0] cont_slot,
  output logic [33:0]           cont_line,
  output logic [2:0]            cont_index,
  output logic [1:0]            cont_level,
  input  logic                  grant_cont,
  input  logic                  resource_ready,

  input  logic                  l3_valid,
  input  logic                  l3_probe,
  input  logic [WALK_SLOTS-1:0] l3_slot,
  input  logic [2:0]            l3_index,
  input  outcome_t              look_outcome,
  input  logic [2:0]            look_wait_id,
  input  logic                  look_joined,
  input  descriptor_t [7:0]     lookup_descriptors,

  input  logic                  fill_valid,
  input  logic                  fill_error,
  input  logic [2:0]            fill_id,
  input  descriptor_t [7:0]     fill_descriptors,

  output logic                  slots_idle,
  output logic                  event_request,
  output logic                  event_fault
);

  localparam int PAIRS = WALK_SLOTS * (WALK_SLOTS - 1) / 2;

  // Final attributes kept for the response
  typedef struct packed {
    logic [2:0] attr_index;
    logic       ns;
    logic [1:0] ap;
    logic [1:0] sh;
    logic       ng;
    logic       contiguous;
    logic       pxn;
    logic       uxn;
  } attributes_t;

  // Table attributes gathered on the way down
  typedef struct packed {
    logic       ns;
    logic [1:0] ap;
    logic       uxn;
    logic       pxn;
  } table_attributes_t;

  // Acceptance
  logic                  accept;
  logic [WALK_SLOTS-1:0] chosen;
  logic [WALK_SLOTS-1:0] first_free;
  logic [WALK_SLOTS-1:0] second_free;
  logic                  free_after;
  logic [35:0]           new_vpn;
  logic [27:0]           new_base;
  logic [3:0]            new_tag;

  // Slot state
  logic [WALK_SLOTS-1:0] busy;
  logic [WALK_SLOTS-1:0] pending;
  logic [WALK_SLOTS-1:0] parked;
  logic [WALK_SLOTS-1:0] waiting;
  logic [WALK_SLOTS-1:0] done;
  logic [WALK_SLOTS-1:0] candidate;
  logic [WALK_SLOTS-1:0] picked;
  logic [WALK_SLOTS-1:0] eligible;
  logic [WALK_SLOTS-1:0] older [WALK_SLOTS];
  logic [WALK_SLOTS-1:0] same_tag [WALK_SLOTS];
  logic [PAIRS-1:0]      age;

  // Slot contents
  logic [1:0]        level [WALK_SLOTS];
  logic [27:0]       address [WALK_SLOTS];
  logic [8:0]        index [WALK_SLOTS];
  logic [3:0]        tag [WALK_SLOTS];
  logic [63:0]       response [WALK_SLOTS];

  logic              rsp_load;
  logic [63:0]       rsp_next;
  descriptor_t       lookup_descriptor;
  logic              new_write;

  // Take a request into the pre-chosen slot
  assign accept = req_valid & req_ready;

  for (genvar slot = 0; slot < WALK_SLOTS; slot++) begin : g_free
    localparam logic [WALK_SLOTS-1:0] BELOW = (WALK_SLOTS)'((1 << slot) - 1);

    assign first_free[slot] = ~busy[slot] & ~|(~busy & BELOW);
    assign second_free[slot] = ~busy[slot] & ~chosen[slot] & ~|(~busy & ~chosen & BELOW);
  end

  assign free_after = accept ? |second_free : |first_free;

  always_ff @(posedge clk) begin
    if (rst) begin
      chosen <= '0;
    end else begin
      chosen <= accept ? second_free : first_free;
    end
  end

  // Ready for the next edge
  // It falls for one edge when a request or an install has lost the select,
  // so neither can lose it twice. It is cleared from the synchronizer's second
  // stage so that it falls together with the reset register. The sweep that
  // follows every reset holds it low until the reset register has cleared.
  always_ff @(posedge clk) begin
    if (rst_pending) begin
      req_ready <= 1'b0;
    end else begin
      req_ready <= walker_enable & ~invalidate_busy & ~invalidate_request & free_after &
                   ~(new_valid & ~grant_new) & ~install_deferred;
    end
  end

  // New-request register
  always_ff @(posedge clk) begin
    if (rst) begin
      new_valid <= 1'b0;
      new_waited <= 1'b0;
    end else if (accept) begin
      new_valid <= 1'b1;
      new_waited <= 1'b0;
    end else if (grant_new) begin
      new_valid <= 1'b0;
      new_waited <= 1'b0;
    end else if (new_valid) begin
      new_waited <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      new_vpn <= req_vpn;
      new_base <= req_base;
      new_tag <= req_tag;
      new_slot <= chosen;
    end
  end

  assign new_line = {new_base, new_vpn[35:30]};
  assign new_index = new_vpn[29:27];
  assign new_write = new_valid & ~new_waited;

  // Age order by acceptance
  // age holds one bit per pair of slots, set when the lower-numbered slot is
  // the older one.
  for (genvar low = 0; low < WALK_SLOTS; low++) begin : g_age_row
    for (genvar high = low + 1; high < WALK_SLOTS; high++) begin : g_age_pair
      localparam int PAIR = low * (2 * WALK_SLOTS - low - 1) / 2 + (high - low - 1);

      always_ff @(posedge clk) begin
        if (accept && chosen[low]) begin
          age[PAIR] <= 1'b0;
        end else if (accept && chosen[high]) begin
          age[PAIR] <= 1'b1;
        end
      end

      assign older[low][high] = ~age[PAIR];
      assign older[high][low] = age[PAIR];
    end
    assign older[low][low] = 1'b0;
  end

  // Equal tags
  // same_tag[slot] marks the other slots that hold the slot's request tag.
  // The comparison is registered, one bit per pair of slots, so that the
  // response select starts from flops (setup, run 8: the worst path ran from
  // a slot tag through the comparison to rsp_data). When a slot's tag is
  // written, its pair bits take the new tag's comparison with the other
  // slot's stored tag, which is the next comparison of the stored tags. Only
  // one tag is written at an edge, and reset clears every tag, so every bit
  // equals the comparison of the stored tags. A slot's tag is written one
  // edge after acceptance, and until then it may hold an old walk's tag;
  // that slot is then the youngest, so the comparison is only read while it
  // could not yet matter.
  logic [PAIRS-1:0] equal_tags;
  logic             tag_clk;

  ptw_clock_gate u_tag_gate (
    .clk        (clk),
    .enable     (new_write | rst),
    .test_enable(scan_en),
    .gated_clk  (tag_clk)
  );

  for (genvar low = 0; low < WALK_SLOTS; low++) begin : g_tag_row
    for (genvar high = low + 1; high < WALK_SLOTS; high++) begin : g_tag_pair
      localparam int PAIR = low * (2 * WALK_SLOTS - low - 1) / 2 + (high - low - 1);

      always_ff @(posedge tag_clk) begin
        if (rst) begin
          equal_tags[PAIR] <= 1'b1;
        end else if (new_write && new_slot[low]) begin
          equal_tags[PAIR] <= new_tag == tag[high];
        end else if (new_write && new_slot[high]) begin
          equal_tags[PAIR] <= new_tag == tag[low];
        end
      end

      assign same_tag[low][high] = equal_tags[PAIR];
      assign same_tag[high][low] = equal_tags[PAIR];
    end
    assign same_tag[low][low] = 1'b0;
  end

`ifdef FORMAL
  // After the first reset every pair bit equals the comparison of the stored
  // tags (make tag_pairs proves it, tests/cases/tag_pairs.sby).
  logic formal_reset_done = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      formal_reset_done <= 1'b1;
    end
  end

  for (genvar low = 0; low < WALK_SLOTS; low++) begin : g_tag_check_row
    for (genvar high = low + 1; high < WALK_SLOTS; high++) begin : g_tag_check
      always_comb begin
        if (formal_reset_done) begin
          assert (same_tag[low][high] == (tag[low] == tag[high]));
        end
      end
    end
  end
`endif

  // Pick the oldest candidate and the oldest finished walk
  // A finished walk may respond only when no older busy walk has its tag, so
  // that walks with one tag respond in the order of acceptance (review R2-5).
  for (genvar slot = 0; slot < WALK_SLOTS; slot++) begin : g_pick
    assign candidate[slot] = pending[slot] | (waiting[slot] & resource_ready);
    assign cont_slot[slot] = candidate[slot] & ~|(candidate & older[slot]);
    assign eligible[slot] = done[slot] & ~|(busy & older[slot] & same_tag[slot]);
    assign picked[slot] = eligible[slot] & ~|(eligible & older[slot]);
  end

  assign cont_valid = |candidate;

  always_comb begin
    cont_line = '0;
    cont_index = '0;
    cont_level = '0;
    for (int slot = 0; slot < WALK_SLOTS; slot++) begin
      cont_line = cont_line | ({34{cont_slot[slot]}} & {address[slot], index[slot][8:3]});
      cont_index = cont_index | ({3{cont_slot[slot]}} & index[slot][2:0]);
      cont_level = cont_level | ({2{cont_slot[slot]}} & level[slot]);
    end
  end

  assign rsp_load = ~rsp_valid | rsp_ready;
  assign lookup_descriptor = lookup_descriptors[l3_index];

  // Walk slots
  for (genvar slot = 0; slot < WALK_SLOTS; slot++) begin : g_slot
    logic              look;
    logic              wake;
    logic              grant;
    logic              free;
    logic              update;
    logic              slot_clk;
    descriptor_t       descriptor;
    descriptor_kind_t  kind;
    logic [2:0]        code;
    logic              next_table;
    logic              applied;
    logic              retry_fault;
    logic [35:0]       slot_vpn;
    logic [3:0]        slot_tag;
    logic [1:0]        slot_level;
    logic [27:0]       slot_address;
    attributes_t       slot_attributes;
    table_attributes_t slot_table_attributes;
    logic [4:0]        slot_span;
    logic [2:0]        slot_fault;
    logic [2:0]        slot_wait_id;
    logic              slot_joined;
    logic              slot_retried;

    assign level[slot] = slot_level;
    assign address[slot] = slot_address;
    assign tag[slot] = slot_tag;

    assign look = l3_valid & ~l3_probe & l3_slot[slot];
    assign wake = parked[slot] & fill_valid & (slot_wait_id == fill_id);
    assign grant = grant_cont & cont_slot[slot];
    assign free = rsp_load & picked[slot];

    // Select this slot's descriptor and check it at the slot's level
    assign index[slot] = slot_level == 2'd0 ? slot_vpn[35:27] :
                         slot_level == 2'd1 ? slot_vpn[26:18] :
                         slot_level == 2'd2 ? slot_vpn[17:9] : slot_vpn[8:0];
    assign descriptor = look ? lookup_descriptor : fill_descriptors[index[slot][2:0]];
    assign kind.valid = descriptor.valid;
    assign kind.table_or_page = descriptor.table_or_page;
    assign kind.size_ok = descriptor.size_ok;
    assign kind.access = descriptor.access;
    assign code = fault_code(slot_level, kind);
    assign next_table = is_table(slot_level, descriptor.valid, descriptor.table_or_page) &
                        (code == FAULT_NONE);

    // A walk that joined a read it did not issue looks a faulting line up once
    // more, because that read may predate the walk.
    assign retry_fault = wake & ~fill_error & (code != FAULT_NONE) & slot_joined &
                         ~slot_retried;
    assign applied = (look & (look_outcome == OUTCOME_HIT)) | (wake & ~fill_error & ~retry_fault);

    // Advance the slot state
    always_ff @(posedge clk) begin
      if (rst || free) begin
        busy[slot] <= 1'b0;
        pending[slot] <= 1'b0;
        parked[slot] <= 1'b0;
        waiting[slot] <= 1'b0;
        done[slot] <= 1'b0;
      end else begin
        if (accept && chosen[slot]) begin
          busy[slot] <= 1'b1;
        end
        if (grant) begin
          pending[slot] <= 1'b0;
          waiting[slot] <= 1'b0;
        end
        if (look) begin
            parked[slot] <= look_outcome == OUTCOME_PARK;
          pending[slot] <= look_outcome == OUTCOME_RETRY;
          waiting[slot] <= look_outcome == OUTCOME_WAIT;
        end
        if (wake) begin
          parked[slot] <= 1'b0;
          pending[slot] <= retry_fault;
        end
        if (applied) begin
          pending[slot] <= next_table;
          done[slot] <= ~next_table;
        end
        if (wake && fill_error) begin
          done[slot] <= 1'b1;
        end
      end
    end

    // Slot contents behind the slot's own clock gate
    assign update = (new_write & new_slot[slot]) | look | wake;

    ptw_clock_gate u_gate (
      .clk        (clk),
      .enable     (update | rst),
      .test_enable(scan_en),
      .gated_clk  (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      if (rst) begin
        slot_vpn <= '0;
        slot_tag <= '0;
        slot_level <= '0;
        slot_address <= '0;
        slot_attributes <= '0;
        slot_table_attributes <= '0;
        slot_span <= '0;
        slot_fault <= FAULT_NONE;
        slot_wait_id <= '0;
        slot_joined <= 1'b0;
        slot_retried <= 1'b0;
      end else if (new_write && new_slot[slot]) begin
        slot_vpn <= new_vpn;
        slot_tag <= new_tag;
        slot_level <= 2'd0;
        slot_address <= new_base;
        slot_table_attributes <= '0;
        slot_fault <= FAULT_NONE;
        slot_joined <= 1'b0;
        slot_retried <= 1'b0;
      end else begin
        if (look && look_outcome == OUTCOME_PARK) begin
          slot_wait_id <= look_wait_id;
          slot_joined <= look_joined;
        end
        if (retry_fault) begin
          slot_retried <= 1'b1;
        end
        if (wake && fill_error) begin
          slot_fault <= FAULT_EXTERNAL_ABORT;
        end
        if (applied) begin
          slot_address <= descriptor.address;
          if (code != FAULT_NONE) begin
            slot_fault <= code;
          end else if (next_table) begin
            slot_level <= slot_level + 2'd1;
            slot_table_attributes.ns <= slot_table_attributes.ns | descriptor.table_ns;
            slot_table_attributes.ap <= slot_table_attributes.ap | descriptor.table_ap;
            slot_table_attributes.uxn <= slot_table_attributes.uxn | descriptor.table_uxn;
            slot_table_attributes.pxn <= slot_table_attributes.pxn | descriptor.table_pxn;
            slot_joined <= 1'b0;
            slot_retried <= 1'b0;
          end else begin
            slot_attributes.attr_index <= descriptor.attr_index;
            slot_attributes.ns <= descriptor.ns;
            slot_attributes.ap <= descriptor.ap;
            slot_attributes.sh <= descriptor.sh;
            slot_attributes.ng <= descriptor.ng;
            slot_attributes.contiguous <= descriptor.contiguous;
            slot_attributes.pxn <= descriptor.pxn;
            slot_attributes.uxn <= descriptor.uxn;
            slot_span <= span_of(slot_level, descriptor.contiguous, descriptor.run);
          end
        end
      end
    end

    // Format the translation
    logic [27:0] pa;
    logic [1:0]  ap;

    assign pa = slot_level == 2'd1 ? {slot_address[27:18], slot_vpn[17:0]} :
                slot_level == 2'd2 ? {slot_address[27:9], slot_vpn[8:0]} : slot_address;
    assign ap = {slot_attributes.ap[1] | slot_table_attributes.ap[1],
                 slot_attributes.ap[0] & ~slot_table_attributes.ap[0]};

    assign response[slot] = slot_fault != FAULT_NONE ?
                            {55'd0, slot_fault, slot_level, slot_tag} :
                            {10'd0, slot_span, slot_attributes.contiguous,
                             slot_attributes.uxn | slot_table_attributes.uxn,
                             slot_attributes.pxn | slot_table_attributes.pxn,
                             slot_attributes.ng, slot_attributes.sh, ap,
                             slot_attributes.ns | slot_table_attributes.ns,
                             slot_attributes.attr_index, pa, slot_fault, slot_level,
                             slot_tag};
  end

  // Response register
  // rsp_ready reaches the load enable and the slot release straight from the
  // pin; the oldest finished walk is selected a cycle ahead.
  always_ff @(posedge clk) begin
    if (rst_pending) begin
      rsp_valid <= 1'b0;
    end else if (rsp_load) begin
      rsp_valid <= |eligible;
    end
  end

  always_comb begin
    rsp_next = '0;
    for (int slot = 0; slot < WALK_SLOTS; slot++) begin
      rsp_next = rsp_next | ({64{picked[slot]}} & response[slot]);
    end
  end

  always_ff @(posedge clk) begin
    if (rsp_load) begin
      rsp_data <= rsp_next;
    end
  end

  // Drain status and events
  assign slots_idle = ~|busy & ~rsp_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      event_request <= 1'b0;
      event_fault <= 1'b0;
    end else begin
      event_request <= accept;
      event_fault <= rsp_valid & rsp_ready & (rsp_data[8:6] != FAULT_NONE);
    end
  end

endmodule
