// Decorrelation matrix control

module decorrelation_control (
  input  logic clock,
  input  logic reset,
  input  logic write_enable,
  input  logic [5:0] write_index,
  input  logic [35:0] write_data,
  input  logic read_enable,
  input  logic [5:0] read_index,
  output logic [35:0] read_data
);

  logic matrix_write;
  logic [5:0] matrix_write_address;
  logic [63:0] matrix_write_data;
  logic matrix_read;
  // Bits outside the I and Q fields are zero
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] matrix_read_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [5:0] matrix_read_address;

  // Register the macro inputs
  always_ff @(posedge clock) begin
    if (reset) begin
      matrix_write <= 1'b0;
      matrix_read <= 1'b0;
    end else begin
      matrix_write <= write_enable;
      matrix_read <= read_enable;
    end
  end

  always_ff @(posedge clock) begin
    matrix_write_address <= write_index;
    matrix_read_address <= read_index;
  end

  // Word layout: I in bits 17:0, Q in bits 49:32
  always_ff @(posedge clock) begin
    if (write_enable) begin
      matrix_write_data <= {14'd0, write_data[35:18], 14'd0, write_data[17:0]};
    end
  end

  matrix_regfile u_matrix (
    .clock         (clock),
    .read_enable   (matrix_read),
    .read_address  (matrix_read_address),
    .read_data     (matrix_read_data),
    .write_enable  (matrix_write),
    .write_address (matrix_write_address),
    .write_data    (matrix_write_data)
  );

  assign read_data = {matrix_read_data[49:32], matrix_read_data[17:0]};

endmodule
