// Partial sum adder

module partial_sum_output #(
  parameter int LANES = skimmer_pkg::LANES,
  parameter int ACCUMULATOR_BITS = 47
) (
  input  logic clock,
  input  logic scan_en,
  input  logic total_load,
  input  logic signed [ACCUMULATOR_BITS-1:0] lane_real [LANES],
  input  logic signed [ACCUMULATOR_BITS-1:0] lane_imag [LANES],
  output logic [47:0] partial_sum
);

  localparam logic signed [ACCUMULATOR_BITS-1:0] ROUNDING = ACCUMULATOR_BITS'(1) <<< 21;

  logic total_clock;
  logic signed [ACCUMULATOR_BITS-1:0] sum_real;
  logic signed [ACCUMULATOR_BITS-1:0] sum_imag;
  logic signed [ACCUMULATOR_BITS-1:0] total_real;
  logic signed [ACCUMULATOR_BITS-1:0] total_imag;

  // Add the lanes and the rounding bias
  always_comb begin
    sum_real = ROUNDING;
    sum_imag = ROUNDING;
    for (int lane = 0; lane < LANES; lane++) begin
      sum_real = sum_real + lane_real[lane];
      sum_imag = sum_imag + lane_imag[lane];
    end
  end

  clock_gate u_total_gate (
    .clock       (clock),
    .enable      (total_load),
    .test_enable (scan_en),
    .gated_clock (total_clock)
  );

  always_ff @(posedge total_clock) begin
    total_real <= sum_real;
    total_imag <= sum_imag;
  end

  // Scale to 2^15 and saturate to 24 bits
  assign partial_sum[23:0] = saturate(total_real >>> 22);
  assign partial_sum[47:24] = saturate(total_imag >>> 22);

  function automatic logic [23:0] saturate(input logic signed [ACCUMULATOR_BITS-1:0] value);
    if (value > ACCUMULATOR_BITS'(24'sh7fffff)) begin
      return 24'h7fffff;
    end
    if (value < ACCUMULATOR_BITS'(-25'sh800000)) begin
      return 24'h800000;
    end
    return value[23:0];
  endfunction

endmodule
