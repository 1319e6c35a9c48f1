// Scan shift adapter for skimmer_cal

package scan_shift_level_pkg;
  localparam int SCAN_PORTS = 208;
endpackage

// Test mode switches every clock mux to scan_clk, so the functional clocks are held low
module scan_shift_dut (
  input  logic         clock,
  input  logic         scan_enable,
  input  logic [207:0] scan_in,
  output logic [207:0] scan_out
);

  skimmer_cal u_skimmer_cal (
    .scan_clk  (clock),
    .test_mode (1'b1),
    .scan_en   (scan_enable),
    .scan_in   (scan_in),
    .scan_out  (scan_out),
    .core_clk  (1'b0),
    .smp_clk   (1'b0),
    .fb_clk    (1'b0),
    .pclk      (1'b0)
  );

endmodule
