--- a/tb/obb_chip_tb.sv
+++ b/tb/obb_chip_tb.sv
@@ -2708,6 +2708,195 @@
   endtask
 
   // ==========================================================================
+  // Run: e3
+  // ==========================================================================
+
+  // Shift cycles of the longest chain
+  localparam int SHIFT_CYCLES = 1909;
+
+  // Groups of samples 0 to 255, which take their correction from point 0
+  localparam int HEAD_GROUPS = EPOCH_SAMPLES / 2 / 8;
+
+  logic [21:0] ramp_value [N_CHANNELS];
+  logic [21:0] ramp_seen [N_CHANNELS];
+  event        ramp_deposit;
+
+  // Profile ramp of every channel, written and read by hierarchical reference.
+  // This works on the RTL only, where the register keeps its name.
+  for (genvar k = 0; k < N_CHANNELS; k++) begin : g_ramp
+    always @(ramp_deposit) begin
+      dut.u_core.g_channel[k].u_channel.profile_ramp = ramp_value[k];
+    end
+
+    assign ramp_seen[k] = dut.u_core.g_channel[k].u_channel.profile_ramp;
+  end
+
+  // Sums over samples 0 to 255 with and without a ramp left at value in
+  // every group before the first epoch centre
+  task automatic stale_head(input snapshot_t words, input config_t cfg,
+                            input correction_t correction, input logic [21:0] value,
+                            output sums_t head, output sums_t head_stale);
+    correction_t stale;
+
+    stale = correction;
+    for (int g = 0; g < HEAD_GROUPS; g++) begin
+      stale[g] = correction[g] + value[21:6];
+    end
+    correlate_range(words, cfg, correction, 0, EPOCH_SAMPLES / 2, head);
+    correlate_range(words, cfg, stale, 0, EPOCH_SAMPLES / 2, head_stale);
+  endtask
+
+  task automatic run_e3();
+    scene_t       scene;
+    snapshot_t    words;
+    config_t      reference;
+    config_t      channel [8];
+    epoch_sums_t  sum_i;
+    epoch_sums_t  sum_q;
+    profile_t     angle;
+    profile_t     profile;
+    logic [23:0]  wander;
+    logic [15:0]  phase0;
+    correction_t  correction;
+    sums_t        expected [8];
+    sums_t        head [8];
+    sums_t        head_stale [8];
+    logic [63:0]  seen [$];
+    logic [31:0]  status;
+    logic [15:0]  shift;
+    real          func_period;
+    int           attempts;
+    int           length;
+    int           differ [6];
+    bit           wrong;
+    bit           stale_match;
+    int           wrong_channels;
+    int           stale_channels;
+
+    workload_scene(scene);
+    synthesize(scene, words);
+    workload_channels(reference, channel);
+
+    // Every channel runs, so that every ramp reaches the correction
+    for (int ch = 0; ch < N_CHANNELS; ch++) begin
+      channel[ch].ctrl[8] = 1'b1;
+    end
+
+    // Model
+    estimate(words, reference, sum_i, sum_q, angle, profile, wander, phase0);
+    profile_table(profile, correction);
+    for (int ch = 0; ch < N_CHANNELS; ch++) begin
+      channel_sums(words, channel[ch], profile, expected[ch]);
+    end
+
+    // Ramp values. A value that moves the replica by less than an eighth of a
+    // turn changes the octant of only some samples, and one whose stale sums
+    // over samples 0 to 255 equal the true ones cannot show the erratum, so
+    // both are drawn again.
+    for (int ch = 0; ch < N_CHANNELS; ch++) begin
+      attempts = 0;
+      do begin
+        attempts++;
+        ramp_value[ch] = 22'($urandom);
+        shift          = ramp_value[ch][21:6];
+        stale_head(words, channel[ch], correction, ramp_value[ch], head[ch], head_stale[ch]);
+      end while ((shift < 16'h2000 || shift > 16'hE000 || head[ch] == head_stale[ch]) &&
+                 attempts < 64);
+      check(head[ch] != head_stale[ch],
+            $sformatf("channel %0d: no ramp value in %0d draws moves the sums", ch, attempts));
+      $display("e3 channel %0d: profile_ramp %h, replica moved by %0d of 65536 in samples 0 to 255",
+               ch, ramp_value[ch], shift);
+    end
+
+    // Capture and configuration
+    power_on();
+    host_write(ADDR_CONFIG, IRQ_CAPTURE | IRQ_PASS);
+    host_patient = 1'b1;
+    capture(words, 1'b0);
+    host_patient = 1'b0;
+    host_write(ADDR_COMMAND, CLEAR_DONE);
+    check_snapshot_words(words, '{0, 1, 7, 8, 1023, 2045});
+    write_config(ADDR_REFERENCE, reference);
+    for (int ch = 0; ch < N_CHANNELS; ch++) begin
+      write_config(channel_address(ch, 0), channel[ch]);
+    end
+
+    // Scan load on the tester clock. TEST_MODE and SCAN_EN change a quarter
+    // period after CLK falls, away from every edge. RST_N and TRST_N stay high.
+    func_period = clk_period;
+    @(negedge CLK);
+    clk_period = TEST_PERIOD;
+    @(negedge CLK);
+    #(clk_period * 0.25ns);
+    TEST_MODE = 1'b1;
+    @(negedge CLK);
+    #(clk_period * 0.25ns);
+    SCAN_EN = 1'b1;
+    repeat (SHIFT_CYCLES) begin
+      @(posedge CLK);
+    end
+    @(negedge CLK);
+    #(clk_period * 0.25ns);
+    SCAN_EN = 1'b0;
+
+    // Deposit point: one cycle after SCAN_EN falls and before TEST_MODE
+    // falls, with CLK low, where the last shift or capture edge of a real load
+    // leaves the register. The other flops keep the state from before the
+    // load, which stands for a pattern that reloads them as they were.
+    @(negedge CLK);
+    #(clk_period * 0.25ns);
+    -> ramp_deposit;
+    @(posedge CLK);
+    for (int ch = 0; ch < N_CHANNELS; ch++) begin
+      check_value($sformatf("channel %0d profile_ramp after the deposit", ch),
+                  64'(ramp_seen[ch]), 64'(ramp_value[ch]));
+    end
+    @(negedge CLK);
+    #(clk_period * 0.25ns);
+    TEST_MODE = 1'b0;
+
+    // Functional pass with no RST_N pulse after the load
+    @(negedge CLK);
+    clk_period = func_period;
+    u_jtag.align();
+    seq_status(status);
+    check(!status[SEQ_BUSY] && !status[SEQ_REJECTED] && !status[SEQ_DROPPED],
+          $sformatf("STATUS %h after leaving TEST_MODE", status));
+    run_pass(length);
+    check_value("pass length after TEST_MODE", 64'(length), 64'(PASS_LENGTH));
+    expect_register("WANDER after TEST_MODE", ADDR_WANDER, 64'(signed'(wander)));
+    expect_register("PHASE0 after TEST_MODE", ADDR_PHASE0, 64'(phase0));
+
+    // Every channel against the model. Samples 256 onward are corrected alike
+    // with and without the erratum, so a difference that equals the stale sums
+    // over samples 0 to 255 minus the true ones lies in those samples alone.
+    wrong_channels = 0;
+    stale_channels = 0;
+    for (int ch = 0; ch < N_CHANNELS; ch++) begin
+      read_sums(ch, seen);
+      check_sums(ch, seen, expected[ch], "e3 pass");
+      wrong       = 1'b0;
+      stale_match = 1'b1;
+      for (int r = 0; r < 6; r++) begin
+        differ[r]   = seen_sum(seen[r]) - expected[ch][r];
+        wrong       = wrong || (differ[r] != 0);
+        stale_match = stale_match && (differ[r] == head_stale[ch][r] - head[ch][r]);
+      end
+      wrong_channels += wrong;
+      stale_channels += wrong && stale_match;
+      $display("e3 channel %0d result minus model: %0d %0d %0d %0d %0d %0d (EI EQ PI PQ LI LQ)",
+               ch, differ[0], differ[1], differ[2], differ[3], differ[4], differ[5]);
+      $display("e3 channel %0d stale ramp over samples 0 to 255 would give: %0d %0d %0d %0d %0d %0d",
+               ch, head_stale[ch][0] - head[ch][0], head_stale[ch][1] - head[ch][1],
+               head_stale[ch][2] - head[ch][2], head_stale[ch][3] - head[ch][3],
+               head_stale[ch][4] - head[ch][4], head_stale[ch][5] - head[ch][5]);
+    end
+    $display("e3: %0d of %0d channels differ from the model, %0d of them exactly as a stale ramp in samples 0 to 255",
+             wrong_channels, N_CHANNELS, stale_channels);
+    $display("FIGURE e3_wrong_channels %0d", wrong_channels);
+  endtask
+
+  // ==========================================================================
   // Run selection and watchdog
   // ==========================================================================
 
@@ -2760,7 +2949,8 @@
     end
     $display("run %s, CLK period %.3f ns, %0d channels", test_name, clk_period, N_CHANNELS);
     if (!(test_name inside {"workload", "latency", "tap", "host", "reset_core", "reset_tap",
-                            "reset_both", "wander", "recapture", "testmode", "outcomes"})) begin
+                            "reset_both", "wander", "recapture", "testmode", "outcomes",
+                            "e3"})) begin
       fail($sformatf("unknown run %s", test_name));
       finish_run();
     end
@@ -2865,6 +3055,14 @@
     end
   end
 
+  initial begin
+    wait (run_started);
+    if (test_name == "e3") begin
+      run_e3();
+      finish_run();
+    end
+  end
+
   // Simulated time, far above what each run needs
   initial begin
     realtime limit;
@@ -2878,6 +3076,7 @@
       "reset_tap":  limit = 12ms;
       "testmode":   limit = 8ms;
       "outcomes":   limit = 6ms;
+      "e3":         limit = 6ms;
       default:      limit = 4ms;
     endcase
     #(limit);
