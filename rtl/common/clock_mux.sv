// Static clock multiplexer

module clock_mux (
  input  logic functional_clock,
  input  logic scan_clock,
  input  logic test_mode,
  output logic clock
);

  // test_mode is static, so the select never switches under a running clock
  assign clock = test_mode ? scan_clock : functional_clock;

endmodule
