// ============================================================================
// obb_hostif.sv : host access crossing between tck and clk
// ============================================================================

module obb_hostif (
  // tck side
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
  output logic        busy_tck,
  output logic        irq_tck,
  output logic        capture_active_tck,
  output logic        pass_active_tck,

  // clk side
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        busy,
  input  logic        irq,
  input  logic        capture_active,
  input  logic        pass_active,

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
  output logic        flag_clear_n,

  output logic [obb_pkg::N_CHANNELS-1:0]        cfg_we,
  output logic [2:0]                            cfg_addr,
  output logic [31:0]                           cfg_wdata,
  output logic [3:0]                            res_sel,
  input  logic [obb_pkg::N_CHANNELS-1:0][31:0]  res_data
);

  logic        req_level;
  logic        core_running;
  logic        host_write_q;
  logic [15:0] host_addr_q;
  logic [63:0] host_wdata_q;
  logic        ack_level;
  logic [63:0] clk_rdata;

  obb_hostif_tck u_tck_half (
    .tck                (tck),
    .trst_n             (trst_n),
    .rst_pad_n          (rst_pad_n),
    .test_mode          (test_mode),
    .host_update        (host_update),
    .status_update      (status_update),
    .dr_value           (dr_value),
    .rdata              (rdata),
    .pending            (pending),
    .dropped            (dropped),
    .core_in_reset      (core_in_reset),
    .core_running       (core_running),
    .flag_clear_n       (flag_clear_n),
    .busy               (busy),
    .irq                (irq),
    .capture_active     (capture_active),
    .pass_active        (pass_active),
    .busy_tck           (busy_tck),
    .irq_tck            (irq_tck),
    .capture_active_tck (capture_active_tck),
    .pass_active_tck    (pass_active_tck),
    .req_level          (req_level),
    .host_write_q       (host_write_q),
    .host_addr_q        (host_addr_q),
    .host_wdata_q       (host_wdata_q),
    .ack_level          (ack_level),
    .clk_rdata          (clk_rdata)
  );

  obb_hostif_clk u_clk_half (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .trst_pad_n      (trst_n),
    .tck_core_running(core_running),
    .req_level       (req_level),
    .host_write_q    (host_write_q),
    .host_addr_q     (host_addr_q),
    .host_wdata_q    (host_wdata_q),
    .ack_level       (ack_level),
    .rdata_q         (clk_rdata),
    .host_req        (host_req),
    .host_we         (host_we),
    .host_addr       (host_addr),
    .host_wdata      (host_wdata),
    .host_gnt        (host_gnt),
    .host_rvalid     (host_rvalid),
    .host_rdata      (host_rdata),
    .est_host_req    (est_host_req),
    .est_host_we     (est_host_we),
    .est_host_addr   (est_host_addr),
    .est_host_wdata  (est_host_wdata),
    .est_host_ack    (est_host_ack),
    .est_host_rdata  (est_host_rdata),
    .prof_host_req   (prof_host_req),
    .prof_host_addr  (prof_host_addr),
    .prof_host_ack   (prof_host_ack),
    .prof_host_rdata (prof_host_rdata),
    .seq_host_req    (seq_host_req),
    .seq_host_we     (seq_host_we),
    .seq_host_addr   (seq_host_addr),
    .seq_host_wdata  (seq_host_wdata),
    .seq_host_ack    (seq_host_ack),
    .seq_host_rdata  (seq_host_rdata),
    .seq_drop_set    (seq_drop_set),
    .cfg_we          (cfg_we),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .res_sel         (res_sel),
    .res_data        (res_data)
  );

endmodule
