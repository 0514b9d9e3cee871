diff -ru a/rtl/cerredo_dprx.sv b/rtl/cerredo_dprx.sv
--- a/rtl/cerredo_dprx.sv	2026-12-21 19:50:35.953617739 +0000
+++ b/rtl/cerredo_dprx.sv	2026-12-21 19:50:36.101840513 +0000
@@ -122,7 +122,7 @@
   logic [1:0]   pattern;
   logic         scramble;
   logic         map_enable;
-  logic [1:0]   trigger_mask;
+  logic [2:0]   trigger_mask;
   logic [7:0]   table_length;
   logic         table_write;
   logic [7:0]   table_addr;
diff -ru a/rtl/dprx_comparator.sv b/rtl/dprx_comparator.sv
--- a/rtl/dprx_comparator.sv	2026-12-21 19:50:35.953929233 +0000
+++ b/rtl/dprx_comparator.sv	2026-12-21 19:50:50.963624384 +0000
@@ -6,7 +6,7 @@
   input  logic                 rate_uhbr,
   input  logic                 run,
   input  logic [3:0]           lane_active,
-  input  logic [1:0]           trigger_mask,
+  input  logic [2:0]           trigger_mask,
   input  logic                 map_enable,
   input  logic [3:0][19:0]     word,
   input  logic                 frame_start,
@@ -479,11 +479,18 @@
   end
 
   // trigger
+  // a miscorrected verdict counts at stage 4 beside word 0 of frame c+3, the
+  // word that takes it, so the trigger reads that count under the word's
+  // compare and a count where no word is compared fires nothing
+  logic miscorrection;
+
+  assign miscorrection = miscorrected_count != 4'd0;
+
   always_ff @(posedge clk) begin
     if (rst) begin
       err_trigger <= 1'b0;
     end else begin
-      err_trigger <= compared && ((trigger_mask[0] && |symbol_wrong) || (trigger_mask[1] && |reach_three));
+      err_trigger <= compared && ((trigger_mask[0] && |symbol_wrong) || (trigger_mask[1] && |reach_three) || (trigger_mask[2] && miscorrection));
     end
   end
 
diff -ru a/rtl/dprx_link_regs.sv b/rtl/dprx_link_regs.sv
--- a/rtl/dprx_link_regs.sv	2026-12-21 19:50:35.954208106 +0000
+++ b/rtl/dprx_link_regs.sv	2026-12-21 19:50:36.101561370 +0000
@@ -14,7 +14,7 @@
   output logic [1:0]       pattern,
   output logic             scramble,
   output logic             map_enable,
-  output logic [1:0]       trigger_mask,
+  output logic [2:0]       trigger_mask,
   output logic [7:0]       table_length,
   output logic             config_restart,
   output logic             table_write,
@@ -94,14 +94,14 @@
       pattern <= 2'd2;
       scramble <= 1'b0;
       map_enable <= 1'b0;
-      trigger_mask <= 2'd0;
+      trigger_mask <= 3'd0;
     end else if (register_write && address == ADDR_CONTROL) begin
       run <= req_wdata[0];
       lanes <= req_wdata[2:1];
       pattern <= req_wdata[4:3];
       scramble <= req_wdata[5];
       map_enable <= req_wdata[6];
-      trigger_mask <= req_wdata[9:8];
+      trigger_mask <= req_wdata[10:8];
     end
   end
 
@@ -280,7 +280,7 @@
   always_comb begin
     read_value = 32'd0;
     case (address)
-      ADDR_CONTROL: read_value = {22'd0, trigger_mask, 1'b0, map_enable, scramble, pattern, lanes, run};
+      ADDR_CONTROL: read_value = {21'd0, trigger_mask, 1'b0, map_enable, scramble, pattern, lanes, run};
       ADDR_TABLE_LENGTH: read_value = {24'd0, table_length};
       ADDR_TABLE_ADDR: read_value = {24'd0, table_addr};
       ADDR_TABLE_DATA0: read_value = table_data[0];
