// ============================================================================
// short_reset_tb.sv : host write launched just after a short RST_N
// ============================================================================

`timescale 1ns / 1ps

module short_reset_tb;

  `include "host_bench.svh"

  // ==========================================================================
  // Test word and timing
  // ==========================================================================

  localparam logic [15:0] ADDRESS     = 16'h0692;
  localparam realtime     EDGE_MARGIN = 2.0ns;

  // ==========================================================================
  // TCK
  // ==========================================================================

  `include "free_tck.svh"

  // TCK rises held by each pulse
  int held [3] = '{0, 0, 0};

  // ==========================================================================
  // Launch
  // ==========================================================================

  // The pulse is placed from the predicted launch rise, because it can begin
  // up to one TCK period and its own length before that rise, ahead of the
  // Update-DR state. The caller must be at a drive point with HOST selected.
  task automatic launch_after_pulse(input logic [63:0] data, input realtime period,
                                    input realtime length, input realtime lead,
                                    output int rises_in_pulse);
    logic [81:0] captured;
    realtime     expected;
    int          rises_before;

    fork
      host_scan(1'b1, 1'b1, ADDRESS, data, captured);
      begin
        @(posedge TCK);
        expected = $realtime + (LAUNCH_RISE - 1) * period;
        #(expected - lead - length - $realtime);
        rises_before = tck_rises;
        RST_N        = 1'b0;
        #(length);
        RST_N          = 1'b1;
        rises_in_pulse = tck_rises - rises_before;
      end
    join
    expect_idle(captured, "launch of the write");
    check(launch_time > expected - 0.002ns && launch_time < expected + 0.002ns,
          $sformatf("launch at %.3f ns, placed for %.3f ns", launch_time, expected));
  endtask

  // ==========================================================================
  // Attempt
  // ==========================================================================

  task automatic attempt(input realtime period, input realtime length, input realtime lead,
                         input int rises_planned);
    logic [63:0] old_value;
    logic [63:0] new_value;
    logic [63:0] seen;
    logic [81:0] captured;
    logic [7:0]  status;
    int          rises;
    bit          written;
    bit          dropped;
    string       unit;
    string       word;
    string       what;

    // Old value at 10 MHz
    old_value = {draw(), draw()};
    new_value = old_value ^ {draw(), draw() | 32'h1};
    tck_half  = TCK_FAST;
    host_write(ADDRESS, old_value);

    // Launch and poll at the rate under test
    tck_half    = period / 2;
    tck_stretch = CLK_PERIOD * (draw() % 1000) / 1000.0;
    u_jtag.align();
    launch_after_pulse(new_value, period, length, lead, rises);
    check(rises == rises_planned, $sformatf("%0d TCK rises in the RST_N pulse, placed for %0d",
                                            rises, rises_planned));
    settle(status);

    // Outcome at 10 MHz
    tck_half = TCK_FAST;
    u_jtag.align();
    tap_status(8'h00, status);
    host_scan(1'b1, 1'b0, ADDRESS, 64'h0, captured);
    check(!captured[HOST_PENDING] && !captured[HOST_CORE_IN_RESET],
          "capture after the pulse found PENDING or CORE_IN_RESET");
    dropped = captured[HOST_DROPPED];
    check(status[TAP_DROPPED] == dropped,
          $sformatf("DROPPED reads %b in STATUS and %b in HOST", status[TAP_DROPPED], dropped));
    u_jtag.idle(HOST_GAP);
    host_scan(1'b0, 1'b0, 16'h0, 64'h0, captured);
    check(!captured[HOST_PENDING] && (captured[HOST_DROPPED] == dropped),
          $sformatf("read-back left PENDING %b, DROPPED %b", captured[HOST_PENDING],
                    captured[HOST_DROPPED]));
    seen = captured[63:0];
    check(seen == old_value || seen == new_value,
          $sformatf("word %h reads %h, neither old %h nor new %h", ADDRESS, seen, old_value,
                    new_value));
    written = (seen == new_value);

    // Exactly one of written and flagged
    attempts++;
    if (rises >= 0 && rises <= 2) begin
      held[rises]++;
    end
    unit = "rises";
    if (rises == 1) begin
      unit = "rise";
    end
    word = "neither";
    if (written) begin
      word = "new";
    end else if (seen == old_value) begin
      word = "old";
    end
    what = $sformatf("TCK %.2f MHz, RST_N %.1f ns ending %.3f ns before the launch, %0d TCK %s in the pulse, launch %.3f ns after a CLK rise: word %s, DROPPED %b",
                     1000.0ns / period, length, lead, rises, unit, launch_phase, word,
                     dropped);
    if (written && dropped) begin
      carried_flagged++;
      fail($sformatf("MISS %s: carried out and flagged", what));
    end else if (written) begin
      carried_out++;
    end else if (dropped) begin
      flagged++;
    end else begin
      lost++;
      fail($sformatf("MISS %s: neither carried out nor flagged", what));
    end

    if (dropped) begin
      tap_status(8'h02, status);
    end
  endtask

  // ==========================================================================
  // Sweep
  // ==========================================================================

  // The RST_N end is swept over the last TCK period before the launch, in
  // strata by the TCK rises that the pulse holds. Each stratum keeps both
  // pulse edges EDGE_MARGIN away from every TCK rise.
  task automatic run_sweep();
    realtime periods [7];
    realtime lengths [4];
    int      points [3];
    realtime period;
    realtime length;
    realtime low;
    realtime high;
    realtime lead;
    bit      found;

    periods = '{2000.0ns, 1538.0ns, 1000.0ns, 625.0ns, 426.0ns, 312.0ns, 250.0ns};
    lengths = '{RST_N_MIN, 440.0ns, RST_N_MIN, 420.0ns};
    points  = '{3, 3, 2};

    // Two inputs that an earlier clk half carried out and flagged
    attempt(426.0ns, 439.0ns, 17.0ns, 1);
    attempt(1538.0ns, 431.0ns, 757.0ns, 0);

    foreach (periods[r]) begin
      period = periods[r];
      for (int rises = 0; rises < 3; rises++) begin
        for (int j = 0; j < points[rises]; j++) begin
          found = 1'b0;
          for (int w = 0; w < 4 && !found; w++) begin
            length = lengths[(r + j + w) % 4];
            low    = rises * period - length;
            high   = (rises + 1) * period - length;
            low    = ((low > 0.0ns) ? low : 0.0ns) + EDGE_MARGIN;
            high   = ((high < period) ? high : period) - EDGE_MARGIN;
            found  = (high - low > 2.0ns);
          end
          if (found) begin
            lead = low + (high - low) * (j + (draw() % 1000) / 1000.0) / points[rises];
            attempt(period, length, lead, rises);
          end
        end
      end
    end

    check(held[0] > 0 && held[1] > 0,
          $sformatf("sweep covered %0d pulses without a TCK rise and %0d with one", held[0],
                    held[1]));
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    $timeformat(-9, 3, " ns", 0);
    if (!$value$plusargs("case=%s", case_name)) begin
      case_name = "g";
    end
    power_on();
    if (case_name == "g") begin
      run_sweep();
    end else begin
      fail("unknown case; give +case=g");
    end
    finish_case($sformatf("case %s: %0d attempts (%0d with no TCK rise in the pulse, %0d with one, %0d with two), %0d carried out, %0d flagged, %0d carried out and flagged, %0d lost",
                          case_name, attempts, held[0], held[1], held[2], carried_out, flagged,
                          carried_flagged, lost));
  end

endmodule
