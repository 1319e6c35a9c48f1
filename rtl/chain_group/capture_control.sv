// Capture write control

module capture_control (
  input  logic clock,
  input  logic reset,
  input  logic arm,
  input  logic abort,
  input  logic word_valid,
  output logic word_ready,
  output logic write_request,
  output logic [7:0] write_address,
  output logic armed,
  output logic first_written,
  output logic last_written
);

  // Drain the sample FIFO always; words are dropped while not armed
  assign word_ready = 1'b1;
  assign write_request = word_valid & armed;

  always_ff @(posedge clock) begin
    if (reset) begin
      armed <= 1'b0;
      write_address <= '0;
    end else if (abort) begin
      armed <= 1'b0;
    end else if (arm) begin
      armed <= 1'b1;
      write_address <= '0;
    end else if (write_request) begin
      armed <= write_address != 8'd255;
      write_address <= write_address + 8'd1;
    end
  end

  // Flag the cycle in which the buffer takes word 0 or word 255
  always_ff @(posedge clock) begin
    if (reset) begin
      first_written <= 1'b0;
      last_written <= 1'b0;
    end else begin
      first_written <= write_request && write_address == 8'd0;
      last_written <= write_request && write_address == 8'd255;
    end
  end

endmodule
