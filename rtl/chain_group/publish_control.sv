// Snapshot publish and readback

module publish_control #(
  parameter int LANES = skimmer_pkg::LANES
) (
  input  logic clock,
  input  logic reset,

  input  logic publish,
  input  logic publish_bank,
  input  logic update_request,
  input  logic [2:0] update_chain,
  input  logic [2:0] update_tap_group,
  output logic [2:0] read_chain,
  output logic [2:0] read_tap_group,
  input  logic [47:0] read_data [LANES],
  output logic active,
  output logic done,

  input  logic readback_request,
  input  logic readback_bank,
  input  logic [5:0] readback_address,
  output logic readback_ready,
  output logic [47:0] readback_data
);

  logic bank;
  logic [6:0] read_index;
  logic issue;
  logic pending;
  logic [5:0] pending_index;
  logic held;
  logic [5:0] held_index;
  logic [47:0] held_word;
  logic [47:0] read_word;
  logic write;
  logic last_write;
  logic ram_enable;
  logic ram_write;
  logic [6:0] ram_address;
  // Bits 63:48 of a snapshot word are zero
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] ram_read_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic readback_pending;

  // The update read port is shared; a coefficient update takes it first
  assign write = held && !readback_request;
  assign last_write = write && held_index == 6'd63;
  assign issue = active && !read_index[6] && !pending && (!held || write) && !update_request;

  always_ff @(posedge clock) begin
    if (update_request) begin
      read_chain <= update_chain;
      read_tap_group <= update_tap_group;
    end else if (issue) begin
      read_chain <= read_index[5:3];
      read_tap_group <= 3'(int'(read_index[2:0]) / LANES);
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      active <= 1'b0;
      bank <= 1'b0;
      read_index <= '0;
      pending <= 1'b0;
      held <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= last_write;
      pending <= issue;
      if (publish && !active) begin
        active <= 1'b1;
        bank <= publish_bank;
        read_index <= '0;
      end else if (last_write) begin
        active <= 1'b0;
      end else if (issue) begin
        read_index <= read_index + 7'd1;
      end
      if (pending) begin
        held <= 1'b1;
      end else if (write) begin
        held <= 1'b0;
      end
    end
  end

  // Pick the lane that holds the tap
  always_comb begin
    read_word = read_data[0];
    for (int lane = 1; lane < LANES; lane++) begin
      if (int'(pending_index[2:0]) % LANES == lane) begin
        read_word = read_data[lane];
      end
    end
  end

  always_ff @(posedge clock) begin
    if (issue) begin
      pending_index <= read_index[5:0];
    end
    if (pending) begin
      held_index <= pending_index;
      held_word <= read_word;
    end
  end

  // A readback wins the port; the held word retries next cycle
  assign ram_enable = readback_request || held;
  assign ram_write = !readback_request;
  assign ram_address = readback_request ? {readback_bank, readback_address} : {bank, held_index};

  snapshot_ram u_snapshot (
    .clock        (clock),
    .chip_enable  (ram_enable),
    .write_enable (ram_write),
    .address      (ram_address),
    .write_data   ({16'd0, held_word}),
    .read_data    (ram_read_data)
  );

  always_ff @(posedge clock) begin
    if (reset) begin
      readback_pending <= 1'b0;
    end else begin
      readback_pending <= readback_request;
    end
  end

  assign readback_ready = readback_pending;
  assign readback_data = ram_read_data[47:0];

endmodule
