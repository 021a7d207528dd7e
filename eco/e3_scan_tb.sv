// ============================================================================
// e3_scan_tb.sv : erratum E3 after a scan load on the final netlists
// ============================================================================
`timescale 1ns / 1ps

module e3_scan_tb;

  import obb_model_pkg::*;
  import obb_scene_pkg::*;

  // ELEMENTS, LOAD_CYCLES and N_CHANNELS of the traced chains
  `include "e3_scan_sizes.svh"

  localparam int CHAINS    = 4;
  localparam int RAMP_BITS = 22;

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_HOST   = 4'b0010;
  localparam logic [3:0] IR_STATUS = 4'b0011;

  localparam int HOST_LENGTH        = 82;
  localparam int HOST_GAP           = 10;
  localparam int HOST_PENDING       = 64;
  localparam int HOST_DROPPED       = 65;
  localparam int HOST_CORE_IN_RESET = 66;
  localparam int TAP_CORE_IN_RESET  = 2;

  localparam logic [15:0] ADDR_COMMAND     = 16'h0A00;
  localparam logic [15:0] ADDR_STATUS      = 16'h0A02;
  localparam logic [15:0] ADDR_PASS_CYCLES = 16'h0A03;
  localparam logic [15:0] ADDR_REFERENCE   = 16'h0A10;
  localparam logic [15:0] ADDR_WANDER      = 16'h0A18;
  localparam logic [15:0] ADDR_PHASE0      = 16'h0A19;
  localparam logic [15:0] ADDR_CHANNEL     = 16'h0C00;
  localparam logic [63:0] START_PASS       = 64'h02;

  localparam int      PASS_LENGTH = 9360;
  localparam int      PASS_LIMIT  = 9600;
  localparam realtime RST_N_MIN   = 400.0ns;
  localparam realtime TCK_HALF    = 50.0ns;
  localparam real     TEST_PERIOD = 40.0;

  // Groups of samples 0 to 255, which take their correction from point 0
  localparam int HEAD_GROUPS = EPOCH_SAMPLES / 2 / 8;

  // ==========================================================================
  // Chip and board
  // ==========================================================================

  logic       CLK;
  logic       RST_N;
  logic       TCK;
  logic       TRST_N;
  logic       TEST_MODE;
  logic       SCAN_EN;
  logic [3:0] SCAN_IN;
  wire        TMS;
  wire        TDI;
  wire        TDO;
  wire        FE_EN;
  wire        IRQ;
  wire        BUSY;
  wire  [3:0] SCAN_OUT;

  obb_chip dut (
    .CLK       (CLK),
    .RST_N     (RST_N),
    .SCLK      (1'b0),
    .SI        (1'b0),
    .SQ        (1'b0),
    .TCK       (TCK),
    .TMS       (TMS),
    .TDI       (TDI),
    .TRST_N    (TRST_N),
    .TRIG      (1'b0),
    .TEST_MODE (TEST_MODE),
    .SCAN_EN   (SCAN_EN),
    .SCAN_IN   (SCAN_IN),
    .FE_EN     (FE_EN),
    .TDO       (TDO),
    .IRQ       (IRQ),
    .BUSY      (BUSY),
    .SCAN_OUT  (SCAN_OUT)
  );

  // TDO follows the chain data during the load, so the driver does not watch it
  wire tdo_driven = (TDO !== 1'bz);

  obb_tb_jtag u_jtag (
    .TCK        (TCK),
    .TDO        (TDO),
    .tdo_driven (tdo_driven),
    .TRST_N     (TRST_N),
    .TMS        (TMS),
    .TDI        (TDI)
  );

  `include "workload_sky.svh"

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real clk_period = 7.142;
  bit  clk_running = 1'b1;

  // CLK stops only while low
  initial begin
    CLK = 1'b0;
    #(1.3ns);
    forever begin
      #(clk_period * 0.5ns);
      if (clk_running || CLK) begin
        CLK = ~CLK;
      end
    end
  end

  initial begin
    TCK = 1'b0;
    #(13.7ns);
    forever begin
      #(TCK_HALF);
      TCK = ~TCK;
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  int errors = 0;

  task automatic fail(input string what);
    errors++;
    $display("ERROR %0t %s", $realtime, what);
  endtask

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      fail(what);
    end
  endtask

  task automatic check_value(input string what, input logic [63:0] seen,
                             input logic [63:0] expected);
    if (seen !== expected) begin
      fail($sformatf("%s: expected %h, seen %h", what, expected, seen));
    end
  endtask

  // ==========================================================================
  // Load table
  // ==========================================================================

  int    chain_of   [ELEMENTS];
  int    load_cycle [ELEMENTS];
  bit    inversion  [ELEMENTS];
  int    role       [ELEMENTS];
  string flop_name  [ELEMENTS];
  bit    flop_value [ELEMENTS];
  bit    flop_state [ELEMENTS];
  bit    load_stream [CHAINS][LOAD_CYCLES];

  // Role -1 is a flop at its reset value, -2 a flop of the clk-domain reset
  // synchronizer, and 22 x channel + bit a profile_ramp bit. The synchronizer
  // is loaded at 1, as a running chip holds it, because at 0 it asserts the
  // clk-domain reset as TEST_MODE falls and clears every ramp as RST_N does.
  // +released_at_reset loads it at 0 to show that.
  task automatic read_table(input string path);
    int handle;
    int fields;
    int in_bit;

    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail($sformatf("cannot open %s", path));
      $finish;
    end
    for (int g = 0; g < ELEMENTS; g++) begin
      fields = $fscanf(handle, "%d %d %d %d %s\n", chain_of[g], load_cycle[g], in_bit, role[g],
                       flop_name[g]);
      if (fields != 5) begin
        fail($sformatf("%s line %0d unreadable", path, g + 1));
        $finish;
      end
      inversion[g] = in_bit[0];
    end
    $fclose(handle);
  endtask

  // read_flops and deposit_banks reach into the netlist by name
  `include "e3_scan_flops.svh"

  // ==========================================================================
  // TAP and host access
  // ==========================================================================

  logic [3:0] ir_current;

  task automatic load_ir(input logic [3:0] code);
    logic [3:0] captured;

    u_jtag.scan_ir(code, captured);
    check_value("Capture-IR value", 64'(captured), 64'(4'b0001));
    ir_current = code;
  endtask

  task automatic host_scan(input logic go, input logic write, input logic [15:0] address,
                           input logic [63:0] data, output logic [81:0] captured);
    logic [127:0] bits;

    if (ir_current != IR_HOST) begin
      load_ir(IR_HOST);
    end
    u_jtag.scan_dr(HOST_LENGTH, 128'({go, write, address, data}), bits);
    captured = bits[81:0];
  endtask

  task automatic host_write(input logic [15:0] address, input logic [63:0] data);
    logic [81:0] captured;

    host_scan(1'b1, 1'b1, address, data, captured);
    check(!captured[HOST_PENDING] && !captured[HOST_CORE_IN_RESET],
          $sformatf("write of %h launched on a busy or reset crossing", address));
    u_jtag.idle(HOST_GAP);
  endtask

  // Each scan launches the next read and captures the previous one
  task automatic host_read_list(input logic [15:0] addresses [$], output logic [63:0] data [$]);
    logic [81:0] captured;

    data = {};
    for (int k = 0; k <= addresses.size(); k++) begin
      host_scan(k < addresses.size(), 1'b0, (k < addresses.size()) ? addresses[k] : 16'h0,
                64'h0, captured);
      if (k > 0) begin
        check(!captured[HOST_PENDING] && !captured[HOST_DROPPED],
              $sformatf("read of %h still PENDING or DROPPED", addresses[k - 1]));
        data.push_back(captured[63:0]);
      end
      if (k < addresses.size()) begin
        u_jtag.idle(HOST_GAP);
      end
    end
  endtask

  task automatic wait_core_ready();
    logic [127:0] captured;

    if (ir_current != IR_STATUS) begin
      load_ir(IR_STATUS);
    end
    for (int attempt = 0; attempt < 10; attempt++) begin
      u_jtag.scan_dr(8, 128'h0, captured);
      if (!captured[TAP_CORE_IN_RESET]) begin
        return;
      end
    end
    fail("CORE_IN_RESET never cleared");
  endtask

  function automatic logic [15:0] channel_address(input int ch, input int offset);
    return ADDR_CHANNEL + 16'(16 * ch + offset);
  endfunction

  task automatic write_config(input logic [15:0] base, input config_t cfg);
    logic [31:0] values [6];

    values = '{cfg.ctrl, cfg.code_phase, cfg.code_rate, cfg.carr_phase, cfg.carr_freq, cfg.data};
    for (int r = 0; r < 6; r++) begin
      host_write(base + 16'(r), 64'(values[r]));
    end
  endtask

  // ==========================================================================
  // Chip operations
  // ==========================================================================

  // TEST_MODE is high across the reset edge, so that the reset bypass clears
  // the flops behind the synchronizers from their random start values
  task automatic power_on();
    RST_N      = 1'b1;
    TRST_N     = 1'b1;
    TEST_MODE  = 1'b1;
    SCAN_EN    = 1'b0;
    SCAN_IN    = 4'b0000;
    u_jtag.TMS = 1'b1;
    #(1ns);
    RST_N  = 1'b0;
    TRST_N = 1'b0;
    #(1ns);
    TEST_MODE = 1'b0;
    #(RST_N_MIN + 99ns);
    TRST_N = 1'b1;
    #(100ns);
    RST_N = 1'b1;
    u_jtag.align();
    u_jtag.move(1'b0);
    ir_current = IR_IDCODE;
    wait_core_ready();
  endtask

  // Scan load on the tester clock. SCAN_IN changes 5 ns after each rising
  // edge, as in the scan capture check, and CLK stops low after the last
  // shift cycle. TEST_MODE then falls with no capture edge, so the chip
  // leaves test mode in exactly the loaded state, and RST_N stays high.
  task automatic scan_load();
    for (int g = 0; g < ELEMENTS; g++) begin
      load_stream[chain_of[g]][load_cycle[g]] = flop_value[g] ^ inversion[g];
    end

    @(negedge CLK);
    clk_period = TEST_PERIOD;
    @(negedge CLK);
    #(clk_period * 0.25ns);
    TEST_MODE = 1'b1;
    @(negedge CLK);
    #(clk_period * 0.25ns);
    SCAN_EN = 1'b1;
    for (int k = 0; k < LOAD_CYCLES; k++) begin
      @(posedge CLK);
      #(5ns);
      for (int c = 0; c < CHAINS; c++) begin
        SCAN_IN[c] = load_stream[c][k];
      end
    end
    @(negedge CLK);
    clk_running = 1'b0;
    #(clk_period * 0.25ns);

    // Loaded state
    read_flops();
    for (int g = 0; g < ELEMENTS; g++) begin
      if (flop_state[g] !== flop_value[g]) begin
        fail($sformatf("load: chain %0d %s holds %0d, %0d shifted in", chain_of[g], flop_name[g],
                       flop_state[g], flop_value[g]));
      end
    end

    // Functional mode
    SCAN_EN = 1'b0;
    SCAN_IN = 4'b0000;
    #(clk_period * 0.25ns);
    TEST_MODE = 1'b0;
    #(clk_period * 0.25ns);
    clk_period  = 7.142;
    clk_running = 1'b1;
  endtask

  task automatic run_pass(output int cycles);
    realtime start;

    host_write(ADDR_COMMAND, START_PASS);
    start = $realtime;
    while (!BUSY && ($realtime - start < 2us)) begin
      @(posedge CLK);
    end
    check(BUSY, "BUSY never rose for START_PASS");
    cycles = 0;
    while (BUSY && cycles < PASS_LIMIT) begin
      @(posedge CLK);
      cycles++;
    end
    check(!BUSY, "BUSY still high at the pass limit");
  endtask

  task automatic configure(input config_t reference, input config_t channel [8]);
    write_config(ADDR_REFERENCE, reference);
    for (int ch = 0; ch < N_CHANNELS; ch++) begin
      write_config(channel_address(ch, 0), channel[ch]);
    end
  endtask

  task automatic read_results(output sums_t seen [8], output logic [63:0] pass_cycles,
                              output logic [63:0] wander_seen, output logic [63:0] phase0_seen);
    logic [15:0] addresses [$];
    logic [63:0] data [$];

    for (int ch = 0; ch < N_CHANNELS; ch++) begin
      for (int r = 0; r < 6; r++) begin
        addresses.push_back(channel_address(ch, 8 + r));
      end
    end
    addresses.push_back(ADDR_PASS_CYCLES);
    addresses.push_back(ADDR_WANDER);
    addresses.push_back(ADDR_PHASE0);
    host_read_list(addresses, data);
    for (int ch = 0; ch < N_CHANNELS; ch++) begin
      for (int r = 0; r < 6; r++) begin
        seen[ch][r] = int'(signed'(data[6 * ch + r][23:0]));
      end
    end
    pass_cycles = data[6 * N_CHANNELS];
    wander_seen = data[6 * N_CHANNELS + 1];
    phase0_seen = data[6 * N_CHANNELS + 2];
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  localparam string SUM_NAME [6] = '{"EI", "EQ", "PI", "PQ", "LI", "LQ"};

  initial begin
    string        table_path;
    scene_t       scene;
    snapshot_t    words;
    config_t      reference;
    config_t      channel [8];
    epoch_sums_t  sum_i;
    epoch_sums_t  sum_q;
    profile_t     angle;
    profile_t     profile;
    logic [23:0]  wander;
    logic [15:0]  phase0;
    correction_t  correction;
    correction_t  stale;
    sums_t        expected [8];
    sums_t        head [8];
    sums_t        head_stale [8];
    sums_t        after_load [8];
    sums_t        after_reset [8];
    logic [21:0]  ramp [8];
    logic [21:0]  held;
    logic [15:0]  addresses [$];
    logic [63:0]  data [$];
    logic [63:0]  pass_cycles;
    logic [63:0]  wander_seen;
    logic [63:0]  phase0_seen;
    logic [15:0]  shift;
    int           cycles;
    int           attempts;
    int           picks [$];
    int           wrong_channels;
    int           stale_channels;
    bit           wrong;
    bit           stale_match;
    bit           released_at_reset;

    if (!$value$plusargs("table=%s", table_path)) begin
      fail("plusarg +table missing");
      $finish;
    end
    released_at_reset = $test$plusargs("released_at_reset");
    read_table(table_path);
    $display("e3 scan: %0d channels, %0d chained flops, %0d load cycles", N_CHANNELS, ELEMENTS,
             LOAD_CYCLES);

    // Workload with every channel enabled
    workload_scene(scene);
    synthesize(scene, words);
    workload_channels(reference, channel);
    for (int ch = 0; ch < N_CHANNELS; ch++) begin
      channel[ch].ctrl[8] = 1'b1;
    end

    // Model
    estimate(words, reference, sum_i, sum_q, angle, profile, wander, phase0);
    profile_table(profile, correction);
    for (int ch = 0; ch < N_CHANNELS; ch++) begin
      channel_sums(words, channel[ch], profile, expected[ch]);
    end

    // Ramp values, drawn again while they move the replica by less than an
    // eighth of a turn or leave the sums over samples 0 to 255 unchanged
    for (int ch = 0; ch < N_CHANNELS; ch++) begin
      attempts = 0;
      do begin
        attempts++;
        ramp[ch] = 22'($urandom);
        shift    = ramp[ch][21:6];
        stale    = correction;
        for (int g = 0; g < HEAD_GROUPS; g++) begin
          stale[g] = correction[g] + shift;
        end
        correlate_range(words, channel[ch], correction, 0, EPOCH_SAMPLES / 2, head[ch]);
        correlate_range(words, channel[ch], stale, 0, EPOCH_SAMPLES / 2, head_stale[ch]);
      end while ((shift < 16'h2000 || shift > 16'hE000 || head[ch] == head_stale[ch]) &&
                 attempts < 64);
      check(head[ch] != head_stale[ch],
            $sformatf("channel %0d: no ramp value in %0d draws moves the sums", ch, attempts));
      $display("e3 scan channel %0d: profile_ramp loaded with %h, replica moved by %0d of 65536",
               ch, ramp[ch], shift);
    end

    // Load values
    for (int g = 0; g < ELEMENTS; g++) begin
      if (role[g] >= 0) begin
        flop_value[g] = ramp[role[g] / RAMP_BITS][role[g] % RAMP_BITS];
      end else begin
        flop_value[g] = (role[g] == -2) && !released_at_reset;
      end
    end
    if (released_at_reset) begin
      $display("e3 scan: clk-domain reset synchronizer loaded at 0, its reset value");
    end

    // Scan load, then functional mode with no RST_N pulse
    power_on();
    scan_load();
    u_jtag.align();
    u_jtag.reset_by_tms();
    ir_current = IR_IDCODE;
    wait_core_ready();

    // Snapshot into the banks, checked through the host port
    deposit_banks(words);
    picks = '{0, 1, 7, 8, 255, 256, 1023, 1792, 2045};
    foreach (picks[k]) begin
      addresses.push_back(16'(picks[k]));
    end
    host_read_list(addresses, data);
    foreach (picks[k]) begin
      check_value($sformatf("snapshot word %0d", picks[k]), data[k], words[picks[k]]);
    end

    // Pass after the load
    configure(reference, channel);
    read_flops();
    for (int ch = 0; ch < N_CHANNELS; ch++) begin
      for (int g = 0; g < ELEMENTS; g++) begin
        if (role[g] >= 0 && role[g] / RAMP_BITS == ch) begin
          held[role[g] % RAMP_BITS] = flop_state[g];
        end
      end
      $display("e3 scan channel %0d: profile_ramp %h before START_PASS", ch, held);
    end
    run_pass(cycles);
    read_results(after_load, pass_cycles, wander_seen, phase0_seen);
    check_value("PASS_CYCLES after the load", pass_cycles, 64'(PASS_LENGTH));
    check_value("WANDER after the load", wander_seen, 64'(signed'(wander)));
    check_value("PHASE0 after the load", phase0_seen, 64'(phase0));

    // Samples 256 onward are corrected alike with and without the erratum, so
    // a difference equal to the stale sums over samples 0 to 255 minus the
    // true ones lies in those samples alone
    wrong_channels = 0;
    stale_channels = 0;
    for (int ch = 0; ch < N_CHANNELS; ch++) begin
      wrong       = 1'b0;
      stale_match = 1'b1;
      for (int r = 0; r < 6; r++) begin
        if (after_load[ch][r] != expected[ch][r]) begin
          wrong = 1'b1;
          fail($sformatf("after the load channel %0d %s: model %0d, seen %0d", ch, SUM_NAME[r],
                         expected[ch][r], after_load[ch][r]));
        end
        stale_match = stale_match &&
                      (after_load[ch][r] - expected[ch][r] == head_stale[ch][r] - head[ch][r]);
      end
      wrong_channels += wrong;
      stale_channels += wrong && stale_match;
      $display("e3 scan channel %0d result minus model: %0d %0d %0d %0d %0d %0d (EI EQ PI PQ LI LQ)",
               ch, after_load[ch][0] - expected[ch][0], after_load[ch][1] - expected[ch][1],
               after_load[ch][2] - expected[ch][2], after_load[ch][3] - expected[ch][3],
               after_load[ch][4] - expected[ch][4], after_load[ch][5] - expected[ch][5]);
      $display("e3 scan channel %0d stale ramp over samples 0 to 255 would give: %0d %0d %0d %0d %0d %0d",
               ch, head_stale[ch][0] - head[ch][0], head_stale[ch][1] - head[ch][1],
               head_stale[ch][2] - head[ch][2], head_stale[ch][3] - head[ch][3],
               head_stale[ch][4] - head[ch][4], head_stale[ch][5] - head[ch][5]);
    end
    $display("e3 scan: after the load %0d of %0d channels differ from the model, %0d of them exactly as a stale ramp in samples 0 to 255",
             wrong_channels, N_CHANNELS, stale_channels);

    // Workaround: RST_N pulse, which also clears the configuration
    RST_N = 1'b0;
    #(RST_N_MIN);
    RST_N = 1'b1;
    wait_core_ready();
    configure(reference, channel);
    run_pass(cycles);
    read_results(after_reset, pass_cycles, wander_seen, phase0_seen);
    check_value("PASS_CYCLES after RST_N", pass_cycles, 64'(PASS_LENGTH));
    wrong_channels = 0;
    for (int ch = 0; ch < N_CHANNELS; ch++) begin
      wrong = 1'b0;
      for (int r = 0; r < 6; r++) begin
        if (after_reset[ch][r] != expected[ch][r]) begin
          wrong = 1'b1;
          fail($sformatf("after RST_N channel %0d %s: model %0d, seen %0d", ch, SUM_NAME[r],
                         expected[ch][r], after_reset[ch][r]));
        end
      end
      wrong_channels += wrong;
    end
    $display("e3 scan: after the RST_N pulse %0d of %0d channels differ from the model",
             wrong_channels, N_CHANNELS);

    $display("%s  e3_scan_tb  %0d errors", (errors == 0) ? "PASS" : "FAIL", errors);
    $finish;
  end

  // Simulated time, far above what the run needs
  initial begin
    #(20ms);
    fail("watchdog: run still going at 20 ms");
    $display("FAIL  e3_scan_tb  %0d errors", errors);
    $finish;
  end

endmodule
