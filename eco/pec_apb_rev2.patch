--- a/rtl/pec_apb.sv
+++ b/rtl/pec_apb.sv
@@ -33,7 +33,7 @@
     TARGET_ERR
   } target_t;
 
-  localparam logic [31:0] ID_VALUE = 32'h5045_4301;
+  localparam logic [31:0] ID_VALUE = 32'h5045_4302;
 
   // apb side
   logic        crossing_pclk_rst_n;
@@ -54,6 +54,7 @@
   logic        hit_cmdcnt;
   logic        hit_err;
   logic        hit_compute;
+  logic        hit_read_only;
   logic [31:0] status_value;
   logic [31:0] local_value;
   logic        request_start;
@@ -94,6 +95,7 @@
   assign hit_cmdcnt = apb_paddr == 12'h180;
   assign hit_err = apb_paddr == 12'h184;
   assign hit_compute = hit_index || hit_cmdcnt || hit_err;
+  assign hit_read_only = hit_id || hit_status;
 
   // status bits, each synchronized alone
   for (genvar i = 0; i < 8; i++) begin : g_threads_sync
@@ -150,7 +152,7 @@
       end else if (setup) begin
         if (!hit_compute) begin
           pready_q <= 1'b1;
-          pslverr_q <= !(hit_id || hit_scratch || hit_status);
+          pslverr_q <= !(hit_id || hit_scratch || hit_status) || (apb_pwrite && hit_read_only);
           prdata_q <= apb_pwrite ? 32'd0 : local_value;
         end else if (!rst_pclk_n) begin
           pready_q <= 1'b1;
@@ -168,7 +170,8 @@
       end else if (pending_q && request_done) begin
         pending_q <= 1'b0;
         pready_q <= 1'b1;
-        pslverr_q <= 1'b0;
+        // a write to the read-only CMDCNT ends with an error once its handshake is done
+        pslverr_q <= write_q && target_q == TARGET_CMDCNT;
         prdata_q <= write_q ? 32'd0 : rdata_q;
       end
     end
