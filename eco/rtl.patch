diff --git a/rtl/dm_ahb.sv b/rtl/dm_ahb.sv
--- a/rtl/dm_ahb.sv
+++ b/rtl/dm_ahb.sv
@@ -63,6 +63,8 @@ module dm_ahb
   logic        complete;
   logic        err_phase;
   logic        write_go;
+  logic        rstdet;
+  logic        rstdet_clear;
 
   logic [3:0]  set_number;
   logic [7:0]  enables;
@@ -159,6 +161,20 @@ module dm_ahb
   assign commit_enables = enables;
   assign abort_clear = write_go && sel_status && hwdata[1];
 
+  // sticky compute-reset flag: set at every edge where the compute reset is
+  // seen or about to be seen, cleared by a write of 1 to bit 4 otherwise
+  assign rstdet_clear = write_go && sel_status && hwdata[4];
+
+  always_ff @(posedge hclk) begin
+    if (!rst_n) begin
+      rstdet <= 1'b0;
+    end else if (crst_now) begin
+      rstdet <= 1'b1;
+    end else if (rstdet_clear) begin
+      rstdet <= 1'b0;
+    end
+  end
+
   // operations through the channel
   assign op_valid = rst_n && ap_valid && !err_phase && !bad && !crst_now && channel_op && !held;
   assign op_entry = ap_addr[9:3];
@@ -184,7 +200,7 @@ module dm_ahb
     end else if (sel_ctrl) begin
       read_mux = {30'd0, pending, swap};
     end else if (sel_status) begin
-      read_mux = {28'd0, synced, copy, aborted, crst_seen};
+      read_mux = {27'd0, rstdet, synced, copy, aborted, crst_seen};
     end
   end
 
