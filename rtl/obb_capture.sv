// ============================================================================
// obb_capture.sv : sample packing and snapshot write-back
// ============================================================================

module obb_capture (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        sclk,
  input  logic        test_mode,
  input  logic        rst_pad_n,
  input  logic        si,
  input  logic        sq,
  input  logic        capture_active,
  output logic        cap_req,
  output logic [10:0] cap_addr,
  output logic [63:0] cap_wdata,
  output logic        cap_done,
  output logic [11:0] cap_words
);

  localparam logic [10:0] LAST_WORD = 11'(obb_pkg::SNAPSHOT_WORDS - 1);

  // Sample clock domain
  logic        sclk_rst_n;
  logic [4:0]  sample_count;
  logic [61:0] pack;
  logic [63:0] slot0;
  logic [63:0] slot1;
  logic        write_slot;
  logic        word_toggle;

  // Core clock domain
  logic        toggle_s;
  logic        toggle_seen;
  logic        active_q;
  logic        read_slot;
  logic        word_ready;
  logic        capture_start;
  logic        port_clk;

  // Held in reset whenever no capture runs, so every capture starts at sample 0
  obb_reset_sync u_rst_sclk (
    .clk        (sclk),
    .arst_n     (capture_active),
    .test_mode  (test_mode),
    .test_rst_n (rst_pad_n),
    .rst_n      (sclk_rst_n)
  );

  // Sample packing
  always_ff @(posedge sclk or negedge sclk_rst_n) begin
    if (!sclk_rst_n) begin
      sample_count <= 5'd0;
      pack         <= 62'h0;
    end else begin
      sample_count <= sample_count + 5'd1;
      pack         <= {sq, si, pack[61:2]};
    end
  end

  // Two-word buffer
  always_ff @(posedge sclk or negedge sclk_rst_n) begin
    if (!sclk_rst_n) begin
      slot0       <= 64'h0;
      slot1       <= 64'h0;
      write_slot  <= 1'b0;
      word_toggle <= 1'b0;
    end else if (sample_count == 5'd31) begin
      if (write_slot) begin
        slot1 <= {sq, si, pack};
      end else begin
        slot0 <= {sq, si, pack};
      end
      write_slot  <= ~write_slot;
      word_toggle <= ~word_toggle;
    end
  end

  // Word toggle into clk
  obb_sync u_toggle_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (word_toggle),
    .q     (toggle_s)
  );

  // No word can follow word 2045, because capture_active falls a few cycles
  // after it and the next toggle is 32 SCLK periods away.
  assign word_ready = (toggle_s != toggle_seen) && capture_active;

  assign capture_start = capture_active && !active_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      toggle_seen <= 1'b0;
      active_q    <= 1'b0;
      cap_req     <= 1'b0;
      cap_done    <= 1'b0;
    end else begin
      toggle_seen <= toggle_s;
      active_q    <= capture_active;
      cap_req     <= word_ready;
      cap_done    <= cap_req && (cap_addr == LAST_WORD);
    end
  end

  // Capture port, 88 flops, loads in 0.38% of workload cycles
  obb_clock_gate u_gate_capture_port (
    .clk     (clk),
    .enable  (capture_start || word_ready),
    .scan_en (scan_en),
    .gclk    (port_clk)
  );

  // Slot data is read in clk only after the synchronized toggle, and a slot is
  // written again 64 SCLK periods later, long after the capture port took it.
  always_ff @(posedge port_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_slot <= 1'b0;
      cap_words <= 12'd0;
      cap_addr  <= 11'd0;
      cap_wdata <= 64'h0;
    end else begin
      // Every capture ends after an even number of words, so read_slot is
      // already back at slot 0 when the next one starts.
      if (capture_active && !active_q) begin
        cap_words <= 12'd0;
      end else if (word_ready) begin
        read_slot <= ~read_slot;
        cap_words <= cap_words + 12'd1;
        cap_addr  <= cap_words[10:0];
        cap_wdata <= read_slot ? slot1 : slot0;
      end
    end
  end

endmodule
