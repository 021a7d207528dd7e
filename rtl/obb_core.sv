// ============================================================================
// obb_core.sv : correlator core inside the pad ring
// ============================================================================

module obb_core (
  input  logic       clk,
  input  logic       rst_pad_n,
  input  logic       sclk,
  input  logic       si,
  input  logic       sq,
  input  logic       tck,
  input  logic       tms,
  input  logic       tdi,
  input  logic       trst_n,
  input  logic       trig,
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic [3:0] scan_in,
  output logic       fe_en,
  output logic       tdo,
  output logic       tdo_en,
  output logic       irq,
  output logic       busy,
  output logic [3:0] scan_out
);

  localparam int N = obb_pkg::N_CHANNELS;

  // Clock roots and resets
  logic sclk_root;
  logic tck_root;
  logic rst_n;

  // Capture port
  logic        cap_req;
  logic [10:0] cap_addr;
  logic [63:0] cap_wdata;
  logic        cap_done;
  logic [11:0] cap_words;

  // Estimate and replay ports
  logic        est_req;
  logic [10:0] est_addr;
  logic        est_rvalid;
  logic [63:0] est_rdata;
  logic [10:0] est_index;
  logic        est_in_valid;
  logic        rep_req;
  logic [10:0] rep_addr;
  logic        rep_rvalid;
  logic [63:0] rep_rdata;
  logic [10:0] rep_index;

  // Host port
  logic        host_req;
  logic        host_we;
  logic [10:0] host_addr;
  logic [63:0] host_wdata;
  logic        host_gnt;
  logic        host_rvalid;
  logic [63:0] host_rdata;

  // Sequencer
  logic        capture_active;
  logic        pass_active;
  logic        pass_start;
  logic        pass_parity;

  // Profile
  logic        prof_we;
  logic [6:0]  prof_waddr;
  logic [15:0] prof_wdata;
  logic [15:0] prof_lo;
  logic [15:0] prof_hi;

  // Register access
  logic        est_host_req;
  logic        est_host_we;
  logic [8:0]  est_host_addr;
  logic [31:0] est_host_wdata;
  logic        est_host_ack;
  logic [63:0] est_host_rdata;
  logic        prof_host_req;
  logic [6:0]  prof_host_addr;
  logic        prof_host_ack;
  logic [15:0] prof_host_rdata;
  logic        seq_host_req;
  logic        seq_host_we;
  logic [2:0]  seq_host_addr;
  logic [31:0] seq_host_wdata;
  logic        seq_host_ack;
  logic [63:0] seq_host_rdata;
  logic        seq_drop_set;
  logic        flag_clear_n;

  // Channel buses
  logic [N-1:0]        cfg_we;
  logic [2:0]          cfg_addr;
  logic [31:0]         cfg_wdata;
  logic [3:0]          res_sel;
  logic [N-1:0][31:0]  res_data;
  logic [N-1:0]        channel_scan_in;
  logic [N-1:0]        channel_scan_out;

  // TAP to host interface
  logic        host_update;
  logic        status_update;
  logic [81:0] dr_value;
  logic [63:0] tap_rdata;
  logic        pending;
  logic        dropped;
  logic        core_in_reset;
  logic        busy_tck;
  logic        irq_tck;
  logic        capture_active_tck;
  logic        pass_active_tck;

  // Clock muxes
  obb_clock_mux u_sclk_mux (
    .clk_func  (sclk),
    .clk_test  (clk),
    .test_mode (test_mode),
    .clk_out   (sclk_root)
  );

  obb_clock_mux u_tck_mux (
    .clk_func  (tck),
    .clk_test  (clk),
    .test_mode (test_mode),
    .clk_out   (tck_root)
  );

  // clk domain reset
  obb_reset_sync u_rst_clk (
    .clk        (clk),
    .arst_n     (rst_pad_n),
    .test_mode  (test_mode),
    .test_rst_n (rst_pad_n),
    .rst_n      (rst_n)
  );

  // Sample capture
  obb_capture u_capture (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .sclk           (sclk_root),
    .test_mode      (test_mode),
    .rst_pad_n      (rst_pad_n),
    .si             (si),
    .sq             (sq),
    .capture_active (capture_active),
    .cap_req        (cap_req),
    .cap_addr       (cap_addr),
    .cap_wdata      (cap_wdata),
    .cap_done       (cap_done),
    .cap_words      (cap_words)
  );

  // Snapshot crossbar
  obb_xbar u_xbar (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .cap_req     (cap_req),
    .cap_addr    (cap_addr),
    .cap_wdata   (cap_wdata),
    .est_req     (est_req),
    .est_addr    (est_addr),
    .est_rvalid  (est_rvalid),
    .est_rdata   (est_rdata),
    .rep_req     (rep_req),
    .rep_addr    (rep_addr),
    .rep_rvalid  (rep_rvalid),
    .rep_rdata   (rep_rdata),
    .host_req    (host_req),
    .host_we     (host_we),
    .host_addr   (host_addr),
    .host_wdata  (host_wdata),
    .host_gnt    (host_gnt),
    .host_rvalid (host_rvalid),
    .host_rdata  (host_rdata)
  );

  // Phase estimator
  obb_estimator u_estimator (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .est_start      (pass_start),
    .pass_parity    (pass_parity),
    .est_rvalid     (est_rvalid),
    .est_rdata      (est_rdata),
    .est_index      (est_index),
    .est_in_valid   (est_in_valid),
    .prof_we        (prof_we),
    .prof_waddr     (prof_waddr),
    .prof_wdata     (prof_wdata),
    .est_host_req   (est_host_req),
    .est_host_we    (est_host_we),
    .est_host_addr  (est_host_addr),
    .est_host_wdata (est_host_wdata),
    .est_host_ack   (est_host_ack),
    .est_host_rdata (est_host_rdata)
  );

  // Profile memory
  obb_profile u_profile (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .prof_we         (prof_we),
    .prof_waddr      (prof_waddr),
    .prof_wdata      (prof_wdata),
    .rep_req         (rep_req),
    .rep_addr        (rep_addr),
    .prof_lo         (prof_lo),
    .prof_hi         (prof_hi),
    .prof_host_req   (prof_host_req),
    .prof_host_addr  (prof_host_addr),
    .prof_host_ack   (prof_host_ack),
    .prof_host_rdata (prof_host_rdata)
  );

  // Sequencer
  obb_seq u_seq (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .seq_host_req   (seq_host_req),
    .seq_host_we    (seq_host_we),
    .seq_host_addr  (seq_host_addr),
    .seq_host_wdata (seq_host_wdata),
    .seq_host_ack   (seq_host_ack),
    .seq_host_rdata (seq_host_rdata),
    .seq_drop_set   (seq_drop_set),
    .flag_clear_n   (flag_clear_n),
    .trig           (trig),
    .fe_en          (fe_en),
    .busy           (busy),
    .irq            (irq),
    .capture_active (capture_active),
    .pass_active    (pass_active),
    .cap_done       (cap_done),
    .cap_words      (cap_words),
    .pass_start     (pass_start),
    .pass_parity    (pass_parity),
    .est_req        (est_req),
    .est_addr       (est_addr),
    .rep_req        (rep_req),
    .rep_addr       (rep_addr),
    .est_index      (est_index),
    .rep_index      (rep_index),
    .est_in_valid   (est_in_valid)
  );

  // TAP
  obb_tap u_tap (
    .tck            (tck_root),
    .trst_n         (trst_n),
    .tms            (tms),
    .tdi            (tdi),
    .tdo            (tdo),
    .tdo_en         (tdo_en),
    .rdata          (tap_rdata),
    .pending        (pending),
    .dropped        (dropped),
    .core_in_reset  (core_in_reset),
    .busy           (busy_tck),
    .irq            (irq_tck),
    .capture_active (capture_active_tck),
    .pass_active    (pass_active_tck),
    .host_update    (host_update),
    .status_update  (status_update),
    .dr_value       (dr_value)
  );

  // Host interface
  obb_hostif u_hostif (
    .tck                (tck_root),
    .trst_n             (trst_n),
    .rst_pad_n          (rst_pad_n),
    .test_mode          (test_mode),
    .host_update        (host_update),
    .status_update      (status_update),
    .dr_value           (dr_value),
    .rdata              (tap_rdata),
    .pending            (pending),
    .dropped            (dropped),
    .core_in_reset      (core_in_reset),
    .busy_tck           (busy_tck),
    .irq_tck            (irq_tck),
    .capture_active_tck (capture_active_tck),
    .pass_active_tck    (pass_active_tck),
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .busy               (busy),
    .irq                (irq),
    .capture_active     (capture_active),
    .pass_active        (pass_active),
    .host_req           (host_req),
    .host_we            (host_we),
    .host_addr          (host_addr),
    .host_wdata         (host_wdata),
    .host_gnt           (host_gnt),
    .host_rvalid        (host_rvalid),
    .host_rdata         (host_rdata),
    .est_host_req       (est_host_req),
    .est_host_we        (est_host_we),
    .est_host_addr      (est_host_addr),
    .est_host_wdata     (est_host_wdata),
    .est_host_ack       (est_host_ack),
    .est_host_rdata     (est_host_rdata),
    .prof_host_req      (prof_host_req),
    .prof_host_addr     (prof_host_addr),
    .prof_host_ack      (prof_host_ack),
    .prof_host_rdata    (prof_host_rdata),
    .seq_host_req       (seq_host_req),
    .seq_host_we        (seq_host_we),
    .seq_host_addr      (seq_host_addr),
    .seq_host_wdata     (seq_host_wdata),
    .seq_host_ack       (seq_host_ack),
    .seq_host_rdata     (seq_host_rdata),
    .seq_drop_set       (seq_drop_set),
    .flag_clear_n       (flag_clear_n),
    .cfg_we             (cfg_we),
    .cfg_addr           (cfg_addr),
    .cfg_wdata          (cfg_wdata),
    .res_sel            (res_sel),
    .res_data           (res_data)
  );

  // Correlator channels
  // Channel i sits on scan chain i mod 4, after the channel four places before it.
  for (genvar i = 0; i < N; i++) begin : g_channel
    if (i < 4) begin : g_chain_head
      assign channel_scan_in[i] = scan_in[i];
    end else begin : g_chain_link
      assign channel_scan_in[i] = channel_scan_out[i-4];
    end

    obb_channel u_channel (
      .clk       (clk),
      .rst_n     (rst_n),
      .rep_start (pass_start),
      .rep_valid (rep_rvalid),
      .rep_index (rep_index),
      .rep_word  (rep_rdata),
      .prof_lo   (prof_lo),
      .prof_hi   (prof_hi),
      .cfg_we    (cfg_we[i]),
      .cfg_addr  (cfg_addr),
      .cfg_wdata (cfg_wdata),
      .res_sel   (res_sel),
      .res_data  (res_data[i]),
      .scan_in   (channel_scan_in[i]),
      .scan_en   (scan_en),
      .test_mode (test_mode),
      .scan_out  (channel_scan_out[i])
    );
  end

  // Chain ends
  // SCAN_OUT is held low outside the test modes, so its 10 pF pads do not
  // toggle with the functional logic that the last chain flops also feed.
  for (genvar c = 0; c < 4; c++) begin : g_scan_out
    if (c < N) begin : g_chain_tail
      assign scan_out[c] = channel_scan_out[c + 4 * ((N - 1 - c) / 4)] & test_mode;
    end else begin : g_chain_empty
      assign scan_out[c] = 1'b0;
    end
  end

endmodule
