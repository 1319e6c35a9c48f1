// Error adder tree

module cal_error_tree
  import skimmer_pkg::*;
(
  input  logic                    core_clk,
  input  logic                    core_rst,
  input  logic                    pass_start,
  input  logic                    pass_stop,
  input  logic [8:0]              feedback_offset,
  input  logic [GROUPS-1:0]       psum_valid,
  input  logic [2*PSUM_BITS-1:0]  psum_data [GROUPS],
  output logic                    feedback_read,
  output logic [8:0]              feedback_address,
  input  logic [31:0]             feedback_data,
  output logic [GROUPS-1:0]       err_valid,
  output logic [2*ERR_BITS-1:0]   err_data [GROUPS]
);

  // samples 0 to 6 have no full history and carry no error
  localparam int HISTORY = TAPS - 1;
  // y and eight partial sums of 24 bits need 28 bits
  localparam int SUM_BITS = PSUM_BITS + 4;
  localparam int OPERANDS = GROUPS + 1;

  logic [GROUPS-1:0]             input_valid;
  logic [2*PSUM_BITS-1:0]        input_data [GROUPS];
  logic                          pass_active;
  logic                          feedback_load;
  logic [7:0]                    sample_count;
  logic [7:0]                    sample_count_next;
  logic [SUM_BITS-1:0]           feedback_biased [2];
  logic [SUM_BITS-1:0]           operand [2][OPERANDS];
  logic [SUM_BITS-1:0]           level1 [2][6];
  logic [SUM_BITS-1:0]           level2 [2][4];
  logic [SUM_BITS-1:0]           level3 [2][3];
  logic [SUM_BITS-1:0]           level4 [2][2];
  logic                          stage_valid;
  logic                          stage_zero;
  logic [SUM_BITS-1:0]           stage_sum [2];
  logic [SUM_BITS-1:0]           stage_carry [2];
  logic [SUM_BITS-1:0]           difference [2];
  logic [ERR_BITS-1:0]           error [2];
  logic                          error_valid;
  logic [2*ERR_BITS-1:0]         error_word;

  // full-adder rows of a carry-save reduction
  function automatic logic [SUM_BITS-1:0] parity(
    logic [SUM_BITS-1:0] a,
    logic [SUM_BITS-1:0] b,
    logic [SUM_BITS-1:0] c
  );
    return a ^ b ^ c;
  endfunction

  function automatic logic [SUM_BITS-1:0] carry(
    logic [SUM_BITS-1:0] a,
    logic [SUM_BITS-1:0] b,
    logic [SUM_BITS-1:0] c
  );
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  // register the partial sums at the spine centre
  // The data registers have no reset: the hop from the farthest partition leaves no room for
  // the reset gate, and only input_valid qualifies them.
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      input_valid <= '0;
    end else begin
      input_valid <= psum_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    for (int p = 0; p < GROUPS; p++) begin
      input_data[p] <= psum_data[p];
    end
  end

  // Accept words only between the PASS command and the end of the passes or
  // an ABORT, so that no stale error reaches a partition after it has
  // emptied its queue.
  always_ff @(posedge core_clk) begin
    if (core_rst || pass_stop) begin
      pass_active <= 1'b0;
    end else if (pass_start) begin
      pass_active <= 1'b1;
    end
  end

  // count samples from group 0, restarting every 256
  assign sample_count_next = sample_count + 8'd1;

  always_ff @(posedge core_clk) begin
    if (core_rst || pass_start || pass_stop) begin
      sample_count <= '0;
    end else if (input_valid[0] && pass_active) begin
      sample_count <= sample_count_next;
    end
  end

  // Read the next sample's feedback word once, when its address is set, and
  // hold it. Samples are at least one slot apart, so the word is in place
  // long before its sample reaches the top input register.
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      feedback_address <= '0;
      feedback_read <= 1'b0;
      feedback_load <= 1'b0;
    end else begin
      feedback_read <= 1'b0;
      feedback_load <= feedback_read;
      if (pass_start) begin
        feedback_address <= feedback_offset;
        feedback_read <= 1'b1;
      end else if (input_valid[0] && pass_active) begin
        if (sample_count == 8'(SAMPLES - 1)) begin
          feedback_address <= feedback_offset;
        end else begin
          feedback_address <= feedback_address + 9'd1;
        end
        feedback_read <= 1'b1;
      end
    end
  end

  // Add 8 to y as it is loaded. This supplies the +1 of each of the eight
  // negated partial sums, so stage 1 needs no constant row.
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      feedback_biased[0] <= '0;
      feedback_biased[1] <= '0;
    end else if (feedback_load) begin
      feedback_biased[0] <= SUM_BITS'($signed(feedback_data[15:0])) + SUM_BITS'(GROUPS);
      feedback_biased[1] <= SUM_BITS'($signed(feedback_data[31:16])) + SUM_BITS'(GROUPS);
    end
  end

  // Reduce y and the eight negated partial sums to carry-save form in stage 1,
  // four full-adder levels, and leave the one carry chain to stage 2.
  always_comb begin
    for (int part = 0; part < 2; part++) begin
      operand[part][0] = feedback_biased[part];
      for (int p = 0; p < GROUPS; p++) begin
        operand[part][p + 1] = ~SUM_BITS'($signed(input_data[p][part*PSUM_BITS +: PSUM_BITS]));
      end
      for (int i = 0; i < 3; i++) begin
        level1[part][2*i] = parity(operand[part][3*i], operand[part][3*i + 1], operand[part][3*i + 2]);
        level1[part][2*i + 1] = carry(operand[part][3*i], operand[part][3*i + 1], operand[part][3*i + 2]);
      end
      level2[part][0] = parity(level1[part][0], level1[part][1], level1[part][2]);
      level2[part][1] = carry(level1[part][0], level1[part][1], level1[part][2]);
      level2[part][2] = parity(level1[part][3], level1[part][4], level1[part][5]);
      level2[part][3] = carry(level1[part][3], level1[part][4], level1[part][5]);
      level3[part][0] = parity(level2[part][0], level2[part][1], level2[part][2]);
      level3[part][1] = carry(level2[part][0], level2[part][1], level2[part][2]);
      level3[part][2] = level2[part][3];
      level4[part][0] = parity(level3[part][0], level3[part][1], level3[part][2]);
      level4[part][1] = carry(level3[part][0], level3[part][1], level3[part][2]);
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst || pass_stop) begin
      stage_valid <= 1'b0;
      stage_zero <= 1'b0;
      for (int part = 0; part < 2; part++) begin
        stage_sum[part] <= '0;
        stage_carry[part] <= '0;
      end
    end else begin
      stage_valid <= input_valid[0] && pass_active;
      stage_zero <= sample_count < 8'(HISTORY);
      for (int part = 0; part < 2; part++) begin
        stage_sum[part] <= level4[part][0];
        stage_carry[part] <= level4[part][1];
      end
    end
  end

  // resolve the carries and saturate into the error register
  for (genvar part = 0; part < 2; part++) begin : g_part
    assign difference[part] = stage_sum[part] + stage_carry[part];

    cal_saturate #(
      .IN_BITS  (SUM_BITS),
      .OUT_BITS (ERR_BITS)
    ) u_saturate (
      .value  (difference[part]),
      .result (error[part])
    );
  end

  always_ff @(posedge core_clk) begin
    if (core_rst || pass_stop) begin
      error_valid <= 1'b0;
      error_word <= '0;
    end else begin
      error_valid <= stage_valid;
      if (stage_zero) begin
        error_word <= '0;
      end else begin
        error_word <= {error[1], error[0]};
      end
    end
  end

  // repeat the error at each partition's pins
  always_ff @(posedge core_clk) begin
    if (core_rst || pass_stop) begin
      err_valid <= '0;
      for (int p = 0; p < GROUPS; p++) begin
        err_data[p] <= '0;
      end
    end else begin
      err_valid <= {GROUPS{error_valid}};
      for (int p = 0; p < GROUPS; p++) begin
        err_data[p] <= error_word;
      end
    end
  end

`ifndef SYNTHESIS
  // Arm the checks at the first reset, since the state before it is arbitrary
  bit checks_armed = 1'b0;

  always_ff @(posedge core_clk) begin
    if (core_rst === 1'b1)
      checks_armed <= 1'b1;
  end

  // check lock step and that y is loaded before its sample arrives
  always_ff @(posedge core_clk) begin
    if (checks_armed && core_rst === 1'b0) begin
      assert (input_valid == '0 || input_valid == '1);
      assert (!(input_valid[0] && pass_active && (feedback_read || feedback_load)));
    end
  end
`endif

endmodule
