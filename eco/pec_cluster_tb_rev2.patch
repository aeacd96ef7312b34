--- a/tb/pec_cluster_tb.sv
+++ b/tb/pec_cluster_tb.sv
@@ -358,7 +358,8 @@ module pec_cluster_tb;
     input logic [31:0] expected,
     input logic [31:0] mask,
     input bit          expect_error,
-    input string       context_text
+    input string       context_text,
+    input int          min_wait_states = 0
   );
     logic [31:0] read_data;
     bit error;
@@ -382,6 +383,9 @@ module pec_cluster_tb;
     if (is_compute_register(address) && wait_states > 8)
       report_error($sformatf("%s: apb access to %s took %0d wait states, expected at most 8", context_text,
                              register_name(address), wait_states));
+    if (wait_states < min_wait_states)
+      report_error($sformatf("%s: apb access to %s took %0d wait states, expected at least %0d", context_text,
+                             register_name(address), wait_states, min_wait_states));
   endtask
 
   task automatic apb_read_value(input logic [11:0] address, input string context_text, output logic [31:0] value);
@@ -1277,13 +1281,16 @@ module pec_cluster_tb;
     apb_expect(0, REG_CMDCNT, '0, 32'h0, '1, 0, where);
     apb_expect(0, REG_ERR, '0, 32'h0, '1, 0, where);
 
-    // read-only registers ignore writes
+    // read-only registers refuse writes and keep their value
     where = "read-only writes";
-    apb_expect(1, REG_ID, 32'hFFFF_FFFF, '0, '0, 0, where);
+    apb_expect(1, REG_ID, 32'hFFFF_FFFF, '0, '0, 1, where);
     apb_expect(0, REG_ID, '0, ID_VALUE, '1, 0, where);
-    apb_expect(1, REG_STATUS, 32'hFFFF_FFFF, '0, '0, 0, where);
+    apb_expect(1, REG_ID, ~ID_VALUE, '0, '0, 1, where);
+    apb_expect(0, REG_ID, '0, ID_VALUE, '1, 0, where);
+    apb_expect(1, REG_STATUS, 32'hFFFF_FFFF, '0, '0, 1, where);
     apb_expect(0, REG_STATUS, '0, 32'h0, '1, 0, where);
-    apb_expect(1, REG_CMDCNT, 32'h0000_1234, '0, '0, 0, where);
+    // a refused CMDCNT write still ends after its handshake
+    apb_expect(1, REG_CMDCNT, 32'h0000_1234, '0, '0, 1, where, 4);
     apb_expect(0, REG_CMDCNT, '0, 32'h0, '1, 0, where);
 
     // scratch patterns
@@ -1320,9 +1327,17 @@ module pec_cluster_tb;
     apb_expect(0, REG_SCRATCH, '0, 32'h1357_9BDF, '1, 0, where);
     apb_expect(0, REG_ID, '0, ID_VALUE, '1, 0, where);
 
-    // compute-domain registers while rst_n is asserted
+    // compute-domain registers while rst_n is asserted, first a CMDCNT write that rst_n cuts
+    // one pclk cycle into its handshake
     wait_random_phase(0);
-    assert_compute_reset();
+    fork
+      apb_expect(1, REG_CMDCNT, 32'h0000_0055, '0, '0, 1, "CMDCNT write cut by rst_n");
+      begin
+        pclk_edges(2);
+        #(pclk_period / 4.0);
+        assert_compute_reset();
+      end
+    join
     pclk_edges(3);
     check_apb_in_compute_reset(0, 4'd7, "apb during rst_n");
     clk_edges(8);
@@ -1354,6 +1369,11 @@ module pec_cluster_tb;
     apb_expect(0, REG_CMDCNT, '0, commands_sent, '1, 0, where);
     apb_expect(0, REG_ERR, '0, 32'h0, '1, 0, where);
 
+    // the count stays through a refused write
+    where = "read-only writes";
+    apb_expect(1, REG_CMDCNT, 32'h0, '0, '0, 1, where, 4);
+    apb_expect(0, REG_CMDCNT, '0, commands_sent, '1, 0, where);
+
     // unknown commands set ERR, which clears on a written 1
     current_case.unknown_commands = 2;
     send_command({4'hC, 4'h0, 8'd5, 112'd0});
--- a/tb/pec_tb_pkg.sv
+++ b/tb/pec_tb_pkg.sv
@@ -13,7 +13,7 @@ package pec_tb_pkg;
   localparam logic [11:0] REG_IDX1 = 12'h140;
   localparam logic [11:0] REG_CMDCNT = 12'h180;
   localparam logic [11:0] REG_ERR = 12'h184;
-  localparam logic [31:0] ID_VALUE = 32'h5045_4301;
+  localparam logic [31:0] ID_VALUE = 32'h5045_4302;
 
   int unsigned error_count = 0;
   int unsigned error_limit = 12;
