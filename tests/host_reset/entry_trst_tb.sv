// ============================================================================
// entry_trst_tb.sv : host write met by RST_N, then TRST_N after the reset entry
// ============================================================================

`timescale 1ns / 1ps

module entry_trst_tb;

  `include "host_bench.svh"

  // ==========================================================================
  // Timing
  // ==========================================================================

  localparam realtime EDGE_MARGIN = 2.0ns;
  localparam int      ATTEMPTS    = 40;

  // Number of the TCK rise after RST_N falls at which the tck half makes its
  // reset entry and flags the pending access in DROPPED of HOST
  localparam int      ENTRY_RISE  = 3;

  // ==========================================================================
  // TCK
  // ==========================================================================

  `include "free_tck.svh"

  realtime last_tck_rise = 0.0ns;

  always @(posedge TCK) begin
    last_tck_rise = $realtime;
  end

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

  // Pushes an edge at time t away from the TCK rises: EDGE_MARGIN plus 0.1 ns
  // past the last rise, given the next rise time
  function automatic realtime off_rise(input realtime t, input realtime last_rise,
                                       input realtime period);
    realtime phase;
    phase = t - last_rise;
    if (phase < EDGE_MARGIN) return EDGE_MARGIN - phase + 0.1ns;
    if (phase > period - EDGE_MARGIN && phase < period + EDGE_MARGIN)
      return period + EDGE_MARGIN - phase + 0.1ns;
    return 0.0ns;
  endfunction

  // RST_N falls rst_begin after the launch rise and lasts rst_length; TRST_N
  // falls gap after the later of the end of RST_N and the reset entry, and
  // lasts trst_length. Every edge keeps EDGE_MARGIN off the TCK rises.
  task automatic launch_with_pulses(input logic [15:0] address, input logic [63:0] data,
                                    input realtime period, input realtime rst_begin,
                                    input realtime rst_length, input realtime gap,
                                    input realtime trst_length, output realtime entry_offset,
                                    output realtime trst_offset, output realtime rst_end);
    logic [81:0] captured;
    realtime     expected;
    realtime     length;
    int          rises_at_fall;

    fork
      host_scan(1'b1, 1'b1, address, data, captured);
      begin
        @(posedge TCK);
        expected = $realtime + (LAUNCH_RISE - 1) * period;
        #(expected - $realtime);
        #(rst_begin);
        rises_at_fall = tck_rises;
        u_jtag.TMS    = 1'b1;
        RST_N         = 1'b0;
        length = rst_length;
        #(length);
        RST_N   = 1'b1;
        rst_end = $realtime - expected;
        // The reset entry, which may come before or after RST_N ends
        wait (tck_rises >= rises_at_fall + ENTRY_RISE);
        entry_offset = ENTRY_RISE * period;
        // From the later of the two
        if (rst_end + expected > $realtime) begin
          #(rst_end + expected - $realtime);
        end
        #(gap);
        // Off the TCK rises, whose last one the counter dates
        #(off_rise($realtime, last_tck_rise, period));
        trst_offset = $realtime - expected;
        TRST_N = 1'b0;
        #(trst_length);
        #(off_rise($realtime, last_tck_rise, period));
        TRST_N = 1'b1;
      end
    join
    expect_idle(captured, "launch of the write");
    check(launch_time > expected - 0.002ns && launch_time < expected + 0.002ns,
          $sformatf("launch at %.3f ns, placed for %.3f ns", launch_time, expected));
    check(trst_offset > entry_offset && trst_offset > rst_end,
          $sformatf("TRST_N at %.3f ns, before the reset entry at %.3f ns or the end of RST_N at %.3f ns",
                    trst_offset, entry_offset, rst_end));
  endtask

  task automatic attempt(input logic [15:0] address, input logic [63:0] old_value,
                         input logic [63:0] new_value, input realtime period,
                         input realtime rst_begin, input realtime rst_length,
                         input realtime gap, input realtime trst_length);
    logic [63:0] seen;
    logic [7:0]  status;
    realtime     entry_offset;
    realtime     trst_offset;
    realtime     rst_end;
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
    launch_with_pulses(address, new_value, period, rst_begin, rst_length, gap, trst_length,
                       entry_offset, trst_offset, rst_end);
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
    end else if (host_dropped) begin
      dropped_host++;
      verdict = "DROPPED_HOST";
    end else if (seq_dropped) begin
      dropped_status++;
      verdict = "DROPPED_STATUS";
    end else begin
      lost_count++;
      verdict = "LOST";
    end
    what = $sformatf("%s TCK %.3f MHz period %.3f ns, RST_N at %.3f ns after launch for %.3f ns (ends at %.3f ns), reset entry at %.3f ns, TRST_N at %.3f ns for %.3f ns, launch %.3f ns after a CLK rise, word %s, HOST DROPPED %b, STATUS DROPPED %b",
                     verdict, 1000.0ns / period, period, rst_begin, rst_length, rst_end,
                     entry_offset, trst_offset, trst_length, launch_phase,
                     written ? "new" : "old", host_dropped, seq_dropped);
    $display("case j %0d %s", attempts, what);
    if (verdict == "LOST") begin
      fail($sformatf("%s: neither carried out nor flagged", what));
    end
  endtask

  task automatic run_attempts();
    logic [15:0] address;
    logic [63:0] old_value;
    logic [63:0] new_value;
    realtime     period;
    realtime     rst_begin;
    realtime     rst_length;
    realtime     gap;
    realtime     trst_length;
    realtime     fall;

    for (int k = 0; k < ATTEMPTS; k++) begin
      // TCK from 0.5 to 10 MHz
      period      = 1000.0ns / (0.5 + 9.5 * (draw() % 10001) / 10000.0);
      period      = 2ps * $rtoi(period / 2ps);
      rst_begin   = 2.0ns + 13.0ns * (k + (draw() % 1000) / 1000.0) / ATTEMPTS;
      rst_length  = 400.0ns + (draw() % 40001) * 1ps;
      gap         = 5.0ns + (draw() % 195001) * 1ps;
      trst_length = 50.0ns + (draw() % 250001) * 1ps;
      address     = 16'(draw() % 2048);
      old_value   = {draw(), draw()};
      new_value   = old_value ^ {draw(), draw() | 32'h1};

      // RST_N rises EDGE_MARGIN off every TCK rise, within 400 to 440 ns
      fall = rst_begin + rst_length;
      fall = fall - period * $floor(fall / period);
      if (fall < EDGE_MARGIN) begin
        rst_length += (rst_length + EDGE_MARGIN - fall + 0.1ns <= 440.0ns)
                      ? EDGE_MARGIN - fall + 0.1ns : -(fall + EDGE_MARGIN + 0.1ns);
      end else if (fall > period - EDGE_MARGIN) begin
        rst_length += (rst_length + period - fall + EDGE_MARGIN + 0.1ns <= 440.0ns)
                      ? period - fall + EDGE_MARGIN + 0.1ns : -(fall - period + EDGE_MARGIN + 0.1ns);
      end

      attempt(address, old_value, new_value, period, rst_begin, rst_length, gap, trst_length);
    end
  endtask

  initial begin
    $timeformat(-9, 3, " ns", 0);
    case_name = "j";
    power_on();
    run_attempts();
    finish_case($sformatf("case j: %0d attempts, %0d written, %0d dropped with DROPPED of HOST, %0d dropped with status DROPPED, %0d lost",
                          attempts, written_count, dropped_host, dropped_status, lost_count));
  end

endmodule
