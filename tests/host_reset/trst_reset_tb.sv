// ============================================================================
// trst_reset_tb.sv : host write met by TRST_N, then a separate RST_N
// ============================================================================

`timescale 1ns / 1ps

module trst_reset_tb;

  `include "host_bench.svh"

  // ==========================================================================
  // Timing
  // ==========================================================================

  localparam realtime EDGE_MARGIN = 2.0ns;
  localparam int      ATTEMPTS    = 40;

  // +order=rst_first gives the order of case h, for comparison
  string order = "trst_first";

  // ==========================================================================
  // TCK
  // ==========================================================================

  `include "free_tck.svh"

  // ==========================================================================
  // Tallies
  // ==========================================================================

  int dropped_status = 0;
  int dropped_host   = 0;
  int lost_count     = 0;
  int written_count  = 0;

  // ==========================================================================
  // Attempt
  // ==========================================================================

  // first_begin, first_length: first pulse; gap; second_length. The first
  // pulse is TRST_N for trst_first, RST_N otherwise.
  task automatic launch_with_pulses(input logic [15:0] address, input logic [63:0] data,
                                    input realtime period, input realtime first_begin,
                                    input realtime first_length, input realtime gap,
                                    input realtime second_length, output int rises_total,
                                    output realtime end_offset);
    logic [81:0] captured;
    realtime     expected;
    int          rises_before;
    bit          trst_first;

    trst_first = (order == "trst_first");
    fork
      host_scan(1'b1, 1'b1, address, data, captured);
      begin
        @(posedge TCK);
        expected = $realtime + (LAUNCH_RISE - 1) * period;
        #(expected - $realtime);
        #(first_begin);
        rises_before  = tck_rises;
        if (trst_first) begin
          u_jtag.TMS = 1'b1;
          TRST_N     = 1'b0;
          #(first_length);
          TRST_N = 1'b1;
          #(gap);
          RST_N = 1'b0;
          #(second_length);
          RST_N = 1'b1;
        end else begin
          RST_N = 1'b0;
          #(first_length);
          RST_N = 1'b1;
          #(gap);
          u_jtag.TMS = 1'b1;
          TRST_N     = 1'b0;
          #(second_length);
          TRST_N = 1'b1;
        end
        end_offset  = $realtime - expected;
        rises_total = tck_rises - rises_before;
      end
    join
    expect_idle(captured, "launch of the write");
    check(launch_time > expected - 0.002ns && launch_time < expected + 0.002ns,
          $sformatf("launch at %.3f ns, placed for %.3f ns", launch_time, expected));
  endtask

  task automatic attempt(input logic [15:0] address, input logic [63:0] old_value,
                         input logic [63:0] new_value, input realtime period,
                         input realtime first_begin, input realtime first_length,
                         input realtime gap, input realtime second_length);
    logic [63:0] seen;
    logic [7:0]  status;
    realtime     end_offset;
    int          rises;
    bit          written;
    bit          host_dropped;
    bit          seq_dropped;
    string       what;
    string       verdict;

    tck_half = TCK_FAST;
    host_write(address, old_value);

    tck_half    = period / 2;
    tck_stretch = CLK_PERIOD * (draw() % 1000) / 1000.0;
    u_jtag.align();
    launch_with_pulses(address, new_value, period, first_begin, first_length, gap, second_length,
                       rises, end_offset);
    resume_after_trst();
    settle(status);

    read_outcome(address, seen, host_dropped, seq_dropped);

    check(seen == old_value || seen == new_value,
          $sformatf("word %h reads %h, neither old nor new", address, seen));
    written = (seen == new_value);

    attempts++;
    if (written) begin
      written_count++;
      verdict = "WRITTEN";
    end else if (seq_dropped) begin
      dropped_status++;
      verdict = "DROPPED_STATUS";
    end else if (host_dropped) begin
      dropped_host++;
      verdict = "DROPPED_HOST";
    end else begin
      lost_count++;
      verdict = "LOST";
    end
    what = $sformatf("%s order %s TCK %.3f MHz period %.3f ns, first pulse at %.3f ns after launch for %.3f ns, gap %.3f ns, second pulse %.3f ns, sequence ends %.3f ns after launch, %0d TCK rises in it after the launch, launch %.3f ns after a CLK rise, word %s, HOST DROPPED %b, STATUS DROPPED %b",
                     verdict, order, 1000.0ns / period, period, first_begin, first_length, gap,
                     second_length, end_offset, rises, launch_phase, written ? "new" : "old",
                     host_dropped, seq_dropped);
    $display("case i %0d %s", attempts, what);
    if (verdict == "LOST") begin
      fail($sformatf("%s: neither carried out nor flagged", what));
    end
  endtask

  // Pushes an edge at offset t away from TCK rises at multiples of period
  function automatic realtime rise_clearance(input realtime t, input realtime period);
    realtime phase;
    phase = t - period * $floor(t / period);
    if (phase < EDGE_MARGIN) return EDGE_MARGIN - phase + 0.1ns;
    if (phase > period - EDGE_MARGIN) return period - phase + EDGE_MARGIN + 0.1ns;
    return 0.0ns;
  endfunction

  task automatic run_attempts();
    logic [15:0] address;
    logic [63:0] old_value;
    logic [63:0] new_value;
    realtime     period;
    realtime     first_begin;
    realtime     trst_length;
    realtime     rst_length;
    realtime     gap;
    realtime     first_length;
    realtime     second_length;
    realtime     window;
    realtime     fixed;
    realtime     extra;
    realtime     shift;
    bit          trst_first;

    trst_first = (order == "trst_first");
    for (int k = 0; k < ATTEMPTS; k++) begin
      period      = 1000.0ns / (0.5 + 3.5 * (draw() % 10001) / 10000.0);
      period      = 2ps * $rtoi(period / 2ps);
      first_begin = 0.1ns + 29.9ns * (k + (draw() % 1000) / 1000.0) / ATTEMPTS;
      trst_length = 50.0ns + (draw() % 250001) * 1ps;
      gap         = 5.0ns + (draw() % 195001) * 1ps;
      rst_length  = 400.0ns + (draw() % 40001) * 1ps;
      address     = 16'(draw() % 2048);
      old_value   = {draw(), draw()};
      new_value   = old_value ^ {draw(), draw() | 32'h1};

      // Fit both pulses before the next TCK rise where the period allows
      window = period - EDGE_MARGIN - first_begin;
      fixed  = rst_length + 55.0ns;
      extra  = (trst_length - 50.0ns) + (gap - 5.0ns);
      if (fixed + extra > window && window >= fixed) begin
        trst_length = 50.0ns + (trst_length - 50.0ns) * (window - fixed) / extra;
        gap         = 5.0ns + (gap - 5.0ns) * (window - fixed) / extra;
      end

      first_length  = trst_first ? trst_length : rst_length;
      second_length = trst_first ? rst_length : trst_length;

      // Otherwise keep the edges EDGE_MARGIN off every TCK rise
      shift = rise_clearance(first_begin + first_length, period);
      first_length += (trst_first || first_length + shift <= 440.0ns) ? shift
                      : shift - 2 * EDGE_MARGIN - 0.2ns;
      shift = rise_clearance(first_begin + first_length + gap, period);
      gap += shift;
      shift = rise_clearance(first_begin + first_length + gap + second_length, period);
      second_length += (!trst_first || second_length + shift <= 440.0ns) ? shift : -(2 * EDGE_MARGIN + 0.2ns - shift);

      attempt(address, old_value, new_value, period, first_begin, first_length, gap,
              second_length);
    end
  endtask

  initial begin
    $timeformat(-9, 3, " ns", 0);
    case_name = "i";
    void'($value$plusargs("order=%s", order));
    power_on();
    run_attempts();
    finish_case($sformatf("case i: order %s, %0d attempts, %0d written, %0d dropped with status DROPPED, %0d dropped with DROPPED of HOST, %0d lost",
                          order, attempts, written_count, dropped_status, dropped_host,
                          lost_count));
  end

endmodule
