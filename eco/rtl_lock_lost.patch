--- a/rtl/keq_regfile.sv
+++ b/rtl/keq_regfile.sv
@@ -44,6 +44,10 @@
   logic port_rst_n;
   logic field_clear;
   logic [2:0] status;
+  logic locked_previous;
+  logic lock_fall;
+  logic lock_lost_clear;
+  logic lock_lost;
 
   logic address_held;
   logic data_held;
@@ -113,7 +117,7 @@
   assign loop_value = {19'd0, cfg.ki_shift, 3'd0, cfg.kp_shift};
   assign cma_value = {16'd0, cfg.cma_radius};
   assign lock_value = {cfg.unlock_thresh, cfg.lock_thresh};
-  assign status_value = {29'd0, status};
+  assign status_value = {28'd0, lock_lost, status};
 
   always_comb begin
     read_mapped = 1'b1;
@@ -140,6 +144,7 @@
       ADDR_LOOP[7:2]: write_current = loop_value;
       ADDR_CMA_RADIUS[7:2]: write_current = cma_value;
       ADDR_LOCK[7:2]: write_current = lock_value;
+      ADDR_STATUS[7:2]: write_current = '0;
       default: begin
         write_current = '0;
         write_mapped = 1'b0;
@@ -255,4 +260,27 @@
     end
   end
 
+  // Sticky loss of lock
+  // The previous value clears with the status synchronizer, so the configuration reset never reads
+  // as a fall of locked.
+  always_ff @(posedge clk or negedge port_rst_n) begin
+    if (!port_rst_n) begin
+      locked_previous <= 1'b0;
+    end else begin
+      locked_previous <= status[0];
+    end
+  end
+
+  assign lock_fall = locked_previous & ~status[0];
+  assign lock_lost_clear = write_fire & (write_word == ADDR_STATUS[7:2]) & write_strobe[0] & write_data[3];
+
+  // A fall on the edge of a clear wins
+  always_ff @(posedge clk) begin
+    if (field_clear) begin
+      lock_lost <= 1'b0;
+    end else begin
+      lock_lost <= lock_fall | (lock_lost & ~lock_lost_clear);
+    end
+  end
+
 endmodule
