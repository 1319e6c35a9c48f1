// Gray-pointer asynchronous FIFO

module async_fifo #(
  parameter int WIDTH = 256,
  parameter int DEPTH_BITS = 3
) (
  input  logic test_enable,

  input  logic write_clock,
  input  logic write_reset,
  input  logic write_valid,
  input  logic [WIDTH-1:0] write_data,

  input  logic read_clock,
  input  logic read_reset,
  output logic read_valid,
  input  logic read_ready,
  output logic [WIDTH-1:0] read_data
);

  localparam int DEPTH = 1 << DEPTH_BITS;
  localparam int POINTER_BITS = DEPTH_BITS + 1;

  logic read_reset_seen;
  logic write_clear;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] write_pointer_next;
  logic [POINTER_BITS-1:0] write_gray;
  logic [POINTER_BITS-1:0] read_gray_synced;
  logic full;
  logic push;
  logic write_overflow;

  logic write_reset_held;
  logic write_reset_seen;
  logic read_clear;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] read_pointer_next;
  logic [POINTER_BITS-1:0] read_gray;
  logic [POINTER_BITS-1:0] write_gray_synced;
  logic empty;
  logic pop;

  logic [WIDTH-1:0] storage [DEPTH];

  // Clear the write side on either reset
  sync_2ff #(
    .WIDTH        (1),
    .RESET_ENABLE (1'b1),
    .RESET_VALUE  (1'b1)
  ) u_read_reset_sync (
    .clock    (write_clock),
    .reset    (write_reset),
    .data_in  (read_reset),
    .data_out (read_reset_seen)
  );

  assign write_clear = write_reset | read_reset_seen;

  sync_2ff #(
    .WIDTH        (POINTER_BITS),
    .RESET_ENABLE (1'b1)
  ) u_read_pointer_sync (
    .clock    (write_clock),
    .reset    (write_clear),
    .data_in  (read_gray),
    .data_out (read_gray_synced)
  );

  // Full when the pointers differ in the wrap bits only
  assign full = write_gray == {~read_gray_synced[POINTER_BITS-1:POINTER_BITS-2], read_gray_synced[POINTER_BITS-3:0]};
  assign push = write_valid & ~full & ~write_clear;
  assign write_overflow = write_valid & full & ~write_clear;
  assign write_pointer_next = write_pointer + POINTER_BITS'(1);

  always_ff @(posedge write_clock) begin
    if (write_clear) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else if (push) begin
      write_pointer <= write_pointer_next;
      write_gray <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  // Gate each storage entry with its own write enable
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic entry_clock;

    clock_gate u_entry_gate (
      .clock       (write_clock),
      .enable      (push && write_pointer[DEPTH_BITS-1:0] == DEPTH_BITS'(entry)),
      .test_enable (test_enable),
      .gated_clock (entry_clock)
    );

    logic [WIDTH-1:0] entry_data;

    always_ff @(posedge entry_clock) begin
      entry_data <= write_data;
    end

    assign storage[entry] = entry_data;
  end

  // Clear the read side on either reset
  // The write reset is registered before it crosses, because it can come straight from a
  // port, and the crossing's bound then covers the wire from a register alone.
  always_ff @(posedge write_clock) begin
    write_reset_held <= write_reset;
  end

  sync_2ff #(
    .WIDTH        (1),
    .RESET_ENABLE (1'b1),
    .RESET_VALUE  (1'b1)
  ) u_write_reset_sync (
    .clock    (read_clock),
    .reset    (read_reset),
    .data_in  (write_reset_held),
    .data_out (write_reset_seen)
  );

  assign read_clear = read_reset | write_reset_seen;

  sync_2ff #(
    .WIDTH        (POINTER_BITS),
    .RESET_ENABLE (1'b1)
  ) u_write_pointer_sync (
    .clock    (read_clock),
    .reset    (read_clear),
    .data_in  (write_gray),
    .data_out (write_gray_synced)
  );

  assign empty = read_gray == write_gray_synced;
  assign read_valid = ~empty & ~read_clear;
  assign pop = read_valid & read_ready;
  assign read_pointer_next = read_pointer + POINTER_BITS'(1);

  always_ff @(posedge read_clock) begin
    if (read_clear) begin
      read_pointer <= '0;
      read_gray <= '0;
    end else if (pop) begin
      read_pointer <= read_pointer_next;
      read_gray <= read_pointer_next ^ (read_pointer_next >> 1);
    end
  end

  // Read the oldest entry across the crossing
  assign read_data = storage[read_pointer[DEPTH_BITS-1:0]];

`ifndef SYNTHESIS
  // Arm the checks at the first reset, since the state before it is arbitrary
  bit checks_armed = 1'b0;

  always_ff @(posedge write_clock) begin
    if (write_clear === 1'b1)
      checks_armed <= 1'b1;
  end

  // Overflow is a design error
  assert property (@(posedge write_clock) disable iff (write_clear !== 1'b0 || !checks_armed) !write_overflow);
`endif

endmodule
