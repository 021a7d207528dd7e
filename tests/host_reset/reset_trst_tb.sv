// ============================================================================
// reset_trst_tb.sv : host write met by a short RST_N, then TRST_N
// ============================================================================

`timescale 1ns / 1ps

module reset_trst_tb;

  `include "host_bench.svh"

  // ==========================================================================
  // Timing
  // ==========================================================================

  localparam realtime EDGE_MARGIN  = 2.0ns;
  localparam realtime TRST_N_EARLY = 30.0ns;
  localparam int      SWEEP_POINTS = 48;

  // ==========================================================================
  // TCK
  // ==========================================================================

  `include "free_tck.svh"

  // ==========================================================================
  // Tallies
  // ==========================================================================

  int launched_after  = 0;
  int launched_before = 0;
  int dropped_status  = 0;
  int dropped_host    = 0;

  // ==========================================================================
  // Attempt
  // ==========================================================================

  // Both pulses are placed from the predicted launch rise, rst_begin and
  // trst_begin being their starts relative to it. The caller must be at a
  // drive point with HOST selected.
  task automatic launch_with_pulses(input logic [15:0] address, input logic [63:0] data,
                                    input realtime period, input realtime rst_begin,
                                    input realtime length, input realtime trst_begin,
                                    input realtime trst_length, output int rises_in_pulse,
                                    output int rises_to_trst);
    logic [81:0] captured;
    realtime     expected;
    int          rises_before;

    fork
      host_scan(1'b1, 1'b1, address, data, captured);
      begin
        @(posedge TCK);
        expected = $realtime + (LAUNCH_RISE - 1) * period;
        #(expected + rst_begin - $realtime);
        rises_before = tck_rises;
        RST_N        = 1'b0;
        #(length);
        RST_N          = 1'b1;
        rises_in_pulse = tck_rises - rises_before;
        #(expected + trst_begin - $realtime);
        rises_to_trst = tck_rises - rises_before;
        u_jtag.TMS    = 1'b1;
        TRST_N        = 1'b0;
        #(trst_length);
        TRST_N = 1'b1;
      end
    join
    expect_idle(captured, "launch of the write");
    check(launch_time > expected - 0.002ns && launch_time < expected + 0.002ns,
          $sformatf("launch at %.3f ns, placed for %.3f ns", launch_time, expected));
  endtask

  task automatic attempt(input logic [15:0] address, input logic [63:0] old_value,
                         input logic [63:0] new_value, input realtime period,
                         input realtime rst_begin, input realtime length,
                         input realtime trst_begin, input realtime trst_length,
                         input int rises_planned);
    logic [63:0] seen;
    logic [7:0]  status;
    realtime     launched;
    realtime     phase;
    int          rises;
    int          rises_to_trst;
    bit          launch_first;
    bit          written;
    bit          host_dropped;
    bit          seq_dropped;
    string       placement;
    string       what;

    // Old value at 10 MHz
    tck_half = TCK_FAST;
    host_write(address, old_value);

    // Launch, pulses and poll at the rate under test
    launch_first = (rst_begin > 0.0ns);
    tck_half     = period / 2;
    tck_stretch  = CLK_PERIOD * (draw() % 1000) / 1000.0;
    u_jtag.align();
    launch_with_pulses(address, new_value, period, rst_begin, length, trst_begin, trst_length,
                       rises, rises_to_trst);
    launched = launch_time;
    phase    = launch_phase;
    check(rises == rises_planned, $sformatf("%0d TCK rises in the RST_N pulse, placed for %0d",
                                            rises, rises_planned));
    check(rises_to_trst <= 2, $sformatf("%0d TCK rises from the start of RST_N to TRST_N",
                                        rises_to_trst));
    resume_after_trst();
    settle(status);

    read_outcome(address, seen, host_dropped, seq_dropped);

    check(seen == old_value || seen == new_value,
          $sformatf("word %h reads %h, neither old %h nor new %h", address, seen, old_value,
                    new_value));
    written = (seen == new_value);

    // Carried out, or dropped with a flag
    attempts++;
    if (launch_first) begin
      launched_before++;
      placement = $sformatf("RST_N %.1f ns from %.3f ns after the launch", length, rst_begin);
    end else begin
      launched_after++;
      placement = $sformatf("RST_N %.1f ns ending %.3f ns before the launch",
                            length, -rst_begin - length);
    end
    what = $sformatf("write of %h, TCK %.3f MHz, %s, %0d TCK rises in it, TRST_N %.1f ns from %.3f ns after the launch, launch at %.3f ns, %.3f ns after a CLK rise: word %s, HOST DROPPED %b, STATUS DROPPED %b",
                     address, 1000.0ns / period, placement, rises, trst_length, trst_begin,
                     launched, phase, written ? "new" : "old", host_dropped,
                     seq_dropped);
    $display("case h %s", what);
    if (written) begin
      carried_out++;
      if (host_dropped || seq_dropped) begin
        carried_flagged++;
      end

      // A launch up to the third TCK rise after RST_N ends is never carried out
      if (!launch_first) begin
        fail($sformatf("CARRIED OUT %s: launched after RST_N ended", what));
      end
    end else if (seq_dropped) begin
      dropped_status++;
    end else if (host_dropped) begin
      dropped_host++;
    end else begin
      lost++;
      fail($sformatf("LOST %s: neither carried out nor flagged", what));
    end
  endtask

  // ==========================================================================
  // Sweep
  // ==========================================================================

  // Even points launch on the first TCK rise after RST_N ends, odd points 2 to
  // 20 ns before RST_N begins. Both pulse edges stay EDGE_MARGIN away from
  // every TCK rise. TRST_N begins after the launch and after RST_N ends, and
  // EDGE_MARGIN before the third TCK rise after RST_N began, where the tck
  // half would enter reset. Every fourth point of each kind puts TRST_N in the
  // first TRST_N_EARLY of that window.
  task automatic run_sweep();
    logic [15:0] address;
    logic [63:0] old_value;
    logic [63:0] new_value;
    realtime     period;
    realtime     length;
    realtime     lead;
    realtime     low;
    realtime     high;
    realtime     low_one;
    realtime     high_one;
    realtime     rst_begin;
    realtime     rst_end;
    realtime     trst_low;
    realtime     trst_high;
    realtime     trst_begin;
    realtime     trst_length;
    int          rises;
    bit          launch_first;

    // The two inputs that the clk half lost before it flagged requests seen
    // in its reset exit state
    attempt(16'h004D, 64'h154e_d185_bd1e_6824, 64'heab1_2e7a_42e1_97db, 1836.0ns, -1124.4ns,
            438.0ns, 1379.0ns, 298.0ns, 0);
    attempt(16'h004D, 64'h154e_d185_bd1e_6824, 64'heab1_2e7a_42e1_97db, 1836.0ns, 8.0ns,
            438.0ns, 619.0ns, 298.0ns, 0);

    for (int k = 0; k < SWEEP_POINTS; k++) begin
      launch_first = (k % 2 == 1);
      period       = 1000.0ns / (0.5 + 3.5 * (draw() % 10001) / 10000.0);
      period       = 2ps * $rtoi(period / 2ps);
      length       = RST_N_MIN + (draw() % 40001) * 1ps;
      trst_length  = 50.0ns + (draw() % 250001) * 1ps;
      address      = 16'(draw() % 2048);
      old_value    = {draw(), draw()};
      new_value    = old_value ^ {draw(), draw() | 32'h1};

      if (launch_first) begin
        lead    = 2.0ns + (draw() % 18001) * 1ps;
        rst_end = lead + length;
        if (rst_end > period - EDGE_MARGIN && rst_end < period + EDGE_MARGIN) begin
          length  = length + ((length > 420.0ns) ? -2.0 : 2.0) * EDGE_MARGIN;
          rst_end = lead + length;
        end
        rises     = (rst_end > period) ? 1 : 0;
        rst_begin = lead;
        trst_low  = rst_end + 0.1ns;
        trst_high = 3 * period - EDGE_MARGIN;
      end else begin
        // No TCK rise in the pulse where the period allows it, else one
        low      = EDGE_MARGIN;
        high     = period - EDGE_MARGIN - length;
        low_one  = (period + EDGE_MARGIN - length > EDGE_MARGIN) ? period + EDGE_MARGIN - length
                                                                 : EDGE_MARGIN;
        high_one = (2 * period - EDGE_MARGIN - length < period - EDGE_MARGIN)
                   ? 2 * period - EDGE_MARGIN - length : period - EDGE_MARGIN;
        rises    = (high - low > 2.0ns && (high_one - low_one <= 2.0ns || draw() % 2 == 0)) ? 0
                                                                                             : 1;
        if (rises == 1) begin
          low  = low_one;
          high = high_one;
        end
        lead      = low + (high - low) * (draw() % 1000) / 1000.0;
        rst_begin = -lead - length;
        trst_low  = 0.1ns;
        trst_high = (2 - rises) * period - EDGE_MARGIN;
      end

      if (k % 8 >= 6) begin
        trst_high = trst_low + TRST_N_EARLY;
      end
      trst_begin = trst_low + (trst_high - trst_low) * (draw() % 10000) / 10000.0;
      attempt(address, old_value, new_value, period, rst_begin, length, trst_begin, trst_length,
              rises);
    end

    check(launched_after > 0 && launched_before > 0,
          $sformatf("sweep launched %0d writes after RST_N and %0d before it", launched_after,
                    launched_before));
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    $timeformat(-9, 3, " ns", 0);
    if (!$value$plusargs("case=%s", case_name)) begin
      case_name = "h";
    end
    power_on();
    if (case_name == "h") begin
      run_sweep();
    end else begin
      fail("unknown case; give +case=h");
    end
    finish_case($sformatf("case %s: %0d attempts (%0d launched after RST_N, %0d before it), %0d written (%0d of them flagged), %0d dropped with status DROPPED, %0d dropped with DROPPED of HOST, %0d lost",
                          case_name, attempts, launched_after, launched_before, carried_out,
                          carried_flagged, dropped_status, dropped_host, lost));
  end

endmodule
