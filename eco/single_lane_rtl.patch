--- a/rtl/scu.sv
+++ b/rtl/scu.sv
@@ -101,6 +101,7 @@
 
   // INTAKE
   logic                        enable;
+  logic                        single_lane;
   logic                        accept;
   logic                        head_valid;
   logic [LANES-1:0]            head_remaining;
@@ -152,6 +153,7 @@
     .clk            (clk_core),
     .rst_n          (core_rst_n),
     .scan_en        (scan_en),
+    .single_lane    (single_lane),
     .head_valid     (head_valid),
     .head_remaining (head_remaining),
     .head_addr      (head_addr),
@@ -418,6 +420,7 @@
     .done         (csr_done),
     .read_data    (csr_read_data),
     .enable       (enable),
+    .single_lane  (single_lane),
     .credit_write (credit_write),
     .credit_wdata (credit_wdata),
     .credit_init  (credit_init),
--- a/rtl/scu_csr_core.sv
+++ b/rtl/scu_csr_core.sv
@@ -15,6 +15,7 @@
 
   // CONTROL
   output logic                enable,
+  output logic                single_lane,
   output logic                credit_write,
   output logic [CREDIT_W-1:0] credit_wdata,
   input  logic [CREDIT_W-1:0] credit_init,
@@ -69,8 +70,10 @@
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       enable <= 1'b1;
+      single_lane <= 1'b0;
     end else if (access && write && address == CTRL) begin
       enable <= write_data[0];
+      single_lane <= write_data[1];
     end
   end
 
@@ -158,7 +161,7 @@
 
   always_comb begin
     case (address)
-      CTRL:        selected = {31'b0, enable};
+      CTRL:        selected = {30'b0, single_lane, enable};
       CREDIT_INIT: selected = {{(32-CREDIT_W){1'b0}}, credit_init};
       CREDIT_LIVE: selected = {{(32-CREDIT_W){1'b0}}, credit_live};
       STATUS:      selected = {30'b0, flushing, busy};
--- a/rtl/scu_grouper.sv
+++ b/rtl/scu_grouper.sv
@@ -5,6 +5,7 @@
   input  logic                        clk,
   input  logic                        rst_n,
   input  logic                        scan_en,
+  input  logic                        single_lane,
 
   // HEAD ENTRY
   input  logic                        head_valid,
@@ -57,7 +58,7 @@
       end
     end
 
-    assign group[high] = head_remaining[high] & (|same);
+    assign group[high] = head_remaining[high] & (single_lane ? leader[high] : |same);
   end
 
   // STAGE HANDSHAKE
