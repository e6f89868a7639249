--- a/constraints/chirp_acq.sdc
+++ b/constraints/chirp_acq.sdc
@@ -120,8 +120,9 @@
 set_false_path -hold -from [get_ports presetn]
 
 # clock domain crossings
-# The settings holding register is loaded on pclk only while its handshake is idle, and the clk side
-# captures it two synchronizer stages after the request. One clk period keeps the data ahead of the request.
+# The settings holding register is loaded on pclk only while its handshake is idle and presetn is released,
+# and the clk side captures it two synchronizer stages after the request. One clk period keeps the data ahead
+# of the request.
 set settings_hold [get_cells {u_regs.settings_hold*}]
 set settings_capture [get_pins {u_regs.config_*/D}]
 set_max_delay -ignore_clock_latency 8.6956 -from $settings_hold -to $settings_capture
--- a/rtl/acq_regs.v
+++ b/rtl/acq_regs.v
@@ -256,14 +256,19 @@
     end
   end
 
+  // The hold gate also stays closed while presetn is asserted. The reset drops the request at once, while
+  // a capture already in the clk-side synchronizer ends up to three clk cycles later, inside the minimum
+  // presetn length.
+  wire hold_load = settings_send & presetn;
+
   acq_clock_gate u_hold_gate (
     .clk(pclk),
-    .enable(settings_send),
+    .enable(hold_load),
     .scan_en(scan_en),
     .gated_clk(hold_clk)
   );
 
-  // no reset, so that presetn never changes a set that the clk side may be capturing
+  // no reset, so that a set is never changed under a capture
   always @(posedge hold_clk) begin
     settings_hold <= settings_set;
   end
