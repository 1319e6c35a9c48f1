// Scan shift adapter for chain_group

package scan_shift_level_pkg;
  localparam int SCAN_PORTS = 24;
endpackage

// Both clock pins carry the scan clock, as the top's clock muxes do in shift
module scan_shift_dut (
  input  logic        clock,
  input  logic        scan_enable,
  input  logic [23:0] scan_in,
  output logic [23:0] scan_out
);

  chain_group u_chain_group (
    .core_clk (clock),
    .smp_clk  (clock),
    .scan_en  (scan_enable),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
