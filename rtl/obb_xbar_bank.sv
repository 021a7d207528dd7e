// ============================================================================
// obb_xbar_bank.sv : snapshot bank with its output register
// ============================================================================

module obb_xbar_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        req_men,
  input  logic        req_wen,
  input  logic        req_ren,
  input  logic [7:0]  req_addr,
  input  logic        req_cap,
  input  logic [63:0] cap_din,
  input  logic [63:0] host_din,
  input  logic        req_rep,
  input  logic        req_est,
  input  logic        req_host,
  output logic        rep_hit,
  output logic        est_hit,
  output logic        host_hit,
  output logic [63:0] rep_data,
  output logic [63:0] est_data,
  output logic [63:0] host_data
);

  logic [63:0] sram_din;
  logic [63:0] sram_dout;
  logic [63:0] bank_dout_q;
  logic        rep_read;
  logic        est_read;
  logic        host_read;
  logic        read_clk;

  // Write source, chosen beside the macro so each bus carries two data words
  assign sram_din = req_cap ? cap_din : host_din;

  // Macro
  obb_sram_bank u_ram (
    .clk  (clk),
    .men  (req_men),
    .wen  (req_wen),
    .ren  (req_ren),
    .addr (req_addr),
    .din  (sram_din),
    .dout (sram_dout)
  );

  // Read owner at the macro edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rep_read  <= 1'b0;
      est_read  <= 1'b0;
      host_read <= 1'b0;
    end else begin
      rep_read  <= req_rep;
      est_read  <= req_est;
      host_read <= req_host;
    end
  end

  // Read hits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rep_hit  <= 1'b0;
      est_hit  <= 1'b0;
      host_hit <= 1'b0;
    end else begin
      rep_hit  <= rep_read;
      est_hit  <= est_read;
      host_hit <= host_read;
    end
  end

  // Bank read data, 64 flops, loads in 0.29% of workload cycles
  obb_clock_gate u_gate_read_data (
    .clk     (clk),
    .enable  (rep_read || est_read || host_read),
    .scan_en (scan_en),
    .gclk    (read_clk)
  );

  // A_DOUT goes straight into these flops with no logic in front, because the
  // macro's slow-corner clock-to-output leaves under 2 ns of the period. Their
  // clock runs only in the cycle the read data arrives, and in every other
  // cycle the hit flags mask the bank's outputs.
  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n)
      bank_dout_q <= 64'h0;
    else
      bank_dout_q <= sram_dout;
  end

  // Port gating, first level of the AND-OR
  assign rep_data  = bank_dout_q & {64{rep_hit}};
  assign est_data  = bank_dout_q & {64{est_hit}};
  assign host_data = bank_dout_q & {64{host_hit}};

endmodule
