// Signed saturation

module cal_saturate #(
  parameter int IN_BITS = 28,
  parameter int OUT_BITS = 18
) (
  input  logic signed [IN_BITS-1:0]  value,
  output logic signed [OUT_BITS-1:0] result
);

  localparam logic signed [OUT_BITS-1:0] MAXIMUM = {1'b0, {(OUT_BITS - 1){1'b1}}};
  localparam logic signed [OUT_BITS-1:0] MINIMUM = {1'b1, {(OUT_BITS - 1){1'b0}}};

  logic all_zero;
  logic all_one;

  // the dropped bits must all equal the new sign bit
  assign all_zero = value[IN_BITS-1:OUT_BITS-1] == '0;
  assign all_one = value[IN_BITS-1:OUT_BITS-1] == '1;

  always_comb begin
    if (all_zero || all_one) begin
      result = value[OUT_BITS-1:0];
    end else if (value[IN_BITS-1]) begin
      result = MINIMUM;
    end else begin
      result = MAXIMUM;
    end
  end

endmodule
