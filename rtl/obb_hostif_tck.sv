// ============================================================================
// obb_hostif_tck.sv : tck half of the host access crossing
// ============================================================================

module obb_hostif_tck (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        rst_pad_n,
  input  logic        test_mode,

  input  logic        host_update,
  input  logic        status_update,
  input  logic [81:0] dr_value,

  output logic [63:0] rdata,
  output logic        pending,
  output logic        dropped,
  output logic        core_in_reset,
  output logic        core_running,
  output logic        flag_clear_n,

  input  logic        busy,
  input  logic        irq,
  input  logic        capture_active,
  input  logic        pass_active,
  output logic        busy_tck,
  output logic        irq_tck,
  output logic        capture_active_tck,
  output logic        pass_active_tck,

  output logic        req_level,
  output logic        host_write_q,
  output logic [15:0] host_addr_q,
  output logic [63:0] host_wdata_q,
  input  logic        ack_level,
  input  logic [63:0] clk_rdata
);

  logic reset_mark_n;
  logic reset_state_n;
  logic power_clear_n;
  logic core_reset_seen;
  logic ack_synced;
  logic ack_delay;
  logic launch_request;
  logic launch;
  logic completing;
  logic reset_entry;
  logic drop;

  // Core reset state
  // RST_N clears the reset mark asynchronously and each TCK rise sets it, so a
  // reset that falls between two TCK rises, or while TCK is stopped, still
  // reaches the synchronizer at the next rise. This is the one tck flop that
  // RST_N clears. In the test modes the synchronizer samples the pad, as the
  // reset bypass does for the clk domain.
  always_ff @(posedge tck or negedge rst_pad_n) begin
    if (!rst_pad_n) begin
      reset_mark_n <= 1'b0;
    end else begin
      reset_mark_n <= 1'b1;
    end
  end

  assign reset_state_n = test_mode ? rst_pad_n : reset_mark_n;

  obb_sync u_reset_sync (
    .clk   (tck),
    .rst_n (trst_n),
    .d     (reset_state_n),
    .q     (core_running)
  );

  assign core_in_reset = !core_running;

  // TRST_N also asserts core_in_reset, through the synchronizer's clear. It
  // sets core_reset_seen, so that only RST_N makes a reset entry that drops and
  // flags a pending access.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      core_reset_seen <= 1'b1;
    end else begin
      core_reset_seen <= core_in_reset;
    end
  end

  assign reset_entry = core_in_reset && !core_reset_seen;

  // Acknowledge synchronizer and delay
  // The delay stage keeps an acknowledge change caused by RST_N behind core_in_reset. The
  // request register adds the second stage, so PENDING falls on the fourth TCK edge after
  // the acknowledge rises.
  obb_sync u_ack_sync (
    .clk   (tck),
    .rst_n (trst_n),
    .d     (ack_level),
    .q     (ack_synced)
  );

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ack_delay <= 1'b0;
    end else begin
      ack_delay <= ack_synced;
    end
  end

  // Access state
  // A launch while the acknowledge is still high from the last access is dropped, because
  // the new request would read that acknowledge as its own completion. The scan between two
  // launches of HOST is longer than the acknowledge takes to fall.
  assign pending        = req_level && !core_in_reset;
  assign launch_request = host_update && dr_value[81];
  assign launch         = launch_request && !req_level && !ack_delay && !core_in_reset;
  assign completing     = pending && ack_delay;

  // A pending access is lost when the core enters reset and is flagged at that point.
  assign drop = (launch_request && !launch) || (reset_entry && req_level);

  // Request level
  // TRST_N alone does not clear the request asynchronously. It asserts
  // core_in_reset at once, which lowers the request on the next TCK rise, so a
  // request raised just before TRST_N stays high for at least the rest of that
  // TCK period and the clk half sees it together with its synchronized TRST_N.
  // Only RST_N and TRST_N low together, as at power-up, clear it
  // asynchronously. Lowering the request never starts an access.
  assign power_clear_n = trst_n | rst_pad_n;

  always_ff @(posedge tck or negedge power_clear_n) begin
    if (!power_clear_n) begin
      req_level <= 1'b0;
    end else if (core_in_reset) begin
      req_level <= 1'b0;
    end else if (launch) begin
      req_level <= 1'b1;
    end else if (completing) begin
      req_level <= 1'b0;
    end
  end

  // Access data
  // These registers have no reset. TRST_N then never changes them while the clk half samples them.
  always_ff @(posedge tck) begin
    if (launch) begin
      host_write_q <= dr_value[80];
      host_addr_q  <= dr_value[79:64];
      host_wdata_q <= dr_value[63:0];
    end
  end

  // Dropped flag
  // Only RST_N and TRST_N low together clear it, so a drop flagged at a reset
  // entry of RST_N is still read after a later TRST_N alone. The same clear
  // goes out for status DROPPED, which a later RST_N alone likewise keeps.
  assign flag_clear_n = power_clear_n;

  always_ff @(posedge tck or negedge power_clear_n) begin
    if (!power_clear_n) begin
      dropped <= 1'b0;
    end else if (drop) begin
      dropped <= 1'b1;
    end else if (status_update && dr_value[1]) begin
      dropped <= 1'b0;
    end
  end

  // Read data
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      rdata <= 64'd0;
    end else if (completing && !host_write_q) begin
      rdata <= clk_rdata;
    end
  end

  // Status synchronizers
  obb_sync u_busy_sync (
    .clk   (tck),
    .rst_n (trst_n),
    .d     (busy),
    .q     (busy_tck)
  );

  obb_sync u_irq_sync (
    .clk   (tck),
    .rst_n (trst_n),
    .d     (irq),
    .q     (irq_tck)
  );

  obb_sync u_capture_sync (
    .clk   (tck),
    .rst_n (trst_n),
    .d     (capture_active),
    .q     (capture_active_tck)
  );

  obb_sync u_pass_sync (
    .clk   (tck),
    .rst_n (trst_n),
    .d     (pass_active),
    .q     (pass_active_tck)
  );

endmodule
