// Activity of the gate-level netlist at full load or with the channel stopped, for the power ratio
`timescale 1ns/1ps

module power_tb;

  // Clock periods and first rising edges. The core and front-end periods are the 75 MHz grade's unless
  // +core_ns and +fe_ns give a grade's; every block that times by them reads them first.
  real CORE_NS = 13.333;
  real FE_NS = 93.284;
  task automatic read_periods;
    void'($value$plusargs("core_ns=%f", CORE_NS));
    void'($value$plusargs("fe_ns=%f", FE_NS));
  endtask
  localparam real FEC_NS = 20.0;
  localparam real FE_FIRST_NS = 31.0;
  localparam real FEC_FIRST_NS = 7.0;

  localparam real RESET_NS = 400.0;
  localparam int CHAINS = 18;
  localparam int BLOCK_SAMPLES = 128;
  localparam int BLOCK_SYMBOLS = 64;
  localparam int MAX_SAMPLES = 16384;
  localparam int MAX_SYMBOLS = 8192;

  // The bench of the block allows a slot and five cycles for the acknowledge; four slots mean a hang
  localparam int STOP_LIMIT_CYCLES = 4 * 840;
  localparam int STOP_SETTLE_CYCLES = 16;

  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic fe_clk = 1'b0;
  logic fec_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic fe_rst_n = 1'b0;
  logic fec_rst_n = 1'b0;
  logic [23:0] fe_tdata = '0;
  logic fe_tvalid = 1'b0;
  logic fe_tready;
  logic [19:0] sym_data;
  logic sym_valid;
  logic sym_ready = 1'b1;
  logic axil_awready;
  logic axil_wready;
  logic [1:0] axil_bresp;
  logic axil_bvalid;
  logic axil_arready;
  logic [31:0] axil_rdata;
  logic [1:0] axil_rresp;
  logic axil_rvalid;
  logic pm_stop_req = 1'b0;
  logic pm_stop_ack;
  logic [CHAINS-1:0] scan_out;

  karisimbi_eq dut (
    .core_clk(core_clk),
    .cfg_clk(cfg_clk),
    .fe_clk(fe_clk),
    .fec_clk(fec_clk),
    .core_rst_n(core_rst_n),
    .cfg_rst_n(cfg_rst_n),
    .fe_rst_n(fe_rst_n),
    .fec_rst_n(fec_rst_n),
    .fe_tdata(fe_tdata),
    .fe_tvalid(fe_tvalid),
    .fe_tready(fe_tready),
    .sym_data(sym_data),
    .sym_valid(sym_valid),
    .sym_ready(sym_ready),
    .axil_awaddr(8'h00),
    .axil_awvalid(1'b0),
    .axil_awready(axil_awready),
    .axil_wdata(32'h0),
    .axil_wstrb(4'h0),
    .axil_wvalid(1'b0),
    .axil_wready(axil_wready),
    .axil_bresp(axil_bresp),
    .axil_bvalid(axil_bvalid),
    .axil_bready(1'b1),
    .axil_araddr(8'h00),
    .axil_arvalid(1'b0),
    .axil_arready(axil_arready),
    .axil_rdata(axil_rdata),
    .axil_rresp(axil_rresp),
    .axil_rvalid(axil_rvalid),
    .axil_rready(1'b1),
    .pm_stop_req(pm_stop_req),
    .pm_stop_ack(pm_stop_ack),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in({CHAINS{1'b0}}),
    .scan_out(scan_out)
  );

  // Clocks: cfg_clk toggles with every rising core_clk edge
  initial begin
    read_periods();
    #(CORE_NS / 2.0);
    forever begin
      core_clk = 1'b1;
      cfg_clk = ~cfg_clk;
      #(CORE_NS / 2.0);
      core_clk = 1'b0;
      #(CORE_NS / 2.0);
    end
  end

  initial begin
    read_periods();
    #(FE_FIRST_NS);
    forever begin
      fe_clk = 1'b1;
      #(FE_NS / 2.0);
      fe_clk = 1'b0;
      #(FE_NS / 2.0);
    end
  end

  initial begin
    #(FEC_FIRST_NS);
    forever begin
      fec_clk = 1'b1;
      #(FEC_NS / 2.0);
      fec_clk = 1'b0;
      #(FEC_NS / 2.0);
    end
  end

  initial begin
    #(RESET_NS);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    fe_rst_n = 1'b1;
    fec_rst_n = 1'b1;
  end

  longint core_cycle = 0;
  always @(posedge core_clk) core_cycle++;

  // Vectors
  logic [23:0] samples [MAX_SAMPLES];
  logic [19:0] expected [MAX_SYMBOLS];
  int sample_count;
  int symbol_count;
  string samples_file;
  string expected_file;
  string vcd_file;
  bit stop;
  int warmup_blocks;
  int window_blocks;

  function automatic int lines_read(input string name, input int limit);
    int file;
    int count;
    string line;
    file = $fopen(name, "r");
    if (file == 0) return 0;
    count = 0;
    while ($fgets(line, file)) begin
      if (line.len() > 1 && line.substr(0, 1) != "//") count++;
    end
    $fclose(file);
    return count < limit ? count : limit;
  endfunction

  // Sample source, offering a sample on every fe_clk edge so the input is never starved
  int accepted = 0;

  always @(posedge fe_clk) begin
    if (fe_tvalid && fe_tready) accepted++;
    #(FE_NS / 8.0);
    if (fe_rst_n && core_rst_n) fe_tvalid = 1'b1;
    fe_tdata = samples[accepted % sample_count];
  end

  // Symbol sink, always ready, checked against the model
  int taken = 0;
  int mismatches = 0;

  always @(posedge fec_clk) begin
    if (sym_valid && sym_ready) begin
      if (taken < symbol_count && sym_data !== expected[taken]) begin
        if (mismatches < 5)
          $display("power_tb: symbol %0d is %05h, expected %05h", taken, sym_data, expected[taken]);
        mismatches++;
      end
      taken++;
    end
  end

  task automatic finish_fail(input string reason);
    $display("POWER BENCH FAIL %s", reason);
    $finish;
  endtask

  // Run
  real window_ns;
  real window_start;
  longint stop_cycle;
  int taken_at_window;

  initial begin
    if (!$value$plusargs("samples=%s", samples_file)) finish_fail("no +samples");
    if (!$value$plusargs("expected=%s", expected_file)) finish_fail("no +expected");
    if (!$value$plusargs("vcd=%s", vcd_file)) finish_fail("no +vcd");
    if (!$value$plusargs("warmup_blocks=%d", warmup_blocks)) warmup_blocks = 4;
    if (!$value$plusargs("window_blocks=%d", window_blocks)) window_blocks = 3;
    stop = $test$plusargs("stop");
    read_periods();
    $display("power_tb: core_clk %0.3f ns, fe_clk %0.3f ns", CORE_NS, FE_NS);

    // Watchdog
    fork
      begin
        #(RESET_NS + (warmup_blocks + window_blocks + 4) * BLOCK_SAMPLES * FE_NS);
        finish_fail($sformatf("still running at %0.3f ns, with %0d samples accepted", $realtime, accepted));
      end
    join_none

    sample_count = lines_read(samples_file, MAX_SAMPLES);
    symbol_count = lines_read(expected_file, MAX_SYMBOLS);
    if (sample_count < BLOCK_SAMPLES * (warmup_blocks + window_blocks + 8))
      finish_fail($sformatf("%s has %0d samples, too few for the run", samples_file, sample_count));
    $readmemh(samples_file, samples, 0, sample_count - 1);
    $readmemh(expected_file, expected, 0, symbol_count - 1);
    fe_tdata = samples[0];

    // Warm-up: blocks through the engine, so the equalizer and the symbol queue run as in service
    wait (accepted >= BLOCK_SAMPLES * warmup_blocks);
    @(posedge core_clk);
    if (taken == 0) finish_fail($sformatf("no symbol after %0d blocks", warmup_blocks));

    // Stop with every clock running, requested half a block on so that it lands inside a slot
    if (stop) begin
      wait (accepted >= BLOCK_SAMPLES * warmup_blocks + BLOCK_SAMPLES / 2);
      @(posedge core_clk);
      #(CORE_NS / 4.0);
      pm_stop_req = 1'b1;
      stop_cycle = core_cycle;
      while (!pm_stop_ack && core_cycle - stop_cycle < STOP_LIMIT_CYCLES) @(posedge core_clk);
      if (!pm_stop_ack)
        finish_fail($sformatf("no pm_stop_ack within %0d core cycles", STOP_LIMIT_CYCLES));
      $display("power_tb: pm_stop_ack after %0d core cycles", core_cycle - stop_cycle);
      repeat (STOP_SETTLE_CYCLES) @(posedge core_clk);
    end

    // Window of whole blocks at the front-end rate
    window_ns = window_blocks * BLOCK_SAMPLES * FE_NS;
    window_start = $realtime;
    taken_at_window = taken;
    $dumpfile(vcd_file);
    $dumpvars(0, dut);
    #(window_ns);
    $dumpflush;

    if (stop && !pm_stop_ack) finish_fail("pm_stop_ack fell inside the window");
    if (stop && taken != taken_at_window)
      finish_fail($sformatf("%0d symbols left while stopped", taken - taken_at_window));
    if (!stop && taken - taken_at_window < BLOCK_SYMBOLS * (window_blocks - 1))
      finish_fail($sformatf("only %0d symbols in the window", taken - taken_at_window));
    if (mismatches > 0)
      finish_fail($sformatf("%0d of %0d symbols differ from %s", mismatches, taken, expected_file));
    $display("power_tb: %0d symbols checked, %0d in the window", taken, taken - taken_at_window);
    $display("power_tb: window %0.3f ns to %0.3f ns", window_start, $realtime);
    $display("POWER BENCH DONE %s", stop ? "stopped" : "load");
    $finish;
  end

endmodule
