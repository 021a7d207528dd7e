// ============================================================================
// proof_models.sv : kit cell functions for the gating proof
// ============================================================================

// Function of sg13g2_slgcp_1 as its kit model gives it, without delays
module obb_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gclk
);

  logic enable_latch;

  always_latch begin
    if (!clk)
      enable_latch = enable || scan_en;
  end

  assign gclk = clk & enable_latch;

endmodule

// Reset bypass multiplexer
module sg13g2_mux2_1 (
  input  logic A0,
  input  logic A1,
  input  logic S,
  output logic X
);

  assign X = S ? A1 : A0;

endmodule
