// Clock and reset control

module cal_reset_control
  import skimmer_pkg::*;
(
  input  logic              core_clk_in,
  input  logic              smp_clk_in,
  input  logic              fb_clk_in,
  input  logic              pclk_in,
  input  logic              scan_clk,
  input  logic              test_mode,
  input  logic              core_rst_n,
  input  logic              smp_rst_n,
  input  logic              fb_rst_n,
  input  logic              presetn,
  output logic              core_clk,
  output logic              smp_clk,
  output logic              fb_clk,
  output logic              pclk,
  output logic              core_rst,
  output logic [GROUPS-1:0] core_rst_group,
  output logic              smp_rst,
  output logic [GROUPS-1:0] smp_rst_group,
  output logic              fb_rst,
  output logic              apb_rst,
  output logic              core_rst_in_smp,
  output logic              core_rst_in_fb,
  output logic              core_rst_in_pclk,
  output logic              smp_rst_in_core,
  output logic              fb_rst_in_core,
  output logic              apb_rst_in_core
);

  logic core_rst_sync;
  logic smp_rst_sync;
  logic fb_rst_sync;
  logic apb_rst_sync;
  logic core_rst_stage;
  logic smp_rst_stage;
  logic fb_rst_stage;
  logic apb_rst_stage;

  // select scan_clk in test mode
  clock_mux u_core_clk_mux (
    .functional_clock (core_clk_in),
    .scan_clock       (scan_clk),
    .test_mode        (test_mode),
    .clock            (core_clk)
  );

  clock_mux u_smp_clk_mux (
    .functional_clock (smp_clk_in),
    .scan_clock       (scan_clk),
    .test_mode        (test_mode),
    .clock            (smp_clk)
  );

  clock_mux u_fb_clk_mux (
    .functional_clock (fb_clk_in),
    .scan_clock       (scan_clk),
    .test_mode        (test_mode),
    .clock            (fb_clk)
  );

  clock_mux u_pclk_mux (
    .functional_clock (pclk_in),
    .scan_clock       (scan_clk),
    .test_mode        (test_mode),
    .clock            (pclk)
  );

  // synchronize each reset port in its own clock
  sync_2ff u_core_rst_sync (
    .clock    (core_clk),
    .reset    (1'b0),
    .data_in  (~core_rst_n),
    .data_out (core_rst_sync)
  );

  sync_2ff u_smp_rst_sync (
    .clock    (smp_clk),
    .reset    (1'b0),
    .data_in  (~smp_rst_n),
    .data_out (smp_rst_sync)
  );

  sync_2ff u_fb_rst_sync (
    .clock    (fb_clk),
    .reset    (1'b0),
    .data_in  (~fb_rst_n),
    .data_out (fb_rst_sync)
  );

  sync_2ff u_apb_rst_sync (
    .clock    (pclk),
    .reset    (1'b0),
    .data_in  (~presetn),
    .data_out (apb_rst_sync)
  );

  // Distribute each reset through two stages of equal depth, so that the top
  // and all eight partitions leave reset on the same cycle.
  always_ff @(posedge core_clk) begin
    core_rst_stage <= core_rst_sync;
    core_rst <= core_rst_stage;
    for (int p = 0; p < GROUPS; p++) begin
      core_rst_group[p] <= core_rst_stage;
    end
  end

  always_ff @(posedge smp_clk) begin
    smp_rst_stage <= smp_rst_sync;
    smp_rst <= smp_rst_stage;
    for (int p = 0; p < GROUPS; p++) begin
      smp_rst_group[p] <= smp_rst_stage;
    end
  end

  always_ff @(posedge fb_clk) begin
    fb_rst_stage <= fb_rst_sync;
    fb_rst <= fb_rst_stage;
  end

  always_ff @(posedge pclk) begin
    apb_rst_stage <= apb_rst_sync;
    apb_rst <= apb_rst_stage;
  end

  // Show each reset to the domains it shares a crossing with. The view is taken
  // before the distribution stages, so the far side sees a reset two cycles
  // before the logic behind it changes any pointer or toggle.
  sync_2ff #(
    .WIDTH        (1),
    .RESET_ENABLE (1'b1),
    .RESET_VALUE  (1'b1)
  ) u_core_rst_in_smp (
    .clock    (smp_clk),
    .reset    (smp_rst_sync),
    .data_in  (core_rst_sync),
    .data_out (core_rst_in_smp)
  );

  sync_2ff #(
    .WIDTH        (1),
    .RESET_ENABLE (1'b1),
    .RESET_VALUE  (1'b1)
  ) u_core_rst_in_fb (
    .clock    (fb_clk),
    .reset    (fb_rst_sync),
    .data_in  (core_rst_sync),
    .data_out (core_rst_in_fb)
  );

  sync_2ff #(
    .WIDTH        (1),
    .RESET_ENABLE (1'b1),
    .RESET_VALUE  (1'b1)
  ) u_core_rst_in_pclk (
    .clock    (pclk),
    .reset    (apb_rst_sync),
    .data_in  (core_rst_sync),
    .data_out (core_rst_in_pclk)
  );

  sync_2ff #(
    .WIDTH        (1),
    .RESET_ENABLE (1'b1),
    .RESET_VALUE  (1'b1)
  ) u_smp_rst_in_core (
    .clock    (core_clk),
    .reset    (core_rst_sync),
    .data_in  (smp_rst_sync),
    .data_out (smp_rst_in_core)
  );

  sync_2ff #(
    .WIDTH        (1),
    .RESET_ENABLE (1'b1),
    .RESET_VALUE  (1'b1)
  ) u_fb_rst_in_core (
    .clock    (core_clk),
    .reset    (core_rst_sync),
    .data_in  (fb_rst_sync),
    .data_out (fb_rst_in_core)
  );

  sync_2ff #(
    .WIDTH        (1),
    .RESET_ENABLE (1'b1),
    .RESET_VALUE  (1'b1)
  ) u_apb_rst_in_core (
    .clock    (core_clk),
    .reset    (core_rst_sync),
    .data_in  (apb_rst_sync),
    .data_out (apb_rst_in_core)
  );

endmodule
