// Coefficient update

module coefficient_update #(
  parameter int LANES = skimmer_pkg::LANES,
  parameter int ACCUMULATOR_BITS = 47
) (
  input  logic clock,
  input  logic scan_en,
  input  logic [3:0] mu_shift,
  input  logic shift_load,
  input  logic result_load,
  input  logic signed [ACCUMULATOR_BITS-1:0] sum_real [LANES],
  input  logic signed [ACCUMULATOR_BITS-1:0] sum_imag [LANES],
  input  logic [47:0] current [LANES],
  output logic [47:0] updated [LANES]
);

  localparam int STEP_BITS = ACCUMULATOR_BITS - 9;

  logic shift_clock;
  logic result_clock;

  clock_gate u_shift_gate (
    .clock       (clock),
    .enable      (shift_load),
    .test_enable (scan_en),
    .gated_clock (shift_clock)
  );

  clock_gate u_result_gate (
    .clock       (clock),
    .enable      (result_load),
    .test_enable (scan_en),
    .gated_clock (result_clock)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [47:0] current_tap;
    logic signed [STEP_BITS-1:0] step_real;
    logic signed [STEP_BITS-1:0] step_imag;
    logic signed [STEP_BITS:0] next_real;
    logic signed [STEP_BITS:0] next_imag;

    // Scale the rounded sum by mu; the rounding bias is already in it
    always_ff @(posedge shift_clock) begin
      current_tap <= current[lane];
      step_real <= STEP_BITS'((sum_real[lane] >>> 9) >>> mu_shift);
      step_imag <= STEP_BITS'((sum_imag[lane] >>> 9) >>> mu_shift);
    end

    // Add and saturate to 24 bits
    assign next_real = (STEP_BITS + 1)'(signed'(current_tap[23:0])) + (STEP_BITS + 1)'(step_real);
    assign next_imag = (STEP_BITS + 1)'(signed'(current_tap[47:24])) + (STEP_BITS + 1)'(step_imag);
    always_ff @(posedge result_clock) begin
      updated[lane] <= {saturate(next_imag), saturate(next_real)};
    end
  end

  function automatic logic [23:0] saturate(input logic signed [STEP_BITS:0] value);
    if (value > (STEP_BITS + 1)'(24'sh7fffff)) begin
      return 24'h7fffff;
    end
    if (value < (STEP_BITS + 1)'(-25'sh800000)) begin
      return 24'h800000;
    end
    return value[23:0];
  endfunction

endmodule
