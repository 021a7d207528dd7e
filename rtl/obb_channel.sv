// ============================================================================
// obb_channel.sv : correlator channel, eight samples a cycle
// ============================================================================

module obb_channel (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rep_start,
  input  logic        rep_valid,
  input  logic [10:0] rep_index,
  input  logic [63:0] rep_word,
  input  logic [15:0] prof_lo,
  input  logic [15:0] prof_hi,
  input  logic        cfg_we,
  input  logic [2:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  input  logic [3:0]  res_sel,
  output logic [31:0] res_data,
  input  logic        scan_in,
  input  logic        scan_en,
  input  logic        test_mode,
  output logic        scan_out
);

  localparam logic [10:0] LAST_WORD  = 11'(obb_pkg::SNAPSHOT_WORDS - 1);
  localparam logic [14:0] BIT_GROUPS = 15'(obb_pkg::BIT_SAMPLES / 8);

  // Configuration
  logic [4:0]  prn;
  logic        enable;
  logic [31:0] code_phase;
  logic [31:0] code_rate;
  logic [31:0] carr_phase;
  logic [31:0] carr_freq;
  logic [16:0] boundary;
  logic [2:0]  data_bits;

  // Pass control
  logic        rep_start_q;
  logic        pass_load;
  logic        running;
  logic        last_word_seen;
  logic        pipeline_busy;
  logic        datapath_clk;

  // Input registers
  logic        rep_valid_q;
  logic [10:0] rep_index_q;
  logic [63:0] rep_word_q;
  logic [15:0] prof_lo_q;
  logic [15:0] prof_hi_q;

  // Group issue
  logic [1:0]  group;
  logic        group_issue;
  logic [12:0] group_index;
  logic [15:0] group_samples;
  logic        segment_start;
  logic [15:0] profile_slope;

  // Pass working state
  logic [2:0]  boundary_offset;
  logic [13:0] first_group;
  logic [14:0] second_group;
  logic [2:0]  pass_data_bits;

  // Pipeline
  logic        valid_1;
  logic        valid_2;
  logic        valid_3;
  logic        valid_4;
  logic [15:0] samples_1;
  logic [15:0] samples_2;
  logic [15:0] samples_3;
  logic [21:0] profile_ramp;
  logic [15:0] profile_base_1;
  logic [15:0] correction_2;
  logic        first_before_1;
  logic        first_equal_1;
  logic        second_before_1;
  logic        second_equal_1;
  logic        first_before_2;
  logic        first_equal_2;
  logic        second_before_2;
  logic        second_equal_2;
  logic [7:0]  data_negate;
  logic [7:0]  data_negate_3;
  logic [15:0] carrier_phase [8];
  logic [15:0] replica_sum [8];
  logic [2:0]  replica_3 [8];
  logic [7:0]  chip_e;
  logic [7:0]  chip_p;
  logic [7:0]  chip_l;
  logic [7:0]  chip_select [3];
  logic [7:0]  sample_i;
  logic [7:0]  sample_q;
  logic signed [2:0] mixed_i [8];
  logic signed [2:0] mixed_q [8];
  logic [1:0]  term;
  logic [4:0]  group_sum [6];
  logic [4:0]  group_sum_4 [6];

  // Results EI, EQ, PI, PQ, LI, LQ, each half the 24-bit sum
  logic [22:0] result [6];

  // ==========================================================================
  // Configuration registers
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prn        <= '0;
      enable     <= 1'b0;
      code_phase <= '0;
      code_rate  <= '0;
      carr_phase <= '0;
      carr_freq  <= '0;
      boundary   <= '0;
      data_bits  <= '0;
    end else if (cfg_we) begin
      case (cfg_addr)
        3'd0: begin
          prn    <= cfg_wdata[4:0];
          enable <= cfg_wdata[8];
        end
        3'd1: code_phase <= cfg_wdata;
        3'd2: code_rate  <= cfg_wdata;
        3'd3: carr_phase <= cfg_wdata;
        3'd4: carr_freq  <= cfg_wdata;
        3'd5: begin
          boundary  <= cfg_wdata[16:0];
          data_bits <= cfg_wdata[26:24];
        end
        default: ;
      endcase
    end
  end

  // ==========================================================================
  // Pass control and datapath clock
  // ==========================================================================

  // The datapath clock runs from the load cycle until the last group has
  // left the pipeline, and never for a channel that is not enabled. Its
  // enable is a flop, so the working state loads one cycle after the start
  // pin register.
  assign pipeline_busy = rep_valid_q || (group != 2'd0) || valid_1 || valid_2 || valid_3 || valid_4;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rep_start_q    <= 1'b0;
      pass_load      <= 1'b0;
      running        <= 1'b0;
      last_word_seen <= 1'b0;
    end else begin
      rep_start_q <= rep_start;
      pass_load   <= rep_start_q;
      if (rep_start_q)
        running <= enable;
      else if (last_word_seen && !pipeline_busy)
        running <= 1'b0;
      if (rep_start_q)
        last_word_seen <= 1'b0;
      else if (rep_valid_q && (rep_index_q == LAST_WORD))
        last_word_seen <= 1'b1;
    end
  end

  obb_clock_gate u_clock_gate (
    .clk     (clk),
    .enable  (running),
    .scan_en (scan_en),
    .gclk    (datapath_clk)
  );

  assign scan_out = 1'b0;

  // ==========================================================================
  // Input registers
  // ==========================================================================

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      rep_valid_q <= 1'b0;
      rep_index_q <= '0;
      rep_word_q  <= '0;
      prof_lo_q   <= '0;
      prof_hi_q   <= '0;
    end else begin
      rep_valid_q <= rep_valid;
      if (rep_valid) begin
        rep_index_q <= rep_index;
        rep_word_q  <= rep_word;
        prof_lo_q   <= prof_lo;
        prof_hi_q   <= prof_hi;
      end
    end
  end

  // ==========================================================================
  // Pass working state
  // ==========================================================================

  // A 20 ms bit is a whole number of groups, so both boundaries share the
  // sample offset within their group.
  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      boundary_offset <= '0;
      first_group     <= '0;
      second_group    <= '0;
      pass_data_bits  <= '0;
    end else if (pass_load) begin
      boundary_offset <= boundary[2:0];
      first_group     <= boundary[16:3];
      second_group    <= {1'b0, boundary[16:3]} + BIT_GROUPS;
      pass_data_bits  <= data_bits;
    end
  end

  // ==========================================================================
  // Stage 0: group issue
  // ==========================================================================

  // A word stays in the input register for four cycles, one group a cycle.
  // A scan load or a capture cycle can stop the datapath clock part-way
  // through a word, so pass_load clears the group count and every valid bit
  // (erratum E6). The first datapath edge of a pass is the one after the
  // load cycle, which still sees pass_load. Groups are dropped only while
  // pass_load is high, and the sequencer issues none there.
  assign group_issue   = rep_valid_q || (group != 2'd0);
  assign group_index   = {rep_index_q, group};
  assign group_samples = rep_word_q[16 * group +: 16];

  // Profile ramp, slope times offset / 8
  // The ramp restarts at each epoch centre, and words 2040 to 2045 restart it
  // with a zero slope. A scan load or a capture cycle can still leave any
  // value in it, so pass_load clears it (erratum E3). The clear wins over a
  // group step, but the first group of a pass issues 1,155 cycles after
  // pass_load, so no step is lost.
  assign segment_start = rep_index_q[3] && (rep_index_q[2:0] == 3'd0) && (group == 2'd0);
  assign profile_slope = prof_hi_q - prof_lo_q;

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      group           <= '0;
      valid_1         <= 1'b0;
      samples_1       <= '0;
      profile_base_1  <= '0;
      profile_ramp    <= '0;
      first_before_1  <= 1'b0;
      first_equal_1   <= 1'b0;
      second_before_1 <= 1'b0;
      second_equal_1  <= 1'b0;
    end else begin
      valid_1         <= group_issue && !pass_load;
      samples_1       <= group_samples;
      profile_base_1  <= prof_lo_q;
      first_before_1  <= {1'b0, group_index} < first_group;
      first_equal_1   <= {1'b0, group_index} == first_group;
      second_before_1 <= {2'b0, group_index} < second_group;
      second_equal_1  <= {2'b0, group_index} == second_group;
      if (group_issue) begin
        group <= group + 2'd1;
        if (segment_start)
          profile_ramp <= '0;
        else
          profile_ramp <= profile_ramp + {{6{profile_slope[15]}}, profile_slope};
      end
      if (pass_load)
        profile_ramp <= '0;
      if (pass_load)
        group <= '0;
    end
  end

  // ==========================================================================
  // Stage 1: profile correction, carrier advance
  // ==========================================================================

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_2         <= 1'b0;
      samples_2       <= '0;
      correction_2    <= '0;
      first_before_2  <= 1'b0;
      first_equal_2   <= 1'b0;
      second_before_2 <= 1'b0;
      second_equal_2  <= 1'b0;
    end else begin
      valid_2         <= valid_1 && !pass_load;
      samples_2       <= samples_1;
      correction_2    <= profile_base_1 + profile_ramp[21:6];
      first_before_2  <= first_before_1;
      first_equal_2   <= first_equal_1;
      second_before_2 <= second_before_1;
      second_equal_2  <= second_equal_1;
    end
  end

  obb_carrier_gen u_carrier (
    .clk        (datapath_clk),
    .rst_n      (rst_n),
    .start      (pass_load),
    .carr_phase (carr_phase),
    .carr_freq  (carr_freq),
    .advance    (valid_1),
    .phase_hi   (carrier_phase)
  );

  // ==========================================================================
  // Stage 2: replica phase, data sign, code advance
  // ==========================================================================

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      replica_sum[i] = carrier_phase[i] + correction_2;
      if (first_before_2 || (first_equal_2 && (i < boundary_offset)))
        data_negate[i] = pass_data_bits[0];
      else if (second_before_2 || (second_equal_2 && (i < boundary_offset)))
        data_negate[i] = pass_data_bits[1];
      else
        data_negate[i] = pass_data_bits[2];
    end
  end

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_3       <= 1'b0;
      samples_3     <= '0;
      data_negate_3 <= '0;
      for (int i = 0; i < 8; i++)
        replica_3[i] <= '0;
    end else begin
      valid_3       <= valid_2 && !pass_load;
      samples_3     <= samples_2;
      data_negate_3 <= data_negate;
      for (int i = 0; i < 8; i++)
        replica_3[i] <= replica_sum[i][15:13];
    end
  end

  obb_code_gen u_code (
    .clk        (datapath_clk),
    .rst_n      (rst_n),
    .start      (pass_load),
    .prn        (prn),
    .code_phase (code_phase),
    .code_rate  (code_rate),
    .advance    (valid_2),
    .seek_done  (),
    .chip_e     (chip_e),
    .chip_p     (chip_p),
    .chip_l     (chip_l)
  );

  // ==========================================================================
  // Stage 3: mixing, code wipe-off, group sums
  // ==========================================================================

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      sample_i[k] = samples_3[2 * k];
      sample_q[k] = samples_3[2 * k + 1];
    end
  end

  obb_mixer u_mixer (
    .s_i      (sample_i),
    .s_q      (sample_q),
    .ph       (replica_3),
    .data_neg (data_negate_3),
    .m_i      (mixed_i),
    .m_q      (mixed_q)
  );

  // Every mixed value is odd, v = 2u + 1 with u = v[2:1], so a code chip of 1
  // negates it by inverting u. Eight values sum to 2 x (sum of u + 4), and the
  // accumulators keep half of each result.
  always_comb begin
    chip_select[0] = chip_e;
    chip_select[1] = chip_p;
    chip_select[2] = chip_l;
    term           = '0;
    for (int r = 0; r < 6; r++) begin
      group_sum[r] = 5'd4;
      for (int k = 0; k < 8; k++) begin
        if (r % 2 == 0)
          term = mixed_i[k][2:1] ^ {2{chip_select[r / 2][k]}};
        else
          term = mixed_q[k][2:1] ^ {2{chip_select[r / 2][k]}};
        group_sum[r] = group_sum[r] + {{3{term[1]}}, term};
      end
    end
  end

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_4 <= 1'b0;
      for (int r = 0; r < 6; r++)
        group_sum_4[r] <= '0;
    end else begin
      valid_4 <= valid_3 && !pass_load;
      for (int r = 0; r < 6; r++)
        group_sum_4[r] <= group_sum[r];
    end
  end

  // ==========================================================================
  // Stage 4: accumulators
  // ==========================================================================

  // Results stay on the free clock because the host reads them between passes.
  // A valid_4 left high by a test mode never clears while the datapath clock
  // is stopped, so only a running channel adds (erratum E6). A channel not
  // enabled then holds its results at 0.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int r = 0; r < 6; r++)
        result[r] <= '0;
    end else if (pass_load) begin
      for (int r = 0; r < 6; r++)
        result[r] <= '0;
    end else if (valid_4 && running) begin
      for (int r = 0; r < 6; r++)
        result[r] <= result[r] + {{18{group_sum_4[r][4]}}, group_sum_4[r]};
    end
  end

  // ==========================================================================
  // Readback
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      res_data <= '0;
    else begin
      case (res_sel)
        4'd0:    res_data <= {23'b0, enable, 3'b0, prn};
        4'd1:    res_data <= code_phase;
        4'd2:    res_data <= code_rate;
        4'd3:    res_data <= carr_phase;
        4'd4:    res_data <= carr_freq;
        4'd5:    res_data <= {5'b0, data_bits, 7'b0, boundary};
        4'd8:    res_data <= {{8{result[0][22]}}, result[0], 1'b0};
        4'd9:    res_data <= {{8{result[1][22]}}, result[1], 1'b0};
        4'd10:   res_data <= {{8{result[2][22]}}, result[2], 1'b0};
        4'd11:   res_data <= {{8{result[3][22]}}, result[3], 1'b0};
        4'd12:   res_data <= {{8{result[4][22]}}, result[4], 1'b0};
        4'd13:   res_data <= {{8{result[5][22]}}, result[5], 1'b0};
        default: res_data <= '0;
      endcase
    end
  end

endmodule
