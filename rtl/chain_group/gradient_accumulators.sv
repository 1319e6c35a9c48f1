// Gradient accumulators

module gradient_accumulators #(
  parameter int LANES = skimmer_pkg::LANES,
  parameter int ACCUMULATOR_BITS = 47
) (
  input  logic clock,
  input  logic scan_en,

  input  logic fetch_enable,
  input  logic fetch_first,
  input  logic [2:0] fetch_group,
  input  logic [2:0] fetch_tap,

  input  logic accumulate_enable,
  input  logic [2:0] accumulate_group,
  input  logic [2:0] accumulate_tap,
  input  logic signed [ACCUMULATOR_BITS-1:0] term_real [LANES],
  input  logic signed [ACCUMULATOR_BITS-1:0] term_imag [LANES],

  input  logic [2:0] read_partner,
  input  logic [2:0] read_tap_group,
  output logic [47:0] read_data [LANES]
);

  logic fetch_clock;
  logic [47:0] gradients [64];
  logic [47:0] next_value [LANES];

  clock_gate u_fetch_gate (
    .clock       (clock),
    .enable      (fetch_enable),
    .test_enable (scan_en),
    .gated_clock (fetch_clock)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [47:0] current;
    logic [23:0] round_real;
    logic [23:0] round_imag;

    // Fetch each lane's tap a cycle ahead of its sum; a block's first sample starts from zero
    always_ff @(posedge fetch_clock) begin
      current <= fetch_first ? '0 : gradients[{3'(LANES * int'(fetch_group) + lane), fetch_tap}];
    end

    // Add the rounded term; the bias is already in the sum
    assign round_real = term_real[lane][38:15];
    assign round_imag = term_imag[lane][38:15];
    assign next_value[lane] = {current[47:24] + round_imag, current[23:0] + round_real};

    // Decorrelation reads: lanes differ in tap
    assign read_data[lane] = gradients[{read_partner, 3'(LANES * int'(read_tap_group) + lane)}];
  end

  // Gate each tap with its own write
  for (genvar index = 0; index < 64; index++) begin : g_tap
    localparam int CHAIN = index / 8;
    localparam int TAP = index % 8;
    localparam int LANE = CHAIN % LANES;
    localparam int GROUP = CHAIN / LANES;

    logic tap_clock;
    logic [47:0] tap_value;

    clock_gate u_tap_gate (
      .clock       (clock),
      .enable      (accumulate_enable && accumulate_group == 3'(GROUP) && accumulate_tap == 3'(TAP)),
      .test_enable (scan_en),
      .gated_clock (tap_clock)
    );

    always_ff @(posedge tap_clock) begin
      tap_value <= next_value[LANE];
    end

    assign gradients[index] = tap_value;
  end

endmodule
