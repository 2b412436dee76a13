// Karisimbi-EQ top-level testbench, checked against the reference model's vectors
`timescale 1ns/1ps

module karisimbi_eq_tb;
  import keq_pkg::*;

  // Register fields
  localparam int CTRL_QAM256 = 0;
  localparam int CTRL_ERR_MODE = 1;
  localparam int CTRL_EQ_FREEZE = 3;
  localparam int STEP_EQ = 0;
  localparam int STEP_DFE = 8;
  localparam int LOOP_KP = 0;
  localparam int LOOP_KI = 8;
  localparam int LOCK_LOCK = 0;
  localparam int LOCK_UNLOCK = 16;
  localparam int STATUS_LOCKED = 0;
  localparam int STATUS_DD_MODE = 1;
  localparam int STATUS_STOPPED = 2;
  localparam logic [31:0] MASK_CTRL = 32'h0000_000F;
  localparam logic [31:0] MASK_STEP = 32'h0000_1F1F;
  localparam logic [31:0] MASK_LOOP = 32'h0000_1F1F;
  localparam logic [31:0] MASK_CMA_RADIUS = 32'h0000_FFFF;
  localparam logic [31:0] MASK_LOCK = 32'hFFFF_FFFF;
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_UNMAPPED = 2'b10;
  localparam logic [1:0] RESP_READ_ONLY = 2'b10;

  // Minimum reset lengths
  localparam real CORE_RESET_NS = 53.34;
  localparam real CFG_RESET_NS = 53.34;
  localparam real FE_RESET_NS = 20.0;
  localparam real FEC_RESET_NS = 20.0;

  // Port edges after a reset's release
  localparam int FE_OPEN_EDGE = 3;
  localparam int FEC_OPEN_EDGE = 3;
  localparam int AXIL_OPEN_EDGE = 5;

  // Far-clock edges after which a core reset has stopped a stream port
  localparam int PORT_STOP_EDGES = 4;

  // Slot length and stop handshake latency
  localparam int SLOT_LIMIT = 840;
  localparam int SLOT_CYCLES = 796;
  localparam int STOP_SYNC_CYCLES = 5;
  localparam int RELEASE_EDGE_FIRST = 4;
  localparam int RELEASE_EDGE_LAST = 5;
  localparam int STATUS_SYNC_CYCLES = 4;

  // From a block's last symbol at sym_* to the read of its lock status
  localparam int STATUS_WAIT_CYCLES = 100;

  // Common clear of a FIFO: both resets overlapping at least this long
  localparam real COMMON_CLEAR_NS = 20.0;
  localparam int FIFO_DEPTH = 16;

  localparam int MAX_SAMPLES = 16384;
  localparam int MAX_SYMBOLS = 8192;
  localparam int MAX_BLOCKS = 128;
  localparam int MAX_CHANGES = 4;
  localparam int CONFIG_WORDS = 15 + 11 * MAX_CHANGES;

  // Settings
  string test_name;
  string fault;
  string cases_dir;
  int seed;
  real core_ns;
  real fe_ns;
  real fec_ns;
  real fe_phase_ns;
  real fec_phase_ns;
  bit settings_ready = 1'b0;

  // Ports
  logic core_clk;
  logic cfg_clk;
  logic fe_clk;
  logic fec_clk;
  logic core_rst_n;
  logic cfg_rst_n;
  logic fe_rst_n;
  logic fec_rst_n;
  logic [23:0] fe_tdata;
  logic fe_tvalid;
  logic fe_tready;
  logic [19:0] sym_data;
  logic sym_valid;
  logic sym_ready;
  logic [7:0] axil_awaddr;
  logic axil_awvalid;
  logic axil_awready;
  logic [31:0] axil_wdata;
  logic [3:0] axil_wstrb;
  logic axil_wvalid;
  logic axil_wready;
  logic [1:0] axil_bresp;
  logic axil_bvalid;
  logic axil_bready;
  logic [7:0] axil_araddr;
  logic axil_arvalid;
  logic axil_arready;
  logic [31:0] axil_rdata;
  logic [1:0] axil_rresp;
  logic axil_rvalid;
  logic axil_rready;
  logic pm_stop_req;
  logic pm_stop_ack;
  logic test_mode;
  logic scan_en;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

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
    .axil_awaddr(axil_awaddr),
    .axil_awvalid(axil_awvalid),
    .axil_awready(axil_awready),
    .axil_wdata(axil_wdata),
    .axil_wstrb(axil_wstrb),
    .axil_wvalid(axil_wvalid),
    .axil_wready(axil_wready),
    .axil_bresp(axil_bresp),
    .axil_bvalid(axil_bvalid),
    .axil_bready(axil_bready),
    .axil_araddr(axil_araddr),
    .axil_arvalid(axil_arvalid),
    .axil_arready(axil_arready),
    .axil_rdata(axil_rdata),
    .axil_rresp(axil_rresp),
    .axil_rvalid(axil_rvalid),
    .axil_rready(axil_rready),
    .pm_stop_req(pm_stop_req),
    .pm_stop_ack(pm_stop_ack),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // ------------------------------------------------------------------
  // Failures

  int errors = 0;
  int check_count = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= 20)
      $display("BENCH FAIL %0.3f ns [%s] %s", $realtime, test_name, text);
  endfunction

  function automatic void note(string text);
    $display("%0.3f ns [%s] %s", $realtime, test_name, text);
  endfunction

  // ------------------------------------------------------------------
  // Clocks

  bit core_clock_on;
  bit fe_clock_on;
  bit fec_clock_on;
  longint core_cycle;
  longint fe_cycle;
  longint fec_cycle;
  longint cfg_cycle;
  realtime fe_edge_time;
  realtime fec_edge_time;
  realtime cfg_edge_time;

  // Configuration clock is core divided by two, toggled in the same step as the core edge. When
  // core_clock_on falls, core_clk finishes its cycle and stays low, and it rises again half a period after
  // core_clock_on returns, so no pulse is short.
  initial begin
    core_clk = 1'b0;
    cfg_clk = 1'b0;
    wait (settings_ready);
    forever begin
      wait (core_clock_on);
      #(core_ns / 2.0);
      core_clk = 1'b1;
      cfg_clk = ~cfg_clk;
      #(core_ns - core_ns / 2.0);
      core_clk = 1'b0;
    end
  end

  initial begin
    fe_clk = 1'b0;
    wait (settings_ready);
    #(fe_phase_ns);
    forever begin
      wait (fe_clock_on);
      fe_clk = 1'b1;
      #(fe_ns / 2.0);
      fe_clk = 1'b0;
      #(fe_ns - fe_ns / 2.0);
    end
  end

  initial begin
    fec_clk = 1'b0;
    wait (settings_ready);
    #(fec_phase_ns);
    forever begin
      wait (fec_clock_on);
      fec_clk = 1'b1;
      #(fec_ns / 2.0);
      fec_clk = 1'b0;
      #(fec_ns - fec_ns / 2.0);
    end
  end

  always @(posedge core_clk) core_cycle++;
  always @(posedge cfg_clk) begin
    cfg_cycle++;
    cfg_edge_time = $realtime;
  end
  always @(posedge fe_clk) begin
    fe_cycle++;
    fe_edge_time = $realtime;
  end
  always @(posedge fec_clk) begin
    fec_cycle++;
    fec_edge_time = $realtime;
  end

  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic fe_cycles(input int count);
    repeat (count) @(posedge fe_clk);
  endtask

  task automatic fec_cycles(input int count);
    repeat (count) @(posedge fec_clk);
  endtask

  task automatic cfg_cycles(input int count);
    repeat (count) @(posedge cfg_clk);
  endtask

  task automatic wait_us(input real us);
    #(us * 1000.0);
  endtask

  // ------------------------------------------------------------------
  // Case vectors

  string case_name;
  logic [23:0] samples [MAX_SAMPLES];
  logic [19:0] expected [MAX_SYMBOLS];
  logic [31:0] status_words [MAX_BLOCKS];
  logic [31:0] case_words [CONFIG_WORDS];
  int n_samples;
  int n_symbols;
  int n_status;
  int stop_at;
  int discard_count;
  cfg_t case_cfg;
  int n_changes;
  int change_slot [MAX_CHANGES];
  cfg_t change_cfg [MAX_CHANGES];

  // Ten fields from config.hex, starting at the given line
  function automatic cfg_t words_cfg(input int first);
    cfg_t value;
    value.qam256 = case_words[first][0];
    value.err_mode = case_words[first + 1][1:0];
    value.eq_freeze = case_words[first + 2][0];
    value.eq_step = case_words[first + 3][4:0];
    value.dfe_step = case_words[first + 4][4:0];
    value.kp_shift = case_words[first + 5][4:0];
    value.ki_shift = case_words[first + 6][4:0];
    value.cma_radius = case_words[first + 7][15:0];
    value.lock_thresh = case_words[first + 8][15:0];
    value.unlock_thresh = case_words[first + 9][15:0];
    return value;
  endfunction

  task automatic load_case(input string name);
    string dir;
    dir = {cases_dir, "/", name};
    case_name = name;
    for (int i = 0; i < CONFIG_WORDS; i++) case_words[i] = 32'hFFFF_FFFF;
    $readmemh({dir, "/config.hex"}, case_words);
    $readmemh({dir, "/samples.hex"}, samples);
    $readmemh({dir, "/expected.hex"}, expected);
    $readmemh({dir, "/status.hex"}, status_words);
    case_cfg = words_cfg(0);
    n_samples = case_words[10];
    n_symbols = case_words[11];
    n_status = case_words[12];
    stop_at = case_words[13];
    discard_count = case_words[14];

    // Field changes: a slot, then the ten fields from that slot on
    n_changes = 0;
    while (n_changes < MAX_CHANGES && case_words[15 + 11 * n_changes] !== 32'hFFFF_FFFF) begin
      change_slot[n_changes] = case_words[15 + 11 * n_changes];
      change_cfg[n_changes] = words_cfg(16 + 11 * n_changes);
      n_changes++;
    end
    if (case_words[14] == 32'hFFFF_FFFF || n_samples > MAX_SAMPLES || n_symbols > MAX_SYMBOLS) begin
      fail($sformatf("case %s could not be read from %s", name, dir));
      $finish;
    end
    note($sformatf("case %s: %0d samples, %0d symbols, %0d blocks", name, n_samples, n_symbols, n_status));
  endtask

  function automatic cfg_t default_cfg();
    cfg_t value;
    value.qam256 = DEF_QAM256;
    value.err_mode = DEF_ERR_MODE;
    value.eq_freeze = DEF_EQ_FREEZE;
    value.eq_step = DEF_EQ_STEP;
    value.dfe_step = DEF_DFE_STEP;
    value.kp_shift = DEF_KP_SHIFT;
    value.ki_shift = DEF_KI_SHIFT;
    value.cma_radius = DEF_CMA_RADIUS;
    value.lock_thresh = DEF_LOCK_THRESH;
    value.unlock_thresh = DEF_UNLOCK_THRESH;
    return value;
  endfunction

  // Register words from fields
  function automatic logic [31:0] ctrl_word(input cfg_t value);
    logic [31:0] word;
    word = '0;
    word[CTRL_QAM256] = value.qam256;
    word[CTRL_ERR_MODE +: 2] = value.err_mode;
    word[CTRL_EQ_FREEZE] = value.eq_freeze;
    return word;
  endfunction

  function automatic logic [31:0] step_word(input cfg_t value);
    logic [31:0] word;
    word = '0;
    word[STEP_EQ +: 5] = value.eq_step;
    word[STEP_DFE +: 5] = value.dfe_step;
    return word;
  endfunction

  function automatic logic [31:0] loop_word(input cfg_t value);
    logic [31:0] word;
    word = '0;
    word[LOOP_KP +: 5] = value.kp_shift;
    word[LOOP_KI +: 5] = value.ki_shift;
    return word;
  endfunction

  function automatic logic [31:0] cma_word(input cfg_t value);
    return {16'd0, value.cma_radius};
  endfunction

  function automatic logic [31:0] lock_word(input cfg_t value);
    logic [31:0] word;
    word = '0;
    word[LOCK_LOCK +: 16] = value.lock_thresh;
    word[LOCK_UNLOCK +: 16] = value.unlock_thresh;
    return word;
  endfunction

  function automatic logic [31:0] register_mask(input logic [7:0] address);
    case (address)
      ADDR_CTRL: return MASK_CTRL;
      ADDR_STEP: return MASK_STEP;
      ADDR_LOOP: return MASK_LOOP;
      ADDR_CMA_RADIUS: return MASK_CMA_RADIUS;
      ADDR_LOCK: return MASK_LOCK;
      default: return 32'd0;
    endcase
  endfunction

  function automatic logic [31:0] register_default(input logic [7:0] address);
    cfg_t value;
    value = default_cfg();
    case (address)
      ADDR_ID: return ID_VALUE;
      ADDR_CTRL: return ctrl_word(value);
      ADDR_STEP: return step_word(value);
      ADDR_LOOP: return loop_word(value);
      ADDR_CMA_RADIUS: return cma_word(value);
      ADDR_LOCK: return lock_word(value);
      default: return 32'd0;
    endcase
  endfunction

  // ------------------------------------------------------------------
  // Sample source (front end)

  int src_index;
  int src_end;
  bit src_on;
  int src_idle_pct;
  bit src_live;
  int src_discards;
  int src_discard_limit;
  int stream_accepted;
  int total_accepted;
  realtime accept_time [MAX_SAMPLES];

  function automatic logic [23:0] stream_sample(input int index);
    return samples[index % n_samples];
  endfunction

  always @(posedge fe_clk) begin
    if (fe_tvalid && fe_tready) begin
      if (!fe_rst_n)
        fail("fe_tready accepted a sample during fe_rst_n");
      if (src_index < MAX_SAMPLES)
        accept_time[src_index] = $realtime;
      src_index++;
      stream_accepted++;
      total_accepted++;
    end else if (fe_tvalid && src_live) begin
      src_index++;
      src_discards++;
    end
    #(fe_ns / 8.0);
    fe_tvalid = 1'b0;
    if (src_on && src_index < src_end) begin
      if (src_live && src_discard_limit >= 0 && src_discards >= src_discard_limit)
        src_live = 1'b0;
      if (src_live || src_idle_pct == 0 || $urandom_range(99) >= src_idle_pct)
        fe_tvalid = 1'b1;
    end
    fe_tdata = stream_sample(src_index);
  end

  // ------------------------------------------------------------------
  // Symbol sink (FEC) and scoreboard

  int sink_mode;
  int sink_duty_pct;
  bit sink_hold;
  int sym_index;
  int sym_limit;
  int extra_symbols;
  bit allow_extra;
  realtime symbol_time [MAX_SYMBOLS];
  longint symbol_cycle [MAX_SYMBOLS];
  bit restart_pending;
  bit old_check = 1'b1;
  int old_index;
  int leftover_symbols;
  int restart_margin = 200;

  localparam int SINK_READY = 0;
  localparam int SINK_DUTY = 1;

  bit compare_on = 1'b1;

  task automatic check_symbol(input logic [19:0] value);
    if (!compare_on) begin
      sym_index++;
    end else if (restart_pending && stream_accepted < restart_margin) begin
      if (old_check && (old_index >= n_symbols || value !== expected[old_index]))
        fail($sformatf("symbol left in the FIFO at a core reset: expected %05h (old symbol %0d), seen %05h",
                       old_index < n_symbols ? expected[old_index] : 20'h0, old_index, value));
      old_index++;
      leftover_symbols++;
    end else if (sym_index >= sym_limit) begin
      restart_pending = 1'b0;
      if (!allow_extra)
        fail($sformatf("symbol %05h beyond the %0d expected", value, sym_limit));
      extra_symbols++;
      sym_index++;
    end else begin
      restart_pending = 1'b0;
      check_count = check_count + 1;
      if (value !== expected[sym_index])
        fail($sformatf("case %s symbol %0d (block %0d, symbol %0d): expected %05h, seen %05h",
                       case_name, sym_index, sym_index / 64, sym_index % 64, expected[sym_index], value));
      symbol_time[sym_index] = $realtime;
      symbol_cycle[sym_index] = core_cycle;
      sym_index++;
    end
  endtask

  always @(posedge fec_clk) begin
    if (sym_valid && sym_ready) begin
      if (!fec_rst_n)
        fail("sym_valid taken during fec_rst_n");
      check_symbol(sym_data);
    end
    #(fec_ns / 8.0);
    if (sink_hold)
      sym_ready = 1'b0;
    else if (sink_mode == SINK_DUTY)
      sym_ready = $urandom_range(99) < sink_duty_pct;
    else
      sym_ready = 1'b1;
  end

  // Expect a fresh stream from sample 0 after a core reset; symbols still in the FIFO come first
  task automatic restart_stream(input int blocks);
    src_end = 128 * blocks;
    sym_limit = 64 * (blocks - 1);
    restart_pending = 1'b1;
    old_index = sym_index;
    sym_index = 0;
    leftover_symbols = 0;
    stream_accepted = 0;
    src_index = 0;
  endtask

  task automatic wait_symbols(input int count, input real timeout_us);
    realtime limit;
    limit = $realtime + timeout_us * 1000.0;
    while (sym_index < count && $realtime < limit) core_cycles(1);
    if (sym_index < count)
      fail($sformatf("only %0d of %0d symbols within %0.1f us", sym_index, count, timeout_us));
  endtask

  task automatic wait_accepted(input int count, input real timeout_us);
    realtime limit;
    limit = $realtime + timeout_us * 1000.0;
    while (src_index < count && $realtime < limit) @(posedge fe_clk or negedge fe_clock_on);
    if (src_index < count)
      fail($sformatf("only %0d of %0d samples accepted within %0.1f us", src_index, count, timeout_us));
  endtask

  // ------------------------------------------------------------------
  // Register access (AXI4-Lite master)

  int aw_done;
  int w_done;
  int b_done;
  int ar_done;
  int r_done;

  task automatic axil_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe,
                            input int aw_delay, input int w_delay, input int b_delay, output logic [1:0] response);
    fork
      begin
        cfg_cycles(aw_delay);
        #1;
        axil_awaddr = address;
        axil_awvalid = 1'b1;
        do @(posedge cfg_clk); while (!axil_awready);
        #1;
        axil_awvalid = 1'b0;
        axil_awaddr = $urandom;
      end
      begin
        cfg_cycles(w_delay);
        #1;
        axil_wdata = data;
        axil_wstrb = strobe;
        axil_wvalid = 1'b1;
        do @(posedge cfg_clk); while (!axil_wready);
        #1;
        axil_wvalid = 1'b0;
        axil_wdata = $urandom;
        axil_wstrb = $urandom;
      end
    join
    while (!axil_bvalid) @(posedge cfg_clk);
    cfg_cycles(b_delay);
    #1;
    axil_bready = 1'b1;
    do @(posedge cfg_clk); while (!axil_bvalid);
    response = axil_bresp;
    #1;
    axil_bready = 1'b0;
  endtask

  task automatic axil_read(input logic [7:0] address, input int r_delay, output logic [31:0] data,
                           output logic [1:0] response);
    #1;
    axil_araddr = address;
    axil_arvalid = 1'b1;
    do @(posedge cfg_clk); while (!axil_arready);
    #1;
    axil_arvalid = 1'b0;
    axil_araddr = $urandom;
    while (!axil_rvalid) @(posedge cfg_clk);
    cfg_cycles(r_delay);
    #1;
    axil_rready = 1'b1;
    do @(posedge cfg_clk); while (!axil_rvalid);
    data = axil_rdata;
    response = axil_rresp;
    #1;
    axil_rready = 1'b0;
  endtask

  task automatic reg_write(input logic [7:0] address, input logic [31:0] data);
    logic [1:0] response;
    axil_write(address, data, 4'hF, 0, 0, 0, response);
    if (response !== RESP_OKAY)
      fail($sformatf("write of %08h to %02h answered %0d", data, address, response));
  endtask

  task automatic reg_expect(input logic [7:0] address, input logic [31:0] value, input logic [31:0] mask,
                            input string what);
    logic [31:0] data;
    logic [1:0] response;
    axil_read(address, 0, data, response);
    check_count = check_count + 1;
    if (response !== RESP_OKAY)
      fail($sformatf("%s: read of %02h answered %0d", what, address, response));
    if ((data & mask) !== (value & mask))
      fail($sformatf("%s: register %02h expected %08h (mask %08h), read %08h", what, address, value, mask, data));
  endtask

  task automatic write_cfg(input cfg_t value);
    reg_write(ADDR_CTRL, ctrl_word(value));
    reg_write(ADDR_STEP, step_word(value));
    reg_write(ADDR_LOOP, loop_word(value));
    reg_write(ADDR_CMA_RADIUS, cma_word(value));
    reg_write(ADDR_LOCK, lock_word(value));
  endtask

  task automatic expect_cfg(input cfg_t value, input string what);
    reg_expect(ADDR_CTRL, ctrl_word(value), MASK_CTRL, what);
    reg_expect(ADDR_STEP, step_word(value), MASK_STEP, what);
    reg_expect(ADDR_LOOP, loop_word(value), MASK_LOOP, what);
    reg_expect(ADDR_CMA_RADIUS, cma_word(value), MASK_CMA_RADIUS, what);
    reg_expect(ADDR_LOCK, lock_word(value), MASK_LOCK, what);
  endtask

  function automatic cfg_t random_cfg();
    cfg_t value;
    value.qam256 = $urandom;
    value.err_mode = $urandom;
    value.eq_freeze = $urandom;
    value.eq_step = $urandom;
    value.dfe_step = $urandom;
    value.kp_shift = $urandom;
    value.ki_shift = $urandom;
    value.cma_radius = $urandom;
    value.lock_thresh = $urandom;
    value.unlock_thresh = $urandom;
    return value;
  endfunction

  // ------------------------------------------------------------------
  // Port checks

  // fe_tready and sym_valid move only on their own clock edges, or under their own reset
  always @(fe_tready) begin
    if (settings_ready && $realtime > 0 && fe_rst_n === 1'b1 && $realtime != fe_edge_time)
      fail($sformatf("fe_tready changed to %b off an fe_clk edge (last edge %0.3f ns)", fe_tready, fe_edge_time));
  end

  always @(sym_valid) begin
    if (settings_ready && $realtime > 0 && fec_rst_n === 1'b1 && $realtime != fec_edge_time)
      fail($sformatf("sym_valid changed to %b off a fec_clk edge (last edge %0.3f ns)", sym_valid, fec_edge_time));
  end

  // No port accepts a transfer while its own logic is in reset. The power-up reset is not judged, since
  // from a random start state a reset net may already be low and the flops clear only at a clock edge.
  bit powerup_done = 1'b0;

  always @(negedge fe_rst_n) begin
    #0.001;
    if (powerup_done && fe_tready !== 1'b0)
      fail("fe_tready not low at fe_rst_n");
  end

  always @(negedge fec_rst_n) begin
    #0.001;
    if (powerup_done && sym_valid !== 1'b0)
      fail("sym_valid not low at fec_rst_n");
  end

  always @(posedge fe_clk) begin
    if (powerup_done && !fe_rst_n && fe_tready !== 1'b0)
      fail("fe_tready high during fe_rst_n");
  end

  always @(posedge fec_clk) begin
    if (powerup_done && !fec_rst_n && sym_valid !== 1'b0)
      fail("sym_valid high during fec_rst_n");
  end

  always @(posedge cfg_clk) begin
    if (powerup_done && !cfg_rst_n && (axil_awready || axil_wready || axil_arready || axil_bvalid || axil_rvalid))
      fail("AXI4-Lite port active during cfg_rst_n");
  end

  // A core reset stops both stream ports on their own clock edges after synchronization. The edges are
  // counted from the reset's assertion, even when no edge of that clock came since the last reset.
  int core_reset_fe_edges;
  int core_reset_fec_edges;
  always @(negedge core_rst_n) begin
    core_reset_fe_edges = 0;
    core_reset_fec_edges = 0;
  end
  always @(posedge fe_clk) begin
    if (core_rst_n)
      core_reset_fe_edges = 0;
    else begin
      core_reset_fe_edges++;
      if (core_reset_fe_edges > PORT_STOP_EDGES && fe_tready)
        fail($sformatf("fe_tready high %0d fe_clk edges into a core reset", core_reset_fe_edges));
    end
  end

  always @(posedge fec_clk) begin
    if (core_rst_n)
      core_reset_fec_edges = 0;
    else begin
      core_reset_fec_edges++;
      if (core_reset_fec_edges > PORT_STOP_EDGES && sym_valid)
        fail($sformatf("sym_valid high %0d fec_clk edges into a core reset", core_reset_fec_edges));
    end
  end

  // A presented symbol stays until taken, except when a reset stops the port. A reset clears what the
  // check holds even when fec_clk is stopped through it.
  logic [19:0] held_symbol;
  bit symbol_held;
  int fec_edges_after_core_reset;
  always @(negedge core_rst_n) fec_edges_after_core_reset = 0;
  always @(negedge fec_rst_n) symbol_held = 1'b0;
  always @(posedge fec_clk) begin
    if (!core_rst_n)
      fec_edges_after_core_reset = 0;
    else if (fec_edges_after_core_reset < 1000)
      fec_edges_after_core_reset++;
    if (symbol_held && fec_rst_n && fec_edges_after_core_reset > PORT_STOP_EDGES) begin
      if (!sym_valid)
        fail("sym_valid dropped before sym_ready");
      else if (sym_data !== held_symbol)
        fail($sformatf("sym_data changed from %05h to %05h before sym_ready", held_symbol, sym_data));
    end
    symbol_held = sym_valid && !sym_ready && fec_rst_n;
    held_symbol = sym_data;
  end

  // pm_stop_ack is cleared by the core reset
  always @(posedge core_clk) begin
    if (powerup_done && !core_rst_n && pm_stop_ack !== 1'b0)
      fail("pm_stop_ack high during core_rst_n");
  end

  // Responses stay until taken
  bit b_held;
  bit r_held;
  logic [1:0] held_bresp;
  logic [31:0] held_rdata;
  logic [1:0] held_rresp;
  int writes_open;
  int reads_open;
  int ar_edge_after_release;
  int monitor_release_edges;
  always @(posedge cfg_rst_n) monitor_release_edges = 0;
  always @(posedge cfg_clk) begin
    if (cfg_rst_n)
      monitor_release_edges++;
    if (!cfg_rst_n) begin
      b_held = 1'b0;
      r_held = 1'b0;
      writes_open = 0;
      reads_open = 0;
    end else begin
      if (b_held && (!axil_bvalid || axil_bresp !== held_bresp))
        fail("write response dropped or changed before axil_bready");
      if (r_held && (!axil_rvalid || axil_rdata !== held_rdata || axil_rresp !== held_rresp))
        fail("read data dropped or changed before axil_rready");
      if (axil_awvalid && axil_awready)
        aw_done++;
      if (axil_wvalid && axil_wready)
        w_done++;
      if (axil_arvalid && axil_arready) begin
        ar_edge_after_release = monitor_release_edges;
        ar_done++;
        reads_open++;
      end
      if (axil_bvalid && axil_bready) begin
        b_done++;
        if (b_done > aw_done || b_done > w_done)
          fail("write response before both address and data");
      end
      if (axil_rvalid && axil_rready) begin
        r_done++;
        reads_open--;
        if (reads_open < 0)
          fail("read data without a read address");
      end
      b_held = axil_bvalid && !axil_bready;
      r_held = axil_rvalid && !axil_rready;
      held_bresp = axil_bresp;
      held_rdata = axil_rdata;
      held_rresp = axil_rresp;
    end
  end

  always @(negedge cfg_rst_n) begin
    aw_done = 0;
    w_done = 0;
    b_done = 0;
    ar_done = 0;
    r_done = 0;
    b_held = 1'b0;
    r_held = 1'b0;
    writes_open = 0;
    reads_open = 0;
  end

  // Sample pairs: fe_tready falls only after an even count since the last common clear
  int clear_base;
  bit pair_count_known;

  task automatic note_common_clear(input bit certain);
    clear_base = total_accepted;
    pair_count_known = certain;
  endtask

  // Samples an empty input FIFO takes before fe_tready falls, from the pair rule
  function automatic int fifo_fill(input int count_since_clear);
    int taken;
    int free;
    taken = 0;
    free = FIFO_DEPTH;
    while (free >= ((count_since_clear + taken) % 2 == 1 ? 1 : 2)) begin
      taken++;
      free--;
    end
    return taken;
  endfunction

  int tready_falls = 0;
  always @(negedge fe_tready) begin
    tready_falls++;
    if (settings_ready && fe_rst_n && pair_count_known && (total_accepted - clear_base) % 2 != 0)
      fail($sformatf("fe_tready fell after an odd count of samples (%0d since the last common clear)",
                     total_accepted - clear_base));
  end

  // Ports open on a fixed edge after their own reset
  int fe_release_edges = 1000;
  int fec_release_edges = 1000;
  int cfg_release_edges = 1000;
  bit fe_open_expected = 1'b0;
  bit fec_symbol_held;
  logic [19:0] fec_symbol_at_reset;

  // A reset's first value at time 0 is not a release, so no port is judged before its first reset
  always @(posedge fe_rst_n) if ($realtime > 0) fe_release_edges = 0;
  always @(posedge fec_rst_n) if ($realtime > 0) fec_release_edges = 0;
  always @(posedge cfg_rst_n) if ($realtime > 0) cfg_release_edges = 0;

  // A core reset overlapping the FEC reset may clear the output register with the FIFO
  always @(negedge fec_rst_n) begin
    fec_symbol_held = $realtime > 0 && core_rst_n && sym_valid && !(sym_ready && $realtime == fec_edge_time);
    fec_symbol_at_reset = sym_data;
  end

  always @(negedge core_rst_n) begin
    if (!fec_rst_n)
      fec_symbol_held = 1'b0;
  end

  always @(posedge fe_clk) begin
    if (fe_rst_n && fe_release_edges < 1000) begin
      fe_release_edges++;
      #0.001;
      if (fe_release_edges < FE_OPEN_EDGE && fe_tready)
        fail($sformatf("fe_tready high on edge %0d after fe_rst_n", fe_release_edges));
      if (fe_release_edges == FE_OPEN_EDGE && fe_open_expected && !fe_tready)
        fail($sformatf("fe_tready still low on edge %0d after fe_rst_n", FE_OPEN_EDGE));
    end
  end

  always @(posedge fec_clk) begin
    if (fec_rst_n && fec_release_edges < 1000) begin
      fec_release_edges++;
      #0.001;
      if (fec_release_edges < FEC_OPEN_EDGE && sym_valid)
        fail($sformatf("sym_valid high on edge %0d after fec_rst_n", fec_release_edges));
      if (fec_release_edges == FEC_OPEN_EDGE && fec_symbol_held
          && (!sym_valid || sym_data !== fec_symbol_at_reset))
        fail($sformatf("symbol %05h held at fec_rst_n not offered on edge %0d (valid %b, data %05h)",
                       fec_symbol_at_reset, FEC_OPEN_EDGE, sym_valid, sym_data));
    end
  end

  always @(posedge cfg_clk) begin
    if (cfg_rst_n && cfg_release_edges < 1000) begin
      cfg_release_edges++;
      #0.001;
      if (cfg_release_edges < AXIL_OPEN_EDGE && (axil_awready || axil_wready || axil_arready))
        fail($sformatf("AXI4-Lite ready on edge %0d after cfg_rst_n", cfg_release_edges));
      if (cfg_release_edges == AXIL_OPEN_EDGE && !(axil_awready && axil_wready && axil_arready))
        fail($sformatf("AXI4-Lite readies not all high on edge %0d after cfg_rst_n", AXIL_OPEN_EDGE));
    end
  end

  // Stop acknowledge: at most a slot and the synchronizer after the request, and it falls on a fixed edge.
  // Only events after the power-up core reset count: the request's first value at time 0 opens no
  // release window, and a rise of the acknowledge out of the random start state before that reset has
  // ended is not counted. A core reset clears the acknowledge, and with it the flag.
  realtime stop_req_fall;
  int release_edges = 1000;
  bit stop_acked;
  bit core_powerup_ended = 1'b0;
  always @(posedge core_rst_n) begin
    if ($realtime > 0)
      core_powerup_ended = 1'b1;
  end

  always @(negedge core_rst_n) stop_acked = 1'b0;

  always @(negedge pm_stop_req) begin
    if (core_powerup_ended) begin
      stop_req_fall = $realtime;
      release_edges = 0;
    end
  end

  always @(posedge core_clk) begin
    if (!pm_stop_req && release_edges < 1000 && core_rst_n) begin
      release_edges++;
      #0.001;
      if (release_edges < RELEASE_EDGE_FIRST && !pm_stop_ack && stop_acked)
        fail($sformatf("pm_stop_ack fell on core edge %0d after the request fell at %0.3f ns (ack rose at %0.3f ns)",
                       release_edges, stop_req_fall, stop_ack_rise));
      if (release_edges == RELEASE_EDGE_LAST && pm_stop_ack)
        fail($sformatf("pm_stop_ack still high on core edge %0d after the request fell", RELEASE_EDGE_LAST));
      if (pm_stop_ack === 1'b0)
        stop_acked = 1'b0;
    end
  end

  realtime stop_ack_rise;
  always @(posedge pm_stop_ack) begin
    if (core_powerup_ended) begin
      stop_acked = 1'b1;
      stop_ack_rise = $realtime;
      if (core_rst_n && !pm_stop_req && $realtime - stop_req_fall > STOP_SYNC_CYCLES * core_ns)
        fail("pm_stop_ack rose without pm_stop_req");
    end
  end

  // ------------------------------------------------------------------
  // Resets

  task automatic pulse_fe_reset(input real length_ns);
    #0.013;
    fe_rst_n = 1'b0;
    #(length_ns);
    fe_rst_n = 1'b1;
  endtask

  task automatic pulse_fec_reset(input real length_ns);
    #0.013;
    fec_rst_n = 1'b0;
    #(length_ns);
    fec_rst_n = 1'b1;
  endtask

  task automatic pulse_cfg_reset(input real length_ns);
    #0.013;
    cfg_rst_n = 1'b0;
    #(length_ns);
    cfg_rst_n = 1'b1;
  endtask

  task automatic pulse_core_reset(input real length_ns);
    #0.013;
    core_rst_n = 1'b0;
    #(length_ns);
    core_rst_n = 1'b1;
  endtask

  // Every domain reset together, then the case's registers. With far_stopped, fe_clk and fec_clk stay
  // stopped through the reset and the register writes, the four resets overlap for the minimum length
  // only, and they are released one at a time.
  task automatic start_case(input string name, input bit far_stopped = 1'b0);
    load_case(name);
    src_on = 1'b0;
    src_index = 0;
    src_end = n_samples;
    stream_accepted = 0;
    sym_index = 0;
    sym_limit = n_symbols;
    restart_pending = 1'b0;
    if (far_stopped) begin
      fe_clock_on = 1'b0;
      fec_clock_on = 1'b0;
    end
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    fe_rst_n = 1'b0;
    fec_rst_n = 1'b0;
    if (far_stopped) begin
      #(CORE_RESET_NS);
      core_rst_n = 1'b1;
      #(core_ns);
      fec_rst_n = 1'b1;
      #(core_ns);
      cfg_rst_n = 1'b1;
      #(core_ns);
      fe_rst_n = 1'b1;
    end else begin
      fork
        fe_cycles(2);
        fec_cycles(2);
        core_cycles(8);
      join
      #(core_ns / 4.0);
      core_rst_n = 1'b1;
      cfg_rst_n = 1'b1;
      fe_rst_n = 1'b1;
      fec_rst_n = 1'b1;
    end
    powerup_done = 1'b1;
    note_common_clear(1'b1);
    cfg_cycles(1);
    write_cfg(case_cfg);

    // The front-end port opens on the third edge of fe_clk once it runs
    if (far_stopped) begin
      fe_open_expected = 1'b1;
      fe_clock_on = 1'b1;
      fec_clock_on = 1'b1;
      fe_cycles(FE_OPEN_EDGE + 1);
      fe_open_expected = 1'b0;
    end
    src_on = 1'b1;
  endtask

  // Lock status after the last block of a case
  task automatic check_final_status();
    logic [31:0] word;
    logic [31:0] value;
    if (sym_limit < 64)
      return;
    word = status_words[sym_limit / 64 - 1];
    value = '0;
    value[STATUS_LOCKED] = word[16];
    value[STATUS_DD_MODE] = word[17];
    core_cycles(200);
    reg_expect(ADDR_STATUS, value, (32'd1 << STATUS_LOCKED) | (32'd1 << STATUS_DD_MODE),
               $sformatf("status after block %0d", sym_limit / 64 - 1));
  endtask

  task automatic run_to_end(input real timeout_us);
    wait_symbols(sym_limit, timeout_us);
    core_cycles(200);
    if (sym_index != sym_limit)
      fail($sformatf("%0d symbols seen, %0d expected", sym_index, sym_limit));
  endtask

  // First symbol after a restart: after the 256th new sample and within three blocks of new samples
  task automatic check_first_symbol_time(input string what);
    if (sym_index == 0)
      return;
    check_count = check_count + 1;
    if (symbol_time[0] <= accept_time[255])
      fail($sformatf("%s: first symbol at %0.1f ns, before the 256th sample at %0.1f ns", what, symbol_time[0], accept_time[255]));
    if (src_index > 383 && symbol_time[0] > accept_time[383])
      fail($sformatf("%s: first symbol at %0.1f ns, after the 384th sample at %0.1f ns", what, symbol_time[0], accept_time[383]));
  endtask

  // ------------------------------------------------------------------
  // Scenario steps

  // No sample in flight, so that the restart point of the stream is known
  task automatic drain_input();
    src_on = 1'b0;
    fe_cycles(4);
    core_cycles(120);
  endtask

  // Symbols of block k start to leave: the first one is offered at the port
  task automatic wait_block_output(input int block);
    realtime limit;
    limit = $realtime + 1000000.0;
    while (sym_index < 64 * block && $realtime < limit) core_cycles(1);
    while (!sym_valid && $realtime < limit) @(posedge fec_clk);
    if ($realtime >= limit)
      fail($sformatf("block %0d output never started", block));
  endtask

  // Core reset with the stream restarted from sample 0 of the case, fed for the given number of blocks
  task automatic core_reset_restart(input real length_ns, input int blocks);
    drain_input();
    #0.013;
    core_rst_n = 1'b0;
    restart_stream(blocks);
    fork
      begin
        fe_cycles(1);
        src_on = 1'b1;
      end
      begin
        #(length_ns);
        core_rst_n = 1'b1;
      end
    join
  endtask

  task automatic stop_core(input string what);
    longint start;
    start = core_cycle;
    pm_stop_req = 1'b1;
    while (!pm_stop_ack && core_cycle - start < 4 * SLOT_LIMIT) core_cycles(1);
    check_count = check_count + 1;
    if (!pm_stop_ack)
      fail($sformatf("%s: no pm_stop_ack within %0d core cycles", what, 4 * SLOT_LIMIT));
    else if (core_cycle - start > SLOT_CYCLES + STOP_SYNC_CYCLES)
      fail($sformatf("%s: pm_stop_ack after %0d core cycles, more than a slot (%0d) and synchronization (%0d)",
                     what, core_cycle - start, SLOT_CYCLES, STOP_SYNC_CYCLES));
    else
      note($sformatf("%s: pm_stop_ack after %0d core cycles", what, core_cycle - start));
  endtask

  task automatic release_core(input string what);
    longint start;
    start = core_cycle;
    // Inputs change a quarter period after a core edge, away from the synchronizer's sampling edge
    @(posedge core_clk);
    #(core_ns / 4.0);
    pm_stop_req = 1'b0;
    while (pm_stop_ack && core_cycle - start < 100) core_cycles(1);
    if (pm_stop_ack)
      fail($sformatf("%s: pm_stop_ack still high 100 core cycles after the request fell", what));
    else
      note($sformatf("%s: pm_stop_ack fell on core edge %0d after the request", what, release_edges));
  endtask

  // Core and configuration clocks stopped together, both low
  task automatic halt_core_clock();
    @(negedge cfg_clk);
    core_clock_on = 1'b0;
    #(core_ns);
  endtask

  task automatic expect_stopped_status(input bit stopped, input string what);
    cfg_cycles(8);
    reg_expect(ADDR_STATUS, 32'(stopped) << STATUS_STOPPED, 32'd1 << STATUS_STOPPED, what);
  endtask

  // Stop requested while the symbols of a block leave, so inside the slot that computes them. That slot
  // must run to its end before the gates close, and it hands its last symbol over about 300 cycles before
  // it ends, so with the FEC always ready every symbol of the block has left by the acknowledge, and no
  // other symbol leaves while the block is stopped.
  task automatic stop_within_slot(input int block, input int offset);
    string what;
    what = $sformatf("stop at symbol %0d of block %0d", offset, block);
    while (sym_index < 64 * block + offset) core_cycles(1);
    while (!sym_valid) core_cycles(1);
    #(core_ns / 4.0);
    stop_core(what);
    check_count = check_count + 1;
    if (sym_index < 64 * (block + 1))
      fail($sformatf("%s: pm_stop_ack with %0d of the block's 64 symbols out, so its slot did not finish",
                     what, sym_index - 64 * block));
    wait_us(2.0);
    check_count = check_count + 1;
    if (sym_index != 64 * (block + 1))
      fail($sformatf("%s: %0d symbols of the block out after 2 us stopped, expected 64",
                     what, sym_index - 64 * block));
    release_core(what);
  endtask

  // Random field values written inside slot k (while block k-1 leaves) and cleared by a configuration reset
  // before slot k+1 can start, so the core must never use them. Slot k+1 needs block k+1 complete and slot k
  // done, and slot k runs at least 500 cycles after its first symbol.
  task automatic cfg_reset_within_slot(input int block, input real length_ns, input real delay_us);
    logic [31:0] data;
    logic [1:0] response;
    realtime anchor;
    wait_block_output(block - 1);
    anchor = $realtime;
    write_cfg(random_cfg());
    wait_us(delay_us);
    pulse_cfg_reset(length_ns);
    if (src_index >= 128 * (block + 1) + 127 && $realtime - anchor > 500 * core_ns)
      fail("configuration reset window may have reached the next slot; the check is void");
    axil_read(ADDR_CTRL, 0, data, response);
    check_count = check_count + 1;
    if (response !== RESP_OKAY || (data & MASK_CTRL) !== (register_default(ADDR_CTRL) & MASK_CTRL))
      fail($sformatf("first read after cfg_rst_n: CTRL %08h response %0d", data, response));
    expect_cfg(default_cfg(), "after cfg_rst_n");
  endtask

  // Field change that slot S takes, made once the first symbol of block S-2 is out, so inside slot S-1.
  // Slot S starts only after the last sample of block S has been accepted. A change to the reset values
  // is made with the configuration reset, any other with register writes.
  task automatic make_change(input int index);
    logic [31:0] data;
    logic [1:0] response;
    int slot;
    string what;
    realtime start;
    slot = change_slot[index];
    what = $sformatf("fields for slot %0d", slot);
    start = $realtime;
    if (sym_index <= 64 * (slot - 2))
      fail($sformatf("%s: made before slot %0d started", what, slot - 1));
    if (change_cfg[index] == default_cfg()) begin
      pulse_cfg_reset(CFG_RESET_NS);
      axil_read(ADDR_CTRL, 0, data, response);
      check_count = check_count + 1;
      if (response !== RESP_OKAY || (data & MASK_CTRL) !== (register_default(ADDR_CTRL) & MASK_CTRL))
        fail($sformatf("first read after cfg_rst_n: CTRL %08h response %0d", data, response));
    end else begin
      write_cfg(change_cfg[index]);
    end
    check_count = check_count + 1;
    if (src_index > 128 * slot + 127)
      fail($sformatf("%s: sample %0d accepted before the change was complete, so the slot may have missed it",
                     what, 128 * slot + 127));
    else
      note($sformatf("%s: started %0d cycles after sample %0d, in place with %0d samples of block %0d to come",
                     what, longint'((start - accept_time[128 * slot - 1]) / core_ns), 128 * slot - 1,
                     128 * slot + 128 - src_index, slot));
    expect_cfg(change_cfg[index], what);
  endtask

  // Lock status after a block. The back end judges the block at its last symbol, and the status can move
  // again only in the slot after next, which needs the last sample of block + 2.
  task automatic check_block_status(input int block);
    logic [31:0] value;
    value = '0;
    value[STATUS_LOCKED] = status_words[block][16];
    value[STATUS_DD_MODE] = status_words[block][17];
    core_cycles(STATUS_WAIT_CYCLES);
    reg_expect(ADDR_STATUS, value, (32'd1 << STATUS_LOCKED) | (32'd1 << STATUS_DD_MODE),
               $sformatf("status after block %0d (metric %0d)", block, status_words[block][15:0]));
    check_count = check_count + 1;
    if (src_index > 128 * (block + 2) + 127)
      fail($sformatf("status after block %0d read after sample %0d, so the next block may have moved it", block,
                     128 * (block + 2) + 127));
    if (128 * (block + 2) + 127 < n_samples && 128 * (block + 2) + 128 - src_index < status_spare)
      status_spare = 128 * (block + 2) + 128 - src_index;
  endtask

  // A case from reset with its field changes in mid-stream and the lock status after every block
  int status_spare;

  task automatic play_case(input string name);
    int next;
    start_case(name);
    status_spare = n_samples;
    for (int i = 0; i < n_changes; i++)
      if (change_slot[i] < 2 || change_slot[i] > n_status)
        fail($sformatf("case %s changes the fields at slot %0d, which the bench cannot place", name, change_slot[i]));
    next = 0;
    for (int block = 0; block < n_status; block++) begin
      wait_symbols(64 * block + 1, 100.0);
      while (next < n_changes && change_slot[next] == block + 2) begin
        make_change(next);
        next++;
      end
      wait_symbols(64 * (block + 1), 100.0);
      check_block_status(block);
    end
    note($sformatf("every status read with at least %0d samples to come before the slot that could move it",
                   status_spare));
    run_to_end(200.0);
  endtask

  // ------------------------------------------------------------------
  // Tests

  // Sustained 256-QAM at the stated clocks
  task automatic test_workload();
    realtime start;
    start_case("workload");
    start = $realtime;
    run_to_end(n_samples * fe_ns / 1000.0 + 100.0);
    check_final_status();
    $display("FIGURE cycles %0d", longint'(($realtime - start) / core_ns));
  endtask

  // Engine never starved, FEC always ready
  task automatic test_throughput();
    int ready_drops;
    int first;
    int last;
    real cycles;
    start_case("workload");
    src_end = 40 * 128;
    sym_limit = 39 * 64;
    wait_block_output(4);
    ready_drops = tready_falls;
    wait_block_output(sym_limit / 64 - 2);
    ready_drops = tready_falls - ready_drops;
    run_to_end(2000.0);
    check_count = check_count + 1;
    if (ready_drops < (sym_limit / 64 - 6))
      fail($sformatf("fe_tready fell only %0d times over the measured blocks, so the engine may have waited for samples",
                     ready_drops));
    first = 4 * 64;
    last = (sym_limit / 64 - 1) * 64;
    cycles = real'(symbol_cycle[last] - symbol_cycle[first]) / real'((last - first) / 64);
    note($sformatf("blocks %0d to %0d: %0.1f core cycles a block", first / 64, last / 64, cycles));
    $display("FIGURE block_cycles %0d", int'($ceil(cycles)));
  endtask

  // A whole case from reset
  task automatic run_case(input string name);
    start_case(name);
    run_to_end(n_samples * fe_ns / 1000.0 + 200.0);
    check_final_status();
  endtask

  // 64-QAM, then the saturation cases
  task automatic test_qam64();
    run_case("qam64");
    run_case("extreme");
    run_case("overload");
  endtask

  // Each reset alone in mid-traffic, with an access in the first cycle after it ends
  task automatic test_resets();
    logic [31:0] data;
    logic [1:0] response;
    start_case("workload");
    src_end = 12 * 128;
    sym_limit = 11 * 64;

    // FEC side
    wait_block_output(3);
    core_cycles($urandom_range(100, 10));
    pulse_fec_reset(2 * FEC_RESET_NS);

    // Front-end side, away from a pointer value of zero so that a pointer cleared by mistake shows
    wait_accepted(5 * 128 + 32 * $urandom_range(2) + 2 * $urandom_range(15, 1), 200.0);
    #($urandom_range(900, 100) * fe_ns / 1000.0);
    fe_open_expected = 1'b1;
    pulse_fe_reset(2 * FE_RESET_NS);
    fe_cycles(FE_OPEN_EDGE + 1);
    check_count = check_count + 1;
    if (!fe_tready)
      fail("fe_tready still low after fe_rst_n");
    fe_open_expected = 1'b0;

    // Configuration
    cfg_reset_within_slot(7, 2 * CFG_RESET_NS, 1.0);

    // Core, held while symbols leave, restarting from block 0
    wait_block_output(8);
    core_reset_restart(2000.0, 8);
    axil_read(ADDR_STATUS, 0, data, response);
    check_count = check_count + 1;
    if (response !== RESP_OKAY)
      fail($sformatf("first read after core_rst_n answered %0d", response));
    cfg_cycles(STATUS_SYNC_CYCLES);
    reg_expect(ADDR_STATUS, 32'd0, 32'h7, "status after core_rst_n");
    run_to_end(200.0);
    check_first_symbol_time("core reset");
    note($sformatf("%0d symbols left in the FIFO at the core reset", leftover_symbols));
  endtask

  // Configuration reset with the core taking the defaults at the next slot
  task automatic test_cfg_reset();
    logic [31:0] data;
    logic [1:0] response;
    start_case("short");

    // Slot 0 does not use the fields, so random values before it and a reset inside it leave the model as is
    write_cfg(random_cfg());
    wait_accepted(128 + 24, 200.0);
    pulse_cfg_reset(CFG_RESET_NS);
    axil_read(ADDR_CTRL, 0, data, response);
    check_count = check_count + 1;
    if (response !== RESP_OKAY || (data & MASK_CTRL) !== (register_default(ADDR_CTRL) & MASK_CTRL))
      fail($sformatf("first read after cfg_rst_n: CTRL %08h response %0d", data, response));
    if (src_index >= 250)
      fail("configuration reset reached slot 1; the check is void");

    cfg_reset_within_slot(3, CFG_RESET_NS, 0.2);
    cfg_reset_within_slot(4, 3 * CFG_RESET_NS, 2.0);
    cfg_reset_within_slot(5, CFG_RESET_NS, 4.5);
    run_to_end(200.0);
    check_final_status();

    // Fields written at slot 7 and reset at slot 13, then every block's lock status
    play_case("retune");
  endtask

  // Core reset held and fe_rst_n asserted just before it releases
  task automatic overlap_trial(input real overlap_ns);
    drain_input();
    #0.013;
    core_rst_n = 1'b0;
    restart_stream(4);
    core_cycles(20);
    fe_rst_n = 1'b0;
    #(overlap_ns);
    core_rst_n = 1'b1;
    note_common_clear(overlap_ns >= COMMON_CLEAR_NS);
    #(FE_RESET_NS);
    fe_rst_n = 1'b1;
    @(posedge fe_clk);
    src_on = 1'b1;
    run_to_end(200.0);
    check_first_symbol_time($sformatf("overlap %0.1f ns", overlap_ns));
  endtask

  task automatic test_reset_overlap();
    start_case("short");
    src_end = 4 * 128;
    sym_limit = 3 * 64;
    wait_block_output(2);
    overlap_trial(0.1);
    overlap_trial(60.0);
  endtask

  // R1: fe_clk halted inside a block, stop, front-end reset, samples dropped while fe_tready is low
  task automatic test_stop_fe();
    int new_first;
    int stop_block;
    int first;
    int complete;
    int new_samples;
    realtime restart_time;
    start_case("resume", 1'b1);
    src_end = stop_at;

    // Front end stopped and reset while the core runs, on a symbol boundary and with no sample dropped
    wait_accepted(4 * 128 + 2 * $urandom_range(60, 2), 400.0);
    @(negedge fe_clk);
    fe_clock_on = 1'b0;
    wait_us(3.0);
    fe_rst_n = 1'b0;
    wait_us(2.0);
    fe_clock_on = 1'b1;
    #(FE_RESET_NS + fe_ns / 3.0);
    fe_rst_n = 1'b1;

    stop_block = stop_at / 128;
    wait_accepted(stop_at, 400.0);
    @(negedge fe_clk);
    fe_clock_on = 1'b0;
    wait_us(1.0);
    stop_core("fe_clk halted");
    expect_stopped_status(1'b1, "stopped");

    // Every other clock stopped as well, the FEC's first. The core clock runs again before the request
    // falls, and the block must still be stopped then.
    @(negedge fec_clk);
    fec_clock_on = 1'b0;
    halt_core_clock();
    wait_us(3.0);
    if (fault == "release_stopped")
      pm_stop_req = 1'b0;
    core_clock_on = 1'b1;
    core_cycles(STOP_SYNC_CYCLES + 3);
    check_count = check_count + 1;
    if (!pm_stop_ack)
      fail("pm_stop_ack low after core_clk restarted in a stop");
    expect_stopped_status(1'b1, "stopped after core_clk restarted");
    fec_clock_on = 1'b1;

    // Front-end side reset while its clock is stopped, then the live front end drops samples
    fe_rst_n = 1'b0;
    wait_us(2.0);
    src_live = 1'b1;
    src_discards = 0;
    src_discard_limit = fault == "odd_gap" ? discard_count + 1 : discard_count;
    src_end = n_samples;
    src_on = 1'b1;
    fe_clock_on = 1'b1;
    fe_cycles(discard_count + 2);
    #(fe_ns / 3.0);
    fe_rst_n = 1'b1;
    wait_us(5.0);
    release_core("restart");
    restart_time = stop_req_fall;
    expect_stopped_status(1'b0, "running");
    check_count = check_count + 1;
    if (src_discards != discard_count)
      fail($sformatf("%0d samples dropped, the case drops %0d", src_discards, discard_count));

    // Stops inside a slot, at the first symbol of a block and in the middle of one, after the samples that
    // bound the first symbol of the restart have been taken
    stop_within_slot(stop_block + 2, 0);
    stop_within_slot(stop_block + 3, 40);
    run_to_end(n_samples * fe_ns / 1000.0 + 200.0);
    check_final_status();

    // First symbol after the restart: the slot that completes the partial block, within three blocks
    new_first = stop_at + discard_count;
    first = 64 * (stop_block - 1);
    complete = 128 * (stop_block + 1) - 1 + discard_count;
    check_count = check_count + 1;
    if (symbol_time[first] <= accept_time[complete])
      fail("first symbol after the restart came before its block was complete");
    if (symbol_time[first] > accept_time[new_first + 3 * 128 - 1])
      fail($sformatf("first symbol after the restart at %0.1f ns, more than three blocks of new samples",
                     symbol_time[first]));
    new_samples = 0;
    for (int i = new_first; i < src_index && i < MAX_SAMPLES; i++)
      if (accept_time[i] < symbol_time[first])
        new_samples++;
    note({$sformatf("restart: first symbol %0d core cycles after pm_stop_req fell and %0d after sample %0d ",
                    longint'((symbol_time[first] - restart_time) / core_ns),
                    longint'((symbol_time[first] - accept_time[complete]) / core_ns), complete),
          $sformatf("completed block %0d, %0d new samples after the gap", stop_block, new_samples)});

    // First symbol after the power-up
    check_first_symbol_time("power-up");
    note($sformatf("power-up: first symbol %0d core cycles after the first sample",
                   longint'((symbol_time[0] - accept_time[0]) / core_ns)));
  endtask

  // R2: FEC back-pressure at the start of a block's output and at random duty
  task automatic test_fec_stall();
    start_case("workload");
    src_end = 24 * 128;
    sym_limit = 23 * 64;

    wait_block_output(3);
    sink_hold = 1'b1;
    wait_us(1.0);
    sink_hold = 1'b0;

    wait_block_output(5);
    sink_hold = 1'b1;
    wait_us(10.0);
    sink_hold = 1'b0;

    wait_block_output(7);
    sink_mode = SINK_DUTY;
    sink_duty_pct = 11;
    wait_block_output(14);
    sink_duty_pct = 50;
    wait_block_output(20);
    sink_mode = SINK_READY;
    run_to_end(400.0);
    check_final_status();
  endtask

  // R2: fec_clk stopped in a block's output with a stop request, FEC reset while stopped;
  // then the core stopped with a full input FIFO and reset while stopped
  task automatic test_stop_fec();
    int taken;
    int fill_start;
    start_case("workload");
    src_end = 12 * 128;
    sym_limit = 11 * 64;

    // FEC side stopped and reset while the core runs until the queue is full
    wait_block_output(2);
    @(negedge fec_clk);
    fec_clock_on = 1'b0;
    wait_us(4.0);
    fec_rst_n = 1'b0;
    wait_us(20.0);
    fec_clock_on = 1'b1;
    #(FEC_RESET_NS + fec_ns / 3.0);
    fec_rst_n = 1'b1;

    wait_block_output(3);
    @(negedge fec_clk);
    fec_clock_on = 1'b0;
    pm_stop_req = 1'b1;
    stop_core("fec_clk halted");
    fec_rst_n = 1'b0;
    wait_us(2.0);
    fec_clock_on = 1'b1;
    fec_cycles(2);
    #(fec_ns / 3.0);
    fec_rst_n = 1'b1;
    wait_us(2.0);
    release_core("restart");

    // Core stop with the input drained, then the FIFO filled with the start of a new stream
    wait_block_output(7);
    drain_input();
    stop_core("core stop");
    fill_start = total_accepted - clear_base;
    restart_stream(8);
    src_on = 1'b1;
    wait_us(16 * fe_ns / 1000.0 + 3.0);
    taken = src_index;
    check_count = check_count + 1;
    if (taken != fifo_fill(fill_start))
      fail($sformatf("input FIFO took %0d samples while stopped, expected %0d (count %0d since the last common clear)",
                     taken, fifo_fill(fill_start), fill_start));
    pulse_core_reset(CORE_RESET_NS);
    stop_core("stop still requested after core reset");
    release_core("after core reset");
    run_to_end(400.0);
    check_first_symbol_time("core reset while stopped");
  endtask

  // ------------------------------------------------------------------
  // Register access

  localparam logic [7:0] RW_REGISTERS [5] = '{ADDR_CTRL, ADDR_STEP, ADDR_LOOP, ADDR_CMA_RADIUS, ADDR_LOCK};

  function automatic bit mapped(input logic [7:0] address);
    return address inside {ADDR_ID, ADDR_CTRL, ADDR_STEP, ADDR_LOOP, ADDR_CMA_RADIUS, ADDR_LOCK, ADDR_STATUS};
  endfunction

  // Write in a random order of address and data, with random response back-pressure
  task automatic random_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe,
                              output logic [1:0] response);
    int order;
    int aw_delay;
    int w_delay;
    order = $urandom_range(2);
    aw_delay = order == 1 ? $urandom_range(4, 1) : 0;
    w_delay = order == 2 ? $urandom_range(4, 1) : 0;
    axil_write(address, data, strobe, aw_delay, w_delay, $urandom_range(5), response);
  endtask

  task automatic read_all(output logic [31:0] values [7]);
    logic [1:0] response;
    for (int i = 0; i < 7; i++) begin
      axil_read(8'(4 * i), $urandom_range(3), values[i], response);
      if (response !== RESP_OKAY)
        fail($sformatf("read of %02h answered %0d", 4 * i, response));
    end
  endtask

  // Drive one cycle's worth of AXI4-Lite requests just after an edge
  task automatic axil_drive(input bit aw, input bit w, input bit ar, input logic [7:0] address,
                            input logic [31:0] data, input logic [3:0] strobe);
    #1;
    axil_awvalid = aw;
    axil_awaddr = address;
    axil_wvalid = w;
    axil_wdata = data;
    axil_wstrb = strobe;
    axil_arvalid = ar;
    axil_araddr = address;
  endtask

  task automatic axil_idle();
    #1;
    axil_awvalid = 1'b0;
    axil_wvalid = 1'b0;
    axil_arvalid = 1'b0;
    axil_bready = 1'b0;
    axil_rready = 1'b0;
  endtask

  // Cases where requests meet, with the edge-exact outcomes of the register description
  task automatic axil_meeting_cases();
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] data;
    logic [1:0] response;
    int edges;

    // AW, W and AR on one edge: the read returns the old value, BVALID follows on the next edge
    old_value = 32'h0000_0A0B & MASK_LOCK;
    reg_write(ADDR_LOCK, old_value);
    new_value = 32'h1234_5678;
    @(posedge cfg_clk);
    axil_drive(1'b1, 1'b1, 1'b1, ADDR_LOCK, new_value, 4'hF);
    @(posedge cfg_clk);
    check_count = check_count + 1;
    if (!(axil_awready && axil_wready && axil_arready))
      fail("AW, W and AR not all accepted on one edge while idle");
    #0.001;
    if (!axil_rvalid || axil_rdata !== old_value || axil_bvalid)
      fail($sformatf("read with AW, W and AR on one edge: rvalid %b data %08h (expected old %08h), bvalid %b",
                     axil_rvalid, axil_rdata, old_value, axil_bvalid));
    axil_drive(1'b0, 1'b0, 1'b0, ADDR_LOCK, 32'd0, 4'h0);
    @(posedge cfg_clk);
    #0.001;
    if (!axil_bvalid || axil_bresp !== RESP_OKAY)
      fail("BVALID not raised on the edge after the handshakes");
    axil_idle();
    #1;
    axil_rready = 1'b1;
    axil_bready = 1'b1;
    @(posedge cfg_clk);
    axil_idle();

    // A read accepted after the BVALID edge returns the new value
    reg_expect(ADDR_LOCK, new_value, 32'hFFFF_FFFF, "read after BVALID");

    // Back-pressure on B: one more write is taken and lands on the edge after the response is taken
    @(posedge cfg_clk);
    axil_drive(1'b1, 1'b1, 1'b0, ADDR_CMA_RADIUS, 32'h0000_1111, 4'hF);
    @(posedge cfg_clk);
    axil_drive(1'b1, 1'b1, 1'b0, ADDR_CMA_RADIUS, 32'h0000_2222, 4'hF);
    edges = 0;
    do begin
      @(posedge cfg_clk);
      edges++;
    end while (!(axil_awready && axil_wready) && edges < 8);
    check_count = check_count + 1;
    if (edges >= 8)
      fail("second write not accepted while the first response waits");
    axil_drive(1'b0, 1'b0, 1'b0, ADDR_CMA_RADIUS, 32'd0, 4'h0);
    repeat (4) @(posedge cfg_clk);
    axil_read(ADDR_CMA_RADIUS, 0, data, response);
    if (data !== 32'h0000_1111)
      fail($sformatf("second write landed before the first response was taken: CMA_RADIUS %08h", data));
    #1;
    axil_bready = 1'b1;
    @(posedge cfg_clk);
    #0.001;
    if (axil_bvalid)
      fail("second write took effect on the edge that took the first response");
    @(posedge cfg_clk);
    #0.001;
    if (!axil_bvalid)
      fail("second write response missing on the edge after the first was taken");
    @(posedge cfg_clk);
    axil_idle();
    reg_expect(ADDR_CMA_RADIUS, 32'h0000_2222, 32'hFFFF_FFFF, "second write after back-pressure on B");

    // Back-pressure on R: ARREADY stays low until the response is taken
    @(posedge cfg_clk);
    axil_drive(1'b0, 1'b0, 1'b1, ADDR_ID, 32'd0, 4'h0);
    @(posedge cfg_clk);
    #0.001;
    if (!axil_rvalid || axil_rdata !== ID_VALUE)
      fail("RVALID not raised on the edge of the read handshake");
    axil_drive(1'b0, 1'b0, 1'b1, ADDR_LOCK, 32'd0, 4'h0);
    repeat (4) begin
      @(posedge cfg_clk);
      if (axil_arready)
        fail("ARREADY high while a read response waits");
    end
    #1;
    axil_rready = 1'b1;
    @(posedge cfg_clk);
    #1;
    axil_rready = 1'b0;
    edges = 0;
    do begin
      @(posedge cfg_clk);
      edges++;
    end while (!axil_arready && edges < 4);
    #0.001;
    if (!axil_rvalid || axil_rdata !== new_value)
      fail($sformatf("second read after back-pressure on R: rvalid %b data %08h", axil_rvalid, axil_rdata));
    axil_drive(1'b0, 1'b0, 1'b0, ADDR_CTRL, 32'd0, 4'h0);
    #1;
    axil_rready = 1'b1;
    @(posedge cfg_clk);
    axil_idle();
    @(posedge cfg_clk);

    // Address bits 1:0 are ignored, and an empty strobe changes nothing
    reg_write(8'(ADDR_STEP + 3), 32'h0000_0305);
    reg_expect(8'(ADDR_STEP + 1), 32'h0000_0305, 32'hFFFF_FFFF, "unaligned address");
    axil_write(ADDR_STEP, 32'hFFFF_FFFF, 4'h0, 0, 0, 0, response);
    check_count = check_count + 1;
    if (response !== RESP_OKAY)
      fail($sformatf("write with WSTRB 0000 answered %0d", response));
    reg_expect(ADDR_STEP, 32'h0000_0305, 32'hFFFF_FFFF, "write with WSTRB 0000");
  endtask

  // A configuration reset in each cycle of a write: the transfer is dropped and every field returns to reset
  task automatic axil_reset_in_transfer(input int step);
    @(posedge cfg_clk);
    axil_drive(step % 2 == 0, step % 3 != 2, step % 4 == 3, ADDR_CTRL, 32'h0000_0006, 4'hF);
    repeat (step / 2) @(posedge cfg_clk);
    #((step % 2) * core_ns + 0.4);
    pulse_cfg_reset(CFG_RESET_NS);
    axil_idle();
    #1;
    axil_bready = 1'b1;
    axil_rready = 1'b1;
    repeat (AXIL_OPEN_EDGE + 2) begin
      @(posedge cfg_clk);
      if (axil_bvalid || axil_rvalid)
        fail($sformatf("response after a configuration reset in a transfer (step %0d)", step));
    end
    axil_idle();
    expect_cfg(default_cfg(), $sformatf("after cfg_rst_n in a transfer, step %0d", step));
  endtask

  task automatic test_axil();
    logic [31:0] shadow [7];
    logic [31:0] values [7];
    logic [31:0] data;
    logic [1:0] response;
    logic [31:0] mask;
    start_case("forced");
    src_on = 1'b0;
    write_cfg(default_cfg());

    // Reset values
    reg_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
    foreach (RW_REGISTERS[i])
      reg_expect(RW_REGISTERS[i], register_default(RW_REGISTERS[i]), 32'hFFFF_FFFF, "reset value");
    reg_expect(ADDR_STATUS, 32'd0, 32'hFFFF_FFFF, "status after reset");
    for (int i = 0; i < 7; i++) shadow[i] = register_default(8'(4 * i));
    shadow[ADDR_STATUS / 4] = 32'd0;

    // Write and read back, in every order, with strobes and back-pressure
    for (int n = 0; n < 60; n++) begin
      int r;
      logic [3:0] strobe;
      r = $urandom_range(4);
      data = $urandom;
      strobe = n < 20 ? 4'hF : 4'($urandom);
      random_write(RW_REGISTERS[r], data, strobe, response);
      if (response !== RESP_OKAY)
        fail($sformatf("write of %08h to %02h answered %0d", data, RW_REGISTERS[r], response));
      mask = register_mask(RW_REGISTERS[r]);
      for (int b = 0; b < 4; b++)
        if (strobe[b])
          shadow[RW_REGISTERS[r] / 4][8 * b +: 8] = data[8 * b +: 8];
      shadow[RW_REGISTERS[r] / 4] &= mask;
      axil_read(RW_REGISTERS[r], $urandom_range(5), data, response);
      check_count = check_count + 1;
      if (response !== RESP_OKAY || data !== shadow[RW_REGISTERS[r] / 4])
        fail($sformatf("register %02h after write with strobe %b: expected %08h, read %08h (response %0d)",
                       RW_REGISTERS[r], strobe, shadow[RW_REGISTERS[r] / 4], data, response));
    end

    // Read-only registers and unmapped addresses leave every register as it was
    random_write(ADDR_ID, $urandom, 4'hF, response);
    check_count = check_count + 1;
    if (response !== RESP_READ_ONLY)
      fail($sformatf("write to ID answered %0d", response));
    random_write(ADDR_STATUS, 32'hFFFF_FFFF, 4'hF, response);
    if (response !== RESP_READ_ONLY)
      fail($sformatf("write to STATUS answered %0d", response));
    for (int a = 0; a < 256; a += 4) begin
      if (mapped(8'(a)))
        continue;
      random_write(8'(a), $urandom, 4'hF, response);
      check_count = check_count + 1;
      if (response !== RESP_UNMAPPED)
        fail($sformatf("write to unmapped %02h answered %0d", a, response));
      axil_read(8'(a), $urandom_range(2), data, response);
      if (response !== RESP_UNMAPPED || data !== 32'd0)
        fail($sformatf("read of unmapped %02h answered %0d with %08h", a, response, data));
    end
    read_all(values);
    for (int i = 0; i < 7; i++) begin
      check_count = check_count + 1;
      if (values[i] !== shadow[i] && i != ADDR_STATUS / 4)
        fail($sformatf("register %02h changed to %08h, expected %08h", 4 * i, values[i], shadow[i]));
    end

    axil_meeting_cases();
    for (int step = 0; step < 8; step++)
      axil_reset_in_transfer(step);

    // First request after the configuration reset is accepted on edge 6 and sees the defaults
    write_cfg(random_cfg());
    pulse_cfg_reset(CFG_RESET_NS);
    axil_read(ADDR_LOCK, 0, data, response);
    check_count = check_count + 1;
    if (ar_edge_after_release != AXIL_OPEN_EDGE + 1)
      fail($sformatf("first read after cfg_rst_n accepted on edge %0d", ar_edge_after_release));
    if (data !== register_default(ADDR_LOCK))
      fail($sformatf("first read after cfg_rst_n returned %08h", data));

    // Stopped status follows the power manager handshake
    stop_core("idle stop");
    expect_stopped_status(1'b1, "stopped status");
    release_core("idle restart");
    expect_stopped_status(1'b0, "running status");

    // Configuration reset returns the defaults
    pulse_cfg_reset(CFG_RESET_NS);
    expect_cfg(default_cfg(), "after cfg_rst_n");

    // Lock and mode status from a run with decision-directed mode forced, then the other error modes
    write_cfg(case_cfg);
    src_on = 1'b1;
    run_to_end(200.0);
    check_final_status();
    run_case("forced_cm");
    run_case("frozen");
  endtask

  // ------------------------------------------------------------------
  // Minimum-length resets

  // Front-end resets at offsets from the last accepted sample, FIFO nearly empty and then part full
  task automatic fe_reset_sweep(input int count, input int first_step);
    for (int i = 0; i < count; i++) begin
      int step;
      step = first_step + i;
      wait (fe_tvalid && fe_tready);
      @(posedge fe_clk);
      #((step % 16) * fe_ns / 8.0 + 0.37);
      pulse_fe_reset(FE_RESET_NS);
      fe_cycles($urandom_range(12, 4));
    end
  endtask

  // FEC resets at offsets from the last symbol taken
  task automatic fec_reset_sweep(input int count, input int first_step);
    for (int i = 0; i < count; i++) begin
      int step;
      step = first_step + i;
      wait (sym_valid && sym_ready);
      @(posedge fec_clk);
      #((step % 16) * fec_ns / 4.0 + 0.29);
      pulse_fec_reset(FEC_RESET_NS);
      fec_cycles($urandom_range(20, 4));
    end
  endtask

  // Core reset while symbols leave and the first sample of the restarted stream is crossing, after random
  // register values; other resets join it at random
  task automatic core_reset_trial(input int step, input bit with_cfg, input bit with_fe, input bit with_fec,
                                  input bit last);
    cfg_t scratch;
    scratch = random_cfg();
    wait (sym_valid);
    if (!with_cfg)
      write_cfg(scratch);
    src_on = 1'b0;
    wait_us(1.5 + $urandom_range(15) / 10.0);
    restart_stream(6);
    src_on = 1'b1;
    wait (fe_tvalid);
    do @(posedge fe_clk); while (!(fe_tvalid && fe_tready) && src_index == 0);

    // The first sample is published to the core two fe_clk edges after its handshake, so up to then it is
    // still in the FIFO whatever the core does
    #((step % 8) * fe_ns / 4.0 + 0.21);
    fork
      pulse_core_reset(CORE_RESET_NS);
      if (with_cfg) pulse_cfg_reset(CFG_RESET_NS);
      if (with_fe) begin
        src_on = 1'b0;
        pulse_fe_reset(FE_RESET_NS);
      end
      if (with_fec) pulse_fec_reset(FEC_RESET_NS);
    join
    if (with_fe) begin
      // The front-end reset overlaps the core reset for its whole length, which clears the FIFO
      note_common_clear(1'b1);
      restart_stream(6);
      src_on = 1'b1;
    end
    write_cfg(case_cfg);
    if (last)
      run_to_end(300.0);
    else
      wait_symbols(3 * 64, 300.0);
    check_first_symbol_time($sformatf("core reset step %0d", step));
  endtask

  task automatic test_reset_min();
    int base;
    base = (seed - 1) * 6;

    // Random start state: random fields and traffic, then every reset together
    start_case("workload");
    write_cfg(random_cfg());
    compare_on = 1'b0;
    sink_mode = SINK_DUTY;
    sink_duty_pct = $urandom_range(100, 20);
    src_idle_pct = $urandom_range(30, 0);
    wait_accepted($urandom_range(500, 200), 200.0);
    src_on = 1'b0;
    restart_stream(n_samples / 128);
    old_check = 1'b0;
    fork
      pulse_core_reset(CORE_RESET_NS);
      pulse_cfg_reset(CFG_RESET_NS);
      pulse_fe_reset(FE_RESET_NS);
      pulse_fec_reset(FEC_RESET_NS);
    join
    restart_stream(n_samples / 128);
    compare_on = 1'b1;
    src_on = 1'b1;
    expect_cfg(default_cfg(), "after every reset");

    // Front-end resets: FIFO nearly empty, then part full behind a stalled FEC
    wait_block_output(2);
    fe_reset_sweep(6, base);
    sink_mode = SINK_READY;
    sink_hold = 1'b1;
    wait_us(20.0);
    fork
      begin
        wait_us(15.0);
        sink_hold = 1'b0;
      end
      fe_reset_sweep(6, base + 6);
    join

    // FEC resets with the output FIFO part full
    sink_hold = 1'b1;
    wait_us(1.0);
    sink_hold = 1'b0;
    fec_reset_sweep(8, base);
    sink_mode = SINK_DUTY;
    sink_duty_pct = 30;
    fec_reset_sweep(4, base + 8);
    sink_mode = SINK_READY;
    src_idle_pct = 0;

    // Front-end and FEC resets together, each one-sided
    for (int i = 0; i < 4; i++) begin
      wait (sym_valid && fe_tvalid);
      #($urandom_range(1000) * fe_ns / 1000.0);
      fork
        pulse_fe_reset(FE_RESET_NS);
        pulse_fec_reset(FEC_RESET_NS);
      join
      fe_cycles(4);
    end

    // Configuration reset inside a slot
    cfg_reset_within_slot(sym_index / 64 + 2, CFG_RESET_NS, $urandom_range(40, 2) / 10.0);

    // Core resets, alone and with the others
    core_reset_trial(base, 1'b0, 1'b0, 1'b0, 1'b0);
    core_reset_trial(base + 1, 1'b1, 1'b0, 1'b1, 1'b0);
    core_reset_trial(base + 2, 1'b1, 1'b1, 1'b1, 1'b0);
    core_reset_trial(base + 3, 1'b0, 1'b1, 1'b0, 1'b0);
    core_reset_trial(base + 4, 1'b0, 1'b0, 1'b1, 1'b1);
  endtask

  // ------------------------------------------------------------------

  task automatic read_settings();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("cases=%s", cases_dir))
      cases_dir = "tests/cases";
    if (!$value$plusargs("fault=%s", fault))
      fault = "";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", core_ns))
      core_ns = 13.333;
    fe_ns = 93.284;
    fec_ns = 20.0;
    if (test_name == "throughput")
      fe_ns = 20.0;
    void'($value$plusargs("fe_ns=%f", fe_ns));
    void'($value$plusargs("fec_ns=%f", fec_ns));
    void'($urandom(seed));
    fe_phase_ns = $urandom_range(1000) * fe_ns / 1000.0;
    fec_phase_ns = $urandom_range(1000) * fec_ns / 1000.0;
  endtask

  initial begin
    read_settings();
    core_clock_on = 1'b1;
    fe_clock_on = 1'b1;
    fec_clock_on = 1'b1;
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    fe_rst_n = 1'b1;
    fec_rst_n = 1'b1;
    fe_tvalid = 1'b0;
    fe_tdata = '0;
    sym_ready = 1'b0;
    axil_awaddr = '0;
    axil_awvalid = 1'b0;
    axil_wdata = '0;
    axil_wstrb = '0;
    axil_wvalid = 1'b0;
    axil_bready = 1'b0;
    axil_araddr = '0;
    axil_arvalid = 1'b0;
    axil_rready = 1'b0;
    pm_stop_req = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    src_on = 1'b0;
    src_idle_pct = 0;
    src_live = 1'b0;
    src_discard_limit = -1;
    sink_mode = SINK_READY;
    sink_hold = 1'b0;
    allow_extra = 1'b0;
    n_samples = 1;
    $display("[%s] core %0.3f ns, fe %0.3f ns, fec %0.3f ns, seed %0d", test_name, core_ns, fe_ns, fec_ns, seed);

    // The resets start high so that their first assertion is an edge whatever the initial state
    #1;
    settings_ready = 1'b1;

    // A fault that the run does not know would pass unnoticed
    if (fault != "" && !(test_name == "stop_fe" && (fault == "release_stopped" || fault == "odd_gap")))
      fail({"fault ", fault, " has no effect in test ", test_name});

    case (test_name)
      "workload": test_workload();
      "throughput": test_throughput();
      "qam64": test_qam64();
      "resets": test_resets();
      "cfg_reset": test_cfg_reset();
      "reset_overlap": test_reset_overlap();
      "stop_fe": test_stop_fe();
      "fec_stall": test_fec_stall();
      "stop_fec": test_stop_fec();
      "reset_min": test_reset_min();
      "axil": test_axil();
      default: fail({"unknown test ", test_name});
    endcase

    $display("[%s] %0d checks, %0d symbols, %0d samples accepted, %0d errors", test_name, check_count, sym_index,
             total_accepted, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  // Watchdog
  initial begin
    real limit_us;
    wait (settings_ready);
    if (!$value$plusargs("watchdog_us=%f", limit_us))
      limit_us = 4000.0;
    #(limit_us * 1000.0);
    fail($sformatf("watchdog: test still running after %0.0f us", limit_us));
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
