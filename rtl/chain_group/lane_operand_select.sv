// Lane operand select

module lane_operand_select #(
  parameter int LANES = skimmer_pkg::LANES
) (
  input  logic [1:0] kind,
  input  logic zero,
  input  logic [2:0] group,
  input  logic [255:0] capture_data,
  input  logic [35:0] matrix_data,
  input  logic [35:0] error,
  input  logic [47:0] coefficient [LANES],
  input  logic [47:0] gradient [LANES],
  output logic signed [23:0] operand_a_real [LANES],
  output logic signed [23:0] operand_a_imag [LANES],
  output logic signed [17:0] operand_b_real [LANES],
  output logic signed [17:0] operand_b_imag [LANES]
);

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [2:0] chain;
    logic signed [15:0] sample_real;
    logic signed [15:0] sample_imag;

    // Lanes of a filter or gradient slot differ in chain
    assign chain = 3'(LANES * int'(group) + lane);
    assign sample_real = zero ? 16'sd0 : capture_data[32 * chain +: 16];
    assign sample_imag = zero ? 16'sd0 : capture_data[32 * chain + 16 +: 16];

    // Filter h x, gradient e and x, decorrelation g D
    always_comb begin
      if (kind == skimmer_pkg::OP_GRADIENT) begin
        operand_a_real[lane] = 24'(signed'(error[17:0]));
        operand_a_imag[lane] = 24'(signed'(error[35:18]));
        operand_b_real[lane] = 18'(sample_real);
        operand_b_imag[lane] = 18'(sample_imag);
      end else if (kind == skimmer_pkg::OP_DECORRELATE) begin
        operand_a_real[lane] = gradient[lane][23:0];
        operand_a_imag[lane] = gradient[lane][47:24];
        operand_b_real[lane] = matrix_data[17:0];
        operand_b_imag[lane] = matrix_data[35:18];
      end else begin
        operand_a_real[lane] = coefficient[lane][23:0];
        operand_a_imag[lane] = coefficient[lane][47:24];
        operand_b_real[lane] = 18'(sample_real);
        operand_b_imag[lane] = 18'(sample_imag);
      end
    end
  end

endmodule
