// ============================================================================
// obb_seq.sv : capture, pass and probe sequencer with host registers
// ============================================================================

module obb_seq (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        seq_host_req,
  input  logic        seq_host_we,
  input  logic [2:0]  seq_host_addr,
  input  logic [31:0] seq_host_wdata,
  output logic        seq_host_ack,
  output logic [63:0] seq_host_rdata,
  input  logic        seq_drop_set,
  input  logic        flag_clear_n,
  input  logic        trig,
  output logic        fe_en,
  output logic        busy,
  output logic        irq,
  output logic        capture_active,
  output logic        pass_active,
  input  logic        cap_done,
  input  logic [11:0] cap_words,
  output logic        pass_start,
  output logic        pass_parity,
  output logic        est_req,
  output logic [10:0] est_addr,
  output logic        rep_req,
  output logic [10:0] rep_addr,
  output logic [10:0] est_index,
  output logic [10:0] rep_index,
  input  logic        est_in_valid
);

  localparam logic [13:0] SEEK_LAST   = 14'(obb_pkg::SEEK_CYCLES - 2);
  localparam logic [13:0] PASS_LAST   = 14'(obb_pkg::PASS_CYCLES - 1);
  localparam logic [10:0] LAST_WORD   = 11'(obb_pkg::SNAPSHOT_WORDS - 1);
  localparam logic [10:0] REPLAY_LEAD = 11'd255;

  localparam logic [2:0] ADDR_COMMAND       = 3'd0;
  localparam logic [2:0] ADDR_CONFIG        = 3'd1;
  localparam logic [2:0] ADDR_STATUS        = 3'd2;
  localparam logic [2:0] ADDR_PASS_CYCLES   = 3'd3;
  localparam logic [2:0] ADDR_PROBE_ADDR    = 3'd4;
  localparam logic [2:0] ADDR_LATENCY       = 3'd5;
  localparam logic [2:0] ADDR_CAPTURE_WORDS = 3'd6;

  // Registers
  logic        irq_capture;
  logic        irq_pass;
  logic        trig_enable;
  logic        capture_done;
  logic        pass_done;
  logic        rejected;
  logic        dropped;
  logic        probe_active;
  logic [15:0] pass_count;
  logic [15:0] pass_cycles;
  logic [10:0] probe_addr;
  logic [7:0]  latency;

  // Pass schedule
  logic [13:0] pass_cycle;
  logic        slots_on;
  logic        est_more;
  logic        rep_more;
  logic [7:0]  probe_count;

  // Gated clocks
  logic        probe_addr_clk;
  logic        pass_cycle_clk;
  logic        pass_record_clk;
  logic        estimate_clk;
  logic        replay_clk;
  logic        probe_clk;
  logic        host_read_clk;

  // Host decode
  logic        host_write;
  logic        command_write;
  logic [2:0]  host_starts;
  logic        host_start_any;
  logic        host_start_many;
  logic        clear_done;
  logic        clear_errors;

  // Trigger
  logic        trig_s;
  logic        trig_q;
  logic        trig_start;

  // Start decisions
  logic        idle;
  logic        start_capture;
  logic        start_pass;
  logic        start_probe;
  logic        reject;

  // Next state
  logic        capture_end;
  logic        pass_end;
  logic        probe_end;
  logic        slot_issue;
  logic        capture_active_next;
  logic        pass_active_next;
  logic        probe_active_next;
  logic        capture_done_next;
  logic        pass_done_next;
  logic        irq_capture_next;
  logic        irq_pass_next;
  logic [63:0] read_data;

  // Host decode
  assign host_write      = seq_host_req && seq_host_we;
  assign command_write   = host_write && (seq_host_addr == ADDR_COMMAND);
  assign host_starts     = command_write ? seq_host_wdata[2:0] : 3'b000;
  assign host_start_any  = |host_starts;
  assign host_start_many = (host_starts[0] && host_starts[1]) || (host_starts[0] && host_starts[2]) || (host_starts[1] && host_starts[2]);
  assign clear_done      = command_write && seq_host_wdata[3];
  assign clear_errors    = command_write && seq_host_wdata[4];

  // Trigger edge
  obb_sync u_trig_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (trig),
    .q     (trig_s)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trig_q <= 1'b0;
    end else begin
      trig_q <= trig_s;
    end
  end

  assign trig_start = trig_s && !trig_q && trig_enable;

  // Start or reject
  // A trigger edge in the cycle of a host start write is treated as a second
  // start and rejected, whatever the host write does.
  assign idle          = !(capture_active || pass_active || probe_active);
  assign start_capture = idle && !host_start_many && (host_starts[0] || (trig_start && !host_start_any));
  assign start_pass    = idle && !host_start_many && host_starts[1];
  assign start_probe   = idle && !host_start_many && host_starts[2];
  assign reject        = (host_start_any && (host_start_many || !idle)) || (trig_start && (host_start_any || !idle));

  // Operation state
  assign capture_end = capture_active && cap_done;
  assign pass_end    = pass_active && (pass_cycle == PASS_LAST);
  assign probe_end   = probe_active && est_in_valid;

  assign capture_active_next = (capture_active && !capture_end) || start_capture;
  assign pass_active_next    = (pass_active && !pass_end) || start_pass;
  assign probe_active_next   = (probe_active && !probe_end) || start_probe;

  // A new done event wins over a clear in the same cycle
  assign capture_done_next = capture_end || (capture_done && !clear_done);
  assign pass_done_next    = pass_end || (pass_done && !clear_done);

  assign irq_capture_next = (host_write && (seq_host_addr == ADDR_CONFIG)) ? seq_host_wdata[0] : irq_capture;
  assign irq_pass_next    = (host_write && (seq_host_addr == ADDR_CONFIG)) ? seq_host_wdata[1] : irq_pass;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_active <= 1'b0;
      pass_active    <= 1'b0;
      probe_active   <= 1'b0;
      capture_done   <= 1'b0;
      pass_done      <= 1'b0;
      rejected       <= 1'b0;
    end else begin
      capture_active <= capture_active_next;
      pass_active    <= pass_active_next;
      probe_active   <= probe_active_next;
      capture_done   <= capture_done_next;
      pass_done      <= pass_done_next;
      rejected       <= reject || (rejected && !clear_errors);
    end
  end

  // Status DROPPED flags a host access that the clk half dropped for TRST_N.
  // Only RST_N and TRST_N low together clear it (flag_clear_n), so a RST_N
  // alone that follows the drop leaves it for the host to read and clear.
  always_ff @(posedge clk or negedge flag_clear_n) begin
    if (!flag_clear_n) begin
      dropped <= 1'b0;
    end else begin
      dropped <= seq_drop_set || (dropped && !clear_errors);
    end
  end

  // Pad outputs
  // FE_EN is its own flop so the pad load stays off the capture reset net.
  // BUSY rises one cycle after pass_start, in cycle 1 of a pass.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fe_en <= 1'b0;
      busy  <= 1'b0;
      irq   <= 1'b0;
    end else begin
      fe_en <= capture_active_next;
      busy  <= capture_active_next || probe_active_next || (pass_active_next && !start_pass);
      irq   <= (capture_done_next && irq_capture_next) || (pass_done_next && irq_pass_next);
    end
  end

  // Configuration registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_capture <= 1'b0;
      irq_pass    <= 1'b0;
      trig_enable <= 1'b0;
    end else begin
      irq_capture <= irq_capture_next;
      irq_pass    <= irq_pass_next;
      if (host_write && (seq_host_addr == ADDR_CONFIG)) begin
        trig_enable <= seq_host_wdata[2];
      end
    end
  end

  // Probe address, 11 flops, loads no new value in the workload
  obb_clock_gate u_gate_probe_addr (
    .clk     (clk),
    .enable  (host_write && (seq_host_addr == ADDR_PROBE_ADDR)),
    .scan_en (scan_en),
    .gclk    (probe_addr_clk)
  );

  always_ff @(posedge probe_addr_clk or negedge rst_n) begin
    if (!rst_n) begin
      probe_addr <= 11'd0;
    end else if (host_write && (seq_host_addr == ADDR_PROBE_ADDR)) begin
      probe_addr <= seq_host_wdata[10:0];
    end
  end

  // Pass counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      pass_start <= 1'b0;
    else
      pass_start <= start_pass;
  end

  // Pass cycle count, 15 flops, loads in 5.2% of workload cycles
  obb_clock_gate u_gate_pass_cycle (
    .clk     (clk),
    .enable  (start_pass || pass_active),
    .scan_en (scan_en),
    .gclk    (pass_cycle_clk)
  );

  always_ff @(posedge pass_cycle_clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_cycle  <= 14'd0;
      slots_on    <= 1'b0;
    end else begin
      if (start_pass) begin
        pass_cycle <= 14'd0;
      end else if (pass_active) begin
        pass_cycle <= pass_cycle + 14'd1;
      end
      if (pass_end) begin
        slots_on <= 1'b0;
      end else if (pass_active && (pass_cycle == SEEK_LAST)) begin
        slots_on <= 1'b1;
      end
    end
  end

  // Pass record, 30 flops, loads in 0.001% of workload cycles
  obb_clock_gate u_gate_pass_record (
    .clk     (clk),
    .enable  (pass_end),
    .scan_en (scan_en),
    .gclk    (pass_record_clk)
  );

  always_ff @(posedge pass_record_clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_count  <= 16'd0;
      pass_cycles <= 16'd0;
    end else begin
      if (pass_end) begin
        pass_count  <= pass_count + 16'd1;
        pass_cycles <= 16'(pass_cycle) + 16'd1;
      end
    end
  end

  assign pass_parity = pass_count[0];

  // Slot j starts in cycle 128 + 4j, so requests are issued from the cycle before
  assign slot_issue = slots_on && (pass_cycle[1:0] == 2'd3);

  // Estimate port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      est_req <= 1'b0;
    else
      est_req <= (slot_issue && est_more) || start_probe;
  end

  // Estimate address and index, 23 flops, loads in 1.1% of workload cycles
  obb_clock_gate u_gate_estimate (
    .clk     (clk),
    .enable  (start_pass || start_probe || est_req),
    .scan_en (scan_en),
    .gclk    (estimate_clk)
  );

  always_ff @(posedge estimate_clk or negedge rst_n) begin
    if (!rst_n) begin
      est_addr  <= 11'd0;
      est_more  <= 1'b0;
      est_index <= 11'd0;
    end else begin
      if (start_pass) begin
        est_more <= 1'b1;
      end else if (est_req && (est_addr == LAST_WORD)) begin
        est_more <= 1'b0;
      end
      if (start_pass) begin
        est_addr <= 11'd0;
      end else if (start_probe) begin
        est_addr <= probe_addr;
      end else if (est_req && pass_active) begin
        est_addr <= est_addr + 11'd1;
      end
      if (est_req) begin
        est_index <= est_addr;
      end
    end
  end

  // Replay port, 256 slots behind the estimate port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rep_req   <= 1'b0;
      rep_more  <= 1'b0;
    end else begin
      rep_req <= slot_issue && rep_more;
      if (est_req && pass_active && (est_addr == REPLAY_LEAD)) begin
        rep_more <= 1'b1;
      end else if (rep_req && (rep_addr == LAST_WORD)) begin
        rep_more <= 1'b0;
      end
    end
  end

  // Replay address and index, 22 flops, loads in 1.1% of workload cycles
  obb_clock_gate u_gate_replay (
    .clk     (clk),
    .enable  (start_pass || rep_req),
    .scan_en (scan_en),
    .gclk    (replay_clk)
  );

  always_ff @(posedge replay_clk or negedge rst_n) begin
    if (!rst_n) begin
      rep_addr  <= 11'd0;
      rep_index <= 11'd0;
    end else begin
      if (start_pass) begin
        rep_addr <= 11'd0;
      end else if (rep_req) begin
        rep_addr <= rep_addr + 11'd1;
      end
      if (rep_req) begin
        rep_index <= rep_addr;
      end
    end
  end

  // Latency probe
  // The count is 0 after the edge that samples the probe request and reaches
  // the latency in the cycle the estimator's input register shows the word.
  // Latency probe, 16 flops, loads no new value in the workload
  obb_clock_gate u_gate_probe (
    .clk     (clk),
    .enable  (probe_active),
    .scan_en (scan_en),
    .gclk    (probe_clk)
  );

  always_ff @(posedge probe_clk or negedge rst_n) begin
    if (!rst_n) begin
      probe_count <= 8'd0;
      latency     <= 8'd0;
    end else begin
      if (probe_active && est_req) begin
        probe_count <= 8'd0;
      end else if (probe_active) begin
        probe_count <= probe_count + 8'd1;
      end
      if (probe_end) begin
        latency <= probe_count;
      end
    end
  end

  // Register read
  always_comb begin
    read_data = 64'h0;
    case (seq_host_addr)
      ADDR_CONFIG: begin
        read_data[2:0] = {trig_enable, irq_pass, irq_capture};
      end
      ADDR_STATUS: begin
        read_data[8:0]   = {dropped, rejected, irq, pass_done, capture_done, probe_active, pass_active, capture_active, busy};
        read_data[31:16] = pass_count;
      end
      ADDR_PASS_CYCLES: begin
        read_data[15:0] = pass_cycles;
      end
      ADDR_PROBE_ADDR: begin
        read_data[10:0] = probe_addr;
      end
      ADDR_LATENCY: begin
        read_data[7:0] = latency;
      end
      ADDR_CAPTURE_WORDS: begin
        read_data[11:0] = cap_words;
      end
      default: begin
        read_data = 64'h0;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      seq_host_ack <= 1'b0;
    else
      seq_host_ack <= seq_host_req;
  end

  // Host read data, 31 flops, loads in 0.001% of workload cycles
  obb_clock_gate u_gate_host_read (
    .clk     (clk),
    .enable  (seq_host_req),
    .scan_en (scan_en),
    .gclk    (host_read_clk)
  );

  always_ff @(posedge host_read_clk or negedge rst_n) begin
    if (!rst_n) begin
      seq_host_rdata <= 64'h0;
    end else begin
      if (seq_host_req) begin
        seq_host_rdata <= read_data;
      end
    end
  end

  // Operation checks
  one_operation : assert property (
    @(posedge clk) disable iff (!rst_n)
    !((capture_active && pass_active) || (capture_active && probe_active) || (pass_active && probe_active))
  );

  // est_index holds one request's address, so requests must be 4 cycles apart
  estimate_spacing : assert property (
    @(posedge clk) disable iff (!rst_n)
    !(est_req && ($past(est_req, 1) || $past(est_req, 2) || $past(est_req, 3)))
  );

  replay_spacing : assert property (
    @(posedge clk) disable iff (!rst_n)
    !(rep_req && ($past(rep_req, 1) || $past(rep_req, 2) || $past(rep_req, 3)))
  );

endmodule
