diff -ru a/rtl/rx_port/port_clocking.sv b/rtl/rx_port/port_clocking.sv
--- a/rtl/rx_port/port_clocking.sv
+++ b/rtl/rx_port/port_clocking.sv
@@ -112,8 +112,10 @@
         frm_rst_n_q <= frm_rst_n;
     end
 
-    // Open the port gate while either lane is out of reset
-    assign port_active = frm_reset_sync_0 || frm_reset_sync_1;
+    // Open the port gate while either lane is out of reset or frm_rst_n is asserted.
+    // Without the reset term, dev_rst_n would never reach the port's frm_clk
+    // registers while both lanes are held in reset.
+    assign port_active = frm_reset_sync_0 || frm_reset_sync_1 || !frm_rst_n_q;
 
     always_ff @(posedge frm_clk) begin
         frm_settle_0_q <= {frm_settle_0_q[2:0], frm_reset_sync_0};
