diff --git a/rtl/lane/bvh_lane.sv b/rtl/lane/bvh_lane.sv
--- a/rtl/lane/bvh_lane.sv
+++ b/rtl/lane/bvh_lane.sv
@@ -185,6 +185,8 @@
   logic [1:0] refit_valid;
   logic [247:0] refit_data;
   logic [99:0] node_record;
+  logic [1:0] pack_valid;
+  logic parity_fail;
   logic refit_done;
   logic refit_idle;
   logic root_valid;
@@ -209,6 +211,8 @@
     .node_read     (pack & in_valid[0]),
     .node_index    (in_data[8:0]),
     .node_record   (node_record),
+    .node_return   (pack_valid[0]),
+    .parity_fail   (parity_fail),
     .done          (refit_done),
     .idle          (refit_idle),
     .root_valid    (root_valid),
@@ -216,7 +220,6 @@
   );
 
   // pack tags, carried while the SRAMs read
-  logic [1:0] pack_valid;
   logic [7:0] node_tag;
   logic [7:0] leaf_tag;
 
@@ -251,6 +254,16 @@
     xo_data <= out_data;
   end
 
+  // parity error, sticky and cleared with the Morton unit's
+  logic parity_error;
+
+  always_ff @(posedge clk) begin
+    if (!reset_n || (start && load))
+      parity_error <= 1'b0;
+    else if (parity_fail)
+      parity_error <= 1'b1;
+  end
+
   // control outputs
   logic lane_idle;
 
@@ -265,7 +278,7 @@
     end else begin
       ctl_done <= ~start & ((scatter & sort_done) | (refit & refit_done));
       ctl_idle <= ~start & lane_idle;
-      ctl_error <= morton_error;
+      ctl_error <= morton_error | parity_error;
       ctl_root_valid <= refit & root_valid;
     end
   end
diff --git a/rtl/lane/bvh_refit.sv b/rtl/lane/bvh_refit.sv
--- a/rtl/lane/bvh_refit.sv
+++ b/rtl/lane/bvh_refit.sv
@@ -19,6 +19,8 @@
   input  logic         node_read,
   input  logic [8:0]   node_index,
   output logic [99:0]  node_record,
+  input  logic         node_return,
+  output logic         parity_fail,
   output logic         done,
   output logic         idle,
   output logic         root_valid,
@@ -213,6 +215,7 @@
   logic [1:0] slot_root;
   logic [1:0][10:0] slot_root_index;
   logic [1:0] slot_idle;
+  logic [1:0] partner_return;
 
   for (genvar s = 0; s < 2; s++) begin : g_slot
     always_comb begin
@@ -255,6 +258,7 @@
       .sram_address    (sram_address[s]),
       .sram_wdata      (sram_wdata[s]),
       .sram_rdata      (sram_rdata[s][99:0]),
+      .partner_return  (partner_return[s]),
       .climb_valid     (climb_valid[s]),
       .climb           (climb[s]),
       .root_valid      (slot_root[s]),
@@ -272,12 +276,21 @@
     assign node_address[s] = node_read ? node_index[8:1] : sram_address[s];
   end
 
+  // write parity, odd over each 25-bit field
+  logic [1:0][3:0] write_parity;
+
+  for (genvar s = 0; s < 2; s++) begin : g_write_parity
+    for (genvar f = 0; f < 4; f++) begin : g_field
+      assign write_parity[s][f] = ~^sram_wdata[s][25*f +: 25];
+    end
+  end
+
   bvh_sram_256x128 u_node0 (
     .clk   (clk),
     .ce    (node_ce[0]),
     .we    (sram_we[0]),
     .addr  (node_address[0]),
-    .wdata ({28'd0, sram_wdata[0]}),
+    .wdata ({24'd0, write_parity[0], sram_wdata[0]}),
     .rdata (sram_rdata[0])
   );
 
@@ -286,7 +299,7 @@
     .ce    (node_ce[1]),
     .we    (sram_we[1]),
     .addr  (node_address[1]),
-    .wdata ({28'd0, sram_wdata[1]}),
+    .wdata ({24'd0, write_parity[1], sram_wdata[1]}),
     .rdata (sram_rdata[1])
   );
 
@@ -300,6 +313,20 @@
 
   assign node_record = node_select ? sram_rdata[1][99:0] : sram_rdata[0][99:0];
 
+  // The read data are checked only in the cycle after a sampled read, since
+  // the macro's outputs hold a stale or undefined word after a write or idle.
+  logic [1:0][3:0] field_fail;
+  logic [1:0] read_return;
+
+  for (genvar s = 0; s < 2; s++) begin : g_check
+    for (genvar f = 0; f < 4; f++) begin : g_field
+      assign field_fail[s][f] = ~^{sram_rdata[s][100+f], sram_rdata[s][25*f +: 25]};
+    end
+    assign read_return[s] = partner_return[s] | (node_return & (node_select == s[0]));
+  end
+
+  assign parity_fail = (read_return[0] & |field_fail[0]) | (read_return[1] & |field_fail[1]);
+
   // root
   always_ff @(posedge clk) begin
     if (!rst_n)
diff --git a/rtl/lane/bvh_refit_slot.sv b/rtl/lane/bvh_refit_slot.sv
--- a/rtl/lane/bvh_refit_slot.sv
+++ b/rtl/lane/bvh_refit_slot.sv
@@ -20,6 +20,7 @@
   output logic [7:0]   sram_address,
   output logic [99:0]  sram_wdata,
   input  logic [99:0]  sram_rdata,
+  output logic         partner_return,
   output logic         climb_valid,
   output logic [111:0] climb,
   output logic         root_valid,
@@ -200,6 +201,7 @@
   logic [10:0] right_child;
 
   assign partner = m_hit ? m_forward : sram_rdata;
+  assign partner_return = m_valid & ~m_first & ~m_hit;
 
   always_comb begin
     if (m_body[100]) begin
