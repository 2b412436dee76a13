--- a/rtl/keq_async_fifo.sv
+++ b/rtl/keq_async_fifo.sv
@@ -5,7 +5,7 @@
 // side's port at once, and the core reset also closes the far port, as a level synchronized into the far
 // clock, so the far port only moves on its own edges. The pointers are cleared only when both resets are
 // seen together on the free-running core clock. With PAIRED set, the write port closes only after an
-// even number of words.
+// even number of words, and rd_pair_open shows an odd number of words taken since the clear.
 module keq_async_fifo #(
   parameter int WIDTH = 24,
   parameter bit PAIRED = 1'b0,
@@ -30,7 +30,8 @@
   input  logic rd_port_rst_n,
   output logic rd_valid,
   input  logic rd_ready,
-  output logic [WIDTH-1:0] rd_data
+  output logic [WIDTH-1:0] rd_data,
+  output logic rd_pair_open
 );
 
   localparam int DEPTH = 16;
@@ -232,6 +233,23 @@
     end
   end
 
+  // Pair count of the words taken
+  // Only the clear resets it, like the pointers, so after a reset of the reading side alone it still
+  // tells whether the next word is the second of a pair.
+  generate
+    if (PAIRED) begin : g_rd_paired
+      always_ff @(posedge rd_clk or negedge clear_n) begin
+        if (!clear_n) begin
+          rd_pair_open <= 1'b0;
+        end else if (rd_take) begin
+          rd_pair_open <= ~rd_pair_open;
+        end
+      end
+    end else begin : g_rd_single
+      assign rd_pair_open = 1'b0;
+    end
+  endgenerate
+
   assign rd_port_clear_n = rd_port_rst_n & clear_n;
 
   always_ff @(posedge rd_clk or negedge rd_port_clear_n) begin
--- a/rtl/keq_input_stage.sv
+++ b/rtl/keq_input_stage.sv
@@ -4,7 +4,7 @@
 // segments in the overlap macro, at the lowest priority of its port 0. A segment is written only while
 // it is free, becomes waiting when its last word is written, taken at a slot start and free again when
 // the engine releases it. A core reset empties the ring but not the FIFO, whose samples go into the new
-// ring first.
+// ring first, starting at the next pair boundary of the FIFO's count.
 module keq_input_stage (
   // Front end
   input  logic fe_clk,
@@ -37,6 +37,9 @@
 
   logic fe_port_rst_n;
   logic sample_valid;
+  logic sample_take;
+  logic pair_open;
+  logic discard;
   logic [23:0] sample;
 
   logic [1:0] fill_segment;
@@ -74,13 +77,21 @@
     .rd_clk(clk),
     .rd_port_rst_n(rst_n),
     .rd_valid(sample_valid),
-    .rd_ready(ring_wr_grant),
-    .rd_data(sample)
+    .rd_ready(sample_take),
+    .rd_data(sample),
+    .rd_pair_open(pair_open)
   );
 
+  // Pair alignment
+  // Every segment holds whole pairs, so in service the ring's word parity equals the FIFO's count of
+  // words taken. After a core reset with half a pair in the old ring, the second sample of that pair
+  // is taken and dropped, so that block 0 starts on the first sample of a symbol.
+  assign discard = pair_open ^ fill_word[0];
+  assign sample_take = ring_wr_grant | discard;
+
   // Ring writes
   assign segment_free = (fill_word != '0) | ({1'b0, waiting_count} + {1'b0, taken_count} < 3'(SEGMENTS));
-  assign ring_wr_req = sample_valid & segment_free;
+  assign ring_wr_req = sample_valid & segment_free & ~discard;
   assign ring_wr_addr = {fill_segment, fill_word};
   assign ring_wr_data = sample;
   assign segment_done = ring_wr_grant & (fill_word == 7'd127);
--- a/rtl/keq_output_stage.sv
+++ b/rtl/keq_output_stage.sv
@@ -120,7 +120,8 @@
     .rd_port_rst_n(fec_port_rst_n),
     .rd_valid(sym_valid),
     .rd_ready(sym_ready),
-    .rd_data(sym_data)
+    .rd_data(sym_data),
+    .rd_pair_open()
   );
 
 endmodule
