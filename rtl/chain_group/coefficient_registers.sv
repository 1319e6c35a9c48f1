// Working coefficient registers

module coefficient_registers #(
  parameter int LANES = skimmer_pkg::LANES
) (
  input  logic clock,
  input  logic reset,

  input  logic write_enable,
  input  logic [5:0] write_index,
  input  logic [47:0] write_data,

  input  logic update_enable,
  input  logic [2:0] update_chain,
  input  logic [2:0] update_tap_group,
  input  logic [47:0] update_data [LANES],

  input  logic [2:0] filter_group,
  input  logic [2:0] filter_tap,
  output logic [47:0] filter_data [LANES],

  input  logic [2:0] read_chain,
  input  logic [2:0] read_tap_group,
  output logic [47:0] read_data [LANES]
);

  logic [47:0] taps [64];

  // Tap 8c + k is updated by lane k mod LANES
  for (genvar index = 0; index < 64; index++) begin : g_tap
    localparam int CHAIN = index / 8;
    localparam int TAP = index % 8;
    localparam int LANE = TAP % LANES;
    localparam int TAP_GROUP = TAP / LANES;

    logic update_hit;

    assign update_hit = update_enable && update_chain == 3'(CHAIN) && update_tap_group == 3'(TAP_GROUP);

    always_ff @(posedge clock) begin
      if (reset) begin
        taps[index] <= '0;
      end else if (update_hit) begin
        taps[index] <= update_data[LANE];
      end else if (write_enable && write_index == 6'(index)) begin
        taps[index] <= write_data;
      end
    end
  end

  // Filter reads: lanes differ in chain, update reads: lanes differ in tap
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    assign filter_data[lane] = taps[{3'(LANES * int'(filter_group) + lane), filter_tap}];
    assign read_data[lane] = taps[{read_chain, 3'(LANES * int'(read_tap_group) + lane)}];
  end

endmodule
