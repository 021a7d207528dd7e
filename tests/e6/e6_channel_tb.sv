// ============================================================================
// e6_channel_tb.sv : erratum E6 channel testbench, deposit or scan load
// ============================================================================

`timescale 1ns / 1ps

module e6_channel_tb;

  `include "e6_channel.svh"

`ifdef E6_NETLIST

  // --------------------------------------------------------------------------
  // Netlist: scan load of the traced chain
  // --------------------------------------------------------------------------

  // ELEMENTS and LOAD_CYCLES of the traced chain
  `include "e6_scan_sizes.svh"

  int    load_cycle [ELEMENTS];
  bit    inversion  [ELEMENTS];
  string register   [ELEMENTS];
  int    bit_index  [ELEMENTS];
  string flop_name  [ELEMENTS];
  bit    flop_value [ELEMENTS];
  bit    flop_state [ELEMENTS];
  bit    load_stream [LOAD_CYCLES];

  // read_flops reaches into the netlist by name
  `include "e6_scan_flops.svh"

  task automatic read_table(input string path);
    int handle;
    int fields;
    int in_bit;

    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail($sformatf("cannot open %s", path));
      $finish;
    end
    for (int g = 0; g < ELEMENTS; g++) begin
      fields = $fscanf(handle, "%d %d %s %d %s\n", load_cycle[g], in_bit, register[g],
                       bit_index[g], flop_name[g]);
      if (fields != 5) begin
        fail($sformatf("%s line %0d unreadable", path, g + 1));
        $finish;
      end
      inversion[g] = in_bit[0];
    end
    $fclose(handle);
  endtask

  // Value of a flop in the stopped state. Every flop outside that state is
  // loaded at its reset value, 0, and the configuration is written again
  // after the load.
  function automatic bit stopped_value(input string name, input int index);
    case (name)
      "running":     return STOP_RUNNING;
      "group":       return STOP_GROUP[index];
      "rep_valid_q": return STOP_REP_VALID_Q;
      "rep_index_q": return STOP_INDEX[index];
      "rep_word_q":  return STOP_WORD[index];
      "prof_lo_q":   return STOP_PROFILE[index];
      "prof_hi_q":   return STOP_PROFILE[index];
      "valid_1":     return STOP_VALID[0];
      "valid_2":     return STOP_VALID[1];
      "valid_3":     return STOP_VALID[2];
      "valid_4":     return STOP_VALID[3];
      "group_sum_4": return STOP_GROUP_SUM[index % 5];
      default:       return 1'b0;
    endcase
  endfunction

  // Shift with SCAN_IN changed 5 ns after each rising edge, then stop CLK low
  // after the last shift edge, so that SCAN_EN and TEST_MODE fall with no
  // capture edge and the channel leaves test mode in exactly the loaded state.
  // RST_N stays high.
  task automatic test_interval(input bit stopped, input string what);
    int    loaded_stopped = 0;
    string stopped_text   = "at the stopped state";

    for (int g = 0; g < ELEMENTS; g++) begin
      flop_value[g] = stopped ? stopped_value(register[g], bit_index[g]) : 1'b0;
      load_stream[load_cycle[g]] = flop_value[g] ^ inversion[g];
      loaded_stopped += (register[g] != "-");
    end

    @(negedge clk);
    clk_period = TEST_PERIOD;
    @(negedge clk);
    #(clk_period * 0.25ns);
    test_mode = 1'b1;
    in_test   = 1'b1;
    @(negedge clk);
    #(clk_period * 0.25ns);
    scan_en = 1'b1;
    for (int k = 0; k < LOAD_CYCLES; k++) begin
      @(posedge clk);
      #(5ns);
      scan_in = load_stream[k];
    end
    @(negedge clk);
    clk_running = 1'b0;
    #(clk_period * 0.25ns);

    read_flops();
    for (int g = 0; g < ELEMENTS; g++) begin
      if (flop_state[g] !== flop_value[g]) begin
        fail($sformatf("load: %s holds %0d, %0d shifted in", flop_name[g], flop_state[g],
                       flop_value[g]));
      end
    end
    $display("e6 %s: %0d flops shifted in %0d load cycles, the %0d flops of the stopped registers %s, last shift at rising edge %0d of the TEST_MODE interval",
             what, ELEMENTS, LOAD_CYCLES, loaded_stopped,
             stopped ? stopped_text : "at 0", test_edges);

    scan_en = 1'b0;
    scan_in = 1'b0;
    #(clk_period * 0.25ns);
    test_mode = 1'b0;
    in_test   = 1'b0;
    #(clk_period * 0.25ns);
    clk_period  = FUNC_PERIOD;
    clk_running = 1'b1;
    test_edges  = 0;
  endtask

  task automatic setup();
    string path;

    if (!$value$plusargs("table=%s", path)) begin
      fail("plusarg +table missing");
      $finish;
    end
    read_table(path);
  endtask

  task automatic final_checks();
  endtask

`else

  // --------------------------------------------------------------------------
  // RTL: deposit of the stopped state
  // --------------------------------------------------------------------------

  // As many shift edges as the routed chain of 1,140 flops takes
  localparam int LOAD_CYCLES = 1141;

  event deposit;

  always @(deposit) begin
    dut.running     = STOP_RUNNING;
    dut.group       = STOP_GROUP;
    dut.rep_valid_q = STOP_REP_VALID_Q;
    dut.rep_index_q = STOP_INDEX;
    dut.rep_word_q  = STOP_WORD;
    dut.prof_lo_q   = STOP_PROFILE;
    dut.prof_hi_q   = STOP_PROFILE;
    dut.valid_1     = STOP_VALID[0];
    dut.valid_2     = STOP_VALID[1];
    dut.valid_3     = STOP_VALID[2];
    dut.valid_4     = STOP_VALID[3];
    for (int r = 0; r < 6; r++) begin
      dut.group_sum_4[r] = STOP_GROUP_SUM;
    end
  end

  // The first datapath edge of every pass must see pass_load, or the clear
  // of the stopped state would come after the first group
  bit first_edge_due = 1'b0;
  int first_edges    = 0;

  always @(posedge clk) begin
    if (dut.rep_start_q) begin
      first_edge_due <= 1'b1;
    end
  end

  always @(posedge dut.datapath_clk) begin
    if (first_edge_due) begin
      first_edges++;
      if (!dut.pass_load) begin
        fail("first datapath edge of a pass without pass_load");
      end
      first_edge_due <= 1'b0;
    end
  end

  // Rising edge 1 of the interval precedes SCAN_EN, edges 2 to 1,142 shift,
  // and edge 1,143 is a capture edge with SCAN_EN low and the datapath clock
  // gated off. The deposit is made with CLK low after edge 1,143, where a
  // real load leaves the flops, and TEST_MODE falls after edge 1,144. RST_N
  // stays high.
  task automatic test_interval(input bit stopped, input string what);
    @(negedge clk);
    clk_period = TEST_PERIOD;
    @(negedge clk);
    #(clk_period * 0.25ns);
    test_mode = 1'b1;
    in_test   = 1'b1;
    @(negedge clk);
    #(clk_period * 0.25ns);
    scan_en = 1'b1;
    repeat (LOAD_CYCLES) begin
      @(posedge clk);
    end
    @(negedge clk);
    #(clk_period * 0.25ns);
    scan_en = 1'b0;

    @(negedge clk);
    #(clk_period * 0.25ns);
    if (stopped) begin
      -> deposit;
      #(1ps);
      check_value("running after the deposit", 64'(dut.running), 64'(STOP_RUNNING));
      check_value("group after the deposit", 64'(dut.group), 64'(STOP_GROUP));
      check_value("rep_word_q after the deposit", dut.rep_word_q, STOP_WORD);
      check_value("valid bits after the deposit",
                  64'({dut.valid_4, dut.valid_3, dut.valid_2, dut.valid_1}), 64'(STOP_VALID));
      $display("e6 %s: deposit at CLK low after rising edge %0d of the TEST_MODE interval, running %0d, group %0d, rep_valid_q %0d, rep_index_q %0d, rep_word_q %h, prof_lo_q and prof_hi_q %h, valid_4 to valid_1 %b, group_sum_4 %0d in all six",
               what, test_edges, STOP_RUNNING, STOP_GROUP, STOP_REP_VALID_Q, STOP_INDEX,
               STOP_WORD, STOP_PROFILE, STOP_VALID, STOP_GROUP_SUM);
    end else begin
      $display("e6 %s: no deposit, %0d rising edges in the TEST_MODE interval so far", what,
               test_edges);
    end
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
    check_value("first datapath edges seen", 64'(first_edges), 64'(3));
  endtask

`endif

endmodule
