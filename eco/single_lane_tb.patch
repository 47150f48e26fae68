--- a/tb/scu_latency_tb.sv
+++ b/tb/scu_latency_tb.sv
@@ -133,6 +133,40 @@
     #(DRIVE_DELAY);
   endtask
 
+  // REGISTER PORT
+  // A four-phase write. The write is performed at a clk_core edge between
+  // write_start and write_acked.
+  longint write_start = 0;
+  longint write_acked = 0;
+  bit     single_lane = 1'b0;                   // CTRL.SINGLE_LANE once written
+
+  task automatic write_ctrl(logic [31:0] value);
+    int waited;
+    @(posedge cfg_clk);
+    #(DRIVE_DELAY);
+    csr_addr = 16'h0000;
+    csr_we = 1'b1;
+    csr_wdata = value;
+    csr_req = 1'b1;
+    write_start = core_edge;
+    waited = 0;
+    do begin
+      @(posedge cfg_clk);
+      waited++;
+    end while (csr_ack !== 1'b1 && waited < 50);
+    write_acked = core_edge;
+    if (csr_ack !== 1'b1) report_error($sformatf("no csr_ack for the write of CTRL 0x%h", value));
+    #(DRIVE_DELAY);
+    csr_req = 1'b0;
+    waited = 0;
+    do begin
+      @(posedge cfg_clk);
+      waited++;
+    end while (csr_ack !== 1'b0 && waited < 50);
+    #(DRIVE_DELAY);
+    single_lane = value[1];
+  endtask
+
   // MONITOR
   // Records the edge of every accept and of every bank write, and returns
   // each credit a few edges after its flit.
@@ -188,11 +222,70 @@
     next_line += 33'd16;
   endtask
 
-  task automatic send(int groups);
-    drive_groups(groups);
+  // A half-warp of k lanes that take part, which in single-lane mode makes k
+  // groups. The m-th of them writes the line next_line + m / 2 % 2, so that
+  // the bit at 0 would make two groups at most. Of the other lanes some are
+  // inactive with byte enables and some active without, on lines of their own.
+  localparam int LANE_ORDER[16] = '{5, 12, 0, 9, 15, 3, 7, 10, 1, 14, 6, 11, 2, 8, 13, 4};
+
+  task automatic drive_lanes(int lanes);
+    logic [15:0] taking;
+    int          m;
+    taking = '0;
+    for (int n = 0; n < lanes; n++) taking[LANE_ORDER[n]] = 1'b1;
+    st_valid = 1'b1;
+    m = 0;
+    for (int lane = 0; lane < 16; lane++) begin
+      st_data[32*lane +: 32] = 32'h5A5A_0000 | 32'(lane);
+      if (taking[lane]) begin
+        st_active[lane] = 1'b1;
+        st_be[4*lane +: 4] = 4'(1 + lane % 15);
+        st_addr[38*lane +: 38] = {next_line + 33'(m / 2 % 2), 1'b0, 4'(lane)};
+        group_banks.push_back(int'(2'(next_line + 33'(m / 2 % 2))));
+        m++;
+      end
+      else begin
+        st_active[lane] = lane % 2 == 0 ? 1'b0 : 1'b1;
+        st_be[4*lane +: 4] = lane % 2 == 0 ? 4'hF : 4'h0;
+        st_addr[38*lane +: 38] = {next_line + 33'(2 + lane), 1'b0, 4'(lane)};
+      end
+    end
+    if (lanes == 0) group_banks.push_back(-1);
+    next_line += 33'd32;
+  endtask
+
+  // Lanes i and i + 8 share a half-line of line next_line + i and a word, so
+  // a half-warp makes 8 groups with the bit at 0 and 16 with it at 1. The
+  // lines stay the same for a whole stream, so that every group after the
+  // first eight hits and nothing is evicted.
+  task automatic drive_pairs();
+    st_valid = 1'b1;
+    st_active = 16'hFFFF;
+    st_be = '1;
+    for (int lane = 0; lane < 16; lane++) begin
+      st_addr[38*lane +: 38] = {next_line + 33'(lane % 8), 1'b0, 4'(lane % 8)};
+      st_data[32*lane +: 32] = 32'hC3C3_0000 | 32'(lane);
+    end
+  endtask
+
+  // Accepted half-warps, for the grouping around a mode change
+  logic [607:0] sent_addresses[$];
+  logic [15:0]  sent_lanes[$];
+
+  task automatic wait_accept();
+    logic [15:0] lanes;
+    for (int lane = 0; lane < 16; lane++) lanes[lane] = st_active[lane] && st_be[4*lane +: 4] != 4'h0;
+    sent_addresses.push_back(st_addr);
+    sent_lanes.push_back(lanes);
     do core_step(); while (!accepted_last);
   endtask
 
+  task automatic send(int groups);
+    if (single_lane) drive_lanes(groups);
+    else drive_groups(groups);
+    wait_accept();
+  endtask
+
   task automatic settle();
     st_valid = 1'b0;
     repeat (40) core_step();
@@ -205,6 +298,8 @@
     write_edges.delete();
     write_banks.delete();
     group_banks.delete();
+    sent_addresses.delete();
+    sent_lanes.delete();
   endtask
 
   // Compares the writes seen with the edges expected, group by group
@@ -232,9 +327,12 @@
     st_valid = 1'b0;
     repeat (60) core_step();
     for (int j = 1; j <= groups; j++) expected.push_back(accept_edges[0] + 4 + j);
-    compare_writes($sformatf("k = %0d alone", groups), expected);
+    compare_writes($sformatf("k = %0d alone%s", groups, single_lane ? " in single-lane mode" : ""), expected);
     if (write_edges.size() > 0) begin
-      $display("LATENCY k=%0d last group written at edge %0d after accept", groups, write_edges[write_edges.size()-1] - accept_edges[0]);
+      longint last;
+      last = write_edges[write_edges.size()-1] - accept_edges[0];
+      $display("LATENCY k=%0d%s last group written at edge %0d after accept", groups, single_lane ? " single-lane" : "", last);
+      if (last > 4 + groups) report_error($sformatf("k = %0d alone: last group written at edge %0d, over 4 + k", groups, last));
     end
     settle();
   endtask
@@ -264,7 +362,122 @@
       $display("LATENCY half-warp %0d of %0d groups accepted at edge %0d, last group due at edge %0d", n, sizes[n],
                accept_edges[n] - accept_edges[0], start + counted + 3 - accept_edges[0]);
     end
-    compare_writes("back to back", expected);
+    compare_writes(single_lane ? "back to back in single-lane mode" : "back to back", expected);
+
+    // Bound of a queued half-warp on the writes seen
+    begin
+      int first;
+      first = 0;
+      foreach (sizes[n]) begin
+        int last;
+        last = first + sizes[n] - 1;
+        if (sizes[n] > 0 && last < write_edges.size() && write_edges[last] - accept_edges[n] > 19 + sizes[n]) begin
+          report_error($sformatf("half-warp %0d of k = %0d written %0d edges after accept, over 19 + k", n, sizes[n],
+                                 write_edges[last] - accept_edges[n]));
+        end
+        first += sizes[n];
+      end
+    end
+    settle();
+  endtask
+
+  // MODE CHANGE IN A STREAM
+  // Bank of the next group of a half-warp; clears the lanes it takes
+  function automatic int next_group(logic [607:0] addresses, ref logic [15:0] remaining, input bit single);
+    int          leader;
+    logic [33:0] half_line;
+    leader = 0;
+    while (!remaining[leader]) leader++;
+    half_line = addresses[38*leader+4 +: 34];
+    for (int lane = leader; lane < 16; lane++) begin
+      if (remaining[lane] && (lane == leader || !single) && addresses[38*lane+4 +: 34] == half_line) remaining[lane] = 1'b0;
+    end
+    return int'(half_line[2:1]);
+  endfunction
+
+  // Write edges and banks of the accepted half-warps when the mode goes from
+  // first to !first at edge change. Group j (from 0) of half-warp n enters
+  // the group register at edge g(n) + j and is written 4 edges later. Split
+  // is set when the change falls between two groups of one half-warp.
+  function automatic void writes_around_change(bit first, longint change, ref longint edges[$], ref int banks[$],
+                                               output bit split);
+    longint next_free;
+    edges.delete();
+    banks.delete();
+    split = 1'b0;
+    next_free = 0;
+    foreach (sent_lanes[n]) begin
+      logic [15:0] remaining;
+      longint      edge_in;
+      longint      first_in;
+      remaining = sent_lanes[n];
+      edge_in = accept_edges[n] + 1 > next_free ? accept_edges[n] + 1 : next_free;
+      first_in = edge_in;
+      if (remaining == 16'b0) edge_in++;
+      while (remaining != 16'b0) begin
+        banks.push_back(next_group(sent_addresses[n], remaining, edge_in > change ? !first : first));
+        edges.push_back(edge_in + 4);
+        edge_in++;
+      end
+      if (first_in <= change && edge_in - 1 > change) split = 1'b1;
+      next_free = edge_in;
+    end
+  endfunction
+
+  // A stream of pair half-warps with CTRL written delay cycles in. The writes
+  // seen must be those of a change at one edge between csr_req and csr_ack.
+  bit split_seen[2];
+
+  task automatic change_in_stream(bit first, int delay);
+    longint edges[$];
+    int     banks[$];
+    int     fits;
+    int     splits;
+    bit     written;
+    write_ctrl(first ? 32'h3 : 32'h1);
+    settle();
+    written = 1'b0;
+    fork
+      begin
+        int after_write;
+        after_write = 0;
+        while (after_write < 4) begin
+          drive_pairs();
+          wait_accept();
+          if (written) after_write++;
+        end
+        st_valid = 1'b0;
+      end
+      begin
+        repeat (delay) core_step();
+        write_ctrl(first ? 32'h1 : 32'h3);
+        written = 1'b1;
+      end
+    join
+    repeat (80) core_step();
+    fits = 0;
+    splits = 0;
+    for (longint change = write_start; change <= write_acked; change++) begin
+      bit split;
+      bit same;
+      writes_around_change(first, change, edges, banks, split);
+      same = edges.size() == write_edges.size();
+      for (int i = 0; same && i < edges.size(); i++) begin
+        if (edges[i] != write_edges[i] || banks[i] != write_banks[i]) same = 1'b0;
+      end
+      if (same) begin
+        fits++;
+        if (split) splits++;
+      end
+    end
+    $display("LATENCY single-lane %0d to %0d after %0d cycles: %0d half-warps, %0d writes, %0d of %0d edges match, %0d inside a half-warp",
+             first, !first, delay, sent_lanes.size(), write_edges.size(), fits, write_acked - write_start + 1, splits);
+    if (fits == 0) begin
+      report_error($sformatf("SINGLE_LANE %0d to %0d: %0d bank writes fit no edge of the CTRL write", first, !first,
+                             write_edges.size()));
+    end
+    if (splits > 0) split_seen[first] = 1'b1;
+    next_line += 33'd16;
     settle();
   endtask
 
@@ -298,6 +511,26 @@
     alone(16);
     back_to_back('{3, 2, 5, 1, 4, 0, 2, 16, 1, 8, 3});
     back_to_back('{16, 16, 16, 1});
+
+    // Single-lane mode, k the lanes that take part
+    write_ctrl(32'h3);
+    settle();
+    alone(1);
+    alone(2);
+    alone(5);
+    alone(8);
+    alone(16);
+    back_to_back('{3, 16, 1, 0, 8, 2, 16, 5, 1});
+    back_to_back('{16, 16, 16, 1, 16, 16});
+
+    // Mode changes in a stream
+    for (int n = 0; n < 6; n++) begin
+      change_in_stream(1'b0, 3 + 5 * n);
+      change_in_stream(1'b1, 3 + 5 * n);
+    end
+    for (int first = 0; first < 2; first++) begin
+      if (!split_seen[first]) report_error($sformatf("no change from %0d fell inside a half-warp", first));
+    end
     if (errors == 0) $display("BENCH PASS");
     else $display("BENCH FAIL latency: %0d errors", errors);
     $finish;
--- a/tb/scu_ref_pkg.sv
+++ b/tb/scu_ref_pkg.sv
@@ -59,36 +59,80 @@
 
   // GROUPER AND PLACEMENT
   // Groups leave in the order of their leader lanes, and the highest lane of a
-  // group wins a byte that several lanes write.
-  function automatic void group_half_warp(input half_warp_t store, ref flit_t groups[$]);
-    logic [15:0] remaining;
-    groups.delete();
+  // group wins a byte that several lanes write. In single-lane mode a group
+  // holds its leader alone.
+  function automatic logic [15:0] participants(half_warp_t store);
+    logic [15:0] lanes;
     for (int lane = 0; lane < LANES; lane++) begin
-      remaining[lane] = store.active[lane] && (store.enable[4*lane +: 4] != 4'b0);
+      lanes[lane] = store.active[lane] && (store.enable[4*lane +: 4] != 4'b0);
     end
-    while (remaining != 16'b0) begin
-      int leader;
-      flit_t group;
-      leader = 0;
-      while (!remaining[leader]) leader++;
-      group.address = store.address[38*leader+4 +: 34];
-      group.data = '0;
-      group.mask = '0;
-      for (int lane = leader; lane < LANES; lane++) begin
-        if (remaining[lane] && store.address[38*lane+4 +: 34] == group.address) begin
-          int word;
-          word = int'(store.address[38*lane +: 4]);
-          for (int b = 0; b < 4; b++) begin
-            if (store.enable[4*lane + b]) begin
-              group.data[8*(4*word + b) +: 8] = store.data[32*lane + 8*b +: 8];
-              group.mask[4*word + b] = 1'b1;
-            end
+    return lanes;
+  endfunction
+
+  // Next group of a half-warp; clears its lanes from remaining
+  function automatic flit_t take_group(half_warp_t store, ref logic [15:0] remaining, input bit single_lane);
+    int leader;
+    int last;
+    flit_t group;
+    leader = 0;
+    while (!remaining[leader]) leader++;
+    last = single_lane ? leader : LANES - 1;
+    group.address = store.address[38*leader+4 +: 34];
+    group.data = '0;
+    group.mask = '0;
+    for (int lane = leader; lane <= last; lane++) begin
+      if (remaining[lane] && store.address[38*lane+4 +: 34] == group.address) begin
+        int word;
+        word = int'(store.address[38*lane +: 4]);
+        for (int b = 0; b < 4; b++) begin
+          if (store.enable[4*lane + b]) begin
+            group.data[8*(4*word + b) +: 8] = store.data[32*lane + 8*b +: 8];
+            group.mask[4*word + b] = 1'b1;
           end
-          remaining[lane] = 1'b0;
         end
+        remaining[lane] = 1'b0;
+      end
+    end
+    return group;
+  endfunction
+
+  function automatic void group_half_warp(input half_warp_t store, ref flit_t groups[$], input bit single_lane = 1'b0);
+    logic [15:0] remaining;
+    groups.delete();
+    remaining = participants(store);
+    while (remaining != 16'b0) groups.push_back(take_group(store, remaining, single_lane));
+  endfunction
+
+  // GROUPS AROUND A MODE CHANGE
+  // Total groups of half-warps accepted at the given edges when the mode goes
+  // from single_lane to !single_lane at edge change. Group j (from 0) of
+  // half-warp n enters the group register at edge g(n) + j, and one that
+  // enters after the change is made in the new mode. Split is set when the
+  // change falls between two groups of one half-warp.
+  function automatic int groups_around_change(half_warp_t stores[$], longint accepts[$], bit single_lane, longint change,
+                                              output bit split);
+    int     total;
+    longint next_free;
+    total = 0;
+    next_free = 0;
+    split = 1'b0;
+    foreach (stores[n]) begin
+      logic [15:0] remaining;
+      longint      edge_in;
+      longint      first_edge;
+      edge_in = accepts[n] + 1 > next_free ? accepts[n] + 1 : next_free;
+      first_edge = edge_in;
+      remaining = participants(stores[n]);
+      if (remaining == 16'b0) edge_in++;
+      while (remaining != 16'b0) begin
+        void'(take_group(stores[n], remaining, edge_in > change ? !single_lane : single_lane));
+        total++;
+        edge_in++;
       end
-      groups.push_back(group);
+      if (first_edge <= change && edge_in - 1 > change) split = 1'b1;
+      next_free = edge_in;
     end
+    return total;
   endfunction
 
   class scu_model;
@@ -105,6 +149,7 @@
     int unsigned batch;
     int          entries[BANKS];                // measured from the design
     bit          flush_in_order;                // flush evicts oldest first
+    bit          single_lane;                   // CTRL.SINGLE_LANE as the grouper sees it
 
     function new();
       flush_in_order = 1'b0;
@@ -127,6 +172,7 @@
       evictions = 0;
       flits = 0;
       batch = 0;
+      single_lane = 1'b0;
     endfunction
 
     function void evict(int bank, line_t line, int unsigned order);
@@ -186,7 +232,7 @@
     function int store(half_warp_t half_warp);
       flit_t list[$];
       halfwarps++;
-      group_half_warp(half_warp, list);
+      group_half_warp(half_warp, list, single_lane);
       foreach (list[i]) write_group(list[i]);
       return list.size();
     endfunction
--- a/tb/scu_tb.sv
+++ b/tb/scu_tb.sv
@@ -390,6 +390,9 @@
   bit          counters_exact = 1'b1;           // no flush has met stores in flight
   bit          order_watch = 1'b0;
   logic [1:0]  order_seen[$];                   // sending bank of each flit while watched
+  bit          change_watch = 1'b0;
+  half_warp_t  change_stores[$];                // accepted around a CTRL write
+  longint      change_accepts[$];
 
   // Calibration and throughput
   bit          recording = 1'b0;
@@ -423,6 +426,10 @@
     store.address = st_addr;
     store.data = st_data;
     store.enable = st_be;
+    if (change_watch) begin
+      change_stores.push_back(store);
+      change_accepts.push_back(core_edge);
+    end
     if (recording) recorded_stores.push_back(store);
     else void'(model.store(store));
   endfunction
@@ -623,10 +630,12 @@
   // requester too, which then drops csr_req as the reset falls if
   // requester_drop_edge is 0, else at that cfg_clk edge of the reset, and
   // the transfer ends unanswered.
-  bit  csr_timed = 1'b1;                        // no reset can meet this transfer
-  int  csr_cycles = 0;                          // length of the last transfer
-  real csr_ack_time = 0.0;
-  int  requester_drop_edge = 1;
+  bit     csr_timed = 1'b1;                     // no reset can meet this transfer
+  int     csr_cycles = 0;                       // length of the last transfer
+  real    csr_ack_time = 0.0;
+  int     requester_drop_edge = 1;
+  longint csr_req_edge = 0;                     // last clk_core edge before csr_req rose
+  longint csr_ack_edge = 0;                     // clk_core edge at which csr_ack was seen
 
   task automatic csr_transfer(input bit write, input logic [15:0] address, input logic [31:0] data,
                               output logic [31:0] read_data, input bit skewed = 1'b0, output bit acknowledged);
@@ -642,6 +651,7 @@
       csr_we = !write;
       csr_wdata = ~data;
       csr_req = 1'b1;
+      csr_req_edge = core_edge;
       #(CSR_LATE - CSR_EARLY);
       csr_addr = address;
       csr_we = write;
@@ -653,6 +663,7 @@
       csr_we = write;
       csr_wdata = data;
       csr_req = 1'b1;
+      csr_req_edge = core_edge;
     end
     waited = 0;
     do begin
@@ -673,6 +684,7 @@
     if (csr_timed && waited > CSR_ACK_EDGES + 1) report_error($sformatf("csr_ack came %0d cfg_clk edges after csr_req", waited));
     acknowledged = 1'b1;
     csr_ack_time = $realtime;
+    csr_ack_edge = core_edge;
     read_data = csr_rdata;
     @(posedge cfg_clk);
     #(skewed ? CSR_EARLY : CFG_DRIVE_DELAY);
@@ -1168,9 +1180,11 @@
 
     // Writes, reserved bits and read-only registers
     csr_write(REG_CTRL, 32'hFFFF_FFFE);
-    expect_register(REG_CTRL, 32'h0, "CTRL after writing 0xFFFFFFFE");
+    expect_register(REG_CTRL, 32'h2, "CTRL after writing 0xFFFFFFFE");
+    csr_write(REG_CTRL, 32'hFFFF_FFFD);
+    expect_register(REG_CTRL, 32'h1, "CTRL after writing 0xFFFFFFFD");
     csr_write(REG_CTRL, 32'hFFFF_FFFF);
-    expect_register(REG_CTRL, 32'h1, "CTRL after writing 0xFFFFFFFF");
+    expect_register(REG_CTRL, 32'h3, "CTRL after writing 0xFFFFFFFF");
     csr_write(REG_CREDIT_INIT, 32'hFFFF_FF90);
     expect_register(REG_CREDIT_INIT, 32'd16, "CREDIT_INIT after writing 0xFFFFFF90");
     expect_register(REG_CREDIT_LIVE, 32'd16, "CREDIT_LIVE after writing CREDIT_INIT");
@@ -1186,7 +1200,7 @@
     csr_write(16'h8000, 32'h0);
     csr_write(16'h0044, 32'd5);
     csr_write(16'h1004, 32'd5);
-    expect_register(REG_CTRL, 32'h1, "CTRL after writes to unmapped addresses");
+    expect_register(REG_CTRL, 32'h3, "CTRL after writes to unmapped addresses");
     expect_register(REG_CREDIT_INIT, 32'd32, "CREDIT_INIT after writes to unmapped addresses");
     foreach (unmapped[i]) expect_register(unmapped[i], 32'h0, "unmapped after writes");
 
@@ -1198,6 +1212,8 @@
     expect_register(REG_CREDIT_INIT, 32'd20, "CREDIT_INIT, skewed", 1'b1);
     expect_register(REG_CTRL, 32'h0, "CTRL, skewed", 1'b1);
     csr_write(REG_CREDIT_INIT, 32'd32, 1'b1);
+    csr_write(REG_CTRL, 32'h2, 1'b1);
+    expect_register(REG_CTRL, 32'h2, "CTRL, skewed", 1'b1);
     csr_write(REG_CTRL, 32'h1, 1'b1);
     expect_register(REG_CTRL, 32'h1, "CTRL, skewed", 1'b1);
     expect_register(REG_CREDIT_INIT, 32'd32, "CREDIT_INIT, skewed", 1'b1);
@@ -1791,6 +1807,295 @@
     expect_register(REG_CTRL, 32'h1, "CTRL at the end");
   endtask
 
+  // SINGLE-LANE MODE
+  // A register access returns at a cfg_clk edge, which can fall between the
+  // monitor's sample and a clk_core edge. The tasks below step to a clk_core
+  // edge before the next store, so that no accept is missed.
+  task automatic write_ctrl(logic [31:0] value, bit skewed = 1'b0);
+    csr_write(REG_CTRL, value, skewed);
+    model.single_lane = value[1];
+    core_step();
+  endtask
+
+  // Lanes on one to four half-lines of the given lines. Half of the lanes
+  // write one of four words and some enable part of a word, so lanes of a
+  // half-line often share a word or a byte.
+  function automatic half_warp_t shared_store(logic [32:0] lines[$]);
+    half_warp_t  store;
+    logic [33:0] targets[4];
+    int          count;
+    store = noise_store();
+    count = 1 + pick(TRAFFIC, 4);
+    for (int t = 0; t < count; t++) targets[t] = {lines[pick(TRAFFIC, lines.size())], 1'(pick(TRAFFIC, 2))};
+    for (int lane = 0; lane < 16; lane++) begin
+      logic [3:0] word;
+      word = pick(TRAFFIC, 100) < 50 ? 4'(pick(TRAFFIC, 4)) : 4'(lane);
+      store.active[lane] = pick(TRAFFIC, 100) < 90;
+      store.enable[4*lane +: 4] = pick(TRAFFIC, 100) < 60 ? 4'hF : 4'(pick(TRAFFIC, 16));
+      store.address[38*lane +: 38] = {targets[pick(TRAFFIC, count)], word};
+      store.data[32*lane +: 32] = random_word(TRAFFIC);
+    end
+    return store;
+  endfunction
+
+  // Exactly count lanes take part. The others are inactive with their byte
+  // enables set, or active with none.
+  function automatic half_warp_t with_lanes(half_warp_t store, int count);
+    logic [15:0] chosen;
+    chosen = '0;
+    while ($countones(chosen) < count) chosen[pick(TRAFFIC, 16)] = 1'b1;
+    for (int lane = 0; lane < 16; lane++) begin
+      if (chosen[lane]) begin
+        store.active[lane] = 1'b1;
+        if (store.enable[4*lane +: 4] == 4'h0) store.enable[4*lane +: 4] = 4'h8;
+      end
+      else if (pick(TRAFFIC, 2) == 0) begin
+        store.active[lane] = 1'b0;
+        store.enable[4*lane +: 4] = 4'hF;
+        store.address[38*lane +: 38] = {random_word(NOISE), 6'(random_word(NOISE))};
+      end
+      else begin
+        store.active[lane] = 1'b1;
+        store.enable[4*lane +: 4] = 4'h0;
+      end
+    end
+    return store;
+  endfunction
+
+  // Half-warps one at a time, each with GROUPS read once it is in the banks.
+  // With the bit at 1 a half-warp makes one group for each lane that takes
+  // part, with the bit at 0 one for each half-line.
+  task automatic groups_per_half_warp(bit single_lane);
+    logic [31:0] last_count;
+    logic [31:0] count;
+    csr_read(REG_GROUPS, last_count);
+    core_step();
+    for (int n = 0; n <= 16; n++) begin
+      half_warp_t store;
+      flit_t      groups[$];
+      int         expected;
+      store = with_lanes(shared_store(line_pool), n);
+      group_half_warp(store, groups, 1'b0);
+      expected = single_lane ? $countones(participants(store)) : groups.size();
+      send(store);
+      idle(30);
+      csr_read(REG_GROUPS, count);
+      core_step();
+      if (count - last_count !== 32'(expected)) begin
+        report_error($sformatf("half-warp of %0d lanes on %0d half-lines with SINGLE_LANE %0d made %0d groups, expected %0d",
+                               n, groups.size(), single_lane, count - last_count, expected));
+      end
+      last_count = count;
+    end
+    idle(20);
+    flush_sequence();
+    drain_out();
+    check_counters();
+  endtask
+
+  // The same stores in both modes, in chunks that each start from empty
+  // banks and end with a flush. The bytes that reach the L2 in each chunk are
+  // kept, keyed by chunk and byte address, and the two modes compared. Short
+  // chunks leave most lanes' bytes in the image.
+  task automatic image_in_both_modes();
+    localparam int CHUNK = 20;
+    half_warp_t   stores[$];
+    byte unsigned normal_image[longint];
+    byte unsigned single_image[longint];
+    int           differences;
+    string        first;
+    build_pool(16);
+    for (int n = 0; n < 400; n++) begin
+      if (n % 2 == 0) stores.push_back(shared_store(line_pool));
+      else stores.push_back(random_store(5));
+    end
+    for (int single_lane = 0; single_lane < 2; single_lane++) begin
+      write_ctrl(single_lane ? 32'h3 : 32'h1);
+      for (int chunk = 0; chunk * CHUNK < stores.size(); chunk++) begin
+        model.memory.delete();
+        model.image.delete();
+        for (int n = chunk * CHUNK; n < (chunk + 1) * CHUNK && n < stores.size(); n++) begin
+          if (pick(CONTROL, 100) < 20) idle(1 + pick(CONTROL, 6));
+          send(stores[n]);
+        end
+        idle(40);
+        flush_sequence();
+        drain_out();
+        foreach (model.image[key]) begin
+          if (single_lane) single_image[longint'(chunk) << 48 | key] = model.image[key];
+          else normal_image[longint'(chunk) << 48 | key] = model.image[key];
+        end
+      end
+      check_counters();
+    end
+    differences = 0;
+    first = "";
+    foreach (normal_image[key]) begin
+      if (!single_image.exists(key) || single_image[key] !== normal_image[key]) begin
+        if (differences == 0) begin
+          first = $sformatf("chunk %0d half-line %h byte %0d: %h with the bit at 0, %s at 1", key >> 48, key[39:6], key[5:0],
+                            normal_image[key], single_image.exists(key) ? $sformatf("%h", single_image[key]) : "never written");
+        end
+        differences++;
+      end
+    end
+    foreach (single_image[key]) begin
+      if (!normal_image.exists(key)) begin
+        if (differences == 0) begin
+          first = $sformatf("chunk %0d half-line %h byte %0d written only with the bit at 1", key >> 48, key[39:6], key[5:0]);
+        end
+        differences++;
+      end
+    end
+    $display("single_lane: L2 images of %0d and %0d bytes from %0d half-warps", normal_image.size(), single_image.size(),
+             stores.size());
+    if (differences != 0) report_error($sformatf("L2 images of the two modes differ in %0d bytes, first %s", differences, first));
+  endtask
+
+  // CTRL written while back-to-back half-warps are grouped, which go on until
+  // after the write. The bench knows only that the write is performed at some
+  // clk_core edge between csr_req and csr_ack, so GROUPS must match a change
+  // at one of those edges. The lines are fewer than the entries of a bank,
+  // so that nothing is evicted before the flush and the misses and the flits
+  // do not depend on where the change fell.
+  task automatic change_in_traffic(bit single_lane, int delay);
+    logic [32:0] lines[$];
+    logic [31:0] groups_before;
+    logic [31:0] groups;
+    logic [31:0] hits;
+    logic [31:0] misses;
+    int          lowest;
+    int          highest;
+    int          splits;
+    bit          matched;
+    longint      first_edge;
+    longint      last_edge;
+    bit          written;
+    for (int b = 0; b < BANKS; b++) begin
+      for (int n = 0; n < model.entries[b] - 2; n++) lines.push_back(fresh_line(b));
+    end
+    write_ctrl(single_lane ? 32'h3 : 32'h1);
+    csr_read(REG_GROUPS, groups_before);
+    core_step();
+    change_stores.delete();
+    change_accepts.delete();
+    change_watch = 1'b1;
+    written = 1'b0;
+    fork
+      begin
+        int after_write;
+        after_write = 0;
+        while (after_write < 6) begin
+          send(shared_store(lines));
+          if (written) after_write++;
+        end
+        drive_idle();
+      end
+      begin
+        core_steps(delay);
+        write_ctrl(single_lane ? 32'h1 : 32'h3);
+        first_edge = csr_req_edge;
+        last_edge = csr_ack_edge;
+        written = 1'b1;
+      end
+    join
+    change_watch = 1'b0;
+    idle(40);
+    csr_read(REG_GROUPS, groups);
+    csr_read(REG_HITS, hits);
+    csr_read(REG_MISSES, misses);
+
+    // Edges at which the write may have been performed
+    lowest = 1 << 30;
+    highest = 0;
+    splits = 0;
+    matched = 1'b0;
+    for (longint change = first_edge; change <= last_edge; change++) begin
+      int total;
+      bit split;
+      total = groups_around_change(change_stores, change_accepts, single_lane, change, split);
+      if (total < lowest) lowest = total;
+      if (total > highest) highest = total;
+      if (split) splits++;
+      if (groups - groups_before == 32'(total)) matched = 1'b1;
+    end
+    $display("single_lane: %0d to %0d, %0d groups for a change at edges %0d to %0d, %0d of them inside a half-warp",
+             single_lane, !single_lane, groups - groups_before, first_edge, last_edge, splits);
+    if (!matched) begin
+      report_error($sformatf("%0d groups around a change of SINGLE_LANE from %0d, expected %0d to %0d", groups - groups_before,
+                             single_lane, lowest, highest));
+    end
+    if (splits == 0) report_error("no edge of the CTRL write falls inside a half-warp");
+    if (misses !== model.misses) report_error($sformatf("MISSES %0d around a mode change, expected %0d", misses, model.misses));
+    if (hits + misses !== groups) report_error($sformatf("HITS %0d and MISSES %0d do not add up to GROUPS %0d", hits, misses, groups));
+
+    // Counts from the design from here on, once checked
+    model.groups = groups;
+    model.hits = hits;
+    flush_sequence();
+    drain_out();
+    check_counters();
+  endtask
+
+  task automatic test_single_lane();
+    logic [31:0] value;
+
+    // Reset value and read-back
+    expect_register(REG_CTRL, 32'h1, "CTRL after reset");
+    write_ctrl(32'h3);
+    expect_register(REG_CTRL, 32'h3, "CTRL after writing 0x3");
+    write_ctrl(32'h2, 1'b1);
+    expect_register(REG_CTRL, 32'h2, "CTRL after writing 0x2", 1'b1);
+    write_ctrl(32'hFFFF_FFFD);
+    expect_register(REG_CTRL, 32'h1, "CTRL after writing 0xFFFFFFFD");
+    write_ctrl(32'h3);
+    cfg_reset();
+    cfg_steps(6);
+    expect_register(REG_CTRL, 32'h3, "CTRL after a cfg_clk reset");
+    core_reset();
+    idle(20);
+    expect_register(REG_CTRL, 32'h1, "CTRL after a core reset");
+
+    // Groups of each half-warp
+    core_step();
+    measure_entries();
+    build_pool(6);
+    stop_mode = STOP_RANDOM;
+    stop_delay = 30;
+    write_ctrl(32'h3);
+    groups_per_half_warp(1'b1);
+    write_ctrl(32'h1);
+    groups_per_half_warp(1'b0);
+
+    // Same stores in both modes
+    image_in_both_modes();
+
+    // Mode changes in mid-traffic
+    for (int n = 0; n < 3; n++) begin
+      change_in_traffic(1'b0, 4 + 9 * n);
+      change_in_traffic(1'b1, 4 + 9 * n);
+    end
+
+    // Random traffic with credits held back and flushes, bit at 1
+    build_pool(14);
+    write_ctrl(32'h3);
+    stop_delay = 48;
+    fork
+      random_traffic(600, 5, 3);
+      credit_weather(1);
+      begin
+        core_steps(500 + pick(CONTROL, 500));
+        flush_sequence();
+      end
+    join
+    idle(20);
+    flush_sequence();
+    drain_out();
+    check_counters();
+    csr_read(REG_CTRL, value);
+    if (value !== 32'h3) report_error($sformatf("CTRL 0x%h at the end, expected 0x3", value));
+  endtask
+
   // WATCHDOG
   initial begin
     real limit;
@@ -1840,6 +2145,7 @@
       "flush": test_flush();
       "resets": test_resets();
       "csr_resets": test_csr_resets();
+      "single_lane": test_single_lane();
       default: report_error($sformatf("unknown test %s", test_name));
     endcase
     idle(5);
