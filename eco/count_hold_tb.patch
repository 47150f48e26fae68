--- a/tb/scu_tb.sv
+++ b/tb/scu_tb.sv
@@ -130,6 +130,7 @@
 
   // ERRORS AND VERDICT
   longint core_edge = 0;                        // number of the coming clk_core edge at a sample
+  realtime core_edge_time = 0;                  // time of that edge
   longint cfg_edge = 0;
 
   function automatic void report_error(string message);
@@ -390,6 +391,11 @@
   bit          counters_exact = 1'b1;           // no flush has met stores in flight
   bit          order_watch = 1'b0;
   logic [1:0]  order_seen[$];                   // sending bank of each flit while watched
+  bit          count_hold = 1'b0;               // CTRL.COUNT_HOLD as last written
+  int          sum_gap = 0;                     // GROUPS less HITS and MISSES, left by holds in traffic
+  bit          update_watch = 1'b0;
+  longint      update_edges[7][$];              // update edge of each port event while watched
+  int unsigned model_history[longint][7];       // model counts after each watched edge
 
   // Calibration and throughput
   bit          recording = 1'b0;
@@ -446,6 +452,7 @@
   always @(posedge core_strobe) begin
     bit accept;
     core_edge++;
+    core_edge_time = $realtime + SAMPLE_LEAD;
 
     // Reset windows
     if (!rst_core_n) begin
@@ -462,6 +469,8 @@
         intake_disabled = 1'b0;
         stop_capacity = CREDIT_RESET;
         counters_exact = 1'b1;
+        count_hold = 1'b0;
+        sum_gap = 0;
       end
       core_low_edges = 0;
       core_high_edges++;
@@ -550,6 +559,18 @@
     end
     if (core_judged && rst_core_n && $isunknown(l2w_valid)) report_error("l2w_valid unknown");
 
+    // Counter updates
+    // Only HALFWARPS, FLITS and STALLS have their events at the ports. The
+    // model takes a store's groups, hits, misses and evictions at its accept
+    // edge and a flush's evictions when flush_req is first sampled, so its
+    // count at an edge is never below what the counter has after that edge.
+    if (update_watch && rst_core_n) begin
+      if (accept) update_edges[0].push_back(core_edge + 1);
+      if (l2w_valid === 1'b1) update_edges[5].push_back(core_edge + 1);
+      if (st_valid === 1'b1 && st_ready === 1'b0) update_edges[6].push_back(core_edge + 1);
+      model_history[core_edge] = '{model.halfwarps, model.groups, model.hits, model.misses, model.evictions, model.flits, 32'(stalls)};
+    end
+
     // Pass-through, two edges, reset or not
     if (core_edge > 3 && rret_out !== rret_history[1]) begin
       report_error($sformatf("rret_out %h, expected %h", rret_out[63:0], rret_history[1][63:0]));
@@ -605,6 +626,22 @@
     csr_req_last = csr_req;
   end
 
+  // Edges at which the last access may have been performed, from the third
+  // clk_core edge after the cfg_clk edge that first samples csr_req high to
+  // the last one before csr_ack rises. A clk_core edge that falls on the
+  // cfg_clk edge counts on both sides.
+  longint access_earliest = 0;
+  longint access_latest = 0;
+  logic   csr_req_sampled = 1'b0;
+
+  always @(posedge cfg_clk) begin
+    real offset;
+    offset = ($realtime - core_edge_time) / core_period;
+    if (csr_req === 1'b1 && csr_req_sampled !== 1'b1) access_earliest = core_edge + longint'($ceil(offset - 0.002)) + 2;
+    if (csr_req === 1'b1 && csr_ack !== 1'b1) access_latest = core_edge + longint'($floor(offset + 0.002));
+    csr_req_sampled = csr_req;
+  end
+
   task automatic cfg_step();
     @(posedge cfg_clk);
     #(CFG_DRIVE_DELAY);
@@ -877,7 +914,10 @@
   // COUNTERS
   // A flush that meets a group on its way to the bank may turn the group's
   // hit into a miss, which then costs one more eviction. After such a flush
-  // only that relation is checked for the hits, misses and evictions.
+  // only that relation is checked for the hits, misses and evictions. HITS
+  // and MISSES add up to GROUPS only while every hold was set and cleared
+  // with the unit idle. A hold in traffic leaves a lasting difference, which
+  // is measured once the hold is over and kept in sum_gap.
   task automatic check_counters(bit with_stalls = 1'b1);
     logic [31:0] hits;
     logic [31:0] misses;
@@ -894,7 +934,9 @@
       if (evictions !== model.evictions) report_error($sformatf("EVICTIONS %0d, expected %0d", evictions, model.evictions));
     end
     else begin
-      if (hits + misses !== model.groups) report_error($sformatf("HITS %0d and MISSES %0d do not add up to %0d groups", hits, misses, model.groups));
+      if (hits + misses + 32'(sum_gap) !== model.groups) begin
+        report_error($sformatf("HITS %0d and MISSES %0d do not add up to %0d groups less %0d", hits, misses, model.groups, sum_gap));
+      end
       if (misses < model.misses || evictions - model.evictions !== misses - model.misses) begin
         report_error($sformatf("MISSES %0d and EVICTIONS %0d against %0d and %0d in the model", misses, evictions, model.misses, model.evictions));
       end
@@ -1168,9 +1210,11 @@
 
     // Writes, reserved bits and read-only registers
     csr_write(REG_CTRL, 32'hFFFF_FFFE);
-    expect_register(REG_CTRL, 32'h0, "CTRL after writing 0xFFFFFFFE");
+    expect_register(REG_CTRL, 32'h4, "CTRL after writing 0xFFFFFFFE");
+    csr_write(REG_CTRL, 32'hFFFF_FFFB);
+    expect_register(REG_CTRL, 32'h1, "CTRL after writing 0xFFFFFFFB");
     csr_write(REG_CTRL, 32'hFFFF_FFFF);
-    expect_register(REG_CTRL, 32'h1, "CTRL after writing 0xFFFFFFFF");
+    expect_register(REG_CTRL, 32'h5, "CTRL after writing 0xFFFFFFFF");
     csr_write(REG_CREDIT_INIT, 32'hFFFF_FF90);
     expect_register(REG_CREDIT_INIT, 32'd16, "CREDIT_INIT after writing 0xFFFFFF90");
     expect_register(REG_CREDIT_LIVE, 32'd16, "CREDIT_LIVE after writing CREDIT_INIT");
@@ -1186,7 +1230,7 @@
     csr_write(16'h8000, 32'h0);
     csr_write(16'h0044, 32'd5);
     csr_write(16'h1004, 32'd5);
-    expect_register(REG_CTRL, 32'h1, "CTRL after writes to unmapped addresses");
+    expect_register(REG_CTRL, 32'h5, "CTRL after writes to unmapped addresses");
     expect_register(REG_CREDIT_INIT, 32'd32, "CREDIT_INIT after writes to unmapped addresses");
     foreach (unmapped[i]) expect_register(unmapped[i], 32'h0, "unmapped after writes");
 
@@ -1198,6 +1242,8 @@
     expect_register(REG_CREDIT_INIT, 32'd20, "CREDIT_INIT, skewed", 1'b1);
     expect_register(REG_CTRL, 32'h0, "CTRL, skewed", 1'b1);
     csr_write(REG_CREDIT_INIT, 32'd32, 1'b1);
+    csr_write(REG_CTRL, 32'h4, 1'b1);
+    expect_register(REG_CTRL, 32'h4, "CTRL, skewed", 1'b1);
     csr_write(REG_CTRL, 32'h1, 1'b1);
     expect_register(REG_CTRL, 32'h1, "CTRL, skewed", 1'b1);
     expect_register(REG_CREDIT_INIT, 32'd32, "CREDIT_INIT, skewed", 1'b1);
@@ -1791,6 +1837,333 @@
     expect_register(REG_CTRL, 32'h1, "CTRL at the end");
   endtask
 
+  // COUNT HOLD
+  string counter_names[7] = '{"HALFWARPS", "GROUPS", "HITS", "MISSES", "EVICTIONS", "FLITS", "STALLS"};
+
+  task automatic write_ctrl(logic [31:0] value, bit skewed = 1'b0);
+    csr_write(REG_CTRL, value, skewed);
+    if (access_latest < access_earliest) report_error($sformatf("csr_ack for CTRL 0x%h came before the write could be performed", value));
+    count_hold = value[2];
+  endtask
+
+  task automatic read_counters(output logic [31:0] values[7]);
+    for (int r = 0; r < 7; r++) csr_read(16'(REG_HALFWARPS + 4 * r), values[r]);
+  endtask
+
+  function automatic void model_counts(output int unsigned counts[7]);
+    counts = '{model.halfwarps, model.groups, model.hits, model.misses, model.evictions, model.flits, 32'(stalls)};
+  endfunction
+
+  function automatic void set_model_counts(int unsigned counts[7]);
+    model.halfwarps = counts[0];
+    model.groups = counts[1];
+    model.hits = counts[2];
+    model.misses = counts[3];
+    model.evictions = counts[4];
+    model.flits = counts[5];
+    stalls = counts[6];
+  endfunction
+
+  // Traffic after register accesses starts at a clk_core edge. A store
+  // driven at cfg_clk timing can rise between the bench's sample and the
+  // edge, and the unit then counts a stall or an accept that the bench
+  // does not see.
+  task automatic aligned_traffic(int count, int zero_enable_percent, int long_gap_percent);
+    core_step();
+    random_traffic(count, zero_enable_percent, long_gap_percent);
+  endtask
+
+  // Stall cycles with the intake disabled and the hold left as it is
+  task automatic stall_disabled(int cycles);
+    write_ctrl({29'b0, count_hold, 2'b00});
+    intake_disabled = 1'b1;
+    core_step();
+    drive_store(noise_store());
+    core_steps(cycles);
+    drive_idle();
+    intake_disabled = 1'b0;
+    write_ctrl({29'b0, count_hold, 2'b01});
+  endtask
+
+  task automatic compare_held(logic [31:0] values[7], logic [31:0] held[7], string when);
+    for (int r = 0; r < 7; r++) begin
+      if (values[r] !== held[r]) report_error($sformatf("%s read %0d %s, held at %0d", counter_names[r], values[r], when, held[r]));
+    end
+  endtask
+
+  // Set and cleared with the unit idle, so that each counter must be exactly
+  // the count of its events outside the hold. The hold sees stores,
+  // evictions by miss and by flush, flits and stall cycles.
+  task automatic hold_while_idle();
+    logic [31:0] snapshot[7];
+    logic [31:0] values[7];
+    int unsigned start[7];
+    int unsigned ended[7];
+    int unsigned in_hold[7];
+    int unsigned out_of_hold[7];
+
+    // Counts before
+    drain_out();
+    check_counters();
+    expect_register(REG_STATUS, 32'h0, "STATUS before an idle hold");
+    read_counters(snapshot);
+    model_counts(start);
+
+    // Traffic in the hold
+    write_ctrl(32'h5);
+    expect_register(REG_CTRL, 32'h5, "CTRL with the hold set");
+    fork
+      aligned_traffic(300, 5, 2);
+      repeat (2) begin
+        core_steps(100 + pick(CONTROL, 200));
+        read_counters(values);
+        compare_held(values, snapshot, "in traffic during an idle hold");
+      end
+    join
+    stall_disabled(30 + pick(CONTROL, 30));
+    idle(40);
+    flush_sequence();
+    drain_out();
+    read_counters(values);
+    compare_held(values, snapshot, "after the traffic of an idle hold");
+    expect_register(REG_CTRL, 32'h5, "CTRL at the end of an idle hold");
+    expect_register(REG_STATUS, 32'h0, "STATUS before the hold is cleared");
+    model_counts(ended);
+    for (int r = 0; r < 7; r++) begin
+      in_hold[r] = ended[r] - start[r];
+      if (in_hold[r] == 0) report_error($sformatf("no %s event during the idle hold", counter_names[r]));
+    end
+    $display("count_hold: idle hold over %0d half-warps, %0d groups, %0d hits, %0d misses, %0d evictions, %0d flits, %0d stalls",
+             in_hold[0], in_hold[1], in_hold[2], in_hold[3], in_hold[4], in_hold[5], in_hold[6]);
+    write_ctrl(32'h1);
+    expect_register(REG_CTRL, 32'h1, "CTRL with the hold cleared");
+
+    // Events outside the hold
+    for (int r = 0; r < 7; r++) out_of_hold[r] = ended[r] - in_hold[r];
+    set_model_counts(out_of_hold);
+    aligned_traffic(200, 5, 2);
+    stall_disabled(20 + pick(CONTROL, 20));
+    idle(40);
+    flush_sequence();
+    drain_out();
+    model_counts(ended);
+    for (int r = 0; r < 7; r++) begin
+      if (ended[r] == out_of_hold[r]) report_error($sformatf("no %s event after the idle hold", counter_names[r]));
+    end
+    check_counters();
+  endtask
+
+  // Port events of a counter whose update edge is last or earlier
+  function automatic int updated_by(int counter, longint last);
+    int count;
+    count = 0;
+    for (int i = 0; i < update_edges[counter].size(); i++) begin
+      if (update_edges[counter][i] <= last) count++;
+    end
+    return count;
+  endfunction
+
+  function automatic bit from_banks(int counter);
+    return counter >= 1 && counter <= 4;
+  endfunction
+
+  // Set while stores flow, and cleared while they still flow or once the
+  // unit is idle. Every read in the hold must return one value.
+  //
+  // HALFWARPS, FLITS and STALLS are held at their counts for the earliest
+  // and the latest edge of the setting write, and count after the hold what
+  // the edges of the clearing write allow. GROUPS, HITS, MISSES and
+  // EVICTIONS have no events at the ports, so their held value is bounded
+  // below by a read just before the setting write and above by the model's
+  // count at the latest edge of that write, which the model reaches first.
+  // What they count after the hold is at least the model's count from the
+  // latest edge of the clearing write to the end and at most its count from
+  // the held value to the end. A clear with the unit idle makes that exact.
+  task automatic hold_in_traffic(int delay, bit clear_idle);
+    logic [31:0] base[7];
+    logic [31:0] unheld[7];
+    logic [31:0] held[7];
+    logic [31:0] values[7];
+    logic [31:0] final_counts[7];
+    int unsigned ended[7];
+    int unsigned counts[7];
+    longint      set_first;
+    longint      set_last;
+    longint      clear_first;
+    longint      clear_last;
+    int          gap;
+
+    drain_out();
+    check_counters();
+    read_counters(base);
+    for (int r = 0; r < 7; r++) update_edges[r].delete();
+    model_history.delete();
+    update_watch = 1'b1;
+    traffic_stop = 1'b0;
+    no_gaps = 1'b1;
+    fork
+      aligned_traffic(100000, 5, 0);
+      begin
+        core_steps(delay);
+        for (int r = 1; r <= 4; r++) csr_read(16'(REG_HALFWARPS + 4 * r), unheld[r]);
+        write_ctrl(32'h5);
+        set_first = access_earliest;
+        set_last = access_latest;
+        for (int round = 0; round < 3; round++) begin
+          read_counters(values);
+          if (round == 0) held = values;
+          else compare_held(values, held, $sformatf("in round %0d of a hold in traffic", round));
+          core_steps(pick(CONTROL, 100));
+        end
+        expect_register(REG_CTRL, 32'h5, "CTRL during a hold in traffic");
+        if (!clear_idle) begin
+          write_ctrl(32'h1);
+          clear_first = access_earliest;
+          clear_last = access_latest;
+          core_steps(200 + pick(CONTROL, 300));
+        end
+        traffic_stop = 1'b1;
+      end
+    join
+    no_gaps = 1'b0;
+    traffic_stop = 1'b0;
+    if (clear_idle) begin
+      idle(40);
+      flush_sequence();
+      drain_out();
+      read_counters(values);
+      compare_held(values, held, "with the unit idle in a hold set in traffic");
+      expect_register(REG_STATUS, 32'h0, "STATUS before the hold is cleared");
+      write_ctrl(32'h1);
+      clear_first = access_earliest;
+      clear_last = access_latest;
+      aligned_traffic(200, 5, 2);
+    end
+    idle(40);
+    flush_sequence();
+    drain_out();
+    stall_disabled(20);
+    update_watch = 1'b0;
+    model_counts(ended);
+    read_counters(final_counts);
+
+    // Held values against the setting write
+    for (int r = 0; r < 7; r++) begin
+      logic [31:0] lowest;
+      logic [31:0] highest;
+      if (from_banks(r)) begin
+        lowest = unheld[r];
+        highest = model_history[set_last][r];
+      end
+      else begin
+        lowest = base[r] + 32'(updated_by(r, set_first));
+        highest = base[r] + 32'(updated_by(r, set_last));
+      end
+      if (held[r] < lowest || held[r] > highest) begin
+        report_error($sformatf("%s held at %0d, expected %0d to %0d for a write at edges %0d to %0d", counter_names[r], held[r],
+                               lowest, highest, set_first, set_last));
+      end
+    end
+
+    // Counts after the clearing write
+    for (int r = 0; r < 7; r++) begin
+      logic [31:0] fewest;
+      logic [31:0] most;
+      if (from_banks(r)) begin
+        fewest = ended[r] - model_history[clear_last][r];
+        most = ended[r] - (clear_idle ? model_history[clear_first][r] : held[r]);
+      end
+      else begin
+        fewest = 32'(update_edges[r].size() - updated_by(r, clear_last));
+        most = 32'(update_edges[r].size() - updated_by(r, clear_first));
+      end
+      if (fewest == 0) report_error($sformatf("no %s event after a hold in traffic", counter_names[r]));
+      if (final_counts[r] - held[r] < fewest || final_counts[r] - held[r] > most) begin
+        report_error($sformatf("%s counted %0d after a hold in traffic, expected %0d to %0d for a write at edges %0d to %0d",
+                               counter_names[r], final_counts[r] - held[r], fewest, most, clear_first, clear_last));
+      end
+    end
+
+    // Counts from the design from here on, once checked
+    gap = int'(final_counts[1] - final_counts[2] - final_counts[3]);
+    $display("count_hold: hold set in traffic at edges %0d to %0d, cleared %s at %0d to %0d, GROUPS less HITS and MISSES %0d",
+             set_first, set_last, clear_idle ? "idle" : "in traffic", clear_first, clear_last, gap);
+    for (int r = 0; r < 7; r++) counts[r] = final_counts[r];
+    set_model_counts(counts);
+    sum_gap = gap;
+    check_counters();
+  endtask
+
+  // A core reset with the hold set clears the bit and the counters
+  task automatic hold_through_reset();
+    write_ctrl(32'h5);
+    aligned_traffic(100, 5, 0);
+    idle(20);
+    core_reset();
+    idle(20);
+    expect_register(REG_CTRL, 32'h1, "CTRL after a core reset with the hold set");
+    for (int r = 0; r < 7; r++) expect_register(16'(REG_HALFWARPS + 4 * r), 32'h0, {counter_names[r], " after a core reset"});
+    aligned_traffic(200, 5, 2);
+    stall_disabled(20);
+    idle(40);
+    flush_sequence();
+    drain_out();
+    check_counters();
+  endtask
+
+  task automatic test_count_hold();
+    // Reset value and read-back
+    expect_register(REG_CTRL, 32'h1, "CTRL after reset");
+    write_ctrl(32'h5);
+    expect_register(REG_CTRL, 32'h5, "CTRL after writing 0x5");
+    write_ctrl(32'h6, 1'b1);
+    expect_register(REG_CTRL, 32'h4, "CTRL after writing 0x6", 1'b1);
+    write_ctrl(32'hFFFF_FFFB);
+    expect_register(REG_CTRL, 32'h1, "CTRL after writing 0xFFFFFFFB");
+    write_ctrl(32'h5);
+    cfg_reset();
+    cfg_steps(6);
+    expect_register(REG_CTRL, 32'h5, "CTRL after a cfg_clk reset");
+    write_ctrl(32'h1);
+
+    measure_entries();
+    build_pool(14);
+    stop_mode = STOP_RANDOM;
+    stop_delay = 40;
+    hold_while_idle();
+    for (int n = 0; n < 3; n++) hold_in_traffic(20 + 40 * n + pick(CONTROL, 40), n == 2);
+
+    // Flushes that meet stores after the holds in traffic
+    // Short bursts on a pool of eight lines per bank keep every bank below
+    // its entries, because the scoreboard cannot place an eviction by miss
+    // that a flush meets.
+    build_pool(8);
+    for (int delay = 0; delay < 12; delay += 3) begin
+      longint start;
+      start = accepts;
+      core_step();
+      fork
+        begin
+          for (int n = 0; n < 6; n++) send(random_store(0));
+          drive_idle();
+        end
+        begin
+          while (accepts == start) core_step();
+          core_steps(delay);
+          flush_sequence();
+        end
+      join
+    end
+    idle(20);
+    flush_sequence();
+    drain_out();
+    $display("count_hold: counters exact after a flush in traffic: %0d", counters_exact);
+    check_counters();
+
+    hold_through_reset();
+    expect_register(REG_CTRL, 32'h1, "CTRL at the end");
+  endtask
+
   // WATCHDOG
   initial begin
     real limit;
@@ -1840,6 +2213,7 @@
       "flush": test_flush();
       "resets": test_resets();
       "csr_resets": test_csr_resets();
+      "count_hold": test_count_hold();
       default: report_error($sformatf("unknown test %s", test_name));
     endcase
     idle(5);
