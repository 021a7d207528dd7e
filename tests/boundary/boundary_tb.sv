// ============================================================================
// boundary_tb.sv : data-bit boundaries inside a group against the model
// ============================================================================

`timescale 1ns / 1ps

module boundary_tb;

  import obb_model_pkg::*;

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_HOST   = 4'b0010;
  localparam logic [3:0] IR_STATUS = 4'b0011;

  localparam int HOST_LENGTH = 82;

  localparam int HOST_PENDING       = 64;
  localparam int HOST_DROPPED       = 65;
  localparam int HOST_CORE_IN_RESET = 66;

  localparam int TAP_CORE_IN_RESET = 2;

  localparam logic [15:0] ADDR_SNAPSHOT      = 16'h0000;
  localparam logic [15:0] ADDR_EPOCH         = 16'h0800;
  localparam logic [15:0] ADDR_COMMAND       = 16'h0A00;
  localparam logic [15:0] ADDR_STATUS        = 16'h0A02;
  localparam logic [15:0] ADDR_CAPTURE_WORDS = 16'h0A06;
  localparam logic [15:0] ADDR_REFERENCE     = 16'h0A10;
  localparam logic [15:0] ADDR_WANDER        = 16'h0A18;
  localparam logic [15:0] ADDR_PHASE0        = 16'h0A19;
  localparam logic [15:0] ADDR_CHANNEL       = 16'h0C00;

  localparam logic [63:0] START_CAPTURE = 64'h01;
  localparam logic [63:0] START_PASS    = 64'h02;
  localparam logic [63:0] CLEAR_DONE    = 64'h08;

  localparam int SEQ_BUSY         = 0;
  localparam int SEQ_CAPTURE_DONE = 4;
  localparam int SEQ_PASS_DONE    = 5;

  localparam int N_CHANNELS = obb_pkg::N_CHANNELS;

  // ==========================================================================
  // Timing
  // ==========================================================================

  localparam realtime CLK_PERIOD  = 7.142ns;
  localparam realtime TCK_HALF    = 50.0ns;
  localparam realtime SCLK_PERIOD = 30.547ns;
  localparam realtime RST_N_MIN   = 400.0ns;
  localparam int      HOST_GAP    = 10;
  localparam int      PASS_LIMIT  = 9600;

  // ==========================================================================
  // Boundary cases
  // ==========================================================================

  // Each pass gives the reference correlator one first boundary B and every
  // channel another. Listed cases alternate the data bits 010 and 101, so
  // that the bits on either side of each boundary differ. Slots past the end
  // of a list draw B below 24,552 with B mod 8 not 0, and data bits that
  // differ on at least one side.
  localparam int PASSES = 16;

  // Boundaries inside a group, then a group edge, a second boundary past the
  // snapshot and a first boundary on the last sample
  localparam int REFERENCE_CASES = 14;

  localparam int REFERENCE_BOUNDARY [REFERENCE_CASES] = '{
    1,     2,     3,     4,     5,     6,     7,     9,
    255,   513,   24551, 0,     24553, 65471
  };

  // As above, and boundaries that never occur
  localparam int CHANNEL_CASES = 24;

  localparam int CHANNEL_BOUNDARY [CHANNEL_CASES] = '{
    1,     2,     3,     4,     5,     6,     7,     9,
    255,   511,   513,   4097,  12291, 20461, 24549, 24551,
    0,     8,     24544, 24553, 40003, 65471, 65473, 131071
  };

  // Data bits of drawn cases
  localparam logic [2:0] DRAWN_BITS [6] = '{3'b001, 3'b011, 3'b100, 3'b110, 3'b010, 3'b101};

  // ==========================================================================
  // Pads and board
  // ==========================================================================

  logic       CLK;
  logic       RST_N;
  logic       TCK;
  logic       TRST_N;
  logic       TEST_MODE;
  wire        SCLK;
  wire        SI;
  wire        SQ;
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
    .SCLK      (SCLK),
    .SI        (SI),
    .SQ        (SQ),
    .TCK       (TCK),
    .TMS       (TMS),
    .TDI       (TDI),
    .TRST_N    (TRST_N),
    .TRIG      (1'b0),
    .TEST_MODE (TEST_MODE),
    .SCAN_EN   (1'b0),
    .SCAN_IN   (4'b0000),
    .FE_EN     (FE_EN),
    .TDO       (TDO),
    .IRQ       (IRQ),
    .BUSY      (BUSY),
    .SCAN_OUT  (SCAN_OUT)
  );

  obb_tb_frontend u_frontend (
    .FE_EN (FE_EN),
    .SCLK  (SCLK),
    .SI    (SI),
    .SQ    (SQ)
  );

  wire tdo_driven = (TDO !== 1'bz);

  obb_tb_jtag u_jtag (
    .TCK        (TCK),
    .TDO        (TDO),
    .tdo_driven (tdo_driven),
    .TRST_N     (TRST_N),
    .TMS        (TMS),
    .TDI        (TDI)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  initial begin
    CLK = 1'b0;
    #(1.3ns);
    forever begin
      #(CLK_PERIOD / 2);
      CLK = ~CLK;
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
  // Random draws
  // ==========================================================================

  // The front-end model draws from the simulator's generator on every SCLK
  // edge, so the plan comes from a generator of its own, seeded once by the
  // run at time 0
  logic [63:0] random_state;

  function automatic logic [31:0] draw();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[63:32];
  endfunction

  // ==========================================================================
  // Checks
  // ==========================================================================

  int errors              = 0;
  int channel_compared    = 0;
  int channel_mismatches  = 0;
  int epoch_compared      = 0;
  int epoch_mismatches    = 0;
  int estimate_mismatches = 0;
  int channel_listed      = 0;
  int reference_listed    = 0;

  // Boundaries at which a wrong bit would show
  int channel_first_seen    = 0;
  int channel_second_seen   = 0;
  int reference_first_seen  = 0;
  int reference_second_seen = 0;

  task automatic fail(input string what);
    errors++;
    $display("ERROR %0t %s", $realtime, what);
  endtask

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      fail(what);
    end
  endtask

  // Mismatches are counted in full and listed up to a limit for each unit
  task automatic mismatch(input string what, input logic [63:0] seen, input logic [63:0] expected,
                          inout int listed);
    errors++;
    listed++;
    if (listed <= 24) begin
      $display("ERROR %0t %s: expected %h, seen %h", $realtime, what, expected, seen);
    end
  endtask

  // ==========================================================================
  // TAP access
  // ==========================================================================

  logic [3:0] ir_current = IR_IDCODE;

  task automatic load_ir(input logic [3:0] code);
    logic [3:0] captured;

    u_jtag.scan_ir(code, captured);
    check(captured == 4'b0001, $sformatf("Capture-IR read %b", captured));
    ir_current = code;
  endtask

  task automatic tap_status(output logic [7:0] status);
    logic [127:0] captured;

    if (ir_current != IR_STATUS) begin
      load_ir(IR_STATUS);
    end
    u_jtag.scan_dr(8, 128'(0), captured);
    status = captured[7:0];
  endtask

  task automatic host_scan(input logic go, input logic write, input logic [15:0] address,
                           input logic [63:0] data, output logic [81:0] captured);
    logic [127:0] bits;

    if (ir_current != IR_HOST) begin
      load_ir(IR_HOST);
    end
    u_jtag.scan_dr(HOST_LENGTH, 128'({go, write, address, data}), bits);
    captured = bits[81:0];
    check(!captured[HOST_DROPPED] && !captured[HOST_CORE_IN_RESET],
          $sformatf("HOST capture found DROPPED %b, CORE_IN_RESET %b", captured[HOST_DROPPED],
                    captured[HOST_CORE_IN_RESET]));
  endtask

  task automatic host_write(input logic [15:0] address, input logic [63:0] data);
    logic [81:0] captured;

    host_scan(1'b1, 1'b1, address, data, captured);
    check(!captured[HOST_PENDING], $sformatf("write of %h found PENDING set", address));
    u_jtag.idle(HOST_GAP);
  endtask

  // Each scan launches the next read and captures the one before
  task automatic host_read_list(input logic [15:0] addresses [$], output logic [63:0] data [$]);
    logic [81:0] captured;
    bit          launch;

    data = {};
    for (int k = 0; k <= addresses.size(); k++) begin
      launch = (k < addresses.size());
      host_scan(launch, 1'b0, launch ? addresses[k] : 16'h0, 64'h0, captured);
      if (k > 0) begin
        check(!captured[HOST_PENDING], $sformatf("read of %h still PENDING", addresses[k - 1]));
        data.push_back(captured[63:0]);
      end
      if (launch) begin
        u_jtag.idle(HOST_GAP);
      end
    end
  endtask

  task automatic host_read(input logic [15:0] address, output logic [63:0] data);
    logic [63:0] values [$];

    host_read_list('{address}, values);
    data = values[0];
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
  // Power-up, capture and pass
  // ==========================================================================

  // Both resets fall with TEST_MODE high, so that the reset bypass clears the
  // flops that start at random values before the first clock edge
  task automatic power_on();
    logic [7:0] status;

    RST_N     = 1'b1;
    TRST_N    = 1'b1;
    TEST_MODE = 1'b1;
    #(1ns);
    RST_N      = 1'b0;
    TRST_N     = 1'b0;
    u_jtag.TMS = 1'b1;
    #(1ns);
    TEST_MODE = 1'b0;
    #(RST_N_MIN + 99ns);
    TRST_N = 1'b1;
    #(100ns);
    RST_N = 1'b1;
    u_jtag.align();
    u_jtag.watching = 1'b1;
    u_jtag.move(1'b0);
    ir_current = IR_IDCODE;

    for (int poll = 0; poll < 20; poll++) begin
      tap_status(status);
      if (!status[TAP_CORE_IN_RESET]) begin
        return;
      end
    end
    fail("CORE_IN_RESET never cleared");
  endtask

  task automatic wait_busy_low(input realtime limit, input string what);
    realtime start;

    start = $realtime;
    while (BUSY && ($realtime - start < limit)) begin
      @(posedge CLK);
    end
    check(!BUSY, $sformatf("BUSY still high %0t after %s", limit, what));
  endtask

  task automatic capture(input snapshot_t words);
    logic [63:0] data [$];
    realtime     start;

    u_frontend.words = words;
    host_write(ADDR_COMMAND, START_CAPTURE);
    start = $realtime;
    while (!FE_EN && ($realtime - start < 20us)) begin
      @(posedge CLK);
    end
    check(FE_EN, "FE_EN never rose for START_CAPTURE");
    wait_busy_low((SNAPSHOT_SAMPLES + 200) * SCLK_PERIOD, "START_CAPTURE");
    check(u_frontend.early_ends == 0, "FE_EN fell before the last sample");

    host_read_list('{ADDR_STATUS, ADDR_CAPTURE_WORDS, ADDR_SNAPSHOT, ADDR_SNAPSHOT + 16'd1279,
                     ADDR_SNAPSHOT + 16'd2045}, data);
    check(data[0][SEQ_CAPTURE_DONE], "CAPTURE_DONE not set after a capture");
    check(data[1] == 64'd2046, $sformatf("CAPTURE_WORDS reads %0d", data[1]));
    check(data[2] == words[0], "snapshot word 0 differs from the samples sent");
    check(data[3] == words[1279], "snapshot word 1279 differs from the samples sent");
    check(data[4] == words[2045], "snapshot word 2045 differs from the samples sent");
    host_write(ADDR_COMMAND, CLEAR_DONE);
  endtask

  task automatic run_pass(input int pass);
    logic [63:0] status;
    realtime     start;

    host_write(ADDR_COMMAND, START_PASS);
    start = $realtime;
    while (!BUSY && ($realtime - start < 2us)) begin
      @(posedge CLK);
    end
    check(BUSY, $sformatf("BUSY never rose for pass %0d", pass));
    wait_busy_low(PASS_LIMIT * CLK_PERIOD, $sformatf("pass %0d", pass));

    host_read(ADDR_STATUS, status);
    check(status[SEQ_PASS_DONE] && !status[SEQ_BUSY], $sformatf("PASS_DONE not set after pass %0d",
                                                                 pass));
    check(status[31:16] == 16'(pass + 1), $sformatf("PASS_COUNT reads %0d after pass %0d",
                                                    status[31:16], pass));
    host_write(ADDR_COMMAND, CLEAR_DONE);
  endtask

  // ==========================================================================
  // Configuration
  // ==========================================================================

  // DATA of listed case k, or of a drawn case
  function automatic logic [31:0] data_register(input bit listed, input int listed_boundary,
                                                input int k);
    int         boundary;
    logic [2:0] bits;

    if (listed) begin
      boundary = listed_boundary;
      bits     = (k % 2 == 1) ? 3'b101 : 3'b010;
    end else begin
      boundary = int'(draw() % 24552);
      if (boundary % 8 == 0) begin
        boundary += 1 + int'(draw() % 7);
      end
      bits = DRAWN_BITS[draw() % 6];
    end
    return {5'd0, bits, 7'd0, 17'(boundary)};
  endfunction

  // Code rates near half a chip a sample, carriers anywhere
  function automatic config_t random_config(input logic enable, input logic [31:0] data);
    config_t cfg;

    cfg.ctrl       = {23'd0, enable, 3'd0, 5'(draw() % 32)};
    cfg.code_phase = {10'(draw() % CODE_LENGTH), 22'(draw())};
    cfg.code_rate  = 32'h001F_0000 + (draw() % 32'h0002_0000);
    cfg.carr_phase = draw();
    cfg.carr_freq  = draw();
    cfg.data       = data;
    return cfg;
  endfunction

  // ==========================================================================
  // Sensitivity of each case
  // ==========================================================================

  // A boundary inside a group whose bits differ can show a wrong bit only if
  // the samples before it in its group sum to something other than 0. An odd
  // count of them never sums to 0, so an odd count that does fails the bench.
  task automatic count_visible(input string label, input snapshot_t words, input config_t cfg,
                               input correction_t correction, input int sample,
                               input bit prompt_only, inout int seen);
    sums_t part;
    bit    visible;

    if (sample >= SNAPSHOT_SAMPLES || sample % 8 == 0) begin
      return;
    end
    if (data_sign(cfg, sample - 1) == data_sign(cfg, sample)) begin
      return;
    end

    correlate_range(words, cfg, correction, sample & ~7, sample, part);
    visible = 1'b0;
    for (int r = 0; r < 6; r++) begin
      if (part[r] != 0 && (!prompt_only || r == 2 || r == 3)) begin
        visible = 1'b1;
      end
    end
    check(visible || (sample % 2 == 0),
          $sformatf("%s: %0d samples before boundary %0d sum to 0", label, sample % 8, sample));
    if (visible) begin
      seen++;
    end
  endtask

  // ==========================================================================
  // Comparison
  // ==========================================================================

  localparam string SUM_NAME [6] = '{"EI", "EQ", "PI", "PQ", "LI", "LQ"};

  // Data bits print in the order d2 d1 d0
  function automatic string case_name(input config_t cfg);
    return $sformatf("B %0d bits %b", int'(cfg.data[16:0]), cfg.data[26:24]);
  endfunction

  task automatic check_channels(input int pass, input snapshot_t words, input config_t channel [8],
                                input profile_t profile);
    logic [15:0] addresses [$];
    logic [63:0] data [$];
    sums_t       expected;
    correction_t correction;
    string       what;
    int          boundary;

    for (int ch = 0; ch < N_CHANNELS; ch++) begin
      for (int r = 0; r < 6; r++) begin
        addresses.push_back(channel_address(ch, 8 + r));
      end
    end
    host_read_list(addresses, data);

    profile_table(profile, correction);
    for (int ch = 0; ch < N_CHANNELS; ch++) begin
      channel_sums(words, channel[ch], profile, expected);
      for (int r = 0; r < 6; r++) begin
        channel_compared++;
        if (data[6 * ch + r] !== sign_extend_24(expected[r])) begin
          channel_mismatches++;
          what = $sformatf("pass %0d channel %0d (%s) %s", pass, ch, case_name(channel[ch]),
                           SUM_NAME[r]);
          mismatch(what, data[6 * ch + r], sign_extend_24(expected[r]), channel_listed);
        end
      end
      what     = $sformatf("pass %0d channel %0d", pass, ch);
      boundary = int'(channel[ch].data[16:0]);
      count_visible(what, words, channel[ch], correction, boundary, 1'b0, channel_first_seen);
      count_visible(what, words, channel[ch], correction, boundary + BIT_SAMPLES, 1'b0,
                    channel_second_seen);
    end
  endtask

  // The pass number's parity selects the half of the epoch buffer
  task automatic check_reference(input int pass, input snapshot_t words, input config_t reference,
                                 input epoch_sums_t sum_i, input epoch_sums_t sum_q,
                                 input logic [23:0] wander, input logic [15:0] phase0);
    logic [15:0] addresses [$];
    logic [63:0] data [$];
    correction_t none;
    logic [63:0] expected;
    string       what;
    int          boundary;

    for (int e = 0; e < EPOCHS; e++) begin
      addresses.push_back(ADDR_EPOCH + 16'(EPOCHS * (pass % 2) + e));
    end
    addresses.push_back(ADDR_WANDER);
    addresses.push_back(ADDR_PHASE0);
    host_read_list(addresses, data);

    for (int e = 0; e < EPOCHS; e++) begin
      epoch_compared++;
      expected = epoch_entry(sum_i[e], sum_q[e]);
      if (data[e] !== expected) begin
        epoch_mismatches++;
        mismatch($sformatf("pass %0d reference (%s) epoch %0d", pass, case_name(reference), e),
                 data[e], expected, reference_listed);
      end
    end
    if (data[EPOCHS] !== 64'(signed'(wander))) begin
      estimate_mismatches++;
      mismatch($sformatf("pass %0d WANDER", pass), data[EPOCHS], 64'(signed'(wander)),
               reference_listed);
    end
    if (data[EPOCHS + 1] !== 64'(phase0)) begin
      estimate_mismatches++;
      mismatch($sformatf("pass %0d PHASE0", pass), data[EPOCHS + 1], 64'(phase0), reference_listed);
    end

    zero_table(none);
    what     = $sformatf("pass %0d reference", pass);
    boundary = int'(reference.data[16:0]);
    count_visible(what, words, reference, none, boundary, 1'b1, reference_first_seen);
    count_visible(what, words, reference, none, boundary + BIT_SAMPLES, 1'b1,
                  reference_second_seen);
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  snapshot_t words;
  config_t   reference_plan [PASSES];
  config_t   channel_plan [PASSES][8];

  task automatic run();
    epoch_sums_t sum_i;
    epoch_sums_t sum_q;
    profile_t    angle;
    profile_t    profile;
    logic [23:0] wander;
    logic [15:0] phase0;
    logic [31:0] data;
    int          slot;
    string       line;

    random_state = {$urandom, $urandom} | 64'h1;
    $display("boundary: generator starts at %h", random_state);
    for (int w = 0; w < SNAPSHOT_WORDS; w++) begin
      words[w] = {draw(), draw()};
    end
    slot = 0;
    for (int pass = 0; pass < PASSES; pass++) begin
      data = data_register(pass < REFERENCE_CASES, REFERENCE_BOUNDARY[pass % REFERENCE_CASES], pass);
      reference_plan[pass] = random_config(1'b0, data);
      for (int ch = 0; ch < N_CHANNELS; ch++) begin
        data = data_register(slot < CHANNEL_CASES, CHANNEL_BOUNDARY[slot % CHANNEL_CASES], slot);
        channel_plan[pass][ch] = random_config(1'b1, data);
        slot++;
      end
    end

    power_on();
    capture(words);

    for (int pass = 0; pass < PASSES; pass++) begin
      write_config(ADDR_REFERENCE, reference_plan[pass]);
      for (int ch = 0; ch < N_CHANNELS; ch++) begin
        write_config(channel_address(ch, 0), channel_plan[pass][ch]);
      end
      run_pass(pass);

      // The channels' profile comes from the model of this pass's reference
      estimate(words, reference_plan[pass], sum_i, sum_q, angle, profile, wander, phase0);
      check_channels(pass, words, channel_plan[pass], profile);
      check_reference(pass, words, reference_plan[pass], sum_i, sum_q, wander, phase0);
      line = $sformatf("pass %0d: reference %s, channels", pass, case_name(reference_plan[pass]));
      for (int ch = 0; ch < N_CHANNELS; ch++) begin
        line = {line, (ch == 0) ? " " : ", ", case_name(channel_plan[pass][ch])};
      end
      $display("%s", line);
    end
  endtask

  // ==========================================================================
  // Verdict
  // ==========================================================================

  task automatic finish();
    errors += u_jtag.errors;
    $display("boundary: %0d passes, %0d of %0d channel results, %0d of %0d epoch entries and %0d of %0d estimator results differ",
             PASSES, channel_mismatches, channel_compared, epoch_mismatches, epoch_compared,
             estimate_mismatches, 2 * PASSES);
    $display("boundary: visible boundaries, channel %0d first and %0d second, reference %0d first and %0d second",
             channel_first_seen, channel_second_seen, reference_first_seen, reference_second_seen);

    // Every kind of boundary must be able to show a wrong bit
    check(channel_first_seen > 0 && channel_second_seen > 0 && reference_first_seen > 0
          && reference_second_seen > 0, "a kind of boundary has no visible case");
    check(channel_compared == 6 * N_CHANNELS * PASSES && epoch_compared == EPOCHS * PASSES,
          "not every result was compared");
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  endtask

  initial begin
    run();
    finish();
  end

  // Simulated time, far above what the run needs
  initial begin
    #(60ms);
    fail($sformatf("watchdog: still running at %0t", $realtime));
    finish();
  end

endmodule
