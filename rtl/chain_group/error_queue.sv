// Error queue

module error_queue (
  input  logic clock,
  input  logic reset,
  input  logic abort,
  input  logic push,
  input  logic [35:0] push_data,
  input  logic pop,
  output logic [35:0] current,
  output logic underflow,
  output logic overflow
);

  localparam int DRAIN_CYCLES = 10;

  logic [35:0] entries [4];
  logic [1:0] write_pointer;
  logic [1:0] read_pointer;
  logic [2:0] count;
  logic [3:0] drain;
  logic accept;
  logic take;

  // Drop error words still in the loop after an abort
  always_ff @(posedge clock) begin
    if (reset) begin
      drain <= '0;
    end else if (abort) begin
      drain <= 4'(DRAIN_CYCLES);
    end else if (drain != '0) begin
      drain <= drain - 4'd1;
    end
  end

  assign underflow = pop && count == 3'd0;
  assign overflow = push && drain == '0 && count == 3'd4 && !pop;
  assign take = pop && count != 3'd0;
  assign accept = push && drain == '0 && !overflow;

  always_ff @(posedge clock) begin
    if (reset || abort) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (accept) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (take) begin
        read_pointer <= read_pointer + 2'd1;
      end
      count <= count + 3'(accept) - 3'(take);
    end
  end

  always_ff @(posedge clock) begin
    if (accept) begin
      entries[write_pointer] <= push_data;
    end
  end

  // Hold the word of the current gradient slot
  always_ff @(posedge clock) begin
    if (take) begin
      current <= entries[read_pointer];
    end
  end

`ifndef SYNTHESIS
  // Arm the checks at the first reset, since the state before it is arbitrary
  bit checks_armed = 1'b0;

  always_ff @(posedge clock) begin
    if (reset === 1'b1)
      checks_armed <= 1'b1;
  end

  // Design rules of the error loop
  assert property (@(posedge clock) disable iff (reset !== 1'b0 || !checks_armed) !underflow);
  assert property (@(posedge clock) disable iff (reset !== 1'b0 || !checks_armed) !overflow);
`endif

endmodule
