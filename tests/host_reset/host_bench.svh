// ============================================================================
// host_bench.svh : board, TAP tasks and verdict of the host reset benches
// ============================================================================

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

  localparam int TAP_PENDING       = 0;
  localparam int TAP_DROPPED       = 1;
  localparam int TAP_CORE_IN_RESET = 2;

  localparam logic [15:0] ADDR_COMMAND = 16'h0A00;
  localparam logic [15:0] ADDR_STATUS  = 16'h0A02;
  localparam logic [63:0] CLEAR_ERRORS = 64'h10;
  localparam int          SEQ_DROPPED  = 8;

  // ==========================================================================
  // Timing
  // ==========================================================================

  localparam realtime CLK_PERIOD = 7.142ns;
  localparam realtime TCK_FAST   = 50.0ns;
  localparam realtime RST_N_MIN  = 400.0ns;
  localparam int      HOST_GAP   = 10;

  // A HOST scan from Run-Test/Idle launches on its last TCK rise
  localparam int LAUNCH_RISE = HOST_LENGTH + 5;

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

  realtime last_clk_rise = 0.0ns;

  initial begin
    CLK = 1'b0;
    #(1.3ns);
    forever begin
      #(CLK_PERIOD / 2);
      CLK = ~CLK;
    end
  end

  always @(posedge CLK) begin
    last_clk_rise = $realtime;
  end

  // TCK rate and rise count, for the bench's own TCK generator
  realtime tck_half  = TCK_FAST;
  int      tck_rises = 0;

  always @(posedge TCK) begin
    tck_rises++;
  end

  // ==========================================================================
  // Random draws
  // ==========================================================================

  // The front-end model draws from the simulator's generator on every SCLK
  // edge, so the draws here come from a generator of their own, seeded once at
  // time 0. A sweep then does not move when an outcome changes the run time.
  logic [63:0] random_state;

  initial begin
    random_state = {$urandom, $urandom} | 64'h1;
  end

  function automatic logic [31:0] draw();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[63:32];
  endfunction

  // ==========================================================================
  // Checks
  // ==========================================================================

  int    errors = 0;
  string case_name;

  task automatic fail(input string what);
    errors++;
    $display("ERROR %0t case %s: %s", $realtime, case_name, what);
  endtask

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      fail(what);
    end
  endtask

  // Outcome of each attempt
  int attempts        = 0;
  int carried_out     = 0;
  int flagged         = 0;
  int carried_flagged = 0;
  int lost            = 0;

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

  task automatic tap_status(input logic [7:0] update, output logic [7:0] status);
    logic [127:0] captured;

    if (ir_current != IR_STATUS) begin
      load_ir(IR_STATUS);
    end
    u_jtag.scan_dr(8, 128'(update), captured);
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
    check(captured[81:67] == '0, $sformatf("HOST capture bits [81:67] read %h", captured[81:67]));
  endtask

  // A launch in the setup of an attempt must find the crossing idle
  task automatic expect_idle(input logic [81:0] captured, input string what);
    check(!captured[HOST_PENDING] && !captured[HOST_DROPPED] && !captured[HOST_CORE_IN_RESET],
          $sformatf("%s found PENDING %b, DROPPED %b, CORE_IN_RESET %b", what,
                    captured[HOST_PENDING], captured[HOST_DROPPED],
                    captured[HOST_CORE_IN_RESET]));
  endtask

  task automatic host_read(input logic [15:0] address, output logic [63:0] data);
    logic [81:0] captured;

    host_scan(1'b1, 1'b0, address, 64'h0, captured);
    expect_idle(captured, $sformatf("read of %h", address));
    u_jtag.idle(HOST_GAP);
    host_scan(1'b0, 1'b0, 16'h0, 64'h0, captured);
    expect_idle(captured, $sformatf("result of the read of %h", address));
    data = captured[63:0];
  endtask

  // The controller sits in Test-Logic-Reset after TRST_N
  task automatic resume_after_trst();
    u_jtag.align();
    u_jtag.move(1'b0);
    ir_current = IR_IDCODE;
  endtask

  task automatic host_write(input logic [15:0] address, input logic [63:0] data);
    logic [81:0] captured;

    host_scan(1'b1, 1'b1, address, data, captured);
    expect_idle(captured, $sformatf("write of %h", address));
    u_jtag.idle(HOST_GAP);
  endtask

  // Reads the word and both DROPPED bits at 10 MHz after an attempt, then
  // clears both bits and sees them clear
  task automatic read_outcome(input logic [15:0] address, output logic [63:0] word,
                              output bit host_dropped, output bit seq_dropped);
    logic [81:0] captured;
    logic [63:0] cleared;
    logic [7:0]  status;

    tck_half = TCK_FAST;
    u_jtag.align();
    host_scan(1'b1, 1'b0, address, 64'h0, captured);
    check(!captured[HOST_PENDING] && !captured[HOST_CORE_IN_RESET],
          "capture after the resets found PENDING or CORE_IN_RESET");
    host_dropped = captured[HOST_DROPPED];
    u_jtag.idle(HOST_GAP);
    host_scan(1'b1, 1'b0, ADDR_STATUS, 64'h0, captured);
    check(!captured[HOST_PENDING] && (captured[HOST_DROPPED] == host_dropped),
          $sformatf("read-back of the word left PENDING %b, DROPPED %b", captured[HOST_PENDING],
                    captured[HOST_DROPPED]));
    word = captured[63:0];
    u_jtag.idle(HOST_GAP);
    host_scan(1'b0, 1'b0, 16'h0, 64'h0, captured);
    check(!captured[HOST_PENDING] && (captured[HOST_DROPPED] == host_dropped),
          $sformatf("read-back of STATUS left PENDING %b, DROPPED %b", captured[HOST_PENDING],
                    captured[HOST_DROPPED]));
    seq_dropped = captured[SEQ_DROPPED];

    if (host_dropped) begin
      tap_status(8'h02, status);
    end
    if (seq_dropped) begin
      host_write(ADDR_COMMAND, CLEAR_ERRORS);
    end
    host_read(ADDR_STATUS, cleared);
    check(!cleared[SEQ_DROPPED], "STATUS DROPPED still set after CLEAR_ERRORS");
  endtask

  // Polls STATUS until the crossing is out of reset and idle
  task automatic settle(output logic [7:0] status);
    for (int poll = 0; poll < 40; poll++) begin
      tap_status(8'h00, status);
      if (!status[TAP_PENDING] && !status[TAP_CORE_IN_RESET]) begin
        return;
      end
      u_jtag.idle(4);
    end
    fail($sformatf("STATUS still %b after 40 polls", status));
  endtask

  // ==========================================================================
  // Power-up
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
    settle(status);
  endtask

  // ==========================================================================
  // Verdict
  // ==========================================================================

  // Final STATUS, the case summary and the verdict
  task automatic finish_case(input string summary);
    logic [7:0] status;

    tap_status(8'h00, status);
    check(!status[TAP_PENDING] && !status[TAP_DROPPED] && !status[TAP_CORE_IN_RESET],
          $sformatf("STATUS reads %b at the end", status));
    errors += u_jtag.errors;
    $display("%s", summary);
    check(attempts > 0, "no attempt made");
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in case %s", errors, case_name);
    end
    $finish;
  endtask

  // Simulated time, far above what each case needs
  initial begin
    #(60ms);
    fail($sformatf("watchdog: still running at %0t", $realtime));
    $display("BENCH FAIL: watchdog in case %s", case_name);
    $finish;
  end
