// Pass-through pipeline

module cal_pass_through
  import skimmer_pkg::*;
(
  input  logic                smp_clk,
  input  logic [BUS_BITS-1:0] pt_in,
  output logic [BUS_BITS-1:0] pt_out,
  output logic [BUS_BITS-1:0] tap_bus
);

  logic [BUS_BITS-1:0] bus_r1;
  logic [BUS_BITS-1:0] bus_r2;

  // R1 at the west end, R2 at the east end, neither reset nor gated
  always_ff @(posedge smp_clk) begin
    bus_r1 <= pt_in;
    bus_r2 <= bus_r1;
  end

  assign tap_bus = bus_r1;
  assign pt_out = bus_r2;

endmodule
