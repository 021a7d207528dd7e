// ============================================================================
// obb_cordic.sv : iterative vectoring CORDIC for the epoch phase
// ============================================================================

module obb_cordic (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               start,
  input  logic signed [11:0] in_i,
  input  logic signed [11:0] in_q,
  output logic               done,
  output logic [15:0]        angle
);

  // The reference x and y are 32 bits wide. An epoch sum is at most 1,536 in
  // magnitude, so |x| and |y| start at or below 24,576, and step i grows the
  // larger of them by at most a factor (1 + 2^-i) plus 1 for the shift's floor.
  // Over 14 steps that bounds both below 117,300, so 18 bits never overflow
  // and give the same results as 32.
  localparam int WIDTH = 18;
  localparam int LAST_STEP = 13;

  logic                    busy;
  logic                    add_cycle;
  logic [3:0]              step;
  logic signed [WIDTH-1:0] x;
  logic signed [WIDTH-1:0] y;
  logic signed [WIDTH-1:0] x_shifted;
  logic signed [WIDTH-1:0] y_shifted;
  logic [15:0]             z;
  logic                    rotation_clk;

  // Input scaling and pre-rotation
  logic signed [WIDTH-1:0] x_scaled;
  logic signed [WIDTH-1:0] y_scaled;
  logic signed [WIDTH-1:0] x_start;
  logic signed [WIDTH-1:0] y_start;

  assign x_scaled = WIDTH'(in_i) <<< 4;
  assign y_scaled = WIDTH'(in_q) <<< 4;
  assign x_start = in_i[11] ? -x_scaled : x_scaled;
  assign y_start = in_i[11] ? -y_scaled : y_scaled;

  // Step angles in 2^-16 turn
  logic [15:0] step_angle;
  logic [15:0] step_angle_q;

  always_comb begin
    case (step)
      4'd0:    step_angle = 16'd8192;
      4'd1:    step_angle = 16'd4836;
      4'd2:    step_angle = 16'd2555;
      4'd3:    step_angle = 16'd1297;
      4'd4:    step_angle = 16'd651;
      4'd5:    step_angle = 16'd326;
      4'd6:    step_angle = 16'd163;
      4'd7:    step_angle = 16'd81;
      4'd8:    step_angle = 16'd41;
      4'd9:    step_angle = 16'd20;
      4'd10:   step_angle = 16'd10;
      4'd11:   step_angle = 16'd5;
      4'd12:   step_angle = 16'd3;
      default: step_angle = 16'd1;
    endcase
  end

  // Micro-rotations
  // Each step takes two cycles, the shift and then the add, because the
  // barrel shift and an 18-bit add in series do not fit one slow-corner
  // cycle. Step 0 shifts by nothing, so its operands load with x and y.
  // The step angle is looked up in the shift cycle for the same reason.

  // Rotation state, 109 flops, loads in 2.0% of workload cycles
  obb_clock_gate u_gate_rotation (
    .clk     (clk),
    .enable  (start || busy || done),
    .scan_en (scan_en),
    .gclk    (rotation_clk)
  );

  always_ff @(posedge rotation_clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      add_cycle <= 1'b0;
      step <= 4'd0;
      x <= '0;
      y <= '0;
      x_shifted <= '0;
      y_shifted <= '0;
      step_angle_q <= 16'd0;
      z <= 16'd0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      if (start) begin
        busy <= 1'b1;
        add_cycle <= 1'b1;
        step <= 4'd0;
        x <= x_start;
        y <= y_start;
        x_shifted <= x_start;
        y_shifted <= y_start;
        step_angle_q <= 16'd8192;
        z <= in_i[11] ? 16'h8000 : 16'd0;
      end else if (busy && !add_cycle) begin
        x_shifted <= x >>> step;
        y_shifted <= y >>> step;
        step_angle_q <= step_angle;
        add_cycle <= 1'b1;
      end else if (busy) begin
        if (y[WIDTH-1]) begin
          x <= x - y_shifted;
          y <= y + x_shifted;
          z <= z - step_angle_q;
        end else begin
          x <= x + y_shifted;
          y <= y - x_shifted;
          z <= z + step_angle_q;
        end
        add_cycle <= 1'b0;
        step <= step + 4'd1;
        if (step == 4'(LAST_STEP)) begin
          busy <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

  assign angle = z;

endmodule
