// ============================================================================
// e6_channel.svh : body of the erratum E6 channel testbenches
// ============================================================================

// The including bench supplies setup, test_interval and final_checks, which
// set how its TEST_MODE interval reaches the stopped state.

  // ==========================================================================
  // Pass timing
  // ==========================================================================

  localparam logic [10:0] LAST_WORD    = 11'(obb_pkg::SNAPSHOT_WORDS - 1);
  localparam int          SEEK_CYCLES  = obb_pkg::SEEK_CYCLES;
  localparam int          WORD_CYCLES  = 4;
  localparam int          PASS_WORDS   = 48;
  localparam int          DRAIN_CYCLES = 16;
  localparam int          RESET_CYCLES = 8;

  localparam logic [3:0] SELECT_RESULT = 4'd8;

  localparam real FUNC_PERIOD = 7.142;
  localparam real TEST_PERIOD = 40.0;

  typedef logic [31:0] config_t [6];
  typedef logic [31:0] results_t [6];

  // PRN 5 at chip 17, as the channel testbench's fast configuration
  localparam config_t CONFIG_FAST = '{32'h0000_0104, 32'h0446_0000, 32'h0027_F3A1,
                                      32'h1234_5678, 32'h0513_0000, 32'h0300_5A3D};

  // ==========================================================================
  // Stopped state
  // ==========================================================================

  // The datapath clock stopped three groups into word 20, with a word every
  // four cycles. Group 3 of word 20 is still to issue, its groups 0 to 2
  // stand in stages 1 to 3, and group 3 of word 19 in stage 4. The deposit
  // and the scan load set its six group sums to 3.
  localparam logic        STOP_RUNNING     = 1'b0;
  localparam logic [1:0]  STOP_GROUP       = 2'd3;
  localparam logic        STOP_REP_VALID_Q = 1'b0;
  localparam logic [10:0] STOP_INDEX       = 11'd20;
  localparam logic [63:0] STOP_WORD        = 64'hC3A5_96F0_0F69_5A3C;
  localparam logic [15:0] STOP_PROFILE     = 16'h2A00;
  localparam logic [3:0]  STOP_VALID       = 4'b1111;
  localparam logic [63:0] STOP_PREVIOUS    = 64'h1E2D_3C4B_5A69_7887;
  localparam logic [4:0]  STOP_GROUP_SUM   = 5'd3;

  // ==========================================================================
  // Channel
  // ==========================================================================

  logic        clk;
  logic        rst_n;
  logic        rep_start;
  logic        rep_valid;
  logic [10:0] rep_index;
  logic [63:0] rep_word;
  logic [15:0] prof_lo;
  logic [15:0] prof_hi;
  logic        cfg_we;
  logic [2:0]  cfg_addr;
  logic [31:0] cfg_wdata;
  logic [3:0]  res_sel;
  logic [31:0] res_data;
  logic        scan_in;
  logic        scan_en;
  logic        test_mode;
  logic        scan_out;

  obb_channel dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .rep_start (rep_start),
    .rep_valid (rep_valid),
    .rep_index (rep_index),
    .rep_word  (rep_word),
    .prof_lo   (prof_lo),
    .prof_hi   (prof_hi),
    .cfg_we    (cfg_we),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .res_sel   (res_sel),
    .res_data  (res_data),
    .scan_in   (scan_in),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_out  (scan_out)
  );

  // ==========================================================================
  // Clock
  // ==========================================================================

  real clk_period = FUNC_PERIOD;
  bit  clk_running = 1'b1;

  // CLK stops only while low
  initial begin
    clk = 1'b0;
    forever begin
      #(clk_period * 0.5ns);
      if (clk_running || clk) begin
        clk = ~clk;
      end
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  int    errors = 0;
  string test_name;

  task automatic fail(input string what);
    errors++;
    $display("ERROR %0t %s", $realtime, what);
  endtask

  task automatic check_value(input string what, input logic [63:0] seen,
                             input logic [63:0] expected);
    if (seen !== expected) begin
      fail($sformatf("%s: expected %h, seen %h", what, expected, seen));
    end
  endtask

  function automatic string show(input results_t values);
    return $sformatf("%h %h %h %h %h %h", values[0], values[1], values[2], values[3], values[4],
                     values[5]);
  endfunction

  task automatic compare(input string what, input results_t seen, input results_t expected);
    bit differ = 1'b0;

    for (int r = 0; r < 6; r++) begin
      differ |= (seen[r] !== expected[r]);
    end
    $display("e6 %s: %s", what, show(seen));
    if (differ) begin
      fail($sformatf("%s differs from the pass after reset", what));
    end
  endtask

  // ==========================================================================
  // Port access
  // ==========================================================================

  // Inputs change on the falling edge, half a period from every sampling edge
  task automatic cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic idle_inputs();
    rep_start = 1'b0;
    rep_valid = 1'b0;
    rep_index = '0;
    rep_word  = '0;
    prof_lo   = '0;
    prof_hi   = '0;
    cfg_we    = 1'b0;
    cfg_addr  = '0;
    cfg_wdata = '0;
    res_sel   = '0;
  endtask

  task automatic reset_channel();
    rst_n = 1'b0;
    idle_inputs();
    cycles(RESET_CYCLES);
    rst_n = 1'b1;
    cycles(2);
  endtask

  task automatic configure(input config_t values);
    for (int a = 0; a < 6; a++) begin
      cfg_we    = 1'b1;
      cfg_addr  = 3'(a);
      cfg_wdata = values[a];
      cycles(1);
    end
    cfg_we = 1'b0;
    cycles(1);
  endtask

  task automatic read_results(output results_t values);
    for (int r = 0; r < 6; r++) begin
      res_sel = SELECT_RESULT + 4'(r);
      cycles(1);
      values[r] = res_data;
    end
    res_sel = '0;
  endtask

  // A zero profile slope, as the profile unit gives after word 2,040
  task automatic send_word(input logic [10:0] index, input logic [63:0] word);
    rep_valid = 1'b1;
    rep_index = index;
    rep_word  = word;
    prof_lo   = word[15:0] ^ word[63:48];
    prof_hi   = word[15:0] ^ word[63:48];
    cycles(1);
    rep_valid = 1'b0;
    cycles(WORD_CYCLES - 1);
  endtask

  // ==========================================================================
  // Pass
  // ==========================================================================

  logic [63:0] pass_words [PASS_WORDS];

  // Start as the sequencer does, then words in slots after the seek
  task automatic run_pass(output results_t values);
    rep_start = 1'b1;
    cycles(1);
    rep_start = 1'b0;
    cycles(SEEK_CYCLES);
    for (int k = 0; k < PASS_WORDS; k++) begin
      send_word(11'(k), pass_words[k]);
    end
    send_word(LAST_WORD, pass_words[0]);
    cycles(DRAIN_CYCLES);
    read_results(values);
  endtask

  // ==========================================================================
  // TEST_MODE interval
  // ==========================================================================

  // Rising CLK edges since TEST_MODE rose
  int test_edges = 0;
  bit in_test    = 1'b0;

  always @(posedge clk) begin
    if (in_test) begin
      test_edges++;
    end
  end

  // ==========================================================================
  // Run
  // ==========================================================================

  // A pass after reset gives the reference. A TEST_MODE interval that leaves
  // the datapath idle must not change the next pass, and one that leaves it
  // stopped mid-word must not either. A channel not enabled at the start of
  // a pass holds all six results at 0, also after the stopped load.
  task automatic run_e6();
    results_t fresh;
    results_t after_idle;
    results_t after_stop;
    results_t disabled;
    config_t  config_off;

    reset_channel();
    configure(CONFIG_FAST);
    run_pass(fresh);
    $display("e6 pass after reset: %s", show(fresh));

    test_interval(1'b0, "idle load");
    configure(CONFIG_FAST);
    run_pass(after_idle);
    compare("pass after the idle load", after_idle, fresh);

    test_interval(1'b1, "stopped load");
    configure(CONFIG_FAST);
    run_pass(after_stop);
    compare("pass after the stopped load", after_stop, fresh);

    config_off = CONFIG_FAST;
    config_off[0][8] = 1'b0;
    test_interval(1'b1, "stopped load, channel not enabled");
    configure(config_off);
    run_pass(disabled);
    $display("e6 pass not enabled after the stopped load: %s", show(disabled));
    for (int r = 0; r < 6; r++) begin
      check_value($sformatf("result %0d of the channel not enabled", r), 64'(disabled[r]), 64'(0));
    end

    final_checks();
  endtask

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in run %s", errors, test_name);
    end
    $finish;
  endtask

  // RST_N starts high so that its first fall is an event
  initial begin
    rst_n     = 1'b1;
    scan_in   = 1'b0;
    scan_en   = 1'b0;
    test_mode = 1'b0;
    idle_inputs();
    for (int k = 0; k < PASS_WORDS; k++) begin
      pass_words[k] = {$urandom, $urandom};
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "e6";
    end
    $display("run %s", test_name);
    setup();
    cycles(1);

    case (test_name)
      "e6":    run_e6();
      default: fail($sformatf("unknown run %s", test_name));
    endcase
    finish_run();
  end

  initial begin
    #(2ms);
    fail($sformatf("watchdog: run %s still going at %0t", test_name, $realtime));
    finish_run();
  end
