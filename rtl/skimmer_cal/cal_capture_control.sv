// Sample capture control

module cal_capture_control
  import skimmer_pkg::*;
(
  input  logic              smp_clk,
  input  logic              smp_rst,
  input  logic              core_rst_in_smp,
  input  logic              start_toggle,
  output logic [GROUPS-1:0] tap_capture,
  output logic              capture_level,
  output logic              done_toggle,
  output logic [15:0]       tx_position
);

  // stages from the capture counter to the partition pins
  localparam int PIPE_STAGES = 2;

  logic              start_sync;
  logic              start_seen;
  logic              start_request;
  logic              active;
  logic [7:0]        sample_index;
  logic [15:0]       sample_count;
  logic [GROUPS-1:0] capture_near;
  logic              level_near;

  sync_2ff u_start_sync (
    .clock    (smp_clk),
    .reset    (1'b0),
    .data_in  (start_toggle),
    .data_out (start_sync)
  );

  assign start_request = start_sync != start_seen;

  // count smp_clk cycles since reset
  always_ff @(posedge smp_clk) begin
    if (smp_rst) begin
      sample_count <= '0;
    end else begin
      sample_count <= sample_count + 16'd1;
    end
  end

  // Follow the start toggle while either side is in reset, so that a toggle
  // cleared by a core reset never reads as a request.
  always_ff @(posedge smp_clk) begin
    if (smp_rst || core_rst_in_smp) begin
      start_seen <= start_sync;
      active <= 1'b0;
      sample_index <= '0;
      done_toggle <= 1'b0;
      tx_position <= '0;
    end else if (!active && start_request) begin
      start_seen <= start_sync;
      active <= 1'b1;
      sample_index <= '0;
      tx_position <= sample_count + 16'(PIPE_STAGES + 1);
    end else if (active) begin
      sample_index <= sample_index + 8'd1;
      if (sample_index == 8'(SAMPLES - 1)) begin
        active <= 1'b0;
        done_toggle <= ~done_toggle;
      end
    end
  end

  // fan out to the partitions through equal stages
  always_ff @(posedge smp_clk) begin
    if (smp_rst) begin
      capture_near <= '0;
      tap_capture <= '0;
      level_near <= 1'b0;
      capture_level <= 1'b0;
    end else begin
      capture_near <= {GROUPS{active}};
      tap_capture <= capture_near;
      level_near <= active;
      capture_level <= level_near;
    end
  end

endmodule
