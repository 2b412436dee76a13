--- a/tb/karisimbi_eq_tb.sv
+++ b/tb/karisimbi_eq_tb.sv
@@ -17,6 +17,7 @@
   localparam int STATUS_LOCKED = 0;
   localparam int STATUS_DD_MODE = 1;
   localparam int STATUS_STOPPED = 2;
+  localparam int STATUS_LOCK_LOST = 3;
   localparam logic [31:0] MASK_CTRL = 32'h0000_000F;
   localparam logic [31:0] MASK_STEP = 32'h0000_1F1F;
   localparam logic [31:0] MASK_LOOP = 32'h0000_1F1F;
@@ -1795,13 +1796,15 @@
                        RW_REGISTERS[r], strobe, shadow[RW_REGISTERS[r] / 4], data, response));
     end
 
-    // Read-only registers and unmapped addresses leave every register as it was
+    // ID, STATUS and unmapped addresses leave every register as it was. From release 1.2 a write to
+    // STATUS is answered with OKAY, because its lock_lost bit is cleared by writing 1.
     random_write(ADDR_ID, $urandom, 4'hF, response);
     check_count = check_count + 1;
     if (response !== RESP_READ_ONLY)
       fail($sformatf("write to ID answered %0d", response));
     random_write(ADDR_STATUS, 32'hFFFF_FFFF, 4'hF, response);
-    if (response !== RESP_READ_ONLY)
+    check_count = check_count + 1;
+    if (response !== RESP_OKAY)
       fail($sformatf("write to STATUS answered %0d", response));
     for (int a = 0; a < 256; a += 4) begin
       if (mapped(8'(a)))
@@ -1855,6 +1858,404 @@
   endtask
 
   // ------------------------------------------------------------------
+  // Loss of lock (STATUS.lock_lost)
+
+  localparam logic [31:0] MASK_LOCK_STATUS = (32'd1 << STATUS_LOCKED) | (32'd1 << STATUS_STOPPED)
+                                             | (32'd1 << STATUS_LOCK_LOST);
+  localparam logic [31:0] CLEAR_LOCK_LOST = 32'd1 << STATUS_LOCK_LOST;
+
+  // cfg_clk edges from a core reset to the first read that shows locked at 0
+  localparam int LOCK_SYNC_FIRST = 2;
+  localparam int LOCK_SYNC_LAST = 3;
+
+  // Edges after a timed core reset covered by the reads that find the setting edge
+  localparam int PROBE_EDGES = 12;
+
+  localparam int PROBE_ODD = 0;
+  localparam int PROBE_EVEN = 1;
+  localparam int TIMED_CLEAR = 2;
+
+  int lock_block;
+  int fall_block;
+  int trial_blocks;
+  longint anchor_edge;
+  int set_offset;
+  bit probe_seen [PROBE_EDGES + 1];
+  logic [31:0] probe_status [PROBE_EDGES + 1];
+
+  function automatic logic [31:0] lock_status(input bit locked, input bit lost);
+    return (32'(locked) << STATUS_LOCKED) | (32'(lost) << STATUS_LOCK_LOST);
+  endfunction
+
+  // locked and lock_lost, with the datapath running
+  task automatic expect_lock_status(input bit locked, input bit lost, input string what);
+    reg_expect(ADDR_STATUS, lock_status(locked, lost), MASK_LOCK_STATUS, what);
+  endtask
+
+  task automatic status_write(input logic [31:0] data, input logic [3:0] strobe, input string what);
+    logic [1:0] response;
+    axil_write(ADDR_STATUS, data, strobe, 0, 0, 0, response);
+    check_count = check_count + 1;
+    if (response !== RESP_OKAY)
+      fail($sformatf("%s: write of %08h with strobe %b to STATUS answered %0d", what, data, strobe, response));
+  endtask
+
+  // Just after the given cfg_clk edge
+  task automatic to_cfg_edge(input longint target, input string what);
+    if (cfg_cycle > target)
+      fail($sformatf("%s: cfg_clk edge %0d already passed", what, target));
+    while (cfg_cycle < target) begin
+      @(posedge cfg_clk);
+      #0.001;
+    end
+  endtask
+
+  // The restarted case has judged its first locked block
+  task automatic wait_lock(input bit lost, input string what);
+    wait_symbols(64 * (lock_block + 1), 200.0);
+    core_cycles(STATUS_WAIT_CYCLES);
+    expect_lock_status(1'b1, lost, what);
+  endtask
+
+  // Writes that must leave lock_lost set and change no other bit
+  task automatic writes_keeping_lock_lost(input bit locked);
+    status_write(CLEAR_LOCK_LOST, 4'b1110, "bit 3 with WSTRB[0] low");
+    expect_lock_status(locked, 1'b1, "after a write of bit 3 with WSTRB[0] low");
+    status_write(~CLEAR_LOCK_LOST, 4'hF, "bit 3 low");
+    expect_lock_status(locked, 1'b1, "after a write of every bit but bit 3");
+    status_write(32'hFFFF_FFFF, 4'h0, "WSTRB 0000");
+    expect_lock_status(locked, 1'b1, "after a write with WSTRB 0000");
+  endtask
+
+  // Writes of bit 3 to other registers leave lock_lost set. LOCK is written back at once, and the caller
+  // holds the core in reset, so that no slot takes the changed threshold.
+  task automatic other_writes_keeping_lock_lost();
+    logic [1:0] response;
+    axil_write(ADDR_ID, 32'hFFFF_FFFF, 4'hF, 0, 0, 0, response);
+    check_count = check_count + 1;
+    if (response !== RESP_READ_ONLY)
+      fail($sformatf("write to ID answered %0d", response));
+    axil_write(8'h1C, 32'hFFFF_FFFF, 4'hF, 0, 0, 0, response);
+    check_count = check_count + 1;
+    if (response !== RESP_UNMAPPED)
+      fail($sformatf("write to unmapped 1c answered %0d", response));
+    reg_write(ADDR_LOCK, lock_word(case_cfg) | CLEAR_LOCK_LOST);
+    expect_lock_status(1'b0, 1'b1, "after writes of bit 3 to ID, 1c and LOCK");
+    reg_write(ADDR_LOCK, lock_word(case_cfg));
+  endtask
+
+  // AW, W and AR of STATUS on one edge: the read returns lock_lost still set, and the write lands on the
+  // next edge
+  task automatic clear_with_read_together();
+    @(posedge cfg_clk);
+    axil_drive(1'b1, 1'b1, 1'b1, ADDR_STATUS, CLEAR_LOCK_LOST, 4'h1);
+    @(posedge cfg_clk);
+    check_count = check_count + 1;
+    if (!(axil_awready && axil_wready && axil_arready))
+      fail("AW, W and AR of STATUS not all accepted on one edge");
+    #0.001;
+    if (!axil_rvalid || axil_rdata[STATUS_LOCK_LOST] !== 1'b1 || axil_bvalid)
+      fail($sformatf("read with a clearing write on one edge: rvalid %b data %08h (lock_lost must be 1), bvalid %b",
+                     axil_rvalid, axil_rdata, axil_bvalid));
+    axil_drive(1'b0, 1'b0, 1'b0, ADDR_STATUS, 32'd0, 4'h0);
+    @(posedge cfg_clk);
+    #0.001;
+    if (!axil_bvalid || axil_bresp !== RESP_OKAY)
+      fail("clearing write: no OKAY response on the edge after the handshakes");
+    axil_idle();
+    #1;
+    axil_rready = 1'b1;
+    axil_bready = 1'b1;
+    @(posedge cfg_clk);
+    axil_idle();
+    expect_lock_status(1'b1, 1'b0, "after a clearing write with a read on its handshake edge");
+  endtask
+
+  // Read accepted on the edge on which the clearing write takes effect, which still returns the bit set
+  task automatic clear_with_read_on_its_edge();
+    @(posedge cfg_clk);
+    axil_drive(1'b1, 1'b1, 1'b0, ADDR_STATUS, CLEAR_LOCK_LOST, 4'h1);
+    @(posedge cfg_clk);
+    check_count = check_count + 1;
+    if (!(axil_awready && axil_wready))
+      fail("clearing write of STATUS not accepted while idle");
+    axil_drive(1'b0, 1'b0, 1'b1, ADDR_STATUS, 32'd0, 4'h0);
+    @(posedge cfg_clk);
+    if (!axil_arready)
+      fail("read of STATUS not accepted on the clearing write's edge");
+    #0.001;
+    if (!axil_bvalid || axil_bresp !== RESP_OKAY || !axil_rvalid || axil_rdata[STATUS_LOCK_LOST] !== 1'b1)
+      fail($sformatf("read on the clearing write's edge: bvalid %b bresp %0d rvalid %b data %08h (lock_lost must be 1)",
+                     axil_bvalid, axil_bresp, axil_rvalid, axil_rdata));
+    axil_idle();
+    #1;
+    axil_rready = 1'b1;
+    axil_bready = 1'b1;
+    @(posedge cfg_clk);
+    axil_idle();
+    expect_lock_status(1'b1, 1'b0, "after the read on the clearing write's edge");
+  endtask
+
+  // Stop and restart with the core locked leave lock_lost as it was
+  task automatic stop_keeps_lock_lost(input bit lost);
+    string what;
+    what = $sformatf("stop with lock_lost %0d", lost);
+    stop_core(what);
+    cfg_cycles(8);
+    reg_expect(ADDR_STATUS, lock_status(1'b1, lost) | (32'd1 << STATUS_STOPPED), MASK_LOCK_STATUS,
+               {what, ", stopped"});
+    release_core(what);
+    cfg_cycles(8);
+    expect_lock_status(1'b1, lost, {what, ", running again"});
+  endtask
+
+  // The configuration reset clears lock_lost, and the locked flag coming back through the cleared
+  // synchronizers sets nothing
+  task automatic cfg_reset_clears_lock_lost();
+    logic [31:0] data;
+    logic [1:0] response;
+    pulse_cfg_reset(CFG_RESET_NS);
+    axil_read(ADDR_STATUS, 0, data, response);
+    check_count = check_count + 1;
+    if (response !== RESP_OKAY || data[STATUS_LOCK_LOST] !== 1'b0)
+      fail($sformatf("first read after cfg_rst_n: STATUS %08h response %0d, lock_lost must be 0", data, response));
+    cfg_cycles(8);
+    expect_lock_status(1'b1, 1'b0, "after cfg_rst_n with the core locked");
+    write_cfg(case_cfg);
+  endtask
+
+  // Core reset just after anchor_edge, and the case again from sample 0 behind it
+  task automatic anchored_core_reset();
+    to_cfg_edge(anchor_edge, "core reset");
+    #0.012;
+    core_rst_n = 1'b0;
+    restart_stream(trial_blocks);
+    fe_cycles(1);
+    src_on = 1'b1;
+  endtask
+
+  // A STATUS read on every second edge from edge 1 + parity after the core reset, RREADY held high
+  task automatic probe_reads(input int parity);
+    to_cfg_edge(anchor_edge + parity, "probe reads");
+    #1;
+    axil_araddr = ADDR_STATUS;
+    axil_arvalid = 1'b1;
+    axil_rready = 1'b1;
+    for (int offset = 1 + parity; offset <= PROBE_EDGES; offset++) begin
+      to_cfg_edge(anchor_edge + offset, "probe reads");
+      if (axil_rvalid) begin
+        probe_seen[offset] = 1'b1;
+        probe_status[offset] = axil_rdata;
+      end
+    end
+    #1;
+    axil_arvalid = 1'b0;
+    to_cfg_edge(anchor_edge + PROBE_EDGES + 1, "probe reads");
+    #1;
+    axil_rready = 1'b0;
+  endtask
+
+  // Clearing write offered two edges ahead, so that it takes effect on the given edge
+  task automatic timed_clear(input longint target);
+    string what;
+    what = $sformatf("clearing write for edge %0d after the core reset", target - anchor_edge);
+    to_cfg_edge(target - 2, what);
+    #1;
+    axil_awaddr = ADDR_STATUS;
+    axil_awvalid = 1'b1;
+    axil_wdata = CLEAR_LOCK_LOST;
+    axil_wstrb = 4'h1;
+    axil_wvalid = 1'b1;
+    axil_bready = 1'b1;
+    to_cfg_edge(target - 1, what);
+    check_count = check_count + 1;
+    if (axil_bvalid)
+      fail({what, ": BVALID an edge early"});
+    #1;
+    axil_awvalid = 1'b0;
+    axil_wvalid = 1'b0;
+    to_cfg_edge(target, what);
+    if (!axil_bvalid || axil_bresp !== RESP_OKAY)
+      fail($sformatf("%s: bvalid %b bresp %0d on that edge", what, axil_bvalid, axil_bresp));
+    to_cfg_edge(target + 1, what);
+    #1;
+    axil_bready = 1'b0;
+  endtask
+
+  // A core reset while locked, with either the probe reads or a clearing write placed around the edge
+  // that sets lock_lost; lock_lost is read while the reset is still held
+  task automatic lock_trial(input int kind, input int offset, input bit in_traffic);
+    string what;
+    bit lost;
+    if (kind == TIMED_CLEAR)
+      what = $sformatf("clear on the setting edge %s%0d", offset < 0 ? "-" : "+", offset < 0 ? -offset : offset);
+    else
+      what = $sformatf("core reset with reads from edge %0d", kind + 1);
+    expect_lock_status(1'b1, 1'b0, {what, ": before"});
+    check_count = check_count + 1;
+    if (in_traffic && src_index >= src_end)
+      fail($sformatf("%s: the stream ended before the core reset, so the reset is not in mid-traffic", what));
+    note($sformatf("%s: core reset after %0d of %0d samples and %0d symbols", what, src_index, src_end, sym_index));
+    drain_input();
+    @(posedge cfg_clk);
+    #0.001;
+    anchor_edge = cfg_cycle + 4;
+    fork
+      anchored_core_reset();
+      if (kind == TIMED_CLEAR)
+        timed_clear(anchor_edge + set_offset + offset);
+      else
+        probe_reads(kind);
+    join
+    to_cfg_edge(anchor_edge + PROBE_EDGES + 4, what);
+    lost = kind != TIMED_CLEAR || offset <= 0;
+    expect_lock_status(1'b0, lost, {what, ": in the core reset"});
+    if (lost)
+      other_writes_keeping_lock_lost();
+    #0.013;
+    core_rst_n = 1'b1;
+  endtask
+
+  // From the probe reads: locked at 0 from the edge that sets lock_lost on, which a read on that edge
+  // still shows at 0
+  task automatic check_probes();
+    int first_low;
+    logic [31:0] want;
+    first_low = -1;
+    for (int offset = 1; offset <= PROBE_EDGES; offset++)
+      if (first_low < 0 && probe_seen[offset] && probe_status[offset][STATUS_LOCKED] === 1'b0)
+        first_low = offset;
+    check_count = check_count + 1;
+    if (first_low < 0) begin
+      fail("no read after the core reset showed locked at 0");
+      set_offset = LOCK_SYNC_LAST;
+      return;
+    end
+    if (first_low < LOCK_SYNC_FIRST || first_low > LOCK_SYNC_LAST)
+      fail($sformatf("first read with locked at 0 on edge %0d after the core reset, expected edge %0d or %0d",
+                     first_low, LOCK_SYNC_FIRST, LOCK_SYNC_LAST));
+    if (!probe_seen[first_low - 1] || !probe_seen[first_low + 1])
+      fail($sformatf("probe reads missed an edge next to edge %0d", first_low));
+    for (int offset = 1; offset <= PROBE_EDGES; offset++) begin
+      if (!probe_seen[offset])
+        continue;
+      want = lock_status(offset < first_low, offset > first_low);
+      check_count = check_count + 1;
+      if ((probe_status[offset] & MASK_LOCK_STATUS) !== want)
+        fail($sformatf("read on edge %0d after the core reset: STATUS %08h, expected %08h (mask %08h)", offset,
+                       probe_status[offset], want, MASK_LOCK_STATUS));
+    end
+    set_offset = first_low;
+    note($sformatf("locked reads 0 from edge %0d after the core reset, and lock_lost 1 from edge %0d",
+                   first_low, first_low + 1));
+  endtask
+
+  // The case from reset, with STATUS after every block against status.hex and lock_lost held from the
+  // first fall until it is cleared
+  task automatic lock_case_traffic();
+    bit lost;
+    bit was_locked;
+    logic [31:0] value;
+    lost = 1'b0;
+    was_locked = 1'b0;
+    for (int block = 0; block < n_status; block++) begin
+      wait_symbols(64 * (block + 1), 100.0);
+      if (was_locked && !status_words[block][16])
+        lost = 1'b1;
+      was_locked = status_words[block][16];
+      value = lock_status(status_words[block][16], lost);
+      value[STATUS_DD_MODE] = status_words[block][17];
+      core_cycles(STATUS_WAIT_CYCLES);
+      reg_expect(ADDR_STATUS, value, MASK_LOCK_STATUS | (32'd1 << STATUS_DD_MODE),
+                 $sformatf("status after block %0d (metric %0d)", block, status_words[block][15:0]));
+      if (block == fall_block) begin
+        writes_keeping_lock_lost(1'b0);
+        status_write(CLEAR_LOCK_LOST, 4'h1, "clear after the loss of lock");
+        expect_lock_status(1'b0, 1'b0, "after the clear");
+        lost = 1'b0;
+      end
+      check_count = check_count + 1;
+      if (src_index > 128 * (block + 2) + 127)
+        fail($sformatf("status after block %0d read after sample %0d, so the next block may have moved it", block,
+                       128 * (block + 2) + 127));
+    end
+    run_to_end(200.0);
+  endtask
+
+  task automatic test_lock_lost();
+    logic [31:0] value;
+    start_case("lock_loss");
+
+    // First locked block and first fall of the case
+    lock_block = -1;
+    fall_block = -1;
+    for (int block = 0; block < n_status; block++) begin
+      if (lock_block < 0 && status_words[block][16])
+        lock_block = block;
+      if (fall_block < 0 && block > 0 && status_words[block - 1][16] && !status_words[block][16])
+        fall_block = block;
+    end
+
+    // After a core reset the case is fed up to the block after the fall, so the judged blocks stay locked
+    trial_blocks = fall_block + 1;
+    if (lock_block < 0 || fall_block < 0 || trial_blocks < lock_block + 2) begin
+      fail($sformatf("case %s locks at block %0d and loses lock at block %0d, which the run cannot use",
+                     case_name, lock_block, fall_block));
+      return;
+    end
+
+    // Loss of lock in the case, with a clear after it
+    lock_case_traffic();
+
+    // Core resets with reads on every edge around the one that sets lock_lost, the first one after the
+    // case. Between them, stops with the bit set and clear and a configuration reset, all with the core
+    // locked.
+    for (int offset = 0; offset <= PROBE_EDGES; offset++)
+      probe_seen[offset] = 1'b0;
+    lock_trial(PROBE_ODD, 0, 1'b0);
+    wait_lock(1'b1, "locked again after a core reset");
+    stop_keeps_lock_lost(1'b1);
+    cfg_reset_clears_lock_lost();
+    stop_keeps_lock_lost(1'b0);
+    lock_trial(PROBE_EVEN, 0, 1'b0);
+    check_probes();
+
+    // Clearing writes from two edges before to two edges after the setting edge, each core reset in
+    // mid-traffic shortly after the restarted stream locks
+    wait_lock(1'b1, "locked again after a core reset");
+    clear_with_read_together();
+    lock_trial(TIMED_CLEAR, -2, 1'b1);
+    wait_lock(1'b1, "locked again after a core reset");
+    clear_with_read_on_its_edge();
+    lock_trial(TIMED_CLEAR, -1, 1'b1);
+    wait_lock(1'b1, "locked again after a core reset");
+    status_write(CLEAR_LOCK_LOST, 4'h1, "clear");
+    expect_lock_status(1'b1, 1'b0, "after the clear");
+    lock_trial(TIMED_CLEAR, 0, 1'b1);
+    wait_lock(1'b1, "locked again after a core reset");
+    status_write(32'hFFFF_FFFF, 4'hF, "clear with every bit set");
+    expect_lock_status(1'b1, 1'b0, "after a clear with every bit set");
+    lock_trial(TIMED_CLEAR, 1, 1'b1);
+    wait_lock(1'b0, "locked again after a core reset");
+    lock_trial(TIMED_CLEAR, 2, 1'b1);
+
+    // A core reset before the restarted stream locks sets nothing. Then the whole case once more, which
+    // ends locked with lock_lost set, and writes that must leave it set.
+    wait_accepted(64, 100.0);
+    expect_lock_status(1'b0, 1'b0, "before a core reset while unlocked");
+    core_reset_restart(4 * CORE_RESET_NS, n_samples / 128);
+    cfg_cycles(8);
+    expect_lock_status(1'b0, 1'b0, "after a core reset while unlocked");
+    run_to_end(200.0);
+    value = lock_status(status_words[n_status - 1][16], 1'b1);
+    value[STATUS_DD_MODE] = status_words[n_status - 1][17];
+    reg_expect(ADDR_STATUS, value, MASK_LOCK_STATUS | (32'd1 << STATUS_DD_MODE), "status at the end of the case");
+    writes_keeping_lock_lost(status_words[n_status - 1][16]);
+    status_write(CLEAR_LOCK_LOST, 4'h1, "clear at the end");
+    expect_lock_status(status_words[n_status - 1][16], 1'b0, "after the clear at the end");
+  endtask
+
+  // ------------------------------------------------------------------
   // Minimum-length resets
 
   // Front-end resets at offsets from the last accepted sample, FIFO nearly empty and then part full
@@ -2076,7 +2477,11 @@
       "fec_stall": test_fec_stall();
       "stop_fec": test_stop_fec();
       "reset_min": test_reset_min();
-      "axil": test_axil();
+      "axil": begin
+        test_axil();
+        test_lock_lost();
+      end
+      "lock_lost": test_lock_lost();
       default: fail({"unknown test ", test_name});
     endcase
 
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -231,6 +231,61 @@
 be delivered after the reset. A front-end reset overlapping the core reset clears the FIFO, and
 the bench then starts the case again after it.
 
+Release 1.2 and ``lock_lost``
+-----------------------------
+
+Release 1.2 adds ``lock_lost`` (STATUS bit 3) as an ECO on the frozen RTL and bench, so the bench
+changes for it are kept as a patch, which ``make eco-src`` applies to a copy together with the RTL
+patch. In the copy, ``+test=axil`` expects OKAY for a write to STATUS (ID still answers SLVERR),
+and then runs the ``lock_lost`` checks below, since the sign-off bench takes at most 12 runs.
+``+test=lock_lost`` runs those checks alone.
+
+.. list-table::
+   :header-rows: 1
+   :widths: 17 45 10 28
+
+   * - run
+     - what it does
+     - covers
+     - what it checks
+   * - ``+test=axil``, after its register checks, or ``+test=lock_lost``
+     - ``lock_loss`` from reset, which locks after block 1 and loses lock at block 3. After the
+       fall, writes of bit 3 with ``WSTRB[0]`` low, of every bit but bit 3 and with WSTRB 0000, then
+       a clear. Then seven core resets while locked, each followed by the case from sample 0 until it
+       locks again: two with a STATUS read on every second ``cfg_clk`` edge around the reset, and five
+       with a clearing write that takes effect from two edges before to two edges after the edge that
+       sets the bit. Each reset that leaves the bit set is followed, while the core is still in reset,
+       by writes of bit 3 to ID, to an unmapped address and to LOCK (written back at once). In
+       between, stops with the bit set and clear, a configuration reset, and a clearing write with a
+       read accepted on its handshake edge and on the edge it takes effect. Then a core reset before
+       the stream locks and the whole case once more.
+     - ``lock_lost``
+     - ``locked``, ``dd_mode`` and ``lock_lost`` after every block, every symbol, OKAY for every
+       STATUS write, the read order on the setting edge, the outcome of each timed clear, and the
+       bit kept over stops and set by nothing but a fall
+
+Each timed core reset asserts 13 ps after a ``cfg_clk`` edge, which we call edge 0. The reads of
+the first two resets find the first edge whose read shows ``locked`` at 0, and that must be edge 2
+or 3. The register description puts the set on that same edge, so the reads up to it must return
+``lock_lost`` at 0 and the later ones 1. The bench takes the edge from these reads (edge 3 on the
+release 1.2 RTL) and places the clearing writes around it. A clear that takes effect on the setting
+edge or before it leaves the bit set, and a later one clears it. The five resets with a timed
+clear come while the restarted stream still flows, after the usual 2 us without samples.
+
+The run takes about 500 us of simulated time. It was seen to fail on broken copies of the
+release 1.2 RTL. With the clear winning over a fall, the trial with the clear on the setting edge
+read ``lock_lost`` at 0 during the core reset. With ``WSTRB[0]`` ignored, the three writes that
+must keep the bit cleared it, both after the case's fall and at the end. It also failed with the
+clear decoded from any address, from bit 2, without the configuration reset, with the bit set on
+a rise or one edge late, and with the previous value of ``locked`` taken before the synchronizer.
+
+The loss of lock in ``lock_loss`` is compared once a block, like the other status bits. Only the
+falls caused by a core reset are timed to the edge, because the bench cannot see the edge on
+which the lock detector itself falls. The run passes with the register file's previous value of
+``locked`` left without its reset. The synchronizers clear at the start of a configuration reset,
+so that value is 0 from the first edge on, and a set that a stale 1 causes on that edge is cleared
+with the fields before the port opens again.
+
 Known gaps
 ----------
 
