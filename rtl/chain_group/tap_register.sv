// Tap register

module tap_register (
  input  logic smp_clk,
  input  logic smp_rst,
  input  logic scan_en,
  input  logic [255:0] tap_data,
  input  logic tap_capture,
  output logic sample_valid,
  output logic [255:0] sample_data
);

  logic tap_clock;

  // Take the bus only while a capture runs
  clock_gate u_tap_gate (
    .clock       (smp_clk),
    .enable      (tap_capture),
    .test_enable (scan_en),
    .gated_clock (tap_clock)
  );

  always_ff @(posedge tap_clock) begin
    sample_data <= tap_data;
  end

  always_ff @(posedge smp_clk) begin
    if (smp_rst) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= tap_capture;
    end
  end

endmodule
