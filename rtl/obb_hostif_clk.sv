// ============================================================================
// obb_hostif_clk.sv : clk half of the host crossing and decode
// ============================================================================

module obb_hostif_clk (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        trst_pad_n,
  input  logic        tck_core_running,

  input  logic        req_level,
  input  logic        host_write_q,
  input  logic [15:0] host_addr_q,
  input  logic [63:0] host_wdata_q,
  output logic        ack_level,
  output logic [63:0] rdata_q,

  output logic        host_req,
  output logic        host_we,
  output logic [10:0] host_addr,
  output logic [63:0] host_wdata,
  input  logic        host_gnt,
  input  logic        host_rvalid,
  input  logic [63:0] host_rdata,

  output logic        est_host_req,
  output logic        est_host_we,
  output logic [8:0]  est_host_addr,
  output logic [31:0] est_host_wdata,
  input  logic        est_host_ack,
  input  logic [63:0] est_host_rdata,

  output logic        prof_host_req,
  output logic [6:0]  prof_host_addr,
  input  logic        prof_host_ack,
  input  logic [15:0] prof_host_rdata,

  output logic        seq_host_req,
  output logic        seq_host_we,
  output logic [2:0]  seq_host_addr,
  output logic [31:0] seq_host_wdata,
  input  logic        seq_host_ack,
  input  logic [63:0] seq_host_rdata,
  output logic        seq_drop_set,

  output logic [obb_pkg::N_CHANNELS-1:0]        cfg_we,
  output logic [2:0]                            cfg_addr,
  output logic [31:0]                           cfg_wdata,
  output logic [3:0]                            res_sel,
  input  logic [obb_pkg::N_CHANNELS-1:0][31:0]  res_data
);

  // Access states
  localparam logic [1:0] RESET_EXIT = 2'd0;
  localparam logic [1:0] IDLE       = 2'd1;
  localparam logic [1:0] ISSUE      = 2'd2;
  localparam logic [1:0] WAIT       = 2'd3;

  (* fsm_encoding = "none" *)
  logic [1:0]    state;
  logic          req_synced;
  logic [1:0]    req_delay;
  logic          req_seen;
  logic          tap_running;
  logic          tap_in_reset;
  logic          tck_running;
  logic          tck_in_reset;
  logic          tck_reset_seen;
  logic          start;
  logic          adopt;
  logic          done;

  logic          write_q;
  logic [15:0]   address_q;
  logic [63:0]   wdata_q;
  logic          request_clk;
  logic          read_clk;

  logic          target_snapshot;
  logic          target_epoch;
  logic          target_profile;
  logic          target_sequencer;
  logic          target_estimator;
  logic          target_channel;
  logic          estimator_register;
  logic          estimator_writable;
  logic          channel_writable;
  logic [2:0]    channel;
  logic [31:0]   channel_word;
  logic [63:0]   read_result;
  logic          forward_estimator;
  logic          forward_profile;
  logic          write_granted;
  logic          wait_snapshot;
  logic          wait_estimator;
  logic          wait_profile;
  logic          wait_sequencer;
  logic          read_channel;

  // Request synchronizer and delay
  // These flops have no reset. They follow the request while the clk domain is in reset and
  // show its true value in the first cycle afterwards. The two delay stages keep a request
  // change caused by TRST_N behind the synchronized TRST_N.
  obb_sync u_req_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (req_level),
    .q     (req_synced)
  );

  always_ff @(posedge clk) begin
    req_delay <= {req_delay[0], req_synced};
  end

  assign req_seen = req_delay[1];

  // TAP reset state
  obb_sync u_trst_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (trst_pad_n),
    .q     (tap_running)
  );

  assign tap_in_reset = !tap_running;

  // Core reset state of the tck half
  // The tck half sees RST_N through its reset mark, on the second TCK rise after RST_N
  // begins, which can be after RST_N has ended and this half has left reset. The clk half
  // therefore stays in RESET_EXIT until it has seen the tck half's core_in_reset rise and
  // fall again. By then the tck half has lowered every request raised before its reset
  // entry and launches none until core_in_reset falls. It flags such a request in DROPPED
  // of HOST at its reset entry, unless TRST_N has cancelled that entry; the clk half then
  // flags it in status DROPPED (Dropped request, below).
  // These flops have no reset, so the clk half sees the true state in its first cycle.
  // In the test modes the tck half samples the RST_N pad and can miss a pulse given with
  // CLK stopped, so the clk half leaves RESET_EXIT after one cycle.
  obb_sync u_tck_reset_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (tck_core_running),
    .q     (tck_running)
  );

  assign tck_in_reset = !tck_running;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tck_reset_seen <= 1'b0;
    end else if (tck_in_reset) begin
      tck_reset_seen <= 1'b1;
    end
  end

  // Access sequence
  // In RESET_EXIT and IDLE the acknowledge follows the request unless an access starts.
  // That returns it to 0 after each access, and while TRST_N is seen, or until the tck
  // half has followed RST_N, it takes up a request unserved. The tck half flags a request
  // taken up in RESET_EXIT at its reset entry, and the clk half flags the others.
  assign start = (state == IDLE) && !tap_in_reset && req_seen && !ack_level;
  assign adopt = (state == RESET_EXIT) || ((state == IDLE) && !start);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= RESET_EXIT;
    end else begin
      case (state)
        RESET_EXIT: state <= (test_mode || (tck_reset_seen && !tck_in_reset)) ? IDLE : RESET_EXIT;
        IDLE:       state <= start ? ISSUE : IDLE;
        ISSUE:      state <= WAIT;
        WAIT:       state <= done ? IDLE : WAIT;
      endcase
    end
  end

  // Acknowledge level
  // On completion the acknowledge takes the synchronized request rather than 1. An access
  // that outlives a TRST_N then ends with both levels at 0.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack_level <= 1'b0;
    end else if (adopt || done) begin
      ack_level <= req_seen;
    end
  end

  // Dropped request
  // A request seen while TRST_N is seen, and not served, sets status DROPPED. In IDLE that
  // is a request not yet acknowledged. In RESET_EXIT it is any request seen, since none is
  // served there: TRST_N cancels the tck half's reset entry that would flag a request
  // taken up before it, and clears DROPPED of HOST. The request is seen together with the
  // synchronized TRST_N, because it falls on a TCK rise after TRST_N begins and crosses
  // two more stages than TRST_N.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seq_drop_set <= 1'b0;
    end else begin
      seq_drop_set <= tap_in_reset && req_seen && ((state == RESET_EXIT) || ((state == IDLE) && !ack_level));
    end
  end

  // Request capture, 81 flops, loads in 0.028% of workload cycles
  obb_clock_gate u_gate_request (
    .clk     (clk),
    .enable  (start),
    .scan_en (scan_en),
    .gclk    (request_clk)
  );

  always_ff @(posedge request_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_q   <= 1'b0;
      address_q <= 16'd0;
      wdata_q   <= 64'd0;
    end else if (start) begin
      write_q   <= host_write_q;
      address_q <= host_addr_q;
      wdata_q   <= host_wdata_q;
    end
  end

  // Address decode
  assign channel            = address_q[6:4];
  assign estimator_register = (address_q[3:0] <= 4'd5) || (address_q[3:0] == 4'd8) || (address_q[3:0] == 4'd9);
  assign estimator_writable = (address_q[3:0] <= 4'd5);
  assign channel_writable   = (address_q[3:0] <= 4'd5);

  assign target_snapshot  = (address_q[15:11] == 5'd0);
  assign target_epoch     = (address_q[15:8] == 8'h08);
  assign target_profile   = (address_q[15:7] == 9'h012);
  assign target_sequencer = (address_q[15:3] == 13'h0140) && (address_q[2:0] != 3'd7);
  assign target_estimator = (address_q[15:4] == 12'h0A1) && estimator_register;
  assign target_channel   = (address_q[15:7] == 9'h018) && (32'(channel) < obb_pkg::N_CHANNELS);

  // Target buses
  assign host_we        = write_q;
  assign host_addr      = address_q[10:0];
  assign host_wdata     = wdata_q;
  assign est_host_we    = write_q;
  assign est_host_addr  = target_estimator ? {5'b10000, address_q[3:0]} : {1'b0, address_q[7:0]};
  assign est_host_wdata = wdata_q[31:0];
  assign prof_host_addr = address_q[6:0];
  assign seq_host_we    = write_q;
  assign seq_host_addr  = address_q[2:0];
  assign seq_host_wdata = wdata_q[31:0];
  assign cfg_addr       = address_q[2:0];
  assign cfg_wdata      = wdata_q[31:0];
  assign res_sel        = address_q[3:0];

  // Target strobes
  // Epoch, profile, WANDER and PHASE0 writes go nowhere and complete at once.
  assign forward_estimator = (target_epoch || target_estimator) && (!write_q || (target_estimator && estimator_writable));
  assign forward_profile   = target_profile && !write_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      est_host_req  <= 1'b0;
      prof_host_req <= 1'b0;
      seq_host_req  <= 1'b0;
    end else begin
      est_host_req  <= (state == ISSUE) && forward_estimator;
      prof_host_req <= (state == ISSUE) && forward_profile;
      seq_host_req  <= (state == ISSUE) && target_sequencer;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_we <= '0;
    end else begin
      for (int i = 0; i < obb_pkg::N_CHANNELS; i++) begin
        cfg_we[i] <= (state == ISSUE) && target_channel && write_q && channel_writable && (32'(channel) == i);
      end
    end
  end

  // Held snapshot request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_req <= 1'b0;
    end else if (state == ISSUE) begin
      host_req <= target_snapshot;
    end else if (host_gnt) begin
      host_req <= 1'b0;
    end
  end

  // The grant is registered before it completes a write, to keep the crossbar's
  // arbitration out of the completion and read data enables.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_granted <= 1'b0;
    end else begin
      write_granted <= host_req && host_gnt && host_we;
    end
  end

  // Completion sources
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wait_snapshot  <= 1'b0;
      wait_estimator <= 1'b0;
      wait_profile   <= 1'b0;
      wait_sequencer <= 1'b0;
      read_channel   <= 1'b0;
    end else if (state == ISSUE) begin
      wait_snapshot  <= target_snapshot;
      wait_estimator <= forward_estimator;
      wait_profile   <= forward_profile;
      wait_sequencer <= target_sequencer;
      read_channel   <= target_channel;
    end
  end

  always_comb begin
    done = 1'b0;
    if (state == WAIT) begin
      if (wait_snapshot) begin
        done = write_q ? write_granted : host_rvalid;
      end else if (wait_estimator) begin
        done = est_host_ack;
      end else if (wait_profile) begin
        done = prof_host_ack;
      end else if (wait_sequencer) begin
        done = seq_host_ack;
      end else begin
        done = 1'b1;
      end
    end
  end

  // Read result
  always_comb begin
    channel_word = 32'd0;
    for (int i = 0; i < obb_pkg::N_CHANNELS; i++) begin
      if (32'(channel) == i) begin
        channel_word = res_data[i];
      end
    end
  end

  always_comb begin
    read_result = 64'd0;
    if (wait_snapshot) begin
      read_result = host_rdata;
    end
    if (wait_estimator) begin
      read_result = est_host_rdata;
    end
    if (wait_profile) begin
      read_result = {48'd0, prof_host_rdata};
    end
    if (wait_sequencer) begin
      read_result = seq_host_rdata;
    end
    if (read_channel) begin
      read_result = {{32{address_q[3] & channel_word[31]}}, channel_word};
    end
  end

  // Read result, 64 flops, loads in 0.017% of workload cycles
  obb_clock_gate u_gate_read_result (
    .clk     (clk),
    .enable  (done && !write_q),
    .scan_en (scan_en),
    .gclk    (read_clk)
  );

  // The tck half reads this register only after the synchronized acknowledge, and a reset
  // here could corrupt a value it is sampling. It therefore has no reset.
  always_ff @(posedge read_clk) begin
    if (done && !write_q) begin
      rdata_q <= read_result;
    end
  end

endmodule
