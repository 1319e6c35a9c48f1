// Capture buffer

module capture_buffer (
  input  logic clock,
  input  logic reset,
  input  logic scan_en,
  input  logic write_request,
  input  logic [7:0] write_address,
  input  logic [255:0] write_data,
  input  logic read_low,
  input  logic read_high,
  input  logic [7:0] read_address,
  output logic [255:0] read_data
);

  logic enable_low;
  logic enable_high;
  logic write_enable;
  logic [7:0] address;
  logic [255:0] data;
  logic data_clock;

  // Register the macro inputs; a capture write wins over a lane read
  always_ff @(posedge clock) begin
    if (reset) begin
      enable_low <= 1'b0;
      enable_high <= 1'b0;
      write_enable <= 1'b0;
    end else begin
      enable_low <= write_request | read_low;
      enable_high <= write_request | read_high;
      write_enable <= write_request;
    end
  end

  always_ff @(posedge clock) begin
    address <= write_request ? write_address : read_address;
  end

  clock_gate u_data_gate (
    .clock       (clock),
    .enable      (write_request),
    .test_enable (scan_en),
    .gated_clock (data_clock)
  );

  always_ff @(posedge data_clock) begin
    data <= write_data;
  end

  // Chains 0 to 3 in the low macro, 4 to 7 in the high one
  capture_ram u_ram_low (
    .clock        (clock),
    .chip_enable  (enable_low),
    .write_enable (write_enable),
    .address      (address),
    .write_data   (data[127:0]),
    .read_data    (read_data[127:0])
  );

  capture_ram u_ram_high (
    .clock        (clock),
    .chip_enable  (enable_high),
    .write_enable (write_enable),
    .address      (address),
    .write_data   (data[255:128]),
    .read_data    (read_data[255:128])
  );

endmodule
