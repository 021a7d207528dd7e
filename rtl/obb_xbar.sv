// ============================================================================
// obb_xbar.sv : four-port crossbar over the snapshot banks
// ============================================================================

module obb_xbar (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        cap_req,
  input  logic [10:0] cap_addr,
  input  logic [63:0] cap_wdata,
  input  logic        est_req,
  input  logic [10:0] est_addr,
  output logic        est_rvalid,
  output logic [63:0] est_rdata,
  input  logic        rep_req,
  input  logic [10:0] rep_addr,
  output logic        rep_rvalid,
  output logic [63:0] rep_rdata,
  input  logic        host_req,
  input  logic        host_we,
  input  logic [10:0] host_addr,
  input  logic [63:0] host_wdata,
  output logic        host_gnt,
  output logic        host_rvalid,
  output logic [63:0] host_rdata
);

  // Arbitration
  logic [7:0]  cap_bank;
  logic [7:0]  rep_bank;
  logic [7:0]  est_bank;
  logic [7:0]  host_bank;
  logic [7:0]  rep_take;
  logic [7:0]  est_take;
  logic [7:0]  host_take;
  logic [7:0]  addr_next [8];

  // Bank requests
  logic [7:0]  bank_men_q;
  logic [7:0]  bank_wen_q;
  logic [7:0]  bank_ren_q;
  logic [7:0]  bank_addr_q [8];
  logic [7:0]  bank_cap_q;
  logic [63:0] cap_din_q;
  logic [63:0] host_din_q;
  logic [7:0]  bank_rep_q;
  logic [7:0]  bank_est_q;
  logic [7:0]  bank_host_q;
  logic        request_clk;
  logic        capture_data_clk;
  logic        host_data_clk;

  // Bank outputs
  logic [7:0]  rep_hit;
  logic [7:0]  est_hit;
  logic [7:0]  host_hit;
  logic [63:0] rep_data [8];
  logic [63:0] est_data [8];
  logic [63:0] host_data [8];
  logic [63:0] rep_merge;
  logic [63:0] est_merge;
  logic [63:0] host_merge;
  logic        replay_data_clk;
  logic        estimate_data_clk;
  logic        host_read_clk;

  // Bank decode
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      cap_bank[k]  = cap_req && (cap_addr[10:8] == 3'(k));
      rep_bank[k]  = rep_req && (rep_addr[10:8] == 3'(k));
      est_bank[k]  = est_req && (est_addr[10:8] == 3'(k));
      host_bank[k] = host_req && (host_addr[10:8] == 3'(k));
    end
  end

  // Fixed priority: capture, replay, estimate, host
  assign rep_take  = rep_bank & ~cap_bank;
  assign est_take  = est_bank & ~cap_bank & ~rep_bank;
  assign host_take = host_bank & ~cap_bank & ~rep_bank & ~est_bank;
  assign host_gnt  = |host_take;

  // Winning address per bank
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      if (cap_bank[k]) begin
        addr_next[k] = cap_addr[7:0];
      end else if (rep_bank[k]) begin
        addr_next[k] = rep_addr[7:0];
      end else if (est_bank[k]) begin
        addr_next[k] = est_addr[7:0];
      end else begin
        addr_next[k] = host_addr[7:0];
      end
    end
  end

  // Bank request registers, edge 0
  // They change only in a cycle with a request or after one with a bank
  // access. Between requests an idle bank's address then holds instead of
  // following the host address, which no macro reads while A_MEN is low.

  // Bank requests and addresses, 120 flops, loads in 3.3% of workload cycles
  obb_clock_gate u_gate_requests (
    .clk     (clk),
    .enable  (cap_req || rep_req || est_req || host_req || (|bank_men_q)),
    .scan_en (scan_en),
    .gclk    (request_clk)
  );

  always_ff @(posedge request_clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_men_q  <= 8'h00;
      bank_wen_q  <= 8'h00;
      bank_ren_q  <= 8'h00;
      bank_rep_q  <= 8'h00;
      bank_est_q  <= 8'h00;
      bank_host_q <= 8'h00;
      bank_cap_q  <= 8'h00;
      for (int k = 0; k < 8; k++) begin
        bank_addr_q[k] <= 8'h00;
      end
    end else begin
      bank_men_q  <= cap_bank | rep_take | est_take | host_take;
      bank_wen_q  <= cap_bank | (host_take & {8{host_we}});
      bank_ren_q  <= rep_take | est_take | (host_take & {8{~host_we}});
      bank_rep_q  <= rep_take;
      bank_est_q  <= est_take;
      bank_host_q <= host_take & {8{~host_we}};
      bank_cap_q  <= cap_bank;
      for (int k = 0; k < 8; k++) begin
        bank_addr_q[k] <= addr_next[k];
      end
    end
  end

  // Write data is taken with its request, the only cycle a bank can write it

  // Capture write data, 64 flops, loads in 0.38% of workload cycles
  obb_clock_gate u_gate_capture_data (
    .clk     (clk),
    .enable  (cap_req),
    .scan_en (scan_en),
    .gclk    (capture_data_clk)
  );

  always_ff @(posedge capture_data_clk or negedge rst_n) begin
    if (!rst_n)
      cap_din_q <= 64'h0;
    else
      cap_din_q <= cap_wdata;
  end

  // Host write data, 64 flops, loads in 0.012% of workload cycles
  obb_clock_gate u_gate_host_data (
    .clk     (clk),
    .enable  (host_req),
    .scan_en (scan_en),
    .gclk    (host_data_clk)
  );

  always_ff @(posedge host_data_clk or negedge rst_n) begin
    if (!rst_n)
      host_din_q <= 64'h0;
    else
      host_din_q <= host_wdata;
  end

  // Banks
  obb_xbar_bank u_bank0 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .req_men   (bank_men_q[0]),
    .req_wen   (bank_wen_q[0]),
    .req_ren   (bank_ren_q[0]),
    .req_addr  (bank_addr_q[0]),
    .req_cap   (bank_cap_q[0]),
    .cap_din   (cap_din_q),
    .host_din  (host_din_q),
    .req_rep   (bank_rep_q[0]),
    .req_est   (bank_est_q[0]),
    .req_host  (bank_host_q[0]),
    .rep_hit   (rep_hit[0]),
    .est_hit   (est_hit[0]),
    .host_hit  (host_hit[0]),
    .rep_data  (rep_data[0]),
    .est_data  (est_data[0]),
    .host_data (host_data[0])
  );

  obb_xbar_bank u_bank1 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .req_men   (bank_men_q[1]),
    .req_wen   (bank_wen_q[1]),
    .req_ren   (bank_ren_q[1]),
    .req_addr  (bank_addr_q[1]),
    .req_cap   (bank_cap_q[1]),
    .cap_din   (cap_din_q),
    .host_din  (host_din_q),
    .req_rep   (bank_rep_q[1]),
    .req_est   (bank_est_q[1]),
    .req_host  (bank_host_q[1]),
    .rep_hit   (rep_hit[1]),
    .est_hit   (est_hit[1]),
    .host_hit  (host_hit[1]),
    .rep_data  (rep_data[1]),
    .est_data  (est_data[1]),
    .host_data (host_data[1])
  );

  obb_xbar_bank u_bank2 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .req_men   (bank_men_q[2]),
    .req_wen   (bank_wen_q[2]),
    .req_ren   (bank_ren_q[2]),
    .req_addr  (bank_addr_q[2]),
    .req_cap   (bank_cap_q[2]),
    .cap_din   (cap_din_q),
    .host_din  (host_din_q),
    .req_rep   (bank_rep_q[2]),
    .req_est   (bank_est_q[2]),
    .req_host  (bank_host_q[2]),
    .rep_hit   (rep_hit[2]),
    .est_hit   (est_hit[2]),
    .host_hit  (host_hit[2]),
    .rep_data  (rep_data[2]),
    .est_data  (est_data[2]),
    .host_data (host_data[2])
  );

  obb_xbar_bank u_bank3 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .req_men   (bank_men_q[3]),
    .req_wen   (bank_wen_q[3]),
    .req_ren   (bank_ren_q[3]),
    .req_addr  (bank_addr_q[3]),
    .req_cap   (bank_cap_q[3]),
    .cap_din   (cap_din_q),
    .host_din  (host_din_q),
    .req_rep   (bank_rep_q[3]),
    .req_est   (bank_est_q[3]),
    .req_host  (bank_host_q[3]),
    .rep_hit   (rep_hit[3]),
    .est_hit   (est_hit[3]),
    .host_hit  (host_hit[3]),
    .rep_data  (rep_data[3]),
    .est_data  (est_data[3]),
    .host_data (host_data[3])
  );

  obb_xbar_bank u_bank4 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .req_men   (bank_men_q[4]),
    .req_wen   (bank_wen_q[4]),
    .req_ren   (bank_ren_q[4]),
    .req_addr  (bank_addr_q[4]),
    .req_cap   (bank_cap_q[4]),
    .cap_din   (cap_din_q),
    .host_din  (host_din_q),
    .req_rep   (bank_rep_q[4]),
    .req_est   (bank_est_q[4]),
    .req_host  (bank_host_q[4]),
    .rep_hit   (rep_hit[4]),
    .est_hit   (est_hit[4]),
    .host_hit  (host_hit[4]),
    .rep_data  (rep_data[4]),
    .est_data  (est_data[4]),
    .host_data (host_data[4])
  );

  obb_xbar_bank u_bank5 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .req_men   (bank_men_q[5]),
    .req_wen   (bank_wen_q[5]),
    .req_ren   (bank_ren_q[5]),
    .req_addr  (bank_addr_q[5]),
    .req_cap   (bank_cap_q[5]),
    .cap_din   (cap_din_q),
    .host_din  (host_din_q),
    .req_rep   (bank_rep_q[5]),
    .req_est   (bank_est_q[5]),
    .req_host  (bank_host_q[5]),
    .rep_hit   (rep_hit[5]),
    .est_hit   (est_hit[5]),
    .host_hit  (host_hit[5]),
    .rep_data  (rep_data[5]),
    .est_data  (est_data[5]),
    .host_data (host_data[5])
  );

  obb_xbar_bank u_bank6 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .req_men   (bank_men_q[6]),
    .req_wen   (bank_wen_q[6]),
    .req_ren   (bank_ren_q[6]),
    .req_addr  (bank_addr_q[6]),
    .req_cap   (bank_cap_q[6]),
    .cap_din   (cap_din_q),
    .host_din  (host_din_q),
    .req_rep   (bank_rep_q[6]),
    .req_est   (bank_est_q[6]),
    .req_host  (bank_host_q[6]),
    .rep_hit   (rep_hit[6]),
    .est_hit   (est_hit[6]),
    .host_hit  (host_hit[6]),
    .rep_data  (rep_data[6]),
    .est_data  (est_data[6]),
    .host_data (host_data[6])
  );

  obb_xbar_bank u_bank7 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .req_men   (bank_men_q[7]),
    .req_wen   (bank_wen_q[7]),
    .req_ren   (bank_ren_q[7]),
    .req_addr  (bank_addr_q[7]),
    .req_cap   (bank_cap_q[7]),
    .cap_din   (cap_din_q),
    .host_din  (host_din_q),
    .req_rep   (bank_rep_q[7]),
    .req_est   (bank_est_q[7]),
    .req_host  (bank_host_q[7]),
    .rep_hit   (rep_hit[7]),
    .est_hit   (est_hit[7]),
    .host_hit  (host_hit[7]),
    .rep_data  (rep_data[7]),
    .est_data  (est_data[7]),
    .host_data (host_data[7])
  );

  // Port merge, second level of the AND-OR
  always_comb begin
    rep_merge  = 64'h0;
    est_merge  = 64'h0;
    host_merge = 64'h0;
    for (int k = 0; k < 8; k++) begin
      rep_merge  = rep_merge | rep_data[k];
      est_merge  = est_merge | est_data[k];
      host_merge = host_merge | host_data[k];
    end
  end

  // Port output registers, edge 3
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rep_rvalid  <= 1'b0;
      est_rvalid  <= 1'b0;
      host_rvalid <= 1'b0;
    end else begin
      rep_rvalid  <= |rep_hit;
      est_rvalid  <= |est_hit;
      host_rvalid <= |host_hit;
    end
  end

  // Read data clocks run while a hit arrives and in the cycle after, which
  // returns the port to zero as every idle cycle did before.

  // Replay read data, 64 flops, loads in 2.3% of workload cycles
  obb_clock_gate u_gate_replay_data (
    .clk     (clk),
    .enable  ((|rep_hit) || rep_rvalid),
    .scan_en (scan_en),
    .gclk    (replay_data_clk)
  );

  // Estimate read data, 64 flops, loads in 2.3% of workload cycles
  obb_clock_gate u_gate_estimate_data (
    .clk     (clk),
    .enable  ((|est_hit) || est_rvalid),
    .scan_en (scan_en),
    .gclk    (estimate_data_clk)
  );

  // Host read data, 64 flops, loads in 0.004% of workload cycles
  obb_clock_gate u_gate_host_read_data (
    .clk     (clk),
    .enable  ((|host_hit) || host_rvalid),
    .scan_en (scan_en),
    .gclk    (host_read_clk)
  );

  always_ff @(posedge replay_data_clk or negedge rst_n) begin
    if (!rst_n)
      rep_rdata <= 64'h0;
    else
      rep_rdata <= rep_merge;
  end

  always_ff @(posedge estimate_data_clk or negedge rst_n) begin
    if (!rst_n)
      est_rdata <= 64'h0;
    else
      est_rdata <= est_merge;
  end

  always_ff @(posedge host_read_clk or negedge rst_n) begin
    if (!rst_n)
      host_rdata <= 64'h0;
    else
      host_rdata <= host_merge;
  end

  // Schedule checks
  replay_estimate_apart : assert property (
    @(posedge clk) disable iff (!rst_n)
    !(rep_req && est_req && (rep_addr[10:8] == est_addr[10:8]))
  );

  capture_outside_pass : assert property (
    @(posedge clk) disable iff (!rst_n)
    !(cap_req && (rep_req || est_req))
  );

endmodule
