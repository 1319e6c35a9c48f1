// Chain group partition

module chain_group
  import skimmer_pkg::*;
(
  input  logic core_clk,
  input  logic smp_clk,
  input  logic core_rst,
  input  logic smp_rst,

  input  logic [TAP_BITS-1:0] tap_data,
  input  logic tap_capture,

  input  logic cmd_valid,
  input  logic [2:0] cmd_op,
  input  logic [CMD_ADDR_BITS-1:0] cmd_addr,
  input  logic [CMD_DATA_BITS-1:0] cmd_data,

  output logic psum_valid,
  output logic [2*PSUM_BITS-1:0] psum_data,
  input  logic err_valid,
  input  logic [2*ERR_BITS-1:0] err_data,

  input  logic readback_req,
  input  logic readback_bank,
  input  logic [5:0] readback_addr,
  output logic readback_valid,
  output logic [2*COEF_BITS-1:0] readback_data,

  output logic status_capture_first,
  output logic status_capture_done,
  output logic status_pass_done,
  output logic status_publish_done,
  output logic status_busy,
  output logic status_fault,

  input  logic scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [GROUP_SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [GROUP_SCAN_CHAINS-1:0] scan_out
);

  localparam int ACCUMULATOR_BITS = 47;

  // Partition input registers
  logic core_reset;
  logic command_valid;
  logic [2:0] command_op;
  logic [5:0] command_addr;
  logic [47:0] command_data;
  logic error_valid;
  logic [35:0] error_data;
  logic readback_request;
  logic readback_request_bank;
  logic [5:0] readback_request_addr;

  // Commands
  logic write_coefficient;
  logic write_matrix;
  logic arm;
  logic pass_start;
  logic publish;
  logic abort;

  // Capture path
  logic sample_valid;
  logic [255:0] sample_data;
  logic fifo_valid;
  logic fifo_ready;
  logic [255:0] fifo_data;
  logic capture_write;
  logic [7:0] capture_write_address;
  logic capture_armed;
  logic capture_first;
  logic capture_last;
  logic [255:0] capture_data;

  // Sequencer
  logic pass_active;
  logic [3:0] mu_shift;
  logic capture_read_low;
  logic capture_read_high;
  logic [7:0] capture_read_address;
  logic matrix_read;
  logic [5:0] matrix_read_address;
  logic error_pop;
  logic operand_valid;
  logic [1:0] operand_kind;
  logic operand_conjugate;
  logic operand_zero;
  logic [2:0] operand_group;
  logic [2:0] operand_tap;
  logic [2:0] operand_partner;
  logic [2:0] operand_tap_group;
  logic product_valid;
  logic sum_valid;
  logic [ACCUMULATOR_BITS-1:0] sum_bias;
  logic gradient_read;
  logic gradient_first;
  logic [2:0] gradient_read_group;
  logic [2:0] gradient_read_tap;
  logic accumulate_valid;
  logic [1:0] accumulate_kind;
  logic accumulate_first;
  logic [2:0] accumulate_group;
  logic [2:0] accumulate_tap;
  logic filter_done;
  logic filter_output;
  logic decorrelate_next;
  logic [2:0] decorrelate_next_chain;
  logic [2:0] decorrelate_next_tap_group;
  logic decorrelate_done;
  logic update_ready;
  logic update_write;
  logic [2:0] update_chain;
  logic [2:0] update_tap_group;
  logic pass_done;

  // Datapath
  logic [35:0] matrix_data;
  logic [35:0] current_error;
  logic error_underflow;
  logic error_overflow;
  logic [47:0] filter_coefficient [LANES];
  logic [47:0] decorrelate_gradient [LANES];
  logic signed [23:0] operand_a_real [LANES];
  logic signed [23:0] operand_a_imag [LANES];
  logic signed [17:0] operand_b_real [LANES];
  logic signed [17:0] operand_b_imag [LANES];
  logic signed [ACCUMULATOR_BITS-1:0] sum_real [LANES];
  logic signed [ACCUMULATOR_BITS-1:0] sum_imag [LANES];
  logic signed [ACCUMULATOR_BITS-1:0] accumulator_real [LANES];
  logic signed [ACCUMULATOR_BITS-1:0] accumulator_imag [LANES];
  logic [47:0] partial_sum;
  logic [2:0] tap_read_chain;
  logic [2:0] tap_read_tap_group;
  logic [47:0] tap_read_data [LANES];
  logic [47:0] updated_taps [LANES];

  // Publish and readback
  logic publish_active;
  logic publish_done;
  logic readback_ready;
  logic [47:0] snapshot_data;
  logic publish_late;

  // Register the core inputs once
  always_ff @(posedge core_clk) begin
    core_reset <= core_rst;
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      command_valid <= 1'b0;
      error_valid <= 1'b0;
      readback_request <= 1'b0;
    end else begin
      command_valid <= cmd_valid;
      error_valid <= err_valid;
      readback_request <= readback_req;
    end
  end

  always_ff @(posedge core_clk) begin
    command_op <= cmd_op;
    command_addr <= cmd_addr;
    command_data <= cmd_data;
    error_data <= err_data;
    readback_request_bank <= readback_bank;
    readback_request_addr <= readback_addr;
  end

  // Decode commands; writes, captures and new passes wait for the pass to end
  assign write_coefficient = command_valid && command_op == CMD_WRITE_H && !pass_active;
  assign write_matrix = command_valid && command_op == CMD_WRITE_D && !pass_active;
  assign arm = command_valid && command_op == CMD_ARM && !pass_active;
  assign pass_start = command_valid && command_op == CMD_PASS && command_data[7:0] != 8'd0 && !pass_active && !capture_armed;
  assign publish = command_valid && command_op == CMD_PUBLISH && !publish_active;
  assign abort = command_valid && command_op == CMD_ABORT;

  // Tap register and sample FIFO
  tap_register u_tap_register (
    .smp_clk      (smp_clk),
    .smp_rst      (smp_rst),
    .scan_en      (scan_en),
    .tap_data     (tap_data),
    .tap_capture  (tap_capture),
    .sample_valid (sample_valid),
    .sample_data  (sample_data)
  );

  async_fifo #(
    .WIDTH      (TAP_BITS),
    .DEPTH_BITS (3)
  ) u_sample_fifo (
    .test_enable (scan_en),
    .write_clock (smp_clk),
    .write_reset (smp_rst),
    .write_valid (sample_valid),
    .write_data  (sample_data),
    .read_clock  (core_clk),
    .read_reset  (core_reset),
    .read_valid  (fifo_valid),
    .read_ready  (fifo_ready),
    .read_data   (fifo_data)
  );

  // Capture buffer
  capture_control u_capture_control (
    .clock         (core_clk),
    .reset         (core_reset),
    .arm           (arm),
    .abort         (abort),
    .word_valid    (fifo_valid),
    .word_ready    (fifo_ready),
    .write_request (capture_write),
    .write_address (capture_write_address),
    .armed         (capture_armed),
    .first_written (capture_first),
    .last_written  (capture_last)
  );

  capture_buffer u_capture_buffer (
    .clock         (core_clk),
    .reset         (core_reset),
    .scan_en       (scan_en),
    .write_request (capture_write),
    .write_address (capture_write_address),
    .write_data    (fifo_data),
    .read_low      (capture_read_low),
    .read_high     (capture_read_high),
    .read_address  (capture_read_address),
    .read_data     (capture_data)
  );

  // Pass schedule
  pass_sequencer #(
    .LANES (LANES)
  ) u_pass_sequencer (
    .clock                      (core_clk),
    .reset                      (core_reset),
    .abort                      (abort),
    .pass_start                 (pass_start),
    .pass_count                 (command_data[7:0]),
    .pass_mu_shift              (command_data[11:8]),
    .pass_active                (pass_active),
    .mu_shift                   (mu_shift),
    .capture_read_low           (capture_read_low),
    .capture_read_high          (capture_read_high),
    .capture_read_address       (capture_read_address),
    .matrix_read                (matrix_read),
    .matrix_read_address        (matrix_read_address),
    .error_pop                  (error_pop),
    .operand_valid              (operand_valid),
    .operand_kind               (operand_kind),
    .operand_conjugate          (operand_conjugate),
    .operand_zero               (operand_zero),
    .operand_group              (operand_group),
    .operand_tap                (operand_tap),
    .operand_partner            (operand_partner),
    .operand_tap_group          (operand_tap_group),
    .product_valid              (product_valid),
    .sum_valid                  (sum_valid),
    .sum_bias                   (sum_bias),
    .gradient_read              (gradient_read),
    .gradient_first             (gradient_first),
    .gradient_read_group        (gradient_read_group),
    .gradient_read_tap          (gradient_read_tap),
    .accumulate_valid           (accumulate_valid),
    .accumulate_kind            (accumulate_kind),
    .accumulate_first           (accumulate_first),
    .accumulate_group           (accumulate_group),
    .accumulate_tap             (accumulate_tap),
    .decorrelate_next           (decorrelate_next),
    .decorrelate_next_chain     (decorrelate_next_chain),
    .decorrelate_next_tap_group (decorrelate_next_tap_group),
    .filter_done                (filter_done),
    .filter_output              (filter_output),
    .decorrelate_done           (decorrelate_done),
    .update_ready               (update_ready),
    .update_write               (update_write),
    .update_chain               (update_chain),
    .update_tap_group           (update_tap_group),
    .pass_done                  (pass_done)
  );

  // Decorrelation matrix
  decorrelation_control u_decorrelation_control (
    .clock        (core_clk),
    .reset        (core_reset),
    .write_enable (write_matrix),
    .write_index  (command_addr),
    .write_data   ({command_data[41:24], command_data[17:0]}),
    .read_enable  (matrix_read),
    .read_index   (matrix_read_address),
    .read_data    (matrix_data)
  );

  // Error queue
  error_queue u_error_queue (
    .clock     (core_clk),
    .reset     (core_reset),
    .abort     (abort),
    .push      (error_valid),
    .push_data (error_data),
    .pop       (error_pop),
    .current   (current_error),
    .underflow (error_underflow),
    .overflow  (error_overflow)
  );

  // Working coefficients
  coefficient_registers #(
    .LANES (LANES)
  ) u_coefficient_registers (
    .clock            (core_clk),
    .reset            (core_reset),
    .write_enable     (write_coefficient),
    .write_index      (command_addr),
    .write_data       (command_data),
    .update_enable    (update_write),
    .update_chain     (update_chain),
    .update_tap_group (update_tap_group),
    .update_data      (updated_taps),
    .filter_group     (operand_group),
    .filter_tap       (operand_tap),
    .filter_data      (filter_coefficient),
    .read_chain       (tap_read_chain),
    .read_tap_group   (tap_read_tap_group),
    .read_data        (tap_read_data)
  );

  gradient_accumulators #(
    .LANES            (LANES),
    .ACCUMULATOR_BITS (ACCUMULATOR_BITS)
  ) u_gradient_accumulators (
    .clock             (core_clk),
    .scan_en           (scan_en),
    .fetch_enable      (gradient_read),
    .fetch_first       (gradient_first),
    .fetch_group       (gradient_read_group),
    .fetch_tap         (gradient_read_tap),
    .accumulate_enable (accumulate_valid && accumulate_kind == OP_GRADIENT),
    .accumulate_group  (accumulate_group),
    .accumulate_tap    (accumulate_tap),
    .term_real         (sum_real),
    .term_imag         (sum_imag),
    .read_partner      (operand_partner),
    .read_tap_group    (operand_tap_group),
    .read_data         (decorrelate_gradient)
  );

  // Lanes
  lane_operand_select #(
    .LANES (LANES)
  ) u_lane_operand_select (
    .kind           (operand_kind),
    .zero           (operand_zero),
    .group          (operand_group),
    .capture_data   (capture_data),
    .matrix_data    (matrix_data),
    .error          (current_error),
    .coefficient    (filter_coefficient),
    .gradient       (decorrelate_gradient),
    .operand_a_real (operand_a_real),
    .operand_a_imag (operand_a_imag),
    .operand_b_real (operand_b_real),
    .operand_b_imag (operand_b_imag)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    complex_mac_lane #(
      .ACCUMULATOR_BITS (ACCUMULATOR_BITS)
    ) u_lane (
      .clock             (core_clk),
      .scan_en           (scan_en),
      .operand_load      (operand_valid),
      .operand_conjugate (operand_conjugate),
      .operand_a_real    (operand_a_real[lane]),
      .operand_a_imag    (operand_a_imag[lane]),
      .operand_b_real    (operand_b_real[lane]),
      .operand_b_imag    (operand_b_imag[lane]),
      .product_load      (product_valid),
      .sum_load          (sum_valid),
      .sum_bias          (sum_bias),
      .accumulate_load   (accumulate_valid && accumulate_kind != OP_GRADIENT),
      .accumulate_first  (accumulate_first),
      .sum_real          (sum_real[lane]),
      .sum_imag          (sum_imag[lane]),
      .accumulator_real  (accumulator_real[lane]),
      .accumulator_imag  (accumulator_imag[lane])
    );
  end

  partial_sum_output #(
    .LANES            (LANES),
    .ACCUMULATOR_BITS (ACCUMULATOR_BITS)
  ) u_partial_sum_output (
    .clock       (core_clk),
    .scan_en     (scan_en),
    .total_load  (filter_done),
    .lane_real   (accumulator_real),
    .lane_imag   (accumulator_imag),
    .partial_sum (partial_sum)
  );

  coefficient_update #(
    .LANES            (LANES),
    .ACCUMULATOR_BITS (ACCUMULATOR_BITS)
  ) u_coefficient_update (
    .clock       (core_clk),
    .scan_en     (scan_en),
    .mu_shift    (mu_shift),
    .shift_load  (decorrelate_done),
    .result_load (update_ready),
    .sum_real    (accumulator_real),
    .sum_imag    (accumulator_imag),
    .current     (tap_read_data),
    .updated     (updated_taps)
  );

  // Snapshot publish and readback
  publish_control #(
    .LANES (LANES)
  ) u_publish_control (
    .clock            (core_clk),
    .reset            (core_reset),
    .publish          (publish),
    .publish_bank     (command_data[0]),
    .update_request   (decorrelate_next),
    .update_chain     (decorrelate_next_chain),
    .update_tap_group (decorrelate_next_tap_group),
    .read_chain       (tap_read_chain),
    .read_tap_group   (tap_read_tap_group),
    .read_data        (tap_read_data),
    .active           (publish_active),
    .done             (publish_done),
    .readback_request (readback_request),
    .readback_bank    (readback_request_bank),
    .readback_address (readback_request_addr),
    .readback_ready   (readback_ready),
    .readback_data    (snapshot_data)
  );

  // A coefficient update during a publish tears the snapshot
  assign publish_late = update_write && publish_active;

  // Partition output registers
  always_ff @(posedge core_clk) begin
    if (core_reset || abort) begin
      psum_valid <= 1'b0;
    end else begin
      psum_valid <= filter_output;
    end
  end

  always_ff @(posedge core_clk) begin
    if (filter_output) begin
      psum_data <= partial_sum;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      readback_valid <= 1'b0;
    end else begin
      readback_valid <= readback_ready;
    end
  end

  always_ff @(posedge core_clk) begin
    if (readback_ready) begin
      readback_data <= snapshot_data;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      status_capture_first <= 1'b0;
      status_capture_done <= 1'b0;
      status_pass_done <= 1'b0;
      status_publish_done <= 1'b0;
      status_busy <= 1'b0;
      status_fault <= 1'b0;
    end else begin
      status_capture_first <= capture_first;
      status_capture_done <= capture_last;
      status_pass_done <= pass_done;
      status_publish_done <= publish_done;
      status_busy <= capture_armed || pass_active || publish_active;
      status_fault <= status_fault || error_underflow || error_overflow || publish_late;
    end
  end

  // Scan chains are stitched in the layout
  assign scan_out = '0;

`ifndef SYNTHESIS
  // Arm the checks at the first reset, since the state before it is arbitrary
  bit checks_armed = 1'b0;

  always_ff @(posedge core_clk) begin
    if (core_reset === 1'b1)
      checks_armed <= 1'b1;
  end

  // Design rules
  assert property (@(posedge core_clk) disable iff (core_reset !== 1'b0 || !checks_armed) !publish_late);
`endif

endmodule
