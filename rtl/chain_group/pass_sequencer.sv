// Pass schedule sequencer

module pass_sequencer #(
  parameter int LANES = skimmer_pkg::LANES
) (
  input  logic clock,
  input  logic reset,
  input  logic abort,
  input  logic pass_start,
  input  logic [7:0] pass_count,
  input  logic [3:0] pass_mu_shift,

  output logic pass_active,
  output logic [3:0] mu_shift,

  // issue cycle: memory reads
  output logic capture_read_low,
  output logic capture_read_high,
  output logic [7:0] capture_read_address,
  output logic matrix_read,
  output logic [5:0] matrix_read_address,

  // stage 1: error queue
  output logic error_pop,

  // stage 2: operand select
  output logic operand_valid,
  output logic [1:0] operand_kind,
  output logic operand_conjugate,
  output logic operand_zero,
  output logic [2:0] operand_group,
  output logic [2:0] operand_tap,
  output logic [2:0] operand_partner,
  output logic [2:0] operand_tap_group,

  // stages 3 to 5: lane pipeline
  output logic product_valid,
  output logic sum_valid,
  output logic [46:0] sum_bias,
  output logic gradient_read,
  output logic gradient_first,
  output logic [2:0] gradient_read_group,
  output logic [2:0] gradient_read_tap,
  output logic accumulate_valid,
  output logic [1:0] accumulate_kind,
  output logic accumulate_first,
  output logic [2:0] accumulate_group,
  output logic [2:0] accumulate_tap,
  output logic decorrelate_next,
  output logic [2:0] decorrelate_next_chain,
  output logic [2:0] decorrelate_next_tap_group,

  // stages 6 to 8: results
  output logic filter_done,
  output logic filter_output,
  output logic decorrelate_done,
  output logic update_ready,
  output logic update_write,
  output logic [2:0] update_chain,
  output logic [2:0] update_tap_group,
  output logic pass_done
);

  // The decorrelation visits taps in ascending groups of LANES, which updates every tap
  // before the next block's filter reads it for LANES of 1, 2 and 4 only
  localparam int OPS_PER_SLOT = 64 / LANES;
  localparam int GROUPS_PER_TAP = 8 / LANES;
  localparam int DECORRELATE_OPS = 512 / LANES;
  localparam int STEP_BITS = $clog2(DECORRELATE_OPS);
  localparam int LAST_STAGE = 8;

  logic issuing;
  logic [7:0] passes_left;
  logic [3:0] block;
  logic [4:0] slot;
  logic decorrelating;
  logic [STEP_BITS-1:0] step;
  logic [3:0] filter_sample;
  logic [3:0] gradient_sample;

  logic gradient_slot;
  logic slot_end;
  logic block_end;
  logic [1:0] issue_kind;
  logic [2:0] issue_tap;
  logic [2:0] issue_group;
  logic [2:0] issue_partner;
  logic [2:0] issue_chain;
  logic [2:0] issue_tap_group;
  logic [7:0] issue_sample;
  logic issue_first;
  logic issue_slot_start;
  logic issue_last;
  logic issue_pass_end;
  logic issue_final;

  logic [LAST_STAGE:1] stage_valid;
  logic [1:0] stage_kind [1:LAST_STAGE];
  logic stage_first [1:5];
  logic stage_slot_start;
  logic stage_last [1:LAST_STAGE];
  logic stage_zero [1:2];
  logic [2:0] stage_group [1:5];
  logic [2:0] stage_tap [1:5];
  logic [2:0] stage_partner [1:2];
  logic [2:0] stage_chain [1:LAST_STAGE];
  logic [2:0] stage_tap_group [1:LAST_STAGE];
  logic stage_pass_end [1:LAST_STAGE];
  logic stage_final [1:LAST_STAGE];

  // Decode the slot order F0 F1 F2 G0 F3 G1 ... F15 G13 G14 G15
  assign gradient_slot = slot >= 5'd3 && (slot[0] || slot >= 5'd30);
  assign slot_end = !decorrelating && step == STEP_BITS'(OPS_PER_SLOT - 1);
  assign block_end = decorrelating && step == STEP_BITS'(DECORRELATE_OPS - 1);

  // Decode the operation at the issue cycle
  always_comb begin
    issue_kind = skimmer_pkg::OP_FILTER;
    if (decorrelating) begin
      issue_kind = skimmer_pkg::OP_DECORRELATE;
    end else if (gradient_slot) begin
      issue_kind = skimmer_pkg::OP_GRADIENT;
    end
  end

  assign issue_tap = 3'(step / STEP_BITS'(GROUPS_PER_TAP));
  assign issue_group = 3'(step % STEP_BITS'(GROUPS_PER_TAP));
  assign issue_partner = step[2:0];
  assign issue_chain = step[5:3];
  assign issue_tap_group = 3'(step >> 6);
  assign issue_sample = {block, gradient_slot ? gradient_sample : filter_sample};

  // A gradient slot restarts the sums at the first sample of a block, the others at their first operation
  assign issue_slot_start = step == '0;
  always_comb begin
    issue_first = issue_slot_start;
    if (decorrelating) begin
      issue_first = step[2:0] == 3'd0;
    end else if (gradient_slot) begin
      issue_first = gradient_sample == 4'd0;
    end
  end

  assign issue_last = decorrelating ? step[2:0] == 3'd7 : slot_end;
  assign issue_pass_end = block_end && block == 4'd15;
  assign issue_final = issue_pass_end && passes_left == 8'd1;

  // Read the capture words of the issued chain group; the high macro holds chains 4 to 7
  assign capture_read_low = issuing && !decorrelating && LANES * int'(issue_group) < 4;
  assign capture_read_high = issuing && !decorrelating && LANES * int'(issue_group) + LANES > 4;
  assign capture_read_address = issue_sample - 8'(issue_tap);
  assign matrix_read = issuing && decorrelating;
  assign matrix_read_address = {issue_chain, issue_partner};

  // Advance the schedule
  always_ff @(posedge clock) begin
    if (reset || abort) begin
      issuing <= 1'b0;
      passes_left <= '0;
      block <= '0;
      slot <= '0;
      decorrelating <= 1'b0;
      step <= '0;
      filter_sample <= '0;
      gradient_sample <= '0;
    end else if (pass_start && !pass_active) begin
      issuing <= 1'b1;
      passes_left <= pass_count;
      block <= '0;
      slot <= '0;
      decorrelating <= 1'b0;
      step <= '0;
      filter_sample <= '0;
      gradient_sample <= '0;
    end else if (issuing) begin
      if (block_end) begin
        step <= '0;
        decorrelating <= 1'b0;
        slot <= '0;
        filter_sample <= '0;
        gradient_sample <= '0;
        block <= block + 4'd1;
        if (issue_pass_end) begin
          passes_left <= passes_left - 8'd1;
          issuing <= !issue_final;
        end
      end else if (slot_end) begin
        step <= '0;
        slot <= slot + 5'd1;
        decorrelating <= slot == 5'd31;
        if (gradient_slot) begin
          gradient_sample <= gradient_sample + 4'd1;
        end else begin
          filter_sample <= filter_sample + 4'd1;
        end
      end else begin
        step <= step + STEP_BITS'(1);
      end
    end
  end

  // Hold the pass level until the last update of the last pass is written
  always_ff @(posedge clock) begin
    if (reset || abort) begin
      pass_active <= 1'b0;
      mu_shift <= '0;
    end else if (pass_start && !pass_active) begin
      pass_active <= 1'b1;
      mu_shift <= pass_mu_shift;
    end else if (pass_done && stage_final[LAST_STAGE]) begin
      pass_active <= 1'b0;
    end
  end

  // Carry the operation down the lane pipeline
  always_ff @(posedge clock) begin
    if (reset || abort) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[LAST_STAGE-1:1], issuing};
    end
  end

  always_ff @(posedge clock) begin
    stage_kind[1] <= issue_kind;
    stage_first[1] <= issue_first;
    stage_slot_start <= issue_slot_start;
    stage_last[1] <= issue_last;
    stage_zero[1] <= issue_sample < 8'(issue_tap);
    stage_group[1] <= issue_group;
    stage_tap[1] <= issue_tap;
    stage_partner[1] <= issue_partner;
    stage_chain[1] <= issue_chain;
    stage_tap_group[1] <= issue_tap_group;
    stage_pass_end[1] <= issue_pass_end;
    stage_final[1] <= issue_final;
    stage_zero[2] <= stage_zero[1];
    stage_partner[2] <= stage_partner[1];
    for (int stage = 2; stage <= 5; stage++) begin
      stage_first[stage] <= stage_first[stage-1];
      stage_group[stage] <= stage_group[stage-1];
      stage_tap[stage] <= stage_tap[stage-1];
    end
    for (int stage = 2; stage <= LAST_STAGE; stage++) begin
      stage_kind[stage] <= stage_kind[stage-1];
      stage_last[stage] <= stage_last[stage-1];
      stage_chain[stage] <= stage_chain[stage-1];
      stage_tap_group[stage] <= stage_tap_group[stage-1];
      stage_pass_end[stage] <= stage_pass_end[stage-1];
      stage_final[stage] <= stage_final[stage-1];
    end
  end

  // Stage outputs
  assign error_pop = stage_valid[1] && stage_kind[1] == skimmer_pkg::OP_GRADIENT && stage_slot_start;

  assign operand_valid = stage_valid[2];
  assign operand_kind = stage_kind[2];
  assign operand_conjugate = stage_kind[2] == skimmer_pkg::OP_GRADIENT;
  assign operand_zero = stage_zero[2];
  assign operand_group = stage_group[2];
  assign operand_tap = stage_tap[2];
  assign operand_partner = stage_partner[2];
  assign operand_tap_group = stage_tap_group[2];

  assign product_valid = stage_valid[3];
  assign sum_valid = stage_valid[4];
  assign gradient_read = stage_valid[4] && stage_kind[4] == skimmer_pkg::OP_GRADIENT;
  assign gradient_first = stage_first[4];
  assign gradient_read_group = stage_group[4];
  assign gradient_read_tap = stage_tap[4];
  assign accumulate_valid = stage_valid[5];
  assign accumulate_kind = stage_kind[5];
  assign accumulate_first = stage_first[5];
  assign accumulate_group = stage_group[5];
  assign accumulate_tap = stage_tap[5];

  assign decorrelate_next = stage_valid[5] && stage_kind[5] == skimmer_pkg::OP_DECORRELATE && stage_last[5];
  assign decorrelate_next_chain = stage_chain[5];
  assign decorrelate_next_tap_group = stage_tap_group[5];

  assign filter_done = stage_valid[6] && stage_kind[6] == skimmer_pkg::OP_FILTER && stage_last[6];
  assign filter_output = stage_valid[7] && stage_kind[7] == skimmer_pkg::OP_FILTER && stage_last[7];
  assign decorrelate_done = stage_valid[6] && stage_kind[6] == skimmer_pkg::OP_DECORRELATE && stage_last[6];
  assign update_ready = stage_valid[7] && stage_kind[7] == skimmer_pkg::OP_DECORRELATE && stage_last[7];
  assign update_write = stage_valid[LAST_STAGE] && stage_kind[LAST_STAGE] == skimmer_pkg::OP_DECORRELATE && stage_last[LAST_STAGE];
  assign update_chain = stage_chain[LAST_STAGE];
  assign update_tap_group = stage_tap_group[LAST_STAGE];
  assign pass_done = update_write && stage_pass_end[LAST_STAGE];

  // Round gradient terms at 2^14 and decorrelation sums at 2^(8 + mu), ahead of the sum stage
  always_ff @(posedge clock) begin
    sum_bias <= '0;
    if (stage_kind[3] == skimmer_pkg::OP_GRADIENT) begin
      sum_bias <= 47'(1) << 14;
    end else if (stage_kind[3] == skimmer_pkg::OP_DECORRELATE && stage_first[3]) begin
      sum_bias <= 47'(1) << (8 + int'(mu_shift));
    end
  end

endmodule
