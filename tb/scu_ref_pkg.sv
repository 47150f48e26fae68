// Reference model of the store coalescing unit, written from the specification.
package scu_ref_pkg;

  // SIZES
  localparam int LANES = 16;
  localparam int BANKS = 4;
  localparam int CREDIT_RESET = 32;

  // REGISTER MAP
  localparam logic [15:0] REG_CTRL = 16'h0000;
  localparam logic [15:0] REG_CREDIT_INIT = 16'h0004;
  localparam logic [15:0] REG_CREDIT_LIVE = 16'h0008;
  localparam logic [15:0] REG_STATUS = 16'h000C;
  localparam logic [15:0] REG_HALFWARPS = 16'h0010;
  localparam logic [15:0] REG_GROUPS = 16'h0014;
  localparam logic [15:0] REG_HITS = 16'h0018;
  localparam logic [15:0] REG_MISSES = 16'h001C;
  localparam logic [15:0] REG_EVICTIONS = 16'h0020;
  localparam logic [15:0] REG_FLITS = 16'h0024;
  localparam logic [15:0] REG_STALLS = 16'h0028;

  typedef struct {
    logic [15:0]  active;
    logic [607:0] address;
    logic [511:0] data;
    logic [63:0]  enable;
  } half_warp_t;

  // Also the shape of a group: half-line address, placed data, byte mask
  typedef struct packed {
    logic [33:0]  address;
    logic [511:0] data;
    logic [63:0]  mask;
  } flit_t;

  typedef struct {
    flit_t       flit;
    int unsigned batch;                         // 0: exact place in the bank's order
    logic [63:0] remaining;                     // bytes of a flush still to come with their last value
  } expected_t;

  typedef struct {
    logic [30:0]   tag;
    logic [127:0]  mask;
    logic [1023:0] data;
  } line_t;

  function automatic logic [1:0] bank_of(logic [33:0] address);
    return address[2:1];
  endfunction

  function automatic logic [511:0] bit_mask(logic [63:0] mask);
    logic [511:0] bits;
    for (int j = 0; j < 64; j++) begin
      bits[8*j +: 8] = {8{mask[j]}};
    end
    return bits;
  endfunction

  // GROUPER AND PLACEMENT
  // Groups leave in the order of their leader lanes, and the highest lane of a
  // group wins a byte that several lanes write.
  function automatic void group_half_warp(input half_warp_t store, ref flit_t groups[$]);
    logic [15:0] remaining;
    groups.delete();
    for (int lane = 0; lane < LANES; lane++) begin
      remaining[lane] = store.active[lane] && (store.enable[4*lane +: 4] != 4'b0);
    end
    while (remaining != 16'b0) begin
      int leader;
      flit_t group;
      leader = 0;
      while (!remaining[leader]) leader++;
      group.address = store.address[38*leader+4 +: 34];
      group.data = '0;
      group.mask = '0;
      for (int lane = leader; lane < LANES; lane++) begin
        if (remaining[lane] && store.address[38*lane+4 +: 34] == group.address) begin
          int word;
          word = int'(store.address[38*lane +: 4]);
          for (int b = 0; b < 4; b++) begin
            if (store.enable[4*lane + b]) begin
              group.data[8*(4*word + b) +: 8] = store.data[32*lane + 8*b +: 8];
              group.mask[4*word + b] = 1'b1;
            end
          end
          remaining[lane] = 1'b0;
        end
      end
      groups.push_back(group);
    end
  endfunction

  class scu_model;
    line_t       lines[BANKS][$];               // valid entries, oldest first
    expected_t   expected[BANKS][$];
    byte unsigned memory[longint];              // last written value of each byte
    byte unsigned image[longint];               // what the L2 link delivered
    int unsigned halfwarps;
    int unsigned groups;
    int unsigned hits;
    int unsigned misses;
    int unsigned evictions;
    int unsigned flits;
    int unsigned batch;
    int          entries[BANKS];                // measured from the design
    bit          flush_in_order;                // flush evicts oldest first

    function new();
      flush_in_order = 1'b0;
      for (int b = 0; b < BANKS; b++) entries[b] = 12;
      reset();
    endfunction

    // Everything that rst_core_n clears, and the images with it
    function void reset();
      for (int b = 0; b < BANKS; b++) begin
        lines[b].delete();
        expected[b].delete();
      end
      memory.delete();
      image.delete();
      halfwarps = 0;
      groups = 0;
      hits = 0;
      misses = 0;
      evictions = 0;
      flits = 0;
      batch = 0;
    endfunction

    function void evict(int bank, line_t line, int unsigned order);
      evictions++;
      for (int half = 0; half < 2; half++) begin
        expected_t item;
        if (line.mask[64*half +: 64] == 64'b0) continue;
        item.flit.address = {line.tag, 2'(bank), 1'(half)};
        item.flit.data = line.data[512*half +: 512];
        item.flit.mask = line.mask[64*half +: 64];
        item.batch = order;
        item.remaining = item.flit.mask;
        expected[bank].push_back(item);
      end
    endfunction

    function void write_group(flit_t group);
      int bank;
      int half;
      int found;
      logic [30:0] tag;
      bank = int'(bank_of(group.address));
      half = int'(group.address[0]);
      tag = group.address[33:3];
      groups++;
      for (int j = 0; j < 64; j++) begin
        if (group.mask[j]) memory[{group.address, 6'(j)}] = group.data[8*j +: 8];
      end
      found = -1;
      for (int i = 0; i < lines[bank].size(); i++) begin
        if (lines[bank][i].tag == tag) found = i;
      end
      if (found < 0) begin
        line_t line;
        misses++;
        if (lines[bank].size() >= entries[bank]) begin
          evict(bank, lines[bank].pop_front(), 0);
        end
        line.tag = tag;
        line.mask = '0;
        line.data = '0;
        lines[bank].push_back(line);
        found = lines[bank].size() - 1;
      end
      else begin
        hits++;
      end
      for (int j = 0; j < 64; j++) begin
        if (group.mask[j]) begin
          lines[bank][found].mask[64*half + j] = 1'b1;
          lines[bank][found].data[512*half + 8*j +: 8] = group.data[8*j +: 8];
        end
      end
    endfunction

    // One accepted half-warp; returns its number of groups
    function int store(half_warp_t half_warp);
      flit_t list[$];
      halfwarps++;
      group_half_warp(half_warp, list);
      foreach (list[i]) write_group(list[i]);
      return list.size();
    endfunction

    function void flush();
      batch++;
      for (int b = 0; b < BANKS; b++) begin
        while (lines[b].size() > 0) begin
          evict(b, lines[b].pop_front(), flush_in_order ? 0 : batch);
        end
      end
    endfunction

    function int pending();
      int count;
      count = 0;
      for (int b = 0; b < BANKS; b++) count += expected[b].size();
      return count;
    endfunction

    // Drops what is still expected, so that one missing flit is reported once
    function void forget_expected();
      for (int b = 0; b < BANKS; b++) expected[b].delete();
    endfunction

    function int resident();
      int count;
      count = 0;
      for (int b = 0; b < BANKS; b++) count += lines[b].size();
      return count;
    endfunction

    function string describe(flit_t flit);
      return $sformatf("addr %h mask %h", flit.address, flit.mask);
    endfunction

    // SCOREBOARD
    // Checks one flit against the bank's predicted order and returns an empty
    // string when it matches. A flush may meet stores still on their way to
    // the bank, so a line of a flush can leave in several evictions: its
    // flits may come in any order, each with bytes that were written, until
    // every byte has come with its last value.
    function string check_flit(flit_t flit);
      int bank;
      flit_t want;
      bank = int'(bank_of(flit.address));
      flits++;
      if ($isunknown(flit.address) || $isunknown(flit.mask)) begin
        if (!$isunknown(flit.address[2:1]) && expected[bank].size() > 0 && expected[bank][0].batch == 0) void'(expected[bank].pop_front());
        return $sformatf("flit with unknown bits, %s", describe(flit));
      end
      for (int j = 0; j < 64; j++) begin
        if (flit.mask[j]) image[{flit.address, 6'(j)}] = flit.data[8*j +: 8];
      end
      if (flit.mask == 64'b0) return $sformatf("flit with an empty mask, %s", describe(flit));
      if (expected[bank].size() == 0) return $sformatf("unexpected flit from bank %0d, %s", bank, describe(flit));
      if (expected[bank][0].batch != 0) return check_flush_flit(bank, flit);
      want = expected[bank][0].flit;
      void'(expected[bank].pop_front());
      if (want.address !== flit.address) begin
        return $sformatf("bank %0d order: expected %s, got %s", bank, describe(want), describe(flit));
      end
      if (want.mask !== flit.mask) begin
        return $sformatf("bank %0d mask: expected %s, got %s", bank, describe(want), describe(flit));
      end
      for (int j = 0; j < 64; j++) begin
        if (want.mask[j] && want.data[8*j +: 8] !== flit.data[8*j +: 8]) begin
          return $sformatf("bank %0d data of %s byte %0d: expected %h, got %h", bank, describe(flit), j,
                           want.data[8*j +: 8], flit.data[8*j +: 8]);
        end
      end
      return "";
    endfunction

    function string check_flush_flit(int bank, flit_t flit);
      int unsigned order;
      int index;
      order = expected[bank][0].batch;
      index = -1;
      for (int i = 0; i < expected[bank].size() && expected[bank][i].batch == order; i++) begin
        if (index < 0 && expected[bank][i].flit.address == flit.address) index = i;
      end
      if (index < 0) return $sformatf("flit from bank %0d is not among the half-lines of the flush, %s", bank, describe(flit));
      if ((flit.mask & ~expected[bank][index].flit.mask) != 64'b0) begin
        return $sformatf("bank %0d flush flit carries bytes never written, %s, written %h", bank, describe(flit),
                         expected[bank][index].flit.mask);
      end
      for (int j = 0; j < 64; j++) begin
        if (flit.mask[j] && flit.data[8*j +: 8] === expected[bank][index].flit.data[8*j +: 8]) begin
          expected[bank][index].remaining[j] = 1'b0;
        end
      end
      if (expected[bank][index].remaining == 64'b0) expected[bank].delete(index);
      return "";
    endfunction

    // L2 image against the reference memory; returns the number of differences
    function int compare_image(ref string first);
      int differences;
      differences = 0;
      first = "";
      foreach (memory[key]) begin
        if (!image.exists(key) || image[key] !== memory[key]) begin
          if (differences == 0) begin
            first = $sformatf("half-line %h byte %0d: memory %h, L2 %s", key[39:6], key[5:0], memory[key],
                              image.exists(key) ? $sformatf("%h", image[key]) : "never written");
          end
          differences++;
        end
      end
      foreach (image[key]) begin
        if (!memory.exists(key)) begin
          if (differences == 0) first = $sformatf("half-line %h byte %0d reached L2 but was never stored", key[39:6], key[5:0]);
          differences++;
        end
      end
      return differences;
    endfunction

  endclass

endpackage
