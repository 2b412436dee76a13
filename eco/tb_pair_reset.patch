--- a/tb/karisimbi_eq_tb.sv
+++ b/tb/karisimbi_eq_tb.sv
@@ -416,7 +416,12 @@
   int total_accepted;
   realtime accept_time [MAX_SAMPLES];
 
+  // Second sample of an open pair, at index -1
+  logic [23:0] lead_sample;
+
   function automatic logic [23:0] stream_sample(input int index);
+    if (index < 0)
+      return lead_sample;
     return samples[index % n_samples];
   endfunction
 
@@ -424,7 +429,7 @@
     if (fe_tvalid && fe_tready) begin
       if (!fe_rst_n)
         fail("fe_tready accepted a sample during fe_rst_n");
-      if (src_index < MAX_SAMPLES)
+      if (src_index >= 0 && src_index < MAX_SAMPLES)
         accept_time[src_index] = $realtime;
       src_index++;
       stream_accepted++;
@@ -461,6 +466,7 @@
   int old_index;
   int leftover_symbols;
   int restart_margin = 200;
+  string restart_label = "";
 
   localparam int SINK_READY = 0;
   localparam int SINK_DUTY = 1;
@@ -486,8 +492,8 @@
       restart_pending = 1'b0;
       check_count = check_count + 1;
       if (value !== expected[sym_index])
-        fail($sformatf("case %s symbol %0d (block %0d, symbol %0d): expected %05h, seen %05h",
-                       case_name, sym_index, sym_index / 64, sym_index % 64, expected[sym_index], value));
+        fail($sformatf("case %s symbol %0d (block %0d, symbol %0d)%s: expected %05h, seen %05h", case_name, sym_index,
+                       sym_index / 64, sym_index % 64, restart_label, expected[sym_index], value));
       symbol_time[sym_index] = $realtime;
       symbol_cycle[sym_index] = core_cycle;
       sym_index++;
@@ -519,6 +525,7 @@
     leftover_symbols = 0;
     stream_accepted = 0;
     src_index = 0;
+    restart_label = "";
   endtask
 
   task automatic wait_symbols(input int count, input real timeout_us);
@@ -995,6 +1002,7 @@
     sym_index = 0;
     sym_limit = n_symbols;
     restart_pending = 1'b0;
+    restart_label = "";
     if (far_stopped) begin
       fe_clock_on = 1'b0;
       fec_clock_on = 1'b0;
@@ -1076,13 +1084,39 @@
   // ------------------------------------------------------------------
   // Scenario steps
 
-  // No sample in flight, so that the restart point of the stream is known
-  task automatic drain_input();
+  // The source stops after the second sample of a pair, as a front end gives up a stream, or after the first
+  // one with open_pair. When the count since the last common clear has the other parity, the next sample of
+  // the stream is offered first.
+  task automatic stop_source(input bit open_pair);
     src_on = 1'b0;
-    fe_cycles(4);
+    fe_cycles(2);
+    if ((total_accepted - clear_base) % 2 != int'(open_pair)) begin
+      src_end = src_index + 1;
+      src_on = 1'b1;
+      wait_accepted(src_end, 20.0);
+      src_on = 1'b0;
+      fe_cycles(1);
+    end
+  endtask
+
+  // No sample in flight and every accepted sample in the ring, so that the restart point of the stream is
+  // known
+  task automatic drain_input(input bit open_pair = 1'b0);
+    stop_source(open_pair);
+    fe_cycles(2);
     core_cycles(120);
   endtask
 
+  // As restart_stream after a drain with open_pair, with the second sample of the open pair, the next one
+  // of the old stream, offered ahead of sample 0. After a core reset alone the design drops that sample,
+  // so the case still starts at sample 0.
+  task automatic restart_after_open_pair(input int blocks, input string what);
+    lead_sample = stream_sample(src_index);
+    restart_stream(blocks);
+    src_index = -1;
+    restart_label = {" after ", what};
+  endtask
+
   // Symbols of block k start to leave: the first one is offered at the port
   task automatic wait_block_output(input int block);
     realtime limit;
@@ -1093,12 +1127,17 @@
       fail($sformatf("block %0d output never started", block));
   endtask
 
-  // Core reset with the stream restarted from sample 0 of the case, fed for the given number of blocks
-  task automatic core_reset_restart(input real length_ns, input int blocks);
-    drain_input();
+  // Core reset with the stream restarted from sample 0 of the case, fed for the given number of blocks. With
+  // open_pair the ring holds the first sample of a pair, and its second one leads the new stream.
+  task automatic core_reset_restart(input real length_ns, input int blocks, input bit open_pair = 1'b0);
+    drain_input(open_pair);
+    note($sformatf("core reset after %0d samples since the last common clear", total_accepted - clear_base));
     #0.013;
     core_rst_n = 1'b0;
-    restart_stream(blocks);
+    if (open_pair)
+      restart_after_open_pair(blocks, "a core reset with the first sample of a pair in the ring");
+    else
+      restart_stream(blocks);
     fork
       begin
         fe_cycles(1);
@@ -1352,9 +1391,10 @@
     // Configuration
     cfg_reset_within_slot(7, 2 * CFG_RESET_NS, 1.0);
 
-    // Core, held while symbols leave, restarting from block 0
+    // Core, held while symbols leave, with the first sample of a pair in the ring. The second sample of that
+    // pair comes first after the reset and is dropped, and the case restarts from block 0.
     wait_block_output(8);
-    core_reset_restart(2000.0, 8);
+    core_reset_restart(2000.0, 8, 1'b1);
     axil_read(ADDR_STATUS, 0, data, response);
     check_count = check_count + 1;
     if (response !== RESP_OKAY)
@@ -1580,19 +1620,24 @@
     wait_us(2.0);
     release_core("restart");
 
-    // Core stop with the input drained, then the FIFO filled with the start of a new stream
+    // Core stop with the input drained after the first sample of a pair, then the FIFO filled with the
+    // second sample of that pair and the start of a new stream. From the odd count the pair rule leaves one
+    // word free.
     wait_block_output(7);
-    drain_input();
+    drain_input(1'b1);
     stop_core("core stop");
     fill_start = total_accepted - clear_base;
-    restart_stream(8);
+    restart_after_open_pair(8, "a core reset while stopped with the first sample of a pair in the ring");
     src_on = 1'b1;
     wait_us(16 * fe_ns / 1000.0 + 3.0);
-    taken = src_index;
+    taken = stream_accepted;
     check_count = check_count + 1;
     if (taken != fifo_fill(fill_start))
       fail($sformatf("input FIFO took %0d samples while stopped, expected %0d (count %0d since the last common clear)",
                      taken, fifo_fill(fill_start), fill_start));
+    else
+      note($sformatf("input FIFO took %0d samples while stopped (count %0d since the last common clear)", taken,
+                     fill_start));
     pulse_core_reset(CORE_RESET_NS);
     stop_core("stop still requested after core reset");
     release_core("after core reset");
@@ -2321,7 +2366,7 @@
     wait (sym_valid);
     if (!with_cfg)
       write_cfg(scratch);
-    src_on = 1'b0;
+    stop_source(1'b0);
     wait_us(1.5 + $urandom_range(15) / 10.0);
     restart_stream(6);
     src_on = 1'b1;
@@ -2375,6 +2420,7 @@
       pulse_fe_reset(FE_RESET_NS);
       pulse_fec_reset(FEC_RESET_NS);
     join
+    note_common_clear(1'b1);
     restart_stream(n_samples / 128);
     compare_on = 1'b1;
     src_on = 1'b1;
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -105,11 +105,14 @@
    * - ``+test=resets``
      - Each reset alone in mid-traffic: FEC while symbols leave, front end inside a block,
        configuration inside a slot after random field values, and core held for 2 us while symbols
-       leave. Every reset is followed by an access in the first cycle after it ends.
-     - R3, R4, R5
+       leave, with the first sample of a pair in the ring. The second sample of that pair is offered
+       from the first ``fe_clk`` edge of the core reset, ahead of sample 0 of the restarted case.
+       Every reset is followed by an access in the first cycle after it ends.
+     - R3, R4, R5, pair alignment after a core reset
      - Symbols continue exactly once over the one-sided resets and the defaults read back. After the
-       core reset the stream restarts at symbol 0, the first symbol comes after the 256th new sample
-       and within three blocks, and STATUS reads 0.
+       core reset the second sample of the open pair is dropped and the stream restarts at symbol 0.
+       The first symbol comes after the 256th new sample and within three blocks, and ``locked``
+       and ``dd_mode`` read 0.
    * - ``+test=cfg_reset``
      - ``short`` with random fields before slot 0 and the configuration reset inside slot 0, then
        three more resets inside later slots after random field writes. Then ``retune``, with its
@@ -125,7 +128,8 @@
        after a symbol, four front-end and FEC resets together, a configuration reset inside a slot,
        and five core resets at steps of 1/4 ``fe_clk`` after the first sample of the restarted
        stream while symbols leave (alone, with the configuration and FEC resets, with all of them,
-       and with the front-end reset). The two seeds take other steps and phases.
+       and with the front-end reset). Before each core reset the old stream ends on the second
+       sample of a pair. The two seeds take other steps and phases.
      - R3, R4, R5
      - The stream restarts at symbol 0 after each core reset, every symbol is right across the
        one-sided resets, and the first symbol after each core reset is on time.
@@ -157,12 +161,13 @@
      - every symbol, lock status
    * - ``+test=stop_fec``
      - ``fec_clk`` stopped at the first symbol of a block with a stop request, a FEC reset while
-       stopped and the restart. Then a core stop with the input drained, the input FIFO filled with
-       the start of a new stream, a core reset while stopped and the restart.
-     - R2, R5
-     - The acknowledge within a slot, every symbol, the count the input FIFO takes by the pair rule,
-       and the restarted stream from symbol 0, which shows that the FIFO contents survive the core
-       reset.
+       stopped and the restart. Then a core stop with the input drained after the first sample of a
+       pair, the input FIFO filled with the second sample of that pair and the start of a new
+       stream, a core reset while stopped and the restart.
+     - R2, R5, pair alignment after a core reset
+     - The acknowledge within a slot, every symbol, the count the input FIFO takes by the pair rule
+       (15 samples from the odd count), and the restarted stream from symbol 0, which shows that the
+       FIFO contents survive the core reset and that the second sample of the open pair is dropped.
 
 A block's symbols are computed in the slot after the block, so a stop requested while they are
 offered lands inside that slot, which must run to its end before the gates close. The back end
@@ -237,13 +242,25 @@
 --------------
 
 After a core reset the model restarts from the first sample of a case, so the bench must know which
-samples reach the new ring. It stops offering samples for at least 1.5 us before a core reset, so
-that the input FIFO is empty while the engine keeps up, and offers sample 0 of the case from the
-next ``fe_clk`` edge. In the minimum-length trials it offers sample 0 before the reset and asserts
-the reset within two ``fe_clk`` cycles of that sample's handshake. The FIFO publishes a sample to
-the core two ``fe_clk`` edges after its handshake, so the sample is then still in the FIFO and must
-be delivered after the reset. A front-end reset overlapping the core reset clears the FIFO, and
-the bench then starts the case again after it.
+samples reach the new ring. The design starts block 0 on a pair boundary of the samples accepted
+since the last common clear of the input FIFO, and after a core reset alone it drops the second
+sample of a pair whose first sample was in the old ring (Interface, section Samples). The bench
+counts the accepted samples itself and restarts the count at each common clear that it makes.
+
+Before a core reset the bench stops offering samples for at least 1.5 us, so that the input FIFO is
+empty while the engine keeps up, and offers sample 0 of the case from the next ``fe_clk`` edge.
+Like the front end, it gives up a stream only after the second sample of a pair, so with an odd
+count it first offers the next sample of the old stream. In ``resets`` and ``stop_fec`` it stops
+after the first sample of a pair instead, so that the ring holds that sample at the core reset,
+and offers the second one, the next sample of the old stream, ahead of sample 0. The design must
+drop it, so the case still starts at sample 0, and a wrong symbol after such a restart is reported
+with the kind of core reset that came before it.
+
+In the minimum-length trials the bench offers sample 0 before the reset and asserts the reset
+within two ``fe_clk`` cycles of that sample's handshake. The FIFO publishes a sample to the core
+two ``fe_clk`` edges after its handshake, so the sample is then still in the FIFO and must be
+delivered after the reset. A front-end reset overlapping the core reset clears the FIFO and the
+count, and the bench then starts the case again after it.
 
 Release 1.2 and ``lock_lost``
 -----------------------------
@@ -305,8 +322,14 @@
 
 * The status bits ``locked`` and ``dd_mode`` are compared after every block only in ``retune``.
   The other runs compare them after the last block.
-* A core reset while a sample is being read by the ring writer is not value-checked, because the
-  restart point of the stream is then unknown.
+* A core reset while a sample is being read by the ring writer is not value-checked. If that
+  sample is the first of a pair, the restart point depends on whether the read ended before the
+  reset.
+* The second sample of an open pair is always offered before the core reset or from its first
+  ``fe_clk`` edge. A front end that held it back would keep ``fe_tready`` high through the reset,
+  since the port closes by the pair rule, and the check of the stream ports in a core reset does
+  not allow for that. The drop of a second sample that arrives only after the release is therefore
+  not simulated.
 * The edge on which ``fe_tready`` and ``sym_valid`` reopen after a core reset is not checked.
 * No run of ``design.json`` breaks a rule of the power sequences. Only the planted faults do, and
   a short clock pulse cannot be simulated without delays.
