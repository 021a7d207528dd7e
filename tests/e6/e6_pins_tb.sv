// ============================================================================
// e6_pins_tb.sv : erratum E6 channel testbench at the pins
// ============================================================================

`timescale 1ns / 1ps

module e6_pins_tb;

  `include "e6_channel.svh"

  // ==========================================================================
  // Stopped state from the pins
  // ==========================================================================

  localparam int OPEN_EDGES = 8;

  // SCAN_EN holds the clock gate open, so words on the replay bus during a
  // TEST_MODE interval walk into the datapath. Words 19 and 20 arrive four
  // cycles apart, and SCAN_EN falls after eight rising edges with CLK low,
  // which stops the datapath clock in the stopped state.
  task automatic test_interval(input bit stopped, input string what);
    string replay_words = "words 19 and 20 on the replay bus";

    @(negedge clk);
    clk_period = TEST_PERIOD;
    @(negedge clk);
    #(clk_period * 0.25ns);
    test_mode = 1'b1;
    in_test   = 1'b1;
    @(negedge clk);
    #(clk_period * 0.25ns);
    scan_en = 1'b1;
    for (int edge_count = 0; edge_count < OPEN_EDGES; edge_count++) begin
      if (stopped && (edge_count % WORD_CYCLES == 0)) begin
        rep_valid = 1'b1;
        rep_index = (edge_count == 0) ? STOP_INDEX - 11'd1 : STOP_INDEX;
        rep_word  = (edge_count == 0) ? STOP_PREVIOUS : STOP_WORD;
        prof_lo   = STOP_PROFILE;
        prof_hi   = STOP_PROFILE;
      end
      @(negedge clk);
      rep_valid = 1'b0;
    end
    #(clk_period * 0.25ns);
    scan_en = 1'b0;
    $display("e6 %s: SCAN_EN high for rising edges 2 to %0d of the TEST_MODE interval, %s", what,
             test_edges, stopped ? replay_words : "no word");

    @(negedge clk);
    #(clk_period * 0.25ns);
    test_mode = 1'b0;
    in_test   = 1'b0;
    @(negedge clk);
    clk_period = FUNC_PERIOD;
    test_edges = 0;
  endtask

  task automatic setup();
  endtask

  task automatic final_checks();
  endtask

endmodule
