--- a/rtl/scu_csr_core.sv
+++ b/rtl/scu_csr_core.sv
@@ -66,11 +66,15 @@
   end
 
   // WRITES
+  logic count_hold;
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       enable <= 1'b1;
+      count_hold <= 1'b0;
     end else if (access && write && address == CTRL) begin
       enable <= write_data[0];
+      count_hold <= write_data[2];
     end
   end
 
@@ -142,7 +146,7 @@
       evictions_count <= '0;
       flits_count <= '0;
       stalls_count <= '0;
-    end else begin
+    end else if (!count_hold) begin
       halfwarps_count <= halfwarps_count + 32'(accept_q);
       groups_count <= groups_count + 32'(launch_q);
       hits_count <= hits_count + 32'(hit_sum_q);
@@ -158,7 +162,7 @@
 
   always_comb begin
     case (address)
-      CTRL:        selected = {31'b0, enable};
+      CTRL:        selected = {29'b0, count_hold, 1'b0, enable};
       CREDIT_INIT: selected = {{(32-CREDIT_W){1'b0}}, credit_init};
       CREDIT_LIVE: selected = {{(32-CREDIT_W){1'b0}}, credit_live};
       STATUS:      selected = {30'b0, flushing, busy};
