// ============================================================================
// host_reset_tb.sv : host accesses cut by short RST_N and TRST_N
// ============================================================================

`timescale 1ns / 1ps

module host_reset_tb;

  `include "host_bench.svh"

  // ==========================================================================
  // Sequencer registers
  // ==========================================================================

  localparam logic [15:0] ADDR_LATENCY = 16'h0A05;

  localparam logic [63:0] PROBE = 64'h04;

  localparam logic [63:0] PROBE_LATENCY = 64'd4;

  // ==========================================================================
  // Slow TCK and TRST_N
  // ==========================================================================

  localparam realtime TCK_SLOW   = 500.0ns;
  localparam realtime TRST_N_MIN = 50.0ns;

  // ==========================================================================
  // TCK
  // ==========================================================================

  // TCK stops at the level tck_stop_level. A phase request of 0 or more
  // delays the next rise so that it comes that long after a CLK rise.
  bit      tck_running    = 1'b1;
  logic    tck_stop_level = 1'b0;
  realtime tck_phase      = -1.0ns;

  initial begin
    realtime shift;

    TCK = 1'b0;
    #(13.7ns);
    forever begin
      #(tck_half);
      if (tck_running || (TCK != tck_stop_level)) begin
        if (TCK) begin
          TCK = 1'b0;
        end else begin
          if (tck_phase >= 0.0ns) begin
            shift = tck_phase - ($realtime - last_clk_rise);
            while (shift < 0.0ns) begin
              shift += CLK_PERIOD;
            end
            tck_phase = -1.0ns;
            #(shift);
          end
          TCK = 1'b1;
        end
      end
    end
  end

  // ==========================================================================
  // Tallies
  // ==========================================================================

  // Outcomes that only case e counts
  int lost_allowed = 0;
  int wrong        = 0;

  task automatic tally(input bit done, input bit dropped, input string what);
    attempts++;
    if (done && dropped) begin
      carried_flagged++;
    end else if (done) begin
      carried_out++;
    end else if (dropped) begin
      flagged++;
    end else begin
      lost++;
      fail($sformatf("LOST %s: neither carried out nor flagged", what));
    end
  endtask

  // RST_N begins before the first TCK rise after the launch, so core_in_reset
  // rises on the second rise, before the acknowledge can lower PENDING on the
  // fourth. The access must then be flagged even if it was carried out.
  task automatic expect_flag(input bit dropped, input string what);
    check(dropped, $sformatf("%s: DROPPED not set, though PENDING was 1 when core_in_reset rose",
                             what));
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  // Launches one access and pulses RST_N for its minimum length, offset after
  // the TCK rise that ends Update-DR. With stop set, TCK stops at
  // tck_stop_level after that rise and runs again restart after it.
  realtime launch_time;
  realtime launch_phase;
  logic    pulse_start_tck;
  logic    pulse_end_tck;

  task automatic launch_with_rst(input logic write, input logic [15:0] address,
                                 input logic [63:0] data, input realtime offset, input bit stop,
                                 input realtime restart, output int rises_in_pulse);
    logic [81:0] captured;
    int          rises_before;

    fork
      host_scan(1'b1, write, address, data, captured);
      begin
        @(u_jtag.update_entered);
        tck_phase = CLK_PERIOD * (draw() % 1000) / 1000.0;
        @(posedge TCK);
        launch_time  = $realtime;
        launch_phase = launch_time - last_clk_rise;
        if (stop) begin
          tck_running = 1'b0;
        end
        #(offset);
        rises_before    = tck_rises;
        RST_N           = 1'b0;
        pulse_start_tck = TCK;
        #(RST_N_MIN);
        RST_N          = 1'b1;
        rises_in_pulse = tck_rises - rises_before;
        pulse_end_tck  = TCK;
        if (stop) begin
          #(restart - offset - RST_N_MIN);
          tck_running = 1'b1;
        end
      end
    join
    expect_idle(captured, $sformatf("launch at %h", address));

    // The pulse can end on a TCK rise, and TMS must not change there
    u_jtag.align();
  endtask

  // As launch_with_rst, with RST_N and TRST_N falling together as a board
  // reset pulls them. TMS goes high with TRST_N and stays high until the
  // caller leaves Test-Logic-Reset.
  task automatic launch_with_both(input logic write, input logic [15:0] address,
                                  input logic [63:0] data, input realtime offset,
                                  input realtime rst_length, input realtime trst_length,
                                  input bit stop, input realtime restart,
                                  output int rises_in_pulse);
    logic [81:0] captured;
    int          rises_before;

    fork
      host_scan(1'b1, write, address, data, captured);
      begin
        @(u_jtag.update_entered);
        tck_phase = CLK_PERIOD * (draw() % 1000) / 1000.0;
        @(posedge TCK);
        launch_time  = $realtime;
        launch_phase = launch_time - last_clk_rise;
        if (stop) begin
          tck_running = 1'b0;
        end
        #(offset);
        rises_before = tck_rises;
        u_jtag.TMS   = 1'b1;
        RST_N        = 1'b0;
        TRST_N       = 1'b0;
        fork
          begin
            #(rst_length);
            RST_N = 1'b1;
          end
          begin
            #(trst_length);
            TRST_N = 1'b1;
          end
        join
        rises_in_pulse = tck_rises - rises_before;
        if (stop) begin
          #(restart - offset - ((rst_length > trst_length) ? rst_length : trst_length));
          tck_running = 1'b1;
        end
      end
    join
    expect_idle(captured, $sformatf("launch at %h", address));
  endtask

  // ==========================================================================
  // Case a: snapshot write, RST_N between two rises of a 1 MHz TCK
  // ==========================================================================

  // The sweep runs again at 2.5 MHz and 10 MHz, where one to four TCK rises
  // fall inside the pulse
  task automatic run_write();
    logic [15:0] address;
    logic [63:0] old_value;
    logic [63:0] new_value;
    logic [63:0] seen;
    logic [81:0] captured;
    logic [7:0]  status;
    realtime     halves [3];
    realtime     offset;
    int          rises;
    string       what;

    address = 16'h0547;
    halves  = '{TCK_SLOW, 200.0ns, TCK_FAST};
    foreach (halves[r]) begin
      for (int k = 0; k <= 25; k++) begin
        offset    = k * 1.0ns - ((k > 0) ? (draw() % 1000) * 1ps : 0.0ns);
        old_value = (k == 0) ? 64'heb38_83dc_d652_461b : {draw(), draw()};
        new_value = (k == 0) ? 64'heb38_83dc_d652_b9e4 : old_value ^ {draw(), draw() | 32'h1};
        tck_half  = TCK_FAST;
        host_write(address, old_value);

        // Launch, poll, capture and read back at the rate under test
        tck_half = halves[r];
        u_jtag.align();
        launch_with_rst(1'b1, address, new_value, offset, 1'b0, 0.0ns, rises);
        if (halves[r] == TCK_SLOW) begin
          check(rises == 0, $sformatf("%0d TCK rises inside the RST_N pulse", rises));
        end
        settle(status);
        host_scan(1'b1, 1'b0, address, 64'h0, captured);
        check(!captured[HOST_PENDING] && !captured[HOST_CORE_IN_RESET],
              "capture after the pulse found PENDING or CORE_IN_RESET");
        u_jtag.idle(HOST_GAP);
        host_scan(1'b0, 1'b0, 16'h0, 64'h0, captured);
        seen = captured[63:0];
        check(seen == old_value || seen == new_value,
              $sformatf("word %h reads %h, neither old %h nor new %h", address, seen, old_value,
                        new_value));
        what = $sformatf("write of %h, TCK %.1f MHz, RST_N %.3f ns after launch (phase %.3f ns): word %s, DROPPED %b",
                         address, 500.0ns / halves[r], offset, launch_phase,
                         (seen == new_value) ? "new" : "old", captured[HOST_DROPPED]);
        $display("case a %s", what);
        tally(seen == new_value, captured[HOST_DROPPED], what);
        expect_flag(captured[HOST_DROPPED], what);
        tap_status(8'h02, status);
      end
    end
  endtask

  // ==========================================================================
  // Case b: read after a completed read of another word
  // ==========================================================================

  task automatic run_read_slow();
    logic [15:0] address_a;
    logic [15:0] address_b;
    logic [63:0] word_a;
    logic [63:0] word_b;
    logic [63:0] seen;
    logic [81:0] captured;
    logic [7:0]  status;
    realtime     offset;
    int          rises;
    string       what;

    address_a = 16'h0547;
    address_b = 16'h02C1;
    for (int k = 0; k <= 12; k++) begin
      offset   = k * 2.0ns + (draw() % 1000) * 1ps;
      word_a   = {draw(), draw()};
      word_b   = word_a ^ {draw() | 32'h100, draw()};
      tck_half = TCK_FAST;
      host_write(address_a, word_a);
      host_write(address_b, word_b);

      tck_half = TCK_SLOW;
      u_jtag.align();
      host_read(address_b, seen);
      check(seen == word_b, $sformatf("read of %h returned %h, written %h", address_b, seen,
                                      word_b));
      launch_with_rst(1'b0, address_a, 64'h0, offset, 1'b0, 0.0ns, rises);
      check(rises == 0, $sformatf("%0d TCK rises inside the RST_N pulse", rises));

      settle(status);
      host_scan(1'b0, 1'b0, 16'h0, 64'h0, captured);
      check(!captured[HOST_PENDING] && !captured[HOST_CORE_IN_RESET],
            "capture after the pulse found PENDING or CORE_IN_RESET");
      seen = captured[63:0];
      what = $sformatf("read of %h, RST_N %.3f ns after launch (phase %.3f ns): RDATA %h, DROPPED %b",
                       address_a, offset, launch_phase, seen, captured[HOST_DROPPED]);
      $display("case b %s", what);
      if (!captured[HOST_DROPPED]) begin
        check(seen == word_a,
              $sformatf("unflagged read of %h returned %h, its word is %h%s", address_a, seen,
                        word_a, (seen == word_b) ? " (the previous read's word)" : ""));
      end
      tally(seen == word_a, captured[HOST_DROPPED], what);
      expect_flag(captured[HOST_DROPPED], what);
      tap_status(8'h02, status);
    end
  endtask

  // ==========================================================================
  // Case c: TCK stopped low after the launch
  // ==========================================================================

  task automatic run_stopped();
    logic [15:0] address;
    logic [63:0] old_value;
    logic [63:0] new_value;
    logic [63:0] seen;
    logic [81:0] captured;
    logic [7:0]  status;
    realtime     offset;
    realtime     restart;
    int          rises;
    bit          probe;
    bit          done;
    string       what;

    address  = 16'h0547;
    tck_half = TCK_FAST;
    for (int k = 0; k < 18; k++) begin
      probe     = (k % 2 == 0);
      offset    = (k / 2) * 10.0ns - ((k / 2 > 0) ? (draw() % 1000) * 5ps : 0.0ns);
      restart   = offset + RST_N_MIN + 100ns + (draw() % 2000) * 1ns;
      old_value = {draw(), draw()};
      new_value = ~old_value;
      if (probe) begin
        host_read(ADDR_LATENCY, seen);
        check(seen == 64'h0, $sformatf("LATENCY reads %h before PROBE", seen));
      end else begin
        host_write(address, old_value);
      end

      launch_with_rst(1'b1, probe ? ADDR_COMMAND : address, probe ? PROBE : new_value, offset,
                      1'b1, restart, rises);
      check(rises == 0, $sformatf("%0d TCK rises inside the RST_N pulse", rises));

      settle(status);
      host_scan(1'b1, 1'b0, probe ? ADDR_LATENCY : address, 64'h0, captured);
      check(!captured[HOST_PENDING] && !captured[HOST_CORE_IN_RESET],
            "capture after the restart found PENDING or CORE_IN_RESET");
      u_jtag.idle(HOST_GAP);
      host_scan(1'b0, 1'b0, 16'h0, 64'h0, captured);
      seen = captured[63:0];
      if (probe) begin
        check(seen == 64'h0 || seen == PROBE_LATENCY, $sformatf("LATENCY reads %h", seen));
        done = (seen == PROBE_LATENCY);
      end else begin
        check(seen == old_value || seen == new_value,
              $sformatf("word %h reads %h, neither old %h nor new %h", address, seen, old_value,
                        new_value));
        done = (seen == new_value);
      end
      if (probe) begin
        what = $sformatf("PROBE, RST_N %.3f ns after launch, TCK back after %.0f ns: LATENCY %0d, DROPPED %b",
                         offset, restart, seen, captured[HOST_DROPPED]);
      end else begin
        what = $sformatf("write of %h, RST_N %.3f ns after launch, TCK back after %.0f ns: word %s, DROPPED %b",
                         address, offset, restart, done ? "new" : "old", captured[HOST_DROPPED]);
      end
      $display("case c %s", what);
      tally(done, captured[HOST_DROPPED], what);
      expect_flag(captured[HOST_DROPPED], what);
      tap_status(8'h02, status);

      // A probe carried out after the reset leaves LATENCY set, which the next
      // RST_N clears
      if (probe && done) begin
        RST_N = 1'b0;
        #(RST_N_MIN);
        RST_N = 1'b1;
        u_jtag.align();
        settle(status);
      end
    end
  endtask

  // ==========================================================================
  // Case d: TRST_N within one CLK period of the launch
  // ==========================================================================

  task automatic run_trst();
    logic [15:0] address;
    logic [63:0] old_value;
    logic [63:0] new_value;
    logic [63:0] seen;
    logic [63:0] seq_status;
    logic [63:0] cleared;
    logic [81:0] captured;
    logic [7:0]  status;
    realtime     phase;
    realtime     offset;
    realtime     hold;
    realtime     holds [4];
    realtime     lost_first;
    realtime     lost_last;
    int          lost_before;
    int          phases;
    string       what;

    address  = 16'h0547;
    tck_half = TCK_FAST;
    holds    = '{TRST_N_MIN, 80.0ns, 150.0ns, 400.0ns};
    if (!$value$plusargs("phases=%d", phases)) begin
      phases = 4;
    end
    host_read(address, old_value);

    for (int p = 0; p < phases; p++) begin
      phase       = CLK_PERIOD * (p + (draw() % 1000) / 1000.0) / phases;
      lost_before = lost;
      lost_first  = 0.0ns;
      lost_last   = 0.0ns;
      for (int k = 1; k <= 72; k++) begin
        offset    = k * 0.1ns;
        hold      = holds[(k + p) % 4];
        new_value = old_value ^ {draw(), draw() | 32'h1};

        fork
          host_scan(1'b1, 1'b1, address, new_value, captured);
          begin
            @(u_jtag.update_entered);
            tck_phase = phase;
            @(posedge TCK);
            launch_time  = $realtime;
            launch_phase = launch_time - last_clk_rise;
            check(launch_phase > phase - 0.002ns && launch_phase < phase + 0.002ns,
                  $sformatf("launch %.3f ns after a CLK rise, asked for %.3f ns", launch_phase,
                            phase));
            #(offset);
            u_jtag.TMS = 1'b1;
            TRST_N     = 1'b0;
            #(hold);
            TRST_N = 1'b1;
          end
        join
        expect_idle(captured, "launch before TRST_N");

        // Back to Run-Test/Idle, read the word and the sequencer STATUS,
        // then clear DROPPED and see it cleared before the next attempt
        resume_after_trst();
        settle(status);
        host_scan(1'b1, 1'b0, address, 64'h0, captured);
        expect_idle(captured, "read after TRST_N");
        u_jtag.idle(HOST_GAP);
        host_scan(1'b1, 1'b0, ADDR_STATUS, 64'h0, captured);
        expect_idle(captured, "read of STATUS after TRST_N");
        seen = captured[63:0];
        u_jtag.idle(HOST_GAP);
        host_scan(1'b1, 1'b1, ADDR_COMMAND, CLEAR_ERRORS, captured);
        expect_idle(captured, "CLEAR_ERRORS after TRST_N");
        seq_status = captured[63:0];
        u_jtag.idle(HOST_GAP);
        host_read(ADDR_STATUS, cleared);
        check(!cleared[SEQ_DROPPED], "STATUS DROPPED still set after CLEAR_ERRORS");

        check(seen == old_value || seen == new_value,
              $sformatf("word %h reads %h, neither old %h nor new %h", address, seen, old_value,
                        new_value));
        what = $sformatf("TRST_N %.1f ns after launch, phase %.3f ns, held %.0f ns: word %s, STATUS DROPPED %b",
                         offset, launch_phase, hold, (seen == new_value) ? "new" : "old",
                         seq_status[SEQ_DROPPED]);
        if (seen != new_value && !seq_status[SEQ_DROPPED]) begin
          lost_first = (lost_first == 0.0ns) ? offset : lost_first;
          lost_last  = offset;
        end
        tally(seen == new_value, seq_status[SEQ_DROPPED], what);
        old_value = seen;
      end
      $display("case d phase %.3f ns: %0d lost of 72%s", phase, lost - lost_before,
               (lost > lost_before) ? $sformatf(", TRST_N %.1f to %.1f ns after launch", lost_first,
                                                lost_last) : "");
    end
  endtask

  // ==========================================================================
  // Case e: RST_N and TRST_N low together
  // ==========================================================================

  // Each reset takes its minimum length, except that TRST_N outlasts RST_N by
  // its own minimum when RST_N is released first. Both resets together clear
  // both halves, so the cut access may be lost, but no flag may be left and a
  // read may only leave its own word or the reset value 0 in RDATA.
  task automatic run_both_resets();
    logic [15:0] address_a;
    logic [15:0] address_b;
    logic [15:0] address_c;
    logic [63:0] word_a;
    logic [63:0] word_b;
    logic [63:0] new_value;
    logic [63:0] fresh_value;
    logic [63:0] result;
    logic [63:0] seen;
    logic [63:0] seq_status;
    logic [63:0] cleared;
    logic [81:0] captured;
    logic [7:0]  status;
    realtime     halves [3];
    realtime     offset;
    realtime     trst_length;
    realtime     restart;
    realtime     lost_first;
    realtime     lost_last;
    int          done_before;
    int          flagged_before;
    int          lost_before;
    int          wrong_before;
    int          rises;
    bit          write;
    bit          rst_first;
    bit          stop;
    bit          host_dropped;
    bit          seq_dropped;
    bit          done;
    bit          kept;
    string       access_name;
    string       result_name;
    string       first_name;
    string       rate;
    string       sweep;
    string       what;

    address_a   = 16'h0547;
    address_b   = 16'h02C1;
    address_c   = 16'h0613;
    fresh_value = {draw(), draw()};
    halves      = '{TCK_SLOW, TCK_FAST, TCK_FAST};
    for (int access = 0; access < 2; access++) begin
      for (int order = 0; order < 2; order++) begin
        for (int r = 0; r < 3; r++) begin
          write          = (access == 0);
          rst_first      = (order == 0);
          stop           = (r == 2);
          trst_length    = rst_first ? RST_N_MIN + TRST_N_MIN : TRST_N_MIN;
          access_name    = write ? "write" : "read";
          result_name    = write ? "word" : "RDATA";
          first_name     = rst_first ? "RST_N" : "TRST_N";
          rate           = stop ? "stopped low" : $sformatf("%.0f MHz", 500.0ns / halves[r]);
          sweep          = $sformatf("%s, %s released first, TCK %s", access_name, first_name, rate);
          done_before    = carried_out;
          flagged_before = flagged;
          lost_before    = lost_allowed;
          wrong_before   = wrong;
          lost_first     = 0.0ns;
          lost_last      = 0.0ns;

          for (int k = 0; k < 8; k++) begin
            offset    = 0.1ns + k * 15.0ns - ((k > 0) ? (draw() % 1000) * 5ps : 0.0ns);
            restart   = offset + RST_N_MIN + TRST_N_MIN + 100ns + (draw() % 2000) * 1ns;
            word_a    = {draw(), draw() | 32'h1};
            word_b    = word_a ^ {draw() | 32'h100, draw()};
            new_value = word_a ^ {draw(), draw() | 32'h1};

            // Set-up at 10 MHz
            tck_half = TCK_FAST;
            host_write(address_a, word_a);
            if (!write) begin
              host_write(address_b, word_b);
              host_read(address_b, seen);
              check(seen == word_b, $sformatf("read of %h returned %h, written %h", address_b,
                                              seen, word_b));
            end

            tck_half = halves[r];
            u_jtag.align();
            launch_with_both(write, address_a, write ? new_value : 64'h0, offset, RST_N_MIN,
                             trst_length, stop, restart, rises);
            if (halves[r] == TCK_SLOW || stop) begin
              check(rises == 0, $sformatf("%0d TCK rises inside the reset pulses", rises));
            end
            resume_after_trst();
            settle(status);
            tck_half = TCK_FAST;

            // HOST captured again without a launch
            host_scan(1'b0, 1'b0, 16'h0, 64'h0, captured);
            check(!captured[HOST_PENDING] && !captured[HOST_CORE_IN_RESET],
                  "capture after the resets found PENDING or CORE_IN_RESET");
            host_dropped = captured[HOST_DROPPED];
            result       = captured[63:0];
            if (host_dropped) begin
              tap_status(8'h02, status);
            end

            // First access after the resets, to a word of its own
            fresh_value ^= {draw(), draw() | 32'h1};
            host_write(address_c, fresh_value);
            host_read(address_c, seen);
            check(seen == fresh_value,
                  $sformatf("first access after the resets: word %h reads %h, written %h",
                            address_c, seen, fresh_value));

            // Sequencer STATUS, cleared when a flag is found
            host_read(ADDR_STATUS, seq_status);
            seq_dropped = seq_status[SEQ_DROPPED];
            if (seq_dropped) begin
              host_write(ADDR_COMMAND, CLEAR_ERRORS);
              host_read(ADDR_STATUS, cleared);
              check(!cleared[SEQ_DROPPED], "STATUS DROPPED still set after CLEAR_ERRORS");
            end

            if (write) begin
              host_read(address_a, result);
              check(result == word_a || result == new_value,
                    $sformatf("word %h reads %h, neither old %h nor new %h", address_a, result,
                              word_a, new_value));
              done = (result == new_value);
              kept = (result == word_a);
            end else begin
              if (!host_dropped && !seq_dropped) begin
                check(result == word_a || result == 64'h0,
                      $sformatf("unflagged read of %h returned %h, neither its word %h nor 0%s",
                                address_a, result, word_a,
                                (result == word_b) ? " (the previous read's word)" : ""));
              end
              done = (result == word_a);
              kept = (result == 64'h0);
            end

            what = $sformatf("%s, resets %.3f ns after launch (phase %.3f ns), %0d TCK rises in the pulse: %s %h, HOST DROPPED %b, STATUS DROPPED %b",
                             sweep, offset, launch_phase, rises, result_name, result,
                             host_dropped, seq_dropped);
            $display("case e %s", what);
            attempts++;
            if (host_dropped || seq_dropped) begin
              flagged++;
              fail($sformatf("FLAGGED %s: both resets together leave no flag", what));
            end else if (done) begin
              carried_out++;
            end else if (kept) begin
              lost_allowed++;
              lost_first = (lost_first == 0.0ns) ? offset : lost_first;
              lost_last  = offset;
            end else begin
              wrong++;
            end
          end
          $display("case e sweep %s: %0d carried out, %0d flagged, %0d lost as allowed, %0d wrong%s",
                   sweep, carried_out - done_before, flagged - flagged_before,
                   lost_allowed - lost_before, wrong - wrong_before,
                   (lost_allowed > lost_before) ? $sformatf(", resets %.1f to %.1f ns after launch",
                                                            lost_first, lost_last) : "");
        end
      end
    end
  endtask

  // ==========================================================================
  // Case f: TCK stopped high after the launch
  // ==========================================================================

  task automatic run_stopped_high();
    logic [15:0] address_a;
    logic [15:0] address_b;
    logic [63:0] word_a;
    logic [63:0] word_b;
    logic [63:0] new_value;
    logic [63:0] seen;
    logic [81:0] captured;
    logic [7:0]  status;
    realtime     offset;
    realtime     restart;
    int          rises;
    bit          write;
    bit          done;
    string       access_name;
    string       result_name;
    string       what;

    address_a      = 16'h0547;
    address_b      = 16'h02C1;
    tck_half       = TCK_FAST;
    tck_stop_level = 1'b1;
    for (int k = 0; k < 20; k++) begin
      write     = (k % 2 == 0);
      offset    = (k / 2) * 10.0ns - ((k / 2 > 0) ? (draw() % 1000) * 5ps : 0.0ns);
      restart   = offset + RST_N_MIN + 100ns + (draw() % 2000) * 1ns;
      word_a    = {draw(), draw()};
      word_b    = word_a ^ {draw() | 32'h100, draw()};
      new_value = ~word_a;
      access_name = write ? "write" : "read";
      result_name = write ? "word" : "RDATA";
      host_write(address_a, word_a);
      if (!write) begin
        host_write(address_b, word_b);
        host_read(address_b, seen);
        check(seen == word_b, $sformatf("read of %h returned %h, written %h", address_b, seen,
                                        word_b));
      end

      launch_with_rst(write, address_a, write ? new_value : 64'h0, offset, 1'b1, restart, rises);
      check(rises == 0 && pulse_start_tck && pulse_end_tck,
            $sformatf("TCK not held high in the RST_N pulse (%0d rises, %b at the start, %b at the end)",
                      rises, pulse_start_tck, pulse_end_tck));

      settle(status);
      if (write) begin
        host_scan(1'b1, 1'b0, address_a, 64'h0, captured);
        check(!captured[HOST_PENDING] && !captured[HOST_CORE_IN_RESET],
              "capture after the restart found PENDING or CORE_IN_RESET");
        u_jtag.idle(HOST_GAP);
      end
      host_scan(1'b0, 1'b0, 16'h0, 64'h0, captured);
      check(!captured[HOST_PENDING] && !captured[HOST_CORE_IN_RESET],
            "capture after the restart found PENDING or CORE_IN_RESET");
      seen = captured[63:0];
      if (write) begin
        check(seen == word_a || seen == new_value,
              $sformatf("word %h reads %h, neither old %h nor new %h", address_a, seen, word_a,
                        new_value));
        done = (seen == new_value);
      end else begin
        if (!captured[HOST_DROPPED]) begin
          check(seen == word_a,
                $sformatf("unflagged read of %h returned %h, its word is %h%s", address_a, seen,
                          word_a, (seen == word_b) ? " (the previous read's word)" : ""));
        end
        done = (seen == word_a);
      end
      what = $sformatf("%s of %h, RST_N %.3f ns after launch (phase %.3f ns), TCK back after %.0f ns: %s %h, DROPPED %b",
                       access_name, address_a, offset, launch_phase, restart, result_name, seen,
                       captured[HOST_DROPPED]);
      $display("case f %s", what);
      tally(done, captured[HOST_DROPPED], what);
      expect_flag(captured[HOST_DROPPED], what);
      tap_status(8'h02, status);
    end
    tck_stop_level = 1'b0;
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    string summary;

    $timeformat(-9, 3, " ns", 0);
    if (!$value$plusargs("case=%s", case_name)) begin
      case_name = "none";
    end
    power_on();
    case (case_name)
      "a": run_write();
      "b": run_read_slow();
      "c": run_stopped();
      "d": run_trst();
      "e": run_both_resets();
      "f": run_stopped_high();
      default: fail("unknown case; give +case=a to f");
    endcase
    if (case_name == "e") begin
      summary = $sformatf("case %s: %0d attempts, %0d carried out, %0d flagged, %0d lost as allowed, %0d wrong",
                          case_name, attempts, carried_out, flagged, lost_allowed, wrong);
    end else begin
      summary = $sformatf("case %s: %0d attempts, %0d carried out, %0d flagged, %0d carried out and flagged, %0d lost",
                          case_name, attempts, carried_out, flagged, carried_flagged, lost);
    end
    finish_case(summary);
  end

endmodule
