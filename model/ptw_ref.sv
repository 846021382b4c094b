// Chinle-PTW reference walk

package ptw_ref;

  typedef struct {
    bit [63:0] rsp;
    int        levels;
    bit [33:0] line [4];
    bit [39:0] address [4];
  } walk_t;

  localparam int FAULT_NONE        = 0;
  localparam int FAULT_TRANSLATION = 1;
  localparam int FAULT_SIZE        = 2;
  localparam int FAULT_ACCESS      = 3;
  localparam int FAULT_EXTERNAL    = 4;

  function automatic bit [39:0] entry_address(bit [27:0] table_page, bit [8:0] index);
    return {table_page, index, 3'b000};
  endfunction

  function automatic bit [8:0] level_index(bit [35:0] vpn, int level);
    return vpn[35 - 9 * level -: 9];
  endfunction

  function automatic bit [33:0] line_of(bit [39:0] address);
    return address[39:6];
  endfunction

  // Fault code of one descriptor at one level, in the checking order
  function automatic int descriptor_fault(bit [63:0] descriptor, int level);
    bit is_table;
    if (!descriptor[0])
      return FAULT_TRANSLATION;
    if (!descriptor[1] && (level == 0 || level == 3))
      return FAULT_TRANSLATION;
    if (descriptor[47:40] != 8'd0)
      return FAULT_SIZE;
    is_table = descriptor[1] && level < 3;
    if (!is_table && !descriptor[10])
      return FAULT_ACCESS;
    return FAULT_NONE;
  endfunction

  function automatic bit [63:0] fault_response(bit [3:0] tag, int level, int fault);
    bit [63:0] rsp;
    rsp = 64'd0;
    rsp[3:0] = tag;
    rsp[5:4] = 2'(level);
    rsp[8:6] = 3'(fault);
    return rsp;
  endfunction

  // Memory image with one 64-bit descriptor per PA[39:3], where absent words read 0. The walk
  // lives in a class so that Verilator keeps it out of line instead of inlining it at every call.
  class memory_image;
    bit [63:0] word [bit [36:0]];

    function bit [63:0] read_word(bit [39:0] address);
      if (word.exists(address[39:3]))
        return word[address[39:3]];
      return 64'd0;
    endfunction

    function void write_word(bit [39:0] address, bit [63:0] value);
      word[address[39:3]] = value;
    endfunction

    function bit has_word(bit [39:0] address);
      return word.exists(address[39:3]);
    endfunction

    function void clear();
      word.delete();
    endfunction

    // Span of a level 3 page without the contiguous bit, from its own line
    function int page_span(bit [33:0] line, bit [2:0] slot);
      bit [63:0] entry [8];
      for (int i = 0; i < 8; i++)
        entry[i] = read_word({line, 3'(i), 3'b000});
      for (int k = 3; k > 0; k--) begin
        int first;
        bit same;
        first = int'(slot) & ~((1 << k) - 1);
        same = (entry[first][39:12] & 28'((1 << k) - 1)) == 28'd0;
        for (int j = 0; j < (1 << k); j++) begin
          bit [63:0] d;
          d = entry[first + j];
          if (descriptor_fault(d, 3) != FAULT_NONE) same = 0;
          if (d[11:0] != entry[first][11:0]) same = 0;
          if (d[54:48] != entry[first][54:48]) same = 0;
          if (d[39:12] != entry[first][39:12] + 28'(j)) same = 0;
        end
        if (same)
          return k;
      end
      return 0;
    endfunction

    // Walk the image as the walker does and encode rsp_data
    function walk_t walk(bit [35:0] vpn, bit [27:0] base, bit [3:0] tag);
      walk_t result;
      bit [27:0] table_page;
      bit ns_table, ap1_clear, ap2_set, pxn_table, uxn_table;
      table_page = base;
      {ns_table, ap1_clear, ap2_set, pxn_table, uxn_table} = '0;
      result.rsp = 64'd0;
      result.levels = 0;
      for (int i = 0; i < 4; i++) begin
        result.line[i] = '0;
        result.address[i] = '0;
      end

      for (int level = 0; level < 4; level++) begin
        bit [8:0] index;
        bit [39:0] address;
        bit [63:0] d;
        int fault;
        bit [27:0] pa;
        int span;

        index = level_index(vpn, level);
        address = entry_address(table_page, index);
        d = read_word(address);
        result.address[level] = address;
        result.line[level] = line_of(address);
        result.levels = level + 1;

        // report a faulting descriptor at its own level
        fault = descriptor_fault(d, level);
        if (fault != FAULT_NONE) begin
          result.rsp = fault_response(tag, level, fault);
          return result;
        end

        // descend through a table and collect its attributes
        if (d[1] && level < 3) begin
          ns_table  |= d[63];
          ap2_set   |= d[62];
          ap1_clear |= d[61];
          uxn_table |= d[60];
          pxn_table |= d[59];
          table_page = d[39:12];
          continue;
        end

        // final descriptor: output page and span
        case (level)
          1: begin
            pa = {d[39:30], vpn[17:0]};
            span = d[52] ? 22 : 18;
          end
          2: begin
            pa = {d[39:21], vpn[8:0]};
            span = d[52] ? 13 : 9;
          end
          default: begin
            pa = d[39:12];
            span = d[52] ? 4 : page_span(result.line[3], index[2:0]);
          end
        endcase

        result.rsp[3:0]   = tag;
        result.rsp[5:4]   = 2'(level);
        result.rsp[8:6]   = 3'd0;
        result.rsp[36:9]  = pa;
        result.rsp[39:37] = d[4:2];
        result.rsp[40]    = d[5] | ns_table;
        result.rsp[41]    = d[6] & ~ap1_clear;
        result.rsp[42]    = d[7] | ap2_set;
        result.rsp[44:43] = d[9:8];
        result.rsp[45]    = d[11];
        result.rsp[46]    = d[53] | pxn_table;
        result.rsp[47]    = d[54] | uxn_table;
        result.rsp[48]    = d[52];
        result.rsp[53:49] = 5'(span);
        return result;
      end
      return result;
    endfunction
  endclass

  memory_image image = new;

  function automatic bit [63:0] read_word(bit [39:0] address);
    return image.read_word(address);
  endfunction

  function automatic void write_word(bit [39:0] address, bit [63:0] value);
    image.write_word(address, value);
  endfunction

  function automatic bit has_word(bit [39:0] address);
    return image.has_word(address);
  endfunction

  function automatic walk_t walk(bit [35:0] vpn, bit [27:0] base, bit [3:0] tag);
    return image.walk(vpn, base, tag);
  endfunction

  // Walks of one tag respond in the order of acceptance, so a response belongs to the oldest
  // open walk that carries its tag. open_tag lists the open walks' tags, oldest first.
  function automatic int response_owner(bit [3:0] open_tag [$], bit [3:0] tag);
    foreach (open_tag[i])
      if (open_tag[i] == tag)
        return i;
    return -1;
  endfunction

  // Descriptor builders
  function automatic bit [63:0] table_descriptor(bit [27:0] next_page, bit [4:0] table_bits = 5'd0);
    return {table_bits, 11'd0, 8'd0, next_page, 10'd0, 2'b11};
  endfunction

  function automatic bit [63:0] leaf_descriptor(int level, bit [27:0] page, bit [11:2] low = 10'b01_0000_0000,
                                                bit [54:52] high = 3'b000);
    bit [63:0] d;
    d = 64'd0;
    d[39:12] = page;
    d[11:2] = low;
    d[54:52] = high;
    d[1:0] = (level == 3) ? 2'b11 : 2'b01;
    return d;
  endfunction

  // Self-check of the model against hand-decoded cases
  function automatic int self_check();
    int errors;
    walk_t w;
    bit [63:0] expected;
    bit [35:0] vpn;
    errors = 0;
    image.clear();

    // 4-level walk with table attributes on the way
    vpn = {9'h001, 9'h002, 9'h003, 9'h00a};
    write_word(entry_address(28'h100, 9'h001), table_descriptor(28'h200, 5'b10000));
    write_word(entry_address(28'h200, 9'h002), table_descriptor(28'h300, 5'b00010));
    write_word(entry_address(28'h300, 9'h003), table_descriptor(28'h400, 5'b00001));
    for (int i = 8; i < 16; i++)
      write_word(entry_address(28'h400, 9'(i)), leaf_descriptor(3, 28'h5000 + 28'(i), 10'b0111_0101_11));
    w = walk(vpn, 28'h100, 4'h9);
    expected = 64'd0;
    expected[3:0] = 4'h9;
    expected[5:4] = 2'd3;
    expected[36:9] = 28'h500a;
    expected[39:37] = 3'b111;
    expected[40] = 1'b1;
    expected[41] = 1'b1;
    expected[42] = 1'b0;
    expected[44:43] = 2'b11;
    expected[45] = 1'b0;
    expected[46] = 1'b1;
    expected[47] = 1'b1;
    expected[53:49] = 5'd3;
    if (w.rsp !== expected || w.levels != 4 || w.line[3] != {28'h400, 6'd1}) begin
      $display("MODEL walk 1: got %h levels %0d, expected %h", w.rsp, w.levels, expected);
      errors++;
    end

    // runs of 2 and 1 in the same line
    write_word(entry_address(28'h400, 9'h00c), leaf_descriptor(3, 28'h5000, 10'b0111_0101_11));
    w = walk(vpn, 28'h100, 4'h9);
    if (w.rsp[53:49] != 5'd2) begin
      $display("MODEL span of a broken group: got %0d, expected 2", w.rsp[53:49]);
      errors++;
    end
    w = walk({vpn[35:9], 9'h00c}, 28'h100, 4'h9);
    if (w.rsp[53:49] != 5'd0) begin
      $display("MODEL span of a lone page: got %0d, expected 0", w.rsp[53:49]);
      errors++;
    end

    // APTable[0] clears AP[1]
    write_word(entry_address(28'h300, 9'h004), table_descriptor(28'h400, 5'b01100));
    w = walk({9'h001, 9'h002, 9'h004, 9'h00b}, 28'h100, 4'h1);
    if (w.rsp[41] != 1'b0 || w.rsp[42] != 1'b1 || w.rsp[47] != 1'b1) begin
      $display("MODEL APTable: got %h", w.rsp);
      errors++;
    end

    // level 1 and level 2 blocks, contiguous variants
    write_word(entry_address(28'h200, 9'h010), leaf_descriptor(1, 28'h3c1_2345, 10'b01_0000_0000, 3'b001));
    w = walk({9'h001, 9'h010, 9'h155, 9'h0aa}, 28'h100, 4'h2);
    if (w.rsp[36:9] != {10'h0f0, 9'h155, 9'h0aa} || w.rsp[53:49] != 5'd22 || w.levels != 2 || w.rsp[5:4] != 2'd1) begin
      $display("MODEL level 1 block: got %h", w.rsp);
      errors++;
    end
    write_word(entry_address(28'h300, 9'h020), leaf_descriptor(2, 28'h0abc_e00, 10'b01_0000_0000));
    w = walk({9'h001, 9'h002, 9'h020, 9'h1ff}, 28'h100, 4'h3);
    if (w.rsp[36:9] != {19'h055e7, 9'h1ff} || w.rsp[53:49] != 5'd9 || w.levels != 3) begin
      $display("MODEL level 2 block: got %h", w.rsp);
      errors++;
    end

    // faults in order: translation, address size, access flag
    write_word(entry_address(28'h100, 9'h005), 64'h1);
    w = walk({9'h005, 27'd0}, 28'h100, 4'h4);
    if (w.rsp !== fault_response(4'h4, 0, FAULT_TRANSLATION)) begin
      $display("MODEL level 0 block: got %h", w.rsp);
      errors++;
    end
    write_word(entry_address(28'h100, 9'h006), table_descriptor(28'h200) | 64'h0000_0100_0000_0000);
    w = walk({9'h006, 27'd0}, 28'h100, 4'h4);
    if (w.rsp !== fault_response(4'h4, 0, FAULT_SIZE)) begin
      $display("MODEL table address size: got %h", w.rsp);
      errors++;
    end
    write_word(entry_address(28'h400, 9'h00d), leaf_descriptor(3, 28'h5000, 10'b00_0000_0000) | 64'h0000_0200_0000_0000);
    w = walk({vpn[35:9], 9'h00d}, 28'h100, 4'h4);
    if (w.rsp !== fault_response(4'h4, 3, FAULT_SIZE)) begin
      $display("MODEL size before access flag: got %h", w.rsp);
      errors++;
    end
    write_word(entry_address(28'h400, 9'h00e), leaf_descriptor(3, 28'h5000, 10'b00_0000_0000));
    w = walk({vpn[35:9], 9'h00e}, 28'h100, 4'h4);
    if (w.rsp !== fault_response(4'h4, 3, FAULT_ACCESS)) begin
      $display("MODEL access flag: got %h", w.rsp);
      errors++;
    end
    write_word(entry_address(28'h400, 9'h00f), 64'h1);
    w = walk({vpn[35:9], 9'h00f}, 28'h100, 4'h4);
    if (w.rsp !== fault_response(4'h4, 3, FAULT_TRANSLATION)) begin
      $display("MODEL level 3 type 01: got %h", w.rsp);
      errors++;
    end

    // every page of an aligned group of eight reports the same span
    for (int i = 0; i < 8; i++)
      write_word(entry_address(28'h400, 9'(16 + i)), leaf_descriptor(3, 28'h7008 + 28'(i), 10'b01_0000_0001));
    for (int i = 0; i < 8; i++) begin
      w = walk({vpn[35:9], 9'(16 + i)}, 28'h100, 4'h0);
      if (w.rsp[53:49] != 5'd3 || w.rsp[36:9] != 28'h7008 + 28'(i)) begin
        $display("MODEL group of eight, page %0d: got %h", i, w.rsp);
        errors++;
      end
    end

    // a first address aligned to four pages only
    for (int i = 0; i < 8; i++)
      write_word(entry_address(28'h400, 9'(16 + i)), leaf_descriptor(3, 28'h7004 + 28'(i), 10'b01_0000_0001));
    w = walk({vpn[35:9], 9'(20)}, 28'h100, 4'h0);
    if (w.rsp[53:49] != 5'd2) begin
      $display("MODEL group aligned to four: got span %0d, expected 2", w.rsp[53:49]);
      errors++;
    end

    // an odd first address leaves single pages
    for (int i = 0; i < 8; i++)
      write_word(entry_address(28'h400, 9'(16 + i)), leaf_descriptor(3, 28'h7005 + 28'(i), 10'b01_0000_0001));
    w = walk({vpn[35:9], 9'(19)}, 28'h100, 4'h0);
    if (w.rsp[53:49] != 5'd0) begin
      $display("MODEL odd first page: got span %0d, expected 0", w.rsp[53:49]);
      errors++;
    end

    // an attribute difference splits a run
    for (int i = 0; i < 8; i++)
      write_word(entry_address(28'h400, 9'(16 + i)), leaf_descriptor(3, 28'h7008 + 28'(i), 10'b01_0000_0001));
    write_word(entry_address(28'h400, 9'(23)), leaf_descriptor(3, 28'h700f, 10'b01_0000_0001) | (64'd1 << 50));
    w = walk({vpn[35:9], 9'(17)}, 28'h100, 4'h0);
    if (w.rsp[53:49] != 5'd2) begin
      $display("MODEL split by bit 50: got span %0d, expected 2", w.rsp[53:49]);
      errors++;
    end
    w = walk({vpn[35:9], 9'(22)}, 28'h100, 4'h0);
    if (w.rsp[53:49] != 5'd0) begin
      $display("MODEL page beside the odd one: got span %0d, expected 0", w.rsp[53:49]);
      errors++;
    end

    // owner of a response among open walks of repeated tags
    begin
      bit [3:0] open_tag [$];
      open_tag = '{4'h3, 4'h5, 4'h3, 4'h5};
      if (response_owner(open_tag, 4'h5) != 1 || response_owner(open_tag, 4'h3) != 0 ||
          response_owner(open_tag, 4'h7) != -1) begin
        $display("MODEL response owner: got %0d %0d %0d, expected 1 0 -1", response_owner(open_tag, 4'h5),
                 response_owner(open_tag, 4'h3), response_owner(open_tag, 4'h7));
        errors++;
      end
      void'(open_tag.pop_front());
      if (response_owner(open_tag, 4'h3) != 1) begin
        $display("MODEL response owner after the oldest answered: got %0d, expected 1", response_owner(open_tag, 4'h3));
        errors++;
      end
    end

    image.clear();
    return errors;
  endfunction

endpackage
