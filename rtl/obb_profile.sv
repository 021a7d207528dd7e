// ============================================================================
// obb_profile.sv : profile memory and broadcast of enclosing points
// ============================================================================

module obb_profile (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        prof_we,
  input  logic [6:0]  prof_waddr,
  input  logic [15:0] prof_wdata,

  input  logic        rep_req,
  input  logic [10:0] rep_addr,
  output logic [15:0] prof_lo,
  output logic [15:0] prof_hi,

  input  logic        prof_host_req,
  input  logic [6:0]  prof_host_addr,
  output logic        prof_host_ack,
  output logic [15:0] prof_host_rdata
);

  localparam logic [10:0] FIRST_CENTRE_WORD = 11'd8;
  localparam logic [10:0] LAST_CENTRE_WORD  = 11'd2040;

  // Edge 0: replay request
  logic        rep_req_q;
  logic [10:0] rep_addr_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rep_req_q <= 1'b0;
      rep_addr_q <= 11'd0;
    end else begin
      rep_req_q <= rep_req;
      rep_addr_q <= rep_addr;
    end
  end

  // Upper point of the word's segment
  // Word w lies between the centres of epochs (w - 8) / 16 and (w + 8) / 16.
  // Only the upper point is read. Words arrive in order, so the lower point is
  // the upper point held from the last segment, taken over at each segment's
  // first word (w mod 16 = 8). Both ends hold a single point.
  logic [11:0] upper_sum;
  logic [6:0]  upper_point;
  logic        single_point;
  logic        segment_start;

  assign upper_sum = {1'b0, rep_addr_q} + 12'd8;
  assign upper_point = (rep_addr_q >= LAST_CENTRE_WORD) ? 7'd127 : upper_sum[10:4];
  assign single_point = (rep_addr_q < FIRST_CENTRE_WORD) || (rep_addr_q >= LAST_CENTRE_WORD);
  assign segment_start = rep_addr_q[3:0] == 4'd8;

  // Host read request
  logic       host_pending;
  logic [6:0] host_addr_q;
  logic       host_go;
  logic       host_blocked;

  assign host_blocked = prof_we && (prof_waddr == host_addr_q);
  assign host_go = host_pending && !rep_req_q && !host_blocked;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_pending <= 1'b0;
      host_addr_q <= 7'd0;
    end else begin
      if (prof_host_req) begin
        host_pending <= 1'b1;
        host_addr_q <= prof_host_addr;
      end else if (host_go) begin
        host_pending <= 1'b0;
      end
    end
  end

  // Port B, broadcast before host
  logic       b_read;
  logic [6:0] b_point;

  assign b_read = rep_req_q || host_go;
  assign b_point = rep_req_q ? upper_point : host_addr_q;

  // Profile memory
  logic [15:0] b_dout;

  obb_sram_profile u_profile (
    .clk    (clk),
    .a_men  (prof_we),
    .a_wen  (prof_we),
    .a_addr ({1'b0, prof_waddr}),
    .a_din  (prof_wdata),
    .b_men  (b_read),
    .b_ren  (b_read),
    .b_addr ({1'b0, b_point}),
    .b_dout (b_dout)
  );

  // Edges 1 and 2: read flags and output register
  logic        bcast_read_q;
  logic        bcast_single_q;
  logic        bcast_segment_q;
  logic        host_read_q;
  logic        bcast_data_q;
  logic        bcast_single_data_q;
  logic        bcast_segment_data_q;
  logic        host_data_q;
  logic [15:0] dout_q;
  logic        read_clk;
  logic        point_clk;
  logic        host_read_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bcast_read_q <= 1'b0;
      bcast_single_q <= 1'b0;
      bcast_segment_q <= 1'b0;
      host_read_q <= 1'b0;
      bcast_data_q <= 1'b0;
      bcast_single_data_q <= 1'b0;
      bcast_segment_data_q <= 1'b0;
      host_data_q <= 1'b0;
    end else begin
      bcast_read_q <= rep_req_q;
      bcast_single_q <= single_point;
      bcast_segment_q <= segment_start;
      host_read_q <= host_go;
      bcast_data_q <= bcast_read_q;
      bcast_single_data_q <= bcast_single_q;
      bcast_segment_data_q <= bcast_segment_q;
      host_data_q <= host_read_q;
    end
  end

  // The output register's clock runs only in the cycle a read's data
  // arrives, and the register is used only in the cycle after.

  // Profile read data, 16 flops, loads in 0.073% of workload cycles
  obb_clock_gate u_gate_read_data (
    .clk     (clk),
    .enable  (bcast_read_q || host_read_q),
    .scan_en (scan_en),
    .gclk    (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n)
      dout_q <= 16'd0;
    else
      dout_q <= b_dout;
  end

  // Edge 3: broadcast points

  // Broadcast points, 32 flops, loads in 0.071% of workload cycles
  obb_clock_gate u_gate_points (
    .clk     (clk),
    .enable  (bcast_data_q),
    .scan_en (scan_en),
    .gclk    (point_clk)
  );

  always_ff @(posedge point_clk or negedge rst_n) begin
    if (!rst_n) begin
      prof_lo <= 16'd0;
      prof_hi <= 16'd0;
    end else if (bcast_data_q) begin
      prof_hi <= dout_q;
      if (bcast_single_data_q) begin
        prof_lo <= dout_q;
      end else if (bcast_segment_data_q) begin
        prof_lo <= prof_hi;
      end
    end
  end

  // Host read data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      prof_host_ack <= 1'b0;
    else
      prof_host_ack <= host_data_q;
  end

  // Host read data, 16 flops, loads in 0.001% of workload cycles
  obb_clock_gate u_gate_host_read (
    .clk     (clk),
    .enable  (host_data_q),
    .scan_en (scan_en),
    .gclk    (host_read_clk)
  );

  always_ff @(posedge host_read_clk or negedge rst_n) begin
    if (!rst_n) begin
      prof_host_rdata <= 16'd0;
    end else begin
      if (host_data_q) begin
        prof_host_rdata <= dout_q;
      end
    end
  end

  // Port B never reads the word port A writes
  read_apart_from_write : assert property (
    @(posedge clk) disable iff (!rst_n)
    !(b_read && prof_we && (b_point == prof_waddr))
  );

endmodule
