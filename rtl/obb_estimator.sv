// ============================================================================
// obb_estimator.sv : reference correlator, epoch phase and wander
// ============================================================================

module obb_estimator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        est_start,
  input  logic        pass_parity,

  input  logic        est_rvalid,
  input  logic [63:0] est_rdata,
  input  logic [10:0] est_index,
  output logic        est_in_valid,

  output logic        prof_we,
  output logic [6:0]  prof_waddr,
  output logic [15:0] prof_wdata,

  input  logic        est_host_req,
  input  logic        est_host_we,
  input  logic [8:0]  est_host_addr,
  input  logic [31:0] est_host_wdata,
  output logic        est_host_ack,
  output logic [63:0] est_host_rdata
);

  // Host request input stage
  // The host decode sits at the core centre and this unit in the north strip,
  // so the request is registered here before it reaches any logic.
  logic        host_req_q;
  logic        host_we_q;
  logic [8:0]  host_addr_q;
  logic [31:0] host_wdata_q;
  logic        host_request_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      host_req_q <= 1'b0;
    else
      host_req_q <= est_host_req;
  end

  // Host request, 42 flops, loads in 0.004% of workload cycles
  obb_clock_gate u_gate_host_request (
    .clk     (clk),
    .enable  (est_host_req),
    .scan_en (scan_en),
    .gclk    (host_request_clk)
  );

  always_ff @(posedge host_request_clk or negedge rst_n) begin
    if (!rst_n) begin
      host_we_q    <= 1'b0;
      host_addr_q  <= '0;
      host_wdata_q <= '0;
    end else begin
      if (est_host_req) begin
        host_we_q    <= est_host_we;
        host_addr_q  <= est_host_addr;
        host_wdata_q <= est_host_wdata;
      end
    end
  end


  localparam logic [10:0] LAST_WORD  = 11'(obb_pkg::SNAPSHOT_WORDS - 1);
  localparam logic [14:0] BIT_GROUPS = 15'(obb_pkg::BIT_SAMPLES / 8);

  // Reference configuration
  logic [4:0]  prn;
  logic [31:0] code_phase;
  logic [31:0] code_rate;
  logic [31:0] carr_phase;
  logic [31:0] carr_freq;
  logic [16:0] boundary;
  logic [2:0]  data_bits;

  // Pass working state
  logic        active;
  logic [2:0]  boundary_offset;
  logic [13:0] first_group;
  logic [14:0] second_group;
  logic [2:0]  pass_data_bits;

  // Input register
  logic        in_valid_q;
  logic [10:0] in_index_q;
  logic [63:0] in_word_q;
  logic        word_accepted;

  // Group issue
  logic [1:0]  group;
  logic        group_issue;
  logic [12:0] group_index;
  logic        epoch_first;
  logic        epoch_last;
  logic [6:0]  epoch_number;

  // Pipeline
  logic        valid_1;
  logic        valid_2;
  logic        valid_3;
  logic        first_1;
  logic        first_2;
  logic        first_3;
  logic        last_1;
  logic        last_2;
  logic        last_3;
  logic [15:0] samples_1;
  logic [15:0] samples_2;
  logic        first_before_1;
  logic        first_equal_1;
  logic        second_before_1;
  logic        second_equal_1;
  logic [7:0]  data_negate;
  logic [7:0]  data_negate_2;
  logic [15:0] carrier_phase [8];
  logic [2:0]  replica [8];
  logic [7:0]  chip_p;
  logic [7:0]  sample_i;
  logic [7:0]  sample_q;
  logic [7:0]  sign_negate;
  logic signed [2:0] mixed_i [8];
  logic signed [2:0] mixed_q [8];
  logic [4:0]  group_sum_i;
  logic [4:0]  group_sum_q;
  logic [4:0]  group_sum_i_3;
  logic [4:0]  group_sum_q_3;

  // Epoch sums, each half the prompt sum
  logic [10:0] epoch_i;
  logic [10:0] epoch_q;
  logic        epoch_done;
  logic [11:0] prompt_i;
  logic [11:0] prompt_q;

  // Phase and wander
  logic        cordic_done;
  logic [15:0] angle;
  logic [15:0] phase0;
  logic [15:0] previous_angle;
  logic [15:0] angle_step;
  logic        unwrap_add;
  logic [23:0] wander;

  // Host access
  logic        host_epoch_pending;
  logic [7:0]  host_epoch_addr;
  logic        host_epoch_go;
  logic        host_epoch_read_q;
  logic        host_epoch_data_q;

  // Epoch buffer
  logic        epoch_men;
  logic [7:0]  epoch_addr;
  logic [47:0] epoch_din;
  logic [47:0] epoch_dout;
  logic [47:0] epoch_dout_q;

  // Gated clocks
  logic        config_clk;
  logic        pass_clk;
  logic        input_clk;
  logic        epoch_sum_clk;
  logic        epoch_read_clk;
  logic        phase_clk;
  logic        host_epoch_clk;
  logic        host_read_clk;

  // ==========================================================================
  // Reference configuration registers
  // ==========================================================================

  // Reference configuration, 153 flops, loads no new value in the workload
  obb_clock_gate u_gate_config (
    .clk     (clk),
    .enable  (host_req_q && host_we_q && host_addr_q[8]),
    .scan_en (scan_en),
    .gclk    (config_clk)
  );

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      prn        <= '0;
      code_phase <= '0;
      code_rate  <= '0;
      carr_phase <= '0;
      carr_freq  <= '0;
      boundary   <= '0;
      data_bits  <= '0;
    end else if (host_req_q && host_we_q && host_addr_q[8]) begin
      case (host_addr_q[3:0])
        4'd0: prn        <= host_wdata_q[4:0];
        4'd1: code_phase <= host_wdata_q;
        4'd2: code_rate  <= host_wdata_q;
        4'd3: carr_phase <= host_wdata_q;
        4'd4: carr_freq  <= host_wdata_q;
        4'd5: begin
          boundary  <= host_wdata_q[16:0];
          data_bits <= host_wdata_q[26:24];
        end
      endcase
    end
  end

  // ==========================================================================
  // Pass control
  // ==========================================================================

  // A 20 ms bit is 5,115 whole groups, so both data boundaries share one
  // sample offset within their group.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active          <= 1'b0;
    end else if (est_start) begin
      active          <= 1'b1;
    end else if (word_accepted && (in_index_q == LAST_WORD)) begin
      active          <= 1'b0;
    end
  end

  // Pass boundaries, 35 flops, loads no new value in the workload
  obb_clock_gate u_gate_pass (
    .clk     (clk),
    .enable  (est_start),
    .scan_en (scan_en),
    .gclk    (pass_clk)
  );

  always_ff @(posedge pass_clk or negedge rst_n) begin
    if (!rst_n) begin
      boundary_offset <= '0;
      first_group     <= '0;
      second_group    <= '0;
      pass_data_bits  <= '0;
    end else if (est_start) begin
      boundary_offset <= boundary[2:0];
      first_group     <= boundary[16:3];
      second_group    <= {1'b0, boundary[16:3]} + BIT_GROUPS;
      pass_data_bits  <= data_bits;
    end
  end

  // ==========================================================================
  // Input register
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      in_valid_q <= 1'b0;
    else
      in_valid_q <= est_rvalid;
  end

  // Input word and index, 75 flops, loads in 1.1% of workload cycles
  obb_clock_gate u_gate_input (
    .clk     (clk),
    .enable  (est_rvalid),
    .scan_en (scan_en),
    .gclk    (input_clk)
  );

  always_ff @(posedge input_clk or negedge rst_n) begin
    if (!rst_n) begin
      in_index_q <= '0;
      in_word_q  <= '0;
    end else begin
      if (est_rvalid) begin
        in_index_q <= est_index;
        in_word_q  <= est_rdata;
      end
    end
  end

  assign est_in_valid  = in_valid_q;
  assign word_accepted = in_valid_q && active;

  // ==========================================================================
  // Stage 0: group issue
  // ==========================================================================

  // Four groups a word, one each cycle
  assign group_issue = word_accepted || (group != 2'd0);
  assign group_index = {in_index_q, group};
  assign epoch_first = (in_index_q[3:0] == 4'd0) && (group == 2'd0);
  assign epoch_last  = ((in_index_q[3:0] == 4'd15) || (in_index_q == LAST_WORD)) && (group == 2'd3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group           <= '0;
      epoch_number    <= '0;
      valid_1         <= 1'b0;
      first_1         <= 1'b0;
      last_1          <= 1'b0;
      samples_1       <= '0;
      first_before_1  <= 1'b0;
      first_equal_1   <= 1'b0;
      second_before_1 <= 1'b0;
      second_equal_1  <= 1'b0;
    end else begin
      valid_1         <= group_issue;
      first_1         <= group_issue && epoch_first;
      last_1          <= group_issue && epoch_last;
      samples_1       <= in_word_q[16 * group +: 16];
      first_before_1  <= {1'b0, group_index} < first_group;
      first_equal_1   <= {1'b0, group_index} == first_group;
      second_before_1 <= {2'b0, group_index} < second_group;
      second_equal_1  <= {2'b0, group_index} == second_group;
      if (group_issue) begin
        group <= group + 2'd1;
      end
      if (group_issue && epoch_last) begin
        epoch_number <= in_index_q[10:4];
      end
    end
  end

  // ==========================================================================
  // Stage 1: data sign, code and carrier advance
  // ==========================================================================

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      if (first_before_1 || (first_equal_1 && (i < boundary_offset)))
        data_negate[i] = pass_data_bits[0];
      else if (second_before_1 || (second_equal_1 && (i < boundary_offset)))
        data_negate[i] = pass_data_bits[1];
      else
        data_negate[i] = pass_data_bits[2];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_2       <= 1'b0;
      first_2       <= 1'b0;
      last_2        <= 1'b0;
      samples_2     <= '0;
      data_negate_2 <= '0;
    end else begin
      valid_2       <= valid_1;
      first_2       <= first_1;
      last_2        <= last_1;
      samples_2     <= samples_1;
      data_negate_2 <= data_negate;
    end
  end

  obb_carrier_gen u_carrier (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (est_start),
    .carr_phase (carr_phase),
    .carr_freq  (carr_freq),
    .advance    (valid_1),
    .phase_hi   (carrier_phase)
  );

  obb_code_gen u_code (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (est_start),
    .prn        (prn),
    .code_phase (code_phase),
    .code_rate  (code_rate),
    .advance    (valid_1),
    .seek_done  (),
    .chip_e     (),
    .chip_p     (chip_p),
    .chip_l     ()
  );

  // ==========================================================================
  // Stage 2: mixing and prompt group sums
  // ==========================================================================

  // The replica has no profile correction, and the prompt chip negates
  // exactly as a data bit does, so both go in as one sign.
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      sample_i[k]    = samples_2[2 * k];
      sample_q[k]    = samples_2[2 * k + 1];
      replica[k]     = carrier_phase[k][15:13];
      sign_negate[k] = data_negate_2[k] ^ chip_p[k];
    end
  end

  obb_mixer u_mixer (
    .s_i      (sample_i),
    .s_q      (sample_q),
    .ph       (replica),
    .data_neg (sign_negate),
    .m_i      (mixed_i),
    .m_q      (mixed_q)
  );

  // Mixed values are odd (2u + 1, u = v[2:1]), so a group sums to twice
  // (sum of u + 4), and the epoch sums keep that half.
  always_comb begin
    group_sum_i = 5'd4;
    group_sum_q = 5'd4;
    for (int k = 0; k < 8; k++) begin
      group_sum_i = group_sum_i + {{3{mixed_i[k][2]}}, mixed_i[k][2:1]};
      group_sum_q = group_sum_q + {{3{mixed_q[k][2]}}, mixed_q[k][2:1]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_3       <= 1'b0;
      first_3       <= 1'b0;
      last_3        <= 1'b0;
      group_sum_i_3 <= '0;
      group_sum_q_3 <= '0;
    end else begin
      valid_3       <= valid_2;
      first_3       <= first_2;
      last_3        <= last_2;
      group_sum_i_3 <= group_sum_i;
      group_sum_q_3 <= group_sum_q;
    end
  end

  // ==========================================================================
  // Stage 3: epoch sums
  // ==========================================================================

  // The sums of an epoch stand for one cycle after its last group, while
  // epoch_done is high, before the next epoch's first group replaces them.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      epoch_done <= 1'b0;
    else
      epoch_done <= valid_3 && last_3;
  end

  // Epoch sums, 22 flops, loads in 4.2% of workload cycles
  obb_clock_gate u_gate_epoch_sums (
    .clk     (clk),
    .enable  (valid_3),
    .scan_en (scan_en),
    .gclk    (epoch_sum_clk)
  );

  always_ff @(posedge epoch_sum_clk or negedge rst_n) begin
    if (!rst_n) begin
      epoch_i    <= '0;
      epoch_q    <= '0;
    end else begin
      if (valid_3 && first_3) begin
        epoch_i <= {{6{group_sum_i_3[4]}}, group_sum_i_3};
        epoch_q <= {{6{group_sum_q_3[4]}}, group_sum_q_3};
      end else if (valid_3) begin
        epoch_i <= epoch_i + {{6{group_sum_i_3[4]}}, group_sum_i_3};
        epoch_q <= epoch_q + {{6{group_sum_q_3[4]}}, group_sum_q_3};
      end
    end
  end

  assign prompt_i = {epoch_i, 1'b0};
  assign prompt_q = {epoch_q, 1'b0};

  // ==========================================================================
  // Epoch buffer
  // ==========================================================================

  // The estimator's write goes first, and a host read waits for the next cycle
  assign host_epoch_go = host_epoch_pending && !epoch_done;
  assign epoch_men     = epoch_done || host_epoch_go;
  assign epoch_addr    = epoch_done ? {pass_parity, epoch_number} : host_epoch_addr;
  assign epoch_din     = {{12{prompt_q[11]}}, prompt_q, {12{prompt_i[11]}}, prompt_i};

  obb_sram_epoch u_epoch (
    .clk  (clk),
    .men  (epoch_men),
    .wen  (epoch_done),
    .ren  (host_epoch_go),
    .addr (epoch_addr),
    .din  (epoch_din),
    .dout (epoch_dout)
  );

  // The read data register is clocked only in the cycle a host read's data
  // arrives, and it is read only in the cycle after.

  // Epoch read data, 48 flops, loads in 0.002% of workload cycles
  obb_clock_gate u_gate_epoch_read (
    .clk     (clk),
    .enable  (host_epoch_read_q),
    .scan_en (scan_en),
    .gclk    (epoch_read_clk)
  );

  always_ff @(posedge epoch_read_clk or negedge rst_n) begin
    if (!rst_n)
      epoch_dout_q <= '0;
    else
      epoch_dout_q <= epoch_dout;
  end

  // ==========================================================================
  // Epoch phase
  // ==========================================================================

  obb_cordic u_cordic (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .start   (epoch_done),
    .in_i    (prompt_i),
    .in_q    (prompt_q),
    .done    (cordic_done),
    .angle   (angle)
  );

  // Profile point and unwrap, 97 flops, loads in 0.14% of workload cycles
  obb_clock_gate u_gate_phase (
    .clk     (clk),
    .enable  (cordic_done || prof_we || unwrap_add),
    .scan_en (scan_en),
    .gclk    (phase_clk)
  );

  always_ff @(posedge phase_clk or negedge rst_n) begin
    if (!rst_n) begin
      prof_we        <= 1'b0;
      prof_waddr     <= '0;
      prof_wdata     <= '0;
      phase0         <= '0;
      previous_angle <= '0;
      angle_step     <= '0;
      unwrap_add     <= 1'b0;
      wander         <= '0;
    end else begin
      prof_we    <= cordic_done;
      unwrap_add <= 1'b0;
      if (cordic_done) begin
        prof_waddr     <= epoch_number;
        previous_angle <= angle;
        angle_step     <= angle - previous_angle;
        if (epoch_number == 7'd0) begin
          prof_wdata <= 16'd0;
          phase0     <= angle;
          wander     <= '0;
        end else begin
          prof_wdata <= angle - phase0;
          unwrap_add <= 1'b1;
        end
      end
      if (unwrap_add) begin
        wander <= wander + {{8{angle_step[15]}}, angle_step};
      end
    end
  end

  // ==========================================================================
  // Host access
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_epoch_pending <= 1'b0;
      host_epoch_read_q  <= 1'b0;
      host_epoch_data_q  <= 1'b0;
    end else begin
      if (host_req_q && !host_addr_q[8]) begin
        host_epoch_pending <= 1'b1;
      end else if (host_epoch_go) begin
        host_epoch_pending <= 1'b0;
      end
      host_epoch_read_q <= host_epoch_go;
      host_epoch_data_q <= host_epoch_read_q;
    end
  end

  // Host epoch address, 8 flops, loads in 0.002% of workload cycles
  obb_clock_gate u_gate_host_epoch (
    .clk     (clk),
    .enable  (host_req_q && !host_addr_q[8]),
    .scan_en (scan_en),
    .gclk    (host_epoch_clk)
  );

  always_ff @(posedge host_epoch_clk or negedge rst_n) begin
    if (!rst_n) begin
      host_epoch_addr <= '0;
    end else if (host_req_q && !host_addr_q[8]) begin
      host_epoch_addr <= host_addr_q[7:0];
    end
  end

  // Register reads answer in the cycle after the request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      est_host_ack <= 1'b0;
    else
      est_host_ack <= (host_req_q && host_addr_q[8]) || host_epoch_data_q;
  end

  // Host read data, 49 flops, loads in 0.003% of workload cycles
  obb_clock_gate u_gate_host_read (
    .clk     (clk),
    .enable  (host_epoch_data_q || (host_req_q && host_addr_q[8])),
    .scan_en (scan_en),
    .gclk    (host_read_clk)
  );

  always_ff @(posedge host_read_clk or negedge rst_n) begin
    if (!rst_n) begin
      est_host_rdata <= '0;
    end else begin
      if (host_epoch_data_q) begin
        est_host_rdata <= {16'd0, epoch_dout_q};
      end else if (host_req_q && host_addr_q[8]) begin
        case (host_addr_q[3:0])
          4'd0:    est_host_rdata <= {59'd0, prn};
          4'd1:    est_host_rdata <= {32'd0, code_phase};
          4'd2:    est_host_rdata <= {32'd0, code_rate};
          4'd3:    est_host_rdata <= {32'd0, carr_phase};
          4'd4:    est_host_rdata <= {32'd0, carr_freq};
          4'd5:    est_host_rdata <= {37'd0, data_bits, 7'd0, boundary};
          4'd8:    est_host_rdata <= {{40{wander[23]}}, wander};
          4'd9:    est_host_rdata <= {48'd0, phase0};
          default: est_host_rdata <= '0;
        endcase
      end
    end
  end

endmodule
