// TLB side driver and scoreboard

`timescale 1ns / 1ps

module ptw_tlb_driver (
  input  logic        clk,
  output logic        req_valid,
  input  logic        req_ready,
  output logic [35:0] req_vpn,
  output logic [27:0] req_base,
  output logic [3:0]  req_tag,
  input  logic        rsp_valid,
  output logic        rsp_ready,
  input  logic [63:0] rsp_data
);
  import ptw_bench::*;

  typedef struct {
    int        serial;
    bit [35:0] vpn;
    bit [27:0] base;
    bit [3:0]  tag;
    bit        fixed;
    bit [63:0] expected;
    bit        has_other;
    bit [63:0] other;
    int        first_edge;
  } request_t;

  typedef struct {
    int        serial;
    bit [35:0] vpn;
    bit [27:0] base;
    bit [3:0]  tag;
    bit [63:0] expected;
    bit        has_other;
    bit [63:0] other;
    bit [33:0] line [4];
    int        levels;
    int        accept_edge;
  } walk_t;

  request_t queue [$];
  walk_t    open [$];

  // per-serial logs
  int        accept_edge [int];
  int        shown_edge [int];
  int        answer_edge [int];
  bit [63:0] answer [int];
  int        answer_order [$];
  bit        tag_shared [int];

  int        next_serial = 0;
  int        accepted = 0;
  int        answered = 0;
  int        faults = 0;
  int        discarded = 0;
  int        rsp_ready_percent = 100;
  int        offer_gap_percent = 0;
  bit        rsp_hold = 0;
  bit        checking = 0;
  int        discard_edge = -1;

  bit        offering = 0;
  bit        rsp_pending = 0;
  bit [63:0] rsp_seen;
  int        rsp_first = 0;

  initial begin
    req_valid = 1'b0;
    req_vpn = '0;
    req_base = '0;
    req_tag = '0;
    rsp_ready = 1'b0;
  end

  function automatic int offer(bit [35:0] vpn, bit [27:0] base, bit [3:0] tag, int first_edge = 0);
    request_t r;
    r.serial = next_serial++;
    r.vpn = vpn;
    r.base = base;
    r.tag = tag;
    r.fixed = 0;
    r.expected = '0;
    r.has_other = 0;
    r.other = '0;
    r.first_edge = first_edge;
    queue.push_back(r);
    return r.serial;
  endfunction

  // offer with a response fixed now instead of at acceptance
  function automatic int offer_expect(bit [35:0] vpn, bit [27:0] base, bit [3:0] tag, bit [63:0] expected,
                                      int first_edge = 0);
    int serial;
    serial = offer(vpn, base, tag, first_edge);
    queue[$].fixed = 1;
    queue[$].expected = expected;
    return serial;
  endfunction

  // a second response that is also correct
  function automatic void allow_other(int serial, bit [63:0] other);
    foreach (queue[i])
      if (queue[i].serial == serial) begin
        queue[i].has_other = 1;
        queue[i].other = other;
      end
    foreach (open[i])
      if (open[i].serial == serial) begin
        open[i].has_other = 1;
        open[i].other = other;
      end
  endfunction

  // An entry that was absent can be filled while a walk through it is open. Software may
  // do that without an invalidate, so the walk may report either the old or the new result.
  function automatic void table_grew();
    foreach (open[i]) begin
      ptw_ref::walk_t now;
      now = ptw_ref::walk(open[i].vpn, open[i].base, open[i].tag);
      if (now.rsp != open[i].expected) begin
        open[i].has_other = 1;
        open[i].other = now.rsp;
      end
    end
  endfunction

  function automatic int free_tag();
    bit busy [16];
    int free [$];
    foreach (open[i])
      busy[open[i].tag] = 1;
    foreach (queue[i])
      busy[queue[i].tag] = 1;
    foreach (busy[t])
      if (!busy[t])
        free.push_back(t);
    if (free.size() == 0)
      return -1;
    return free[$urandom_range(free.size() - 1)];
  endfunction

  function automatic bit idle();
    return queue.size() == 0 && open.size() == 0 && !offering;
  endfunction

  function automatic bit done(int serial);
    return answer_edge.exists(serial);
  endfunction

  // the request on offer stays, because req_valid must not fall before its handshake
  function automatic void drop_queue();
    while (queue.size() > (offering ? 1 : 0))
      void'(queue.pop_back());
  endfunction

  // external abort at a level whose line ended in an error while the walk was open
  function automatic bit abort_allowed(walk_t w, bit [63:0] data, int edge_now);
    int level;
    if (data[8:6] != 3'd4 || data[63:9] != '0 || data[3:0] != w.tag)
      return 0;
    level = int'(data[5:4]);
    if (level >= w.levels)
      return 0;
    return line_errored(w.line[level], w.accept_edge + 1, edge_now);
  endfunction

  // response of one walk
  function automatic bit answers(walk_t w, bit [63:0] data, int edge_now);
    return w.expected === data || (w.has_other && w.other === data) || abort_allowed(w, data, edge_now);
  endfunction

  // oldest open walk of a tag
  function automatic int owner_of(bit [3:0] tag);
    bit [3:0] open_tag [$];
    foreach (open[i])
      open_tag.push_back(open[i].tag);
    return ptw_ref::response_owner(open_tag, tag);
  endfunction

  always @(posedge clk) begin
    int k;
    k = walk_edge;

    // request handshake
    if (checking && offering && req_ready === 1'b1) begin
      request_t r;
      walk_t w;
      ptw_ref::walk_t reference;
      r = queue.pop_front();
      reference = ptw_ref::walk(r.vpn, r.base, r.tag);
      w.serial = r.serial;
      w.vpn = r.vpn;
      w.base = r.base;
      w.tag = r.tag;
      w.expected = r.fixed ? r.expected : reference.rsp;
      w.has_other = r.has_other;
      w.other = r.other;
      w.line = reference.line;
      w.levels = reference.levels;
      w.accept_edge = k;
      tag_shared[r.serial] = owner_of(r.tag) >= 0;
      open.push_back(w);
      accept_edge[r.serial] = k;
      accepted++;
      if (trace)
        note($sformatf("take walk %0d vpn %h base %h tag %0d, expect %s", r.serial, r.vpn, r.base, r.tag, decode(w.expected)));
      offering = 0;
    end

    // response rules
    // the reset may drop rsp_valid from the edge at which it acts
    if (checking && rsp_pending && k != discard_edge) begin
      if (rsp_valid !== 1'b1)
        fail("rsp_valid fell before rsp_ready");
      else if (rsp_data !== rsp_seen)
        fail($sformatf("rsp_data changed while waiting: %h became %h", rsp_seen, rsp_data));
    end
    if (checking && rsp_valid === 1'b1 && !rsp_pending)
      rsp_first = k - 1;

    if (checking && rsp_valid === 1'b1 && open.size() == 0)
      fail($sformatf("rsp_valid with no walk open: %s", decode(rsp_data)));

    // response handshake
    if (checking && rsp_valid === 1'b1 && rsp_ready === 1'b1) begin
      int match, owner;
      match = -1;

      // Only the oldest open walk of the tag may answer. A match further on is still
      // retired so that one order fault is reported once.
      owner = owner_of(rsp_data[3:0]);
      if (owner >= 0 && answers(open[owner], rsp_data, k))
        match = owner;
      if (match < 0)
        foreach (open[i])
          if (open[i].expected === rsp_data || (open[i].has_other && open[i].other === rsp_data)) begin
            match = i;
            break;
          end
      if (match < 0)
        foreach (open[i])
          if (abort_allowed(open[i], rsp_data, k)) begin
            match = i;
            break;
          end
      if (match >= 0 && match != owner && owner >= 0) begin
        fail($sformatf("walk %0d (tag %0d, taken at %0d) answered before walk %0d of the same tag, taken at %0d: %s",
                       open[match].serial, open[match].tag, open[match].accept_edge, open[owner].serial,
                       open[owner].accept_edge, decode(rsp_data)));
      end
      if (match < 0) begin
        string text;
        text = $sformatf("response %s matches no open walk", decode(rsp_data));
        foreach (open[i])
          if (open[i].tag == rsp_data[3:0] || trace)
          begin
            ptw_ref::walk_t again;
            text = {text, $sformatf("\n      walk %0d vpn %h base %h taken at %0d expects %s", open[i].serial,
                                    open[i].vpn, open[i].base, open[i].accept_edge, decode(open[i].expected))};
            again = ptw_ref::walk(open[i].vpn, open[i].base, open[i].tag);
            for (int level = 0; level < again.levels; level++)
              text = {text, $sformatf("\n        level %0d descriptor at %h is %h", level, again.address[level],
                                      ptw_ref::read_word(again.address[level]))};
          end
        fail(text);
      end else begin
        int serial;
        serial = open[match].serial;
        shown_edge[serial] = rsp_first;
        answer_edge[serial] = k;
        answer[serial] = rsp_data;
        answer_order.push_back(serial);
        open.delete(match);
      end
      answered++;
      if (trace)
        note($sformatf("response %s", decode(rsp_data)));
      if (rsp_data[8:6] != 3'd0)
        faults++;
    end
    rsp_pending = checking && rsp_valid === 1'b1 && rsp_ready !== 1'b1;
    rsp_seen = rsp_data;

    // walks taken before a walk reset acts are discarded
    if (k == discard_edge) begin
      discarded += open.size();
      open.delete();
      rsp_pending = 0;
    end

    // next request
    if (!offering && queue.size() > 0 && queue[0].first_edge <= k + 1 &&
        !(offer_gap_percent > 0 && $urandom_range(99) < offer_gap_percent))
      offering = 1;

    #(0.3);
    req_valid = offering;
    if (offering) begin
      req_vpn = queue[0].vpn;
      req_base = queue[0].base;
      req_tag = queue[0].tag;
    end
    rsp_ready = !rsp_hold && checking && ($urandom_range(99) < rsp_ready_percent);
  end

endmodule
