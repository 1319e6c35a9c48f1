// Complex multiply-accumulate lane

module complex_mac_lane #(
  parameter int ACCUMULATOR_BITS = 47
) (
  input  logic clock,
  input  logic scan_en,

  input  logic operand_load,
  input  logic operand_conjugate,
  input  logic signed [23:0] operand_a_real,
  input  logic signed [23:0] operand_a_imag,
  input  logic signed [17:0] operand_b_real,
  input  logic signed [17:0] operand_b_imag,

  input  logic product_load,
  input  logic sum_load,
  input  logic signed [ACCUMULATOR_BITS-1:0] sum_bias,
  input  logic accumulate_load,
  input  logic accumulate_first,

  output logic signed [ACCUMULATOR_BITS-1:0] sum_real,
  output logic signed [ACCUMULATOR_BITS-1:0] sum_imag,
  output logic signed [ACCUMULATOR_BITS-1:0] accumulator_real,
  output logic signed [ACCUMULATOR_BITS-1:0] accumulator_imag
);

  // Radix-4 digits of b, summed in three runs of three digits
  localparam int DIGITS = 9;
  localparam int RUN_DIGITS = 3;
  localparam int PARTIAL_BITS = 30;

  typedef struct packed {
    logic negative;
    logic one;
    logic two;
  } digit_t;

  logic operand_clock;
  logic product_clock;
  logic sum_clock;
  logic accumulate_clock;

  logic signed [23:0] a_real;
  logic signed [23:0] a_imag;
  digit_t [DIGITS-1:0] b_real_digits;
  digit_t [DIGITS-1:0] b_imag_digits;
  digit_t [DIGITS-1:0] b_imag_negated;

  logic signed [PARTIAL_BITS-1:0] real_real [3];
  logic signed [PARTIAL_BITS-1:0] imag_imag [3];
  logic signed [PARTIAL_BITS-1:0] real_imag [3];
  logic signed [PARTIAL_BITS-1:0] imag_real [3];

  // Gate every stage with its own valid
  clock_gate u_operand_gate (
    .clock       (clock),
    .enable      (operand_load),
    .test_enable (scan_en),
    .gated_clock (operand_clock)
  );

  clock_gate u_product_gate (
    .clock       (clock),
    .enable      (product_load),
    .test_enable (scan_en),
    .gated_clock (product_clock)
  );

  clock_gate u_sum_gate (
    .clock       (clock),
    .enable      (sum_load),
    .test_enable (scan_en),
    .gated_clock (sum_clock)
  );

  clock_gate u_accumulate_gate (
    .clock       (clock),
    .enable      (accumulate_load),
    .test_enable (scan_en),
    .gated_clock (accumulate_clock)
  );

  // Recode b ahead of the operand registers to keep the encoder out of the product stage
  function automatic digit_t [DIGITS-1:0] recode(input logic [17:0] value);
    logic [18:0] bits;
    bits = {value, 1'b0};
    for (int digit = 0; digit < DIGITS; digit++) begin
      recode[digit].negative = bits[2 * digit + 2];
      recode[digit].one = bits[2 * digit + 1] ^ bits[2 * digit];
      recode[digit].two = (bits[2 * digit + 2] & ~bits[2 * digit + 1] & ~bits[2 * digit]) | (~bits[2 * digit + 2] & bits[2 * digit + 1] & bits[2 * digit]);
    end
  endfunction

  // Negate a product by negating its digits: the filter and decorrelation subtract
  // a_imag b_imag, the gradient subtracts a_real b_imag
  function automatic digit_t [DIGITS-1:0] negate(input digit_t [DIGITS-1:0] digits, input logic enable);
    negate = digits;
    for (int digit = 0; digit < DIGITS; digit++) begin
      negate[digit].negative = digits[digit].negative ^ enable;
    end
  endfunction

  always_ff @(posedge operand_clock) begin
    a_real <= operand_a_real;
    a_imag <= operand_a_imag;
    b_real_digits <= recode(operand_b_real);
    b_imag_digits <= negate(recode(operand_b_imag), operand_conjugate);
    b_imag_negated <= negate(recode(operand_b_imag), !operand_conjugate);
  end

  // Sum the selected multiples of a for a run of digits
  function automatic logic signed [PARTIAL_BITS-1:0] partial(input logic signed [23:0] a, input digit_t [DIGITS-1:0] digits, input int first);
    logic signed [24:0] multiple;
    logic [PARTIAL_BITS-1:0] corrections;
    logic signed [PARTIAL_BITS-1:0] total;
    corrections = '0;
    total = '0;
    for (int digit = 0; digit < RUN_DIGITS; digit++) begin
      multiple = '0;
      if (digits[first + digit].one) begin
        multiple = 25'(a);
      end
      if (digits[first + digit].two) begin
        multiple = {a, 1'b0};
      end
      if (digits[first + digit].negative) begin
        multiple = ~multiple;
      end
      corrections[2 * digit] = digits[first + digit].negative;
      total = total + (PARTIAL_BITS'(multiple) <<< (2 * digit));
    end
    return total + corrections;
  endfunction

  always_ff @(posedge product_clock) begin
    for (int run = 0; run < 3; run++) begin
      real_real[run] <= partial(a_real, b_real_digits, RUN_DIGITS * run);
      imag_imag[run] <= partial(a_imag, b_imag_negated, RUN_DIGITS * run);
      real_imag[run] <= partial(a_real, b_imag_digits, RUN_DIGITS * run);
      imag_real[run] <= partial(a_imag, b_real_digits, RUN_DIGITS * run);
    end
  end

  // Add the runs and the rounding bias
  always_ff @(posedge sum_clock) begin
    sum_real <= runs(real_real) + runs(imag_imag) + sum_bias;
    sum_imag <= runs(real_imag) + runs(imag_real) + sum_bias;
  end

  function automatic logic signed [ACCUMULATOR_BITS-1:0] runs(input logic signed [PARTIAL_BITS-1:0] values [3]);
    return (ACCUMULATOR_BITS'(values[2]) <<< 12) + (ACCUMULATOR_BITS'(values[1]) <<< 6) + ACCUMULATOR_BITS'(values[0]);
  endfunction

  // Accumulator, restarted by the first operation of a sum
  always_ff @(posedge accumulate_clock) begin
    if (accumulate_first) begin
      accumulator_real <= sum_real;
      accumulator_imag <= sum_imag;
    end else begin
      accumulator_real <= accumulator_real + sum_real;
      accumulator_imag <= accumulator_imag + sum_imag;
    end
  end

endmodule
